Bench checks of the clock gates and the same-cycle orders
=========================================================

Two gaps remained after run 10. Mutant 96 (``rtl/itic_lane.sv``, a disabled neighbor's tree-1 gate enable stuck
at 1) survived, because it changes only clock activity and no port shows it. The same-cycle orders of *ITIC
interface* (a COEF, CTRL or SECTOR access in the cycle of a take, and a PENDING clear in the cycle in which
PENDING is set) were specified but not tested.

Gate check
----------

A checker bound into every ``ICGx1_ASAP7_75t_L`` instance finds the 16 tree-1 gates by their instance path
(``g_lane[L].u_lane.g_neighbor[K].u_tree1_gate.u_icg``), which the hierarchical RTL, the flat netlist that the
mutant check simulates and the gate netlists all keep. It asserts that the gate of a neighbor disabled for the
segment being worked stays closed through the pass, and the bench fails when it does not find all 16 gates.
Mutant 96 applied by hand failed the assertion for lane 7, neighbor 1, in both simulators, and a copy of the RTL
with ``u_tree1_gate`` renamed failed with "found 0 times, expected once".

The sign-off's design check refuses a bench that reaches inside the design, and failed with the binds in
``tb/itic_tb.sv`` (``bench/inside: 2 places where the bench reaches inside the design``). The binds therefore
stand in ``tb/itic_bench_binds.sv``, and ``signoff/itic.toml`` runs the bench with them as an extra bench, which
counts for coverage and mutants. ``make sim`` runs every run with them. The design's own bench stays a black-box
bench and gives the same outcome checks.

Same-cycle run
--------------

``test=same_cycle`` shifts the pclk edge that starts an access to four phases against clk, and releases the event
a chosen number of clk cycles after the access starts. A STATUS read (BUSY) or an IRQ read (PENDING) is stepped
across the event until it flips, which finds from the ports the start at which the access meets the event. Each
case then runs there and one cycle to each side, and the outcome is checked at the ports and in the registers
against the interface's table. A cover bound into the register file counts the accesses whose clk-side cycle
coincides with the take or with the setting of PENDING, and the run fails when a case is never hit. In the flat
and gate views the cover is not bound, and the run says so and checks the outcomes alone.

Scratch copies of the RTL showed each check failing once: BUSY without the take term (covers and outputs), a take
that clears a SECTOR write of the same cycle (SECTOR readback and the next segment's output), a PENDING clear that
wins over the set (IRQ readback and ``irq``), and offsets moved off the event ("no COEF read in the cycle of a
take"). No case came out wrong on the design, so the RTL was not changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 21
   * - Bench runs
     - 11
     - 12
   * - Same-cycle cases hit, each
     - none tested
     - 4 times, once for each pclk phase (``make sim``)
   * - Mutant 96
     - survived
     - caught in ``test=workload,load=one`` of the bound bench
   * - Control mutants caught
     - 19 of 20
     - 20 of 20 (19 of 20 by the design's own bench alone)
   * - Line and branch coverage
     - passed (at least 90%)
     - 100% (534 of 534), 100% (209 of 209)

The twelve runs took 13.1 s of simulation together in the sign-off's bench check, against 10.3 s before. The
testbench still has a race at one pclk edge: the APB bridge samples ``apb_penable`` at the edge at
which the bench drives it, so a plain read takes 30 ns in one simulator and 35 ns in the other. The same-cycle run
calibrates its offsets in each view, so it is not affected, but the other runs were not changed.
