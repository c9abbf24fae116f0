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
