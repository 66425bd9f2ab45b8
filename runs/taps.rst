Choice of TAPS
==============

The number of taps per neighbor was set from the cell count at the first synthesis and placement, to come nearest
50,000 placed cells within the accepted range of 12 to 20. The runs used the RTL of commit ``b10a665`` with the
TAPS parameter overridden, the functional constraints and 8 threads.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Synthesized cells
     - Registers
     - Synthesized area (um2, SRAMs included)
     - Placed cells
   * - 12
     - 27,226
     - 4,612
     - 7,380
     -
   * - 16
     - 32,466
     - 5,088
     - 8,156
     - 34,544
   * - 18
     - 35,371
     - 5,340
     - 8,569
     -
   * - 20
     - 38,070
     - 5,564
     - 8,955
     - 40,998

The lanes, the coefficient bank and the correlator grow with TAPS, about 1,450 cells a tap. At TAPS 20 the block
had 43,420 cells after the clock tree and hold repair, still about 6,600 under 50,000, so TAPS 20 is the nearest
value and was set as the default in commit ``6483c73``.

Placed timing at SS with ideal clocks was -85.2 ps (TAPS 16) and -138.4 ps (TAPS 20) before timing repair. The
worst TAPS 20 paths ran from the E1 tag registers to the lanes' tree-1 registers, the stage that carries the
window mux and the broadcast of the aligned bits to eight lanes. Repair after the clock tree brought them to
-9.3 ps, so no RTL change was made for them.
