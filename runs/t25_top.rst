Runs p24 to t26: both probes signed off again on a new build machine, and t25's routed top read to its causes
=============================================================================================================

The build machine was new again, with no build folder. Every run below is from a clean checkout at the fixed thread
counts (probes 6, top 8), on this machine.

The probes: p24, b8, s29 and s30
--------------------------------

- p24: ``make probe-final REV=a0`` and the views from b7204b8, 75 minutes. The Vt ECO took setup from -14.4 to
  +10.6 ps; p22's and p23's figures.
- b8: ``make probe-final REV=b0`` and the views, started on p24's floorplan, 83 minutes: setup +11.3 ps and hold
  +0.5 ps after the Vt ECO, b6's and b7's figures.
- s29: ``signoff run signoff/ntm_probe.toml -D rev=a0 -j 4``::

      SIGNOFF PASS ntm_probe-a0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      figures: ... synth_cells=27943 die_area_um2=16922 ... power_mw=49.801 ... setup_slack_ns=0.010602 hold_slack_ns=0.004365

- s30: ``signoff run signoff/ntm_probe_b0.toml -j 4`` from the patched copy (``make b0-src``)::

      SIGNOFF PASS ntm_probe-b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
      figures: ... synth_cells=29464 ... power_mw=50.275 ... setup_slack_ns=0.011301 hold_slack_ns=0.000484

  Its lock check is not applicable only because the patched copy has no locked limits beside it; a0's run (s29)
  compares the same limits files.
- ``make probe-handoff`` for both revisions wrote every view. The a0 figures equal those in the integration notes;
  b0's drain outputs miss hold against a top register at the stated arrival by 9.9 ps at FF (a0: 23.2 ps), as the
  notes explain for a0.
- ``scripts/compare_revisions.py`` on p24's and b8's LEFs and routed databases::

      compare_revisions: PASS, outline and 893 pins (1237 shapes) identical

These probe runs are from b7204b8. addfa32 changes ``ntm_reset_sync.sv``, which the probe's bench reads, so both
probes were signed off again at d2e24ac: s32 (a0) and s33 (b0) end ``SIGNOFF PASS`` with 29 checks each and the same
figures, the bench's flit figures included (2 and 1).

t25
---

``make top-final REV=a0`` from b7204b8 on p24's views, 8 threads. Synthesis to placement gave t24's figures (20,325
cells, north band 3,784 cells and 886.0 um2); the tree took 36 minutes; global route, no overflow, setup +0.3 ps and
hold +5.0 ps after its repair.

The congestion map after global route stopped at its first line::

    [ERROR GUI-0070] can't read "::env(NTM_CHANNEL)": no such variable

fastroute.tcl reads the strip's plan since 4dd9f8c, and the map's session did not have the flow configuration's
widths. The GUI does not end on an error, so the flow waited 37 minutes before it was stopped. fd9c6ed passes the
widths and ends the session on any error; the map was then written (``t25_congestion.png``, 1 minute) and the route
went on from the saved global route.

Detailed route, 22 minutes, violations after each pass::

    14,958   3,497   2,517   189

The clock ECO::

    worst slack max -137.0      (extracted, before the ECO)
    worst slack min -0.5
    [INFO FLW-0970] Routed, slow: probe registers 587.4 to 661.1 ps, top registers 647.6 to 684.8 ps, spread 97.5 ps
    [INFO FLW-0970] Routed, fast: probe registers 387.4 to 451.9 ps, top registers 449.3 to 490.6 ps, spread 103.1 ps
    [INFO FLW-0974] 17 delay buffers in front of the probes and the class roots, shift 2, predicted spread 87.8 ps
    [INFO FLW-0970] Balanced, slow: probe registers 625.4 to 705.2 ps, top registers 647.1 to 684.8 ps, spread 79.8 ps
    [INFO FLW-0970] Balanced, fast: probe registers 410.0 to 475.6 ps, top registers 446.0 to 490.6 ps, spread 80.6 ps
    [INFO FLW-0905] Before repair: 667 pins over the slew limit, 0 over the capacitance limit
    [INFO FLW-0905] After repair: 667 pins over the slew limit, 0 over the capacitance limit
    final |       0 |     138 |        0 |      3 |     7 |    +0.0% | -114.872 | ... | u_stage_7.ts_count\[35\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 4487 hold buffers.
    [INFO FLW-0975] Clock ECO: 4508 cells added, 44 resized, 19873 nets routed again (10842 of them for the cells beside the new and resized ones)

Its detailed route went 15,805, 1,821, 1,246, 92, 15, 14, 14 and **0** violations. The flow's final report read setup
-103.7 ps at SS and 591 pins over the slew limit.

The sign-off command's timing group on t25 (``signoff run signoff/ntm_top.toml -D rev=a0 --only timing``, no
sign-off run)::

    PASS  parasitics   3 of 3 items passed
    OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 591 pins over; worst lane_buf_5_1525/A 0.6499 ns (at most 0.32)
    OPEN  slack        29 of 30 items passed
          fail setup/func/SS: -0.10368 ns (at least 0), u_timestamp.count[35]$_SDFF_PN0_/QN to u_stage_7.ts_count[35]$_DFF_P_/D; 34 of 12493 endpoints miss
    PASS  corners      11 of 11 items passed

Hold passes at every corner and mode. The 592 slew lines at SS are 289 lane repeater inputs, 244 scan enable and 35
D pins of the broadcast stage registers, and 24 others.

Causes, read on the routed database and the extracted timing
-------------------------------------------------------------

1. **The top's reset register stood above u_probe_6.** The top's noc logic takes its reset from one register behind
   the synchronizer, and each broadcast stage has its own register of the same input (DR-19). The stages carry the
   keep attribute; the top's register did not, and synthesis merged it into ``u_stage_6.rst_n``, which the flow then
   placed in the north band above u_probe_6's pins. Its output reached u_regs, u_cdc and the arbiter 500 um away
   through eleven repair buffers (-89.7 ps at SS into ``u_regs/g_rdata_input[0].u_gate.u_icg`` before the ECO).
   The synthesized netlist had no ``u_reset_sync.noc_reset_n`` register.
2. **The broadcast lanes ran along the north band on M2.** Their repeaters stand at the north band's height, at the
   channels, and the global router took the band's M2 and M4: ``lane_timestamp[35]_6`` and ``_7`` had 115 um of M2
   each and no M6, at 157 and 246 ps a segment (about 60 ps on M6). The 288 lane repeaters over the slew limit sit
   on 224 broadcast (timestamp and configuration) lane nets, 203 of them with more than 60 um on M2 to M5 (median
   189 um), and 64 drain lane nets, 37 of them with more than 60 um there, such as ``lane_drain_count[5]_2`` with
   183 um of M2 at y 3 um in the south band, where M2 and M4 keep a tenth of their capacity.
3. **The stage registers' scan enable.** 244 SE pins at up to 486 ps, on nets of 27 to 48 loads over 65 to 115 um
   of the band behind one BUFx16f repair buffer each. The ECO's repair_design has no wire estimate of its own on a
   routed database (EST-0027: it falls back to the wire load model), so it found 30 nets where the ECO's own
   extracted timing counted 667 pins.

Global routes of t25's saved global route database in a session of their own (the flow's settings, routed again,
estimated parasitics, SS)::

    the flow's settings                                worst setup -63.9 ps, lane_timestamp[35] at 141 to 201 ps a segment
    M2 and M4 in the north band at 0.5                 the router's capacities came out wrong (M2 143,074,721)
    M2 and M4 in the north band at 0.8                 worst setup +2.1 ps, 83 to 97 ps a segment, no overflow, 284 slew pins
    the same, and the south band at 0.95               worst setup +5.3 ps, 316 slew pins
    the same, and the south band at 1.0                worst setup -2.9 ps, 317 slew pins

Flat timing of t25
------------------

``make check-flat-timing CHECK_SIGNOFF_TOP=build/signoff/t25-timing`` (t25's sign-off netlist and parasitics from the
timing group above, with the probe's from s32)::

    noc_clk part top: 3249 register pins at 648.2 to 684.7 ps
    noc_clk part u_probe_1: 6518 register pins at 579.9 to 646.7 ps
    noc_clk part u_probe_0: 6518 register pins at 591.8 to 658.6 ps
    corner slow: setup -103.7 ps, hold 11.1 ps
    noc_clk at 55393 register pins: 579.9 ps at u_probe_3/u_histogram.readout[46]$_SDFF_PN0_/CLK to 684.7 ps at u_regs/trace_base[13]$_SDFFE_PN0P_/CLK, skew 104.8 ps
    unstaged nets (DR-19.1): trig_freeze setup 173.4 ps, trig_freeze hold 289.1 ps, drain_grant setup 48.2 ps, drain_grant hold 258.1 ps, trig_event setup 136.2 ps, trig_event hold 142.8 ps
    corner fast: setup 78.7 ps, hold -15.6 ps
    noc_clk at 55393 register pins: 392.4 ps at u_probe_1/u_histogram.readout[46]$_SDFF_PN0_/CLK to 490.5 ps at u_regs/trace_base[13]$_SDFFE_PN0P_/CLK, skew 98.1 ps

The skew came down from t21's 133.3 ps at SS to 104.8 ps, and the top's registers stand where the ECO had them
(648.2 to 684.7 ps against 647.1 to 684.8), but every probe's registers stand 44 ps earlier than the ECO's model
(579.9 to 658.6 ps against 625.4 to 705.2). The probe's clock pins do carry the ECO's two delay buffers (flat
arrival 365.4 ps at u_probe_3's pin); the probe's own clock tree is shorter in flat timing than in its view. Timed
alone with its SDC, the probe puts ``u_histogram.readout[46]`` at 258.3 ps, as its view says, and at 203.7 ps with
the SDC's driving cell on noc_clk removed: ``set_input_transition 0`` in ``views.tcl`` had left the BUFx2 driving
cell that the probe's SDC sets on every input, so the view counted a BUFx2 driving the probe's clock net, which in
the strip the top's own buffer drives. 752f87d writes the views from the SDC without the clock ports' driving cells:
the probe's late register arrival at SS went from 258.3 to 325.1 ps to 203.7 to 269.9 ps, and at FF from 145.1 to
203.3 ps to 124.4 to 182.1 ps. The Liberty views were written again with it (p24's and b8's databases, unchanged).
The ideal edge at the pin still leaves the probe 10.8 ps earlier in its view than in flat timing behind a BUFx4f.

What t26 changes
----------------

- addfa32: the keep attribute on the top's reset register (``ntm_reset_sync.sv``; logic unchanged), so that it
  stays in the top region; M2 and M4 in the north band over the probes at 0.8 at global route. The south band
  stays at 0.9, which the trials above did not better.
- 84485df and d2e24ac: the clock ECO splits each stage register scan enable net of more than 12 loads into groups
  of at most 12, in x order, each behind a BUFx4f at the group's centre. On t25's routed database (a scratch run of
  the ECO, 4 threads) it split 16 nets with 70 buffers, and the ECO's count went from 667 to 354 pins; its detailed
  route ended its eight iterations at 7 violations (86, 49, 8, 7 and 7 in the last five: metal spacing at the
  probes' edges on lane nets, one short to VDD in the arbiter). b428167 bounds the ECO's route at twelve.
- 752f87d: the probe views without the clock port's driving cell, written again for both revisions before t26's
  clock ECO, which balances and repairs on them; t26's synthesis to detailed route used the views before it.

t26
---

t26 ran from a clean worktree of addfa32 (``make top-final REV=a0``, 8 threads) on p24's views as written by
b7204b8, to detailed route; its clock ECO ran later on the views of 752f87d (see below).

- Placement: 20,280 cells (north band 3,755 cells and 879.9 um2). The netlist keeps ``u_reset_sync.noc_reset_n``
  as a register of its own.
- Global route, no overflow (M2 31.3%, M6 28.3%), 759 and 764 M6 guides across the top region's west and east
  edges (54% of the free tracks over the probes, against 48% in t25)::

      worst slack max 10.9       (before the repair at global route; t25 -137.4)
      worst slack min -14.5
      worst slack max 10.9       (after it)
      worst slack min 5.1

  Its congestion map is ``t26_congestion.png``.
- Detailed route, 22 minutes: 17,193, 3,266, 2,656 and 198 violations after the four passes.

The probe's views were written again (752f87d) while t26 routed, and its clock ECO reads them::

    worst slack max -24.8      (extracted, before the ECO; t25 -137.0)
    worst slack min -26.8
    [INFO FLW-0970] Routed, slow: probe registers 516.3 to 596.5 ps, top registers 640.6 to 673.3 ps, spread 157.0 ps
    [INFO FLW-0970] Routed, fast: probe registers 353.9 to 424.4 ps, top registers 438.6 to 475.4 ps, spread 121.5 ps
    [INFO FLW-0974] 34 delay buffers in front of the probes and the class roots, shift 4, predicted spread 85.0 ps
    [INFO FLW-0970] Balanced, slow: probe registers 584.9 to 662.4 ps, top registers 634.7 to 673.3 ps, spread 88.4 ps
    [INFO FLW-0970] Balanced, fast: probe registers 395.5 to 463.6 ps, top registers 435.0 to 475.4 ps, spread 80.0 ps
    [INFO FLW-0905] Before repair: 262 pins over the slew limit, 0 over the capacitance limit
    [INFO FLW-0906] 16 scan enable nets of the stage registers split, 70 buffers of at most 12 loads
    [INFO FLW-0905] After the scan enable split: 138 pins over the slew limit, 0 over the capacitance limit
    final | ... |    1.661 | ... | u_stage_7.cfg_wdata\[2\]$_DFF_P_/D      (setup repair)

With the corrected views the probes' drain words reach the top's input registers 55 ps earlier than before, so
hold started at -26.8 ps. The hold repair (margin 14 ps) found 1,947 endpoints and stopped after 1,043 buffers::

    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'hold6058/Y'.

a fault of the resizer's hold repair that its maintainers have open in a similar form (OpenROAD issue 10213, "hold
repair crashes ... InsertBufferBeforeLoads"). b2a0625 runs the repair again after it; run again, it stopped on the
same buffer each time (worst hold slack +2.4 ps after the first attempt and +12.1 ps after the second), and
6f025ef keeps the repair when its third attempt stops too and the worst hold slack is at least half the
margin.

After the ECO's first stop, ``make top-final`` was started again in t26's worktree and rebuilt synthesis and the
first floorplan step from the new probe Liberty view before it was stopped; the later stages' databases were not
touched, and the ECO and the final stages ran by their own commands on t26's routed database.

The ECO then added 1,163 cells (34 delay buffers, shift 4, and the 70 scan enable buffers among them) and routed
8,520 nets again. Its detailed route stopped in its third iteration on DRT-1231 (``u_arbiter/last_grant[5]``'s scan
input had no access point), routed that net again and started over; that second route went 13,610, 2,837, 2,276,
1,613, 1,536, 1,531, 1,515, 1,515, 1,506, 1,504 and 1,457 violations and did not converge, where t25's ECO route
(without the split, the new views and twice the delay buffers) ended at 0. Of the 1,455 markers in its report,
1,168 lie in the top region below the north band (x 728 to 778 um; 505 shorts, 317 end-of-line keep-outs, 277
metal spacing, mostly M2 and M3, among them shorts of arbiter nets to VSS), 187 east of it and 91 in the north
band. The corrected views made the probes' drain words reach the top's input registers earlier, and the ECO's hold
repair put its 1,043 buffers there, in the top region, after detailed routing. The next top is built whole on the
corrected views, so that the repair at global route places those buffers before the detailed route.

The sign-off command's timing group on t26 (``--only timing``, no sign-off run; the route with its 1,457
violations)::

    PASS  parasitics   3 of 3 items passed
    OPEN  slack        29 of 30 items passed
          fail setup/func/SS: -0.010592 ns (at least 0), u_regs/cfg_wdata[2]$_DFFE_PP_/QN to u_stage_7.cfg_wdata[2]$_DFF_P_/D; 2 of 12495 endpoints miss
    OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 120 pins over; worst lane_edge_west_136/A 0.5969 ns (at most 0.32)
    PASS  corners      11 of 11 items passed

Setup -10.6 ps at SS on 2 endpoints (t25: -103.7 ps on 34), hold met at every corner, 120 slew pins at SS (t25:
591), worst at a lane's edge repeater.

Flat timing of t26 (``make check-flat-timing CHECK_SIGNOFF_TOP=build/signoff/t26-timing``, s32's probe netlist)::

    corner slow: setup -10.6 ps, hold -20.8 ps
    noc_clk at 55394 register pins: 593.4 ps at u_probe_2/u_histogram.readout[46]$_SDFF_PN0_/CLK to 674.7 ps at u_arbiter/odd_word[24]$_DFF_P_/CLK, skew 81.4 ps
    unstaged nets (DR-19.1): trig_freeze setup 135.7 ps, trig_freeze hold 271.6 ps, drain_grant setup 150.1 ps, drain_grant hold 197.6 ps, trig_event setup 96.2 ps, trig_event hold 138.2 ps
    corner fast: setup 177.4 ps, hold -25.4 ps
    noc_clk at 55394 register pins: 398.4 ps at u_probe_2/u_histogram.readout[46]$_SDFF_PN0_/CLK to 476.3 ps at u_regs/cfg_valid[6]$_SDFF_PN0_/CLK, skew 77.9 ps

The noc_clk skew across the hierarchy is within the 100 ps target at both corners for the first time (81.4 and
77.9 ps; t25 104.8 and 98.1), with the ECO balancing on the corrected views. Flat timing still fails: setup -10.6 ps
at SS (the endpoint above) and hold -20.8 ps at SS and -25.4 ps at FF at the probes' tap capture registers
(``u_probe_6/u_tap.req_hdr[27]``), behind the tap input ports; that hold was not read further before this landing.

``make top-final REV=b0`` took t26's routed database with b8's views and GDS; ``compare_revisions.py`` on the two
tops::

    compare_revisions: PASS, outline and 5460 pins (5922 shapes) identical

