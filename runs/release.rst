Release 1.0
===========

Release 1.0 was built by one ``make signoff`` in a fresh clone of commit 05739a9, with an
empty build folder, where the sign-off command can compare the locked limits. It was
stopped once, as the top's sign-off began, to take the port stage of commit 1706919,
and went on with ``make signoff SIGNOFF_CLEAN=0`` at that commit, which changes only the
top's port stage. Make then ran again only what that change reached: the top's port and
final stages, revision B's top, and the sign-off of both tops. The partition's and
revision B's partition's sign-offs stood, since the digest of what each reads
(``scripts/signoff_inputs.sh``) was unchanged. ``make handoff`` made the hand-off views
from the same databases. All of it ran on 2026-12-27 with eight sign-off workers and
eight layout threads.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - 63
     - Both levels and revision B built from the clean folder at 05739a9, 07:49 to
       08:10 UTC
     - The partition came out byte for byte as run 46's (synthesized netlist and routed
       database), setup +2.5 ps in the flow. The top's port stage read the ready at
       −5.2 ps and hold at +3.0 ps. Flat timing, run by hand in the same clone while
       the partitions' sign-offs ran, failed on six paths to ``context_tdata``
       (−10.7 ps), which led to 1706919; the own checks, netlist checks, revision B's
       equivalence and the XOR passed there
   * - 64
     - Sign-off of ``xsm_part``, beside the top's build: 46 minutes
     - SIGNOFF PASS, 28 checks (``signoff/xsm_part.run64.txt``)
   * - 65
     - Sign-off of ``xsm_part_b``: 51 minutes
     - SIGNOFF PASS, 29 checks (``signoff/xsm_part_b.run65.txt``)
   * - 66
     - The top and revision B's top built again at 1706919 from run 63's eco stage,
       09:37 to 09:44 UTC
     - Flow: the top −5.1 ps setup at SS on the ready, hold +2.4 ps at FF; revision
       B's top −20.2 ps on the ECO's path into ``TOP_STATUS`` bit 8, hold +2.2 ps
   * - 67
     - Sign-off of ``xsm_top`` on run 66: 69 minutes
     - SIGNOFF OPEN, 28 checks passed; open: setup at SS on the ends fed by
       ``context_tready``, −2.8 ps, 26 ends missing by 44.1 ps in all (−28.4 ps and
       98.9 ps in run 60), hold +3.1 ps; clock slew 41.9 ps at TT, port registers within
       19.2 ps of the mean, drop 1.79% on VDD and 1.58% on VSS, 805.1 mW, DRC and LVS
       passing (``signoff/xsm_top.run67.txt``)
   * - 68
     - Sign-off of ``xsm_top_b`` on run 66: 69 minutes
     - SIGNOFF OPEN, 29 checks passed, frozen among them; open: setup at SS, −3.1 ps on
       the ECO's path into ``TOP_STATUS`` bit 8 (``u_control_decoder.queue_write_data[8]``,
       −20.2 ps in the flow) and −2.8 ps on the base's ready, 26 ends missing by 46.1 ps
       in all; hold +3.1 ps, drop 1.79% and 1.58%, 805.1 mW, DRC and LVS passing
       (``signoff/xsm_top_b.run68.txt``)

Memory in use on the machine, sampled every 20 s, peaked at 33.5 GB while run 64 ran
beside the top's layout stages, and at 40.6 GB while run 68 ran beside a CI run
(``.ci/run`` in a clean clone of 1706919 with an empty home folder: passed in 2,660 s);
eight workers fit.

The project's own checks
------------------------

After the four sign-off runs, make signoff ran the project's own checks on run 63's
partition and run 66's top (utilization 63.8%; SLVT share 0.66% and 4.18%; spares 2.10%
and 2.69% of cell area, farthest cell 23.3 and 20.9 um from a group; channels 11.664 um,
spine 10.8 um; flop-to-SRAM skew at most 14.7 ps), the netlist checks (scan shift through
all 8 and 10 chains, the four-state reset simulation, and equivalence of both routed
netlists with the RTL, each also seen to fail on its bad inputs), flat timing, revision
B's equivalence with the patched RTL at both levels, revision B's scan shift and reset
simulation, and the XOR of revision B's merged top against the base's below M1: no
difference on any of the 16 layers, in 403 s at four threads. All passed. Flat timing
read setup +2.5 ps and hold +2.4 ps between registers, and every port met its budget but
the listed ready, −2.6 ps on 26 ends. The target ended with ``sign-off failed: xsm_top
xsm_top_b``, the two configurations whose runs ended in SIGNOFF OPEN, at 12:28 UTC, 4 hours
38 minutes after the clean start.

Trials
------

Each trial ran the top's port stage alone on the eco stage's database, which is byte for
byte the same in runs 59 and 63, and read the flow's own timing on its routed wires.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Ready, setup at SS
     - Other
   * - 1
     - The repair on estimated wires keeps 6 ps of setup in hand (0 before)
     - −19.9 ps (−31.7 ps in run 59)
     - ``u_control_decoder.refused`` +10.4 ps at that repair, −7.3 ps once routed
   * - 2
     - 1, and a last repair on extracted wires, hold margin 3 ps
     - −5.2 ps, hold +3.0 ps
     - ``refused`` +6.8 ps; 934 hold cells added by the last repair. Taken into
       05739a9
   * - 3
     - 2, with the repair told that area counts for less
     - the same layout, byte for byte
     - the ready's ends are held by hold, not by the repair's area rule
   * - 4
     - 2, and the delay cells taken off ready ends that hold 9 ps or more
     - −14.1 ps
     - 26 ends then missed hold and took the guard's SLVT cells; dropped
   * - 5
     - 2, the last repair with hold margin 0
     - −5.1 ps, hold +2.4 ps
     - 164 hold cells added by the last repair
   * - 6
     - 5, and the first hold cell taken off each output path with under 25 ps of setup
       and over 20 ps of hold in every scene (29 cells)
     - −5.1 ps, hold +2.4 ps
     - outputs at +25.1 ps or more; flat timing, run on its final stage in a scratch
       clone, passes with only the listed ready (−2.6 ps). Taken into 1706919

Hand-off
--------

``make handoff`` on run 63's databases took 145 s in all (the sum of its sessions, four
threads) and wrote every view that ``doc/integration.rst`` lists, for both levels and
both revisions. It was made again on run 66's databases, whose tops changed, in 143 s.
Each level's LEF is the same for both revisions, and the partition's three timing models
equal the final stage's byte for byte.
