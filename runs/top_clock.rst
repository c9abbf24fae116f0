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

Hold made of wire on the ready's stem
-------------------------------------

Run 41 took up the padding itself on run 37's routed ECO database: the
repair's hold cells on the ready's stem (a BUFx4 RVT, 41.3 ps at SS and
15.9 ps at FF) give 0.385 ps of hold at FF for each ps of setup at SS, while
wire delay is the same at every corner. Each variant below is the port ECO
stage run again from the eco stage's database, with its figures on the
extracted wires; the last column is ``signoff --only slack`` where it was
run. The worst setup end is a ``context_tdata`` or ``context_tkeep``
register, the worst hold end ``valid_copy`` or a ``context_tkeep``
register.

.. list-table::
   :header-rows: 1

   * - Port ECO on the ready's stem
     - Setup at SS
     - Hold at FF
     - Sign-off
   * - hold cells (run 37, as built)
     - −54.8 ps
     - +5.1 ps
     - −49.1 / +3.2 ps
   * - no hold padding at all (hold repair kept from setup misses)
     - +0.2 ps
     - −23.9 ps
     -
   * - SLVT BUFx12f 50 um north, out and back
     - −27.4 ps
     - −3.9 ps
     -
   * - the same at 55 um
     - −30.1 ps
     - −2.6 ps
     -
   * - the same at 60 um
     - −38.1 ps
     - +0.8 ps
     - −38.1 / +0.9 ps
   * - the same at 65 um
     - −37.5 ps
     - +0.3 ps
     -
   * - the same at 80 um
     - −47.4 ps
     - +6.6 ps
     -
   * - 45 um and 60 um, the detour routed on M2 and M3 only
     - −25.3 / −36.6 ps
     - −4.4 / −0.5 ps
     -
   * - SLVT BUFx24 at 60 um and 75 um
     - −45.9 / −51.8 ps
     - +5.5 / +8.7 ps
     -
   * - 50 um, then hold repair again on the extracted wires (any cells / SLVT only)
     - −55.3 / −43.8 ps
     - +7.6 / +6.1 ps
     -
   * - 45 um, moved out on the routed wires to 1.5 ps of hold (two moves, to 68.6 um)
     - −35.5 ps
     - +1.6 ps
     - −33.3 / +0.3 ps
   * - 45 um, moved out to 3 ps of hold (two moves, to 72.6 um), kept
     - −37.2 ps
     - +2.6 ps
     - −35.1 / +1.4 ps

The detour gave about 0.52 ps at FF per ps at SS (the BUFx12f with its
wires, 21.2 ps at SS and 10.8 ps at FF at 60 um, plus its two wires, 5.9
and 9.6 ps at SS and 5.0 and 7.9 ps at FF), but each further um costs more than the first:
between 50 and 80 um hold grew 0.35 ps per um and setup fell about 0.65
ps. Routing the detour on M2 and M3 only changed nothing measurable, and
the BUFx24's input load slowed the port buffer. A second hold repair after
routing overshot to 6 to 8 ps of hold. Starting short and moving the detour
out on the routed wires let the repairs size the fan-out behind a short stem
and gave the best figure. Sign-off read the ready's hold 0.1 ps above the
stage at 60 um and 1.3 ps below it after the moves, so the kept stage aims at
3 ps and keeps at least 2. Electrical checks pass on the kept layout
(``signoff --only slack,electrical``).

The variant without padding shows why no padding closes the port: each
egress register's enable mux takes the ready on a load branch and a shorter
select branch, and a branch with setup s and hold h before padding keeps
s − (3 − h) / r once padded with delay of FF-to-SS ratio r. The select branch
of ``context_tkeep[6]`` (+16.4 ps, −23.3 ps) gives −52 ps with hold cells,
−34 ps with this detour and −10 ps with wire alone (plan, "Port budgets").

The miss stays in the open items with its figure and cause.

