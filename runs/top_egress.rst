Context egress timing at the top
================================

``context_tready`` has an input budget of 0 to 440 ps against the mean clock arrival at
the top's registers, so 238 ps remain inside the block at 678 ps. Runs 22 and 24 to 27
tried three structures for the egress registers that it steers. Sign-off figures below
come from ``signoff run signoff/xsm_top.toml --only slack`` (with electrical and clocks
where named) on each routed layout; flow figures from the flow's own report.

.. list-table::
   :header-rows: 1

   * - Run
     - Structure
     - Setup at SS (sign-off)
     - Hold (sign-off)
   * - 22
     - the ready into a clock gate's enable ahead of the 75 output registers
     - -62.8 ps, at the gate's enable
     - met (+4.9 ps)
   * - 24
     - the ready into the load enables of free-running registers (RTL 6942dfe)
     - +12.9 ps
     - -15.8 ps at SS, -20.1 ps at FF, 76 ends
   * - 25
     - those registers behind a clock gate whose enable the ready does not reach
     - -0.1 ps
     - -21.8 ps at SS, -20.1 ps at FF, 76 ends
   * - 26, 27
     - run 24, with the ready's hold padded in the port ECO stage
     - -56.4 ps, 76 ends, 3.87 ns in all
     - met (+5.0 ps)

Diagnosis
---------

The gate of run 22 sees its clock edge about 110 ps before the registers behind it, and
its enable has 63 ps of setup, so the ready can't reach it in time.

In run 24 the paths are short, but hold fails even at SS. The reference register that
sign-off takes for the budgets (the one nearest the mean arrival) and the egress
registers each reach their clock over about 500 ps of tree at SS. With 5% early and late
derates on every cell and wire, slews included, each of those clocks spreads by about 74
ps between its early and late arrival, and at a port no common-path credit takes that
back (the report's clock reconvergence pessimism is 0 for a path from an input, and -33
ps at FF for one between registers). Setup at SS sees the reference late and the register
early, and hold sees the reverse, so the setup slack and the hold slack at SS add up to
-3 ps: no data path meets both. At FF the hold miss is 20 ps, and a cell there gives
about 0.42 of its delay at SS, so curing it with cells costs at least 48 ps of setup at
SS. The hold repair's two buffers on the shared path took about 60 ps at SS for the 23 ps
it aimed at FF, which is why the miss is 56.4 ps and not the 35 ps that ideal padding
would leave.

Run 25 put the registers behind a clock gate like most of the top's registers (the
record merge and acknowledgement entries), to keep their skew to the reference from
changing sign between corners. The sum of setup and hold slack at SS fell to -22 ps, so
the structure of run 24 stands.

The port ECO stage (``flow/top/port_eco.tcl``) reads the SDC again on extracted wires, so
that the reference register follows them as sign-off's does: the flow then read -55.8 ps
where sign-off read -56.4 ps, against -62.7 ps from the final stage's report, which
chooses the reference before extraction. It pads the hold ends from input ports even at
a setup cost, since a hold miss fails at any clock. Two further attempts in the same
stage were measured and dropped: taking out the hold buffers that earlier stages had put
in front of each egress register (-69.0 ps at the flow's report), and moving the ready's
gates to SLVT (-74.9 ps), because the hold padding then went onto the shared path.

Run 27 also routes the 390 tap inputs again at twice the spacing. One of them, 180 um
long across its partition with only the budgets' BUFx4 to drive it, had read 320.2 ps of
slew against the limit of 320 ps. Sign-off's electrical check then passed. A buffer at
each input's pin was tried first and dropped: no cell fits beside a pin that lies over a
partition, so the buffers stood in the spine and raised the slew to 325.1 ps.

What would close it
-------------------

Less insertion delay at the top, for example a partition clock tree with fewer levels or
a shallower distribution to the partitions, shrinks the spread in proportion; or a
budget for the ready outside the block about 60 ps shorter than 440 ps.
