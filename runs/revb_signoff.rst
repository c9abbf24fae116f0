Revision B sign-off
===================

Revision B is built by ``make revb-final REV=b`` from the base's routed databases: the
partition's ECO on run 18's partition and the top's on run 37's top, with the six revised
partitions in place. Each level has its own configuration (``signoff/xsm_part_b.toml``,
``signoff/xsm_top_b.toml``) with the base's locked limits, a ``[frozen]`` table from the
base's routed DEF, and goals of 0 on the cells added, removed, resized and moved.

Partition, run 38
-----------------

The first whole run took 69 minutes at four workers (``signoff/xsm_part_b.run38.txt``).
Every check passed but the record check, which had no row for the new configuration:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  bench        15 of 15 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        7 of 7 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for xsm_part_b: run once with --record, and commit it
   SIGNOFF FAIL xsm_part_b (not signed off): 29 passed; failed: record

Setup +2.8 ps and hold +5.0 ps, as in the base; power 134.1 mW; no cell added, removed,
resized or moved. ``runs/signoff.csv`` now records its figures, so the record check has
a row to compare with on the next run. An earlier start of this run was stopped after 35
minutes: the patched tree held the base's bench, because it was made again only when an
RTL patch was newer than the tree, and eight runs failed on the base's expectations. The
tree is now made again whenever the content of a patch or a copied source changes.

Top, run 39
-----------

The first whole run of the revised top, on the ECO of run 37's top with the six revised
partitions, took 110 minutes at four workers, with ``--record`` so that its figures
stand in ``runs/signoff.csv`` (``signoff/xsm_top_b.run39.txt``):

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.051203 ns (at least 0), context_tready to u_context_builder.u_egress.context_tdata[20]$_DFFE_PP_/D; 76 of 20682 endpoints miss, by 3.56 ns in all
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   FAIL  levels       0 of 1 items passed
           fail xsm_part: build/signoff/xsm_part_b/report.json says FAIL
   PASS  goals        7 of 7 items passed
   SIGNOFF FAIL xsm_top_b (not signed off): 28 passed; failed: levels; open: slack

The setup miss is the base's, on paths that the ECO does not touch. The levels check
reads the revised partition's run 38, which failed only its record check; a second
whole run of the partition, now that its figures are recorded, was not made. No cell was
added, removed, resized or moved, 224 nets were rerouted (the ECO's 54 and 170 that the
router moved), drop 1.82% on VDD and 1.60% on VSS, power 816.2 mW, DRC and LVS clean
with the revised partitions merged.

Top on run 41's base, run 43
----------------------------

Run 41 changed the base's port ECO (the ready's stem padded by a detour of wire,
``runs/top_clock.rst``). Revision B's top ECO was run again on that base
(``make revb-final LEVEL=xsm_top REV=b``): the same 30 spares and 54 nets, and its
final stage reads −36.9 ps setup at SS and +2.7 ps hold at FF. Sign-off was run on it
with ``--only frozen,slack``, not whole (``signoff/xsm_top_b.run43.txt``):

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.034622 ns (at least 0), context_tready to u_context_builder.u_egress.context_tdata[44]$_DFFE_PP_/D; 76 of 20682 endpoints miss, by 2.37 ns in all

Hold is +1.4 ps. The setup miss is the base's, now −34.6 ps. On the same layouts
``make equiv-revb REV=b`` proved both revised netlists equal to the patched RTL
(EQUIVALENT, exit 0, 98 s), and ``make xor`` found no difference between the revised
and the base top on any of the 16 layers below M1 (400 s at four threads). The whole runs on
this base follow (runs 44 and 45).

Partition again, run 44
-----------------------

The revised partition's second whole run, on the same layout as run 38 (the partition's
base has not changed since run 18), with ``--record``, took 54 minutes at six workers
beside a CI run (``signoff/xsm_part_b.run44.txt``):

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS xsm_part_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Setup +2.8 ps and hold +5.0 ps, drop 0.67% on VDD and 0.62% on VSS, power 134.1 mW; its
figures equal run 38's rows in ``runs/signoff.csv``. The run stood outside the workspace,
so lock was not compared there; it passes from the workspace.

Top again, run 45
-----------------

The revised top's second whole run, on run 43's layout (revision B's ECO on run 41's
base) with run 44's partition, with ``--record``, took 65 minutes at eight workers
(``signoff/xsm_top_b.run45.txt``):

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.034622 ns (at least 0), context_tready to u_context_builder.u_egress.context_tdata[44]$_DFFE_PP_/D; 76 of 20682 endpoints miss, by 2.37 ns in all
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF OPEN xsm_top_b (not signed off): 28 passed; open: slack; not applicable: lock, antenna, rebuilt, faults, record

Every check passed but the base's listed setup miss: the layout frozen with no cell
added, removed, resized or moved, levels on run 44's PASS, hold +1.4 ps, drop 1.82% on
VDD and 1.60% on VSS, power 816.2 mW, DRC and LVS clean with the revised partitions
merged. ``runs/signoff.csv`` holds its figures.

On the rebuilt clock, runs 61 and 62
------------------------------------

Both levels' clock trees were rebuilt (``clock_structure.rst``), and revision B's ECO
scripts ran again on the new base's routed databases with ``eco/`` unchanged: the same
spares and nets, no cell added, removed, resized or moved. Both revised levels are
equivalent to the patched RTL (``make equiv-revb REV=b``), and the XOR of the merged top
against the base found no difference on any layer below M1 (``make xor``, 447 s). The
partition's ECO on run 46's partition passed the frozen and slack checks of sign-off
(run 61, ``signoff/xsm_part_b.run61.txt``), setup +7.6 ps and hold +6.8 ps. The top's on
run 59's top passed the frozen check and missed setup (run 62,
``signoff/xsm_top_b.run62.txt``):

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.028414 ns (at least 0), context_tready to u_context_builder.u_egress.context_tdata[63]$_DFFE_PP_/D; 27 of 20682 endpoints miss, by 0.1214 ns in all

Besides the base's miss on the ready, one of the ECO's own paths misses: the flag's way
into ``TOP_STATUS`` bit 8 (``u_control_decoder.queue_write_data[8]``), by 14.2 ps. It met
on run 41's base. Its launch register comes late and its capture register early on the
new register tree, whose groups spread over 234 ps at SS, and the ECO may not resize or
move a cell to win it back. No whole sign-off run of either revised level was made on
this base.

Release 1.0, runs 65 and 68
---------------------------

Release 1.0's make signoff ran revision B's ECOs on the release's base with ``eco/``
unchanged and signed both levels off whole (``runs/release.rst``). Run 65, the partition,
ended in SIGNOFF PASS with 29 checks, frozen included, in 51 minutes
(``signoff/xsm_part_b.run65.txt``). Run 68, the top, took 69 minutes and ended in SIGNOFF OPEN with 29 checks passed, frozen
among them (``signoff/xsm_top_b.run68.txt``). Setup at SS misses by 3.1 ps on the ECO's
own path into ``TOP_STATUS`` bit 8 (−14.2 ps in run 62 on run 59's base) and by 2.8 ps on
the base's ready, 26 ends and 46.1 ps in all; hold is +3.1 ps. The flow reads that path
at −20.2 ps: its launch register's clock arrives about 50 ps after its capture
register's, from the spread of the top's register tree, and the ECO may not resize or
move a cell.
