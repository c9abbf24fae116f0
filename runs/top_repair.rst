The top's spare reach and the ready's ends (run 87)
===================================================

Release 1.2's top (run 82) missed the spare reach that release 1.1 met (26.2 um to the
farthest cell, 89 cells beyond 25 um) and read its ready's ends slower than release 1.1's
stated figures (−5.9 ps in the flow on ``context_tdata[40]``, −4.8 ps in flat timing).
Run 87 lays the top out again on the RTL of 08f6739 with the port stage of 8cabd89. The
RTL, the constraints and the partition are unchanged.

Causes, as read from run 82's databases
---------------------------------------

- Spare reach. The port stage gave every spare group one more set of gates for the area
  share, placed at the group's tie cell and then legalized. The east end of the spine
  (x 750 to 843 um) has no free site between its cells, so the legalizer put those sets up
  to 48 um away, and group 23's centre moved from 794.9 um (end of the ECO stage) to
  778.0 um. The control decoder's cells at x 801 to 805 um then stood 25 to 26 um from
  groups 23 and 24. Nothing after the stage's reach step looked at the reach again.
- ``context_tdata[40]``. Its short path at FF and its long path at SS pass the same pins
  (port buffer, inverter, NAND2, a BUFx6f of fan-out 23, the AO32's A2), so its delay cell
  cost it 21 ps at SS for 10 ps at FF. After the steps that follow the padding (the routed
  repair, the gate back in SL, the register made SDFHx1 in SL) the end kept 13.5 ps of
  hold at FF behind that cell, where 2 ps is the stage's aim.

The mend (8cabd89)
------------------

- A last step of the port stage, and of the partition's ECO stage, adds a spare group
  beside any cell more than 24 um from every group's centre (the check allows 25), and
  places each new cell in a row near the group by pushing the cells beside it apart by whole
  sites; the stage fails if a cell is still beyond reach.
- The extra gate sets go only to groups with room for three sets within 10 um across and
  1.5 um up or down of their tie cell: one to each such group (51 of 56), then more in
  turn until spares are 2.3% of the cells' area.
- A ready end that misses setup behind its own delay cell loses the cell where it keeps
  2 ps of hold without it in every scene (``context_tdata[40]``: 2.8 ps).
- Revision B's top ECO takes the status bit's NAND, inverter and merging gate nearest the
  read nets' drivers and the answer gate together, not the read drivers alone.
- The partition's ECO stage found every cell within 24 um and wrote a byte-identical
  database, so the partition's layout and views are release 1.1's (run 72).

Trials, all on the same routed top from a clean build folder
------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Port stage
     - Result
   * - Reach step at the end, new groups legalized with every other cell held
     - stopped: 197 cells beyond 24 um; the legalizer put the new groups' cells 47 um
       away, since the rows there are full
   * - The same, cells within 12 um of a new group free to move
     - stopped the same way: the legalizer moves no placed cell to make room
   * - Sets only to groups with room, roomiest first (10 groups took them); new cells
       placed by pushing neighbours
     - reach met; top 0.0 ps at SS; revision B −169.0 ps, its ECO taking spares 28 to
       35 um from its gates
   * - One set to each group with room, then in turn (8cabd89)
     - reach met; top −0.2 ps; revision B −31.5 ps on ``queue_write_data[8]``, its
       status NAND taken 26 um east of the read strobe's driver
   * - As above, with revision B's status gates placed by the answer gate too (8cabd89)
     - revision B −0.2 ps, on the base's ends

Results on run 87
-----------------

- Flow, top: setup −0.2 ps at SS on ``context_tdata[33]`` and −0.0 ps on
  ``context_tkeep[3]`` (TNS −0.2 ps), hold +1.9 ps at FF, no router violation.
- Flow, revision B's top: −0.2 ps on the same two ends, hold +1.7 ps.
- Landing gate (``scripts/flow_gate.py``) with ``signoff/pending`` narrowed to these
  figures: passes on run 87's tops; on run 82's top it fails (``setup_func_slow wns:
  -5.9 ps, listed -0.2 ps FAIL``, and the same with release 1.1's −1.7 ps).
- The project's own checks (``make own-checks``): spares 2.38% of the top's cell area
  in 61 groups, farthest cell 18.9 um from a group's centre, 0 beyond 25 um; the partition
  2.09% and 23.3 um; SLVT share 4.56% at the top. The same spare check on run 82's top
  fails (26.2 um, 89 cells beyond 25 um).
- Flat timing (``make flat-timing``): setup +5.1 ps at SS and hold +1.9 ps at FF between
  registers; every port meets its budget, worst setup 1.0 ps and hold 3.0 ps, none listed.
- Netlist checks (``make test-netlist``): scan shift through all 8 and 10 chains, the
  four-state reset simulation, equivalence of both routed netlists with the RTL, each seen
  to fail on its bad input.
- Revision B on run 87: ``make equiv-revb REV=b`` proved both revised netlists equal to
  the patched RTL; ``make scan-shift reset-sim SIM_REV=b`` passed; ``make xor`` found no
  difference on any of the 16 layers below M1 between revision B's merged top and the
  base's (316 s at four threads).

Not run on this layout
----------------------

Sign-off was not run on run 87's tops: no top configuration has a SIGNOFF verdict on them.
The build folder on this machine started empty, so the partition's sign-off, which the
top's reads, had to run first, and the four runs take two to three hours. The partition's
sign-off ran at the end of the session on its unchanged layout: run 88, SIGNOFF PASS, 28
checks, setup +1.1 ps and hold +7.4 ps, 131.8 mW, as run 79 (``signoff/xsm_part.run88.txt``).
``make handoff`` wrote the views of both levels and revisions from run 87's databases in
132 s; the integration notes still give release 1.2's figures. CI did not run on these
commits before the stop.
