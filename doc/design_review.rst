Design review
=============

The plan was reviewed twice before the RTL was written, by readers who had
only the requirements and the plan. Each finding below was shown with a
concrete failing case. The first review's findings are DR-1 to DR-10, the
second review's cases are SR-1 to SR-5. The table gives the fix now in the
specification and the test or run that covers it, with its state at the
commit of this file.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Acknowledgements and read answers had no route to a port, so the
       decoder's queue filled and ``control_tready`` stayed low for good
     - serious
     - The context builder has a second source, the acknowledgements,
       arbitrated between packets (interface, "Egress order"). The decoder
       takes a packet only with room for its whole acknowledgement
     - Bench run ``registers``: back-to-back reads with ``context_tready``
       held low, answers in order, ``control_tready`` recovers
   * - DR-2
     - A valid/ready handshake across a hop registered at both ends lost
       the records in flight when the receiver filled
     - serious
     - Every hop of the record path is credit based, with credits equal to
       the receiver's depth (interface, "Record port")
     - Bench run ``records``: random ``context_tready`` stalls, every
       flagged record delivered or counted
   * - DR-3
     - With one record per packet and 16-entry buffers, a feed lost records
       beyond about 44 per scan at any averaging count
     - serious
     - A context packet carries a whole scan. The stated maximum is 32
       records per scan, and the record store holds 32 (plan, "Record
       buffer")
     - Bench run ``records``: six feeds at a count of 1 with 32 carriers
       each, no loss
   * - DR-4
     - A spare flop on a gated clock leaf missed the one-cycle overflow
       pulse that the respin must catch
     - serious
     - Spare flops hang on free-running ``core_clk`` leaves only
     - The project's spare-cell check, which fails on a spare flop behind a
       clock gate (seen to fail on its bad input). The respin's bench runs
       are not yet written
   * - DR-5
     - A reset of one clock domain alone corrupted frames silently
     - serious
     - Each reset holds both sides of every tap FIFO, and the first sample
       after it carries the restart mark into the partition
       (``sample_restart``)
     - Bench run ``resets``: each reset alone and together at minimum
       length, in each cycle of a FIFO transfer
   * - DR-6
     - A read addressed to all partitions made six answers collide
     - serious
     - Such a read is refused with an error answer and no bus transfer
     - Bench run ``registers``: a broadcast read followed at once by a
       normal read
   * - DR-7
     - The SRAM power budget left out the macros' clock energy
     - serious
     - Every SRAM clock pin is gated by its access enable in the wrappers
     - Power estimate at the first placement, and sign-off's power and IR
       checks (not yet run)
   * - DR-8
     - A window write collided with the framer's reads, and a reload mixed
       two windows in one average
     - minor
     - A one-entry holding register, and the discard and restart marks
       (plan, "Pair marks")
     - Bench run ``window``: reload during traffic, read-back, the mixed
       pair is not averaged
   * - DR-9
     - The flop-to-flop budget left about 490 ps of logic, not 520
     - minor
     - The RTL is pipelined to 490 ps
     - Placed timing at SS of the trial netlist
   * - DR-10
     - The accumulator write loop needs a hold buffer and SRAM clocks on the
       register tree
     - minor
     - Budget of 550 ps. SRAM clock pins hang on the register tree, with
       flop-to-SRAM skew within 50 ps
     - Routed timing of the accumulator loop and the project's skew check
       (16 ps flop-to-SRAM at the partition's clock tree)
   * - SR-1
     - At W = 16 and a count of 256, a half-scale carrier adds 2^28 per
       pair to Pxx, so the 32-bit sum wraps after 16 pairs and the
       strongest carrier disappears
     - serious
     - The product unit's scale shift s = max(0, 2W + n − 31) bounds every
       sum (plan, "Product")
     - Model self-test of the bound at every W and count, the back end's
       unit bench at a count of 256, and bench run ``full_scale``: clipped
       full-scale tones at a count of 16 match the model exactly
   * - SR-2
     - The egress budget leaves no room for the clock's insertion delay,
       which only shows after the clock tree is built
     - serious
     - Port budgets count from the mean clock arrival at the block's
       registers, and the port registers stay within 30 ps of that mean,
       so the insertion delay itself is not part of the 238 ps. Its on-chip
       variation is: about 14% of 500 ps on each of the two clock paths,
       with no common-path credit at a port, closes the window of
       ``context_tready`` (plan, "Port budgets"). Still open: hold is met,
       and setup at SS misses on the ends fed by ``context_tready``
     - Sign-off's slack and clock checks on the routed top (runs 22 to 27):
       the outputs and the control ports meet; the ready's miss stands in
       the open items with its figure
   * - SR-3
     - A dropped record could take the end of a scan with it, so the merge
       waited for good and blocked the other partitions
     - serious
     - A scan is sent only when complete, with its record count in its
       summary, and its summary slot is reserved when it starts (plan,
       "Record buffer")
     - Bench run ``records``: more than 32 carriers after an egress stall,
       every packet closes and the others keep flowing
   * - SR-4
     - A frame pair windowed with mixed coefficients was still reported
       when it ended an interval
     - serious
     - The pair carries a discard mark. Its interval is dropped without a
       scan, and the next unmarked pair starts a new one (plan, "Pair
       marks")
     - Bench run ``window`` at a count of 1
   * - SR-5
     - The restart mark had no path from the tap FIFO into the partition
     - serious
     - The partition has a ``sample_restart`` input, qualified by
       ``sample_valid``, set after a reset or a loss
     - Bench run ``resets``: a sample reset in mid half-frame
