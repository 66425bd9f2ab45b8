ITIC design review
==================

The plan was reviewed against the requirements before design work began, and reviewed again after its first
fixes. Each row gives the failing case that the review worked through, its severity, the fix now in *ITIC
specification* and *ITIC interface*, and the run or check that covers it. Testbench runs are named by their
plusargs. Where a row says that a run fails, the fault was planted in a copy of the RTL and that run was seen to
fail.


First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A final pass with ``det_ready`` held at 1. A credit spent at the read issue comes back 8 to 9 cycles later,
       so 8 credits send 8 words in 9 cycles and the pass takes 576 cycles against 560. Each spare stage adds 64
       more, and the latency check still passes.
     - high
     - The credit returns when its word is loaded into the port register, through one flop that the issue logic
       counts in the same cycle. The loop is 7 cycles, 10 with the spare stages, and 11 credits cover it. The queue
       holds 12 words with the port register.
     - ``test=workload``, which prints ``pass_cycles`` with ``det_ready`` held high (532). With 5 credits it fails
       at 716 cycles. With 8 it still passes, because the loop as built fits in 8 cycles.
   * - R2
     - Segment k (one pass, neighbor 1 off) followed at once by segment k+1 (two passes, both on). The last five
       words of k are still in flight at the take and pick up the settings of k+1. Their samples are wrong, they go
       to the correlator instead of the queue, and the interrupt never rises.
     - high
     - A tag with the neighbor enables, SHIFT, the final-pass flag and the first and last word travels with each
       word, and the units after the issue read it.
     - ``test=back_to_back``, 16 pairs of segments with every pair of enables and pass counts. It fails when the
       combine stage reads the enables of an earlier stage's tag.
   * - R3
     - A reset from a random start state with ``det_valid`` at 1 and the output queue's gate closed. The gate stays
       closed during the reset, ``det_valid`` stays 1, and the queue pointers stay unknown in four states.
     - high
     - The reset is ORed into each functional gate enable. Control flops stay on the free clock.
     - ``test=reset``, the sign-off's gate-level runs from random and all-ones start states, and the four-state
       reset check (``make four-state-check``)
   * - R4
     - The samples run a segment ahead of the neighbor bits. With one shared fill slot, the samples of segment 2
       overwrite those of segment 0, or the bits of segment 1 land beside the samples of segment 2 and slot 1
       never loads.
     - high
     - Each input has its own slot pointer and writes a slot only while its half is not full and the slot is
       neither loaded nor in use.
     - ``test=skew``, with samples leading the neighbor bits by up to a segment and the reverse. It hangs at the
       watchdog when both inputs share one slot pointer.
   * - R5
     - A correlating pass with both neighbors, then a segment with neighbor 1 disabled. Its accumulators are not
       clocked, miss their clear and keep the old sums, which the updater adds to ``h[1]``.
     - medium
     - The first word of a pass loads the accumulators, and the updater writes only the coefficients that the tag
       enables.
     - ``test=directed``, a one-neighbor correlating pass after a two-neighbor one, with coefficient readback. It
       fails when the updater writes both neighbors.
   * - R6
     - The third segment reuses slot 0. The kit's SRAM models OR each write into the old word, so each byte becomes
       the OR of segments 1 and 3 (0x01 and 0x80 read back as 0x81), and each zero bit reads unknown in four
       states.
     - high
     - The project's own models of both macros (plain write, registered read, unknown data without a read) are
       used in RTL and netlist simulations and named in the sign-off configuration.
     - ``test=random`` through at least four reuses of each slot, on RTL and netlists. It fails with a model that
       ORs each write.
   * - R7
     - (a) ``det_ready`` low after the last read of a one-pass segment. The sequencer moves on, the queue's gate
       closes with words held, and ``det_valid`` stays 1. (b) A coefficient write while idle, with the coefficient
       bank's gate closed, completes but stores nothing.
     - medium
     - The queue's gate follows its own occupancy. The coefficient bank's gate opens on APB writes and on updates.
     - ``test=backpressure`` for case (a), ``test=apb`` for case (b). Each fails when its gate ignores the
       condition.
   * - R8
     - A two-flop synchronizer resets the logic at the edge at which ``smp_ready`` is still 1, so a word is taken
       and dropped. Clearing the port flop from the first stage would feed an unsynchronized level into logic.
     - medium
     - Three-flop synchronizers. The handshake flops clear while the second or third stage is set, and the rest
       of the domain resets from the third. The edges are stated from the pin.
     - ``test=reset``, resets at offsets 0 to 3 after a transfer on each port and at every cycle of an APB
       transfer. It fails when the ports close from the third stage only.
   * - R9
     - The share of power that does not depend on the neighbors is near 20%, so a one-neighbor pass lands at 59 to
       62% of full load against 60%. A final pass taken as full load would land near 68%.
     - medium
     - The three workloads are defined on the same correlating pass. The disabled neighbor's broadcast copy and
       8-term sums stop too, and root gates sit near the clock root.
     - ``make power-check`` on ``test=workload`` with ``load=full``, ``load=one`` and ``load=idle``. At the first
       placement a one-neighbor pass came to 60.0% of full load, with activity on 81.5% of the pins, so the
       margin is still open.
   * - R10
     - The registers named in the plan already come to about 3,400 at TAPS = 16. A realistic count is 4,800 at 16
       and 5,800 at 20, so the clk chains hold 320 to 390 flops, not 180.
     - low
     - Chain lengths, the gated-flop share and the hold estimate are restated on the larger count.
     - the floorplan and scan check (``make floorplan-check``) on chain lengths, and the scan shift simulation
       through all chains (``make scan-check``: 366 or 367 clk flops a chain, 69 on pclk)
   * - R11
     - The sample SRAM columns cover most of the west edge, and M4, the usual horizontal pin layer, is obstructed
       over them. The 100 west pins cannot sit at mid height on M4.
     - low
     - The west pins are on M6, between the M6 straps.
     - the floorplan and scan check on pin sides and layers, and a clean global route


Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A sector is sent as several segments. With the bits before each segment read as 0, the first ``TAPS - 1``
       samples of every later segment lose taps of both neighbors, and their residuals differ from those of a
       continuous track.
     - high
     - A history register keeps the last ``TAPS - 1`` bits of each neighbor, whatever the enables. SECTOR.START
       (1 after reset, cleared at each take) makes the next segment read them as 0.
     - ``test=directed``: the model's hand-computed case (``h[0][1]`` = 640, previous segment's last bit 1) and
       consecutive segments with and without SECTOR.START. ``test=reset`` covers the first segment after a reset
       with SECTOR.START cleared, which found history bits left unreset.
   * - S2
     - A clk reset during an APB read. The clk side has taken the read, the reset clears its read-data register,
       and the pclk side then completes without an error with 0 or a mix of old and cleared bits.
     - medium
     - The clk side's read data and error flops are not reset and load only when a request is taken. The pclk
       side answers with PSLVERR while it sees the clk domain in reset.
     - ``test=reset``, ``rst_n`` at every clk cycle of an APB read, each read returning the right value or
       PSLVERR
   * - S3
     - A coefficient write in the cycle after a segment's last read. Words still between E1 and E4 use the new
       ``h`` or ``SH_k``, and the last cleaned words of the segment are wrong.
     - medium
     - BUSY stays 1 until the last cleaned word is accepted at ``det_*``. The refusal is decided in the clk cycle
       in which the write would act, and a take in that cycle also refuses it.
     - ``test=apb``, a coefficient write and read after a segment's last read with ``det_ready`` held low, both
       refused, and BUSY read as 1. ``test=same_cycle``, coefficient reads and writes in the cycle of a take and
       one cycle to each side, at four ``pclk`` phases. It fails when BUSY lacks the take cycle.


Release 1.3 review
------------------

The OVERRUN flag of release 1.3 and its planned mapping onto the 1.2 spares were reviewed from *ITIC interface* and
the section OVERRUN flag of *ITIC specification* alone, while the ECO script was being written and before its
first run. Equivalence in the table means the sign-off's equivalence of the ECO'd layout with the synthesized 1.3
RTL, which compares every register's next state.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The mapping named the IRQ write decode ``~(write & select_irq)`` without the command valid. If that net were
       the held write bit and the select alone, a write of 0x6 with no later access would clear OVERRUN at every
       clk edge after a segment end sets it, and pclk flops would reach the new flop with no qualifier.
     - high
     - The ECO script takes the decode from the next states of PENDING and IRQ_EN, and splits it into the select
       and an inverted NOR of the command valid and the held write bit, so ``write`` is the taken write. The
       specification now says so.
     - Equivalence, and ``test=overrun``, whose write of 0x6 in the cycle after a segment end leaves OVERRUN
       cleared once (mutant ``clear_by_any_write`` fails it)
   * - V2
     - A write of 0x1 taken in the counting cycle of a segment end with PENDING at 1 sets OVERRUN, although the
       interrupt of the earlier segment was served.
     - low
     - Kept as the specification defines OVERRUN. A Conflicts row gives the case and what firmware may conclude.
     - ``test=overrun``, timed trials of a write of 0x3 one cycle before, in and after the counting cycle (0x3, 0x7
       and 0x6 read back)
   * - V3
     - The flop's clock leaf is behind a clock gate whose enable misses a write of 0x4 or the reset, so OVERRUN
       neither clears nor resets.
     - medium
     - The flop takes PENDING's leaf, ``clknet_leaf_18_clk``, a leaf of the free-running clock (PENDING and IRQ_EN
       load through their D logic).
     - Equivalence (clock source and edge of each register), ``test=overrun`` clears by 0x6 and 0x5 with PENDING
       at 0, and ``rst_n`` alone mid-segment
   * - V4
     - ``select_irq`` and the command valid are partial terms, so a COEF read returns bit 2 set or a refused access
       clears OVERRUN.
     - medium
     - The select and valid are the nets that already qualify PENDING's clear and the read data's load.
     - Equivalence of the read data registers and OVERRUN; mutant ``read_wrong_bit``
   * - V5
     - An OR at the D pin of ``resp_rdata[2]`` lengthens the old read path, which arrives last.
     - medium
     - The first ECO run missed setup at SS by 15.7 ps there. The IRQ term now joins the AND term of the AO21
       that drives the pin, and the old read data keeps its wire.
     - Sign-off slack at SS and FF in both modes, run 33 of the table of runs
   * - V6
     - The new flop bypasses a hold buffer when it enters the chain, and QN to the next SI misses hold at FF.
     - medium
     - The script stitches only where a flop's QN drives the next flop's SI directly, on the flop's own leaf
       (between ``ctrl_nbr_en[0]`` and ``ctrl_nbr_en[1]``).
     - Sign-off hold at FF in the shift mode, and the scan check's shift through the grown chain
   * - V7
     - OVERRUN is unknown after power-up until the reset reaches it.
     - low
     - The AOI22 that drives D gives 0 whenever the reset is 1, whatever its other inputs.
     - The four-state check on the 1.3 layout
