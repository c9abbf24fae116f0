Partition sign-off and ECO stage
================================

Run 17 is the first whole sign-off of ``xsm_part``, on the routed layout of
run 14. It took 67 minutes with four workers. Of 30 checks, 24 passed and 6
had nothing to judge. The report's lines are in ``signoff/xsm_part.first.txt``
and its figures in ``signoff.csv``.

.. code-block:: text

   FAIL  slack    hold/func/FF: -0.000708 ns, u_accumulator.scaled[508] to g_bank[3] wd_in[124]
   FAIL  clocks   slew/func/TT: 90.309 ps (at most 60), 5 of 18891 pins over
   FAIL  ir       drop/VDD: 1.3259 % (at most 1), at clkbuf_leaf_50_core_clk
   FAIL  ir       drop/VSS: 1.0199 % (at most 1), at a level-1 register file
   FAIL  gatesim  0 of 20: packet of unknown type 7 at 1.017 ns from seed 3 and all ones

The hold miss is the same path that the flow's own report gave at -0.4 ps.
The five slow clock pins hang on one leaf that setup repair had filled with
moved registers after the tree was built. The drop above 0.8% lies only in
the pin-row channels between the west macro columns, where the M5 straps
stood 5.4 um apart. The gate-level failure was the testbench's: it took a
context beat before the first reset had acted, which a random or all-ones
start shows. The testbench now takes beats only after the first reset, and
the 20 gate-level runs pass (``signoff/xsm_part.gatesim.txt``).

Fixes, in run 18: the core grid's M5 straps at 2.7 um and the SRAM grid's at
1.35 um, and an ECO stage between routing and the final stage that rebuilds
the clock tree's slow leaves to 60 ps, repairs routed timing again, and puts
a delay cell on each hold end the repairs leave.

.. list-table::
   :header-rows: 1

   * - Figure (flow's extracted timing)
     - Run 14
     - Run 18
   * - setup at SS, func
     - +3.1 ps
     - +2.3 ps
   * - hold at FF, func
     - -0.4 ps
     - +6.6 ps
   * - utilization
     - 63.9%
     - 64.3%

A second whole sign-off on the layout of run 18 had passed slack, clocks,
IR drop, power, gate-level simulation, LVS, equivalence, the RTL check,
crossings, routing and electrical when this record was written
(``signoff/xsm_part.second.txt``). Its only failures were the open-item rows
for the misses above, which those passes made stale and which are removed.
DRC and mutants had not yet run on this layout.
