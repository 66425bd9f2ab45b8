ITIC interface
==============

ITIC is seen from outside as two input streams and one output stream in the clk domain, an APB3 slave in the pclk
domain, a level interrupt and 16 scan chains. The sector buffer's DMA sends each segment as 512 sample words and
256 neighbor words. The block returns 512 cleaned words to the detector in the final pass of each segment, and
firmware controls it through the registers below.


Ports
-----

Budgets are the maximum delay spent outside the block, counted from the mean clock arrival at the block's
registers. The minimum delay outside is 0 for all ports, so hold is checked with data that changes just after the
edge.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 8 48

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``clk``
     - in
     - 1
     -
     - north
     - 889 ps period, 800 ps in the 1.25 GHz grade (release 1.5)
   * - ``pclk``
     - in
     - 1
     -
     - north
     - 5 ns period, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - active low, at least 20 ns
   * - ``presetn``
     - in
     - 1
     - async
     - north
     - active low, at least 20 ns
   * - ``smp_valid``
     - in
     - 1
     - clk
     - west
     - 400 ps input delay
   * - ``smp_ready``
     - out
     - 1
     - clk
     - west
     - 400 ps output delay
   * - ``smp_data``
     - in
     - 64
     - clk
     - west
     - 400 ps input delay
   * - ``nbr_valid``
     - in
     - 1
     - clk
     - west
     - 400 ps input delay
   * - ``nbr_ready``
     - out
     - 1
     - clk
     - west
     - 400 ps output delay
   * - ``nbr_data``
     - in
     - 32
     - clk
     - west
     - 400 ps input delay
   * - ``det_valid``
     - out
     - 1
     - clk
     - east
     - 578 ps output delay
   * - ``det_ready``
     - in
     - 1
     - clk
     - east
     - 578 ps input delay
   * - ``det_data``
     - out
     - 64
     - clk
     - east
     - 578 ps output delay
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - north
     - 2.5 ns input delay
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - north
     - 2.5 ns input delay
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - north
     - 2.5 ns input delay
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - north
     - 2.5 ns output delay
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - pclk
     - north
     - 2.5 ns output delay
   * - ``irq``
     - out
     - 1
     - clk
     - north
     - 445 ps output delay
   * - ``scan_en``
     - in
     - 1
     - both
     - north
     - shift mode only, 1 during shift, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - chain
     - north
     - shift mode only, at 5 ns
   * - ``scan_out``
     - out
     - 16
     - chain
     - north
     - shift mode only, at 5 ns

Every output comes straight from a flop. Every input goes to a flop through at most an enable multiplexer, except
``det_ready``, which drives the output stage's load enable, and ``smp_valid`` and ``nbr_valid``, which also reach
their ready flops through the logic that clears ready when the last word of a slot is taken. ``scan_out`` is tied to
0 in the RTL and connected when the chains are stitched. Chain 15 runs on ``pclk`` and chains 0 to 14 on ``clk``.


Streams
-------

Handshake
~~~~~~~~~

A word is transferred at a rising ``clk`` edge when valid and ready are both 1 in the cycle before it. The block's
ready outputs (``smp_ready``, ``nbr_ready``) and ``det_valid`` are flops. Ready never depends on valid in the same
cycle, and valid may wait for ready or the reverse.

* On the inputs the block takes a word only at a transfer. It does not require the sender to hold valid.
* On the output, once ``det_valid`` is 1 it stays 1 and ``det_data`` stays unchanged until the word is accepted.
  A clk reset is the one exception: it clears ``det_valid`` without a transfer. ``det_data`` is meaningful only
  while ``det_valid`` is 1.

Word formats
~~~~~~~~~~~~

All samples are two's complement. Word ``w`` of a segment carries samples ``8w`` to ``8w + 7``.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Word
     - Bits
     - Content
   * - Sample word ``w`` (0 to 511)
     - ``smp_data[8i+7:8i]``
     - target sample ``8w + i``, signed 8 bit, ``i`` = 0 to 7
   * - Neighbor word ``m`` (0 to 255)
     - ``nbr_data[b]``
     - channel bit ``16m + b`` of neighbor 0, ``b`` = 0 to 15
   * - Neighbor word ``m`` (0 to 255)
     - ``nbr_data[16 + b]``
     - channel bit ``16m + b`` of neighbor 1
   * - Cleaned word ``w`` (0 to 511)
     - ``det_data[8i+7:8i]``
     - output sample ``8w + i``, signed 8 bit

Channel bit 1 weighs a coefficient positively and bit 0 negatively. The arithmetic is given in *ITIC
specification*, section Function.

Segments and slots
~~~~~~~~~~~~~~~~~~

After ``rst_n`` the first 512 sample words accepted form segment 0, the next 512 segment 1, and so on. The neighbor
words pair with them in groups of 256 in the same way, whatever the interleaving of the two inputs. Segments are
processed and returned in the order received, and the cleaned words of a segment leave in order 0 to 511.

The block stores two segments. Each input writes its next segment as soon as that slot is free, independently of the
other input, so either input can run up to a whole segment ahead. An input's ready is 0 while the slot that it would
write next is loaded or still in use. Filling continues while ENABLE is 0 until both slots are loaded. Ready counts
only the words taken, so a word offered while its slot can take it is taken at that offer, whatever the sender did
with valid before. Ready falls for one cycle after the last word of a slot is taken.

With ``det_ready`` held at 1 a final pass sends one word a cycle. Its first word appears at the port 5 cycles
after the SRAM samples the first read address (limit 8). A non-final pass takes at most 560 cycles (530 planned at
TAPS = 16).

Neighbor history
~~~~~~~~~~~~~~~~

Tap ``j`` of neighbor ``k`` weighs channel bit ``n - j`` for sample ``n``, so the first ``TAPS - 1`` samples of a
segment reach back into bits before it. For a segment that starts a sector these bits read as 0. A segment starts a
sector when SECTOR.START was set at its take. The history bits are cleared by ``rst_n``, so the first segment after
a reset reads zeros before its first bit even if firmware cleared SECTOR.START first. For any other segment the bits
before bit 0 are the last ``TAPS - 1`` bits of the same neighbor in the previous segment taken, whatever that
segment's neighbor enables were. All passes of a segment use the same history bits.


Registers
---------

The register file is reached over APB3 with 32-bit accesses at byte addresses. ``apb_paddr[1:0]`` is ignored.

.. list-table::
   :header-rows: 1
   :widths: 14 12 8 48 18

   * - Offset
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - CTRL
     - RW
     - [0] ENABLE, [2:1] PASSES (number of passes minus 1), [5:4] NBR_EN (bit ``k`` enables neighbor ``k``),
       [11:8] SHIFT
     - ENABLE 0, PASSES 0, NBR_EN 3, SHIFT 12
   * - 0x004
     - STATUS
     - RO
     - [0] BUSY (a segment is in progress), [1] SLOT0_LOADED, [2] SLOT1_LOADED, [15:8] SEG_COUNT (segments
       completed, modulo 256)
     - 0
   * - 0x008
     - IRQ
     - RW
     - [0] PENDING (write 1 clears), [1] IRQ_EN, [2] OVERRUN (write 1 clears; added in release 1.3)
     - 0
   * - 0x00C
     - SECTOR
     - RW
     - [0] START, the next segment taken starts a sector (history bits read 0). Writing 1 arms it and writing 0
       disarms it. It is cleared when a segment is taken.
     - 1
   * - 0x010
     - TAPS
     - RO
     - [4:0] TAPS
     - TAPS
   * - 0x014
     - CLIP
     - RO
     - [12:0] CLIP_COUNT, samples of the last completed segment that were clipped on their way to ``det_data``
       (0 to 4,096). Added in release 1.1.
     - 0
   * - 0x100 + 0x80 k + 4 j
     - COEF[k][j]
     - RW
     - [11:0] ``h[k][j]``, signed Q5.6. Reads are sign-extended to 32 bits, and writes take bits [11:0].
     - 0

Bits that the table does not name read 0 and ignore writes. ``rst_n`` sets all registers to their reset values,
the coefficients included. ``presetn`` alone does not touch them.

Fields
~~~~~~

* CTRL is sampled when a segment is taken, and a write acts from the next take on. SHIFT must lie in 10 to 14.
* BUSY is 1 from the cycle that takes a slot up to and including the cycle in which the segment's last cleaned word
  is accepted at ``det_*``. With back-to-back segments BUSY stays 1.
* SLOT0_LOADED (SLOT1_LOADED) is 1 once both halves of slot 0 (slot 1) are written, and stays 1 while the segment
  in it is worked. It falls when the slot is freed after the final pass's last read.
* PENDING is set, and SEG_COUNT increments, one cycle after the cycle in which a segment's last cleaned word is
  accepted. ``det_ready`` reaches only a flop in that cycle, to keep its path short. ``irq`` is a flop of
  ``PENDING & IRQ_EN``, so it rises one cycle after PENDING. Clearing PENDING or IRQ_EN lowers ``irq`` one cycle
  after the write.
* CLIP_COUNT counts the samples whose final-pass residual lay outside -128 to 127 and was saturated to a byte.
  It is loaded in the cycle in which PENDING is set for the segment, and holds until the next segment completes.
  Each segment gets its own count with back-to-back segments, although the next segment's words reach the
  saturation before the last word of the previous one is accepted. ``rst_n`` clears CLIP and the count of the
  segment in progress, and ``presetn`` alone does not. Firmware's retry sequencer reads it after PENDING to choose
  the pass count of the next retry.
* OVERRUN is set one cycle after the cycle in which a segment's last cleaned word is accepted, the cycle in which
  SEG_COUNT counts that segment, if PENDING is 1 in that counting cycle. It tells firmware that the interrupt of an earlier
  segment was lost: SEG_COUNT counts both segments, and CLIP holds only the later count. A write to IRQ with bit 2
  at 1 clears it, and bits 0 and 2 clear independently. A set in the cycle of the clearing write wins. ``rst_n``
  clears it, and ``presetn`` alone does not. It does not raise ``irq``. A read-modify-write of IRQ that finds
  OVERRUN at 1 clears it, as it clears PENDING, so write 0 to bits 0 and 2 to change IRQ_EN alone. Added in
  release 1.3.

Errors
~~~~~~

An access completes with ``apb_pslverr`` at 1 in these cases. It then has no effect, and a read returns 0.

* The offset is not in the table above.
* A COEF offset with ``j >= TAPS`` (k > 1 lies outside the table).
* A COEF read or write whose clk-side cycle sees BUSY at 1 or a take in the same cycle.
* A CTRL write with SHIFT outside 10 to 14. CTRL keeps all its fields.
* Any access while the clk domain is seen in reset by the pclk side.

Writes to STATUS, TAPS and CLIP are ignored without an error. Reads have no side effects.

APB timing
~~~~~~~~~~

Each access crosses to the clk domain and back, so ``apb_pready`` stays 0 for several ``pclk`` cycles in the access
phase. The number depends on the phase of the two clocks and on resets, so a master must wait for ``apb_pready``
and not count cycles. ``apb_prdata`` and ``apb_pslverr`` are valid only in the cycle in which ``apb_pready`` is
1. While the clk domain is seen in reset, the pclk side answers without a request to the clk domain.


Resets
------

Both resets are active low and asynchronous at the pin, and act synchronously inside through three-flop
synchronizers. Both clocks must run while either reset is asserted. Outside a reset either clock may stop while no
APB access is in progress. In the table, edge 1 is the first rising edge of the domain's clock that samples the pin
at the new level, and a transfer "at edge N" completes at that edge.

.. list-table::
   :header-rows: 1
   :widths: 14 26 12 12 12 12 12

   * - Reset
     - Port or effect
     - Last transfer (assertion)
     - Logic reset from (assertion)
     - Logic runs from (release)
     - Handshake flop can rise (release)
     - First transfer (release)
   * - ``rst_n``
     - ``smp_*``, ``nbr_*``, ``det_*``
     - clk edge 3
     - clk edge 4
     - clk edge 4
     - clk edge 4
     - clk edge 5
   * - ``presetn``
     - APB
     - pclk edge 3
     - pclk edge 4
     - pclk edge 4
     - pclk edge 4
     - pclk edge 5

The handshake flops (``smp_ready``, ``nbr_ready``, ``det_valid``, ``apb_pready``) are 0 after edge 3 of the
assertion, so no transfer completes at edge 4 or later while the logic is in reset. A word transferred at edge 3 is
discarded by the reset. ``irq`` is 0 after clk edge 4. ``det_valid`` stays 0 after the release until the first
cleaned word.

The pclk side also samples ``rst_n`` through a three-flop synchronizer of its own. From pclk edge 3 after ``rst_n``
falls to pclk edge 3 after it rises, counted as above, the pclk side sees the clk domain in reset and answers each
access with PSLVERR. An access that completes within one pclk cycle of either boundary may see either outcome.

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - Reset
     - Effect
     - Minimum length
   * - ``rst_n``
     - The whole clk domain is reset: registers and coefficients to their reset values, both slots empty, both input
       pointers at slot 0, queue empty, PENDING, OVERRUN and ``irq`` at 0. Words accepted before the reset are discarded, and
       the senders start again with word 0 of a new segment. SRAM contents are kept but not read before they are
       written again.
     - 20 ns
   * - ``presetn``
     - The pclk side of the APB bridge is reset. An access in progress ends without a response. The first access
       after the release completes normally, after the clk side has dropped its acknowledge.
     - 20 ns
   * - both
     - Both effects. Either pin may be released first.
     - 20 ns each

A ``rst_n`` pulse shorter than 20 ns may not be seen by the pclk side, and an APB access that the clk side did not
take would then hang.


Conflicts
---------

This table gives the outcome wherever two requests can meet on one register, memory or port, and says where the
order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - COEF read or write during a pass or an update
     - Refused with PSLVERR, because BUSY is 1. No effect, read data 0.
   * - COEF access after the last read of a segment, before its last cleaned word is accepted
     - Refused while BUSY is 1, including the cycle in which the last word is accepted. An access whose clk-side
       cycle comes after it is carried out, unless a take falls in that cycle.
   * - COEF access in the cycle of a take
     - Refused with PSLVERR.
   * - COEF access while ENABLE is 0 and a slot is loaded
     - Carried out, since no take can happen.
   * - Updater write and APB write to a coefficient
     - Cannot meet. Updates happen only while BUSY is 1.
   * - CTRL write while a segment is in progress
     - CTRL takes the new value at once and reads it back. The segment in progress keeps the values sampled at its
       take, and the new values act from the next take.
   * - CTRL write in the cycle of a take
     - The take samples the old value.
   * - ENABLE cleared while a segment is in progress
     - The segment finishes all its passes and raises PENDING. No new segment is taken while ENABLE is 0. Filling
       continues until both slots are loaded.
   * - CTRL write with SHIFT outside 10 to 14
     - Refused with PSLVERR. No field of CTRL changes.
   * - SECTOR write in the cycle of a take
     - The take uses the old START. The written value is kept and applies to the next take.
   * - PENDING set and a write of 1 to PENDING in the same cycle
     - Set wins. PENDING stays 1.
   * - A second segment completes while PENDING is 1
     - PENDING stays 1, SEG_COUNT counts both segments, and OVERRUN is set.
   * - OVERRUN set and a write of 1 to OVERRUN in the same cycle
     - Set wins. OVERRUN stays 1.
   * - A write of 0x5 to IRQ in the cycle of a segment end with PENDING at 1
     - Both sets win: PENDING stays 1 and OVERRUN is set. IRQ_EN takes 0 from the written value.
   * - A write of 1 to PENDING alone in the cycle of a segment end with PENDING at 1
     - PENDING stays 1, and OVERRUN is set, because PENDING was 1 when the segment ended. The interrupt of the
       earlier segment was served in this case, so OVERRUN with PENDING still 1 after your clear means that at
       most one interrupt was lost. SEG_COUNT tells how many segments ended.
   * - IRQ read in the cycle in which OVERRUN is set
     - Returns the old OVERRUN (0 unless it was already set), as for PENDING. A read taken one cycle later returns
       1.
   * - STATUS read while its fields change
     - Returns the value of the clk cycle in which the request is taken.
   * - CLIP read in the cycle in which CLIP loads
     - Returns the old value, the count of the segment before, as a STATUS read in that cycle returns the old
       SEG_COUNT. A read taken one cycle later returns the new count.
   * - ``rst_n`` during a segment
     - CLIP reads 0 after the reset. The interrupted segment gives no count, and the next segment is counted from
       0. OVERRUN reads 0 after the reset, and the interrupted segment's end never comes, so it cannot set it.
   * - APB access while the clk domain is in reset
     - Completes with PSLVERR, no effect, read data 0.
   * - ``rst_n`` alone in any cycle of an APB access
     - A completed read returns either the register's value at the cycle the request was taken, or PSLVERR with
       read data 0, and not 0 or mixed data without an error. The clk side's read data and error flops are not reset
       and load only when a request is taken. A write that completed without an error took effect before the
       reset, which then restores the reset value. A request still high when the clk domain leaves reset is not
       taken.
   * - ``presetn`` alone in any cycle of an APB access
     - The access ends without a response. A write may or may not take effect, depending on whether the clk side
       had taken it. The next access waits until the clk side has dropped its acknowledge, then completes normally.
   * - Both resets in any cycle of an APB access
     - The access ends without a response and all registers hold their reset values. An access after the release of
       ``presetn`` completes with PSLVERR until the pclk side sees the clk domain out of reset.
   * - Sample and neighbor words in any interleaving
     - Free. Words pair by their order within each input. Either input may run a whole segment ahead, and its ready
       drops when the slot it would write next is loaded or in use.
   * - Fill write and segment read on one SRAM
     - Cannot meet. A slot is either filling or in use.
   * - ``det_ready`` low for a long time across segment ends
     - No word is lost or reordered. The queue holds 12 words (13 in release 1.5), the sequencer stops issuing final-pass reads when
       its credits run out, and the next segment's non-final passes may run meanwhile. Filling stops when both
       slots are loaded or in use. BUSY stays 1, and each segment raises PENDING when its own last word is
       accepted. In release 1.5 a credit returns when its word leaves storage, so a stalled final pass can issue
       its last read, and free its slot, a few cycles earlier than in 1.3.
   * - Reset of the clk domain during a stream transfer
     - The transfer completes if it falls at edge 3 or earlier and is discarded with everything else. No transfer
       completes from edge 4 until edge 5 of the release.
