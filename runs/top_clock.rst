Top clock and grid at closure
=============================

The routed top of run 31 missed setup at SS on the 76 ends that ``context_tready``
steers (−54.7 ps at sign-off) and read 2.39% and 2.73% of static drop against 2%. Runs 32
to 35 tried to cut the top's clock insertion, which sets the ready's window (plan, "Port
budgets"), and placed the M7 straps over each partition relative to the instance (plan,
"Power"). Timing figures below are the flow's own: the clock tree stage's on placed
wires, the port ECO stage's on extracted wires.

Grid over the partitions
------------------------

With the straps at the die's 5.4 um pitch, the partition pitch of 284.256 um is 52.64
strap pitches, so the straps fell at a different offset over each column, and the drop
check's worst nodes were the centres of columns 1 and 2. The partitions' grid now has M7
straps of its own, placed from each instance's edge with no halo: a VSS strap ends 0.024
um west of each partition's centre line and a VDD strap starts 0.232 um east of it, on
all six partitions. The pdn stage fails if that pair is missing over any partition.

.. list-table::
   :header-rows: 1

   * - Layout
     - VDD drop
     - VSS drop
   * - run 31 (die-pitch straps), sign-off
     - 2.39%
     - 2.73%
   * - run 32 (instance straps), ``signoff --only ir``
     - 1.82%
     - see below

Clock tree experiments
----------------------

Each experiment rebuilt the tree on run 32's placement and read the mean latency of the
top's 6,770 ``core_clk`` registers at SS on placed wires (the stock tree of run 32: 549.8
ps, spread 11.0 ps).

.. list-table::
   :header-rows: 1

   * - Tree
     - Mean at SS
     - Spread at SS
     - Mean at FF
     - Spread at FF
     - Finding
   * - stock, run 32
     - 549.8 ps
     - 11.0 ps
     - 351.5 ps
     - 18.3 ps
     - the tree builder puts its root in the spine, so the port's BUFx4 drives the 175
       um drop over ``u_part4`` (root stage 104 to 118 ps at SS with an 84 ps slew in),
       then five levels of 38 to 52 ps reach the partition pins (about 310 ps)
   * - BUFx24 beside the pin
     - 577.4 ps
     - 15.3 ps
     - 372.1 ps
     - 17.5 ps
     - the builder still puts its own root in the spine ahead of it: one stage more
   * - the same buffer kept untouchable
     - 703.3 ps
     - 15.0 ps
     - 454.3 ps
     - 20.3 ps
     - the builder balances around it with longer chains
   * - longest buffer distance 300 um, or non-default rules on every level
     - 549.9 ps
     - 10.7 ps
     - 351.6 ps
     - 18.5 ps
     - no change: this tree builder sets its own levels
   * - placed trunk: BUFx24 at the pin, in the spine below it, half way to each
       column and at each column, wide and spaced wires, trees built on the three
       column nets
     - 676.5 ps
     - 181.0 ps
     - 431.1 ps
     - 109.1 ps
     - the placed-wire estimate of each 140 to 180 um span is 54 to 129 ps, and the
       gated branches behind the columns were left unbalanced

Spread is the register latencies' range. The clock slew of these trees was not
recorded, and no tree was taken past placement, so the context port's setup and hold
were read only on the stock tree (below).

No tree came under the stock one. The stock tree's levels after the root are 38 to 52
ps each, about what a hand-placed BUFx24 stage gives on a span of that length, and the
root stage is set by the pin's place over a partition, where no buffer can stand. The
derivation in the plan puts the top's registers at about 300 to 360 ps at SS for the
window to close, that is the partitions' pins within 35 to 96 ps of the clock pin, which
needs the partition's own 268 ps tree cut as well. That was not attempted: it redoes the
partition's views, hold repair and sign-off, and on the plan's figures the three levers
together (trunk, partition tree, earlier capture of the ready's ends) only just meet it.

Port ECO
--------

Run 32's port ECO read −86.8 ps: two hold cells in front of single egress registers,
left by earlier stages, gave 16 ps of hold at FF to an end that kept 24 ps, and a shared
pair on the ready's wire gave 28 ps more. The stage now takes hold cells off the ready's
single ends before it pads hold from the input ports (run 34), and sizes the ready's
fan-out for setup afterwards with hold kept at 3 ps (run 35).

.. list-table::
   :header-rows: 1

   * - Run
     - Port ECO
     - Setup at SS
     - TNS
     - Hold at FF
   * - 31
     - padding only (final layout of the base)
     - −55.9 ps
     - −3.87 ns
     - +3.7 ps
   * - 32
     - padding only, instance straps
     - −86.8 ps
     - −5.39 ns
     - +4.7 ps
   * - 34
     - single-end hold cells out, then padding
     - −80.3 ps
     - −5.33 ns
     - +2.7 ps
   * - 35
     - run 34, then setup repair with a 3 ps hold margin
     - −54.8 ps
     - −3.81 ns
     - +4.7 ps


Earlier capture of the ready's ends
-----------------------------------

Run 40 tried the other lever of the plan's derivation on run 37's routed ECO database
(not kept): the 76 ends went onto two new leaf buffers driven one tree level up, so
that their clock came earlier, inside the 30 ps allowed for port registers, and the port
ECO then ran as before.

.. list-table::
   :header-rows: 1

   * - Run
     - Capture clock, SS early
     - Capture clock, FF late
     - Setup at SS
     - Hold at FF
   * - 37
     - 484.4 ps
     - 359.8 ps
     - −54.8 ps
     - +4.7 ps
   * - 40
     - 456.3 ps
     - 349.6 ps
     - −94.7 ps
     - +4.9 ps

The clock came 28 ps earlier at SS but only 10 ps earlier at FF: a skipped BUFx12f
stage scales between the corners like a data cell (0.36), not like the whole tree with
its wires (0.646), which the derivation had assumed. The hold padding on the ready's
wire therefore stayed (two BUFx2, 68 ps at SS), and setup lost the 28 ps as well. The
lever needs skew made of wire, not of cells.

The miss stays in the open items with its figure and cause.

