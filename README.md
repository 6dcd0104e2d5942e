# Jarandilla-NTM

Jarandilla-NTM is the NoC performance and trace monitor strip of a mid-size FPGA, in ASAP7 at 1.067 GHz. It
taps eight NoC links, counts flits per sample interval, measures request-to-response latency in log-scale
histograms, records filtered traffic as delta-coded trace, and writes the trace back into the NoC on the
low-priority credit class. The strip is eight copies of one hardened probe partition (`ntm_probe`) around a top
level (`ntm_top`) that holds the timestamp, the AHB-Lite register slave, the cross-triggers and the trace
arbiter. Two revisions share one outline and one pin placement: `a0`, and `b0` with a CRC-16 of each read
response's payload in its trace record.

![ntm_probe routed, run p28](runs/p28_probe_routed.png)

*The probe partition after detailed routing (run p28, 177.6 x 95.3 um, the frozen outline, signed off in run s51):
the trace buffers at the west and east edges, the register files north of center with a 4.32 um routing channel
above them, the tap registers along the south edge.*

![ntm_top routed, run t37](runs/t37_top_routed.png)

*The a0 strip after detailed routing and its ECO steps (run t37, 1,505.95 x 102.87 um, signed off in run s58):
eight probes around the top region, with the north band above them and the tap pads in the south band below.*

## Targets and results

Figures are from the runs named, recorded in [runs/](runs/README.rst). The sign-off figures of the last whole runs
are in [runs/signoff.csv](runs/signoff.csv) (written by `signoff run --record`). The figures of this table come from
these commits and runs:

- Probes: p28 (a0) and b10 (b0), both from synthesis on 1eacdc3's RTL with the flow of c3ffc2b (the Vt ECO with
  scan flops, a0's slew step and b0's clock step), put to sign-off in s51 (a0) and s55 (b0). Rows that name p21,
  b5 and their rebuilds keep those runs' figures. The runs were made in the main checkout, not in clean worktrees
  (run record p28).
- Top: t37 (a0: t32's route to the lane Vt step, the hold Vt step on p28's views, then delay buffers on the top
  register inputs whose hold from a probe is thin, with p28's GDS; run record t37) and t36 (b0's top: the same
  database before the hold Vt step, balanced again to b10's views by its clock ECO), put to sign-off in s58 and
  s57, read by flat timing with the probes' sign-off netlists, and measured for insertion delay on t32 (a0; the
  hold steps change no clock cell) and t36. Rows that name earlier runs (t17, t21, t25, t30, t31) keep those runs'
  figures. Coverage figures of the top are from t17's whole run (sources of 18ecced); s57 and s58 passed the
  check again.
- Misses are listed in [signoff/pending](signoff/pending). runs/signoff.csv holds s42's figures for the a0 probe
  (s51 passed its record check against them), s55's for the b0 probe, s58's for the a0 top and s57's for the b0
  top.
- CI dry run of 2312dd8 (a clean clone with an empty HOME): 10 passed, 0 failed. The commits after it change only
  this README and records of runs.

| target | specification | measured | run |
|---|---|---|---|
| bench_tap_flits_per_cycle | 2.0 | 2.0 (a0 and b0) | bench, workload run |
| bench_trace_flits_per_cycle | 1.0 at the minimum credit count (13) | 1.0 at 13 credits; 0.9233 at 12, as the loop of 13 cycles gives | bench, workload run |
| mutants | 26 of 30, 14 of 20 | top: no survivor in either revision (30 of 30, 20 of 20); probe: 29 of 30, 19 of 20 in a0 (survivors 20 and 107, listed below), b0 the same (survivors 21 and 107) | s58, s57; s51, s55 |
| coverage | 90% of lines and branches | 100% of lines (1,026) and 99.461% of branches (369 of 371), with four points listed as left out | t17 sign-off |
| trigger to freeze | 8 noc_clk cycles | last RAM write in T8 at the latest, 72 freezes | `make freeze-ram` |
| window statistics | exact against a cycle model | 15,469 binned results, carries, saturation, wraps and clears | `make histogram-stats` |
| probe size | about 24,000 cells | a0 28,119 cells, b0 29,587, at WINDOWS 2, flat | p28; b10 synthesis |
| probe outline (frozen) | die_area_um2 at most 16,923 | die 177.552 x 95.31 um (16,922 um2), core 177.552 x 94.77 um, in both revisions | p11, kept since; b5 |
| probe timing after CTS, SS, OCV, scan | within 5% of 937.5 ps (-47 ps) | setup +0.4 ps, hold +9.2 ps (4,014 hold buffers) | p21 |
| probe routed, sign-off timing | setup at SS, hold at SS and FF, with OCV | a0: setup +9.1 ps, hold +6.4 ps, no pin over the slew limit; b0: setup +11.4 ps, hold +0.3 ps at FF (a scan path in the histogram statistics) | s51 on p28; s55 on b10 |
| probe routing | no marker | 0 in both revisions | p28, b10; s51, s55 |
| probe utilization | 51% routed (a0), at most 56% (b0) | a0 51.38% (over, listed in pending), b0 53.01%, taps, tree and hold buffers counted (p27: 51.77%, p21: 50.83%) | p28; b10, `scripts/utilization.py` |
| noc_clk skew in the probe | 5% of the period at port registers | port skew 19.7 ps against 46.9 ps; clock skew 56.9 ps; clock pin slew 23.5 ps at TT against 60 ps | p21, sign-off |
| scan shift | every chain | probe a0: four chains of 1,629 and 1,630 flops; b0: four chains of 1,666 and 1,667; top: 36 chains, 32 through the probes' chains and 4 of the top's own (1,083, 1,083 and 1,084 noc_clk flops, 138 fabric_clk flops); no mismatch on the routed netlists | p28; b10; t37 with p28 and t36 with b10, `make check-scan-top` |
| probe power and IR drop | 1.5% per level | a0 49.8 mW, b0 50.3 mW; IR drop 0.70% (VDD) and 0.63% (VSS) in a0, 0.71% (VDD) and 0.82% (VSS) in b0 | s51; s55 |
| SLVT share | at most 35% of cells | probe a0 5.1%, b0 5.7%, top 5.0% (a0 and b0) | p28; b10; t37, t36, `scripts/vt_mix.py` |
| a0 and b0 outline and pins | identical | probe: outline and 893 pins (1,237 shapes) identical on the routed databases and LEFs; top: outline and 5,460 pins (5,922 shapes) identical (b0's top is a0's routed top balanced again to b0's views by its own clock ECO) | b10 against p28; t36 against t37, `compare_revisions.py` |
| top size (own logic) | about 12,000 cells | 8,095 cells in the top region after placement, with port buffers, 2,760 lane repeaters and 996 head buffers in the bands and channels | t17, `scripts/channels.py` |
| strip and channels | channels at most 12 um; die_area_um2 at most 156,500 | 1,505.952 x 102.87 um (154,917 um2), 14.6 to 1; channels 6.048 um between probes | t17, `scripts/channels.py` |
| noc_clk and fabric_clk insertion delay (register arrival) | stated for integration | noc_clk 573.0 ps at SS, 462.0 at TT and 403.5 at FF at the top's own registers, the same in both revisions within 0.1 ps, of which the spine to the probes' pins 347.8, 282.5 and 247.8 ps (a0) and 344.1, 280.2 and 246.4 ps (b0); fabric_clk 141.6, 103.3 and 83.4 ps (b0 0.6 ps later) | t32, t36, extracted, `make top-clock-report` |
| top global route | no overflow | 0, with 14,832 tap pads and 219 head relays; setup +65.0 ps and hold +4.8 ps after its repair (t30: +71.0 and +5.0) | t32 |
| top detailed route | no violation | 54 after the flow's three passes, 0 after the clock ECO's route, the lane step's and the lane Vt step's; b0's ECO route 0 (t36); the hold Vt step routes nothing; a0's hold step from the probes 0 after two passes (t37); sign-off of t37 (s58), t36 (s57) and the probes (s51, s55): no rule violation, drc marker or LVS short | t32, t36, t37; s51, s55, s57, s58 |
| top routed timing | setup at SS, hold at SS and FF | a0 (t37): setup +12.5 ps, hold +10.9 ps, no pin over the slew limit, power 407.5 mW. b0 (t36): setup +11.7 ps, hold +9.1 ps, no pin over the slew limit, power 411.2 mW | s58 on t37; s57 on t36 |
| top IR drop | 1.5% per level | a0 1.04% (VSS) and 0.95% (VDD); b0 1.05% (VSS) and 0.96% (VDD) | s58; s57 |
| noc_clk skew across the hierarchy | 100 ps | a0 (t37 with s58's and s51's netlists): skew 66.2 ps at SS and 67.8 ps at FF over 55,418 register pins; flat setup +9.1 ps at SS and +257.7 at FF, hold +22.8 ps at SS and +6.4 at FF (a scan path inside the probes): PASS at both corners. b0 (t36 with s57's and s55's netlists): skew 69.8 ps at SS and 62.5 ps at FF over 56,610 register pins; flat setup +11.4 ps at SS and +257.1 at FF, hold +15.7 ps at SS and +0.3 at FF: PASS at both corners | t37 and t36 with their sign-off netlists, `make check-flat-timing` |
| sign-off | SIGNOFF PASS at every level | probe a0: SIGNOFF PASS (29 checks); probe b0: SIGNOFF PASS (28 checks); top a0: SIGNOFF PASS (29 checks, the record written); top b0: SIGNOFF PASS (29 checks, the record written) | s51; s55; s58; s57; [signoff/pending](signoff/pending) |

## Status

Closed: the trial netlist at full size; the second review's cases (design review DR-12 to DR-16); the first full
pass; the AHB-Lite reset (DR-18); the b0 probe as an ECO on the a0 probe; the hand-off views and the integration
notes; the broadcast register stage in the specification, review (DR-19), RTL and bench; the lane slew pins; the
top's scan enable slew (split by the clock ECO); the histogram's clear pulse (c9d3246, with its bench check) through
both levels of both revisions, with every level signed off again (s42, s45, s47 and s48) and flat timing passing
at SS and FF in both revisions; the a0 probe's slew pins (35% slew margin at global route, p27); the insertion
delays restated from the routed tops of both revisions; the hand-off SDCs without a driving cell on the clock
ports; the b0 CRC mutant survivors (the trace case's full pairs); the documents' points of the last review of the
interface and the specification; the histogram reads after a clear (1eacdc3, with the bench's hist_clear_readout
check), with both probes built again from synthesis on the current flow (p28, b10), both tops on their views (t37,
t36) and every level signed off again (s51, s55, s58 and s57), and flat timing passing at SS and FF in both
revisions once a0's top took delay buffers on its thin hold paths out of the probes (t37). Open: the a0 probe's
utilization (51.38% against 51%, signoff/pending), b10's thin hold margin (+0.3 ps at FF), the probe's mutant
survivors 20 and 107, the reads of 1eacdc3 that no bench check makes, make signoff from a clean checkout and the
release, each below.


- RTL. The RTL was frozen at 0524d00. Four changes came since, each asked for by a report. A review of the AHB-Lite
  reset (design review DR-18, 59dd58c): the slave drives HREADYOUT high with OKAY in reset, keeps an address phase
  taken in the last edges of its reset (DR-13) and serves it, or refuses it with ERROR if the slave is still in
  reset three edges later, and after the reset an access waits in its data phase until the crossing is ready.
  The bench checks it in every run (ahb_reset_ready, ahb_idle_ready, ahb_first_access, ahb_reset_refusal and
  ahb_error_cut), and on the slave before the change those checks fail. Then flat timing of run t17, with the
  spine's own root drivers, the routed clock balance and the broadcast edge drivers in, missed setup by 139.0 ps
  at SS on the configuration bus into u_probe_7: the timestamp, the configuration bus and the probes' reset now
  pass one register stage per probe in the north band above its pins (DR-19, 2f10d55), so the lane from the top
  region has a whole period. The specification changed first and was reviewed from the requirements before the
  RTL (DR-19.1 to DR-19.5: trig_freeze, trig_event and drain_grant keep one cycle, with stated budgets and flat
  slack of 0 or more on the next routed top as the condition; the timestamp no longer reads 0 twice after a noc
  reset). The bench gives the same results and figures on the old and new RTL, and its new checks
  (reset_timestamp, probe_timestamps, reset_first_cycle, reset_in_access, register_pipeline) were each seen to
  fail on a broken copy of the RTL. The flow places the stages and clocks them from roots of their own
  (1af0cab); runs t21 and t25 routed it.
  Since then one attribute: synthesis had merged the top's own reset register into u_stage_6's reset register,
  which loads the same input (run t25) and stands above u_probe_6; the keep attribute on it (addfa32) keeps it
  in the top region. Its logic and the bench's results are unchanged.
  The third (c9d3246) is in the histogram: a response whose binning is decided in the pulse cycle of a clear is
  unbinned, as the specification's "Histogram" states. The bench's hist_clear_binning check (34 offsets around a
  CTRL write that starts counting and clears) fails on the RTL before it, in a0 and b0.
  The fourth (1eacdc3) is in the histogram's software read: HIST_READS and HIST_WRITES read 0 until a settled soft
  read has loaded the readout, which is the first three cycles after a clear ends or counting stops, four after a
  response binned in the cycle before the last cycle of counting and five after one binned in the last
  (specification, "Histogram"). The bench's hist_clear_readout check fails on the RTL before it, in a0 and b0.
- Probes. The build machine has been replaced four times since the probes were first signed off. The first three
  times both probes were built again from a clean checkout at fixed thread counts with the same figures: p22 and b6 (signed
  off in s24 and s25, and again at 3bf95a1 in s26 and s27), and p23 and b7 from 4dd9f8c, with s28 giving SIGNOFF
  PASS ntm_probe-a0 (29 checks). p24 and b8 (b7204b8) were signed off in s29 and s30, and their views were written
  again with 752f87d (no driving cell on the clock pin). On the current machine the probes were built again on the
  histogram's mended RTL, as p26 (routed again as p27) and b9 (run records t32 and p27), and again from synthesis
  on the readout mend as p28 and b10 (run record p28), with figures of their own. b0 is built by make as an
  ECO on the a0 probe: the patched netlist goes into a0's floorplan database (outline, pins, macros, taps and grid) and through a0's stages, with the [frozen] pins, pin
  order and outline unchanged against a0. b10's hold passes by 0.3 ps at FF, on a scan path between the
  histogram's statistics banks. The probe's timing views are written one corner a session and without a driving
  cell on the clock port.
- Top. t21 is the best routed top and the first with the broadcast stage: the stage registers are placed above
  their probe pins before the scan stitch and every lane ends at a repeater at the top region's edge (c05ff7c),
  which took the north band from 7,029 to 3,335 cells, and its clock ECO, with a retry on DRT-1231, routed to no
  violation. Its sign-off found no routing violation, drc marker or LVS short, and the unstaged nets of DR-19.1
  meet their condition. The misses are timing and slew: the ECO routed 5,690 neighbouring nets again, clock nets
  and lanes among them, which moved lanes off M6 (setup -333.3 ps at SS on the drain lanes, 858 slew pins) and
  left the strip's registers spread over 133.3 ps in flat timing against the ECO's model of 75.9 ps (run record
  t21). t22 keeps lanes and clock nets as routed in the ECO and t23 keeps capacity free in the south band; both
  were lost with the build machine before their figures were read. t24 ran 4dd9f8c from a clean checkout and was
  lost with its build machine in detailed route (no overflow and setup +0.3 ps at global route). Earlier: t17 (without the broadcast stage) and runs t19 and t20n (run records t17 and t19).
- t25 (b7204b8 on a new build machine) routed to no violation after the clock ECO; read with the sign-off
  command's timing group, hold passes at every corner and setup misses by 103.7 ps on 34 endpoints, with 591 slew
  pins, and flat timing gives a skew of 104.8 ps at SS. Reading its database found four causes (run record t25): the
  top's reset register merged by synthesis into u_stage_6's (a keep attribute in ``ntm_reset_sync.sv`` keeps it in
  the top, addfa32: an attribute, the logic unchanged), the broadcast lanes on M2 along the north band (M2 and M4
  there at a fifth of their capacity at global route, addfa32), the stage registers' scan enable nets left to a
  repair that sees no wire on the routed database (split by the clock ECO, 84485df), and probe views that counted
  the SDC's BUFx2 driving cell on the probe's clock pin, 54.6 ps at SS, so that the ECO balanced to probes 44 ps
  later than they stand (752f87d, views written again for both revisions). The congestion map's session stopped on
  a missing setting and held the flow (fd9c6ed).
- t26 (addfa32 to detailed route, the clock ECO of 6f025ef on the views of 752f87d) shows the fixes at work before
  sign-off: its global route had setup +10.9 ps before any repair (t25: -137.4 ps), the routed top read -24.8 ps
  before the ECO (t25: -137.0), and the ECO's own model ended at setup +1.7 ps, hold +12.1 ps, a clock spread of
  88.4 ps at SS and 80.0 ps at FF and 138 slew pins (t25: 667). Its ECO's detailed route did not converge (1,457
  violations after twelve iterations, where t25's ended at 0; 1,168 of them in the top region, where the ECO's
  1,043 hold buffers went once the corrected views moved the probes' outputs earlier), and the resizer's hold repair stopped on a fault of
  its own (RSZ-3009, handled by b2a0625 and 6f025ef). Read with the sign-off command's timing group on that route, t26 misses setup by 10.6 ps at SS on 2 endpoints
  (u_stage_7.cfg_wdata[2]), meets hold at every corner and has 120 slew pins (run record t25).
- t27 (93b92aa) is the top built whole on the corrected views, from an empty results folder; t28 (78fc180) adds the
  lane and scan input step on t27's clock ECO database (run record t27). Flat timing of t26 had missed hold by 25.4 ps
  at FF at 4,919 tap registers that the top's own timing met: the top's port budgets count from its own registers,
  which stood 25 ps after the probes' at FF, while flat timing counts from the whole strip's, and the view does not
  derate the probe's tree. Every tap input now takes three BUFx2 in front of its probe pin before the global route
  (the tap paths had +239 ps of setup at SS), and the clock ECO brings the probes' mean register arrival to the
  top's. t27's global route had no overflow, its ECO's route ended at 0 violations, and its sign-off (s34) found no
  routing violation, drc marker or LVS short, setup +29.0 ps and hold +4.4 ps, and 93 slew pins on lanes that had
  left M6 for M2 and M4. t28 routes those lanes again inside M6 guides and pads each probe scan input (t27's flat
  hold missed by 2.3 ps at one of them): s35 ends SIGNOFF OPEN with 28 checks passed and only electrical open (58
  slew pins, worst 391 ps, on lane segments of about 200 to 260 um of M6 and M7 behind a BUFx12f), and flat timing
  passes at both corners for the first time. t29, twice the spacing on 134 of those lanes (round 2 of the lane
  step), did not route (8,687 violations after three iterations) and was stopped; the round is off by default.
- t30 (45bc10e) and t31 (7e19944): s35's 58 slew pins were lanes whose channel repeaters the detailed placer had
  moved (all of a channel's repeaters stood at its centre, one a row; in t28 246 of channel 3's 597 left it, 173
  into the south band), so their segments ran 13 to 25 um off their lanes and their heads dropped 96 um. Each channel
  row now offers two places and a repeater takes the free one nearest its lane, heads over 200 um get a relay at the
  top of their channel, and the drivers of lanes still over 300 ps take their super-low-threshold twins. Global route
  setup went from +2.8 to +71.0 ps; s37 finds no lane pin over the limit, setup +52.3 and hold +12.4 ps, and fails
  slew on 3 scan enable pins of one 57-load net in u_arbiter (320.4 ps), which the next run splits. Flat timing
  passes at both corners (skew 81.4 and 67.0 ps). b0's top now runs the clock ECO again on a0's route with b0's
  views (run record t30).
- t32 and t33 (run record t32): the build machine was replaced with an empty build folder, so both probes and both
  tops were built again, on the histogram's mended RTL. p25 (a0) ended at -53.0 ps of setup: the hold repair at
  global route and its legalization had stretched the histogram's statistics compare. The setup repair after the
  hold repair that b0 had since run b3 now runs in both revisions (ff931c5), and the Vt ECO also swaps scan flops for
  setup and takes hold paths under 10 ps to slower flavours where setup allows (dce9b06): p26 ends at +11.5 ps of
  setup with no cell added. Its sign-off found one net of 54 loads behind a BUFx5 at 347 ps (26 pins over the 320 ps
  limit); a stronger driver meets it, but the probe's ECO routes (eco_setup.tcl) did not converge in three tries, so
  that step is off by default. p27 (run record p27) routes the probe again from p26's tree with 35% slew margin in
  the last design repair at global route, and its worst slew at SS is 254.2 ps. The top (t32) takes the clock ECO's scan enable split to every
  scan enable net over 250 ps (6 besides the stage registers'), and the lane Vt step also swaps lane cells on
  setup paths and gives a lane still over the slew limit a stronger driver (1230101), which took trig_event of
  u_probe_7 from -13.3 ps to over +10 ps and the last lane from 322.8 ps under 300 ps. b0's top (t33) is t32
  balanced again to b9's views.
- p28, b10, t35 and t36 (run record p28): the readout mend (1eacdc3) took both probes through synthesis again. Each
  kept a hold miss on a flop-to-scan-input path, which the Vt ECO now takes by swapping scan flops too; a0 kept one
  slow net round both register files, which the setup ECO's slew step, on for a0, fixed with a BUFx12f; b0 kept a
  leaf buffer far from its registers and a gate copy that clocked 13 registers 74 ps early, which b0's new clock
  step (eco_clock_slew.tcl) fixed. The scan stitch now ends a chain whose last two flops are gated on its last
  free flop (14fd0d9). t35 runs a0's hold Vt step again on p28's views; t36 balances a0's route again to b10's
  views.
- t37 (run record t37): flat timing of t35 missed hold by 1.8 ps at FF on a path from probe 3's cfg_rdata[19] into
  the top's input register, where the top's own timing read +6.3 ps and the one top cell was already RVT. The
  new stage top-eco-hold-probe (a918dc5, a0) puts delay buffers ahead of each top register input whose FF hold from
  a probe is under 16 ps: 23 buffers at 18 inputs, all of probe 3's read data, 41 nets routed again to 0. b0's top
  (t36) passed flat timing without it and does not take it.
- Run t18, the top region widened to 60.048 um, was in detailed routing when the previous build machine was
  replaced. It was not run again, and its change is not in the flow.
- Hand-off. `make handoff REV=a0` (or `REV=b0`) writes GDS, netlist, LEF, Liberty and SPEF at SS, TT and FF, and
  stand-alone SDCs per mode and corner, of both levels; the integration notes (doc/) go with them. The SDCs put no
  driving cell on the clock ports (0f345a8). Both revisions' hand-offs were written and read on p28, b10, t35 and
  t36, a0's top again on t37, and every SDC passes at every corner (integration notes, "Hand-off timing"). `make signoff` builds both
  revisions of both levels and fails unless every level gives SIGNOFF PASS and every own check passes; it has not
  been run whole.
- The final outlines stand: probe die 177.552 x 95.31 um, core 177.552 x 94.77 um; top die and core
  1,505.952 x 102.87 um.
- Mutant survivors in the probe's draw (s51): 20 (`u_counter.interval_next[30]` stuck at 0, bit 30 of an
  interval count, numbered 19 in earlier draws) and 107 (`~count_enable` stuck at 1 in the histogram's soft read).
  No bench that the sign-off command accepts can kill them:
  - 20 needs an interval of 2^30 events, one a cycle at most, about 13 hours of simulation at the bench's 23,000
    cycles a second. No register loads the interval counts (INTERVAL and clear_counters restart them at 0), the
    command rejects a bench that reaches into the design, and its mutants run a flattened netlist in which those
    registers have no name. The same case with bit 16 stuck at 0 fails the bench, so the counts are checked at
    full width.
  - 107 lets the soft read run while counting. With the readout mend, the only difference is a word that a read
    issued one to three cycles after the CTRL write that stops counting returns in place of 0 (specification,
    "Histogram"), and the configuration bus allows one access at a time, so such a read cannot be issued. This is
    reasoning only; the earlier side-by-side probe bench ran on the RTL before the mend.
- The top's draw of t10 and t11 had two survivors, 0 (the upper half's carry of u_probe_2's window-1 hit count,
  stuck at 1) and 99 (in u_probe_4's histogram, take_t6 set after every cycle without a take, which shows only
  once a window's latency sum passes 2^24). A full-load run of 138,000 cycles after the quiet noc reset, whose
  snapshots pass 65,536 and whose binning windows' sums pass 2^24 on all eight probes, kills both (30 of 30 and 20
  of 20 on that draw). It made the bench's ten runs 10 s longer. On the top's RTL of this pass the CI dry run's
  draw is caught whole too (30 of 30 and 20 of 20). The two branches that no run reaches are an interval that ends
  exactly as a count crosses 65,536 (ntm_flit_counter.sv line 149) and the reset count of the arbiter's drain_valid
  check (ntm_trace_arbiter.sv line 250).
- The probe's own port budgets are the project's derivation from the top's, not the specification's.
- The b0 top's mutant draw in s41 left two survivors, both in b0's CRC: 8 (`u_probe_0.u_crc.rec_crc[4]` inverted,
  ntm_response_crc.sv line 81) and 23 (`~rsp_record[4]` stuck at 0 in `u_probe_7.u_packer.rsp_crc`,
  ntm_trace_packer.sv line 159). The trace case's full pairs now catch both (30 of 30 and 20 of 20 on that draw, in
  the whole run s48 too).
  They write CTRL bit 4 on every probe, where the other cases turn the CRC on in probes 1, 2, 5 and 6 only, and put
  a full RSP record without payload beside a full REQ record with payload, the pair in which 23 drops the CRC. The
  probe's draw in s51 left 20 and 107 as above; b0's in s55 left the same two (numbered 21 and 107).
- The a0 top's clock ECO balanced to p25's views. Read with p28's views, t34's route gave setup +12.4 ps and hold
  +5.8 ps, so its clock ECO and lane steps were not run again; only the hold Vt step was (t35).
- Flat timing reads hold across the probes' pins worse than the top's own timing through the probe's views (t32
  with p27: -1.4 ps at FF at three tap timestamp registers, where the top read over +10 ps; t35 with p28: -1.8 ps
  at FF at u_regs/g_rdata_input[3].rdata[19], where the top read +6.3 ps, about 8 ps apart). The top keeps margins
  for it: 20 ps of hold into probe pins and 10 ps elsewhere in the hold Vt step, and 16 ps on paths out of a probe
  in a0's hold step from the probes (t37). Where the two timings part was not traced, so the margins are
  measured, not derived.
- b10's sign-off hold is +0.3 ps at FF (a scan path from u_histogram.g_statistics[1].maximum[23] into
  g_statistics[0].minimum[26]), where the clock step's own timing read +10 ps.
- b10's delay nets were renamed on the routed database to the names that eco_clock_slew.tcl now gives, after a
  first sign-off found them without parasitics. The committed step, run again from b10's database before it (run
  record t37), gives a routed database whose DEF is the same as b10's line for line, names included; the probe has
  not been built again from synthesis with it. t36 was balanced to b10's views before the step's last hold repair,
  which left the register arrivals within 0.1 ps.
- The histogram readout check (hist_clear_readout) reads each register in the third cycle after a clear ends. At
  the bench's clocks no AHB-Lite read lands in the first two cycles after a clear, and no AHB-Lite read reaches the
  reads of 0 after counting stops. At the probe's configuration bus a read issued in the cycle after the cfg_ack of
  the write that stops counting does, after a response binned in the last cycle of counting. No check of the
  project's benches makes such a read, so those reads of 1eacdc3 are not exercised.
- ECO scripts that the current layout does not need stay in the tree and out of the default build: the probe's
  hold ECO (`flow/common/eco_hold.tcl`, `make probe-eco-vt PROBE_ECO=1`, last run at 3d77774 in p19e, whose
  route did not converge). The setup ECO's slew step runs in a0 only (c3ffc2b) and the clock step in b0 only.
- hist_clear_binning sweeps probe 0, window 0 and a read only, and its offsets count from the fabric_clk edge
  that takes the write data, which is where this slave starts the crossing.
- An AHB access in progress when a fabric reset reaches the slave ends with OKAY in the first reset cycle, whether
  or not the crossing performs it, because the slave no longer knows its outcome.

## Using it

    make cases          expected results from the reference model (model/)
    make bench          lock, design and bench at both levels (signoff)
    make mutants        mutants of the top-level bench
    make probe-cts      ntm_probe through CTS (REV=a0 or b0); probe-place, probe-route and so on per stage
    make probe-eco-vt   Vt swap ECO on the routed probe for setup
    make probe-eco-setup  sizing and buffering ECO on the routed probe for setup, then hold, before
                        probe-final's last stage; its slew step (PROBE_ECO_SLEW) is off by default, last run
                        at 88fb192 on p26, whose route did not converge
    make probe-eco      clock pin moves and hold repair on the routed probe (PROBE_ECO=1 puts it before
                        the Vt ECO); off by default, last run at 3d77774 (run p19e), whose detailed route
                        did not run through
    make histogram-stats  the window statistics of ntm_histogram against a cycle model
    make probe-views    the probe's LEF and Liberty, one corner a session, for the top
    make b0-src         the b0 sources: the patches of eco/b0 applied to a copy
    make probe-final REV=b0   the b0 probe as an ECO on the a0 probe's floorplan database
    make probe-signoff-b0     sign-off of the b0 probe, run from the patched copy
    make freeze-ram     the trigger-to-freeze check on the trace RAM writes
    make top-place      ntm_top through placement, with the probe's views; top-cts, top-grt, top-route,
                        top-eco (clock balance, slew, setup and hold on the routed top), top-eco-lanes (lanes
                        off M6 routed again on M6, pads on the probes' scan inputs; TOP_LANE_ROUNDS="1 2" adds
                        the spaced round, off by default, last run at aa3c594 in run t29), top-eco-lane-vt (lane
                        cells to SLVT for slew and setup, stronger drivers), top-eco-hold-vt (a0: hold paths
                        to slower flavours, 20 ps of margin into probe pins) and top-final per stage
    make top-congestion the congestion map of the top's global route
    make checks         the project's own checks for both revisions (scripts/checks.mk)
    make handoff        GDS, netlist, LEF, Liberty, SPEF and SDC of both levels for chip integration (REV=a0 or b0)
    make ci             everything CI runs; this is the test command
    make signoff        both revisions of every level to GDS, signoff on each, then our own checks; fails
                        unless every level gives SIGNOFF PASS and every check passes

The tools the project needs are on the build machine: `signoff` (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), Verilator, Icarus Verilog and KLayout,
with the flow's ASAP7 platform. `.ci/run` installs the Debian packages it uses and runs `make ci`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/macros/ holds our behavioural models of the two SRAM macros |
| model/ | Python reference model and the generator of the bench's expected results |
| tb/, tests/cases/ | the self-checking bench ntm_tb and its generated cases |
| tests/ | the four-state reset check bench and its own clock gate model |
| constraints/ | SDC per level and mode |
| flow/ | OpenROAD-flow-scripts configuration and Tcl hooks per level, flow/common/ for both |
| scripts/ | own checks: floorplan, reset, scan shift, Vt mix, utilization, channels, flat timing, revisions |
| signoff/ | sign-off configurations and the locked limits |
| eco/ | the b0 revision as patches on the a0 sources, applied by make to a copy |
| doc/ | specification, interface, design review, revision b0, integration notes |
| runs/ | run table, run records and layout pictures |
