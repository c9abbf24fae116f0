Partition clock tree and routing
================================

``xsm_part`` was taken from placement through the clock tree, global and detailed routing
to its GDS, its LEF and its Liberty views at SS, TT and FF. Every stage behind the tree
times four scenes, func and shift at SS and at FF, so that a hold buffer for the shift
mode is never bought with func setup.

Clock tree
----------

One tree of LVT ``BUFx12f``, ``BUFx16f`` and ``BUFx24`` cells, estimated and routed on M4
to M6 (M4 and M5 from run 14 on), reaches the 18,891 registers and, behind their clock
gates, every SRAM and register file clock pin. The macros thus hang on the register tree
and not on a tree of their own. The port budgets are read again once the tree stands, so
they count from the registers' mean arrival.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 18
   * - buffers, depth
     - 482, 7
     - 576, 7
   * - register latency at SS, mean
     - 226 to 242 ps, 235 ps
     - 254 to 287 ps, 268 ps
   * - register latency at FF, mean
     - 141 to 154 ps, 148 ps
     - 160 to 191 ps, 172 ps
   * - port registers, farthest from the mean
     - 7.2 ps
     - 17.0 ps
   * - largest skew from a macro clock pin to its registers
     - 15.4 ps
     - 28.9 ps

The macros' skew stays within the 50 ps of the accumulator write budget at both corners.
The fakeram inputs need 50 ps of hold at every corner, which took 2,542 hold buffers in
run 11 and 3,428 in run 18, most of them on the accumulator banks' write data.

Register file pin columns
-------------------------

The first detailed route of run 11 stopped at 1,136 violations that no longer fell,
all on two columns:

.. code-block:: text

   Violations left: 572 Metal Spacing on M4, 256 Short on M4, 164 Lef58EolKeepOut on M4, ...
     30 at ( 76.89 50.50 ) - ( 77.00 51.82 ): pins or wires hemmed in by obstructions or supply wires
     29 at ( 76.78 13.01 ) - ( 77.00 14.23 ): more nets than tracks

Both are the pin edges of the register files placed R0 (x = 76.896 and 112.752). Their
pins stand at a 0.144 um pitch, and in R0 on the 0.432 um grid each pin's centre fell on
an M5 track, so the router dropped vias straight onto the pin column. The MY columns, whose
pins fall between M5 tracks, and the fakerams, at a 0.288 um pin pitch, were clean. Every
R0 column now stands 0.024 um east of the grid, and the same route ended with no violation.

Ports
-----

The first timing sign-off of run 11 failed electrical on three inputs that meet logic
without a buffer (``config_valid``, ``record_ready``, ``sample_valid``). Inputs that reach
anything but flops, buffers and inverters now get a buffer before placement, which repairs
keep. ``core_rst_n`` got one too.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 290 s
           fail port_buffers: 3 ports meet logic with no buffer or pad between: config_valid, record_ready, sample_valid
   PASS  slack        36 of 36 items passed, 296 s

The same run measured setup +21.2 ps and hold +5.9 ps, against the flow's +15.7 ps and
+7.8 ps.

Layers
------

The top could not route its spine (``top_routed.rst``), so from run 14 the partition keeps
its signals on M2 to M5 and M6 for its supply straps. Its LEF covers M1 to M5 whole and M6
only over the straps, and the top routes across the partitions on M6. The partition paid
for it in timing and SLVT:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12 (M2 to M6)
     - Run 14 (M2 to M5)
   * - setup, hold
     - +17.1 ps, +7.0 ps
     - +3.1 ps, -0.4 ps
   * - SLVT cells
     - 0
     - 7,969 (8.0%)
   * - global route, edges over the adjusted capacity
     - 3 (run 11), all with free tracks
     - 108, all with free tracks

Run 18 brought SLVT back to 1.4% (``part_signoff.rst``). Utilization is 64.3% with taps and
macros, and the router leaves no violation.
