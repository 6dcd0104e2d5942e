Runs t15 (global route) and t16: the top with its broadcast nets in lanes
========================================================================

Both runs are ntm_top a0 on p21's routed views (probe insertion 269.8 ps at SS), at 6 threads.

t15 at global route
-------------------

t15 (2aafa0a's flow: the branch to the top's registers folded back at the root, the class roots fixed in the
spine row, the link registers that drive the probes clocked 200 ps early) was recorded through the tree in t12 to
t15. Its global route ended with an overflow of 15 (t13: 53), but before repair the worst setup slack was
-399.0 ps on 101 endpoints and hold -129.6 ps, and the setup repair stopped at -122.2 ps on u_probe_4's drain
words into the input registers (u_arbiter/g_drain_input[4].word[48]) for 70 minutes. It was stopped there in
favour of t16.

What t16 changes
----------------

The configuration write data into u_probe_7 was t13's worst path (-181.3 ps at sign-off). Its extracted net
showed why: after the early register and two hold buffers, three of repair_design's band repeaters, about 200 um
apart, drove it at 218, 230 and 208 ps each at SS, and the DEF showed those nets on M4 and M2 in the north band
(net6659: 198 um of M4). The extracted resistance of a lane net that ran on M2 in the south band was 6,122 ohm
for 180 um, 34 ohm/um, against about 15 on M6 (run t7). The point-to-point lanes themselves were 94.3% on M6 (178 of
189 mm), apart from 33 lane nets of u_probe_0 with lanes between 5.9 and 13.0 um, which global routing took into the
south band.

t16 (0cf8cda) therefore

- runs the 93 broadcast nets of each side (ts_count, cfg_write, cfg_addr, cfg_wdata, trig_freeze and the
  probes' reset) in lanes too: one chain a side from the top region outwards, a repeater in each channel, each
  probe's pin on the segment that passes over it (lanes.tcl; 2,574 lane repeaters, 597 lanes a side 0.131 um
  apart). Scan enable and test mode keep the band's repeaters;
- clocks every link register with the probes' registers (NTM_EARLY_SKEW 0), which the 100 ps skew target across
  the hierarchy asks for;
- sets the probes' supply halo to 0 above and below, so that the bands' M5 straps begin at the rail next to the
  probes. In t13 they began one row out (VSS M5 from 99.877 um in the north band, the rail at 99.36 um), and that
  rail reached a strap only through the top region, which gave the VSS drop of 5.60% at x 830 um.

The run started again from synthesis, since the placement step read the new lanes and the floorplan the new
grid.

After the tree::

    [INFO FLW-0979] 2574 lane repeaters in 6 channels, 186 broadcast chains among the lanes
    [INFO FLW-0996] Registers: 1119 with the top, 107 early, 1328 late; the top's at 15.0 ps after the probes'
    slow: noc_clk: 2554 registers, mean 568.0 ps, from 549.8 to 585.2 ps (probe registers at 562.9 ps)
    fast: noc_clk: 2554 registers, mean 387.6 ps, from 380.0 to 398.9 ps (probe registers at 370.4 ps)

Setup +23.2 ps and 225 hold buffers (t15: 1,327). Tap inputs: worst hold -4.0 ps at SS before the repair at
global route, worst setup +275.9 ps.

Global route: no overflow after 15 iterations (t13: 53, t15: 15). Four endpoints missed setup, and the repair
left +4.4 ps (u_arbiter/g_drain_input[0].word[30]). The hold repair (330 buffers) left -12.8 ps at FF on two of
u_probe_4's drain words into the input registers: the net runs straight from the probe's pin to the register,
and the repair at global route gave up on it (RSZ-0064), while a repair on the same database with placement
parasitics puts a buffer on it. The incremental route after the repair left an overflow of 5 gcells of one
track each over u_probe_4's north edge. M6 at the top region's edges: 619 and 599 guides cross the west and east
edges, 43% and 42% of the free tracks over the probes.

Detailed route: 18,803 violations after the first iteration, 5,556 after the second, 2,733 after the eighth (the
last four took it down by 102 only). The fifth iteration's report puts them at x 600 to 900 um (u_probe_3's east
half, the top region and u_probe_4) and y 70 to 100 um: the probes' north edges (1,206 of 2,785 between 95 and
100 um) and the heights of the broadcast chains' first segments (70 to 90 um), which in t13 came down from the
band instead. The layout picture is ``t16_top_routed.png``.

Whole sign-off run (``signoff run signoff/ntm_top.toml -D rev=a0 -j 6 --record``, 50 minutes): SIGNOFF FAIL only
because two pending rows no longer fail, ir and levels (both rows are removed; the top now reads s21's PASS report
of the probe). 22 checks pass; open: routing, drc, lvs, slack, electrical.

.. list-table::
   :header-rows: 1

   * - check
     - t13
     - t16
   * - setup at SS
     - -181.3 ps, 131 endpoints
     - -119.5 ps, 102 endpoints (TNS -3.73 ns)
   * - hold
     - -28.9 ps at FF, 130 endpoints
     - -56.3 ps at FF (113), -33.5 ps at TT (5), -5.0 ps at SS (2)
   * - slew over 320 ps at SS
     - 562 pins, worst 660.1 ps
     - 215 pins, worst 634.9 ps (lane_buf_2_617/A)
   * - routing rule violations
     - 640
     - 2,799
   * - LVS shorts
     - 103
     - 68
   * - drc markers on 333 windows
     - 199 in 6 rules
     - 523 in 11 rules (V6 spacing 241, M6 horizontal spacing 124, M7 vertical spacing 94)
   * - IR drop VSS / VDD
     - 5.60% / 0.95%
     - 1.04% / 0.95% (both inside u_probe_0's load at 33 um)
   * - power
     - 401.7 mW
     - 403.8 mW

The worst setup path of the sign-off run, and u_probe_0's worst drain word from an own timing run on the routed
database with its SPEF (slow corner, no OCV derate; it gives the same -88.1 ps as the sign-off run)::

    u_regs/cfg_wdata[0]/CLK             741.4 ps (the probes' registers: about 584 ps at u_probe_7)
    QN, INV, wire5584, wire5583         397.8 ps to channel 5 (the flop's QN alone 162.7 ps, slew 279 ps)
    lane_buf_5, _6, _7                   97.2, 132.0, 136.2 ps (one segment a probe)
    u_probe_7/cfg_wdata[0]             1544.9 ps, required 1425.4 ps: -119.5 ps

    u_probe_0/noc_clk                   399.7 ps (u_probe_7: 313.9 ps)
    u_probe_0/drain_data[28]            516.9 ps inside the probe
    wire7170, wire7169, lane_buf_1,     40.4, 56.2, 119.1, 156.0, 152.5, 135.2 and 49.8 ps
      _2, _3, u_arbiter/wire6060, D
    g_drain_input[0].word[28]/CLK       654.9 ps: -88.1 ps

Three physical causes add up, none in the RTL:

- The branch to the top's registers runs later after routing than the tree step estimated. Its first two
  segments take 93 and 83 ps at SS against the east spine's 60 and 57 ps, and the top's registers stand 70 to
  160 ps after the probes' registers (u_regs/cfg_wdata[0] at 741 ps, the arbiter's even_word[11] at 767.4 ps
  against u_probe_7's registers at 563.4 ps). The configuration write data into u_probe_7 would pass by about
  40 ps with the top's registers level with the probes'.
- The west half of the spine reaches u_probe_0 86 ps after the east half reaches u_probe_7: its first two
  segments take 92 and 75 ps. The branch to the top's registers folds back along the same stretch of band.
  The spine's and the branch's nets are all on M6 after routing (t16's DEF: 95 to 100% of each net's length) and
  of the planned lengths (128.6 to 134.1 um for the first two segments of both halves and of the branch), so neither
  layer nor length explains the difference. The root's one net (265.7 um) feeds the branch and both halves,
  and the branch's first two segments run along the band west of the root beside the west half's first two.
  The shared trunk and the coupling between the neighbouring runs are the likely causes; the next run is to
  take the branch from a root of its own or away from the west half's tracks and see.
- Some of u_probe_0's lanes still leave M6: in the drain path above, three lane segments take 119 to 156 ps where
  an M6 lane of the same length takes 62 to 64 ps (u_probe_0's drain_count[0], lane_buf_1_1 and lane_buf_2_2).

With the spine's halves level, the top's registers level with the probes' and the drain lanes on M6, the two
paths above would pass by roughly 40 and 160 ps on t16's extracted delays. This is an estimate from the paths, not
a run.

Flat timing across the hierarchy (``make check-flat-timing``, t16's netlist and SPEF with p21's): setup
-217.0 ps at SS (u_probe_7/u_regs.wdata_q[30]) and +83.8 ps at FF; hold -67.0 ps at SS and -82.0 ps at FF
(u_probe_4's drain words into the input registers); noc_clk skew 204.0 ps at SS (563.4 to 767.4 ps) and 165.1 ps
at FF (391.8 to 557.0 ps) over 54,698 register pins, against 100 ps (t13: 267.0 and 168.9 ps, with the early
registers).

Own scripts on t16: ``vt_mix.py`` on the routed top, SLVT 10.6% of 18,906 cells (PASS); ``channels.py`` on the
placed top, channels 6.048 um, the top region 45.792 um between the halos with 7,943 cells (PASS).

Scan shift through every chain of the routed netlists (``make check-scan-top``: t16's routed top with p21's routed
probe netlist in each instance, Icarus, 10.8 minutes): 36 chains, 32 of them through one chain of one probe each
(1,628 and 1,629 flops) and the top's own four (851, 851 and 852 noc_clk flops and 138 fabric_clk flops),
SCAN SHIFT PASS with no mismatch. The probe alone on p21 passes as before after the script took the top's case
in (four chains, 1.0 minute).
