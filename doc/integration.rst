ITIC integration notes
======================

ITIC is one hardened block, ``itic``, placed once for each actuator. It sits between the sector buffer's DMA on
its west edge and the detector input on its east edge, with APB, the interrupt, scan, clocks and resets on its
north edge. This note lists what the chip level must provide and what it can rely on. Ports, registers and reset
behavior are specified in *ITIC interface*.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Pin
     - Requirement
     - Notes
   * - ``clk``
     - 889 ps (1.125 GHz)
     - 5 ns in scan shift. The block's insertion delay is 268 ps at SS in the release sign-off (run 10 of the table of runs), and its Liberty views carry the
       measured figure, so balance the top's tree against them.
   * - ``pclk``
     - 5 ns (200 MHz)
     - asynchronous to ``clk``, 5 ns in scan shift
   * - ``rst_n``
     - low for at least 20 ns
     - asynchronous assertion and release, synchronized inside
   * - ``presetn``
     - low for at least 20 ns
     - asynchronous assertion and release, synchronized inside

Both clocks must run while either reset is low, because the resets act synchronously inside. The resets need no
order between them. After ``rst_n`` the coefficients are 0 and SECTOR.START is 1, so firmware must seed the
coefficients again, and the DMA must restart with the first word of a segment.

``irq`` is a level from a flop in the clk domain. Synchronize it if your interrupt controller runs on another
clock.


Port budgets
------------

The budgets in *ITIC interface*, section Ports, count from the mean clock arrival at the block's registers. Each
register on a port path lies within 30 ps of that mean. The block's timing assumes a ``BUFx2_ASAP7_75t_R`` driving
each input and 4 fF on each output.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Interface
     - Budget
     - Assumption at the top
   * - ``det_*``
     - 578 ps each way
     - The detector sits across the die and shares its input with the live read path, so the top has no retiming
       flop. The 578 ps cover the wire across the die and the detector's input selection and setup. Inside, the
       block keeps about 200 ps for ``det_ready``, which stalls the whole output stage in the same cycle.
   * - ``smp_*``, ``nbr_*``
     - 400 ps each way
     - The sector buffer's DMA is adjacent to the west edge.
   * - ``apb_*``
     - 2.5 ns each way
     - pclk domain, north edge
   * - ``irq``
     - 445 ps out
     - north edge

If the detector moves, or a retiming flop is added at the top, the output latency grows by one cycle for each flop
and the retry sequencer must count it.


Latency and throughput
----------------------

The channel's retry sequencer counts on at most 8 cycles from a final pass's first SRAM read to its first cleaned
word at ``det_*``, without backpressure. The block gives 5 cycles by design, and the testbench's ``latency_cycles``
measured 5 in the release sign-off, on the RTL and on the routed netlist. The block returns eight samples a cycle, and a pass takes at most 560
cycles per segment.


Power
-----

The block's supply pins are its M8 and M9 straps, and the top's grid connects to them there. The block routes
signals on M1 to M7 only. M8 and M9 over the block carry the top's power and no signal.

The static IR-drop analysis assumes 4 mW for each 256x64 SRAM and 2 mW for each 256x32 SRAM at full rate, 20 mW for
the six. The figure is applied to every instance, although a cycle reads one sample SRAM and writes one more, so
it is pessimistic. The SRAM views are abstract and typical only, so the figure is an estimate.

The block's sign-off holds its own drop to 3% of the supply on each rail, fed at its M9 pins, and measured 1.34% in
the release sign-off. The top's drop
to those pins adds to it. When you share out the chip's IR-drop budget between the levels, take the block's
measured drop from its sign-off report and keep the top's share below the remainder.


Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Where it is built
   * - GDS
     - ``build/final/itic.gds`` (``make final``)
   * - Scan-inserted netlist
     - ``build/final/itic.v`` (``make final``)
   * - LEF
     - ``build/views/itic.lef`` (``make views``)
   * - SS and FF Liberty
     - ``build/views/itic_ss.lib``, ``build/views/itic_ff.lib`` (``make views``)
   * - SPEF
     - ``build/views/itic_ss.spef``, ``build/views/itic_ff.spef`` (``make views``)
   * - SDC
     - ``constraints/itic_func.sdc`` (functional) and ``constraints/itic_shift.sdc`` (scan shift), and
       ``build/views/itic.sdc`` as written with the views

The Liberty views are written one corner at a time, from constraints without the driving-cell lines, so each view
carries its own corner's clock to output. Figures that rest on the SRAM models are estimates. The block is not
signed off until its sign-off run passes, and the README states the current status.


Scan
----

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Hookup
   * - 0 to 14
     - ``clk``
     - ``scan_in[i]`` to ``scan_out[i]``, 366 or 367 flops each
   * - 15
     - ``pclk``
     - ``scan_in[15]`` to ``scan_out[15]``, 69 flops

In shift mode hold ``scan_en`` at 1 and run both clocks at 5 ns. ``scan_en`` also opens all clock gates through
its test enable. Hold it at 0 in functional mode. The chains use SDFH flops, which invert, so a chain of odd length
returns the complement of the bits shifted in. No chain mixes clocks. If you join chains of different clocks at the
top, put a lockup latch between them. The chain lengths of the final netlist are reported by the scan shift
simulation.
