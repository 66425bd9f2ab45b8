ITIC specification
==================

The inter-track interference canceller (ITIC) cleans the target samples of a squeezed-sector retry. It takes one
segment of 4,096 signed 8-bit samples and the channel bits of both adjacent tracks. It synthesizes the interference
of each neighbor through an estimated crosstalk response ``h`` and subtracts it from the samples. Between passes it
refines ``h`` from the correlation of the residual with the neighbor bits, and in the final pass it streams the
cleaned samples to the detector.

The block is one flat level, ``itic``, on ASAP7. It runs at 889 ps (1.125 GHz) at the slow corner and processes
eight samples a cycle. The number of taps per neighbor is the parameter ``TAPS`` (12 to 20, default 16). It is set
after the first synthesis to land nearest 50,000 placed cells.

The ports, the register map and the rules seen at them are given in *ITIC interface*.


Function
--------

Arithmetic
~~~~~~~~~~

Sample ``n`` of a segment weighs the channel bits ``b_k(n - j)`` of neighbor ``k`` through tap ``j`` (tap 0 is
aligned). Bit 1 adds ``+h[k][j]`` and bit 0 adds ``-h[k][j]``. Bits before the segment are the history bits that
*ITIC interface* defines (zero at the start of a sector). A disabled neighbor contributes nothing to the sum, and
its coefficients are not updated.

.. list-table:: Quantities and their formats
   :header-rows: 1
   :widths: 22 22 56

   * - Quantity
     - Format
     - Rule
   * - Coefficient ``h[k][j]``
     - signed 12 bit, Q5.6 in sample LSBs
     - saturates at -2048 and 2047
   * - Tap sum ``T_k(n)``
     - signed 17 bit
     - sum over ``j`` of ``b_k(n - j) * h[k][j]``, at most 20 x 2048 in magnitude
   * - Coefficient sum ``SH_k``
     - signed 17 bit
     - sum over ``j`` of ``h[k][j]``, registered once the coefficients are written
   * - Lane sum ``S(n)``
     - signed 18 bit
     - sum over enabled ``k`` of ``2 * T_k(n) - SH_k``, at most 2 x 20 x 2048 in magnitude
   * - Estimate ``e(n)``
     - signed 12 bit
     - ``(S + 32) >>> 6``, which rounds half up
   * - Residual ``r(n)``
     - signed 10 bit
     - ``sample - e``, saturated to -512 and 511
   * - Output sample
     - signed 8 bit
     - ``r`` saturated to -128 and 127, final pass only
   * - Accumulator ``A[k][j]``
     - signed 24 bit
     - sum over the pass of ``b_k(n - j) ? +r(n) : -r(n)``, loaded (not added) by the first word of a pass
   * - Update
     - signed 12 bit
     - ``h = sat12(h + ((A + 2^(s-1)) >>> s))`` after each non-final pass, enabled ``k`` only, ``s`` = SHIFT (10 to 14)

The identity ``sum of (b ? +h : -h) = 2 * sum of (b * h) - sum of h`` keeps the lanes small, because only the
bit-selected coefficients need an adder tree and ``SH_k`` is formed once for the whole segment. The accumulator
cannot wrap, since ``|A|`` is at most 4,096 x 512 = 2^21. The update increment is at most 2^21 / 2^10 = 2,048 in
magnitude, so a 13-bit sum is saturated to 12 bits.

Units
~~~~~

.. list-table:: Units and planned sizes at TAPS = 16
   :header-rows: 1
   :widths: 22 12 48 18

   * - Unit (module)
     - Clock
     - Role
     - Cells (estimate)
   * - APB bridge (``itic_apb_bridge``)
     - pclk, clk
     - APB3 slave, four-phase request and acknowledge to the clk domain
     - 400
   * - Register file (``itic_regfile``)
     - clk
     - CTRL, STATUS, IRQ, SECTOR, TAPS, CLIP (from release 1.1), coefficient access
     - 800
   * - Sequencer (``itic_sequencer``)
     - clk
     - slot ownership, take, pass count, read issue, credits, segment done
     - 500
   * - Fill (``itic_fill``)
     - clk
     - input capture, registered ready, slot pointers, write addresses
     - 600
   * - Sample buffer (``itic_sample_buffer``)
     - clk
     - four 256x64 SRAMs, two slots of two banks, read capture
     - 200
   * - Neighbor buffer (``itic_neighbor_buffer``)
     - clk
     - two 256x32 SRAMs, one per slot, read capture
     - 100
   * - Window (``itic_window``)
     - clk
     - history bits, ``TAPS + 7`` aligned bits per neighbor, delayed copy for the correlator
     - 500
   * - Lane x 8 (``itic_lane``)
     - clk
     - tap sums, combine, round, subtract, saturate
     - 1,500 each
   * - Coefficient bank (``itic_coef_bank``)
     - clk
     - ``2 * TAPS`` coefficients and ``SH_k``
     - 1,200
   * - Correlator (``itic_correlator``)
     - clk
     - ``2 * TAPS`` accumulators, each adding eight residuals a cycle
     - 12,000
   * - Updater (``itic_updater``)
     - clk
     - end-of-pass update, four coefficients a cycle
     - 1,500
   * - Output queue (``itic_output_queue``)
     - clk
     - 11 storage entries, the port register, the credit return and the clipped-sample count (from release 1.1)
     - 1,800

These add up to about 32,000 logic cells before buffering, scan, clock tree and hold repair, which are expected to
add 30 to 40% (estimate). The lanes, the coefficient bank and the correlator scale with ``TAPS``. As built, TAPS is
20, synthesis gives 39,070 cells with 5,564 registers, and the routed block holds 43,798 cells (release sign-off,
run 21 of the table of runs).

SRAMs, clock gates and synchronizers sit behind wrappers (``itic_sram_256x64``, ``itic_sram_256x32``,
``itic_clock_gate``, ``itic_sync``). The SRAMs are the kit's ``fakeram_256x64`` and ``fakeram7_256x32``: single
port, registered read, no write mask, pins on one long edge on M4 and an obstruction on M1 to M4. Their Liberty
views are typical only, so the figures that depend on them are estimates.


Operation
---------

Slots
~~~~~

A slot holds one segment. Slot 0 is sample SRAMs 0 and 1 with neighbor SRAM 0, and slot 1 is sample SRAMs 2 and 3
with neighbor SRAM 1. Sample word ``w`` (0 to 511) is stored in bank ``w[8]`` of its slot at address ``w[7:0]``,
and neighbor word ``m`` (0 to 255) at address ``m``. A slot is loaded once it holds 512 sample words and 256
neighbor words.

Each input has a slot pointer of its own, which alternates 0, 1, 0. An input writes a slot only while its half of
that slot is not full and the slot is neither loaded nor in use, and it moves its pointer when its half is full. The
samples can thus run a whole segment ahead of the neighbor bits, or the reverse, and neither overwrites the other.
Each ready is a flop, computed a cycle ahead from the word count, the slot state and the transfer of the cycle. Only
a word taken counts, so ready stays 1 while the sender withholds the last word of a slot and falls for one cycle
once that word is taken. Filling does not depend on ENABLE and stops only when both slots are loaded or in use.

Segments and passes
~~~~~~~~~~~~~~~~~~~

The sequencer takes a loaded slot while ENABLE is set. At the take it samples PASSES, NBR_EN, SHIFT and SECTOR.START
for the whole segment. Each pass reads the 512 sample words in order, with neighbor word ``m`` read together with
sample word ``2m``. A non-final pass correlates and then updates ``h``. The final pass sends the cleaned words to
the output queue. The slot is freed, and the next segment can be taken, in the cycle in which the final pass picks
its last read, so the next segment's first read issues at the following edge.

Coefficients persist across segments. Firmware seeds them and reads them back over APB while no segment is in
progress.

Tags
~~~~

Each word carries a tag (``itic_pkg::tag_t``) from its read issue through the pipeline. The units downstream of
the issue read the tag instead of the sequencer state, so the next segment can follow the last read of the previous
one at once.

.. list-table:: Tag fields
   :header-rows: 1
   :widths: 18 82

   * - Field
     - Meaning
   * - ``first``
     - first word of a pass, which loads the accumulators instead of adding to them
   * - ``last``
     - word 511 of a pass, which ends the correlation or the segment
   * - ``final_pass``
     - the word goes to the output queue, and the correlator stays idle
   * - ``seg_first``
     - the pass is the first of its segment
   * - ``sector``
     - bits before the segment read as 0
   * - ``nbr_en[1:0]``
     - neighbor enables sampled at the take
   * - ``shift[3:0]``
     - SHIFT sampled at the take
   * - ``odd``
     - bit 0 of the sample word index, which selects the half of the neighbor word


Pipeline
--------

The sequencer loads the read registers (``rd_valid``, ``rd_slot``, ``rd_word``, ``rd_tag``) at the issue edge. The
buffers only multiplex them to the SRAM pins, and the SRAMs sample them at edge E0. A name with the suffix ``_eN``
is the register loaded at edge EN.

.. list-table:: Pipeline stages
   :header-rows: 1
   :widths: 10 22 68

   * - Edge
     - Registers
     - Work in the cycle before the edge
   * - issue
     - ``rd_*``
     - sequencer picks the word and its tag, and spends a credit in a final pass
   * - E0
     - SRAM address
     - SRAMs sample the read address (the latency count starts here)
   * - E1
     - ``smp_e1``, ``nbr_e1``, ``valid_e1``, ``tag_e1``
     - 4:1 multiplexer of the sample SRAM outputs by slot and bank, neighbor word on even words only
   * - E2
     - tree 1
     - window alignment, bit-select of ``h``, first carry-save levels, per lane and neighbor
   * - E3
     - tree 2 (``T_k``)
     - remaining carry-save levels and the carry-propagate add
   * - E4
     - ``r_e4``
     - combine enabled neighbors with ``SH_k``, round, subtract from the sample, saturate to 10 bits
   * - E5
     - port register, or queue storage
     - saturate to 8 bits, load ``det_data`` and ``det_valid`` when storage is empty and the port register is free
   * - E5
     - residual broadcast
     - one copy of ``r`` and of the aligned bits for each neighbor half of the correlator
   * - E6
     - 8-term sums
     - sum of eight signed residuals for each accumulator
   * - E7
     - accumulators
     - load or add the 8-term sum

The window pipelines the valid bit, the tag and the aligned bits from E1 to E4 for the correlator. The sample bytes
travel from E1 to E3 inside each lane.

Latency
~~~~~~~

The first word of a final pass is sampled by the SRAM at E0 and reaches the port register at E5, a latency of
5 cycles against the limit of 8. The three spare cycles are held for register stages that timing closure may add to
the trees or the broadcasts. Each stage added before E5 adds one cycle of latency and one cycle to the credit loop
below.

Pass timing
~~~~~~~~~~~

The pipeline does not stall once a read is issued. A non-final pass ends when the updater has written the
coefficients. The update takes 2 x TAPS / 4 cycles whatever NBR_EN and writes only the enabled neighbors'
coefficients, and the sequencer issues the next pass only after ``upd_done``. A final pass has no update, and
the next segment's first read can follow its last read in the next cycle.

.. list-table:: Cycles of a non-final pass
   :header-rows: 1
   :widths: 52 16 16 16

   * - Step
     - Cycles
     - TAPS = 16
     - TAPS = 20
   * - Read issue, one word a cycle
     - 512
     - 512
     - 512
   * - Drain, from the issue of word 511 to its accumulation at E7
     - 8
     - 8
     - 8
   * - Update, four coefficients a cycle
     - 2 x TAPS / 4
     - 8
     - 10
   * - Updater output register and ``upd_done`` to the next issue
     - 2
     - 2
     - 2
   * - Non-final pass
     -
     - 530
     - 532

Both figures lie under the limit of 560 cycles a pass. The three spare stages would add three cycles (533 and 535).
A final pass takes 512 cycles when the detector is ready. The testbench measures the pass length as
``pass_cycles``, 532 at TAPS 20 in the workload run of the release sign-off.

Output queue and credits
~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer issues a final-pass read only against a credit, and the sequencer holds 11 credits, one for each
storage entry of the output queue. A credit is spent at the issue edge. It returns when its word is loaded into the
port register, either from storage or straight from E4 when storage is empty. The return passes through one flop
(``credit_return``), and the issue logic adds it to the count in the same cycle.

.. list-table:: Credit loop
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Planned
     - With three spare stages
   * - Issue edge to E0
     - 1
     - 1
   * - E0 to the port register load at E5
     - 5
     - 8
   * - ``credit_return`` flop to the next issue that uses the credit
     - 1
     - 1
   * - Loop, in cycles
     - 7
     - 10

A credit can be spent once per loop, so the sequencer sustains one read a cycle as long as the credits cover the
loop. Eleven credits cover 10 cycles with one to spare. Because the spent credits bound the words between the issue
and the port register, storage never holds more than 11 words, and the queue holds 12 with the port register.
With fewer credits than the loop a final pass is throttled even with ``det_ready`` held high (8 credits on a
9-cycle loop give 576 cycles a pass).

``det_ready`` reaches only the port register's load enable, the queue's read pointer and count, and the credit and
done flops. No clock gate enable depends on it.


Clock gating and operand isolation
----------------------------------

Gating has two levels. A root gate stops a whole unit from registered state. Fine gates below the root gates follow
valid bits one stage ahead of the registers that they clock. Each gate is an ``itic_clock_gate`` with its test
enable on ``scan_en``. A gate enable comes only from flop outputs and not from a port.

Each functional enable is ORed with the synchronized reset ``rst`` of its domain, at root and fine gates alike.
Without this a gate that was closed when the reset arrived would keep its registers out of the reset. Control flops
stay on the free clock: valid bits, tags, pointers, counters, credits, ``det_valid``, the ready flops, the slot
state, ``irq`` and the state machines. The target is that at least 90% of all flops sit behind a gate.

.. list-table:: Root gates
   :header-rows: 1
   :widths: 20 50 30

   * - Root gate
     - Enable (ORed with ``rst``)
     - Registers behind it
   * - fill
     - a ready flop is set, or a write is pending
     - input capture, write data and address
   * - work
     - a valid word anywhere from issue to E4
     - read capture, window, lanes
   * - correlator ``k`` (two)
     - a word of a non-final pass with neighbor ``k`` enabled between E4 and E7
     - neighbor ``k``'s broadcast copy, 8-term sums and accumulators
   * - coefficient bank
     - an update in progress or an APB coefficient write, held two cycles for ``SH_k``
     - coefficients and ``SH_k``
   * - output queue
     - storage or port register occupied, or a valid final-pass word at E4
     - storage entries and port register data

The output queue gate follows its own occupancy, so held words drain after the sequencer has moved on. The
coefficient bank gate opens on APB writes, so a write while idle is stored.

When a neighbor is disabled, its tree registers in all lanes, its aligned-bit copies from E2 to E4, its broadcast
copy, its 8-term sums and its accumulators stop. Its frozen tree sum is forced to zero at the combine stage by the
tag's ``nbr_en``, and the updater does not write its coefficients. Its history register still loads at the end of
each segment, because the next segment may enable it. In a final pass both broadcast copies and the whole
correlator stop.


Clock domains and resets
------------------------

The clk domain holds everything except the pclk side of the APB bridge. The two clocks are asynchronous.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 30 18 52

   * - Signal
     - Direction
     - Method
   * - ``rst_n``
     - pin to clk
     - three-flop synchronizer
   * - ``presetn``
     - pin to pclk
     - three-flop synchronizer
   * - ``rst_n``
     - pin to pclk
     - three-flop synchronizer (clk domain seen in reset)
   * - request
     - pclk to clk
     - two-flop synchronizer and edge detector, which starts at 1 after reset
   * - acknowledge
     - clk to pclk
     - two-flop synchronizer
   * - address, write data, write flag
     - pclk to clk
     - held in pclk flops while the request is high, sampled when the rising request is detected
   * - read data, error
     - clk to pclk
     - held while the acknowledge is high, loaded only when a request is taken, not reset

The clk side acts once on a rising request, answers with the register file's response one cycle later, and raises
the acknowledge. The pclk side completes the APB access when it sees the acknowledge, drops the request, and waits
for the acknowledge to fall before it starts another.

Reset sequence
~~~~~~~~~~~~~~

Both resets are asserted asynchronously at the pin and act synchronously inside, because ASAP7's scan flops have no
asynchronous reset. Each goes through a three-flop synchronizer in its own domain, whose stages ``q1`` to ``q3`` are
active-high reset levels. The handshake flops (``smp_ready``, ``nbr_ready``, ``det_valid`` in clk and
``apb_pready`` in pclk) are cleared while ``q2`` or ``q3`` is set. The rest of the domain is reset by ``q3``.

Count as edge 1 the first rising edge of the domain's clock that samples the reset pin low. ``q2`` is set after
edge 2, so the handshake flops are 0 after edge 3, and ``q3`` resets the logic at edge 4 and at each edge after it. A
transfer can still complete at edge 3, and the logic accepts it before the reset discards it. On release, edge 1 is
the first edge that samples the pin high. ``q3`` acts for the last time at edge 3, the logic runs from edge 4, and a
handshake flop can be set at edge 4 at the earliest. The first transfer can then complete at edge 5. A port
therefore closes one edge before its logic enters reset and opens one edge after the logic has left it. *ITIC
interface* gives these edges for each port.

The minimum length of either reset is 20 ns, derived as follows.

.. list-table:: Minimum reset length
   :header-rows: 1
   :widths: 60 40

   * - Requirement
     - Length
   * - clk side: edge 1 may be lost to metastability, three edges set ``q3``, one edge applies it
     - 5 clk cycles, 4.4 ns
   * - pclk side sees a clk reset: at least three clean pclk edges inside the pulse, one at each end may be lost
     - 4 pclk cycles, 20 ns
   * - pclk side, ``presetn``: as for the clk side, in pclk cycles
     - 4 pclk cycles, 20 ns

One edge with ``rst`` set clears all flops, those behind gates included, so the pipeline needs no flush. A
``rst_n`` shorter than 20 ns can leave the pclk side unaware of the reset, and an APB access that the clk side did not
take would then hang. Both clocks must run during either reset.

A reset of one domain alone has these effects:

* ``rst_n`` resets the whole clk domain, registers and coefficients included. Slots are emptied and both input
  pointers return to slot 0. SRAM contents are kept but are not read before they are written again. While the
  pclk side sees the clk domain in reset, each APB access completes with PSLVERR.
* ``presetn`` resets only the pclk side of the bridge. An access in progress is abandoned without a response, and
  the pclk side waits for the acknowledge to fall before its next request.


Scan
----

The block has 16 scan chains. Chain 15 holds the pclk flops, and chains 0 to 14 share the clk flops, so no chain
mixes clocks and none needs a lockup latch. In shift mode ``scan_en`` is held at 1 and both clocks run at 5 ns.
``scan_en`` also drives the test enable of each clock gate, so all flops are clocked during shift. No chain ends on
the first stage of a synchronizer.

The flops are swapped for SDFH cells after the floorplan and stitched by location after the first global placement.
SDFH has only an inverting output, so each stage of a chain inverts the shifted bit, and a chain of odd length
returns the complement of what was shifted in.

.. list-table:: Chains, counted on the scan-inserted netlist at TAPS 20
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Flops
   * - 0 to 14
     - clk
     - 5,495 in all, 366 or 367 a chain
   * - 15
     - pclk
     - 69

The stitch spreads the clk flops evenly, so a chain holds ``floor(N / 15)`` or ``ceil(N / 15)`` flops, where ``N``
is the clk flop count. One load of 367 flops takes 1.84 us at 5 ns.


Floorplan
---------

The core is sized from the synthesized cell area and the SRAM area at 53% utilization and an aspect of 1.6:1
(width to height). Utilization counts cells, taps and macros over the core, and the flops count at the size of
their scan twins, since the swap after the floorplan grows them. The figures below were measured on the frozen
RTL, at TAPS 20.

.. list-table:: Core size
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - SRAM area ``A_sram``
     - 4 x 16.72 x 42.00 + 2 x 8.36 x 42.00 = 3,511.2 um2
   * - Cell area ``A_cells``, synthesized, with taps
     - 39,076 cells at 5,987 um2, with about 2,100 taps
   * - Core area ``A_core = (A_cells + A_sram) / 0.53``
     - 18,015 um2
   * - Height ``H = sqrt(A_core / 1.6)``, rounded to 0.27 um rows
     - 106.110 um, 393 rows
   * - Width ``W = 1.6 x H``, rounded to 0.054 um sites
     - 169.776 um, 3,144 sites
   * - Die, with a margin of 1.08 um at the top and bottom and 1.728 um at the sides
     - 173.232 x 108.270 um, 18,756 um2, aspect 1.600

Repair, the clock tree and hold buffers add about 2.5 points, so the routed block fills about 55.6% of the core.

The outline is fixed at RTL freeze and never grows. Data flows from west to east.

Only the SRAMs and the output queue are constrained. The SRAMs are placed by the floorplan, and the output queue
is fenced into an east strip at the ``det_*`` pins. The strip is 18 um wide, 60 um tall and centered on the pins,
and it stands 2 um off the core's east edge so that the port buffers fit between it and the pins. The queue's
registers, and every unnamed cell that drives only the queue, are members of the fence. Placement puts the other
units where their connections pull them.

The fence takes 2,991 cells of 488 um2 at the floorplan, which fill 45% of its 1,079 um2. The rest is left for the
repair, hold and clock branch buffers on the queue's nets, which join the fence (3,350 members on the routed
layout). A strip 40 um tall (68% full) lost 2 ps of setup against the 60 um strip, and one 80 um tall spread the
port register further along the edge with no gain in slack.

The boxes below hold 90% of each unit's cell area. They were measured on the routed layout of run 12 of the
table of runs with ``make unit-boxes``, and the release layout of run 21 gave the same boxes. A unit's unnamed cells are assigned to it by connection, since synthesis
names only the registers. The full boxes, cell counts and areas are written to ``build/final/units.log``.

.. list-table:: Regions
   :header-rows: 1
   :widths: 18 50 32

   * - Region
     - Contents
     - Measured box, x0 y0 x1 y1 (um)
   * - West band (x from 0 to about 60 um)
     - Column A holds sample SRAMs 0 and 1 stacked, pins east (MY), flush with the west edge. A channel of at least
       14 um follows, with the sample capture and write registers. Column B holds sample SRAMs 2 and 3, pins west
       (R0). Column C holds neighbor SRAMs 0 and 1, pins east (MY), with the neighbor capture and fill control
       beside its pins.
     - SRAMs 1.7 11.4 62.5 96.4, sample buffer 21.1 32.3 31.2 91.9, neighbor buffer 27.6 8.8 65.0 68.4,
       fill control 20.9 42.0 65.4 89.2
   * - Middle west
     - coefficient bank and ``SH_k``, beside the window. The window spreads east along its taps into the lanes.
     - coefficient bank 67.2 33.3 94.1 74.7, window 26.5 19.6 112.5 91.1
   * - Middle
     - the eight lanes. They are not placed as bands. Each lane spreads over the whole middle, and the lanes
       share one area.
     - lanes 25.1 2.6 104.7 105.7, each lane within 23.0 1.5 105.9 106.8
   * - Middle east
     - correlator, neighbor 0 in the north half and neighbor 1 in the south half, each fed by its own broadcast
       copy, and the updater between the correlator and the coefficient bank
     - correlator 111.3 3.6 164.9 104.4 (neighbor 0 111.9 47.9 162.7 105.7, neighbor 1 111.6 2.3 166.9 58.5),
       updater 68.9 38.7 144.6 71.7
   * - East strip
     - output queue and port register, fenced within about 21 um of the ``det_*`` pins, which stand at x 173.1 um
       and y 51.0 to 57.2 um. The farthest port register bit is 34.5 um from its pin, most of it along y.
     - fence 151.5 24.0 169.5 84.0, output queue 152.3 25.5 168.8 82.8, port register 156.6 31.5 168.6 77.9
   * - North
     - APB bridge at the north edge under its pins. The register file and the sequencer reach from the north edge
       down into the middle, and the sequencer sits at the west end.
     - APB bridge 81.2 97.9 117.4 107.1, register file 68.5 46.0 115.7 106.5, sequencer 22.5 68.7 79.6 97.9

Without the fence (run 11, the release layout rebuilt) the output queue sat in the south-east corner at
117.6 2.0 164.2 23.4 um, 55.5 um from the pins, and its farthest port register bit was 89.2 um from its pin.
The fence shortens the ``det_data`` and ``det_valid`` paths but leaves the ``det_ready`` paths about where they
were, because those are bounded by hold repair at the fast corner. *Unit placement* in ``runs/`` gives the figures.

The channel between columns A and B is at least 14 um wide because narrower rows beside a macro get no well taps.
Macros sit flush with the core edge or abut each other where no rows fit between them.

The pins of each interface are grouped at the middle of its edge. The 100 west pins are on M6, above the
SRAMs' M1 to M4 obstruction and between the M6 straps. At the M6 pitch of 64 nm they need about 7 um of edge. The
east pins are on M4, and the north pins (APB, ``irq``, scan, clocks and resets) on M5.

.. list-table:: Power grid
   :header-rows: 1
   :widths: 15 20 65

   * - Layer
     - Direction
     - Use
   * - M1, M2
     - rails
     - standard-cell rows
   * - M5
     - vertical
     - straps, crossing the SRAMs' horizontal M4 supply pins
   * - M6
     - horizontal
     - straps
   * - M7
     - vertical
     - straps
   * - M8, M9
     - horizontal, vertical
     - the block's supply pins, where the top's grid connects

No signal is routed above M7.


Spare cells
-----------

Release 1.2 adds spare cells to the routed 1.1 layout, so that a later fix can be made by changing metal and vias
alone. The spares stand in clusters of the same mix. Every spare input is tied low through one of the cluster's two
tie cells and every output is left open. The spare flops have CLK, D, SI and SE tied, so they never switch. Each
spare is fixed in place and marked dont_touch, so that no later repair moves, resizes or removes it.

The mix is derived from the fixes that this block is likely to need.

.. list-table:: Fixes and the spares of a cluster that they take
   :header-rows: 1
   :widths: 36 64

   * - Fix
     - Spares
   * - A wrong compare (an offset decode in the register file, the pass count in the sequencer)
     - 1 XOR2x1 and 1 XNOR2x1, one for each bit of a two-bit compare, and 2 NAND2x1 and 2 NOR2x1 to combine the
       bits. Because both polarities are at hand, the compare needs no inverter.
   * - A missing term in a next state or a gate enable
     - 2 AOI22x1 and 1 OAI22x1, each of which adds an AND-OR or OR-AND term, and an INVx1 where the polarity must be
       restored
   * - An enable or a reset of the wrong polarity
     - the second INVx1
   * - A one- or two-bit state change
     - 2 SDFHx1, scan flops like every other flop of the block, with their next-state gates taken from the NAND2x1,
       NOR2x1 and AOI22x1 above
   * - A hold or slew fix
     - 1 BUFx2 and 1 BUFx4 as buffers at two drives, and 1 INVx4 with an INVx1 where an inverting pair fits

A cluster thus holds 16 spares and 2 TIELOx1, 18 cells with 37 inputs, so each tie net has 18 or 19 loads. All are
LVT, the flavor of the flops and of most of the logic that a fix would join, and they add nothing to the SLVT
share.

Every placed standard cell must have a spare of each type within 25 um, measured between cell centers as the sum
of the x and y distances. The clusters stand on a staggered grid of pitch ``p``: rows ``p`` apart, clusters ``2p``
apart within a row, and each row offset by ``p`` from the next. The grid points are then the points ``(i p, j p)``
with ``i + j`` even, and the diamonds of Manhattan radius ``p`` about them tile the plane, so every point of the
core lies within ``p`` of a grid point. A cell then has a spare of each type within ``p + s``, where ``s`` is the
largest distance of a spare from its cluster's point. With ``p`` = 18 um, ``s`` may reach 7 um, which is left for
the spread of a cluster's 18 cells about its point after legalization, and the ECO stops if a spare lands farther.
A grid point beyond the core is mirrored into it across the edge, which shortens its distance to every cell inside,
as projecting it onto the edge would, but keeps the cluster clear of the port buffers along the edges. A grid
point that falls inside an SRAM or its halo moves to a free edge of the halo, a point with no logic cell within
``p`` is dropped, and a logic cell that is then left beyond ``p`` of every point gets a cluster of its own. Taps and
end caps hold no logic and need no spare.

The spares take ``18 n / (N + 18 n)`` of the placed cells, where ``n`` is the number of clusters and ``N`` = 44,041
is the number of placed cells of the 1.1 layout. Over the 169.8 by 106.1 um core the grid has 7 rows of 5 or 6
points. With the points moved out of the SRAM columns and the two added for cells beside them, the layout has
``n`` = 39 clusters, 702 cells or 1.57% of the placed cells, inside the 1% to 2% that the release aims at.


Timing budget
-------------

The figures below are for the slow corner (SS, 0.63 V, 100 C). Hold is also checked at the fast corner.

.. list-table:: Timing terms
   :header-rows: 1
   :widths: 50 50

   * - Term
     - Value
   * - clk period
     - 889 ps
   * - Uncertainty
     - 27 ps setup, 8 ps hold
   * - On-chip variation
     - 5% derate, early and late, on cells and nets
   * - SRAM derate (typical-only view)
     - 10%, read 218 ps becomes 240 ps, setup and hold 50 ps become 55 ps
   * - Clock insertion delay
     - about 300 ps (estimate)
   * - Scan flop clock to output, setup
     - about 65 ps and 25 ps (kit's SS Liberty at moderate slew)
   * - Logic and wire in a register-to-register stage
     - about 730 ps (estimate)
   * - SRAM read to the E1 capture: multiplexer and wire
     - about 580 ps (estimate)

A lane's ``2 * TAPS`` terms need eight to nine carry-save levels and an 18-bit add, which are split over tree 1 and
tree 2. The coefficient broadcast (``2 * TAPS * 12`` bits to eight lanes) and the residual broadcast (80 bits to
``2 * TAPS`` accumulators) are the longest wires, and each starts from a register stage in its source region. The
SRAM inputs need 55 ps of hold at every corner, which the hold repair meets with delay buffers.

Port budgets count from the mean clock arrival at the registers, and each register on a port path must lie within
30 ps of that mean. The detector-ready path is the tightest.

.. list-table:: ``det_ready`` budget inside the block
   :header-rows: 1
   :widths: 70 30

   * - Term
     - ps
   * - Period
     - 889
   * - Input delay outside the block
     - -578
   * - Setup uncertainty
     - -27
   * - Setup of the port register
     - -25
   * - Port register clock up to 30 ps before the mean
     - -30
   * - 5% derate on the capture clock and the data path (estimate)
     - -25
   * - Left for the input buffer, two buffer levels and the load-enable multiplexers
     - about 200

In the release sign-off (run 21 of the table of runs) the clock tree reaches the registers 267 ps after the clock
pin at SS on average, and every port register lies within 18.9 ps of that mean. The derates on
that insertion cost the ``det_ready`` path about 35 ps, because its budget counts from the mean arrival taken late
and its capture register is taken early. The clock tree stage therefore gives each group of ``det_ready`` capture
registers the branch that clocks it about 18 ps after the mean, inside the 30 ps window, and the path meets setup
with 10.5 ps to spare. With the output queue fenced at the pins, the paths from ``det_ready`` are short enough
that hold repair at FF adds delay on some of them, so the setup margin is 13 ps below that of the unfenced layout
(*Closure and release sign-off*).

This covers two buffer levels to about 75 loads: 65 port register bits, the queue's read pointer and count, and
the credit and done flops. The outputs ``det_data`` and ``det_valid`` leave the same 311 ps, less uncertainty, skew,
clock to output and derate, which leaves about 170 ps for the wire and output buffer. The port register therefore
sits within about 20 um of the east pins. The sample and neighbor ports keep about 390 ps inside the block.


Power
-----

Standard-cell power is judged at the typical corner with the testbench's activity on the final netlist. Three
workloads are defined on the same correlating pass.

.. list-table:: Workloads
   :header-rows: 1
   :widths: 20 55 25

   * - Workload
     - Definition
     - Target
   * - Full load
     - non-final pass with both neighbors enabled, ``det_ready`` at 1, the next segment filling at one word a
       cycle on both inputs
     - reference
   * - One neighbor
     - the same pass with one neighbor enabled
     - at most 60% of full load
   * - Idle
     - ENABLE set, no segment loaded, no input traffic
     - at most 15% of full load

At least 90% of flops must be behind clock gates, and SLVT cells must be at most 28% of all cells. The first
estimate put the share that does not depend on the neighbors near 20%, which would leave a one-neighbor pass at 59
to 62% of full load (estimate). The disabled neighbor's broadcast copy and 8-term sums therefore stop with its trees
and accumulators, and the root gates sit near the clock root. The window also holds a disabled neighbor's aligned
bits at zero, so the bit-select and carry-save logic in front of its gated tree-1 registers stands still in all
eight lanes.

On the routed layout of the release sign-off (run 21 of the table of runs), at TT, the standard cells draw 22.3 mW
at full load. A one-neighbor pass draws 56.4% of that
and idle 4.6%, and 94.2% of the flops sit behind clock gates. The SRAMs are not part of these ratios.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``make power-breakdown`` prices every cell of a final layout at TT with the activity of the own power check at
full load, and sums internal, switching and leakage power by group, by unit, by threshold flavor and by drive.
Flops are timed twice: with their data pins and outputs held still, what is left is the power of their clock
pins, and the rest is their data side. Logic cells take the unit of the unit boxes (``scripts/unit_boxes.tcl``),
and the cells that repair adds are counted apart by the names that repair gives them. ``make power-doc`` writes
the tables below from the breakdowns of the 1.3 and 1.4 release layouts.

.. include:: generated/power_breakdown.rst

On 1.3 (run 37 of the table of runs, on the layout of run 36) the standard cells draw 22.320 mW. The flops take
35%, 4.39 mW at their clock pins and 3.51 mW on their data side, and the clock buffers another 2.65 mW. The
correlator's logic draws 5.57 mW and the eight lanes 4.07 mW, 2,281 setup repair buffers 1.33 mW and 2,042 hold
buffers 0.37 mW. Leakage is 0.08 mW at TT, so a change of threshold flavor saves little there. Of all cells, 95%
are x1 and x2 drives (INVx1, AND2x2, OR2x2, FAx1 among them), because 1.0 kept the smaller xp33, xp5, xp67 and
x1p5 drives out of synthesis and repair, as the platform does.

Power recovery (release 1.4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 builds the 1.3 function afresh at the same clock, outline, pins, floorplan and grid, with at least
10% less standard-cell power at full load. The settings of ``flow/power_settings.tcl`` and the tree options of
the 1.4 build replace those of 1.0 stage by stage. The plan below gives each change, its estimate from the 1.3
breakdown, the slack that it spends and what the trial builds measured (own power check at TT, runs 38 to 51).

.. list-table:: Recovery plan and measured savings
   :header-rows: 1
   :widths: 24 30 20 26

   * - Change
     - Estimate from the breakdown
     - Slack spent
     - Measured
   * - Small drives and hold delay cells in synthesis and repair
     - The xp33 to xp5 cells have 35 to 65% of the input capacitance of the x1 cells and less internal energy.
       With about 60% of the 11.9 mW of logic, repair and hold buffers moving to them: -2.2 mW
     - Their slower edges, about 5 ps of setup at SS, which repair buys back on the late paths
     - -2.74 mW (run 43 against run 41), of it -2.54 mW of logic
   * - Clock leaves aimed at 56 ps of slew at SS (37.5 before), BUFx2 among the leaf buffers
     - Fewer and smaller leaf buffers: 10% of the 2.65 mW of clock buffers, -0.25 mW
     - Slower clock edges at the registers, limited to 60 ps at TT
     - -0.17 mW (run 41 against run 40)
   * - Placement density 0.72 (0.62 before)
     - Shorter data wires: 5% of the wire part of 8.3 mW of switching, -0.15 mW
     - Routing room, no slack
     - -0.18 mW (run 49 against run 43), -0.38 mW on 1.0 cells (run 45 against run 41)
   * - Hold padded to 5 ps in the post-route ECO
     - About 400 more hold delay cells, +0.05 mW
     - None: it keeps hold at FF at 5 ps or more after a repair for slew
     - +0.04 mW (run 50 against run 49)
   * - Power recovery pass after setup repair
     - Smaller and slower cells off the late paths, 3% of logic: -0.3 mW
     - Setup slack down to its margin
     - -0.07 mW (run 40 against run 39), left out
   * - Power-priced placement and repair of the layout tool, slack beyond the margin given to power
     - Shorter high-activity wires, 2% of switching: -0.2 mW
     - Setup slack beyond the margin
     - -0.36 mW on 1.0 cells (run 42). With the small cells, 19.535 mW at a density of 0.70 (run 47) against
       19.517 mW without it at 0.72 (run 49), and a hold miss after the ECO (run 48), so it was left out
   * - Synthesis that prices switching
     - Less switching logic in the adders, -0.2 mW
     - None
     - +0.04 mW (run 46 against run 41), left out

Changes that were judged and not made: a shallower clock tree (1.3 has 267 ps of insertion at SS over seven to
nine levels, set by the two levels of clock gates and the balancing of the gated branches, which the tree builder
does not let the flow choose), and an RTL patch. An RTL change that gates the upper bits of the 24-bit
correlator accumulators on the carry of their lower bits would save about 0.44 mW of flop clock pins (400 flops
at 1.1 uW), but it changes the timing of the accumulators that the 1.3 testbench reads at the end of a pass.
Release 1.4 therefore has the 1.3 RTL, with no power patch, and is judged by the 1.3 testbench as it is.

On the 1.4 release layout (run 56) the standard cells draw 19.691 mW at full load in the own power check
(1.3: 22.320 mW, -11.8%) and 22.089 mW in the sign-off's measure (1.3: 25.352 mW, -12.9%), with setup at
+13.35 ps and hold at +7.0 ps. A one-neighbor pass draws 56.7% and idle 5.0% of 1.4's own full load.
The saving lies where the plan put it. Against 1.3 the correlator's logic draws 1.33 mW less, the lanes 0.80 mW,
the clock buffers 0.18 mW, the setup repair buffers 0.14 mW and the hold cells 0.08 mW, while the flops draw the
same (their clock pins 4.39 mW in both, since the flops and their gating are those of 1.3). SLVT rose from 11.2 to
16.1% of the cells.


CLIP count (release 1.1)
------------------------

Release 1.1 adds CLIP, a read-only count of the samples of the last completed segment whose final-pass residual
lay outside -128 to 127 and was saturated to a byte on its way to ``det_data``. Firmware's retry sequencer reads
it after PENDING to choose the pass count of the next retry.

The count is taken at E4, where the output queue saturates the residual, before the queue's storage. A 10-bit
residual clips exactly when its top three bits differ, so each lane gives one flag from ``r_e4[9:7]``, and the
eight flags of a final-pass word add to a 4-bit count. Two 13-bit registers in the output queue, on the queue's
gated clock, hold the sum of the segment in progress (``clip_sum``) and the total of the last segment whose last
word has entered the queue (``clip_total``). The last word loads its segment's total and restarts the sum, so the
next segment counts on its own while the previous segment's last words still wait in the queue for ``det_ready``.
The register file loads CLIP (``clip_count``) from ``clip_total`` in the cycle in which PENDING is set. The next
segment's last word can enter the queue only some 500 cycles after this one's is accepted, so ``clip_total``
never changes before CLIP takes it. ``rst_n`` clears all three registers.

Nothing of this touches the data path. ``det_ready`` still reaches only flops in its cycle, and the latency of 5
cycles and the pass length of 532 cycles stay as they are.

Release 1.1 reaches the block as a functional ECO on the routed 1.0 database, as a change comes to a block after
hand-off. The 1.0 RTL, model, testbench, constraints and flow stay as they are, so ``make`` still rebuilds the
1.0 layout exactly. The change to the RTL, the model and the testbench is a patch, ``eco/clip.patch``, which
``make`` applies to a copy under ``build/clip/src``. The ECO itself is ``flow/clip_eco.tcl`` on the 1.0 final
database:

#. It reads the ECO logic, a netlist that synthesis builds from ``eco/logic`` alone. That logic takes the QN pins of
   the 1.0 registers that it reads (``r_e4[9:7]`` of each lane, ``valid_e4``, the tag's last and final-pass bits,
   ``seg_done``, the APB bridge's request and held address), and it takes over the next state of the response
   registers (``resp_rdata[12:0]`` and ``resp_err``), whose D pins move to its outputs. Its ``rst_n`` input is the
   clk domain's logic reset, inverted, and clears the three count registers synchronously. ``request_seen_n`` and
   ``request_last_n`` are the QN pins of the synchronized request and of its copy one cycle later, and a command is
   taken when the request is seen and was not seen in the cycle before. 1.0 answers offset 0x014 with an error and
   read data 0, so the count is ORed into the data and the error is cleared for that offset. A synthesis of the
   change alone keeps the patch on the routed block to the new logic, where a new synthesis of the whole RTL would
   have renamed every gate.
#. It removes the fill, creates the cells with the new flops made scan flops at once, and places each new cell
   at the mean of its nets, counting the 1.0 pins where they stand. Once the flops are clocked their leaf nets
   weigh four times a data net, to keep them near their leaf drivers. Every 1.0 cell is then locked, and the
   legalizer moves only the new cells.
#. It clocks each new flop from the leaf net of its nearest 1.0 neighbor on the same clock and gate: the count
   and total from the leaves of the queue's gated clock, CLIP from a leaf of the free-running clock.
#. It stitches each new flop into the nearest clk chain that is still short, after that chain's nearest flop, so
   the clk chains stay within one flop of each other. A flop may therefore go to a chain farther away.
#. It reroutes the nets on the new cells alone, with incremental global and detailed routing.

The flow's own post-route ECO stage then times the result in both modes at SS and FF with extracted parasitics
and repairs what fails, and the final stage fills the rows and writes the GDS. ``make clip-final clip-views``
runs all of it, and the views of 1.1 are written and read back as those of 1.0. Sign-off of 1.1 is its own
configuration, ``signoff/itic_clip.toml`` (``itic-clip``), with the same locked limits, the patched RTL's
synthesized netlist for equivalence, the patched bench, and a frozen table that holds ports, pins, pin order,
outline, placement and the clock tree to the 1.0 final layout, the new flops excepted. The sign-off's draw of
mutants may put none into the new logic, so ``make clip-mutants`` runs nine hand-made mutants of it against the
patched bench, each of which must fail it.


OVERRUN flag (release 1.3)
--------------------------

Release 1.3 adds OVERRUN, bit 2 of IRQ. When a segment completes while PENDING is still 1, its interrupt is lost:
SEG_COUNT counts both segments and CLIP holds only the later count, and firmware's retry sequencer could not tell.
OVERRUN is set in the cycle in which SEG_COUNT counts such a segment, that is when ``seg_done`` finds PENDING at
1, and a write to IRQ with bit 2 at 1 clears it. A set in the cycle of the clear wins, as for PENDING. ``rst_n``
clears it, ``presetn`` alone does not, and it does not raise ``irq``. In the register file:

.. code-block:: text

   next(overrun) = ~rst & (seg_done & pending | overrun & ~(write & select_irq & wdata[2]))
   read_value[2] = overrun, for a read of IRQ
   write = command valid & held write bit

Release 1.3 reaches the block as a metal-only ECO on the routed 1.2 database: the function is built from the
release 1.2 spares alone, and no cell is added, removed, moved or resized. The RTL, model and testbench change is
``eco/overrun.patch``, which ``make`` applies after ``eco/clip.patch`` to a copy under ``build/overrun/src``; the
1.0 sources and the 1.1 patch stay as they are.

Mapping onto spares
~~~~~~~~~~~~~~~~~~~

The spares hold inverters, NAND2, NOR2, AOI22 and OAI22 gates and scan flops with a QN output only. Each cluster
has two of the first four kinds and one OAI22, so the change takes at most one spare of a kind from a cluster, and
no OAI22, so that every cluster keeps each kind and the 25 um reach of each kind still holds. The 1.2 netlist gives
the inputs in these polarities: ``seg_done`` and PENDING true (the inverters after their QN pins), the IRQ write
decode only inverted (``~(write & select_irq)``, where ``write`` is the command valid and the held write bit), write
data bit 2 only inverted (its held register's QN), the logic reset true and inverted, the command valid true and
inverted, ``select_irq`` only inverted, and the held write bit true and inverted. The flop stores OVERRUN true, as
synthesis stores it, so its QN gives ``~overrun``:

.. list-table::
   :header-rows: 1
   :widths: 12 10 40 38

   * - Spare
     - Kind
     - Pins
     - Function
   * - F
     - SDFHx1
     - D = ``n_next``, CLK = PENDING's leaf net, SE = scan enable, SI = a chain neighbor's QN
     - QN = ``~overrun``; QN also drives the next flop's SI in the chain
   * - I0
     - INVx1
     - A = F/QN
     - ``overrun``
   * - A1
     - AOI22x1
     - A1 = ``overrun``, A2 = ``~(write & select_irq)``, B1 = ``overrun``, B2 = ``~wdata[2]``
     - ``~(overrun & ~clear)``
   * - N1
     - NAND2x1
     - A = ``seg_done``, B = PENDING
     - ``~set``
   * - A2
     - AOI22x1
     - A1 = A2 = ``rst``, B1 = N1, B2 = A1
     - ``n_next = ~rst & (set | overrun & ~clear)``, to F/D
   * - N2
     - NAND2x1
     - A = command valid, B = ``~write``
     - ``~(read valid)``
   * - R1
     - NOR2x1
     - A = ``~select_irq``, B = N2
     - IRQ read taken
   * - A3
     - AOI22x1
     - A1 = R1, A2 = ``overrun``, B1 and B2 = the two inputs of the AND term of ``resp_rdata[2]``'s next state
     - ``~(CLIP read & count bit 2 | IRQ read & overrun)``
   * - I1
     - INVx1
     - A = A3
     - both inputs of that AND term

The next state of ``resp_rdata[2]`` is an AND-OR gate (AO21) from release 1.1. Its AND term is the CLIP read of
count bit 2, and its OR input is the old read data, which also holds the register between commands. Bit 2 of an
IRQ read is 0 in both terms, so ORing in ``IRQ read & overrun`` gives bit 2 of the read data. The IRQ term joins
the AND term, whose inputs arrive early, and the OR input keeps its wire. An OR at the register's D pin missed
setup at SS by 15.7 ps, because the old read data arrives there last (the ECO record has the path). F is stitched into the scan chain between two neighboring
flops on its clock leaf, so one chain grows by one flop, and SE joins the scan enable net of its neighbors.


1.25 GHz speed grade (release 1.5)
----------------------------------

Release 1.5 is the 1.3 function at 800 ps (1.25 GHz) at SS, in the outline and at the pins of release 1.4. The
ports, the port protocol, the registers and the interrupt are those of 1.3, and every port budget keeps its
picoseconds, so ``det_ready`` keeps about 222 ps inside the block, 89 ps less than at 889 ps. The change to the
RTL is ``eco/fast.patch``, which ``make fast-sources`` applies after the CLIP and OVERRUN patches to a copy under
``build/fast/src``. The 1.3 sources and testbench stay as they are.

The changes come from run 57, the 1.3 sources laid out at 800 ps with the 1.4 settings and timed with extracted
parasitics at SS in functional mode after the flow's repair. Each row below names the worst path that calls for
a change. Hold at FF was met everywhere in that run (8.7 ps or more).

.. list-table:: Paths of run 57 and their changes
   :header-rows: 1
   :widths: 22 8 30 40

   * - Path class
     - Slack (ps)
     - Start and end
     - Change
   * - ``det_ready`` into the output stage
     - -48.9
     - ``det_ready`` to ``u_output_queue.det_data[43]``
     - a skid register behind the port register, so that the queue pops from flops alone
   * - Coefficient broadcast to the lanes
     - -10.3
     - ``u_coef_bank.neighbor_total[19]`` to ``g_lane[5].u_lane.r_e4[4]``
     - each lane adds the sample, the rounding constant and ``SH_k`` one stage early, into ``base_e3``
   * - Coefficient sums (inside the bank)
     - -24.8, -10.7
     - ``partial[1]`` to ``neighbor_total[15]``, ``g_coefficient[24].value[1]`` to ``partial[26]``
     - three stages of three-input adds in place of two stages of four and five inputs
   * - Tree 1 (inside the lanes)
     - -15.2
     - ``u_sample_buffer.tag_e1[8]`` to ``g_lane[2].u_lane.g_neighbor[1].tree_e2[0][4]``
     - the window's alignment selects are decoded from ``tag_e0`` and registered at E1
   * - Residual broadcast to the correlator
     - -10.8
     - ``g_lane[5].u_lane.r_e4[3]`` to ``u_correlator.g_neighbor[0].total[12]``
     - the broadcast register holds pair sums and differences of the residuals, and the residual total is gone
   * - Correlator sums (inside the correlator)
     - -27.5
     - ``g_neighbor[0].bits[14]`` to ``g_neighbor[0].g_tap[5].sum_e6[11]``
     - five rows a tap in place of nine, from the same pair sums
   * - Correlator accumulators
     - -5.6
     - ``u_correlator.tag_e6[11]`` to the accumulators
     - a copy of the first-word flag in each tap
   * - CLIP count and register
     - +22.6
     - ``g_lane[1].u_lane.r_e4[7]`` to ``u_output_queue.clip_total[8]``
     - the count of a word is registered at E5 and added at E6

Tree 2 (+10.4 ps), the updater (-1.5 ps) and the ``det_data`` outputs (+31.1 ps) are left as they are. The
outputs leave straight from the port register, so only the clock tree can move them. The updater's path closed in
the flow's repair once the other paths no longer competed for it (see Results).

No change costs a cycle. The latency stays at 5 cycles, the credit loop at 7 and a non-final pass at 532 cycles
(TAPS 20), as in section Pass timing.

``det_ready`` budget at 800 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table replaces that of section Timing budget for the grade. Its terms are those of the worst ``det_ready``
path in the sign-off of run 63, at SS with the derates applied.

.. list-table:: ``det_ready`` to ``u_output_queue.det_data[21]`` at SS, run 63
   :header-rows: 1
   :widths: 70 30

   * - Term
     - ps
   * - Period
     - 800
   * - Input delay outside the block
     - -578.0
   * - Reference register's late arrival (266.8 ps) less the port register's early arrival (239.8 ps)
     - -27.0
   * - Setup uncertainty
     - -27.0
   * - Setup of the port register
     - -23.3
   * - Left inside the block
     - 144.7
   * - Input pin and buffer, two inverters to 19 loads, the AND-OR in front of the D pin
     - -90.8
   * - Hold delay cell that the repair at FF placed before the D pin
     - -39.9
   * - Slack
     - +14.0

Output stage
~~~~~~~~~~~~

The output stage holds two words: the port register (``det_data``, ``det_valid`` and its copy ``port_valid``,
and ``det_last``) and a skid register (``skid_data``, ``skid_last``, ``skid_valid``) behind it. The queue moves its
head word into the output stage (a push) whenever the skid register is empty and a word is available, either in
storage or at E4 when storage is empty. The push, the read pointer, the count and the credit return are
therefore decided from flops alone. ``det_ready`` selects, through one multiplexer, whether the port register
holds or loads, and it feeds ``skid_valid`` and ``seg_done`` through one gate each. No clock gate enable depends
on it. The queue's clock gate opens while storage holds a word, a final-pass word is at E4, the skid register is
full or a CLIP count waits at E5, so that a word in the skid register and the last word's count are never left
behind a closed gate. The next word and the held word are kept as nets in synthesis, which would otherwise merge the port's empty
state into the select and put a gate between ``det_ready`` and its fan-out.

In each cycle the port register loads when it is empty or ``det_ready`` is 1, and then takes the skid word if
there is one, else the pushed word. A word pushed while the port register holds an unaccepted word and
``det_ready`` is 0 goes into the skid register. The skid register loads on every push into an occupied port
register, because it cannot know in time whether the port will take the word.

.. list-table:: Output stage, cycle by cycle (port word A waiting, words B, C, D behind it)
   :header-rows: 1
   :widths: 8 12 20 20 20 20

   * - Cycle
     - ``det_ready``
     - Port after the edge
     - Skid after the edge
     - Push in the cycle
     - ``credit_return`` after the edge
   * - 1
     - 0
     - A held
     - B
     - B
     - 1 (for B)
   * - 2
     - 0
     - A held
     - B held
     - none
     - 0
   * - 3
     - 1
     - B
     - empty
     - none
     - 0
   * - 4
     - 1
     - C
     - empty
     - C
     - 1 (for C)
   * - 5
     - 0
     - C held
     - D
     - D
     - 1 (for D)

With ``det_ready`` held at 1 the skid register stays empty and one word is pushed and sent each cycle, so a final
pass still takes 512 cycles. After a stall the port sends the skid word in the first cycle with ``det_ready`` at
1 and the next pushed word in the second, so the port never idles while words wait. A word at E4 that finds
storage and the skid register empty and the port free reaches the port register at E5, as in 1.3, so the latency
is 5 cycles.

Credits and queue depth
~~~~~~~~~~~~~~~~~~~~~~~

A credit now returns when its word is pushed, that is when it leaves storage, or passes it, for the port or the
skid register. The loop is unchanged: issue to E0 (1), E0 to the push at E5 (5), ``credit_return`` to the next
issue that uses the credit (1), 7 cycles against 11 credits. Storage keeps 11 entries and never holds more, and
the queue holds 13 words with the port and skid registers. During a long stall the skid register fills in the
first cycle, storage fills to 11 words, and issue stops with the credits at 0. Credits come back from the second
cycle with ``det_ready`` at 1.

``make queue-test`` checks this on the patched sources with a testbench of its own in ``tests/queue``. With
``det_ready`` held low from before a final pass, exactly 13 words must be read before issue stops, and the port
must hold word 0. After a release at edge D the next read must reach the SRAM at D + 3. When you release one word
at a time, each pulse that takes a word at edge P must let exactly one read follow at P + 3. The pulse that takes
word 498 therefore frees the slot at P + 2, so SLOT0_LOADED falls and both input readies rise at that edge, and the
next segment's first read comes at P + 4. A second run toggles ``det_ready`` and holds it low near every segment
end. Both runs compare ``det_valid``, ``det_data`` and ``credit_return`` in every cycle with a model of the rules
above, and every word with the reference model. The testbench reads ``credit_return``, the sequencer's credit count
and the slot state inside the block, because no port shows them in the cycle that they change. ``make
queue-test-bad`` runs the same test on a copy with 10 storage entries and 10 credits (a 12-word queue) and on one
whose credit returns when a word is loaded into the port register, and passes only if both fail.

Segment end
~~~~~~~~~~~

The last word of a segment carries its flag through storage, the skid register and the port register.
``seg_done`` is set at the edge after the cycle in which ``det_valid``, ``det_ready`` and ``det_last`` are all 1,
as in 1.3, so PENDING, SEG_COUNT, OVERRUN and ``irq`` move in the same cycles as before. The next segment's first
words may wait in the skid register and in storage meanwhile.

The CLIP count of each final-pass word is registered at E5 (``clip_word``) together with its valid and last flags,
and added into ``clip_sum`` at E6. The last word loads ``clip_total`` at E6. The earliest ``seg_done`` for that
word is set at E6 and the register file takes CLIP at the edge after, so CLIP still reads the total of the
segment just completed.

Resets
~~~~~~

``rst_n`` in the middle of a segment clears ``det_valid`` and ``port_valid`` at edge 3 of the reset sequence. In
the cycle after edge 3 the port register may load the skid or head word while ``det_valid`` stays 0, so nothing
reaches the detector. At edge 4 ``rst`` clears the skid register's valid, storage, the pointers, the count,
``credit_return``, ``seg_done`` and the CLIP registers, and the sequencer's credits return to 11. The words of the
interrupted segment are lost, and no ``seg_done`` pulse follows for it. ``presetn`` alone does not touch the
output stage.

Lanes
~~~~~

In 1.3 the residual stage added five rows: the sample with the rounding constant, the two ``SH_k`` and the two
doubled tree sums. ``SH_k`` came from the coefficient bank across the block and entered the first carry-save
level. Each lane now forms ``base_e3 = 64 * sample + 31 + 2 * (number of enabled neighbors) + sum of the enabled
SH_k`` from ``sample_e2`` and ``tag_e2`` in the tree-2 cycle, and the residual stage adds only ``base_e3`` and
``2 * ~T_k`` of each enabled neighbor: one carry-save level and the 20-bit add. The result is the 1.3 residual
bit for bit. ``SH_k`` is now read at E3, one edge earlier.

The bank forms ``SH_k`` in three stages after a coefficient write: seven sums of up to three coefficients, three
sums of those, and the total, each a three-input add. ``SH_k`` is therefore valid three edges after the last
write (two in 1.3), and the bank's root gate stays open for three cycles after a write (two in 1.3). After an
update, whose last write shares its edge with ``upd_done``, the next pass's first
word reaches E3 five edges later. After an APB write the take comes one edge later at the earliest and that word
reaches E3 six edges later. Both leave one edge or more to spare.

The window decodes the alignment of each word (history, prefix or zeros, odd or even half, neighbor enable) from
``tag_e0`` and registers six selects per neighbor at E1, so that each aligned bit is one AND-OR of the history,
prefix and neighbor bits. The history and prefix registers still load from ``tag_e1`` as before. The tree-1
clock gates keep their names and timing.

Correlator
~~~~~~~~~~

For a pair of lanes ``a = 2p`` and ``b = 2p + 1`` the two terms ``±r_a ±r_b`` take one of four values: ``s_p``,
``d_p``, ``-d_p`` or ``-s_p``, where ``s_p = r_a + r_b`` and ``d_p = r_a - r_b``. The broadcast register of each
neighbor half now holds the four ``s_p`` and four ``d_p`` (11 bits each), formed from ``r_e4`` by one 11-bit add
or subtract each, the 26 aligned bits that the taps read, and the equality of each two neighboring bits
(``same``). Each tap selects ``s_p`` when its two bits are equal and ``d_p`` otherwise, inverts it when bit ``a``
is 0, and adds the count of inverted terms as a fifth row. The tap sum at E6 is the 1.3 sum
``2 * sum(b * r) - sum(r)`` bit for bit, from five rows (three carry-save levels) in place of nine (four), and the
residual total and its register are gone. The broadcast register holds 140 bits a neighbor (120 in 1.3).

Each tap also registers its own copy of the first-word flag at E6, beside ``sum_e6``, so that the flag drives 24
accumulator bits and not 960.

Results
~~~~~~~

On the patched sources the 1.3 testbench passes every run at 800 ps and measures ``latency_cycles 5`` and
``pass_cycles 532`` at TAPS 20, the 1.3 figures. Run 59 still had a register stage in the updater, which made a
non-final pass 533 cycles long. In that run ``test=apb`` failed, because its background CLIP reader was paused by
the next timed part before it read the count of a segment that now ended later against ``pclk``. The stage was
taken out, and the updater's path then closed in the flow's repair.

The table gives the worst setup slack at SS of each path class, from extracted parasitics. Run 57 is the 1.3
sources, runs 58 and 59 the patch with the updater stage, and run 63 the sign-off of the grade's layout (run 61).
*RTL of the 1.25 GHz speed grade* in ``runs/`` has each run.

.. list-table:: Setup slack at SS in ps
   :header-rows: 1
   :widths: 46 18 18 18 18

   * - Path class
     - Run 57 (1.3)
     - Run 58
     - Run 59
     - Run 63
   * - ``det_ready`` into the output stage
     - -48.9
     - -2.5
     - -0.1
     - +14.0
   * - ``det_valid`` and ``det_data`` out
     - +31.1
     - +43.3
     - +55.4
     - +51.8
   * - Coefficient broadcast to the lanes
     - -10.3
     - +54.9
     - +35.5
     - +43.3
   * - Lane trees
     - +10.4
     - +60.6
     - +30.2
     - +43.1
   * - Residual broadcast to the correlator
     - -10.8
     - +94.0
     - +83.4
     - +99.5
   * - Updater
     - -1.5
     - +95.4
     - +71.7
     - +57.4
   * - CLIP count and register
     - +22.6
     - +149.2
     - +86.1
     - +102.4

Hold at FF is +8.1 ps in run 63, at a scan hop in the output queue, and +9.5 ps on ``det_ready``. The
``det_ready`` capture registers stay on their branch 18 ps after the mean. A branch at 8 ps gave 4 ps more setup
and 3 ps less hold (run 62).


Compact floorplan (release 1.6)
-------------------------------

Release 1.6 lays out the 1.3 function, from the sources and synthesis of release 1.4, in an outline about 18%
smaller for the SoC's cost-reduced variant. The clock stays at 889 ps. The ports, the edge that each one sits on
and their order along it are those of 1.4. The pin places, the SRAM places, the power grid and the clock tree are
designed again for the new outline.

Core size
~~~~~~~~~

The core is sized so that the routed cells of 1.4, their taps and the SRAMs fill 65% of it, as a 1.6:1 rectangle
with the die margins of 1.0. The areas were measured on the final layout of 1.4 (run 56).

.. list-table:: Core size of release 1.6
   :header-rows: 1
   :widths: 55 45

   * - Quantity
     - Value
   * - Routed cells of 1.4, without taps and fill
     - 44,746 cells, 5,975.1 um2
   * - Taps of 1.4
     - 2,308 cells, 67.3 um2
   * - SRAM area ``A_sram``
     - 3,511.2 um2
   * - Core area ``A_core = 9,553.6 / 0.65``
     - 14,698 um2
   * - Height ``H = sqrt(A_core / 1.6)``, rounded to 0.27 um rows
     - 95.850 um, 355 rows
   * - Width ``W = 1.6 x H``, rounded to 0.054 um sites
     - 153.360 um, 2,840 sites
   * - Die, with margins of 1.08 um (top, bottom) and 1.728 um (sides)
     - 156.816 x 98.010 um, 15,369.5 um2, aspect 1.600
   * - Saving against the 1.4 die of 18,756 um2
     - 3,386.5 um2, 18.1%

The shorter rows take about 1,950 taps (57 um2) instead of 2,308, so the 1.4 cells, taps and SRAMs fill 65.0% of
the core. The outline is fixed by its row and site counts, because one more row (356 rows of 2,848 sites) gives a
die of 15,454 um2, over the limit.

Utilization (every cell but fill, with taps and SRAMs) grows through the flow. The synthesized netlist with its
scan flops, taps and SRAMs fills 61.5% at the floorplan, placement adds port buffers, repair and spares to about
63%, and the clock tree, hold repair and the ECO bring the routed layout to 65% to 67%. The floorplan check holds the
aspect to 1.6 within 1%, the placed layout to 63% within 2 points and the routed layout to 65% within 3 points.

SRAM band
~~~~~~~~~

The SRAMs keep the three columns of 1.4, at the same distances from the west edge, because the data flow from the
west pins to the window has not changed. Column A holds sample SRAMs 0 and 1 with their pins east (MY), a channel
of 15.12 um follows with the sample capture and write registers, column B holds sample SRAMs 2 and 3 with their
pins west (R0), and column C holds the neighbor SRAMs with their pins east (MY). Every SRAM keeps a 2 um halo.

.. list-table:: SRAM places
   :header-rows: 1
   :widths: 25 25 50

   * - Column
     - x (um)
     - y (um), lower and upper SRAM
   * - A, samples 0 and 1, MY
     - 1.728 to 18.448
     - 6.480 to 48.480, 49.584 to 91.584
   * - B, samples 2 and 3, R0
     - 33.568 to 50.288
     - as column A
   * - C, neighbors 0 and 1, MY
     - 50.288 to 58.648
     - as column A

Two stacked SRAMs with a gap of about 1.1 um take 85.1 um of the 95.85 um core. The upper SRAM is snapped so that
its pins lie on M4 tracks, which makes the gap 1.104 um. That leaves 5.40 um below the band and 5.35 um above it,
and after the halos strips of 12 rows (3.24 um). In 1.4 they held only taps, and the stack gap stays free of cells
and straps.

The SRAM pins are on M4 at the pin edge of each macro, 139 on a sample SRAM and 75 on a neighbor SRAM. Columns A
and B face the channel, whose rows are 11.12 um wide between the halos, so the capture and write registers sit
within about 6 um of the pins they drive. Column C faces east into the window. Column C abuts column B, because
neither has pins on the sides that meet. In 1.4 they stood 3.9 um apart, narrower than two halos, with no row
between them, so abutting them gives 374 um2 of rows back to the logic east of the band.

Routes between the band and the lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The west pins sit at mid height, at y 49.0 um, and their M6 wires pass over column A, whose obstruction ends at M4,
into the channel. The sample read data leaves the channel eastward over columns B and C on M6, the only horizontal
layer above the SRAMs' obstruction. In 1.4, 168 nets crossed column B, 143 of them on M6, 17 on M2 and M4 through
the stack gap and 8 through the strips. The band has about 1,130 free M6 tracks, but most crossings bunch between
y 43 and 65 um around the west pins, where the densest spot of the 1.4 global route (85%) lay over column C. The
neighbor SRAMs' read data leaves column C eastward straight into the window, which sits east of the band from
x 60.6 um.

Logic region and density
~~~~~~~~~~~~~~~~~~~~~~~~

East of the band the core is 94.4 um wide and 95.85 um tall (9,052 um2, against 11,354 um2 in 1.4). It takes the
window, coefficient bank, lanes, correlator, updater, register file, APB bridge, sequencer and output queue, about
5,800 um2 of the 1.4 cells with their share of the taps, so its cells fill about 64% of it (51% in 1.4). The
channel (1,066 um2) takes the sample and neighbor buffers and the fill control, about 200 um2.

The lanes and the correlator (4,135 um2 in 1.4) are the densest region. In 1.4 their wires used 13% to 29% of the
free tracks of each layer from M2 to M7 on average, and at most 49% in any 5.4 um bin. With the same nets in about
78% of the area that grows to a mean of about 35% on M3 and M5, so the routing supply is sufficient and cell density
is the limit. The padding of one site on each side of every cell, 22% of the cell area in 1.4, would take the
region's rows to the 78% at which global placement has no room left to spread. Placement runs without padding at a
target density of 0.75 (0.72 with padding in 1.4).

Output queue fence
~~~~~~~~~~~~~~~~~~

The output queue is fenced into an east strip at the ``det_*`` pins as in 1.4, 2 um off the core's east edge so
that the port buffers fit between it and the pins. The strip is 16.2 um wide and 54 um tall (875 um2), centered on
the pins, at about x 136.9 to 153.1 um and y 22 to 76 um. The queue's 434.5 um2 of 1.4 at the floorplan fill it to
50%, against 40% of the 1,079 um2 strip of 1.4. The strip is smaller because every um2 of an exclusive fence is lost
to the other units, and the east region has no slack left to give. Its height still covers the 66 pins many times,
and the farthest port register bit of 1.4 stood 41 um from its pin, mostly along y.

Pins
~~~~

Each interface keeps the edge and order of 1.4 and is grouped about the point where its data enters or leaves.
Pins skip the tracks that a strap of their layer covers. The east and north pins take every second free track. The
west pins take every fourth free M6 track, so that their wires cross columns B and C over 31 um of height: on every
second track (run K1, *Compact derivative layout*) they took 15.4 um, and the first global route left one edge over
its capacity at the seam of columns B and C.

.. list-table:: Pins of release 1.6
   :header-rows: 1
   :widths: 22 10 10 18 40

   * - Interface
     - Edge
     - Layer
     - Pitch (um)
     - Place
   * - ``smp_*``, ``nbr_*`` (100 pins)
     - west
     - M6
     - 0.256
     - centered at y 49.0 um, the channel's mid height, 30.9 um of edge (33.5 to 64.4 um)
   * - ``det_*`` (66 pins)
     - east
     - M4
     - 0.096
     - centered on the fence at y 49.0 um, 6.24 um of edge (45.90 to 52.14 um)
   * - APB, ``irq``, scan, clocks and resets (119 pins)
     - north
     - M5
     - 0.096
     - centered at x 106.9 um, the middle of the logic east of the band: x 100.7 to 113.1 um

Power grid
~~~~~~~~~~

The grid keeps the layers, widths and pitches of 1.4, whose static drop was 1.31% on VDD (run 56). The compact
block draws the same current from 82% of the area, but a cell's distance to the nearest strap is unchanged, so the
drop is expected to grow to at most 1.6% (1.31% x 1 / 0.82), within the 3% limit, which leaves the top a smaller
share. The M5 and M6 straps keep the offsets of 1.4, which line them up with the rows and tracks. The M7, M8 and M9
patterns are meant to be centered on the core, so that the supply pins stand at equal distances from the edges.
``flow/compact_grid.tcl`` computes the offset as the room before the first pair's edge, but the grid command takes
it as the first strap's center, so each pattern stands half a strap width (0.8 um on M8 and M9, 0.272 um on M7)
south or west of center. Each pair is VSS then VDD from the west or south, 3.2 um apart on M8 and M9, so a
mirrored instance puts neither net's pins where either net's pins were, and the top's grid must follow the pin
table of the orientation that it uses (*ITIC integration notes*, section Release 1.6).

.. list-table:: Power grid of release 1.6
   :header-rows: 1
   :widths: 12 16 14 14 44

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - rails
     - 0.018
     - 0.27
     - standard-cell rows
   * - M5
     - vertical
     - 0.120
     - 5.4
     - straps, crossing the SRAMs' horizontal M4 supply pins
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps
   * - M7
     - vertical
     - 0.544
     - 10.8
     - straps
   * - M8
     - horizontal
     - 1.6
     - 21.6
     - five VDD and five VSS supply pins
   * - M9
     - vertical
     - 1.6
     - 21.6
     - seven VDD and seven VSS supply pins

The SRAMs take their supply from their M4 pins where the M5 straps cross them, every 5.4 um along each SRAM. Near
the band the cells of the channel and the strips are fed from the same M5 and M6 straps as everywhere else.

Clock tree
~~~~~~~~~~

The tree is built by the tree builder from its loads in the new outline, with the options of 1.4, from the ``clk``
pin on the north edge. Where the clock gates are placed and the insertion that results are recorded for the
integrator. The mean ``clk`` insertion at SS over every sink, by the project's clock script, must not exceed the
231.5 ps of 1.4, and the port register skew must stay within 44.5 ps.

Results of the compact layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan's figures against the release layout (run 67, which repeats the DEF and GDS of run K3; *Compact
derivative layout* in ``runs/`` gives runs K1 to K3):

.. list-table:: Plan and layout of release 1.6
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Plan
     - Run 67
   * - Die
     - 156.816 x 98.010 um, 15,369.5 um2
     - as planned
   * - Utilization at the floorplan, placed, routed
     - 61.5%, about 63%, 65% to 67%
     - 61.5%, 63.2%, 64.5%
   * - Cells of 1.4 (placed cells, cell area)
     - 44,746, 5,975.1 um2
     - 43,895, 5,907.4 um2
   * - Global routing overflow
     - none
     - none; the tightest edge at 93% (run K3)
   * - West pin span
     - about 15.4 um
     - 30.9 um, every fourth track after run K1
   * - Output queue fence
     - 16.2 x 54 um, 50% full at the floorplan
     - 16.2 x 54 um, 822 queue registers inside
   * - Static IR drop, VDD
     - at most about 1.6%
     - 1.146% (VSS 1.169%)
   * - Mean ``clk`` insertion at SS, own script
     - at most 231.5 ps
     - 223.6 ps
   * - Port register skew at SS, own script
     - at most 44.5 ps
     - 16.3 ps
   * - Routed wire length
     - shorter than 1.4
     - 219,337 um (1.4: 232,335 um)

The utilization stays under the plan's routed 65% to 67% because the placement and hold repair added fewer cells
than in 1.4 (1,962 hold buffers against 2,509, and 2,219 setup repair buffers against 2,447). The drop fell where
the plan expected a rise. Its worst spots lie at the sample SRAMs in both layouts, whose current the plan did not
scale.

Layout of release 1.7
---------------------

Release 1.7 lays out the mended function with the floorplan, pins, grid and tree options of 1.6, and adds two
steps that hold the margins that the layout of 1.6 met by a few picoseconds:

* After the tree is built, each clock buffer that drives a flop or clock gate clock pin over 54 ps at SS on
  placement estimates takes the next size up, until none does. The clock-pin slew limit is 60 ps, and in 1.6 the
  routed slew came out up to 1.6 ps above the estimate. A clock gate itself is not sized, so the pins behind a
  gate keep the slew that the gate gives them.
* The post-route stage repairs every setup path under 8 ps at SS, so that the +5 ps setup margin holds at
  sign-off. The stage's own slack came out at or below the sign-off's in runs K3, H1 and H2.

*Input handshake mend* in ``runs/`` gives runs H1 to H3 and the release run 68.


Verification
------------

A bit-exact reference model (``model/itic_model_pkg.sv``) comes before the RTL. The self-checking testbench is
written from *ITIC interface*, not from the RTL, checks each output word against the model, and reads no signal
inside the design. It finds the read edge E0 through the SRAM models' probe package.

The same bench is also built with two checkers bound into the design (``tb/itic_bench_binds.sv``). Sign-off runs
this bound bench as an extra bench for coverage and mutants, with ``test=same_cycle`` and the one-neighbor
workload, and ``make sim`` runs every run with it. The binds file defines ``ITIC_BOUND_CHECKS``, and the bench
then requires what the checkers find:

* A checker in every ``ICGx1_ASAP7_75t_L`` cell finds the 16 tree-1 gates by their instance path
  (``g_lane[L].u_lane.g_neighbor[K].u_tree1_gate``), which the RTL and every netlist keep. At each falling edge
  of the gate's clock it asserts that the enable is low unless the previous cycle's SRAM read belonged to a
  segment with neighbor ``K`` enabled. The check rests from the fall of ``rst_n`` until two edges after the
  synchronized reset clears, because the reset opens every gate. A run fails unless each of the 16 gates is found
  exactly once.
* A cover in ``itic_regfile`` counts the register accesses whose clk-side cycle is the cycle of a take or of a
  segment end. It exists only in the hierarchical RTL. In a flat netlist the bind finds no target, and
  ``test=same_cycle`` then says in its log that the covers are not bound and checks the outcomes alone. ``make
  sim`` fails a run that says so, because it simulates the RTL.

RTL and netlist simulations use the project's models of the two SRAMs, with a plain write, a registered read and
unknown read data in a cycle without a read. The kit's models OR each write into the old word.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Content
   * - ``test=directed``
     - saturation at each limit, history bits and sector start, neighbor enables, coefficient readback
   * - ``test=random`` (two seeds)
     - random configuration per segment, back-to-back segments, at least four reuses of each slot, inputs leading
       each other by up to a segment
   * - ``test=backpressure``
     - random and long ``det_ready`` low, across segment ends
   * - ``test=skew``
     - samples leading the neighbor bits by a segment, the reverse, and a partial lead with random gaps
   * - ``test=back_to_back``
     - 17 segments that follow each other's last read, with every pair of neighbor enables and pass counts
   * - ``test=apb``
     - all registers and error cases, coefficient access during a segment and after its last read, IRQ and STATUS
       reads while the last word of a segment is accepted
   * - ``test=reset``
     - each reset alone and both together at the minimum length, from a random start state, mid-traffic, in each
       cycle of an APB transfer, and an access in the first cycle after each reset
   * - ``test=workload``
     - sustained traffic with ``load=full``, ``load=one`` or ``load=idle``, which prints ``FIGURE pass_cycles N``
       and ``FIGURE latency_cycles N`` and gives the activity for each power workload
   * - ``test=same_cycle``
     - a COEF read, a COEF write, a CTRL write and a SECTOR write in the cycle of a take, and a PENDING clear in
       the cycle of a segment end, each also one clk cycle before and after, at four ``pclk`` phases. From release
       1.1 also a CLIP read at the segment end and one cycle to each side.
   * - ``test=clip`` (release 1.1)
     - every sample clipping low, none, every sample clipping high, residuals of 127, 128, -128 and -129 for each
       neighbor, a two-pass segment whose first pass clips, six back-to-back segments with different counts and
       ``det_ready`` stalls across each segment end, and ``rst_n`` in a first pass, in a final pass and while a last
       word waits at the port

In ``test=same_cycle`` the bench delays the pclk edge that starts each access to a set phase after the rising clk
edge, then lets the event go a chosen number of clk edges later. It withholds a segment's last two sample words and
releases them for a take, which then follows the release by a fixed number of cycles, and one cleaned word through
``det_ready`` for a segment end. A STATUS read shows BUSY from the take cycle on, and an IRQ read shows PENDING from
the cycle after the segment end. At each phase the bench therefore first steps such a read across the event until
its value turns, which marks the offset at which an access meets the event, and then runs each case at that offset
and one cycle to each side. The outcomes are judged at the ports and registers against *ITIC interface* (PSLVERR,
read data, the CTRL and SECTOR readback, IRQ, SEG_COUNT and the next segment's output), so the run needs nothing
inside the block. Where the covers are bound, the run also fails if an access did not land where the scan placed it,
or if a case never met its event.

The release 1.1 bench reads CLIP after every segment of every run and checks it against the model's count. A
background reader reads it after each segment end, and the runs that time their own accesses or resets check it
themselves. The same bench drives the APB inputs at the falling ``pclk`` edge, so that every simulator sees them
settled at the rising edge that samples them. The sign-off takes at most 12 runs, so the ECO configuration's list
gives ``test=clip`` the place of ``test=workload +load=idle``, which the power check still runs on each layout.

The release 1.3 bench models OVERRUN beside PENDING in every IRQ read, and adds ``test=overrun``. It sets
OVERRUN by a segment end with PENDING at 1 and not at 0, clears it by each of bits 0 and 2 alone and together,
times IRQ reads and writes of 0x3, 0x6 and 0x5 one cycle before, in and after a segment end at four ``pclk``
phases, resets with ``rst_n`` alone mid-segment and with ``presetn`` alone, checks that OVERRUN never raises
``irq``, and runs 16 back-to-back segments with firmware late to clear PENDING, reading IRQ after each. In the
1.3 configuration's list it takes the place of ``test=workload +load=one``, which the bound bench and the power
check still run. ``make overrun-mutants`` runs 13 hand-made mutants of the OVERRUN logic against it.

The release 1.7 bench adds ``test=pacing``, in which one input's sender offers a word in every other cycle and
drops valid after each offer, taken or not, while the other input runs at full rate. Each input is paced in both
phases over three segments, and every cleaned word is checked against the model. In the 1.7 configuration's list
it takes the place of the second ``test=random`` seed, which the bound bench still runs. The sign-off plants the
ready of release 1.6 into each input in turn (``tests/faults``), and the run must fail on each.

*ITIC design review* maps each finding of the review to the run that covers it. The project's scripts cover
what sign-off does not measure: a scan shift simulation through all chains, a short four-state run in which no
control output is unknown after reset, the three power workloads with the gated-flop share, the SLVT share, the
utilization and the latency. A check in CI holds the placed design to the floorplan and scan figures above.
