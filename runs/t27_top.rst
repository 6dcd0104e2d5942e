Runs t27 and t28: the top built whole on the corrected probe views, its tap registers' flat hold, and its lanes
===============================================================================================================

The build machine of t25 and t26 was kept, with its build folder: p24's and b8's probes and their views of 752f87d
(no driving cell on the clock pin), and s32's and s33's sign-off runs of them. Thread counts as before (top 8).

Flat hold at the tap registers (t26, read before t27)
------------------------------------------------------

Flat timing of t26 missed hold at FF by 25.4 ps on 4,919 endpoints, every one a tap register inside a probe
(``u_tap.req_hdr``, ``req_data``, ``rsp_hdr``, ``rsp_data``, ``*_class_q``, ``rsp_read``), and at SS by 19.9 ps,
while the sign-off command's timing group on the same route met hold at every corner. The worst path, read with
``report_checks -format full_clock_expanded`` in the flat session::

    tap_req_hdr[507] (in)  launch at u_probe_7/u_tracker.ts_t2[5]/CLK (reference pin)   384.1 ps (early)
    input2630 (BUFx2, the top's port buffer) -> u_probe_6/hold6971 -> u_probe_6/input470  431.7 ps
    capture u_probe_6/u_tap.req_hdr[27]/CLK                                             443.6 ps (late)
    + uncertainty 8.0 + library hold 5.5, clock reconvergence pessimism 0.0             457.1 ps
    slack                                                                                -25.4 ps

The tap ports' budget counts from the mean register arrival (``at_mean_arrival``). In flat timing that is the
whole strip's, nearly all of whose registers are the probes'; at the top the probes are views, so it is the
top's own registers', and those stood 25 ps later than the probes' at FF (the clock ECO had minimised the spread
only). The top's timing and its repairs therefore never saw the miss. The same flat session read setup +239 ps at
SS on the tap paths. Two changes followed (93b92aa):

- ``tap_pads.tcl``, before the global route: three BUFx2 of regular Vt in front of every probe tap pin, beside
  its driver in the south band (4,944 inputs, 14,832 pads; on t26's tree they added 39.6 ps at FF and 86 ps at SS
  to the worst path, and setup at SS stayed at +178 ps on placement estimates).
- The clock ECO's strip level brings the probes' mean register arrival (pin arrival plus the view's mean
  insertion) to the top's, within a spread of 90 ps in its model, and takes the shift again on the arrivals it
  gave.

t27
---

``make top-final REV=a0`` from 93b92aa (the changes above were committed before its global route began), 8
threads, from an empty results folder. Placement: 20,280 cells, 22.4% of the row area (south band 5,585, north
band 3,755, top region 10,940). The tree's repair: setup +150.7 ps, hold +5.0 ps. Global route (``t27_congestion.png``)::

    [INFO FLW-0944] 4944 tap inputs, 14832 pads of BUFx2_ASAP7_75t_R in front of their probe pins
    Total overflow 0 on every layer; M6 at 29.05% of its resource
    worst slack max 2.8, worst slack min 5.0 (after its repair: 120 hold buffers)

Detailed route, 18 minutes, violations after each pass: 13,318, 2,665, 2,038, 79. The clock ECO::

    worst slack max 35.6, worst slack min -11.0                       (extracted, before the ECO)
    Routed, slow: probe registers 516.3 to 592.3 ps, top registers 582.6 to 618.4 ps, spread 102.1 ps
    Level, fast: mean register arrival of the probes 397.4 ps, of the top 425.3 ps, probes -27.8 ps
    Round 1: 2 delay buffers in front of each probe
    Balanced, slow: mean register arrival of the probes 602.4 ps, of the top 601.3 ps, probes +1.1 ps
    Balanced, fast: mean register arrival of the probes 418.0 ps, of the top 424.6 ps, probes -6.5 ps
    Balanced, slow: ... spread 76.1 ps;  Balanced, fast: ... spread 62.8 ps
    After the scan enable split: 104 pins over the slew limit
    Found 1268 endpoints with hold violations; Inserted 1248 hold buffers (margin 14 ps)
    Clock ECO: 1335 cells added, 0 resized, 8576 nets routed again
    ECO detailed route: 12,503, 1,438, 804, 56, 7, 7, 0 violations

The ECO's route ended clean (t26's had left 1,457): the tap pads were in before the global route, so the ECO's
hold buffers were 1,248 worst of -11 ps, not t26's 1,043 after a route that had not seen them.

s34, the whole sign-off run of t27
----------------------------------

``signoff run signoff/ntm_top.toml -D rev=a0 -j 6 --record`` (46 minutes, drc included)::

    FAIL  routing      fail pending/*: nothing fails under the pending row ntm_top:routing: remove the row
    FAIL  slack        fail pending/*: nothing fails under the pending row ntm_top:slack: remove the row
    OPEN  electrical   fail slew/func/SS: 93 pins over; worst lane_edge_east_517/A 0.5522 ns (at most 0.32)
    PASS  drc, lvs, gatesim, bench, coverage, mutants, equiv, macros, power, ir, crossings, sdc, levels, goals ...
    SIGNOFF FAIL ntm_top-a0 (not signed off): 26 passed; failed: routing, slack; open: electrical
    figures: ... setup_slack_ns=0.029038 hold_slack_ns=0.004375 ... power_mw=407.08

Routing and slack fail only on their stale pending rows: the routed top has no routing violation, no drc marker
and no LVS short, and meets setup (+29.0 ps at SS) and hold (+4.4 ps) at every corner and mode. The one open check
is slew: 92 of the 93 pins are lane repeater inputs and one a stage register at a lane's end (u_stage_5.cfg_addr[8],
320.7 ps). Each of those lanes had left M6 (lengths per layer from the routed DEF)::

    lane_drain_data[648]_5   M2 189 um, M3 6                (lane_edge_east_517/A, 552 ps)
    lane_drain_data[649]_5   M6 176 um, M7 3                (its neighbour, within the limit)
    lane_drain_data[128]_2   M2 183 um, M3 8                (lane_buf_3_178/A, 525 ps)
    lane_cfg_rdata[162]_h    M4 148 um, M7 99
    lane_cfg_rdata[161]_h    M6 139 um, M7 99

Flat timing of t27 (``make check-flat-timing REV=a0`` on s34's netlist and parasitics, s32's probe)::

    corner slow: setup 15.7 ps, hold 27.1 ps
    noc_clk at 55394 register pins: 565.5 ps ... to 641.9 ps ..., skew 76.4 ps
    flat_timing: PASS, slow
    corner fast: setup 234.1 ps, hold -2.3 ps
    noc_clk at 55394 register pins: 382.0 ps ... to 445.5 ps ..., skew 63.5 ps
    flat_timing: FAIL, hold slack -2.3 ps

The tap registers meet hold at both corners. One endpoint misses at FF: the first register of a probe scan chain,
``u_probe_3/u_counter.totals[344]/SI`` behind ``scan_in[12]`` (launch at the strip's reference register 367.0
ps, through hold6240, the port buffer and the probe's scan input buffer to 451.1 ps, against 453.4 ps), for the same
reason as the taps: the top's timing counts the port's budget from its own registers.

t28: the lane and scan input ECO
--------------------------------

78fc180 adds a step after the clock ECO (``make top-eco-lanes``, ``eco_lanes.tcl``), run by ``make top-final
REV=a0`` on t27's clock ECO database. A trial at 280 ps on a copy of t27 had routed 252 nets again to no violation
and left the flow's own extraction 50 pins over 320 ps (worst 358.4 ps from 552.2), so the run takes 250 ps::

    [INFO FLW-0932] 402 lane nets with a load over 250 ps, worst 552.2 ps
    [INFO FLW-0935] 32 probe scan inputs, 32 pads of BUFx2_ASAP7_75t_R, 64 nets routed again
    [INFO FLW-0965] 402 lane nets guided on M6 along their lanes, 334 M7 columns to pins off the lane
    detailed route: 29,725, 1,792, 841, 4, 0 violations

The sign-off command's timing group on t28 (run stopped after its slack and electrical checks; its exceptions and
sdc checks take 20 minutes and were read in s35): setup and hold pass, and 58 pins at SS are over the slew limit
(93 on t27), worst lane_buf_2_171/A at 390.6 ps (552.2). Those lanes now run on M6: the heads' segments of 236 to
262 um (about 150 um of M6 and 96 of M7 from the north band) and the channel segments of 197 to 213 um (about 184 um
of M6), behind a BUFx12f. Their slew is the wire's own.

Flat timing of t28 (``make check-flat-timing REV=a0`` on s35's netlist and parasitics, s32's probe)::

    corner slow: setup 15.7 ps, hold 27.1 ps
    noc_clk at 55394 register pins: 569.1 ps ... to 646.8 ps ..., skew 77.7 ps
    flat_timing: PASS, slow
    corner fast: setup 281.9 ps, hold 2.0 ps
    noc_clk at 55394 register pins: 384.9 ps ... to 448.9 ps ..., skew 64.0 ps
    flat_timing: PASS, fast

The flat check passes at both corners for the first time: setup, hold and a noc_clk skew within 100 ps across all
55,394 register pins of the strip.

s35, the whole sign-off run of t28
----------------------------------

``signoff run signoff/ntm_top.toml -D rev=a0 -j 6 --record`` on t28 (51 minutes, drc included), with the pending rows
of e3158e6::

    OPEN  electrical   fail slew/func/SS: 58 pins over; worst lane_buf_2_171/A 0.3906 ns (at most 0.32)
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN ntm_top-a0 (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... setup_slack_ns=0.075144 hold_slack_ns=0.007409 ... power_mw=407.08

The 58 pins are all lane repeater inputs on lanes that now run on M6 (lengths per layer from t28's routed DEF):
heads from the north band of 236 to 262 um (about 150 um of M6 and 96 of M7, up to 391 ps) and channel segments of
197 to 213 um (about 184 um of M6, up to 363 ps), each behind a BUFx12f. Their slew is the wire's own.

b0's top on t28 (``make top-final REV=b0``, 11 minutes) was put to its sign-off run from the patched copy. Its
[frozen] table had taken a0's final database as the start, which the command refuses since b0's top is that very
layout (``error run: frozen.start is the final layout itself``); 945b6e3 takes a0's detailed route instead, and
[frozen] then passed (pins, pin order, outline). The run was stopped after its timing checks to free the cores::

    FAIL  electrical   fail slew/func/SS: 58 pins over; worst lane_buf_2_171/A 0.3906 ns
    FAIL  slack        fail hold/func/FF: -0.002903 ns (at least 0), scan_in[14] to u_probe_3/scan_in[2]; 4 of 12525 endpoints miss

b0's probe view asks 10.3 ps more hold at that scan input than a0's (a0's top: +7.4 ps). The whole run was made
again once t28's a0 results stood again (s36, c888777, ``-j 8``, 46 minutes)::

    OPEN  electrical   fail slew/func/SS: 58 pins over; worst lane_buf_2_171/A 0.3906 ns
    OPEN  slack        fail hold/func/FF: -0.002903 ns (at least 0), scan_in[14] to u_probe_3/scan_in[2]; 4 of 12525 endpoints miss
    PASS  frozen       3 of 3 items passed
    SIGNOFF OPEN ntm_top-b0 (not signed off): 27 passed; open: slack, electrical; not applicable: lock, antenna, rebuilt, faults, record
    figures: ... power_mw=410.87 ... setup_slack_ns=0.059938 hold_slack_ns=-0.002903

Its lock check is not applicable only because the patched copy has no locked limits beside it; a0's run (s35)
compares the same limits files.

t29: round 2 of the lane step
-----------------------------

aa3c594 adds a second round on round 1's database and extraction: a second pad on each probe scan input (for b0's
hold above) and twice the spacing on M6 and M7 for the lanes still over 290 ps. t28's database stood in as round 1
(the same script, one pad)::

    [INFO FLW-0932] Round 2: 134 lane nets with a load over 290 ps, worst 390.6 ps
    [INFO FLW-0936] 134 lane nets with twice the spacing on M6 and M7
    detailed route: 21,486, 10,196, 8,687 violations  (M6: 4,722 metal spacing, 1,489 shorts; V6: 822 cut spacing)

Round 1's route had ended at 0 after five iterations; this one was stopped after three, and c888777 leaves round 2
out by default (``TOP_LANE_ROUNDS``). A trial of the same spacing on a copy of t28 at 3 threads stood at 20,654 after
its first iteration. The a0 top's results were put back to t28's (its round 1 database, finished again by make).

Pictures: ``t28_top_routed.png`` (t28's routed top, drawn by ``scripts/layout_picture.py`` from its DEF with the
probe's abstract) and ``t27_congestion.png`` (the congestion map of t27's global route, with the tap pads).

b0's top on t28: s36 and flat timing
------------------------------------

``make top-final REV=b0`` (t28's routed database with b8's views and GDS), and ``scripts/compare_revisions.py`` on
the two tops::

    compare_revisions: PASS, outline and 5460 pins (5922 shapes) identical

Flat timing with b8's probe in every instance (``make check-flat-timing REV=b0`` on s36's and s33's netlists and
parasitics)::

    corner slow: setup 11.4 ps, hold 14.0 ps; skew 77.4 ps; flat_timing: PASS, slow
    corner fast: setup 281.9 ps, hold -11.9 ps; skew 56.3 ps; flat_timing: FAIL, hold slack -11.9 ps
    u_probe_0/u_regs.address_q[7]/D   -11.93     u_probe_0/u_regs.write_q/D   -10.92
    noc_clk part top: 3250 register pins at 402.6 to 443.7 ps
    noc_clk part u_probe_0: 6667 register pins at 417.3 to 458.9 ps   (a0's probe: 391.0 to 448.9 ps)

b0's probe tree reaches its first registers 25.7 ps later at FF than a0's (view: late_min 150.1 against 124.4 ps),
and the top's clock ECO balanced to a0's views, so the configuration bus from the stage registers above each probe
misses hold in b0. b0's top needs its own clock and hold ECO on a0's routed database, with b0's views.
