Input handshake mend
====================

Release 1.6 shut out a sender that drops valid between offers. Each ready flop counted every cycle with ready at
1 as a transfer, so at the last word of a slot it turned ready off for a cycle, and on again when the word had not
come. A sender whose offers fell on the cycles with ready at 0 never had that word taken. With the neighbor words
offered in every other cycle after CTRL = 0x00000C31, word 255 was never taken, slot 0 was never loaded, and the
block stayed stuck.

Runs H1 to H3 lay out release 1.7: the 1.3 sources with ``eco/handshake.patch``, synthesized and laid out with the
scripts, outline and pins of 1.6 (``make handshake-final handshake-views``), then signed off with
``signoff/itic_handshake.toml`` under the 1.6 limits. Timing is at SS, 0.63 V, 100 C with 5% OCV, and the clock
figures are those of the own clock check on the extracted parasitics.

Mend and test
-------------

Each ready flop now counts only the word taken in its cycle (valid and ready). The ready of a slot's last word
falls for one cycle once that word is taken, and stays at 1 while the sender withholds it. The compare of the word
count does not wait for the transfer, which only gates it, so each valid port passes a few gates before its
ready flop. The other readies of the block were read for the same fault: ``apb_pready`` follows the bridge's
state, and the output queue loads, counts and returns credits on ``det_valid`` and ``det_ready`` both at 1, so
neither counts a transfer that was not seen.

``test=pacing`` offers one input's words in every other cycle and drops valid after each offer, taken or not,
with the other input at full rate, for each input in both phases. On the 1.3 RTL it hung at the first case:

.. code-block:: text

   [188839] pacing: sample words in cycles of parity 0
   [400000000] ERROR watchdog: run still going after 400 us
   [400000000] state: 512 words and 1 segments expected, samples at 0.511, neighbors at 1.255, 2 segments made

With the sample side mended alone, it hung at the first neighbor case, so each input's fault is caught on its
own. On the mended RTL all 12 segments came back bit-exact, and the 14 other runs of the bench passed with a pass
length of 532 cycles and a latency of 5 cycles, as before. The sign-off's planted faults put the old ready back
into each input in turn, and the pacing run failed on both.

Runs
----

H1
~~

H1 is the 1.6 flow on the mended netlist. Global routing ended with no overflow after four extra iterations (the
first routes left 5,985 tracks over on 2,232 edges), and the tightest area was 94% at x 82.1, y 53.6 um, in the
lanes.

* Sign-off: 29 checks passed, setup +22.8 ps (``det_ready`` into the output stage), hold +7.5 ps at FF,
  standard-cell power 21.771 mW. The faults check failed, because its entries named the pacing run without the
  ``run/`` prefix of the bench's items: both planted faults had made the run fail, and the check found no item of
  that name that went from pass to fail.
* The own clock check failed at SS: 72.6 ps of clock-pin slew at ``u_fill_gate.u_icg/CLK`` against 60 ps. The
  tree builder had hung the fill gate alone on a BUFx2 leaf at x 76.1 um, 62 um from the gate at x 22.0 um in
  the capture channel. In 1.6 the same gate had a BUFx12 beside it. The placement estimate after the tree already
  gave 80.0 ps at that pin.

H2
~~

H2 adds a step to the clock tree stage: each clock buffer that drives a flop or gate clock pin over 54 ps at SS on
placement estimates takes the next size up (``clock_slew_target`` in ``flow/handshake_settings.tcl``). Six leaf
buffers grew, the fill gate's from BUFx2 to BUFx4. Global routing ended with no overflow, tightest 92%.

* Sign-off: SIGNOFF PASS, 30 checks, but setup came out at +4.9 ps on ``det_ready`` into ``det_data[37]``,
  against the +5 ps that the specification asks. The flow's post-route stage had timed the same path at +4.6 ps
  and left it, since it repaired only negative slack. The own checks were not run on H2.

.. code-block:: text

   0.5780    0.8391 v input external delay
   ...
   0.0312    0.9594 ^ rebuffer3142/Y (INVx6_ASAP7_75t_SL)        42 loads, 61 ps slew
   ...
   0.0404    1.0615 v _78685_/Y (OR5x1_ASAP7_75t_SL)
                    1.0664   data required time
                    0.0049   slack (MET)

H3
~~

H3 gives the post-route stage a setup margin of 8 ps (``eco_setup_margin``): a layout whose worst setup slack is
under it goes to the repair, which sizes and then buffers the paths up to the margin. With a margin of 0 the stage
acts as before, so the 1.6 layout built beside it keeps its checksums. The flow's slack has come out at or below
the sign-off's on H1, H2 and K3, so 8 ps at the flow is expected to give the +5 ps at sign-off.

* The stage resized 32 cells for slew and 3 on the ``det_ready`` paths, and added 394 hold buffers to its hold
  margin of 5 ps. The flow's setup at SS went from +4.7 ps to +9.1 ps.
* Sign-off with ``--record``: SIGNOFF PASS, 30 checks passed, setup +12.7 ps (``det_ready`` into
  ``det_data[14]``), hold +7.8 ps at FF (a scan hop in the output queue), standard-cell power 21.709 mW.
* Own checks: 5 of 5, views included. Clock-pin slew 56.4 ps at SS, at a flop behind a lane's clock gate, whose
  gate the sizing leaves alone; mean ``clk`` insertion 226.3 ps (207.9 to 242.5 ps); port register skew 19.3 ps;
  full load 19.507 mW at TT. The worst input path is ``nbr_valid`` into ``u_fill.nbr_ready``, 83.8 ps at SS.
* The final DEF hashes to ``956d609f8d507fd9`` and the GDS to ``31d4cc3d37b0b522``, and a build whose stamps also
  read the sourced 1.6 and 1.4 settings repeated both.

H3 is the release layout, which run 68 rebuilt from a clean checkout.

Run 68
~~~~~~

Run 68 is ``make signoff`` on a clean checkout of ``33fc1b0``, 26 minutes, exit status 0. It built the 1.6 and
1.7 layouts side by side, with the checksums of runs 67 and H3, signed off 1.7 under the release bars and ran its
own checks, and wrote the Liberty port table against 1.6. Its figures equal those of H3. At the release bars the
extra bench counts for no bar, so the control mutants read 19 of 20: the survivor is a stuck tree-1 gate enable,
which the bound checker of the extra bench catches and no port shows.

.. code-block:: text

   SIGNOFF PASS itic-handshake: 31 passed; not applicable: antenna, rebuilt, levels
   signoff: handshake passed
   signoff: comparisons passed

The final DEFs of 1.6 and 1.7 in run 68 have the same ``PINS`` section and the same M8 and M9 straps (sha256 of
each section compared). CI on a clean clone of the same commit, beside run 68, passed 14 of 14 steps in 16
minutes.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - 1.6 (run 67)
     - H1
     - H2
     - H3
   * - Setup at SS, functional (sign-off)
     - +12.18 ps
     - +22.84 ps
     - +4.89 ps
     - +12.68 ps
   * - Hold at FF (sign-off)
     - +6.50 ps
     - +7.45 ps
     - +7.85 ps
     - +7.85 ps
   * - Standard-cell power (sign-off, goal 22.53 mW)
     - 21.789 mW
     - 21.771 mW
     - 21.709 mW
     - 21.709 mW
   * - Largest clock pin slew at SS (own, limit 60 ps)
     - 58.3 ps
     - 72.6 ps
     - not run
     - 56.4 ps
   * - Mean ``clk`` insertion at SS (own, limit 231.5 ps)
     - 223.6 ps
     - 226.9 ps
     - not run
     - 226.3 ps
   * - Full load at TT (own, limit 20.09 mW)
     - 19.392 mW
     - 19.550 mW
     - not run
     - 19.507 mW
   * - Synthesized cells, placed cells
     - 38,553, 43,895
     - 38,661, 44,630
     - 38,661, 44,466
     - 38,661, 44,466
   * - Global routing overflow, tightest area
     - 0, 93%
     - 0, 94%
     - 0, 92%
     - 0, 92%
