Hold checks of the 1.4 timing model
===================================

Run 60 wrote the hand-off views of release 1.4 again from the final database of run 56 (DEF sha256
``f43f20678dcb5184``, not rebuilt) and ran ``make views-check`` on them. It did the same for 1.3 from that run's
``build/overrun``. The views were made with ``make views`` under the 1.4 settings and ``-o`` on the final database
and GDS, in a build folder of copies, at commit ``8970946``. Each corner's views took about 12 s and each check
about 2 minutes.

On run 56's views the check failed at both corners, as it had since run 52. The model was more pessimistic than the
flat timing of the views on the hold of 36 ``smp_data`` bits, ``apb_psel`` and ``apb_penable``:

.. code-block:: text

   views: FAIL wrapper ss ports: 38 of 248 outside -6.0 to +1.0 ps of the flat timing of the views, largest -16.78 ps apb_penable apb_psel {smp_data[0]} ...
   views: FAIL wrapper ff ports: 36 of 248 outside -6.0 to +1.0 ps of the flat timing of the views, largest -8.66 ps {smp_data[0]} ...
   views-check: 8 passed, 2 failed

Cause
-----

The worst port at SS is ``smp_data[4]`` (falling). Its hold check was reported in OpenROAD with
``report_checks -path_delay min -format full_clock_expanded``, once flat on the views' netlist, SDC and SPEF as
``scripts/block_ports.tcl`` reads them, and once in the wrapper of ``scripts/check_wrapper.tcl`` with the model in
place of the block. The terms line up as follows (ps, SS). The model's ``fall_constraint`` is read at the wrapper's
slews, between the index points 20 and 40 ps of data slew and 40 and 80 ps of clock slew for 1.4, and between 20
and 40 ps of data slew and 10 and 20 ps of clock slew for 1.3.

.. list-table:: Hold of ``smp_data[4]`` at SS, flat timing of the views against the wrapper (run 56's models)
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Term
     - 1.4 flat
     - 1.4 wrapper
     - 1.3 flat
     - 1.3 wrapper
   * - Reference register's early arrival (input delay)
     - 235.533
     - 235.483
     - 246.533
     - 246.457
   * - Port net with the BUFx2 driving cell (slew)
     - 12.806 (29.6)
     - 12.376 (28.3)
     - 10.685 (25.3)
     - 10.350 (24.6)
   * - Capture clock at the block's ``clk`` pin, late (slew)
     - 22.105 (47.6)
     - 20.820 (45.3)
     - 5.159 (15.8)
     - 5.067 (16.0)
   * - ``clk`` pin to the register's ``CLK``, late (x1.05)
     - 252.006
     - in the model
     - 281.246
     - in the model
   * - Data path, block pin to ``D``, early (x0.95)
     - 146.061
     - in the model
     - 111.448
     - in the model
   * - Library hold time of the SDFHx1 (``D`` and ``CLK`` slew)
     - 5.637 (16.6, 26.6)
     - in the model
     - 5.666 (15.5, 26.3)
     - in the model
   * - Hold at the block pin (``CLK`` arrival + hold - data path)
     - 111.582
     - 129.164
     - 175.464
     - 175.185
   * - Clock uncertainty
     - 8.000
     - 8.000
     - 8.000
     - 8.000
   * - Slack
     - 106.652
     - 89.874
     - 68.594
     - 68.554

Every term agrees within 1.3 ps except the hold that the model gives at the block pin, which is 17.6 ps above the
flat figure on 1.4 and 0.3 ps below it on 1.3. The wrapper sets up the model's context as the block sees it, so the
fault lies in the model. Timed flat in OpenROAD with the driving cells off and a set input slew, ``smp_data[4]``
needs 109.06, 114.51 and 97.76 ps of hold at clock and data slews of (0, 0), (40, 20) and (40, 80) ps. Run 56's
model gives 125.24, 130.70 and 113.96 ps at the same index points, and 16.17 to 16.21 ps more at each of the 16
points compared. The offset does not depend on either slew, so it lies on the data path behind the first cell.

Timed flat in the layout tool on the same files, the same path has 90.4 ps of slack, as the model has. The two
timers agree on every stage but one, the ``AO32x1`` (``_77685_``) that the port buffer drives on both ``A2`` and
``A3``. OpenROAD gives its falling arc 47.27 ps and the layout tool 32.03 ps. In OpenROAD the flat path and the
wrapper read:

.. code-block:: text

              15.166    0.349  309.938 v _77685_/A2 (AO32x1_ASAP7_75t_R)
      2.875   37.502   47.266  357.204 v _77685_/Y (AO32x1_ASAP7_75t_R)
                        5.637  287.749   library hold time
                               106.652   slack (MET)

                      129.164  157.984   library hold time
                                89.874   slack (MET)

The layout tool counts inputs of a gate that carry one signal as switching together and shortens the early arc,
here by 16.2 ps. OpenROAD and the sign-off time each input alone, and the sign-off's hold slack on this port
(104.0 ps, with its own reference register) follows OpenROAD. All 36 ``smp_data`` bits that failed enter such a gate.
In 1.3 these bits enter an ``AO32x1`` on ``B1`` with no shared net, and the two timers agree. The APB inputs reach a
gate that takes a net and its inverse, which gave 7.1 ps on 1.4 and the 5.3 ps that *Hand-off views and their
read-back* left unexplained on 1.3. The tool notes in ``tools/README.rst`` (section Hand-off views) name the
setting.

Fix
---

``flow/views.tcl`` sources the layout tool's timer hook, named in ``tools/tools.mk``, before it writes each corner's
model, and the hook sets the joint switching off. The written SDC, the figures and their read-back keep the tool's
default, because the read-back must repeat the flow's slacks. Only the Liberty models changed. The LEF, netlist,
SPEF, SDC and figures files of both releases came out the same as run 56's, apart from the writer's header.

.. list-table:: Model against the flat timing of the views (wrapper minus flat, ps)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 56
     - Run 60
   * - 1.4 SS, ``smp_data[4]`` hold
     - -16.78 (89.87 against 106.65)
     - -0.53 (106.12 against 106.65)
   * - 1.4 FF, ``smp_data[4]`` hold
     - -8.66 (32.46 against 41.12)
     - -0.55 (40.57 against 41.12)
   * - 1.4 ports beyond 6 ps, SS and FF
     - 38 and 36 of 248
     - 0 and 0
   * - 1.4 largest gap on any port, SS and FF
     - -16.78 and -8.66
     - -1.06 and -1.04 (setup of ``det_data[54]`` and ``irq``)
   * - 1.3 SS and FF, ``apb_penable`` hold
     - -5.29 and -2.48
     - -0.09 and -0.18
   * - 1.3 largest gap on any port, SS and FF
     - -5.29 and -2.48
     - -0.83 and -0.39
   * - ``make views-check``, 1.4 and 1.3
     - 8 and 10 of 10 passed
     - 10 and 10 of 10 passed

.. code-block:: text

   views: PASS wrapper ss ports: 0 of 248 outside -6.0 to +1.0 ps of the flat timing of the views, largest -1.06 ps
   views: PASS wrapper ff ports: 0 of 248 outside -6.0 to +1.0 ps of the flat timing of the views, largest -1.04 ps
   views: PASS wrapper ss west_in hold: wrapper 70.1 ps at smp_data[52], flat 70.4 ps, sign-off 65.7 ps, difference +4.4 ps (within 10 ps)
   views-check: 10 passed, 0 failed

The tolerances of the check are unchanged. ``make views-check-bad`` on the new 1.4 views rejected all seven faults of
its bad copy.

Not run
-------

The sign-off was not run again, since the layout is run 56's and the sign-off reads no Liberty model of the block.
The views of 1.0 to 1.2 were not written again, and their models can change in the same way at the next ``make
signoff``. ``make lib-ports`` was run only into the build folder. Its figures move by up to 8.3 ps (the largest
``det_*`` hold of 1.4 at SS), so ``doc/generated/lib_ports.rst`` is out of date until it is written again. The
flow's own timing, hold repair included, still counts the joint switching, which the sign-off does not. The 1.4
sign-off passed hold with 7.0 ps all the same, so nothing was changed there.
