Runs
====

Each row is one run of the flow that decided something. Timing is placed timing at SS
(0.63 V, 100 C) in the func mode, with 5% OCV (10% on the macros), 20 ps of setup and
8 ps of hold uncertainty, estimated wires and ideal clocks, so hold is before any hold
repair. Overflow is the final density overflow of global placement. No run has been
routed yet, so no run has a DRC count. Area is the placed standard-cell area without
taps and macros. A record that explains a row is named in its last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Netlist
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - xsm_part
     - throwaway netlist: ports, 21 macros, 15,318 cells
     - placed timing
     - -45.9
     - -1,874
     - -7.3
     - 0.100
     - not routed
     - 2,247
     -
   * - 2
     - xsm_part
     - units at WORD_WIDTH 16, 101,282 cells
     - placed timing
     - +6.1
     - 0
     - -5.5
     - 0.099
     - not routed
     - 16,541
     - part_first_synthesis.rst
   * - 3
     - xsm_top
     - top RTL, 18,975 cells, partition views of run 2
     - placed timing
     - +5.5
     - 0
     - -6.6
     - 0.099
     - not routed
     - not kept
     - top_spine_registers.rst
   * - 4
     - xsm_top
     - as run 3, synchronizer pairs placed together
     - placed timing
     - +2.6
     - 0
     - -6.6
     - 0.099
     - not routed
     - 5,006
     - top_spine_registers.rst
   * - 5
     - xsm_top
     - as run 4, spine registers at the partition ports
     - placed timing
     - +5.8
     - 0
     - -9.8
     - 0.099
     - not routed
     - not kept
     - top_spine_registers.rst
   * - 6
     - xsm_part
     - committed RTL at WORD_WIDTH 12, 85,671 cells
     - placed timing, views
     - +17.4
     - 0
     - -6.4
     - 0.099
     - not routed
     - 14,090
     - part_placed.rst
   * - 7
     - xsm_top
     - top RTL, 18,975 cells, partition views of run 6
     - placed timing
     - -79.3
     - -373
     - -9.8
     - 0.099
     - not routed
     - not kept
     - scan_chain_ends.rst
   * - 8
     - xsm_part
     - as run 6, chain ends at the scan pins
     - placed timing, views
     - +19.8
     - 0
     - -6.4
     - 0.099
     - not routed
     - 14,408
     - scan_chain_ends.rst
   * - 9
     - xsm_top
     - partition views of run 8
     - placed timing
     - +50.5
     - 0
     - -9.9
     - 0.100
     - not routed
     - not kept
     - top_slvt.rst
   * - 10
     - xsm_top
     - as run 9, SLVT on failing paths alone
     - placed timing
     - +1.3
     - 0
     - -9.9
     - 0.100
     - not routed
     - 4,978
     - top_slvt.rst

Run 1 was the bring-up of the tools, constraints and floorplan on a netlist made only for
that, whose SRAM read into a 16-bit multiply in one cycle can't meet 678 ps. Its setup
repair turned 52% of the cells to SLVT, so repair now works in LVT and RVT first and takes
SLVT only for what is left. No partition run needed SLVT, and run 10 used one cell.

Pictures of the placed levels: ``xsm_part.placed.png`` (run 8), ``xsm_top.placed.png``
(run 10, the whole die, where top cells are too small to show) and
``xsm_top.placed.zoom.png`` (run 10, the east half of the spine and the east strip).
