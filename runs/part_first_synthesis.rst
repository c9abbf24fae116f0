Partition first synthesis
=========================

The first full synthesis of ``xsm_part`` (all seven units and the edge registers, SS
libraries in LVT and RVT, registers kept under their RTL names) came out at about twice
the planned 50,000 cells. The sizing parameter was then at 16.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2, with macros)
   * - FFT
     - 31,831
     - 6,576
   * - CFAR
     - 24,009
     - 3,329
   * - record buffer
     - 20,623
     - 3,083
   * - product
     - 9,884
     - 3,092
   * - accumulator
     - 8,084
     - 6,614
   * - framer
     - 5,650
     - 5,278
   * - registers
     - 762
     - 106
   * - edge registers
     - 439
     - 73
   * - partition
     - 101,282 (19,895 flops)
     - 28,151

These figures come from the units wired under a throwaway partition top in the build
folder. The first synthesis of the committed ``rtl/xsm_pkg.sv`` and partition top gave
100,237 cells, 20,162 flops and 28,092 um2.

Word width
----------

Only the FFT and the product follow ``WORD_WIDTH``. Both were synthesized alone at other
widths from a copy of the package and a regenerated twiddle table, in the build folder.

.. list-table::
   :header-rows: 1

   * - WORD_WIDTH
     - FFT cells
     - Product cells
     - Partition (estimate)
   * - 12
     - 21,604
     - 6,471
     - about 87,000
   * - 14
     - 27,560
     - 8,186
     - about 94,000
   * - 16
     - 31,831
     - 9,884
     - 101,282
   * - 18
     - 39,355
     - 12,813
     - about 111,000

A width of 12 comes nearest to 50,000, and was recommended. The gap that remains is in
the CFAR (24,000 cells, 4,580 flops) and the flop record buffer (20,600 cells, 32 records
of 195 bits), which don't scale with the width. At 16 the partition sat near the
110,000 cells that one sign-off run fits on ASAP7 once repair and clock tree buffers are
added. At 12 the committed RTL gave 85,671 cells (18,747 flops, 26,095 um2).
