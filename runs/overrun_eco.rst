OVERRUN ECO
===========

Release 1.3 adds OVERRUN, bit 2 of IRQ, to the routed 1.2 block as a metal-only change (``make overrun-final``).
``flow/overrun_eco.tcl`` finds the nets of the change by query on the 1.2 final database, takes nine of the 1.2
spares, frees only the inputs that it uses from their tie nets, joins the pins and routes only the touched nets,
with the fill in place. The flow's post-route ECO stage then times the result in both modes at SS and FF, with
``ECO_METAL_ONLY`` set, so that it stops where a repair would change a cell. Runs 32 to 35 decided the layout, each
in a working copy whose 1.0, 1.1 and 1.2 stages were those of run 31 (DEF checksums 58b81f8f98b1116b,
2ddb4dc2374fd6dd and 2d7ed7abdb8aa5a2).

The script found these nets:

.. code-block:: text

   overrun: seg_done is _08310_
   overrun: pending is _47098_
   overrun: rst_n is net2193
   overrun: rst is net2173
   overrun: write_irq_n is _47097_
   overrun: write_n is _05527_
   overrun: valid_n is _06205_
   overrun: select_irq_n is _06844_
   overrun: valid is net3576
   overrun: wdata2_n is _00575_
   overrun: leaf is clknet_leaf_18_clk

Run 32: the IRQ term ORed at the read data's D pin
--------------------------------------------------

The first mapping ORed ``IRQ read & overrun`` into the D pin of ``resp_rdata[2]`` with an AOI22 and an inverter.
The spares came from clusters 35, 28 and 30, the flop joined chain 3 between ``ctrl_nbr_en[0]`` and
``ctrl_nbr_en[1]``, and the router left no violation after three passes. The ECO stage then stopped on one setup
endpoint at SS, in both modes:

.. code-block:: text

   eco: before, func ss: setup WNS -15.7 ps, TNS -15.7 ps, hold WNS 25.8 ps, TNS 0.0 ps
   eco: FAIL the metal-only change leaves violations, and a repair would change cells

The path is the APB read, from a held address register on ``pclk`` to the read data register, bounded by a maximum
delay of one clk period. Before the ECO it reached ``clip_eco_212``, the AO21 of release 1.1, at 804 ps, and the
two spares added 69 ps:

.. code-block:: text

   56.49  804.00 ^ clip_eco_212/Y (AO21x1_ASAP7_75t_R)
   33.82  837.82 v spare_c30_aoi22_1/Y (AOI22x1_ASAP7_75t_L)
   34.80  872.62 ^ spare_c30_inv_x1_1/Y (INVx1_ASAP7_75t_L)
    1.15  873.76 ^ u_regfile.resp_rdata[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
          -15.74   slack (VIOLATED)

The AO21's OR input carries this late path, and its AND term is the CLIP read of count bit 2, whose decode is
ready early. The IRQ term now joins the AND term: the AOI22 takes the two AND inputs and the IRQ read, and its
inverter drives both AND inputs of the AO21, whose OR input keeps its wire. Bit 2 of the read data is the same
function, as the sign-off's equivalence later showed.

Run 33: the IRQ term in the AND term
------------------------------------

The same spares were taken, and the ECO stage found nothing to repair and copied the routed database through:

.. code-block:: text

   eco: before, func ss: setup WNS 9.1 ps, TNS 0.0 ps, hold WNS 25.8 ps, TNS 0.0 ps
   eco: before, func ff: setup WNS 123.0 ps, TNS 0.0 ps, hold WNS 7.8 ps, TNS 0.0 ps
   eco: before, shift ss: setup WNS 64.8 ps, TNS 0.0 ps, hold WNS 25.8 ps, TNS 0.0 ps
   eco: before, shift ff: setup WNS 445.9 ps, TNS 0.0 ps, hold WNS 7.8 ps, TNS 0.0 ps
   eco: before: 0 setup and 0 hold endpoints fail, 0 slew and 0 capacitance violations

The fill stage placed no filler, and the DEF holds the 108,760 components of 1.2. A sign-off of the layout, logic,
timing and deck groups passed all but the frozen check, which names the spare flop that joined the tree:

.. code-block:: text

   FAIL  frozen       6 of 7 items passed, 227 s
           fail clock_tree: 1 changes: spare_c35_sdfh_1 (was on spare_c35_tielo_1.L, is on clkbuf_leaf_18_clk.Y)
   PASS  equiv        6 of 6 items passed, 231 s

The configuration now excepts that flop with this line. The figures gave 0 cells added, removed, moved or resized
and 27 nets rerouted, which the goal takes as its bound. ``make overrun-rerouted`` lists them: the 9 new nets, and
18 nets whose pins changed (the 10 nets that the change reads, the clock leaf, the scan enable net ``net255``, the
scan link ``_04682_``, and the five tie nets that lost pins). No net with the same pins was routed again, so the
router took up no neighbor and no clock net other than ``clknet_leaf_18_clk``.

Runs 34 and 35: whole sign-off
------------------------------

The whole sign-off of ``itic-overrun`` (run 34) passed every check but the record, for which ``runs/signoff.csv``
had no row yet. Run 35 repeated it with ``--record``, which wrote the rows.
