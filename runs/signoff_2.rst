Second whole sign-off
=====================

The second whole sign-off ran on the layout of run 8, built from commit ``7a30054``'s RTL, constraints and flow
(the outline settings of that commit leave the layout as it was), in a clean clone of commit ``0335639``. The
clone stood outside the project's usual place, so the lock check had no locked copy to compare and printed N/A.
``signoff lock`` in the project passes. The run wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 96 (control): rtl/itic_lane.sv:147: tag_e1[6] stuck at 1 in 'valid_e1 & tag_e1.nbr_en[k]'
         note: survivor 104 (control): rtl/itic_regfile.sv:119: cmd_valid stuck at 1 as the condition of 'if (cmd_valid)'
   PASS  drc          3 of 3 items passed
         note: 24187 markers lie in 14 rules that stock blocks break too, and are not judged
   SIGNOFF PASS itic: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Between the two runs the testbench stopped judging SRAM reads and detector words before the first reset had
acted, which had failed every gate-level run from a random start. The window now clears the neighbor history on
reset, which the reset run had found. The window also holds a disabled neighbor's aligned bits at zero, so the
bit-select and carry-save logic of its tree 1 stands still in all eight lanes. Setup is repaired once on placement
estimates, which gives a placed figure of +13.8 ps before the tree (it was -112.6 ps), and 1,300 more placed cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6 (first sign-off)
     - Run 9 (second sign-off)
   * - Verdict
     - FAIL
     - PASS
   * - Setup WNS func SS (ps)
     - -9.3
     - +23.6
   * - Hold WNS func FF (ps)
     - +4.9
     - +6.4
   * - Clock-pin slew at TT (ps)
     - 82.7
     - 36.0
   * - Port registers from the mean (ps)
     - 29.1
     - 21.0
   * - Placed cells
     - 43,742
     - 44,329
   * - IR drop (%)
     - 1.34
     - 1.34
   * - Power on the workload, SRAMs included (mW)
     - 64.8
     - 64.9

Two mutants survived. Mutant 104 lets the clk side's read data follow the register after the request is taken.
The apb run has since gained a test that catches it, run after this sign-off (30 of 30 general and 19 of 20
control mutants caught). Mutant 96 keeps a disabled neighbor's tree-1 registers clocked. Those registers feed only
tree 2, which loads only for an enabled neighbor and is forced to zero at the combine stage, so the mutant changes
clock activity and nothing at a port. It stays a survivor.

Not checked by this run: the own power, scan, four-state and metrics checks, which ran separately (see the
README), and the lock, which was N/A in the clone.
