Clock structure
===============

Run 42's top missed setup at SS on the 76 ends fed by ``context_tready`` by 35.1 ps,
with the top's registers at a mean insertion of 522.5 ps: a trunk of about 260 ps to the
partition pins, then the partitions' own 267.5 ps, against which the tree builder balanced
the top's registers. The plan ("Port budgets") derives the insertion and the spread at
which the port meets setup at SS and hold at FF. These runs rebuilt the clock of both
levels towards it.

Figures are the flow's own: ``cts`` on placed wires, ``global_route`` on global routes,
``final`` and ``port_eco`` on extracted wires. Mean and spread are those of the
registers' clock arrival at SS (``clock.rpt``).

Partition
---------

Each tree was built on run 42's placed partition (``detail_place``), then timed on placed
wires and, where marked, on global routes.

.. list-table::
   :header-rows: 1

   * - Tree
     - Placed: mean / spread
     - Global route: mean / spread
     - Finding
   * - builder, LVT, its own leaf clusters (run 42)
     - 283.2 / 17.2 ps
     -
     - eight levels, 267.5 / 32.5 ps extracted
   * - builder, SLVT
     - 258.6 / 8.1 ps
     -
     - eight to ten levels
   * - builder, LVT, leaves of 64 pins within 60 um
     - 297.7 / 15.8 ps
     -
     - larger leaves alone add a level
   * - builder, SLVT, leaves of 64 pins within 60 um (kept)
     - 222.9 / 13.7 ps
     - 245.4 / 43.2 ps
     - six levels; 208.5 / 29.5 ps extracted (run 46's layout)
   * - designed: root at the pin, 4 trunk, 32 middle and 512 leaf buffers at the centres
       of equal register counts
     - 211.8 / 100.4 ps
     -
     - the trunk buffers drive 8 loads each over a quarter of the core: 81 to 113 ps
   * - the same with 16 branch buffers between trunk and middle level, stages above the
       middle level at twice the width and spacing
     - 190.7 / 71.4 ps
     - 207.6 / 88.4 ps
     - the root at the pin reaches the four trunk buffers over 60 to 170 um
   * - the same with a centre buffer under the root
     - 215.6 / 69.9 ps
     - 236.0 / 120.0 ps
     - the leaves of groups that straddle a macro column stand far from their middle buffer
   * - H-tree of depth 3 (64 tips on a grid over the registers), leaves of 40 pins
     - 231.4 / 46.9 ps
     - 293.6 / 221.9 ps
     - the grid's spans cross the macro columns, where M4 is closed, and the router leads
       them round (132 ps on one span)
   * - designed trunk to 16 cluster roots, the builder making the leaves in each cluster
     - 227.0 / 100.9 ps
     - 261.8 / 105.4 ps
     - the builder's trees in the clusters differ by up to 60 ps with their shapes

No designed tree came under the builder's SLVT tree with large leaves, in mean or in
spread. The partition's registers lie around and between three macro columns, so a tree
of matched geometry crosses the columns, and one that follows the registers is not
matched; the builder balances both. The partition keeps the builder's tree in SLVT cells
with leaves of up to 64 clock pins within 60 um.

Top
---

The clock pin moved 9.3 um east along the north edge, to stand straight over the middle
column's partition clock pins. Every run below was taken through the port stage with run
46's partition. The partition tree of the top (two matched stages of 142 um spans on M6 at
three times the width) stayed the same from run 47 on and put the partition pins at 204
to 221 ps at SS and 147 to 160 ps at FF (run 47's final stage; 213 to 219 ps and 157 to
161 ps in run 57), against about 260 ps before. The runs differ in the tree of the top's registers and in how the port stage pads
the ready.

.. list-table:: Top's registers and the ready (figures of the port stage, extracted wires)
   :header-rows: 1

   * - Run
     - Register tree
     - Mean at SS / FF, spread at SS
     - Ready setup at SS / hold at FF
   * - 42
     - the builder's tree, balanced against the partitions' registers
     - 522.5 / 332.4 ps, 22.9 ps
     - −37.2 / +2.6 ps (sign-off −35.1 / +1.4)
   * - 47
     - 12 groups of equal count on the partition tree's column buffers, the builder below
     - 376.0 / 270.2 ps, 99.2 ps
     - −52.7 / +3.9 ps; hold −35.7 ps before padding
   * - 48
     - binary tree along the spine to 16 tips of equal length; east port branch of 2 RVT
       cells
     - 401.2 / 288.1 ps, 127.6 ps
     - −29.2 / +2.3 ps
   * - 49
     - run 48 with a west port branch, both chains tuned at the port stage
     - 391.2 / 281.2 ps, 112.2 ps
     - −8.8 / +5.0 ps, no padding
   * - 50
     - tips split into groups of about 250 clock pins, groups balanced by 33 RVT buffers
       on placed wires, port branches in RVT
     - 428.4 / 300.8 ps, 63.8 ps
     - −37.4 / +11.8 ps (hold cells on the stem); −53.1 / +3.9 ps with delay cells at
       the ends
   * - 51
     - run 50 with groups of about 120 (50 balance buffers)
     - not recorded
     - −20.1 / +3.3 ps
   * - 52
     - run 49's tree with split tips, SLVT port branches, a delay cell at each ready end
       short of hold
     - 396.9 / 285.7 ps, 136.4 ps
     - −5.9 / +8.2 ps; scan paths from the port registers −12.3 ps of hold at FF
   * - 53
     - run 52 with the repair's hold cells on every end short of hold
     - 396.9 / 285.7 ps
     - −18.9 / +6.4 ps
   * - 54
     - run 52 with delay cells on the other ends short of hold, SLVT cells at the ready's
     - 396.9 / 285.7 ps
     - −23.9 / +8.2 ps
   * - 55
     - run 54 with RVT delay cells at the ready's ends
     - 396.9 / 285.7 ps
     - −5.0 / +7.2 ps

   * - 57
     - run 55 with the trees behind the 116 clock gates built too
     - 443.3 / 311.0 ps, 234.1 ps
     - −26.9 / +3.1 ps; 36 delay cells at the ready's ends
   * - 59
     - run 57 with 24 more spare groups, and SLVT delay cells for the last misses
       after routing (kept)
     - 443.4 / 311.1 ps, 234.3 ps
     - −31.7 / +3.3 ps

Run 55 was the best for the ready (the port stage's −5.0 ps setup and +7.2 ps hold), but
its whole sign-off (run 56) failed the clocks check: register clock-pin slew up to 136.2
ps at TT against 60 ps, on 5,874 of 10,005 pins. Named in a list of nets to build, the
tree builder leaves the nets behind the clock gates as they are, so each gate drove its
up to 65 registers alone. Run 57 names those nets too: the worst register clock-pin slew
at SS fell to 53 ps on placed wires, and the gated registers came about 80 ps later, which
raised the mean and the spread and cost the ready 22 ps.

Run 57's layout then failed the project's own spare check: 24 cells stood up to 25.6 um
from the nearest spare group, against 25 um, where the clock trees and hold cells had
pushed cells apart. The port stage now adds a group of gates and ties beside every cell
left more than 21 um from a group once legalized (24 groups, farthest cell 20.9 um). With
the placement around them moved, the guard after routing padded a setup-critical end with
a second RVT cell (−43.3 ps); with the smallest step, an SLVT cell, the kept run 59 reads
−31.7 ps and +3.3 ps.

Findings:

- The trunk is not what limits the port. The partition pins came 40 to 55 ps earlier,
  and the top's registers 120 to 150 ps earlier, than in run 42.
- On the routed top a register's late clock stands 7.3% above its nominal arrival and its
  early clock 7.1% below, so each ps of mean insertion costs 0.146 ps at setup and at hold.
- About two thirds of the top's registers sit behind clock gates, whose own delay at FF is
  0.41 of that at SS; the buffers that balance the other registers have 0.66 to 0.78. A
  tree balanced at SS is then not balanced at FF, and the register nearest the mean at
  both corners, which the port budgets take as reference, stood 9 to 11 ps off it at SS
  and 6 to 7 ps at FF in runs 48 to 50.
- Balancing the groups (runs 50 and 51) brought the spread to 64 ps but raised the mean
  by 35 ps to the slowest group's, which cost more than the spread gained.
- The port branches' chains move their 150 registers by 26 to 28 ps at SS and 13 to 14
  ps at FF a cell, so whole cells are coarse for a window of a few ps.
- Padding decides the rest: where the ready's worst setup end also misses hold (runs 50,
  53, 54), any padding costs that end its delay at SS.
