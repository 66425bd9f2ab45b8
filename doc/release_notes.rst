ITIC release notes
==================

Release 1.0
-----------

Release 1.0 is the first hand-off of ``itic``, the inter-track interference canceller, as one flat block on ASAP7
at 889 ps with TAPS 20. It contains:

* the RTL, one module per file, with its SRAM, clock gate and synchronizer wrappers;
* the bit-exact reference model, the self-checking testbench and the simulation models of the two SRAMs;
* the constraints of the functional and scan shift modes;
* the flow from synthesis to GDS (synthesis, floorplan, power grid, placement, scan stitch, clock tree, routing,
  post-route ECO and fill), driven by make. The floorplan fences the output queue in an east strip at the ``det_*``
  pins. The ECO stage times the routed layout with extracted parasitics and repairs it before fill, and in the
  release run it found nothing to repair;
* the sign-off configuration, the project's checks beyond sign-off, and the hand-off views that the flow builds
  with their read-back (``make views-check``);
* a report of the worst setup and hold path of each timing class after sign-off (``make path-classes``).

Release run
~~~~~~~~~~~

The release is the commit whose ``make signoff`` from a clean checkout gives SIGNOFF PASS and passes the
project's checks. The table holds the figures of that run, run 21 of the table of runs.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Field
     - Value
   * - Release commit
     - ``a1ef355``
   * - Release run
     - run 21, ``make signoff`` from a clean checkout, 29 minutes
   * - Verdict
     - SIGNOFF PASS (29 checks passed, 5 not applicable), project checks 5 of 5 passed
   * - Setup WNS at SS, functional and scan shift
     - +10.5 ps and +142.0 ps
   * - Hold WNS at FF, both modes
     - +7.1 ps
   * - Placed cells
     - 43,798

The port slacks, insertion delays, IR drop and power of the same run are given in *ITIC integration notes*.


Views
-----

You build the views with ``make final views``. The final stage writes the routed layout and merges the GDS, and the
views stage extracts the routed block and writes the models, one corner in each session of the layout tool. A model
written with several corners loaded takes the slow clock to output at the fast corner, so the corners are kept
apart. The models are written from the functional constraints with the driving cells of the inputs removed,
because a model that counts the driver into every arc hides hold at the top.

.. list-table::
   :header-rows: 1
   :widths: 26 38 36

   * - View
     - File
     - Written by
   * - GDS
     - ``build/final/itic.gds``
     - ``make final``
   * - Scan-inserted netlist
     - ``build/final/itic.v``, also ``build/views/itic.v``
     - ``make final``, ``make views``
   * - LEF abstract
     - ``build/views/itic.lef``
     - ``make views``, with the SS corner
   * - Liberty, SS and FF
     - ``build/views/itic_ss.lib``, ``build/views/itic_ff.lib``
     - ``make views``, one session per corner
   * - SPEF, SS and FF
     - ``build/views/itic_ss.spef``, ``build/views/itic_ff.spef``
     - ``make views``, one session per corner
   * - SDC, functional and scan shift modes
     - ``build/views/itic_MODE_CORNER.sdc`` (MODE ``func`` or ``shift``, CORNER ``ss`` or ``ff``)
     - ``make views``, one session per mode and corner, with each port delay given against its reference register

``make views-check`` reads the views back: the LEF against the DEF, each written SDC in a fresh session, and the
LEF and Liberty views as a macro in a one-instance wrapper timed with the port budgets (*Hand-off views and their
read-back* in ``runs/``). ``make doc-figures`` then regenerates the layout tables of *ITIC integration notes* from
the same layout and views.


Known limits
------------

* The SRAMs have typical-only Liberty views, which stand in at SS and FF with a 10% derate. SRAM timing, SRAM power
  and the IR drop rest on them and are estimates.
* The kit's LEF has no antenna rules, so the antenna check of the sign-off does not apply and the block was not
  checked for antennas.
* The block is a single level, so the release has no flat-timing step. The top times the block through its Liberty
  views, or flat with the netlist and SPEF.
* The LEF abstract obstructs all layers, M8 and M9 included, over the whole outline. Your M8 and M9 straps over the
  block must land on its supply pins.
* The margins are small. Setup has 10.5 ps to spare on the ``det_ready`` paths at SS, and hold 7.1 ps at FF.


Pending items
-------------

``signoff/pending`` lists no open item at the release commit, so no figure is pending.
