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
