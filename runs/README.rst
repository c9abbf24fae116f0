Runs
====

Each row is one run of the flow that decided something. Up to run 10, timing is placed
timing at SS (0.63 V, 100 C) in the func mode, with 5% OCV (10% on the macros), 20 ps of
setup and 8 ps of hold uncertainty, estimated wires and ideal clocks, so hold is before
any hold repair, and overflow is the final density overflow of global placement. From
run 11 on, timing is the flow's own on extracted wires behind the clock tree: setup at SS
and hold at FF, the worst of the func and shift modes. Overflow is then the global route's
tracks over the full capacity of its edges, and DRC the router's count after detailed
routing. Area is the placed standard-cell area without taps, macros and fillers. A record
that explains a row is named in its last column.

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
   * - 11
     - xsm_part
     - committed RTL, 85,671 cells
     - routed, views
     - +15.7
     - 0
     - +7.8
     - 0
     - 1,136, then 0
     - 14,927
     - part_routed.rst
   * - 12
     - xsm_part
     - as run 11, input ports into logic buffered
     - routed, views
     - +17.1
     - 0
     - +7.0
     - 0
     - 0
     - 14,933
     - part_routed.rst
   * - 13
     - xsm_top
     - views of run 12, clocks at the west end
     - global route, failed
     - -78.6
     - -155
     - -2.7
     - 19,476
     - not routed
     - not kept
     - top_routed.rst
   * - 14
     - xsm_part
     - as run 12, signals on M2 to M5, M6 left to the supply straps
     - routed, views
     - +3.1
     - 0
     - -0.4
     - 0
     - 0
     - 14,755
     - part_routed.rst
   * - 15
     - xsm_top
     - views of run 14, clocks at the west end
     - routed
     - -69.2
     - -345
     - +2.1
     - 0
     - 0
     - not kept
     - top_routed.rst
   * - 16
     - xsm_top
     - as run 15, clocks in the middle of the north edge
     - routed
     - -84.5
     - -4,166
     - +2.5
     - 0
     - 0
     - 6,018
     - top_routed.rst
   * - 17
     - xsm_part
     - run 14, whole sign-off
     - sign-off
     - +12.1
     - 0
     - -0.7
     - 0
     - 0
     - 14,755
     - part_signoff.rst
   * - 18
     - xsm_part
     - as run 14, M5 straps at 2.7 um, ECO stage
     - routed, views
     - +2.3
     - 0
     - +6.6
     - 0
     - 0
     - 15,080
     - part_signoff.rst
   * - 19
     - xsm_top
     - views of run 18, ECO stage
     - routed
     - -59.8
     - -99
     - +6.2
     - 0
     - 0
     - 5,812
     - top_routed.rst
   * - 20
     - xsm_part
     - run 18, whole sign-off
     - sign-off
     - +2.8
     - 0
     - +5.0
     - 0
     - 0
     - 15,080
     - part_signoff.rst
   * - 21
     - xsm_part
     - run 18, whole sign-off, open-items rows removed
     - sign-off, PASS
     - +2.8
     - 0
     - +5.0
     - 0
     - 0
     - 15,080
     - part_signoff.rst
   * - 22
     - xsm_top
     - run 19, whole sign-off
     - sign-off
     - -62.8
     - -105
     - +4.9
     - 0
     - 70,004 (V6 spacing, deck)
     - 5,812
     - top_signoff.rst
   * - 23
     - xsm_top
     - as run 19, M8 and M9 straps at 5.4 um, V6 cut pitch, reset pins buffered, GDS merge mended, hold buffers trimmed in the ECO
     - routed
     - -59.2
     - -76
     - +5.0
     - 0
     - 0
     - 5,685
     - top_signoff.rst
   * - 24
     - xsm_top
     - RTL 6942dfe: the ready into the load enables of free-running egress registers
     - routed
     - +6.7
     - 0
     - -18.3
     - 0
     - 0
     - not read
     - top_egress.rst
   * - 25
     - xsm_top
     - as run 24, egress registers behind a clock gate that the ready does not reach (not kept)
     - routed
     - -2.3
     - -10
     - -19.9
     - 0
     - 0
     - not read
     - top_egress.rst
   * - 26
     - xsm_top
     - run 24 with the port ECO: reference register chosen on extracted wires, the ready's hold padded
     - routed
     - -55.8
     - -3,885
     - +3.8
     - 0
     - 0
     - 5,870
     - top_egress.rst
   * - 27
     - xsm_top
     - run 26 with the tap inputs at twice the spacing
     - routed
     - -55.8
     - -3,859
     - +3.8
     - 0
     - 0
     - 5,852
     - top_egress.rst
   * - 28
     - xsm_part
     - run 18 at the RTL freeze, whole sign-off
     - sign-off, PASS
     - +2.8
     - 0
     - +5.0
     - 0
     - 0
     - 15,080
     - part_signoff.rst
   * - 29
     - xsm_top
     - run 27, whole sign-off
     - sign-off
     - -56.4
     - -3,867
     - +5.0
     - 0
     - 0
     - 5,852
     - top_signoff.rst
   * - 30
     - xsm_top
     - run 27 with one more gate set in each spare group
     - routed
     - -55.9
     - -3,866
     - +3.7
     - 0
     - 0
     - 5,894
     - top_signoff.rst
   * - 31
     - xsm_top
     - run 30, whole sign-off
     - sign-off, OPEN
     - -54.7
     - -3,739
     - +5.0
     - 0
     - 0
     - 5,894
     - top_signoff.rst
   * - 32
     - xsm_top
     - run 30 with the M7 straps over each partition placed from the instance
     - routed
     - -86.8
     - -5,394
     - +4.7
     - 0
     - 0
     - not kept
     - top_clock.rst
   * - 33
     - xsm_top
     - run 32's placement, four other clock trees (entry buffer, longer buffer distance,
       non-default rules, a placed trunk)
     - clock tree, none kept
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - top_clock.rst
   * - 34
     - xsm_top
     - run 32, port ECO takes hold cells off the ready's single ends first
     - routed
     - -80.3
     - -5,327
     - +2.7
     - 0
     - 0
     - not kept
     - top_clock.rst
   * - 35
     - xsm_top
     - run 34, port ECO sizes the ready's fan-out for setup after padding
     - routed
     - -54.8
     - -3,809
     - +4.7
     - 0
     - 0
     - 6,044
     - top_clock.rst
   * - 36
     - xsm_top
     - run 35, whole sign-off
     - sign-off, FAIL (record)
     - -51.8
     - -3,582
     - +3.0
     - 0
     - 0
     - 6,044
     - top_signoff.rst
   * - 37
     - xsm_top
     - run 35, port ECO takes a hold cell off ``scan_in[8]``
     - routed; ``--only slack``
     - -49.1
     - -3,382
     - +3.2
     - 0
     - 0
     - 6,044
     - top_signoff.rst
   * - 38
     - xsm_part (revision B)
     - run 18 with the CFAR's ECO on 17 spares, whole sign-off
     - sign-off, FAIL (record)
     - +2.8
     - 0
     - +5.0
     - 0
     - 0
     - 15,080
     - revb_signoff.rst
   * - 40
     - xsm_top
     - run 37's routed ECO database, the ready's 76 ends one tree level earlier
     - routed, not kept
     - -94.7
     - -5,791
     - +4.9
     - 0
     - n/a
     - not kept
     - top_clock.rst
   * - 39
     - xsm_top (revision B)
     - run 37 with the overflow flag's ECO on 30 spares, whole sign-off
     - sign-off, FAIL (levels)
     - -51.2
     - -3,560
     - +2.9
     - 0
     - 0
     - 6,044
     - revb_signoff.rst
   * - 41
     - xsm_top
     - run 37's eco database; the ready's stem takes its hold from an SLVT buffer's detour
       of wire, moved out on the routed wires (12 variants)
     - routed; ``--only slack,electrical``
     - -35.1
     - -2,401
     - +1.4
     - 0
     - 0
     - 6,044
     - top_clock.rst
   * - 42
     - both levels
     - ``make signoff SIGNOFF_REVS=a`` from a clean clone of 12ba894: both levels rebuilt
       from synthesis, whole sign-off of each, own checks, netlist checks, flat timing
     - sign-off: partition PASS, top OPEN (slack)
     - -35.1
     - -2,401
     - +1.4
     - 0
     - 0
     - 6,044
     - top_signoff.rst
   * - 43
     - xsm_top (revision B)
     - revision B's top ECO on run 41's base
     - routed; ``--only frozen,slack``
     - -34.6
     - -2,370
     - +1.4
     - 0
     - 0
     - 6,044
     - revb_signoff.rst
   * - 44
     - xsm_part (revision B)
     - run 38's layout, the partition's base unchanged since run 18
     - sign-off, PASS
     - +2.8
     - 0
     - +5.0
     - 0
     - 0
     - 15,080
     - revb_signoff.rst
   * - 45
     - xsm_top (revision B)
     - run 43's layout with run 44's partition
     - sign-off, OPEN (slack)
     - -34.6
     - -2,370
     - +1.4
     - 0
     - 0
     - 6,044
     - revb_signoff.rst
   * - 46
     - xsm_part
     - run 42's netlist
     - sign-off, PASS (28 checks)
     - +2.5
     - 0
     - +7.1
     - -
     - 0
     - 14,855
     - clock_structure.rst, part_signoff.rst
   * - 47
     - xsm_top
     - run 42's netlist, run 46's partition
     - port stage, new trunk, register groups on the column buffers
     - -52.7
     - -3,055
     - +3.7
     - -
     - 0
     - -
     - clock_structure.rst
   * - 48
     - xsm_top
     - same
     - port stage, register tree along the spine, east port branch
     - -29.2
     - -708
     - +2.3
     - -
     - 0
     - -
     - clock_structure.rst
   * - 49
     - xsm_top
     - same
     - port stage, both port branches tuned
     - -8.8
     - -58
     - -11.7
     - -
     - 0
     - -
     - clock_structure.rst
   * - 50
     - xsm_top
     - same
     - port stage, groups balanced, RVT port branches
     - -53.1
     - -1,561
     - -0.3
     - -
     - 0
     - -
     - clock_structure.rst
   * - 52
     - xsm_top
     - same
     - port stage, no balancing, delay cells at the ready's ends
     - -5.9
     - -21
     - -12.3
     - -
     - 0
     - -
     - clock_structure.rst
   * - 55
     - xsm_top
     - same
     - port stage, delay cells at the other ends short of hold
     - -5.0
     - -58
     - +2.6
     - -
     - 0
     - 5,875
     - clock_structure.rst, top_signoff.rst
   * - 56
     - xsm_top
     - run 55's layout
     - sign-off, stopped at clocks: slew 136.2 ps at TT
     - -
     - -
     - -
     - -
     - -
     - -
     - clock_structure.rst
   * - 57
     - xsm_top
     - run 42's netlist, run 46's partition
     - port stage and final, trees behind the clock gates built
     - -26.9
     - -142
     - +1.0
     - -
     - 0
     - 6,293
     - clock_structure.rst, top_signoff.rst
   * - 58
     - xsm_top
     - run 57's layout
     - sign-off, stopped when the own spare check read 25.6 um on 24 cells
     - -
     - -
     - -
     - -
     - -
     - -
     - clock_structure.rst
   * - 59
     - xsm_top
     - run 42's netlist, run 46's partition
     - final, spare groups beside far cells, SLVT cells for the guard's padding (kept)
     - -31.7
     - -172
     - +2.0
     - -
     - 0
     - 6,313
     - clock_structure.rst, top_signoff.rst
   * - 60
     - xsm_top
     - run 59's layout
     - sign-off, OPEN (slack)
     - -28.4
     - -99
     - +2.1
     - -
     - -
     - 6,313
     - top_signoff.rst
   * - 61
     - xsm_part (revision B)
     - run 46's layout with the ECO
     - sign-off --only frozen,slack: passed
     - +7.6
     - 0
     - +6.8
     - -
     - -
     - 14,855
     - revb_signoff.rst
   * - 62
     - xsm_top (revision B)
     - run 59's layout with the ECO
     - sign-off --only frozen,slack: frozen passed, slack open
     - -28.4
     - -121
     - +2.1
     - -
     - -
     - 6,313
     - revb_signoff.rst
   * - 63
     - xsm_part
     - clean build of the release's make signoff at 05739a9
     - final; the same netlist and routed database as run 46
     - +2.5
     - 0
     - +7.1
     - -
     - 0
     - 14,855
     - release.rst
   * - 63
     - xsm_top
     - clean build of the release's make signoff at 05739a9
     - final, the port stage ending in a repair on extracted wires
     - -5.2
     - -104
     - +3.0
     - -
     - 0
     - -
     - release.rst
   * - 64
     - xsm_part
     - run 63's layout
     - sign-off, PASS
     - +7.7
     - 0
     - +6.8
     - -
     - -
     - 14,855
     - release.rst
   * - 65
     - xsm_part (revision B)
     - run 63's layout with the ECO
     - sign-off, PASS
     - +7.6
     - 0
     - +6.8
     - -
     - -
     - 14,855
     - release.rst
   * - 66
     - xsm_top
     - run 63's eco stage, port stage of 1706919
     - final, hold repaired only where it misses, hold cells off output paths short of setup
     - -5.1
     - -107
     - +2.4
     - -
     - 0
     - 6,324
     - release.rst
   * - 67
     - xsm_top
     - run 66's layout
     - sign-off, OPEN (slack)
     - -2.8
     - -44
     - +3.1
     - -
     - -
     - 6,324
     - release.rst, top_signoff.rst
   * - 68
     - xsm_top (revision B)
     - run 66's layout with the ECO
     - sign-off, OPEN (slack)
     - -3.1
     - -46
     - +3.1
     - -
     - -
     - 6,324
     - release.rst, revb_signoff.rst
   * - 69
     - xsm_part
     - mended RTL of 87fa144, uncommitted, in a scratch clone
     - final
     - +5.5
     - 0
     - +5.5
     - -
     - 0
     - 14,929
     - release_1_1.rst
   * - 69
     - xsm_top
     - mended RTL of 87fa144, uncommitted, in a scratch clone
     - final; revision B's ECO scripts stopped on gates synthesis chose differently
     - -8.8
     - -85
     - +3.0
     - -
     - 0
     - -
     - release_1_1.rst
   * - 70
     - xsm_part
     - clean build of release 1.1's make signoff at cb5f2d9
     - final; the same layout as run 69
     - +5.5
     - 0
     - +5.5
     - -
     - 0
     - 14,929
     - release_1_1.rst
   * - 71
     - xsm_part
     - run 70's layout
     - sign-off, FAIL (clocks: port skew 70.7 ps)
     - +1.7
     - 0
     - +0.9
     - -
     - -
     - 14,916
     - release_1_1.rst
   * - 72
     - xsm_part
     - run 70's route stage, ECO stage of 904e3b6
     - final, port registers moved to leaves near the mean
     - +5.1
     - 0
     - +10.3
     - -
     - 0
     - 14,929
     - release_1_1.rst
   * - 72
     - xsm_top
     - rebuilt on run 72's partition
     - final
     - -1.7
     - -5
     - +4.5
     - -
     - 0
     - 6,673
     - release_1_1.rst
   * - 73
     - xsm_part
     - run 72's layout
     - sign-off, PASS
     - +1.1
     - 0
     - +7.4
     - -
     - -
     - 14,929
     - release_1_1.rst
   * - 74
     - xsm_part (revision B)
     - run 72's layout with the ECO
     - sign-off, PASS
     - +1.1
     - 0
     - +7.4
     - -
     - -
     - 14,929
     - release_1_1.rst
   * - 75
     - xsm_top
     - run 72's layout
     - sign-off, stopped (structure: unread inputs; slack: a row with nothing under it)
     - +0.6
     - 0
     - +3.6
     - -
     - -
     - 6,673
     - release_1_1.rst
   * - 76
     - xsm_top
     - run 72's layout
     - sign-off, PASS
     - +0.6
     - 0
     - +3.6
     - -
     - -
     - 6,673
     - release_1_1.rst
   * - 77
     - xsm_top (revision B)
     - run 72's layout with the ECO
     - sign-off, PASS
     - +0.2
     - 0
     - +3.5
     - -
     - -
     - 6,673
     - release_1_1.rst
   * - 78
     - xsm_top
     - RTL of 08f6739, clone on release 1.1's build
     - final
     - -5.6
     - -94.9
     - +2.2
     - -
     - 0
     - 6,388
     - release_1_2.rst
   * - 78
     - xsm_top (revision B)
     - run 78's top with the ECO
     - final
     - -21.0
     - -113.0
     - +2.1
     - -
     - 0
     - 6,388
     - release_1_2.rst
   * - 79
     - xsm_part
     - release 1.1's layout (run 72)
     - sign-off, PASS
     - +1.1
     - 0
     - +7.4
     - -
     - -
     - 14,929
     - release_1_2.rst
   * - 80
     - xsm_part (revision B)
     - release 1.1's layout with the ECO
     - sign-off, PASS
     - +1.1
     - 0
     - +7.4
     - -
     - -
     - 14,929
     - release_1_2.rst
   * - 81
     - xsm_top
     - run 78's routed top, port-stage trials in scratch clones
     - final
     - -5.2 to -23.0
     - -
     - -
     - -
     - 0
     - -
     - release_1_2.rst
   * - 82
     - xsm_top
     - run 78's routed top, port stage of afbe834
     - final
     - -5.9
     - -5.9
     - +1.8
     - -
     - 0
     - 6,388
     - release_1_2.rst
   * - 82
     - xsm_top (revision B)
     - run 82's top with the ECO of b259a3a
     - final
     - -5.8
     - -10.1
     - +1.8
     - -
     - 0
     - 6,388
     - release_1_2.rst
   * - 83
     - xsm_top
     - run 82's layout
     - sign-off, FAIL (structure)
     - +0.1
     - 0
     - +0.7
     - -
     - -
     - 6,388
     - release_1_2.rst
   * - 84
     - xsm_top (revision B)
     - run 82's layout with the ECO
     - sign-off, PASS
     - +0.03
     - 0
     - +0.6
     - -
     - -
     - 6,388
     - release_1_2.rst
   * - 86
     - xsm_top
     - run 82's layout
     - sign-off, PASS
     - +0.1
     - 0
     - +0.7
     - -
     - -
     - 6,388
     - release_1_2.rst
   * - 87
     - xsm_top and revision B
     - RTL of 08f6739, rebuilt from a clean build folder; port stage trials on the same routed top
     - final
     - -169.0 to 0.0
     - -
     - -
     - -
     - 0
     - -
     - top_repair.rst
   * - 87
     - xsm_top
     - RTL of 08f6739, port stage of 8cabd89
     - final
     - -0.2
     - -0.2
     - +1.9
     - -
     - 0
     - 6,369
     - top_repair.rst
   * - 87
     - xsm_top (revision B)
     - run 87's top with the ECO of 8cabd89
     - final
     - -0.2
     - -0.2
     - +1.7
     - -
     - 0
     - 6,369
     - top_repair.rst

Run 1 was the bring-up of the tools, constraints and floorplan on a netlist made only for
that, whose SRAM read into a 16-bit multiply in one cycle can't meet 678 ps. Its setup
repair turned 52% of the cells to SLVT, so repair now works in LVT and RVT first and takes
SLVT only for what is left. No partition run needed SLVT, and run 10 used one cell.

Pictures of the placed levels: ``xsm_part.placed.png`` (run 8), ``xsm_top.placed.png``
(run 10, the whole die, where top cells are too small to show) and
``xsm_top.placed.zoom.png`` (run 10, the east half of the spine and the east strip).
Pictures of the routed levels: ``xsm_part.routed.png`` (the partition of releases 1.1
and 1.2, run 72), ``xsm_top.routed.png`` (release 1.2's top, run 82, with the clock pin
over the middle column) and ``xsm_top.routed.zoom.png`` (run 82, the same window as the
placed zoom), and revision B's top in the same window, ``xsm_top_b.routed.zoom.png`` (its
ECO on run 82's top). Run 87's top, with the spare groups and port stage of 8cabd89:
``xsm_top.run87.routed.png`` and ``xsm_top.run87.routed.zoom.png``.