Workload power and its activity
===============================

The own power check runs the testbench's workload on the routed netlist for each of the three workloads, reads
the activity of the window into the timer with extracted parasitics at TT, and compares standard-cell power.

The first run, on the routed layout of run 5, gave a one-neighbor pass at 58.0% of full load and idle at 4.6%,
but failed because only 81.9% of the pins had activity, against 95%:

.. code-block:: text

   power: full activity covers 51703 of 51703 nets (100.0%), 162206 pins
   power: full activity read for 133148 pins, 81.9% of all
   power: FAIL full activity annotates 81.9% of the pins, at least 95% needed

Every net had activity. The pin activity file that the script writes escaped each dot of a flat instance name,
and the timer's reader keeps an escaped dot as part of the name, so 5,739 instances went unread: every flop and
clock gate (their names carry the RTL's dotted hierarchy) and every port. The script now escapes only brackets,
writes the ports, and fails when fewer pins are read back than it wrote.

The second run, on the layout of run 8, also had the window's isolation of a disabled neighbor. Its tree-1
registers were already gated, but their bit-select and carry-save logic still followed the window.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5 layout, first script
     - Run 8 layout, fixed script
   * - Pins with activity
     - 81.9%
     - 100.0% (166,133 of 166,138)
   * - Full load, standard cells (mW)
     - 22.479
     - 22.682
   * - One neighbor
     - 13.042 mW, 58.0%
     - 12.793 mW, 56.4%
   * - Idle
     - 1.032 mW, 4.6%
     - 1.093 mW, 4.8%
   * - Flops behind clock gates
     - 94.2%
     - 94.2%

The script fix alone moved full load on the old layout from 22.479 to 22.459 mW, because the timer had already
carried activity from drivers to the unread pins. Most of the drop in the one-neighbor ratio therefore comes from
the isolation, though the two changes were not measured apart. Glitches are not counted, since the activity comes
from a simulation without delays, and the SRAM power is the same in all workloads and left out of the ratios.
