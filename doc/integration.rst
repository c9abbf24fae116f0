Powell-XSM integration
======================

The chip places Powell-XSM as one hard block, ``xsm_top``, 876.096 x 365.04 um. The
top holds its six partitions (``xsm_part``, instances ``u_part0`` to ``u_part5``) in
its own layout, so the chip connects only the top's ports and its two supplies. The
partition's views are handed off as well, because the top's netlist instantiates
``xsm_part`` and timing across the hierarchy needs the partition's netlist and
parasitics. Revision B, the metal-only respin (plan, "Revision B"), keeps the ports,
the outline and every instance of the base and is handed off in the same form.

Figures on this page come from release 1.2 (``runs/release_1_2.rst``): the partition of
release 1.1 (run 72) and the top laid out again from the mended RTL (run 82), their
sign-off runs (runs 79, 80, 83, 84 and 86) and ``make handoff`` on those databases. The
tree at commit 8cabd89 builds another top layout (run 87, ``runs/top_repair.rst``), with the
same ports, outline, partition and RTL. It is not yet signed off; ``make handoff`` wrote its
views, whose figures this page does not yet give.

Views
-----

``make handoff`` writes the views of each level and revision into
``build/handoff/<level>/<rev>``, where ``<rev>`` is ``a`` for the base and ``b`` for
revision B. It reads the final stage's results in ``build/<level>/final`` and
``build/<level>_b/final``, and it stops before making any view if a level of a
revision asked for has no routed results. ``HANDOFF_REVS=a`` makes the base alone, and
``HANDOFF_SOURCE`` names another folder that holds ``<level>/final`` and
``<level>_b/final``, for example a copy that stays fixed while the flow runs again.
The results are copied before use and must be older than the stage's done mark, since
a stage that runs again rewrites them one by one. The views are build products and are
never committed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Source
   * - ``<level>.gds``
     - Layout with the cells' layouts merged. The top's holds the six partitions
     - Final stage
   * - ``<level>.lef``
     - Abstract. The top closes every layer that it uses (M1 to M9) over the whole
       die. The partition closes M1 to M5 and leaves M6 open between its supply
       straps, where the top routes across it
     - Top: a session on the routed database. Partition: final stage
   * - ``<level>.v``
     - Netlist, without supply pins
     - Final stage
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - Constraints of each mode, as the routed database was timed
     - Final stage
   * - ``<level>_SS.spef``, ``_TT``, ``_FF``
     - Parasitics of the level's own nets at each corner
     - One extraction session per corner
   * - ``<level>_SS.lib``, ``_TT``, ``_FF``
     - Timing model of the func mode, with the clock tree's delays, at each corner
     - One session per corner, with that corner's libraries and SPEF
   * - ``source.txt``, ``manifest.sha256``
     - The routed database and its SHA-256, and the SHA-256 of every view
     -

Every SPEF and timing view is made in a session of its own, because a session with
several corners loaded gives every view the slow corner's delays. The timing models
come from the flow's own view script, the one that the partition's final stage runs,
and the top's are timed with the partition's views of the same revision. The
platform's extraction rules hold a single model, so the three SPEF files carry the
same RC. On the base they hold the same total capacitance on every net as each other
and as the final stage's SPEF, and the partition's three models equal the final
stage's byte for byte. The corners differ in their cell libraries alone.

The SDC files name the slow library's ``BUFx4_ASAP7_75t_L`` as the driving cell of
every input. At TT and FF, that cell of the corner's library must be taken instead.
The port delays are written against a reference register's clock pin
(``-reference_pin``), the register that the SDC chose nearest the mean clock arrival
(see "Clocks").

On the databases of release 1.2, ``make handoff`` took 181 s of wall time for both levels
and both revisions, beside a sign-off run (``build/handoff/times.txt`` holds each
session's time).

Pins
----

Signal pins stand on the edge of the die, as the top's LEF and DEF give them. Positions are pin centres, measured from the die's lower left corner.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position (um)
   * - ``control_tdata`` (except bits 50:48), ``control_tlast``, ``control_tvalid``,
       ``control_tready``
     - east
     - M6
     - y = 175.1 to 187.0
   * - ``control_tkeep`` and ``control_tdata[50:48]`` (not read)
     - east
     - M6
     - y = 117.2 to 247.9
   * - ``context_tdata``, ``context_tkeep``, ``context_tlast``, ``context_tvalid``,
       ``context_tready``
     - east
     - M6
     - y = 170.8 to 199.9
   * - ``tap_data[64k+63:64k]``, ``tap_valid[k]``, feeds 0 and 3
     - south
     - M7
     - x = 20.4 to 43.2 (feed 0), 43.6 to 66.4 (feed 3)
   * - feeds 1 and 4
     - south
     - M7
     - x = 304.6 to 327.5 (feed 1), 327.8 to 350.7 (feed 4)
   * - feeds 2 and 5
     - south
     - M7
     - x = 588.9 to 611.7 (feed 2), 612.1 to 635.0 (feed 5)
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``core_rst_n``, ``sample_rst_n``
     - west
     - M6
     - y = 177.7 to 187.3
   * - ``sample_clk``, ``core_clk``
     - north
     - M7
     - x = 445.264 and 447.248
   * - ``VDD``, ``VSS``
     - over the die
     - M9
     - see "Supply"

Each feed's tap pins stand over its partition column, feeds k and k + 3 side by side.
The control and context pins face the east strip, the scan and reset pins the west end
of the spine, and the clocks enter on the north edge over the middle partition column,
``core_clk`` straight above that column's partition clock pins and ``sample_clk`` 2 um west
of it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, func
     - Period, shift
     - Uncertainty
   * - ``core_clk``
     - 678 ps (1.475 GHz)
     - 5,000 ps
     - setup 20 ps, hold 8 ps
   * - ``sample_clk``
     - 2,712 ps, asynchronous to ``core_clk`` in phase
     - 5,000 ps
     - setup 20 ps, hold 8 ps

The sample clock's frequency must be at most a quarter of the core clock's. At the
nominal quarter the two may differ in phase but not in rate, for example when both are
taken from one reference. A frame pair takes exactly 2,048 core cycles, so a sample
clock that is faster by any amount overruns the framer in the end (plan, "Reading a
pair"). At +100 ppm a partition loses samples and an averaging interval about every
2,500 frame pairs. A slower sample clock only leaves the framer idle between pairs.

Both modes derate every cell and wire by 5% early and late. ``scan_en`` is a constant
of each mode, 0 in func and 1 in shift. Paths between the two clocks are bounded to one
period of ``core_clk`` (one shift period in shift), and hold is not checked across them.

Every port budget counts from the mean clock arrival at the top's own registers, as the
chip times a hardened block (plan, "Port budgets"). The chip's registers on these ports
must therefore be clocked in step with that mean, which lies one insertion delay
behind the top's clock pin. The timing models carry that delay in their clock tree
arcs.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``tap_data``, ``tap_valid``
     - ``sample_clk``
     - 0 to 1,220 ps
     -
   * - ``control_tdata``, ``control_tkeep``, ``control_tlast``, ``control_tvalid``
     - ``core_clk``
     - 0 to 270 ps
     -
   * - ``control_tready``
     - ``core_clk``
     -
     - 0 to 270 ps
   * - ``context_tready``
     - ``core_clk``
     - 0 to 440 ps
     -
   * - ``context_tdata``, ``context_tkeep``, ``context_tlast``, ``context_tvalid``
     - ``core_clk``
     -
     - 0 to 440 ps
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - ``core_clk``
     - 0 to 40% of the period
     - 0 to 40% of the period
   * - ``scan_in[9]``, ``scan_out[9]``
     - ``sample_clk``
     - 0 to 40% of the period
     - 0 to 40% of the period

In the shift mode every data port gets 0 to 2,000 ps on its clock. Outputs drive
10 fF.

The port registers must stand within 30 ps of the mean arrival. Run 82's top holds the
145 control and context port registers within 20.1 ps of it at SS and 21.4 ps at FF
(final stage's clock report; sign-off's port skew check in run 83 reads 17.8 ps at SS
against its 33.9 ps). The tap FIFOs' write registers on ``sample_clk`` stand within
106.7 ps of that clock's mean at SS, against sign-off's 135.6 ps. The insertion of each
clock:

.. list-table:: Clock insertion of the base (partition run 72, top run 82; final stages' clock reports)
   :header-rows: 1

   * - Clock, registers
     - SS, mean
     - SS, range
     - FF, mean
     - FF, range
   * - ``core_clk``, top
     - 450.7 ps
     - 303.5 to 542.4 ps
     - 316.3 ps
     - 221.0 to 379.0 ps
   * - ``sample_clk``, top
     - 415.4 ps
     - 308.7 to 433.4 ps
     - 284.7 ps
     - 220.7 to 296.1 ps
   * - ``core_clk``, inside a partition, from its pin
     - 237.7 ps
     - 224.1 to 303.6 ps
     - 163.5 ps
     - 149.9 to 225.0 ps

The partition's latest registers, at 303.6 ps, hang on a leaf below another leaf; its port
registers stand within 22.0 ps of the mean. The top's registers spread over 239 ps at SS because the trees behind its 116 clock gates
come later than the free branches (plan, "Clocks and resets"). Paths inside the top are
timed with that spread and meet in sign-off (run 83).

Resets
------

``core_rst_n`` and ``sample_rst_n`` are asynchronous and active low. Each must be held
low for at least 16 ``sample_clk`` periods (43.4 ns) with both clocks running, and each
enters two-stage synchronizers in both domains (interface, "Resets"). The core domain
leaves reset on the fourth ``core_clk`` edge after ``core_rst_n`` rises. The pins need
no timing relation to either clock, because the SDC bounds the path from each pin to
its first synchronizer stages to one ``core_clk`` period and checks no hold on it.

Supply
------

``VDD`` and ``VSS`` are pins on the top's M9 straps, 1.6 um wide at a pitch of 5.4 um
and running from y = 2.151 to 362.889 um. The ``VDD`` straps are centred at
x = 6.76 + 5.4k um (161 straps) and the ``VSS`` straps 2.6 um west of them (162 straps).
The chip feeds each rail from bumps every 35 um, ``VDD`` at x = 6.76 + 35i and
y = 17.5 + 35j um and ``VSS`` 17.5 um east and north of them. Each bump's 16 um pad
feeds every M9 strap of its rail beneath it at three points, and sign-off's drop
analysis feeds the grid at these points.

The 3% of drop allowed on each rail is shared between the levels, 2.0% at the top and
1.0% in the partition, because the two add (plan, "Power"). Both levels' figures take
the feed points as ideal sources, so they leave out the bumps and the package. Run 83
read 1.79% on ``VDD`` and 1.58% on ``VSS`` at the top, and run 79 0.67% and 0.62% in the
partition; revision B's partition (run 80) reads the same. At TT on the workload, run 83
read 803.8 mW for the top with its six partitions, and run 79 131.8 mW for a partition.
The SRAM figures in these are the macros' own, so they are estimates.

Corners
-------

.. list-table::
   :header-rows: 1

   * - Corner
     - Views
     - Process, supply, temperature
   * - slow
     - ``_SS``
     - SS, 0.63 V, 100 C
   * - typical
     - ``_TT``
     - TT, 0.70 V, 25 C
   * - fast
     - ``_FF``
     - FF, 0.77 V, 0 C

Sign-off times setup and hold in both modes at all three corners, and measures power
at TT. The SRAM and register-file views are typical only and serve every corner.

Revision B
----------

Revision B has the base's ports, pin positions and supply, so only its GDS, netlist,
SPEF, timing models and SDC are new to the chip. ``make xor`` compares its merged top
GDS with the base's on every drawn layer below M1 of the platform's layer map (wells,
fins, gate and gate cut, active, implants and threshold layers, local interconnect and
V0), flattened, and fails on any difference. On the base top against itself it took
5 min 36 s at four threads and 3.1 GB. ``make xor-selftest`` shows the check failing on
a partition with one cell moved and another swapped to a different threshold.

Revision B's ECO wires 18 spare cells in the partition (31 nets routed again) and 32 at
the top (60 nets), and adds, removes, resizes or moves no cell (the frozen checks of runs
80 and 84). The XOR passed on run 82's tops, with no difference on any layer below M1, in
321 s at four threads. The LEF of each level equals the base's.

Open
----

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - Setup at SS on the ends fed by ``context_tready``
     - Met by 0.1 ps in sign-off (run 83), with hold at +0.7 ps; the flow's own timing
       reads −5.9 ps and flat timing −4.8 ps on ``context_tdata[40]``, both listed. With 0
       to 440 ps of input delay against the mean arrival, the clock's on-chip variation
       over about 450 ps of insertion leaves a window narrower than the smallest delay
       cell that pads hold at FF (plan, "Port budgets"). A chip that drives the ready a
       few picoseconds earlier than its budget allows keeps margin, and so would a
       shallower clock in both levels. On run 87's top the flow reads −0.2 ps on
       ``context_tdata[33]`` and flat timing meets every port
   * - Revision B's top
     - The ECO's OR of the flag into the skid register's bit 19 misses in the flow
       (−4.2 ps), listed; sign-off's slack check on the same layout reads +3.9 ps there
       and +0.03 ps at the base's ``context_tdata[40]``; revision B's whole sign-off (run 84)
       ended in SIGNOFF PASS with setup +0.03 ps and hold +0.6 ps, so the margin there is a
       fraction of a picosecond
   * - The top's spare reach
     - 26.2 um from a spare group's centre to the farthest cell of release 1.2's top, 89
       cells beyond the 25 um of the requirements; run 87's top meets it (18.9 um) and
       awaits sign-off and hand-off
   * - Reading the views back
     - No chip-level tool has yet read the views. The top's LEF pins were compared with
       its DEF, not with its GDS
   * - What the chip must still check
     - Its own drop from the bumps and package, which both levels' figures leave out;
       the driving cell of each input at TT and FF; the ready's budget above; clock
       arrival at the chip's port registers in step with the top's mean insertion
