Top spine registers and synchronizers
=====================================

The first placement of ``xsm_top`` met timing (placed WNS +5.5 ps) but left the top side
of the partition ports far from the partition pins, and pulled the two stages of a
synchronizer apart. Timing-driven placement had spread the spine registers along the
spine by their other loads, and the partition's timing model hid the distance, since the
top saw the partition's own input delay and not the 203 ps budget.

.. list-table::
   :header-rows: 1

   * - Distance to the partition pin
     - Before
     - After
   * - median, all 1,272 port pins
     - 62.6 um
     - 5.3 um
   * - 90th percentile
     - 207.3 um
     - 6.6 um
   * - config pins, median and largest
     - 116.8 and 363.9 um
     - 5.5 and 7.9 um
   * - sample pins, median and largest
     - 34.7 and 101.7 um
     - 5.3 and 8.0 um
   * - record pins, median
     - 56.0 um
     - 4.9 um

The reset synchronizer ``u_reset.u_sample_in_core`` had its first stage at x = 10.8 um by
the reset pins and its second stage at x = 300.2 um, with two buffers between them.

Fix
---

The top placement script now finds each register on the top side of a partition port
(fan-in start points of partition inputs, fan-out end points of partition outputs), puts
it in the middle of the spine at the pin's x (the mean x where it serves pins of both
rows), holds these 2,256 registers fixed through an incremental global placement of the
rest, and releases them to legalization. After that, the second stage of each of the 58
synchronizer pairs, with the inverter that the first stage's QN output needs, moves next
to its first stage, and the buffers that placement had put between them are removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - placed WNS, func (ps)
     - +5.5
     - +5.8
   * - placed hold, func, ideal clocks (ps)
     - -6.6
     - -9.8
   * - synchronizer stages apart, largest
     - 289 um
     - 14.4 um

Legalization in the crowded spine still moves some second stages by up to 14 um. That is
left as it is until the clock tree stage, where the pairs can be placed again and held.
The hold figures are before hold repair, which comes after clock tree synthesis.
