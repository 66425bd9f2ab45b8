SRAM column seam
================

The first routed run at TAPS 20 stacked the two SRAMs of each west-band column edge to edge. Global routing had
no overflow, and setup and hold were met on global-route parasitics (+6.2 ps and +8.3 ps), but detailed routing
left three markers:

.. code-block:: text

   M4 Metal Spacing at y 53.904 to 53.952 um, east and west edges of sample SRAMs 0 and 2 and neighbor SRAM 0

All three lay on the seam where two macros' M4 pin shapes and obstructions meet. The fix was a gap of 1.08 um
(``stack_gap`` in the flow settings) between the two SRAMs of a column. The next run routed with no marker, and
the outline did not change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Abutting
     - 1.08 um gap
   * - Router violations
     - 3
     - 0
   * - Setup WNS at route (ps)
     - +6.2
     - +3.9
