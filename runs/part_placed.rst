Partition placed at WORD_WIDTH 12
=================================

``xsm_part`` from the committed RTL at a word width of 12 went through every stage to
detailed placement and placed timing, and then gave the top its placed views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells
     - 85,671 (18,747 flops), 26,095 um2 with 14,138 um2 of macros
   * - core, die
     - 268.27 x 170.64 um, 272.59 x 174.96 um
   * - utilization (cells, taps and macros over the core)
     - 62.8%
   * - placed cells
     - 94,169 with 6,932 taps, threshold 74.1% RVT, 25.9% LVT, no SLVT
   * - spares
     - 48 groups, 311 um2 (2.16% of the cell area), farthest cell 23.2 um
   * - scan chains
     - 8, 2,343 to 2,391 flops, 144 spare flops among them
   * - global placement overflow
     - 0.099
   * - placed WNS, TNS, func (SS, 5% OCV, 20 ps)
     - +17.4 ps, 0
   * - placed WNS, shift
     - +2,560 ps
   * - hold, ideal clocks, before hold repair
     - -6.4 ps (TNS -370 ps)

The worst setup path of each unit, func mode:

.. list-table::
   :header-rows: 1

   * - Unit
     - Slack (ps)
     - Path
   * - FFT
     - 17.4
     - twiddle factor register to the product register of level 0
   * - product
     - 18.5
     - carry-save sum to ``product_pxx``
   * - CFAR
     - 21.2
     - ``left_sum`` to ``s_sum``, the training sum
   * - framer
     - 22.2
     - sample operand to the window multiplier's partial product
   * - record buffer
     - 23.2
     - store head to ``record_data``
   * - accumulator
     - 23.5
     - ``scaled`` to the bank's ``wd_in`` (the write slot)
   * - registers
     - 78.6
     - discard pulse to the ``DISCARDS`` counter

The setup repair at placement reached these figures in LVT and RVT alone, so the
second pass that may take SLVT did not run. Clocks are still ideal, and the flop-to-flop
budget keeps about 28 ps for skew. The worst path of every unit but the registers has
less slack than that (17 to 24 ps), so the clock tree has to hold skew on these paths
under their slack, or they need work.

Early sign-off
--------------

The first ``signoff run signoff/xsm_part.toml --early build/xsm_part/detail_place/xsm_part.def``
passed lock, placement (taps), exceptions and constrained, and failed sdc on every port.
The configuration had no ``[[timing.port]]`` entry to hold the SDC's budgets (203 ps in
func, 40% of 5 ns in shift), driver (``BUFx4_ASAP7_75t_L``) and load (10 fF) to, and the
SDC set no driving cell on ``core_clk``.

.. code-block:: text

   FAIL  sdc          12 of 20 items passed
         fail input_delay/func: config_address[0], ... no [[timing.port]] gives input_ns
         fail driver/func: ... core_clk: no set_driving_cell for both edges, min and max

The SDC now drives every input, the clock too, and the configuration gives the three port
entries. The same run on the placed DEF of run 8 ends in SIGNOFF PARTIAL with lock,
placement (94,253 cells on rows), exceptions, constrained and sdc passed, over 78,586
timed end points.
