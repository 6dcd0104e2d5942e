Run t32: the histogram mend through both levels, on a new build machine
=======================================================================

The build machine was replaced before this pass, with an empty build folder, so both probes and the top were built
again from clean worktrees. The RTL is that of c9d3246 (the histogram's pulse cycle counts as clearing). Thread
counts as before: probes 6, top 8.

Probes
------

p25 (``make probe-final REV=a0`` and the views, c9d3246, 78 minutes on the loaded machine) routed to no violation
and ended at -53.0 ps of setup at SS after the Vt ECO, hold +3.3 ps. 16 endpoints, 14 of them the histogram's
``g_statistics[0].maximum[*]`` from ``saturated_t5[0]`` through the 16-bit compare of the statistics::

    startpoint clock (noc_clk_regs tree)     374.7 ps   u_histogram.g_statistics[0].saturated_t5[0]
    endpoint clock (gated tree, low_clk)     278.5 ps   u_histogram.g_statistics[0].maximum[2]
    _22861_  (MAJx3 to OR3)     38.5 ps of wire, 129 ps slew
    net9245  (BUFx12f to BUFx4f) 57.4 ps of wire, 173 ps slew
    slack                        -53.02 ps

At global route the flow's setup repair had reached -8.0 ps; the hold repair that follows stopped at its 3% bound
(RSZ-0060, 1,093 buffers) and, with its legalization, left setup at -87.1 ps. b0 has repaired setup again after the
hold repair since run b3, for the same pattern. ff931c5 runs that step in both revisions
(``global_route_setup.tcl``); 8d75d6c adds a setup ECO on the routed probe after the Vt swaps
(``make probe-eco-setup``, ``eco_setup.tcl``): sizing and buffering on extracted parasitics, hold after it, only
new and resized cells moved and their nets routed again.

p26 (ff931c5 to the Vt ECO; synthesis to CTS equal to p25's) went the same way to the first hold repair, and the
second setup repair took global route from -87.1 to -29.0 ps. Routed (0 violations), the Vt ECO took setup from
-39.8 to -0.9 ps (416 cells). The setup ECO of 8d75d6c then needed one threshold swap for +11.5 ps, but its hold
repair at 10 ps of margin added 41 buffers to a probe whose hold read +5.1 ps, and their detailed route stood at
309, 175 and 484 violations after its third to fifth passes. It was stopped. 140f33d repairs hold in that step
only where it misses and writes a database whose thresholds alone changed without a route; run so, on the same
database::

    [INFO FLW-0918] Routed: setup -0.9 ps (total -0.9 ps), hold 5.1 ps
    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
    [INFO FLW-0918] Setup repaired: setup 11.5 ps (total 0.0 ps), hold 5.1 ps
    [INFO FLW-0918] Hold repaired: setup 11.5 ps (total 0.0 ps), hold 5.1 ps

The finish stage reads setup +11.53 ps. p26's views differ from p25's by 0.6 ps at most in the register arrivals
(late mean 259.0 against 259.6 ps at SS, 172.8 against 173.3 ps at FF) and by 0.9 ps in trig_event's clock to
output, so the top, balanced on p25's views (below), stands on p26's.

b9 (``make probe-final REV=b0``, 696015a, on p25's floorplan) first stopped in global placement: the scan stitch
met two gated flops at the head of a chain's stripe (FLW-0916), which 696015a mends by bringing the stripe's first
free flop forward (unchanged where the old swaps sufficed, as in p25). It then routed to no violation, with setup
+0.6 ps at global route and +11.0 ps after the Vt ECO (102 cells), hold +4.0 ps. b9 was built before the setup ECO
stage existed; its setup clears that stage's 10 ps margin, so the stage would change nothing on it (not run).

Top a0 (t32)
------------

``make top-eco-lane-vt REV=a0`` from f01c8a0 in a worktree of its own, 8 threads, with p25's views. The top started
on views written from p25's CTS database, so that it need not wait for the routed probe; p25's final views
replaced them before global route's timing repair had read them, and p26's (0.6 ps apart, above) before the final
stage. The clock ECO script of de98b86 (the scan enable threshold read in ps) was in the worktree before that
step ran. Global route, no overflow, setup +65.0 ps and hold +4.8 ps after its repair (t30: +71.0 and +5.0);
detailed route 54 violations after the flow's three passes (t30: 99).

Clock ECO::

    [INFO FLW-0976] Level, slow: mean register arrival of the probes 582.4 ps, of the top 617.5 ps, probes -35.1 ps
    [INFO FLW-0976] Balanced, slow: mean register arrival of the probes 628.2 ps, of the top 614.8 ps, probes +13.4 ps
    [INFO FLW-0970] Balanced, slow: probe registers 570.3 to 655.0 ps, top registers 584.9 to 647.8 ps, spread 84.7 ps
    [INFO FLW-0970] Balanced, fast: probe registers 382.6 to 459.9 ps, top registers 402.4 to 462.0 ps, spread 79.4 ps
    [INFO FLW-0917] Scan enable net net5713: 56 loads, worst pin slew 265.4 ps
    [INFO FLW-0906] 21 scan enable nets split (6 of them outside the stage registers, over 250 ps), up to buffer 97
    [INFO FLW-0905] After the scan enable split: 32 pins over the slew limit, 0 over the capacitance limit
    [INFO RSZ-0032] Inserted 1761 hold buffers.
    [INFO FLW-0975] Clock ECO: 1876 cells added, 1 resized, 10210 nets routed again

Its route ended at 0 violations. The lane step (round 1) found 507 lane nets over 250 ps (worst 541.8 ps), padded
the 32 probe scan inputs and routed to 0. The lane Vt step then swapped one driver (worst lane load 327.2 to 322.8
ps) and read setup at -13.3 ps on trig_event of u_probe_7 into u_trigger.frozen: 519.9 ps from the probe's clock
pin to its pin, then five lane buffers of low threshold (147.3 and 119.5 ps for the segments over u_probe_6 and
u_probe_5) and the freeze OR tree. 1230101 extends the step, which then ran again from the lane rounds' database::

    [INFO FLW-0940] 1 lane drivers swapped to their super-low-threshold twins; worst lane load now 322.75 ps
    [INFO FLW-0997] 5 lane cells on paths under 10 ps of setup swapped to their super-low-threshold twins
    [INFO FLW-0998] 1 lane drivers made stronger, 2 nets routed again

Route 0 violations. Extracted again and read at SS with p25's views: no pin over the slew limit, no lane over 300
ps, and no setup path under 10 ps.

Two accidents in this run, neither of which changed the routed database. Checking the worktree out at 1230101
(config.mk changed) made the next make call run synthesis again before it was stopped, and the final stage's
first call, with the probe's view folder named differently, ran synthesis, floorplan and global placement
again (3_1 to 3_3) before it was stopped. The netlist written again was compared with the one the floorplan had
read (same instances, masters and nets, apart from the floorplan's own tie cells), and the later stages' files
were given back their order by date, so make took the routed database as it stood. The results folder's 1_* to
3_3 files and logs are those of the stopped calls.

b0's top (t33)
--------------

``make top-final REV=b0`` on t32's lane step database with b9's views: b9's probe registers stand about 9 ps
earlier than p26's (late mean 249.9 against 259.0 ps at SS), and the clock ECO shifted the probes back::

    [INFO FLW-0976] Balanced, slow: mean register arrival of the probes 610.0 ps, of the top 613.8 ps, probes -3.9 ps
    [INFO FLW-0976] Balanced, fast: mean register arrival of the probes 422.2 ps, of the top 431.0 ps, probes -8.7 ps
    [INFO FLW-0906] 1 scan enable nets split (1 of them outside the stage registers, over 250 ps), up to buffer 5
    [INFO RSZ-0032] Inserted 155 hold buffers.
    [INFO FLW-0975] Clock ECO: 164 cells added, 0 resized, 2653 nets routed again

Its route ended at 0 violations after nine passes.

Insertion delay
---------------

``make top-clock-report TOP_REPORT_STAGE=6_final`` on both tops, one corner a session, mean of early and late::

    a0 SS  noc_clk: 3250 registers, mean 573.0 ps; spine mean 347.8 ps; fabric_clk: 138 registers, mean 141.6 ps
    a0 TT  noc_clk mean 462.0 ps; spine 282.5 ps; fabric_clk 103.3 ps
    a0 FF  noc_clk mean 403.5 ps; spine 247.8 ps; fabric_clk 83.4 ps
    b0 SS  noc_clk mean 573.0 ps; spine 338.0 ps; fabric_clk 141.5 ps
    b0 TT  noc_clk mean 461.9 ps; spine 275.9 ps; fabric_clk 103.3 ps
    b0 FF  noc_clk mean 403.5 ps; spine 243.0 ps; fabric_clk 83.4 ps

The stated figures had been t17's (614, 496 and 434 ps) and, for fabric_clk, t16's (134.6, 99.4 and 81.1 ps).
The noc_clk port registers lie within 28.7 ps (a0) and 29.2 ps (b0) of the mean at SS.

Sign-off
--------

- s38 and s38b (probe a0 on p26, stopped or superseded): the first found 7 open nets, which the setup ECO's
  threshold swap had left without wires when it wrote its database without a route (140f33d), and one hold miss of
  2.6 ps at the tap input u_tap.req_valid_q; both gone after dce9b06. Both found 26 pins over the slew limit at SS
  on net4155 (54 loads behind a BUFx5, 347.0 ps at _35505_/A1). Read with s38b's SS parasitics, that driver's SLVT
  twin gives 334.7 ps, a BUFx6f 323.7, a BUFx8 310.7 and a BUFx12f 297.9 ps. The setup ECO's slew step of 88fb192
  resized three drivers and routed their six nets again, and that route stood at 361, 184 and 545 violations
  after three passes, as the probe's ECO routes with 41 and with 19 touched nets had before (309 to 484, and 230 and
  167). It was stopped, the step is off by default (7c53f83), and the slew pins are a pending row.
- s38c (probe a0, p26 as the Vt ECO of dce9b06 left it): ``SIGNOFF OPEN ntm_probe-a0 (not signed off): 27 passed;
  open: electrical``, setup +11.5 ps, hold +1.6 ps, power 49.9 mW, IR drop 0.74%, no routing violation, drc marker
  or LVS short.
- s39 (probe b0, b9): ``SIGNOFF PASS ntm_probe-b0: 28 passed``, setup +11.0 ps, hold +4.0 ps, power 50.3 mW.
- s41 (top b0, t33): ``SIGNOFF PASS ntm_top-b0: 29 passed``, setup +11.4 ps, hold +8.1 ps, power 411.3 mW, IR drop
  1.05%. Its mutant draw left survivors 8 and 23, both in b0's CRC; the check passed its bar.
- Flat timing of b0 (t33 with s41's and s39's netlists): PASS at SS (setup +11.4, hold +24.4 ps, skew 66.7 ps over
  56,586 register pins) and at FF (setup +256.8, hold +2.6 ps, skew 63.1 ps).
- s40 (top a0, t32) started after s38c and had not ended at this stop. Read from its log and reports then: 20 checks
  passed (timing, parasitics, electrical, routing, LVS, power and IR among them), setup +12.5 ps at SS and hold +3.7 ps
  at FF, no pin over the slew limit. Its levels check is open with the probe's slew pins.
- Flat timing of a0 (t32 with s40's and s38c's netlists): PASS at SS (setup +9.9, hold +23.1 ps, skew 82.4 ps over
  55,394 register pins) and at FF (setup +257.7, hold +0.8 ps, skew 77.9 ps).

Own checks on these builds: SLVT share 6.8% (p26), 5.9% (b9) and 5.0% (both tops); channels PASS; scan shift
through the probes' four chains and the top's 36 chains with no mismatch in both revisions; the four-state reset
check PASS in both; compare_revisions PASS on the probes (893 pins) and the tops (5,460 pins); utilization of
p26 51.54%, over its 51% target (b9 52.68%, under 56%).

Pictures: ``t32_top_routed.png`` (t32's final DEF with the probe's abstract, ``scripts/layout_picture.py``) and
``t32_congestion.png`` (t32's global route, no overflow).
