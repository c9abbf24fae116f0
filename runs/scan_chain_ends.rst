Scan chain ends at the scan pins
================================

A clean rebuild of ``xsm_top`` on the views of the partition at a word width of 12 missed
setup by 79 ps in func mode, on the scan hop between two partitions:

.. code-block:: text

   other  -79.3 ps  u_part5/scan_out[7] -> u_part4/scan_in[7]
   The worst path runs from u_part5/core_clk to u_part4/scan_in[7], with slack -81.576.

The timer still checks setup at the scan input of an ``SDFH`` flop when ``scan_en`` is 0
by case analysis, so the chains are timed at 678 ps in func mode too, in the partition and
across the top. Chain 7 lay in the band of rows farthest from the pin edge, and its ends
were at the west end of that band, about 150 um from the scan pins at the north-west
corner. The partition's view then asked 152.6 ps of setup at ``scan_in[7]``, and its
``scan_out[7]`` came 364.5 ps after the clock, which left too little for the 283 um wire
from one partition's scan pins to the next one's.

An earlier top run had shown +39.2 ps here. The top's layout stages did not depend on the
partition views, so that run had timed the top on views older than its netlist. The
views now count among the inputs of every top stage.

Fix
---

The partition's stitching now takes, for each chain, the flop nearest its scan-in pin as
the first and the flop nearest its scan-out pin as the last, and runs the band of rows
between them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup at the partition's ``scan_in[7]`` (view)
     - 152.6 ps
     - 32.1 ps
   * - slowest ``scan_out`` after the clock (partition)
     - 364.5 ps
     - 182.8 ps
   * - partition placed WNS, func
     - +17.4 ps
     - +19.8 ps
   * - top placed WNS, func
     - -79.3 ps
     - +50.5 ps

The first chain hop inside the partition is now the long one (up to about 150 um), which
is flop to flop with the whole period. Shift hold on these hops is not repaired yet.
