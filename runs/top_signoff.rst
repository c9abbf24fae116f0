Top sign-off
============

The routed top of run 19 went through a whole sign-off run (``signoff run
signoff/xsm_top.toml -j 4``, 63 minutes) once the partition's own run had passed. Of 29
checks that apply, 21 passed, levels, clocks, sdc, constrained, exceptions, routing, power
(816 mW on the workload), macros, grid, equiv, rtl and mutants among them. Eight failed:

.. code-block:: text

   FAIL  lvs          1 of 3 items passed
           fail gds/cells: 6 cells differ between the GDS and the database: u_part0 (xsm_part) is not at its place in the GDS, ...
   FAIL  drc          2 of 4 items passed
           fail rule/V6.S.1-2-3: 70004 of 'Min. spacing between V6 : 45nm' at (813.16, 182.52) in xsm_top, ...
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 5.7646 % (at most 2), 40.4 mV at u_part4 (422.712, 276.123)
           fail drop/VSS: 6.0081 % (at most 2), 42.1 mV at u_part5 (706.968, 276.507)
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 2 ports meet logic with no buffer or pad between: core_rst_n, sample_rst_n
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.062788 ns (at least 0), context_tready to u_context_builder.u_egress.u_output_gate.u_icg/ENA
   FAIL  structure    5 of 6 items passed
           fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": control_tkeep[0], ...
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 3178 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to u_reset.u_both_in_sample.first_stage[1] (sample_clk), ...
   FAIL  gatesim      0 of 20 items passed
           fail final/test=workload: fails from seed1, seed2, ones: %Error: xsm_record_buffer.sv:190: Assertion failed in xsm_tb.dut.u_u_part0.u_record_buffer

Layout misses
-------------

The top's GDS held no partition at all. The stream script renamed the partition's LEF
abstract, read the partition's GDS beside it and moved the abstract's instances to the
partition's cell, but the move did not take, and deleting the abstract deleted the
instances with it. The instances are now found through their parent cell and checked
before the abstract goes, and the GDS is written without a time stamp, so that the same
layout gives the same file.

The V6 markers are the top grid's via stacks from the M1 and M2 rails to the M7 straps,
whose V6 cuts pdngen set 34 nm apart. Those stacks now take a 0.08 um cut pitch.

At the top each partition draws its own run's power, 134 mW, at its M6 supply pins. With
M8 and M9 straps 1.6 um wide at a 17.5 um pitch, most of the drop lay in M8, which carried
the current from the M9 straps under the bumps across to the M7 straps over the
partitions. M8 and M9 carry supplies alone, and the deck allows straps of at most 2 um, so
both now stand at the M7 pitch of 5.4 um, and the feed points follow: three points along
each M9 strap of the rail under each 16 um pad, with bumps of each rail every 35 um.

Each reset pin drives the first stages of two synchronizers and nothing else, which the
electrical check counts as logic behind the port. The top now puts a buffer on both, as
on every input that meets logic.

The ECO stage also takes out hold buffers that earlier estimates had put on paths that now
miss setup, one a path, where the end keeps over 20 ps of hold. In the rebuilt top this
took out 75, and the egress outputs, which had missed by up to 12 ps behind up to four hold
buffers with 24 ps of hold to spare, now meet.

Misses outside the layout
-------------------------

The setup miss on ``context_tready`` is the RTL's (``top_routed.rst``). The unread
``control_tkeep`` bits and the crossings need entries in the top's configuration, and the
assertions that fire in gatesim are in the partition's RTL, which the top's gate-level runs
simulate from random and all-ones starts. These stand in ``signoff/pending``.

Second whole run (run 29)
-------------------------

After the RTL freeze, the crossings and ``control_tkeep`` entries, the port ECO stage and
the tap inputs' wider spacing (``top_egress.rst``), the routed top of run 27 went through a
second whole run (123 minutes at four workers, beside other jobs; lines in
``signoff/xsm_top.run29.txt``). Of 30 checks that apply, 28 passed, LVS and DRC with the
partitions merged into the GDS, gatesim from random and all-ones starts, crossings,
structure, electrical, clocks and mutants among them. The partition's own verdict was
read as a PASS by ``levels``:

.. code-block:: text

   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.056433 ns (at least 0), context_tready to u_context_builder.u_egress.skid_valid$_SDFFE_PP0P_/D; 76 of 20678 endpoints miss
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 2.3897 % (at most 2), 16.7 mV at u_part4 (422.712, 276.123)
           fail drop/VSS: 2.7321 % (at most 2), 19.1 mV at u_part5 (706.968, 276.507)
   SIGNOFF FAIL xsm_top (not signed off): 28 passed; failed: ir; open: slack

The setup miss is the port window of ``top_egress.rst``. The drop fell from 5.8% and 6.0%
with the wider M8 and M9 mesh, but stands over 2%. Its current file shows where: the check
takes each partition's 134.1 mW at one node of each of its 32 supply pins, the node nearest
the partition's centre (6.1 mA into each VDD pin of ``u_part0`` at x = 138.456 um, under
1 mA anywhere else along the pin), so each partition's 0.19 A crosses its own 0.288 um M6
pin metal into one M7 column. A copy of that analysis, run as a probe outside the project
with the partitions' power alone, gave the same 2.39% on VDD, then:

.. list-table::
   :header-rows: 1

   * - Probe
     - VDD drop
   * - as sign-off runs it
     - 2.39%
   * - M8 and M9 straps 2.0 um wide instead of 1.6
     - 2.31%
   * - M7 straps 1.0 um wide instead of 0.544
     - 2.26%
   * - V6 to V8 at a tenth of their resistance
     - 2.20%
   * - M7 to M9 at a tenth of their resistance
     - 1.75%
   * - the partitions' M6 pin metal at a tenth of its resistance
     - 0.72%

So the figure is the partition's own pin metal under a current that the partition draws
along its whole pins, not at their middle. The partition's own check feeds those pins as
ideal sources (0.67% at its sign-off). ``scripts/checks/top_ir.py`` takes the same
feed points, the partitions' recorded power and the top's own cells' share, with the
partitions' pins ideal: 0.13% on VDD and 0.15% on VSS on this layout, and 96.7% on the
top fed at one point. The sign-off item stands as a ``tool:`` row in ``signoff/pending``.

The project's spare-area check then read 1.86% of the routed top's cells, against 2%: the
clock trees, hold repair and ECOs add about 17% to the cells after the spares stage. The
port ECO stage now gives each of the 56 groups one more gate set (run 30, 2.56%), and a
third whole run follows on that layout (run 31).

Third whole run (run 31)
------------------------

On the layout of run 30, with the two open items listed, the whole run took 108 minutes
at four workers (``signoff/xsm_top.run31.txt``). Every check passed but the two listed ones:

.. code-block:: text

   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.054739 ns (at least 0), context_tready to u_context_builder.u_egress.skid_valid$_SDFFE_PP0P_/D; 76 of 20678 endpoints miss, by 3.739 ns in all
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 2.3897 % (at most 2), 16.7 mV at u_part4 (422.712, 276.123)
           fail drop/VSS: 2.7321 % (at most 2), 19.1 mV at u_part5 (706.968, 276.507)
   SIGNOFF OPEN xsm_top (not signed off): 28 passed; open: ir, slack

Hold slack +5.0 ps, power 816.7 mW on the workload with six partitions, cell area 5,894
um2, DRC and LVS clean with the partitions merged. ``runs/signoff.csv`` holds its figures.

Fourth whole run (run 36)
-------------------------

On the layout of run 35 (M7 straps placed from each partition, the port ECO retuned,
``top_clock.rst``), the whole run took 110 minutes at four workers
(``signoff/xsm_top.run36.txt``). The drop check passes now, and every check passed but
the listed setup miss and the record check:

.. code-block:: text

   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.051773 ns (at least 0), context_tready to u_context_builder.u_egress.context_tdata[20]$_DFFE_PP_/D; 77 of 20678 endpoints miss, by 3.582 ns in all
   PASS  ir           2 of 2 items passed
   FAIL  record       18 of 19 items passed
           fail cell_area_um2: 6044, recorded as 5894 (within 118)
   SIGNOFF FAIL xsm_top (not signed off): 28 passed; failed: record; open: slack

The record check failed because ``runs/signoff.csv`` still held run 31's cell area; the
file now holds run 36's figures. The 77th end is not the ready's: ``scan_in[8]`` to the
first flop of chain 8 missed by 0.8 ps behind a hold cell that kept 149 ps of hold, and
the flow had read +0.2 ps there. The port ECO stage now takes such a cell off any port
end short of 5 ps of setup that keeps 20 ps of hold in every scene (run 37).

Hold slack +3.0 ps, power 816.2 mW, cell area 6,044 um2, drop 1.82% on VDD and 1.60% on
VSS, DRC and LVS clean with the partitions merged.

Clean ``make signoff`` of the base (run 42)
-------------------------------------------

``make signoff SIGNOFF_REVS=a SIGNOFF_JOBS=8`` ran from a clean clone of commit 12ba894,
which carries run 41's port ECO (``top_clock.rst``). It rebuilt both levels from
synthesis, ran the sign-off command on the partition and then the top with ``--record``,
and then the project's own checks, the netlist checks and flat timing. The partition's
layout and figures came out as run 28's, and the top's as run 41's, to the last digit
(``signoff/xsm_part.run42.txt``, ``signoff/xsm_top.run42.txt``):

.. code-block:: text

   SIGNOFF PASS xsm_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.035089 ns (at least 0), context_tready to u_context_builder.u_egress.context_tdata[20]$_DFFE_PP_/D; 76 of 20678 endpoints miss, by 2.401 ns in all
   PASS  levels       1 of 1 items passed
   SIGNOFF OPEN xsm_top (not signed off): 27 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record

The target itself ended with exit status 0 and printed that every configuration had
passed: it read the command's exit status, which is 0 on an OPEN run too. It now reads
each run's verdict and fails on anything but SIGNOFF PASS
(``scripts/checks/signoff_verdict.py``, seen to fail on an OPEN run in the checks'
self-test). The own checks, the netlist checks and flat timing passed; flat timing reads
+2.3 ps setup and +4.7 ps hold between registers, and ``context_tready`` −36.2 ps at SS,
listed. The whole target took 142 minutes.

The clone stood outside the workspace, where the locked limits are not found, so lock
was not compared there; ``signoff run --only lock`` passes on both configurations from
the workspace at the same commit. Record is not judged in a run that writes the figures,
and ``runs/signoff.csv`` holds this run's. The partition's run took 42 minutes and the
top's 70 at eight workers.

Top: setup −35.1 ps at SS on the ready's 76 ends, 2.40 ns in all, listed; hold +1.4 ps;
drop 1.82% on VDD and 1.60% on VSS; power 816.2 mW; cell area 6,044 um2; DRC and LVS
clean with the partitions merged. Partition: setup +2.8 ps and hold +5.0 ps, drop 0.67%
and 0.62%, power 134.1 mW.

On the rebuilt clock, run 60
----------------------------

Run 60 is the whole run on run 59's layout, the top rebuilt on the new trees with run 46's
partition (``clock_structure.rst``), at four workers beside revision B's runs
(``signoff/xsm_top.run60.txt``). Run 56, on run 55's layout, had stopped at the clocks
check: the nets behind the clock gates were left unbuilt, and register clock-pin slew
read up to 136.2 ps at TT against 60 ps. Run 58, on run 57's layout, was stopped when the
project's own spare check read 25.6 um on 24 cells. In run 60 the clocks check passes,
and the only open check is setup at SS on the ready:

.. code-block:: text

   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.028416 ns (at least 0), context_tready to u_context_builder.u_egress.context_tdata[63]$_DFFE_PP_/D; 25 of 20678 endpoints miss, by 0.0989 ns in all

Hold is +2.1 ps, static drop 1.79% on VDD and 1.58% on VSS. Every other check passed, DRC and LVS with the partitions merged and the
levels check on run 46's PASS among them; power 805.1 mW. The run took 138 minutes, and
``signoff.csv`` holds its figures.

Release 1.0, run 67
-------------------

Release 1.0's make signoff signed off the top of run 66, whose port stage ends in a repair
on extracted wires that mends hold only where it misses, and takes hold cells off output
paths short of setup (``runs/release.rst``, "Trials"). Run 67 took 69 minutes at eight
workers and ended in SIGNOFF OPEN, 28 checks passed (``signoff/xsm_top.run67.txt``). The
ready's ends miss setup at SS by 2.8 ps, 26 ends and 44.1 ps in all, from −28.4 ps and
98.9 ps in run 60; hold is +3.1 ps. The path inside the top that failed flat timing in
run 59 (``u_control_decoder.refused``) meets, and so do the outputs. Clock slew (41.9 ps
at TT), port skew (19.2 ps against 33.9 ps), drop (1.79% and 1.58%), DRC, LVS and levels
pass; power is 805.1 mW.
