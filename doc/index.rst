ITIC documentation
==================

ITIC is the inter-track interference canceller of the shingled-drive controller. It cleans the target samples of a
squeezed-sector retry by subtracting the interference of both adjacent tracks, and streams them to the detector.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Document
     - Content
   * - `ITIC specification <specification.rst>`_
     - function, pipeline, gating, clocks and resets, scan, floorplan, timing and power budgets, verification
   * - `ITIC interface <interface.rst>`_
     - ports, handshakes, word formats, registers, resets and the outcome of conflicting requests
   * - `ITIC integration notes <integration.rst>`_
     - pins, clocks, port budgets and slacks, resets, scan, supply pins and keep-outs, IR drop and power for the top
   * - `ITIC release notes <release_notes.rst>`_
     - what each release from 1.0 to 1.7 contains, its release run, the views and how they are built, known limits
   * - `ITIC design review <design_review.rst>`_
     - the review findings, their fixes and the runs that cover them
