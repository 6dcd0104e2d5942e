Run t30: lane repeaters at their heights, head relays; b0's top balanced again to b0's views
==========================================================================================

The build machine of t25 to t29 was kept, with its build folder: p24's and b8's probes and their views of 752f87d,
and s32's and s33's sign-off runs of them. Thread counts as before (top 8).

The 58 slew pins of s35, read again
-----------------------------------

s35 left one check open on t28: 58 lane repeater inputs over the 320 ps slew limit at SS, up to 391 ps, each behind
a BUFx12f. Read on t28's final database with s35's SS parasitics (OpenSTA, the same libraries and views):

- Stronger drivers do not help. With every one of the 58 drivers made a BUFx16f, the worst of them read 382 ps; a
  BUFx24, 375 ps. The driver's own output slew was 16 to 57 ps; the wire gives the rest (``lane_drain_count[5]_h``:
  3.30 kohm and 60.4 fF over 257 um).
- Every lane net's worst load slew against the distance between its driver and that load: heads (head buffer to
  first channel repeater) of up to 220 um read at most 240 ps, and those of 230 to 262 um up to 391 ps; other lane
  segments of 180 to 190 um read at most 312 ps, and those of 190 to 210 um up to 363 ps.
- 24 of the 58 are heads: about 96 um of M7 down from the north band and 124 to 165 um of M6 to the first channel.
  The other 34 are segments from channel 3 or 5 to the top region's edge, with 181 to 189 um of M6 and 10 to 25 um
  of vertical run on M7, M5 or M3.

Where the lanes' repeaters stood. ``lanes.tcl`` put every channel repeater at its lane's height and at the
channel's centre. A channel's rows are 2.81 um long between two tap cells, and the lanes of one side are 0.131 um
apart, so about two lanes share each row, where only one repeater stood at the centre. The detailed placer moved
the overlaps. t28's channel 3, lane repeaters inside the channel by stage::

    3_4_place_resized   597 on 291 rows (all at x 547.29)
    3_5_place_dp        351 on 345 rows; the other 246 outside the channel, 173 of them in the south band

Channel 5 was the same, and channels 1, 2, 6 and 7 overflowed into their top rows and the north band. A lane whose
repeater moved had its height only at the top region's edge repeater: the 34 edge segments above ran 13 to 25 um
off their lanes. A head whose first repeater went into the south band dropped the whole 96 um. Their wire, not
their drivers, sets their slew.

Changes (45bc10e)
-----------------

- ``lanes.tcl``, CHANNEL SLOTS: each channel row offers as many places as its free length holds (two BUFx12f
  between the taps), packed from the west on the row's sites, and a repeater takes the free place nearest its
  lane's height (710 places on 355 rows in each channel, against 597 repeaters in the fullest).
- ``lanes.tcl``, HEAD RELAYS: a head whose run from the band down to its lane and along it to the first channel
  exceeds ``NTM_LANE_RELAY_RUN`` (200 um) gets a BUFx12f at the top of that channel. The head then runs along the
  probe's top rows, which carry no lanes, to the relay, and the relay drops down the channel to the lane's repeater.
- b0's top: ``make top-final REV=b0`` runs the clock ECO again on a0's final route with b0's probe views, with delay
  buffers named by ``NTM_ECO_PAD_PREFIX``. b0's probe registers stand later than a0's: the views' mean register
  arrival is 17.4 ps later at SS and 14.5 ps at FF, and the first registers 25.7 ps later at FF.

t30
---

``make top-final REV=a0`` from 45bc10e, 8 threads, in a build folder of its own; synthesis, floorplan and global
placement were copied from t27, whose inputs are the same. After placement (3_5), every lane repeater stood in its
channel::

    [INFO FLW-0966] Channel 3: 710 repeater places on 355 rows
    [INFO FLW-0964] 219 head relays at the top of their channels (heads over 200 um)
    channel 3: 597 lane repeaters at y 5.4 to 86.4 um, none in a band (t28: 246 outside the channel)
    relays: 85 in channel 3, 33 in channel 5, 51 in channel 2, 33 in channel 6, 17 in channels 1 and 7

Global route::

    Total overflow 0 on every layer; M6 at 29.45% of its resource, M7 at 2.97% (t27: 29.05% and 4.06%)
    worst slack max 71.0, worst slack min 5.0 after its repair (t27: +2.8 and +5.0)
    Total wirelength 1,001,486 um (t27: 1,011,642 um)

Detailed route, violations after each of the flow's three passes: 11,538, 2,587, 2,345, 99 (t27: 79). The clock
ECO (``eco_clock.tcl``, the routed database extracted)::

    worst slack max 54.3, worst slack min 0.2                       (extracted, before the ECO)
    Routed, slow: probe registers 509.9 to 584.7 ps, top registers 571.8 to 602.6 ps, spread 92.7 ps
    Level, fast: mean register arrival of the probes 389.6 ps, of the top 410.0 ps, probes -20.4 ps
    Round 1: 1 delay buffers in front of each probe
    Balanced, slow: ... probes -4.4 ps; Balanced, fast: ... probes -8.1 ps
    Balanced, slow: ... spread 80.1 ps;  Balanced, fast: ... spread 66.7 ps
    16 scan enable nets of the stage registers split, 70 buffers of at most 12 loads
    Found 1211 endpoints with hold violations; Inserted 1193 hold buffers (margin 14 ps)
    Clock ECO: 1272 cells added, 0 resized, 8301 nets routed again
    ECO detailed route: 12,512, 1,292, 899, 135, 44, 6, 4, 4, 0 violations

The ECO's session stopped with a Tcl error (``invalid command name "uched"``, line 469) after its last command,
the write of ``5_route.odb``: its script had been edited on disk while it ran (the comment and the
``NTM_ECO_TURN_BACK`` rule of 7e19944, which a0's top leaves off), and the interpreter read on past its end in the
new text. The database had been written whole, its route at 0 violations, and the stage's done marker was set by
hand; make then went on with the lane step. The committed script takes the same path for a0.

The lane step (round 1, 250 ps in the flow's extraction)::

    [INFO FLW-0932] Round 1: 547 lane nets with a load over 250 ps, worst 561.6 ps
    [INFO FLW-0935] 32 probe scan inputs, 32 pads of BUFx2_ASAP7_75t_R, 64 nets routed again
    detailed route: 24,193, 2,001, 1,295, 53, 0 violations

On t30's final database with its own extraction (OpenSTA, SS, the same reading gave s35's 390.6 ps on t28), no lane
load is over 320 ps: the worst is lane_edge_west_149/A at 319.96 ps (180 um of M6 and 24 um of M5 from channel 3 to
the top region's edge), then 308.4 and 307.1 ps. Forcing the three worst drivers to their super-low-threshold twins
in the same session took each of them down by 5.2 ps; a BUFx24 had taken t28's worst down by 15.5 ps and moves its
pins.

t31: the lane driver Vt step
----------------------------

7e19944 adds ``eco_lane_vt.tcl`` (``make top-eco-lane-vt``, after the lane rounds): the drivers of lane nets with a
load over 300 ps (extracted, SS and FF) take their super-low-threshold twins, same footprint and pins, and no net is
routed again. ``make top-final REV=a0`` on t30's lane database (copied into the main build folder)::

    [INFO FLW-0937] 4 lane nets with a load over 300 ps, worst 319.96 ps
    [INFO FLW-0940] 4 lane drivers swapped to their super-low-threshold twins; worst lane load now 314.79 ps
    worst slack max 52.3, worst slack min 12.4

Pictures: ``t31_top_routed.png`` (t31's routed top, ``scripts/layout_picture.py`` from its DEF with the probe's
abstract) and ``t30_congestion.png`` (the congestion map of t30's global route: no overflow; the lanes' M6 rows
over the probes, the relays' drops at the channels).

s37, the whole sign-off run of t31
----------------------------------

``signoff run signoff/ntm_top.toml -D rev=a0 -j 6 --record`` on t31 (6f75cfe, the pending row for slew taken out
before the run; 45 minutes, drc included)::

    FAIL  electrical   fail slew/func/SS: 3 pins over; worst u_arbiter/odd_word[95]$_DFF_P_/SE 0.3204 ns (at most 0.32)
                       fail slew/func/FF: 16 pins over; worst u_arbiter/odd_word[95]$_DFF_P_/SE 0.3378 ns
    PASS  slack, routing, drc, lvs, gatesim, bench, coverage, mutants, equiv, macros, power, ir, crossings, sdc, levels, goals ...
    SIGNOFF FAIL ntm_top-a0 (not signed off): 28 passed; failed: electrical
    figures: ... setup_slack_ns=0.052336 hold_slack_ns=0.012373 ... power_mw=407.08

No lane pin is over the limit any more (s35: 58, up to 391 ps). The pins that fail are the scan enable inputs of
u_arbiter's odd_word registers, 57 loads on one net (net5713) behind a BUFx24 of regular threshold, 320.4 ps at SS:
the wire's slew, with 53.7 ps at the driver's output. In the same reading a BUFx16f of super-low threshold gives
317.5 ps, too close to stand; the cure is the split that the clock ECO already gives the stage registers' scan
enable nets (groups of at most 12 loads), which the next run takes. Setup +52.3 ps and hold +12.4 ps at every
corner and mode (s35: +75.1 and +7.4); no routing violation, drc marker or LVS short.

Own checks on t31 (s37's netlist and parasitics, s32's probe)::

    make check-flat-timing REV=a0
    corner slow: setup 15.7 ps, hold 27.2 ps; noc_clk at 55394 register pins 540.3 to 621.8 ps, skew 81.4 ps: PASS
    corner fast: setup 300.0 ps, hold 4.5 ps; noc_clk 364.3 to 431.3 ps, skew 67.0 ps: PASS
    make check-scan-top REV=a0: 36 chains, 0 mismatches (SCAN SHIFT PASS)
    make check-vt REV=a0: top SLVT 5.1% of cells;  make check-channels REV=a0: PASS, widest 6.048 um

b0's top on t31
---------------

``make top-final REV=b0`` (7e19944): a0's t31 route with b8's views, the clock ECO run again with its own buffer
names and the turn-back allowed::

    Level, slow: ... probes +25.1 ps;  Level, fast: ... probes +14.0 ps
    Round 1: -2 delay buffers in front of each class root
    Balanced, slow: ... probes -3.4 ps;  Balanced, fast: ... probes -3.5 ps
    Clock ECO: 115 cells added, 0 resized, 1217 nets routed again
    ECO detailed route: 4,302, 408, 277, 40, 3, 0 violations
    compare_revisions: PASS, outline and 5460 pins (5922 shapes) identical  (against t31)

A trial of the same ECO on t28, before the turn-back rule, ended with the probes 9.2 ps before the top at SS; its
timing group (from the patched copy) then passed slack (setup +70.7 ps, hold +4.4 ps), and flat timing with b8's
probe passed at SS (skew 50.6 ps) and missed hold at FF by 2.1 ps at one top scan input (scan_in[32] into
u_arbiter/g_drain_input[3].word[37], counted from the strip's reference register). With the rule the same trial
ended at +5.1 and -0.1 ps; it was stopped in its route for t31. b0's top on t31 has not yet been put to sign-off or
flat timing.
