Hand-off views and their read-back
==================================

``make final views FLOW_THREADS=3`` ran in a worktree at commit ``e725bf1`` with the view changes of this record not
yet committed, in the build folder ``/var/cache/itic-views/build``. The routed DEF, the netlist, the LEF and the SS
model came out the same as those of run 10, apart from the writer's header line, so that run's sign-off reports
apply to this layout. The views step took 41 s. ``make views-check FLOW_THREADS=3`` then read the views back in
about 3 minutes, with ``SIGNOFF_TIMING`` set to the timing reports of run 10.

The views step used to write one SDC, for the functional mode, from the session of the first corner. It read the
constraints before extraction, so the register nearest the mean clock arrival was chosen on unextracted wires, and
its ``set_drive 0`` left the ports' driving cells in place with a warning. The step now writes the LEF, the netlist
and each corner's model and SPEF in one session a corner, with ``set_driving_cell`` turned off, and the SDC of each
mode in one session a mode and corner, after the SPEF. The model came out the same as before. Each mode and corner
also gets a figures file with the flow's worst slacks and each clock's reference register, early and late.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - SDC written
     - functional mode, SS session only
     - functional and scan shift modes, at SS and FF
   * - ``clk`` reference register at SS
     - ``g_lane[3].u_lane.g_neighbor[1].tree_e2[0][2]``
     - ``u_output_queue.storage[346]``
   * - Functional setup WNS at SS, written SDC read back
     - 19.651 ps, the flow's 20.489 ps
     - 20.489 ps, the flow's 20.489 ps
   * - Driving cells in the model's session
     - present
     - none, the model unchanged

Reading back
------------

The check reads the views as an integrator would. The LEF is compared with the routed DEF in size, in each pin's
name, direction, layers and rectangles, and in the routing layers used. Each written SDC is read in a fresh layout
tool session on the routed netlist and the SPEF, without the sign-off command's SDC procedures, and must repeat the
flow's worst slacks. The LEF and each Liberty model are then instantiated once in a wrapper netlist that the script
writes, and timed in OpenROAD with the specification's budgets (``det_*`` 578 ps, ``smp_*`` and ``nbr_*`` 400 ps,
APB 2.5 ns, ``irq`` 445 ps, 0 ps in hold).

The budgets count from the mean arrival. The model's ``min_clock_tree_path`` and ``max_clock_tree_path`` (242 and
300 ps at SS) are the earliest and the latest register, so the wrapper takes the reference register's arrival from
the figures file instead (245.7 ps early and 289.9 ps late for ``clk`` at SS). Each input gets the budget plus the
late arrival in setup and the early arrival in hold, and each output the budget minus the late arrival in setup
and minus the early arrival in hold, as the sign-off's timer offsets a delay with a reference pin. The clocks are
propagated at the wrapper's ports and the wrapper carries the 5% derates, as *ITIC integration notes*, section
Reading the views at the top, explains.

.. code-block:: text

   views: PASS abstract layers routing layers M1 M2 M3 M4 M5 M6 M7 M8 M9 in the abstract, M1 M2 M3 M4 M5 M6 M7 M8 M9 in the layout
   views: PASS sdc shift ss setup_wns 153.300 ps, the flow's 153.300 ps (within 0.01 ps)
   views: PASS wrapper ss pins: 285 in the abstract, 285 in the model, 0 unmatched
   views: PASS wrapper ss ports: 0 of 248 outside -6.0 to +1.0 ps of the flat timing of the views, largest -5.31 ps
   views: PASS wrapper ss apb_in setup: wrapper 2100.1 ps at apb_penable, flat 2100.5 ps, sign-off 2107.5 ps, difference -7.4 ps (within 10 ps)
   views-check: 10 passed, 0 failed

Every budgeted port lies within 0.8 ps of the flat timing of the routed block in OpenROAD on the same SDC and SPEF,
except the hold of ``apb_psel`` and ``apb_penable``, where the model is 5.3 ps pessimistic at SS and 2.5 ps at FF.
The 22 APB bits that no register reads are untimed in both.
The sign-off's reports list each endpoint's worst path only, so an input whose paths all end behind a worse one has
no line there (APB address and write data in setup). The port classes are therefore compared by their worst port.

.. list-table:: Worst slack of each port class (ps)
   :header-rows: 1

   * - Class
     - SS setup, sign-off
     - SS setup, wrapper
     - FF hold, sign-off
     - FF hold, wrapper
   * - ``det_ready``
     - 23.6
     - 20.5
     - 27.6
     - 27.5
   * - ``det_data``, ``det_valid``
     - 87.4
     - 86.4
     - 64.9
     - 65.2
   * - ``smp_*``, ``nbr_*`` inputs
     - 216.2
     - 214.8
     - 10.9
     - 11.7
   * - ``smp_ready``, ``nbr_ready``
     - 205.6
     - 202.9
     - 80.8
     - 83.4
   * - APB inputs
     - 2107.5
     - 2100.1
     - 10.5
     - 10.5
   * - APB outputs
     - 2299.6
     - 2296.2
     - 48.2
     - 49.1
   * - ``irq``
     - 272.9
     - 272.7
     - 53.3
     - 53.6

The largest gaps to the sign-off are at SS: 7.4 ps on the APB inputs in setup and 7.4 ps on the ready outputs in
hold. They come from the extraction. The views' SPEF is the layout tool's, and the sign-off extracts its own. With
the sign-off's SS parasitics in place of the views' SPEF, the flat timing of the views gave 2107.5 ps on the APB
inputs, equal to the sign-off, and every class came within 2.0 ps of it at SS. The rest is the reference register, since
the sign-off took ``g_lane[7].u_lane.g_neighbor[1].tree_e2[2][8]`` for ``clk``. The wrapper's check holds each class
within 10 ps of the sign-off.

The check was seen to fail on a copy of the views in the build folder that lacks the abstract's ``det_valid`` pin
and the FF SPEF, and whose SS reference register arrives 20 ps late (``make views-check-bad``):

.. code-block:: text

   views: FAIL missing build/checks/views_bad/views/itic_ff.spef
   views: FAIL abstract pins_present 287 DEF pins, 1 missing from the abstract det_valid
   views: FAIL wrapper ss pins: 284 in the abstract, 285 in the model, 1 unmatched det_valid
   views: FAIL wrapper ss det_in setup: wrapper 0.5 ps at det_ready, flat 20.9 ps, sign-off 23.6 ps, difference -23.1 ps (within 10 ps)
   views-check: 3 passed, 7 failed

The layout tool's timer offsets an output delay with a reference pin by the register's early arrival, where
OpenROAD and the sign-off take its late arrival. The flow therefore reads ``det_valid`` at SS with 81.4 ps of setup
slack where the sign-off's timer reads 116.4 ps. The written SDC is read back in the layout tool for that reason,
and the wrapper in OpenROAD.

Not checked: the GDS beyond its presence, the SPEF against the sign-off's extraction, the wrapper in scan shift
mode (no shift model is written), and the reset and scan ports, which have no budget in the specification. The
abstract blocks M1 to M9 over the whole die, M8 and M9 included, so the top's grid must join the block's M8 and M9
supply pins rather than run its own straps across the block. That was not tried at a top level.
