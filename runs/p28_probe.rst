Run p28: the histogram readout mend through both levels of both revisions
========================================================================

After a histogram clear, HIST_READS and HIST_WRITES returned the word from before the clear for three cycles,
because the readout register is loaded only by the soft read that follows the clear. 1eacdc3 returns 0 until a
soft read that started after every increment in flight has reached the register, and the bench's
hist_clear_readout check (28e3263, 92ac86d) sweeps AHB-Lite reads across the clear's end. It failed on the RTL
before 1eacdc3 in both revisions::

    ERROR CHECK hist_clear_readout: probe 0, HIST_READS read first after a pause of 21 fabric cycles from the
      answer to CTRL = 00000202, ... value taken 3 cycles after the clear's last cycle (in the first three cycles
      after the clear): 3, expected 0
    CHECK hist_clear_readout: 148 reads ... 8 in the first three cycles after it, 61 later, 8 misses

and passes on 1eacdc3 (a0: 148 reads after 74 clears, b0: 160 after 80, no miss), with both bench figures
unchanged. The RTL change adds three flops and a gate to the probe, so both probes were built again from
synthesis and both tops took the new views.

The runs were made in the main checkout at 1eacdc3 and the commits after it, whose flow changes are named below;
no other file that the flow reads changed during them. 6 threads for the probes, 8 for the tops.

Probe a0 (p28)
--------------

``make probe-final REV=a0`` from an empty results folder. Synthesis gave 28,119 cells (p27: 28,149). The global
route ended at setup -3.7 ps and hold +0.5 ps (p27: -28.8 and +2.4), and the detailed route went 14,426, 2,532,
2,064, 189, 47, 33, 25, 13, 13 and 0 in 3,010 s.

Two misses were left for the ECO stages:

- The Vt ECO took setup from -14.5 to +11.7 ps (128 swaps) and left one hold miss of -2.3 ps at FF, from
  ``u_regs.group_word_c3[141]`` QN straight into the scan input of ``u_tracker.rec_rsp_latency[12]``, with no
  cell to swap between. The Vt ECO's hold rounds now take scan flops too (c3ffc2b, ``PROBE_ECO_HOLD_FLOPS``, the
  top's rule): 228 cells, setup +10.4 ps and hold +6.1 ps, read again from the written database.
- Sign-off s49 on that database failed only its electrical check::

      fail slew/func/SS: 2 pins over; worst place4447/A 0.3868 ns (at most 0.32), _40842_/B 0.3867 ns

  net4447 runs from a BUFx2 east of the east register file to two loads west of the west file, round the south
  end of both files (its routed wire goes down to y = 38 um from pins at 72 and 88 um). The setup ECO's slew step
  then took the driver one size at a time: a BUFx5 read 305.8 ps on the old wire but 332.6 ps after its 14 nets
  were routed again (227, 172, 172, 5, 0). With up to six sizes and a target of 282 ps (c3ffc2b) it took a
  BUFx12f (284.8 ps on the old wire), and that route went 234, 172, 172, 5 and 0 as well.

.. list-table::
   :header-rows: 1

   * - figure
     - p27
     - p28
   * - setup, hold at the end of global route
     - -28.8 ps, +2.4 ps
     - -3.7 ps, +0.5 ps
   * - routed, before the Vt ECO
     - setup -32.5 ps, hold +4.4 ps
     - setup -14.5 ps, hold -2.3 ps
   * - Vt ECO
     - 242 cells
     - 228 cells, scan flops included
   * - sign-off setup, hold
     - +12.0 ps, +3.5 ps (s42)
     - +9.1 ps, +6.4 ps (s51)
   * - noc_clk late arrival at the registers, SS (views)
     - 208.1 / 259.5 / 280.8 ps
     - 228.2 / 254.2 / 275.1 ps
   * - utilization (``scripts/utilization.py``)
     - 51.77%
     - 51.38%, still over 51% (signoff/pending)

Probe b0 (b10)
--------------

``make probe-final REV=b0`` on a0's floorplan stages. The scan stitch first stopped with FLW-0911: the last two
flops of chain 1 were both behind clock gates, and the swaps at the tail moved one to the head and left the other
at the end. 14fd0d9 moves the last free flop to the end in that case; a0's chains are stitched as before. The
global route ended at setup -12.9 ps and hold -12.1 ps after the slew margin's 181 buffers, and the detailed route
went from 13,791 to 0 in 19 passes (3,076 s). The Vt ECO with scan flops gave setup +11.3 ps and hold +6.4 ps
(336 cells); before scan flops were taken, it had left -2.9 ps on a QN-to-SI path in the statistics.

Sign-off s50 then failed its clock check at TT (9 of 6,666 pins, worst 66.6 ps at
``u_histogram.g_statistics[0].sum_low[12]``, against 60 ps) and was stopped. Two faults of the tree were found:

- The leaf buffer of statistics bank 0's low half stood at the west end of its 29 registers, 36 um from the
  farthest, on M2 and M3. A BUFx24 in SLVT gave 65.8 ps, so the wire, not the driver, sets the slew.
- The tree's side step had copied bank 1's clock gate across a register file onto a leaf of the free tree, and
  the 13 registers behind the copy arrived 73.9 ps before the registers' mean at SS (the views' earliest register
  at 177.5 ps, against 219.9 ps in b9). The top's clock ECO on those views ended at a spread of 105.0 ps at SS.

The new clock step (c3ffc2b, ``eco_clock_slew.tcl``, b0 only) moves a clock buffer whose sinks read over 60 ps at
SS to the middle of its sinks, puts buffers ahead of a clock gate whose registers come over 40 ps early until
they are within 20 ps, repairs hold at 10 ps and routes only the touched nets::

    Clock gate u_histogram.g_statistics\[1\].u_gate.u_icg_copy20: 13 registers, 73.9 ps before the mean of 6666
    Clock gate u_histogram.g_statistics\[1\].u_high_gate.u_icg: 18 registers, 45.0 ps before the mean of 6666
    Clock gate u_histogram.g_statistics\[0\].u_high_gate.u_icg: 18 registers, 42.4 ps before the mean of 6666
    Clock ECO: 2 buffers moved, 6 delay buffers and 17 hold buffers added, 46 nets routed again

Its route went 244, 192, 191, 9, 3, 3 and 0. The views' register arrivals at SS then span 229.1 to 270.3 ps. A
first sign-off of this database stopped at the parasitics check: the six delay nets had been named after the
escaped gate names and had no parasitics in the SPEF. They were renamed on the routed database to the plain
names that the step now gives (``clock_delay_N``, ``clock_delay_net_N``), and the final stages ran again. A
rebuild runs the step with those names from the start; it has not been run that way.

Sign-off reads b10's hold at +0.3 ps at FF, on a scan path from ``u_histogram.g_statistics[1].maximum[23]`` into
``g_statistics[0].minimum[26]``, where the step's own timing read +10 ps. The margin is thin.

Tops
----

t35 (a0) is t34's database before the hold Vt step (``5_route_lane_vt.odb``) with the hold Vt step run again on
p28's final views (34 swaps) and p28's GDS merged. Read with p28's views before the step, t34 as it stood gave
setup +12.4 ps and hold +5.8 ps.

t36 (b0) is ``make top-final REV=b0``: a0's ``5_route_lane_vt.odb`` balanced again to b10's views by the clock
ECO, which ended at a spread of 63.6 ps at SS and 64.6 ps at FF (t33: 72.4 and 63.4) with 145 cells added and
2,735 nets routed again (8,783, 1,040, 647, 101, 49, 6, 0). Its views were those of b10's clock step at 5 ps of
hold margin; the final step at 10 ps gave the same register arrivals to 0.1 ps, and the top's GDS was merged again
with the final probe. The ECO moved b0's spine to 344.1, 280.2 and 246.4 ps at SS, TT and FF (t33: 338.0, 275.9
and 243.0), which the specification, the integration notes and the hand-off SDC writer now state; the top's own
registers stay at 573.0, 461.9 and 403.4 ps.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - run
     - level and build
     - verdict
     - setup
     - hold
     - power
   * - s49
     - ntm_probe a0, p28 before the slew step
     - SIGNOFF FAIL, 28 passed, electrical failed (net4447)
     - +10.4 ps
     - +6.1 ps
     -
   * - s50
     - ntm_probe b0, b10 before the clock step
     - stopped after 22 checks, clock pin slew failed at TT
     - +11.3 ps
     - +6.4 ps
     -
   * - s51
     - ntm_probe a0, p28
     - SIGNOFF PASS, 29 passed
     - +9.1 ps
     - +6.4 ps
     - 49.8 mW
   * - s52
     - ntm_top a0, t35
     - SIGNOFF PASS, 30 passed
     - +12.5 ps
     - +6.3 ps
     - 407.5 mW
   * - s53
     - ntm_probe b0, b10
     - SIGNOFF FAIL, 28 passed, record failed (wire length against b9's recorded figure)
     - +11.4 ps
     - +0.3 ps
     - 50.3 mW
   * - s54
     - ntm_top b0, t36
     - stopped, so that its levels check would read s55
     -
     -
     -
   * - s55
     - ntm_probe b0, b10, with ``--record``
     - SIGNOFF PASS, 28 passed
     - +11.4 ps
     - +0.3 ps
     - 50.3 mW
   * - s56
     - ntm_top b0, t36, with ``--record``
     - SIGNOFF FAIL, 28 passed, levels failed
     - +11.7 ps
     - +9.1 ps
     - 8.8 mW, without the probes

IR drop: p28 0.70% (VDD) and 0.63% (VSS), b10 0.82% (VSS) and 0.71% (VDD), t35 1.04% (VSS) and 0.95% (VDD).
The probe's mutant draws left survivors 20 (21 in b0; an interval count's bit 30) and 107 (``~count_enable``
stuck at 1 in the soft read), the a0 top's none (30 of 30, 20 of 20). s51 and s52 ran without ``--record`` and
passed the record check against s42's and s47's figures; s53's record check failed against b9's, so s55 and s56
wrote b0's figures. s56 was started together with s55 to save time. A run empties its folder at its start, so
when s56 looked for the probe's run, ``build/signoff/ntm_probe-b0`` held none: its levels check failed ("no run
of its own has judged this GDS") and its power of 8.8 mW leaves out the eight probes. Its other 28 checks passed,
mutants 30 of 30 and 20 of 20. It has to run again after a probe run; only s55's figures went to
runs/signoff.csv.

Flat timing and own checks
--------------------------

Flat timing of a0 (t35 with s52's and s51's netlists) passes at SS (setup +9.1 ps, hold +22.8 ps, skew 66.2 ps
over 55,418 register pins) and fails at FF by one path (setup +257.7 ps, skew 67.8 ps)::

    u_regs/g_rdata_input[3].rdata[19]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  437.05  435.22   -1.84 (VIOLATED)

It runs from ``u_probe_3/u_regs.cfg_rdata[19]`` through the probe's INVx1 (RVT) and output BUFx2 and the top's
``lane_head_1014`` (BUFx12f, RVT) into the top's input register: launched at 370.6 ps of clock, it arrives at 435.2
ps. The top's own timing through p28's views passes every path by 6.3 ps or more, so flat timing reads this one at
least 8 ps worse, as on t32 with p27 (-1.4 ps at the tap timestamps). The hold Vt step has no cell left to slow on
it, so the fix is a hold buffer in the top, which this pass did not make; the miss stands in signoff/pending.

Flat timing of b0 (t36 with s56's and s55's netlists) passes at SS (setup +11.4 ps, hold +15.7 ps, skew 69.8 ps
over 56,610 register pins) and at FF (setup +257.1 ps, hold +0.3 ps, skew 62.5 ps); the FF hold is b10's own
scan path in the statistics.

Own checks (``make check-...``, build/checks-a0 and build/checks-b0): the four-state reset check, SLVT share
(p28 5.1%, b10 5.7%, both tops 5.0%), channels (6.048 um), scan shift through the probes' chains (1,629 and 1,630
flops in a0, 1,666 and 1,667 in b0) and the tops' 36 chains, with no mismatch, all PASS; utilization FAIL in a0
(51.38%) and PASS in b0 (53.01%); compare_revisions PASS on the probes' LEFs and databases (893 pins) and the
tops (5,460 pins). ``make handoff`` for both revisions: every SDC reads and passes at every corner (integration
notes, "Hand-off timing"). The CI dry run of c3ffc2b passed (10 of 10).

Not run: ``make signoff`` whole from a clean checkout; b10's clock step from scratch with its final net names;
the probe's hold ECO script (``eco_hold.tcl``), which no build needs.
