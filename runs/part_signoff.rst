Partition sign-off
==================

The routed partition of run 14 went through a whole sign-off run (``signoff run
signoff/xsm_part.toml -j 4``, 67 minutes, about 21 GB). Of 28 checks that apply, 24
passed, among them lvs, drc, equiv, rtl, crossings, routing and power. Four failed:

.. code-block:: text

   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.000708 ns (at least 0), u_accumulator.scaled[508]$_DFFE_PP_/QN to u_accumulator.g_bank[3].u_bank.u_macro/wd_in[124]
   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 90.309 ps (at most 60), u_product.product_position[9]$_DFFE_PP_/CLK; 5 of 18891 pins over
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 1.3259 % (at most 1), 9.28 mV at clkbuf_leaf_50_core_clk (109.89, 34.29)
           fail drop/VSS: 1.0199 % (at most 1), 7.14 mV at u_fft.g_level[1].g_second.u_stage.g_bank[0].g_macro.u_regfile.u_macro (125.572, 50.64)
   FAIL  gatesim      0 of 20 items passed
           fail synth/test=workload: fails from seed3, ones: ... ERROR at 1.017 ns: packet of unknown type 7

Causes
------

The hold miss is one accumulator write-data pin with 72 ps of setup to spare, which the
routed repair had left (the flow read -0.4 ps). The slew miss is one clock leaf of 32
registers, onto which setup repair had moved registers after the tree was built. Both are
now mended by an ECO stage on the routed database (``flow/eco.tcl``): the routed clock-slew repair
aims every register clock pin at 60 ps at the slow corner, the routed repair runs again on
the retuned tree, and a hold end that is still short takes one delay cell where setup has
room. The retuned tree first left a shifter's control register 38 ps late and setup at
-7.0 ps; the second routed repair closed it at +2.3 ps.

The drop above 0.8% lay only in the pin-row channels between the west macro columns, where
the rows' thin M1 and M2 rails carried the current of hold buffers and clock leaves to M5
straps 5.4 um apart. The core grid's M5 straps now stand 2.7 um apart and those over the
macros 1.35 um apart.

Every gatesim run failed on the synthesized netlist as on the final one, in the first
nanosecond, from the random and all-ones starts: the bench took a context beat before the
first reset had acted. The bench now waits for that reset.

Second run
----------

The layout of run 18 passed every check that the first one failed (run 20):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 20
   * - setup slack (sign-off)
     - +12.1 ps
     - +2.8 ps
   * - hold slack (sign-off)
     - -0.7 ps
     - +5.0 ps
   * - largest clock-pin slew at TT
     - 90.3 ps
     - 53.5 ps
   * - clock skew, port skew
     - 38.6 ps, 15.3 ps
     - 31.7 ps, 17.2 ps
   * - static drop, worst rail
     - 1.33%
     - 0.67%
   * - power at TT on the workload
     - 132.3 mW
     - 134.1 mW
   * - cell area, utilization
     - 14,755 um2, 63.6%
     - 15,080 um2, 64.3%

That run still ended in SIGNOFF FAIL, since the open-items list held rows for the four
misses and the command fails a row under which nothing fails. With the rows removed, the
same layout ended in SIGNOFF PASS (run 21, 66 minutes, ``signoff/xsm_part.pass.txt``):

.. code-block:: text

   SIGNOFF PASS xsm_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The macro timing and power rest on the SRAMs' typical-only views, so they are estimates.

At the RTL freeze
-----------------

The freeze changed the partition's RTL only in simulation-only code: its assertions are
now armed by the first reset, since the top's gate-level runs start the partition from
random states (``top_signoff.rst``). Synthesis gave the same netlist, so the layout of run
18 stands. A fourth whole run on it, with the RTL and bench of commit 6942dfe (run 28,
77 minutes at four workers beside the top's flow runs), passed every check, the record
of figures too, which matched ``signoff.csv`` (``signoff/xsm_part.pass.txt``):

.. code-block:: text

   SIGNOFF PASS xsm_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With the SLVT clock tree
------------------------

Run 46 rebuilt the partition's clock tree in SLVT strong buffers with leaves of up to 64
clock pins (``clock_structure.rst``); only the clock stage's script changed, and every
later stage ran again on its database. The registers' mean insertion fell from 267.5 to
208.5 ps at SS and from 172.3 to 141.5 ps at FF, with 29.5 ps of spread and every SRAM
clock pin within 18.3 ps of its registers. The whole run took 92 minutes at four workers
beside the top's flow runs (``signoff/xsm_part.run46.txt``):

.. code-block:: text

   SIGNOFF PASS xsm_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are in ``signoff.csv``: setup +7.7 ps and hold +6.8 ps, 132 mW.
