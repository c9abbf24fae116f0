Top clock trees and routing
===========================

``xsm_top`` was taken from placement to its routed layout and GDS on the partition's
routed views. Both clock trees are built from strong LVT buffers. The core_clk tree counts
each partition's clock pin with the insertion delay of its view, so that the top's
registers wait for the partitions' own registers.

Spine capacity
--------------

The first global route (run 13, clocks at the west end, partitions routed up to M6) did
not finish:

.. code-block:: text

   [INFO GRT-9038] Overflow: 19476 tracks on 16651 gcell edges, 7803 edges short of tracks.
   [INFO GRT-1286] Routing has little room in the area from (0.0, 0.0) to (775.2, 365.0) um:
                   436 nets must cross its edge, and at these settings the router counts 463 tracks across it.

Over the partitions only M7 was free, and M7 is vertical, so every horizontal wire of the
top had to pass through the 10.8 um spine. Counting the nets whose pins lie on both sides
of a cut across the spine gave 582 nets at x = 300 um, 482 at x = 600 um and 421 at
x = 775 um, where the spine has about 480 horizontal tracks after the router's derating.
The picture showed two causes on top of that. The tap pins of columns 1 and 2 were packed
into about 15 um at the west end of their columns, and the tap FIFOs spread from there along
the spine and into the channels.

.. list-table::
   :header-rows: 1

   * - Change
     - Global route overflow (tracks)
   * - first route (run 13)
     - 19,476, failed
   * - tap pins spread over the span of their partitions' sample pins
     - 8,128, failed
   * - and soft blockages in the channels
     - more, in the spine, failed (dropped)
   * - and the east strip units fenced into the strip
     - 30,774, failed (dropped)
   * - tap pins spread, partition M6 left to its straps (run 15)
     - 0 (1,836 tracks over the adjusted capacity, all on edges with free tracks)

The tap pins now stand evenly over their partitions' sample pins. The partition keeps M6 for
its supply straps, and its view shows M6 only over them, so the top routes across the
partitions on M6. The channel blockages and the fence were taken out again: with them the
record merge missed by 167 ps at placement.

Clock entry
-----------

With the clocks at the west end of the spine, the tree reached the farthest partition pins
at about 500 ps and the top's registers at 724 to 754 ps at SS. With 5% OCV on each side,
that latency cost the port and crossing paths about 70 ps, and the routed top missed by
69 ps with 19 ends failing (record merge, scan outputs, egress). The clocks now enter in the
middle of the north edge and reach the spine over ``u_part4`` on M7.

.. list-table::
   :header-rows: 1

   * - Figure
     - West end (run 15)
     - North edge middle (run 19)
   * - top register latency at SS, mean
     - 724 to 754 ps, 740 ps
     - 494 to 528 ps, 513 ps
   * - partition clock pins at SS
     - not kept
     - 243 to 251 ps
   * - sample_clk register latency at SS
     - 575 to 610 ps
     - 475 to 496 ps
   * - port registers, farthest from the mean (SS, FF)
     - 9.7 ps, 13.3 ps
     - 8.6 ps, 15.9 ps
   * - routed setup, TNS
     - -69.2 ps, -345 ps
     - -59.8 ps, -99 ps
   * - failing ends
     - 19
     - 2

The partitions' views put their registers about 265 ps behind their clock pins at SS, so
the partitions' registers sit within about 5 ps of the top's mean.

Other changes
-------------

The reset pins' input delay had taken a register of the tree as reference, and their
bound ignores clock latency, so after the tree the pin to first stage paths missed by 35 to
60 ps. Their input delay now counts from the clock edge itself. Hold at the top is repaired
from the global route on: hold buffers sized on placed estimates left the egress outputs
up to 30 ps of hold slack and 60 ps of setup short once routed (run 16, -84.5 ps on 72
egress outputs).

Open
----

Two ends still miss, both from ``context_tready`` (run 19, SS):

.. code-block:: text

   u_context_builder.u_egress.u_output_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)   973.02 1032.81  -59.79 (VIOLATED)
   u_context_builder.u_egress.skid_valid$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)  1105.10 1144.02  -38.92 (VIOLATED)

The input leaves 238 ps after its 440 ps budget. The clock gate takes about 63 ps of setup
and sees its edge about 110 ps before the registers behind it, and the skid register needs
hold padding at FF against the reference register, so neither closes in the layout. A
register on ``context_tready`` ahead of the clock gate's enable and the skid logic would
leave the port a single flop's setup. Two paths that placement had left narrow now
meet with room in run 19: the reset fan-out from the synchronizer at the west pins to
``east_reset_n``, about 870 um in one cycle (-2.4 ps in LVT and RVT at placement), by
+99.7 ps, and the record merge's column 0 stage (+1.3 ps at placement) by +42.6 ps.
