SLVT at the top
===============

With the scan hops mended, the first setup repair of ``xsm_top`` in LVT and RVT ended
2.4 ps short on the reset fan-out:

.. code-block:: text

   The worst path runs from u_reset.u_core_in_core.data_out$_DFF_P_/CLK to
   u_reset.east_reset_n$_DFF_P_/D, with slack -2.429.

The second pass, which may take SLVT, then resized all cells together for slack and area
and left 1,806 of 22,753 cells (7.9%) in SLVT for a miss of 2.4 ps. It now runs with
``-few_cells``, so it changes the cells of failing paths alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - SLVT cells
     - 1,806 (7.9%)
     - 1 (0.0%)
   * - placed WNS, func
     - +50.5 ps
     - +1.3 ps
   * - placed TNS, func
     - 0
     - 0
   * - worst path
     - record merge, +50.5 ps
     - record merge, +1.3 ps

The reset path stays a concern for the RTL: the two-stage synchronizer sits by the reset
pins at the west end of the spine, and ``east_reset_n`` in the east strip is about 870 um
away within one cycle. The worst path after repair is in the record merge's column 0
stage, from the north receiver's read pointer through an adder chain to ``phase[1]``
(13 cells, three of them full adders).
