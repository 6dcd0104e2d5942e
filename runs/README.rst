====
Runs
====

Each run up to s48 was made from a clean worktree of the commit named, with its own build folder, so that edits
during a run could not leak into it. The runs of records p28 and t37 (p28 to s58) were made in the main checkout,
and those records name the commits and the changes made while they ran. Times are in ps at the slow corner (SS) with 5% OCV and the setup and hold
uncertainty, unless the record says otherwise. WNS and TNS are setup. Hold is the worst hold slack. Placement
figures use the flow's estimated parasitics, global route figures the global route's.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area um2 (utilization)
   * - s1
     - 389cce5 to 531dc61
     - ntm_probe
     - synthesis, four variants
     -
     -
     -
     -
     -
     - 6,824 at WINDOWS 2 (25,395 cells)
   * - p1
     - 2373d23
     - ntm_probe a0
     - global route, stopped in hold repair
     - -41 (global route)
     - -1,001
     - -92 (macro inputs)
     - 0
     - not routed
     - 7,952 after CTS
   * - p2
     - b945d7a
     - ntm_probe a0
     - CTS; global route without repair
     - -12.5 placed, -4.4 after CTS
     - -533 placed
     - +9.8 after CTS, -132 at global route
     - 0
     - not routed
     - 8,263 (49.8% after CTS)
   * - p3
     - p2 with the macro clock hooks
     - ntm_probe a0
     - CTS, global route without repair
     - -2.8 after CTS
     -
     - +8.7 after CTS
     - 0
     - not routed
     - see record

   * - p4
     - 2827546
     - ntm_probe a0
     - placement, stopped in the tree's repair
     - -93.0 placed
     - -7,507 placed
     -
     -
     -
     - 27,651 cells at synthesis
   * - p5
     - c510cbc
     - ntm_probe a0
     - CTS
     - -2.0 placed, -7.4 after CTS
     - -14.4 placed
     - +9.8 after CTS
     -
     - not routed
     - 8,357 (49.67% after CTS)

   * - p6
     - c510cbc (p5 taken on)
     - ntm_probe a0
     - detailed route, stopped at iteration 28
     - -356.8 at global route, no repair
     - -590,138
     - -150.9 (FF, global route)
     - 0
     - 64 to 90, all M5 pins beside the supply straps at the south edge
     - as p5
   * - p7a
     - 2fd16f3's flow on p5's RTL
     - ntm_probe a0
     - global route, no repair
     - -0.1 after CTS, -315.4 at global route
     - -47,168 at global route
     - +8.1 after CTS, -67.1 at global route
     - 0
     - not routed
     - 3,611 hold buffers after CTS

   * - p8
     - 2fd16f3
     - ntm_probe a0
     - global route, setup repair; detailed route stopped
     - +1.95 after CTS, -51.0 at global route
     - -1,201 at global route
     - +9.9 after CTS, -90.4 at global route
     - 0
     - not routed
     - 27,291 cells at synthesis
   * - p9
     - e75e49e
     - ntm_probe a0
     - detailed route, GDS before the hold ECO; sign-off in part
     - -64.9 (sign-off, SS)
     - -1,097 (109 endpoints)
     - -31.7 (sign-off, FF)
     - 0
     - 0
     - 8,295 (49.54% routed)

   * - p10
     - 52940b1
     - ntm_probe a0
     - global route, stopped in hold repair
     - -0.64 after CTS, -15.1 at global route
     -
     - +8.71 after CTS, -39.6 at global route (20 ps margin)
     - 0
     - not routed
     - 27,385 cells at synthesis
   * - p11
     - 45347c3 (p11d: with the global route hold hook as of 9a462a2)
     - ntm_probe a0
     - detailed route, GDS, whole sign-off (FAIL)
     - -96.7 (sign-off, SS)
     - -724 (55 endpoints)
     - -43.7 (sign-off, FF)
     - 0
     - 1
     - 27,260 cells at synthesis, core 177.55 x 94.77 um
   * - p12
     - 0902508
     - ntm_probe a0
     - detailed route, GDS, whole sign-off (FAIL)
     - -38.9 (sign-off, SS)
     - -171 (24 endpoints)
     - -65.7 (sign-off, FF)
     - 0
     - 0
     - 27,363 cells at synthesis, 52.15% routed
   * - p13
     - e334ab5
     - ntm_probe a0
     - detailed route, stopped (DRT-0255 at the moved register files' off-grid pins)
     - -14.7 after CTS
     -
     - +8.6 after CTS
     - 0
     - not routed
     - register files 5.4 um below the north edge
   * - p14
     - afbb493, Vt ECO stage of ca10eb3
     - ntm_probe a0
     - detailed route, Vt ECO, GDS, whole sign-off
     - -18.9 after the Vt ECO (sign-off, SS); -54.6 before
     - -181 (20 endpoints)
     - -1.5 (sign-off, FF, 2 endpoints)
     - 0
     - 0
     - 50.60% routed, 5,752 hold buffers
   * - p15
     - a1e6d46, 96a1031 from global route
     - ntm_probe a0
     - detailed route, Vt ECO (no gain); stopped before sign-off
     - -129.0 (routed, flow's final report)
     - -1,171
     - -9.3
     - 0
     - 0
     - histogram input copies merged by synthesis
   * - p16
     - a113d42, Vt ECO stage of ca10eb3
     - ntm_probe a0
     - detailed route, Vt ECO, GDS, whole sign-off
     - -9.1 after the Vt ECO (sign-off, SS); -35.8 before
     - -37 (10 endpoints)
     - -7.7 (sign-off, FF, 6 endpoints)
     - 0
     - 1 (short on M4 at the tracker's register file)
     - 51.62% routed, 6,625 hold buffers
   * - p18
     - b0a77f7
     - ntm_probe a0
     - CTS, views after the tree; stopped in detailed route
     - -0.59 after CTS (as p16)
     -
     - +9.28 after CTS (3,763 hold buffers, as p16)
     - 0
     - 1 when stopped
     - p16 again, after the build folder was lost
   * - p19
     - 1cb0116, 6 threads
     - ntm_probe a0
     - detailed route, Vt ECO, GDS, whole sign-off
     - +10.3 after the Vt ECO (sign-off, SS); -21.6 before
     - 0
     - -21.9 (sign-off, FF, 75 endpoints)
     - 0
     - 0
     - 50.94% routed, 5,436 hold buffers
   * - p19e
     - p19's routed database, hold ECO stage of 3d77774
     - ntm_probe a0
     - hold ECO, stopped in its detailed route
     -
     -
     - -25.1 before the ECO (flow's extraction)
     -
     - 1,230,500 at 80% of the first iteration
     - 90 hold buffers added
   * - p19x
     - p19's routed database, a session of the hold ECO with no edits
     - ntm_probe a0
     - first detailed route iteration, stopped
     -
     -
     -
     -
     - 148 at 90% of the first iteration
     - no cell added
   * - p20a
     - a118272 with a first version of the tree sides step, p19's placed database, 4 threads
     - ntm_probe a0
     - CTS, global route
     - -15.9 at global route; -0.1 after CTS
     - -287.5 at global route
     - +11.3 at global route; +9.0 after CTS (3,968 hold buffers)
     - 0
     - not routed
     - tree cells also moved to other drivers
   * - p20b
     - a118272 with the tree sides step, p19's placed database, 4 threads
     - ntm_probe a0
     - CTS, global route
     - -6.1 at global route; +0.4 after CTS
     - -44.2 at global route
     - +11.6 at global route (FF); +9.2 after CTS (4,014 hold buffers)
     - 0
     - not routed
     - no tree net across a macro; 8,473 at global route
   * - b2
     - 45347c3, REV=b0
     - ntm_probe b0
     - placement in p11's outline
     -
     -
     -
     -
     - not routed
     - 28,925 cells, 47.8% placed (a0: 46.2%)
   * - b3
     - 15437b9, REV=b0, p21's floorplan, 6 threads
     - ntm_probe b0
     - global route (flow's repair)
     - -49.9 at global route; +1.0 after CTS
     - -200.1 at global route
     - -1.0 at global route (1,121 hold buffers, 3% bound); +9.9 after CTS (3,903)
     - 0
     - not routed
     - 29,607 cells at synthesis, 48% placed
   * - b4
     - b3's tree, global route step of 04f0c72 without the hold repair at 10 ps
     - ntm_probe b0
     - global route
     - -1.4 at global route
     - -1.7
     - +0.8 at global route (1,493 hold buffers, 4% bound)
     - 0
     - not routed
     - setup repaired again after the hold repair
   * - b5
     - b3's tree, 04f0c72 from global route
     - ntm_probe b0
     - GDS, views, whole sign-off (PASS)
     - +11.3 (sign-off, SS); +11.3 after the Vt ECO (186 cells; -19.4 before); -0.7 at global route
     - 0
     - +0.5 (sign-off, FF); +6.7 at global route (1,493 and 439 hold buffers)
     - 0
     - 0
     - 8,864.6 counted (52.68%), 5,835 hold buffers

   * - t1
     - ae69cb2
     - ntm_top a0
     - placement, with p5's views after its tree
     - +83.6 placed
     - 0
     - -20.3 before the tree
     -
     - not routed
     - 3,501 standard cells (23.7% of the rows)
   * - t2
     - 5d46f36 (the top flow as committed, see the record)
     - ntm_top a0
     - CTS, global route tried
     -
     -
     - +17.3 at FF on the tap inputs
     -
     - not routed
     -
   * - t3
     - be6e25c
     - ntm_top a0
     - global route, stopped (overflow did not fall)
     - CTS: -511 at the probes' scan_en (flow SDC)
     -
     - +10.0 after CTS
     - 387,679 with no extra iteration
     - not routed
     - 17,361 standard cells
   * - t4
     - 84e878a
     - ntm_top a0
     - global route, stopped (overflow in the north band)
     - +48.3 after CTS
     -
     - +9.6 after CTS
     - 90,747 with no extra iteration, about 123,000 after 25
     - not routed
     - 16,275 standard cells, 2,016 of them lane repeaters
   * - t5
     - 11f0920
     - ntm_top a0
     - CTS, stopped in hold repair at the buffer bound
     - 0 before repair
     -
     - -83.3 (5,237 endpoints)
     -
     - not routed
     - spine at the minimum width
   * - t6
     - e334ab5
     - ntm_top a0
     - global route, stopped with overflow, on p12's routed views
     - +35.8 after CTS
     -
     - +5.2 after CTS (181 buffers)
     - 3,942 after 30 iterations
     - not routed
     - lanes out of the top 12 um
   * - t7
     - 6192462 to the tree, a326872 from global route, 8562f50 for the GDS
     - ntm_top a0
     - detailed route stopped after 5 iterations, GDS, sign-off without drc (FAIL)
     - -668.7 (sign-off, SS)
     -
     - -143.8 (sign-off, SS, 4,952 endpoints)
     - 517 after 15 iterations
     - 10,140 at the stop
     - lanes out of the top 30 um
   * - t8
     - fc21f9e with the changes of 52cb85a, on p16's views
     - ntm_top a0
     - global route with repair; detailed route lost in a machine restart
     - -197.2 after the repair at global route (-365.8 before)
     - -3,055
     - -103.2 at global route (tap inputs)
     - 295
     - 7,512 in the first iteration
     - top region at a density of 0.30
   * - t9
     - b0a77f7's top changes on ffbe780, on p16's views
     - ntm_top a0
     - CTS; global route lost in a machine restart
     - +4.55 after CTS
     -
     - +4.98 after CTS (7,809 hold buffers)
     -
     - not routed
     -
   * - t10
     - b0a77f7, p18's views after its tree, 5 threads
     - ntm_top a0
     - detailed route (8 iterations), GDS with p19's GDS
     - -216.2 after the repair at global route (-342.5 before)
     - -15,995
     - -158.8 at global route (hold margin -33 ps after the tree, for views 38 ps late)
     - 327
     - 2,317 at the end (sign-off: 2,318 rule violations, 654 drc markers)
     - the spine's root net still went round (to y 13 um)
   * - t11
     - 3d77774, p19's routed views, 6 threads
     - ntm_top a0
     - detailed route (9 iterations), GDS, whole sign-off (OPEN: every miss pending)
     - -240.7 (sign-off, SS); -122.3 after the repair at global route
     - -36,290 (488 endpoints)
     - -79.3 (sign-off, FF, 4,952 endpoints)
     - 332 (199 after 30 iterations)
     - 2,350 at the end (sign-off: 2,354 rule violations, 664 drc markers)
     - spine guided along the north band
   * - t12
     - b39ad7d, p19's routed views, 6 threads
     - ntm_top a0
     - global route, stopped at the spine guides (a delay buffer below the band)
     - -119.3 after the repair at global route (-312.9 before); +4.0 after the tree
     - -486.6
     - -80.5 at global route; +4.9 after the tree (1,211 hold buffers)
     - 1,514
     - not routed
     - top's registers behind a copy of a probe's spine branch; link registers 200 ps early and 150 ps late
   * - p21
     - 13de399, 6 threads
     - ntm_probe a0
     - GDS, views, whole sign-off
     - +10.6 after the Vt ECO (146 cells; -14.4 before)
     - 0
     - +4.4 (sign-off, worst corner)
     - 0
     - 0
     - 8,552.8 counted (50.83%), 5,087 hold buffers; whole sign-off fails only on its two pending rows
   * - t13
     - 852effc, p19's routed views, 6 threads
     - ntm_top a0
     - detailed route (8 iterations), GDS, whole sign-off (OPEN: every miss pending)
     - -181.3 (sign-off, SS); +0.2 after the repair at global route (-358.6 before); +17.6 after the tree
     - -7,110 (131 endpoints, sign-off)
     - -28.9 (sign-off, FF, 130 endpoints); -26.4 at global route; +5.0 after the tree (665 hold buffers)
     - 53
     - 640 at the end (sign-off: 640 rule violations, 199 drc markers)
     - input registers at the probe pins, the probes' reset copy clocked early, late skew 0
   * - t14
     - 54418b3, p21's routed views, 6 threads
     - ntm_top a0
     - detailed route started, stopped with the session
     - -73.3 at global route after its setup and hold repair (-335.5 before; -76.6 after the setup repair alone); +22.8 after the tree
     - -2,523.9 at global route before repair
     - -11.2 at global route (1,173 hold buffers there); +5.1 after the tree (475 hold buffers)
     - 21
     - 9,818 after the first iteration
     - p21's views (probe insertion 269.8 ps at SS against p19's 310.4 ps); hold repair at global route
   * - t15
     - bd9206f with the branch folded at the root and the class roots fixed, p21's routed views, 6 threads
     - ntm_top a0
     - CTS
     - +12.4 after the tree
     -
     - +5.0 after the tree (1,327 hold buffers)
     -
     - not routed
     - branch ends 39.2 um west of the root; early registers 206 ps before the probes' at SS, 112 ps at FF
   * - t15 (global route)
     - 2aafa0a's flow on t15's tree, p21's routed views, 6 threads
     - ntm_top a0
     - global route; setup repair stopped after 70 minutes
     - -122.2 at global route after 70 minutes of repair (-399.0 before, 101 endpoints)
     - -7,768.8 at global route before repair
     - -129.6 at global route before repair
     - 15
     - not routed
     - superseded by t16
   * - t16
     - 0cf8cda, p21's routed views, 6 threads
     - ntm_top a0
     - detailed route (8 iterations), GDS, whole sign-off (OPEN: every miss pending)
     - -119.5 (sign-off, SS, 102 endpoints); +4.4 after the repair at global route; +23.2 after the tree
     - -3,731 (sign-off, SS)
     - -56.3 (sign-off, FF, 113 endpoints); -12.8 at global route (330 hold buffers there); 225 hold buffers in the tree
     - 0 (5 gcells after the incremental route of the hold repair)
     - 2,733 at the end (sign-off: 2,799 rule violations)
     - broadcast nets in lanes, link registers at zero skew, probes' supply halo 0 above and below
   * - s22
     - p21's routed probe, sources of ede41b3, 4 jobs
     - ntm_probe a0
     - whole sign-off: SIGNOFF PASS ntm_probe-a0 (28 checks)
     - +10.6 (sign-off, SS)
     - 0
     - +4.4 (sign-off, FF)
     - 0
     - 0
     - p21's; the bench with the AHB slave of 59dd58c
   * - s23
     - b5's routed b0 probe, sources of 18ecced, 4 jobs
     - ntm_probe b0
     - whole sign-off: SIGNOFF PASS ntm_probe-b0 (29 checks)
     - +11.3 (sign-off, SS)
     - 0
     - +0.5 (sign-off, FF)
     - 0
     - 0
     - b5's (52.68% routed); the bench with the AHB reset checks
   * - t17
     - 92d5575's flow with the RTL of 59dd58c (1e99161), p21's routed views, 6 threads; sign-off from 18ecced
     - ntm_top a0
     - detailed route (3 iterations), clock and repair ECO with 8 more, GDS, whole sign-off (OPEN: every miss
       pending)
     - -12.7 (sign-off, SS, 10 endpoints); -0.7 after the ECO's repair; +1.7 after the repair at global route
     - -38.3 (sign-off, SS)
     - -4.0 (sign-off, FF, 3 endpoints); +5.0 after the ECO's repair (136 hold buffers)
     - 0
     - 2,903 at the end (sign-off: 2,939 rule violations)
     - own root drivers, spine spacing rule, broadcast edge drivers, lane head buffers, clock ECO
   * - t18
     - 04c9d58 with the top region at 60.048 um (49cce67, not in the flow), p21's routed views, 3 threads
     - ntm_top a0
     - detailed route, stopped there when the build machine was replaced; not run again
     - -17.1 after the repair at global route (-126.7 before)
     -
     - -62.2 after the hold repair at global route (-74.3 before; t17: -15.4)
     - 4
     - not finished
     - top region widened from the strip's length reserve
   * - p22
     - 890e181, 6 threads, on a new build machine
     - ntm_probe a0
     - GDS, views
     - +10.6 after the Vt ECO (146 cells; -14.4 before)
     - 0
     - +4.8 (flow, FF)
     - 0
     - 0
     - p21 again from a clean checkout: the same Vt ECO, routing and sign-off figures
   * - b6
     - 890e181, REV=b0, 6 threads, on p22's floorplan
     - ntm_probe b0
     - GDS, views
     - +11.3 after the Vt ECO (186 cells; -19.4 before)
     - 0
     - +0.5 (flow, FF)
     - 0
     - 0
     - b5 again from a clean checkout: the same Vt ECO and routing figures (53% by the flow's count); outline and 893 pins identical to p22's (``compare_revisions.py``, routed databases and LEFs)
   * - s24
     - p22's routed probe, sources of 890e181, 2 jobs
     - ntm_probe a0
     - whole sign-off: SIGNOFF PASS ntm_probe-a0 (27 checks; lock not applicable in the run's worktree)
     - +10.6 (sign-off, SS)
     - 0
     - +4.4 (sign-off, FF)
     - 0
     - 0
     - figures equal to s22's in runs/signoff.csv
   * - s25
     - b6's routed b0 probe, sources of 890e181, 3 jobs, from the b0 copy
     - ntm_probe b0
     - whole sign-off: SIGNOFF PASS ntm_probe-b0 (28 checks; lock not applicable in the run's worktree)
     - +11.3 (sign-off, SS)
     - 0
     - +0.5 (sign-off, FF)
     - 0
     - 0
     - figures equal to s23's in runs/signoff.csv; [frozen] pins, pin order and outline against p22
   * - t19
     - e4f41fb to the tree, 5c500ba on with the hold margins of 7c1016e, p22's routed views, 8 threads
     - ntm_top a0
     - detailed route, stopped after five iterations
     - +0.1 after the repair at global route (-23.6 before); +11.1 after the tree
     -
     - -4.1 after the hold repair at global route (-16.4 before); +5.0 after the tree
     - 0
     - 31,939 after five iterations (162,520 after the first)
     - late arrivals with the probe's measured register arrivals, lane guides, inner head buffers
   * - u20
     - the broadcast stage's RTL with its flow before it was committed, p22's routed views, 4 threads (a trial)
     - ntm_top a0
     - global route, stopped in its hold repair
     - -18.1 before the repair at global route
     -
     - -16.3 before the hold repair at global route
     - 0
     - not routed
     - stage groups at 632.1 to 645.5 ps at SS against a target of 636.8 ps after the tree
   * - t20
     - c6b6ddf to global route (the RTL with the broadcast stage), its lane guides made again by c87322a on the
       global route database, 6214de4 on; p22's routed views, 8 threads
     - ntm_top a0
     - detailed route, stopped after two iterations
     - +2.6 after the repair at global route (-18.1 before)
     -
     - +5.1 after the hold repair at global route (-16.3 before)
     - 0
     - 164,334 after the first iteration, 49,405 after the second
     - broadcast stage placed and clocked by the flow; lane guides widened
   * - t20n
     - t20's tree, ce9d65d with NTM_LANE_GUIDES=0 from global route on, 8 threads
     - ntm_top a0
     - detailed route (four passes), clock ECO; the ECO's detailed route stopped on DRT-1231 (run record t21)
     - -22.6 after the ECO's repair (-101.3 before, extracted); +2.6 after the repair at global route
     - -2,162.5 after the ECO's repair
     - +8.0 after the ECO's repair (160 hold buffers); +5.1 after the hold repair at global route
     - 0
     - 2,118 after the flow's four passes
     - t20 without lane guides; the ECO's model puts the strip's registers within 80.8 ps at SS and 87.1 ps at FF
   * - t21
     - t20n's synthesis and IO placement; c05ff7c from global placement, 76f9275 and d333639 from detailed route, 8 threads
     - ntm_top a0
     - whole sign-off run: SIGNOFF FAIL, 22 passed; routing, drc and lvs failed on their stale pending rows only; levels (s24 predates the RTL); slack and electrical open
     - -333.3 at sign-off (u_probe_0's drain words); -11.4 after the ECO's repair; +0.5 at global route
     -
     - -19.3 at FF, -2.7 at SS at sign-off; +8.0 after the ECO's repair
     - 0
     - 0 after the ECO's route (130 after the flow's four passes); no drc marker, no LVS short
     - 858 pins over the slew limit; flat skew 133.3 ps at SS and 113.1 at FF, flat setup -285.3 and hold -47.0 ps; the unstaged nets of DR-19.1 positive at both corners
   * - s26
     - 3bf95a1
     - ntm_probe a0
     - whole sign-off run: SIGNOFF PASS (27 checks)
     - as p22
     -
     - as p22
     - 0
     - 0
     - power 49.80 mW at TT
   * - s27
     - 3bf95a1, b0 copy of s26's build
     - ntm_probe b0
     - whole sign-off run: SIGNOFF PASS (28 checks)
     - as b6
     -
     - as b6
     - 0
     - 0
     - power 50.28 mW at TT
   * - t22
     - t21's global placement; cfd0c1b's placement step, 3bf95a1 from the tree on, 8 threads
     - ntm_top a0
     - whole sign-off run: 23 passed; routing, drc and lvs failed, slack and electrical open; its reports were lost with the build machine before they were read
     - -6.8 at global route (-139.6 before its repair)
     -
     - +5.0 at global route
     - 0
     - 0 after the ECO's route
     - lanes' M6 at global route 441 mm against t21's 535; 856 slew pins before and after the ECO's repair
   * - t23
     - t22's tree, 4dd9f8c from global route on, 8 threads
     - ntm_top a0
     - lost with the build machine, no figure read
     -
     -
     -
     -
     -
     -
   * - p23
     - 4dd9f8c, clean checkout on a new build machine, 6 threads
     - ntm_probe a0
     - final, views
     - +10.6
     - 0
     - +4.4 at FF
     - 0
     - 0
     - p22's figures, 50.83%
   * - s28
     - 4dd9f8c, p23's build
     - ntm_probe a0
     - whole sign-off run: SIGNOFF PASS (29 checks, lock included)
     - +10.6
     - 0
     - +4.4 at FF
     - 0
     - 0
     - power 49.80 mW at TT
   * - b7
     - 4dd9f8c on p23's floorplan, 6 threads
     - ntm_probe b0
     - final, views; not signed off on this machine
     - +11.3 after the Vt ECO (186 cells)
     - 0
     - +0.5
     - 0
     -
     - b6's figures
   * - t24
     - 4dd9f8c from a clean checkout on p23's views, 8 threads
     - ntm_top a0
     - detailed route in progress at landing
     - +0.3 at global route (-137.4 before its repair)
     -
     - +5.0 at global route (-16.1 before)
     - 0
     - not routed
     - 20,325 cells placed, north band 3,784 cells (886.0 um2)
   * - p24
     - b7204b8, clean checkout on a new build machine, 6 threads
     - ntm_probe a0
     - final, views, hand-off
     - +10.6
     - 0
     - +4.4 at FF
     - 0
     - 0
     - p22's figures
   * - b8
     - b7204b8 on p24's floorplan, 6 threads
     - ntm_probe b0
     - final, views, hand-off
     - +11.3 after the Vt ECO
     - 0
     - +0.5
     - 0
     - 0
     - b6's figures; compare_revisions against p24 passes
   * - s29
     - b7204b8, p24's build
     - ntm_probe a0
     - whole sign-off run: SIGNOFF PASS (29 checks)
     - +10.6
     - 0
     - +4.4 at FF
     - 0
     - 0
     - power 49.80 mW at TT
   * - s30
     - b7204b8, b8's build, from the patched copy
     - ntm_probe b0
     - whole sign-off run: SIGNOFF PASS (29 checks)
     - +11.3
     - 0
     - +0.5 at FF
     - 0
     - 0
     - power 50.28 mW at TT
   * - t25
     - b7204b8 from a clean checkout on p24's views, 8 threads
     - ntm_top a0
     - final, GDS; sign-off timing group only
     - -103.7 (sign-off timing, 34 endpoints; -137.0 before the ECO)
     -
     - met at every corner
     - 0
     - 0 after the ECO's route (189 after the flow's)
     - 591 slew pins at SS; reset register merged into a stage (fixed in addfa32)
   * - s32
     - d2e24ac (RTL of addfa32), p24's build
     - ntm_probe a0
     - whole sign-off run: SIGNOFF PASS (29 checks)
     - +10.6
     - 0
     - +4.4 at FF
     - 0
     - 0
     - power 49.80 mW at TT; bench figures unchanged
   * - s33
     - d2e24ac, b8's build, from the patched copy
     - ntm_probe b0
     - whole sign-off run: SIGNOFF PASS (29 checks)
     - +11.3
     - 0
     - +0.5 at FF
     - 0
     - 0
     - power 50.28 mW at TT; bench figures unchanged
   * - t26
     - addfa32 to detailed route; clock ECO of 6f025ef on the views of 752f87d; 8 threads
     - ntm_top a0
     - clock ECO; its detailed route left 1,457 violations
     - -10.6 (sign-off timing group, 2 endpoints); +10.9 at global route before its repair; -24.8 routed before the ECO
     -
     - met at every corner (timing group); +12.1 in the ECO's model
     - 0
     - 198 after the flow's route
     - 120 slew pins at SS (timing group; t25 591)
   * - t27
     - 93b92aa from an empty results folder on p24's views (752f87d), 8 threads
     - ntm_top a0
     - final, GDS; whole sign-off s34
     - +29.0 (s34); +2.8 at global route after its repair; +35.6 routed before the ECO
     - 0
     - +4.4 at FF (s34)
     - 0
     - 0 after the ECO's route (79 after the flow's)
     - 93 slew pins at SS (lanes off M6); flat: SS pass, FF hold -2.3 ps at one scan input; skew 76.4 / 63.5 ps
   * - s34
     - 93b92aa, t27's build
     - ntm_top a0
     - whole sign-off run: SIGNOFF FAIL, 26 passed; routing and slack failed on their stale pending rows only; electrical open
     - +29.0
     - 0
     - +4.4 at FF
     - 0
     - 0; no drc marker, no LVS short
     - 93 slew pins at SS, worst 552 ps; power 407.08 mW
   * - t28
     - 78fc180: t27's clock ECO database, then the lane and scan input step (round 1), 8 threads
     - ntm_top a0
     - final, GDS; whole sign-off s35
     - +75.1 (s35)
     - 0
     - +7.4 (s35)
     - 0
     - 0 after the step's route
     - 58 slew pins at SS, worst 391 ps; flat timing PASS at SS and FF (skew 77.7 and 64.0 ps)
   * - s35
     - 78fc180 (pending of e3158e6), t28's build
     - ntm_top a0
     - whole sign-off run: SIGNOFF OPEN, 28 passed; open: electrical
     - +75.1
     - 0
     - +7.4
     - 0
     - 0; no drc marker, no LVS short
     - 58 slew pins at SS; b0's top on t28 (timing only, stopped): hold -2.9 ps at FF on scan_in[14] into u_probe_3
   * - t29
     - aa3c594: round 2 of the lane step (twice the spacing on 134 lanes, a second scan input pad) on t28, 8 threads
     - ntm_top a0
     - stopped in the step's detailed route
     -
     -
     -
     -
     - 8,687 after three iterations (21,486 after the first)
     - round 2 off by default since c888777; a0's results finished again from t28's database (identical DEF and ODB)
   * - s36
     - c888777, from the patched copy; b0's top made from t28 with b8's views and GDS
     - ntm_top b0
     - whole sign-off run: SIGNOFF OPEN, 27 passed; open: slack, electrical
     - +59.9
     - 0
     - -2.9 at FF (scan_in[14] into u_probe_3, 4 endpoints)
     - 0
     - 0; no drc marker, no LVS short
     - 58 slew pins at SS; [frozen] pins, pin order and outline pass against a0's route; power 410.87 mW; flat hold -11.9 ps at FF

   * - t30
     - 45bc10e: lane repeaters at their heights, head relays; 8 threads, synthesis to global placement copied from t27
     - ntm_top a0
     - lane step's route (clock ECO database written, done marker set by hand after an edit of its script)
     - +71.0 at global route; +54.3 routed before the ECO
     - 0
     - +5.0 at global route
     - 0
     - 99 after the flow's three passes; 0 after the clock ECO's route and after the lane step's
     - every lane repeater in its channel (t28: 246 of channel 3's outside it); 219 head relays; worst lane load 319.96 ps
   * - t31
     - 7e19944: t30's lane database and the lane driver Vt step (4 drivers), 8 threads
     - ntm_top a0
     - final, GDS; whole sign-off s37
     - +52.3 (s37)
     - 0
     - +12.4 (s37)
     - 0
     - 0
     - 3 slew pins at SS on one scan enable net; flat timing PASS at SS and FF (skew 81.4 and 67.0 ps); b0's top built on it
   * - s37
     - 6f75cfe, t31's build
     - ntm_top a0
     - whole sign-off run: SIGNOFF FAIL, 28 passed; failed: electrical
     - +52.3
     - 0
     - +12.4
     - 0
     - 0; no drc marker, no LVS short
     - 3 pins at SS over 320 ps (u_arbiter scan enable, 57 loads, 320.4 ps); no lane pin over; power 407.08 mW
   * - p25
     - c9d3246 on a new build machine (empty build folder), 6 threads
     - ntm_probe a0
     - final, GDS, views
     - -53.0 (after the Vt ECO)
     - -739.8
     - +3.3
     - 0
     - 0
     - 16 endpoints, 14 on the histogram's statistics compare of window 0; global route -87.1 after its hold repair
   * - b9
     - 696015a (scan stitch mend) on p25's floorplan, 6 threads
     - ntm_probe b0
     - final, GDS, views
     - +11.0 (after the Vt ECO)
     - 0
     - +4.0
     - 0
     - 0
     - first try on c9d3246 stopped in global placement (FLW-0916, two gated flops at a chain's head)
   * - p26
     - ff931c5 (setup repaired again after the hold repair at global route) to the Vt ECO, 140f33d for the setup ECO
     - ntm_probe a0
     - final, GDS, views
     - +11.5
     - 0
     - +5.1
     - 0
     - 0
     - -29.0 at global route, -0.9 after the Vt ECO, one threshold swap in the setup ECO; a first setup ECO with 10 ps of hold margin (41 buffers) stopped in its route
   * - s38c
     - 0eaf973, p26's build
     - ntm_probe a0
     - whole sign-off run: SIGNOFF OPEN, 27 passed; open: electrical
     - +11.5
     - 0
     - +1.6
     - 0
     - 0; no drc marker, no LVS short
     - 26 slew pins at SS on net4155 (54 loads behind a BUFx5, 347.0 ps); power 49.9 mW; s38 and s38b before it stopped on 7 open nets of a setup ECO and were superseded
   * - s39
     - 05c416e, b9's build, from the patched copy
     - ntm_probe b0
     - whole sign-off run: SIGNOFF PASS, 28 checks
     - +11.0
     - 0
     - +4.0
     - 0
     - 0; no drc marker, no LVS short
     - power 50.3 mW; IR drop 0.53%
   * - t32
     - f01c8a0 (de98b86's clock ECO) to the lane step, 1230101 for the lane Vt step, 8 threads
     - ntm_top a0
     - final, GDS (with p26's probe GDS)
     - +65.0 at global route; lane Vt step: no path under +10
     - 0
     - +4.8 at global route
     - 0
     - 54 after the flow's three passes; 0 after each ECO step's route
     - 21 scan enable nets split (6 outside the stage registers); 1,761 hold buffers; lane Vt step: 5 cells on setup paths to SLVT, 1 stronger driver
   * - t33
     - t32's lane step database with b9's views (1230101)
     - ntm_top b0
     - final, GDS
     - +12.5 (ECO's own model)
     - 0
     - +3.7 (before repair)
     - 0
     - 0 after nine passes of the ECO's route
     - probes shifted to -3.9 ps at SS and -8.7 ps at FF against the top; 164 cells added
   * - s41
     - 05c416e, from the patched copy, t33's build
     - ntm_top b0
     - whole sign-off run: SIGNOFF PASS, 29 checks
     - +11.4
     - 0
     - +8.1
     - 0
     - 0; no drc marker, no LVS short
     - power 411.3 mW; IR drop 1.05%; mutant survivors 8 and 23 (b0's CRC); flat timing PASS at SS and FF (skew 66.7 and 63.1 ps)
   * - p27
     - 0f345a8 (70129ae: 35% slew margin in the last design repair at global route), from p26's CTS database, 6 threads
     - ntm_probe a0
     - final, GDS, views
     - +12.0
     - 0
     - +5.9
     - 0
     - 0
     - -28.8 at global route (229 buffers in 130 nets of the slew margin), -32.5 routed, +12.0 after the Vt ECO (242 cells); worst slew at SS 254.2 ps; utilization 51.77%
   * - s42
     - 0f2690b, p27's build
     - ntm_probe a0
     - whole sign-off run: SIGNOFF PASS, 28 checks
     - +12.0
     - 0
     - +3.5
     - 0
     - 0; no drc marker, no LVS short
     - power 49.9 mW; IR drop 0.74%; a first start stopped itself on the pending row of the slew pins
   * - s43
     - 0f2690b, t32's build with p27's views and GDS
     - ntm_top a0
     - whole sign-off run: SIGNOFF PASS, 29 checks
     - +12.5
     - 0
     - +3.7
     - 0
     - 0; no drc marker, no LVS short
     - power 408.1 mW; IR drop 1.04%; flat timing on its netlists PASS at SS, FAIL at FF (hold -1.4 ps at u_probe_6/u_tap.timestamp[0]); superseded by s47 on t34
   * - s44
     - d7b763c, from the patched copy, t33's build
     - ntm_top b0
     - whole sign-off run: SIGNOFF FAIL, 27 passed; failed: levels
     - +11.4
     - 0
     - +8.1
     - 0
     - 0; no drc marker, no LVS short
     - the copy held the pending row of the a0 top's levels, which nothing failed under; mutants 30 of 30 and 20 of 20 with the trace case's full pairs; superseded by s48
   * - s45
     - 1cd0c8c's patched copy, b9's build
     - ntm_probe b0
     - whole sign-off run: SIGNOFF PASS, 28 checks
     - +11.0
     - 0
     - +4.0
     - 0
     - 0; no drc marker, no LVS short
     - the trace case's full pairs in the bench; written to build/signoff/ntm_probe-b0-s45, so that s39's stood for the b0 top's levels check meanwhile
   * - s46
     - 1cd0c8c's patched copy, t33's build
     - ntm_top b0
     - whole sign-off run: SIGNOFF PASS, 28 checks
     - +11.4
     - 0
     - +8.1
     - 0
     - 0; no drc marker, no LVS short
     - run with ntm_top.toml in place of ntm_top_b0.toml, so without b0's frozen table; superseded by s48
   * - t34
     - 4a2ef21, t32's route with the hold Vt step (top-eco-hold-vt), p27's views and GDS
     - ntm_top a0
     - final, GDS
     - +12.4 (step's own reading)
     - 0
     - +10.9 (step's own reading)
     - 0
     - 0 (no wire changed)
     - 944 cells to RVT (610 scan flops, 334 BUFx2), hold margin 10 ps, 20 ps into probe pins; flat timing on its netlist: hold +4.2 ps at FF
   * - s47
     - 4a2ef21, t34's build
     - ntm_top a0
     - whole sign-off run: SIGNOFF PASS, 29 checks
     - +12.4
     - 0
     - +10.9
     - 0
     - 0; no drc marker, no LVS short
     - power 408.1 mW; IR drop 1.04%; flat timing PASS at SS and FF (hold +4.2 ps at FF, skew 84.1 and 77.8 ps)
   * - s48
     - 1cd0c8c's patched copy, t33's build, ``ntm_top_b0.toml``
     - ntm_top b0
     - whole sign-off run: SIGNOFF PASS, 29 checks
     - +11.4
     - 0
     - +8.1
     - 0
     - 0; no drc marker, no LVS short
     - power 411.3 mW; IR drop 1.05%; mutants with no survivor; flat timing PASS at SS and FF
   * - p28
     - 1eacdc3 from synthesis, then c3ffc2b's Vt ECO (scan flops for hold) and slew step, 6 threads
     - ntm_probe a0
     - final, GDS, views
     - +9.1
     - 0
     - +6.4
     - 0
     - 0
     - -3.7 at global route, -14.5 routed (0 after 10 passes), +10.4 after the Vt ECO (228 cells); net4447 to a BUFx12f by the slew step (14 nets routed again, 0); utilization 51.38%
   * - b10
     - 1eacdc3 and 14fd0d9 (scan stitch) from synthesis on a0's floorplan, then c3ffc2b's Vt ECO and clock step, 6 threads
     - ntm_probe b0
     - final, GDS, views
     - +11.4
     - 0
     - +0.3
     - 0
     - 0
     - -12.9 at global route, 0 after 19 passes, +11.3 after the Vt ECO (336 cells); clock step: 2 leaf buffers moved, 6 delay and 17 hold buffers, 46 nets (0); register arrivals at SS 229.1 to 270.3 ps; utilization 53.01%
   * - s49
     - p28 before the slew step
     - ntm_probe a0
     - whole sign-off run: SIGNOFF FAIL, 28 passed; failed: electrical
     - +10.4
     - 0
     - +6.1
     - 0
     - 0
     - 2 pins over the slew limit on net4447 (386.8 ps at SS)
   * - s50
     - b10 before the clock step, from the patched copy
     - ntm_probe b0
     - stopped after 22 checks, clocks failed
     - +11.3
     - 0
     - +6.4
     - 0
     - 0
     - clock pin slew 66.6 ps at TT on 9 pins (limit 60)
   * - s51
     - c3ffc2b's flow, p28's build
     - ntm_probe a0
     - whole sign-off run: SIGNOFF PASS, 29 checks
     - +9.1
     - 0
     - +6.4
     - 0
     - 0; no drc marker, no LVS short
     - power 49.8 mW; IR drop 0.70%; mutant survivors 20 and 107
   * - t35
     - t32's route to the lane Vt step, the hold Vt step on p28's views, p28's GDS
     - ntm_top a0
     - final, GDS
     - +12.5
     - 0
     - +6.3
     - 0
     - 0 (no wire changed)
     - 34 cells to slower flavours
   * - s52
     - t35's build
     - ntm_top a0
     - whole sign-off run: SIGNOFF PASS, 30 checks
     - +12.5
     - 0
     - +6.3
     - 0
     - 0; no drc marker, no LVS short
     - power 407.5 mW; IR drop 1.04%; mutants 30 of 30, 20 of 20; flat timing PASS at SS (skew 66.2 ps), FAIL at FF (hold -1.8 ps at u_regs/g_rdata_input[3].rdata[19])
   * - t36
     - a0's route before the hold Vt step, balanced again to b10's views (``make top-final REV=b0``), b10's GDS
     - ntm_top b0
     - final, GDS
     - +11.7
     - 0
     - +9.1
     - 0
     - 0 after the ECO route
     - clock ECO: 145 cells, 2,735 nets routed again, spread 63.6 ps at SS; a first try on b10's views before the clock step ended at 105.0 ps
   * - s53
     - b10's build, from the patched copy
     - ntm_probe b0
     - whole sign-off run: SIGNOFF FAIL, 28 passed; failed: record
     - +11.4
     - 0
     - +0.3
     - 0
     - 0
     - wire length 2.7579e+05 against b9's recorded 2.8533e+05; a first start had stopped at the parasitics of six delay nets with escaped names, renamed since
   * - s54
     - t36's build, from the patched copy
     - ntm_top b0
     - stopped
     - 
     - 
     - 
     - 
     - 
     - stopped so that its levels check would read s55, not s53
   * - s55
     - b10's build, from the patched copy, ``--record``
     - ntm_probe b0
     - whole sign-off run: SIGNOFF PASS, 28 checks
     - +11.4
     - 0
     - +0.3
     - 0
     - 0; no drc marker, no LVS short
     - power 50.3 mW; IR drop 0.82%; mutant survivors 21 and 107; b0's figures written to runs/signoff.csv
   * - s56
     - t36's build, from the patched copy, ``ntm_top_b0.toml``, ``--record``
     - ntm_top b0
     - whole sign-off run: SIGNOFF FAIL, 28 passed; failed: levels
     - +11.7
     - 0
     - +9.1
     - 0
     - 0; no drc marker, no LVS short
     - started beside s55, which empties build/signoff/ntm_probe-b0 at its start, so the levels check found no probe run of this GDS and power (8.8 mW) left out the probes; mutants 30 of 30, 20 of 20; no drc marker or LVS short; flat timing on its netlists PASS at SS and FF (hold +0.3 ps at FF, skew 69.8 and 62.5 ps); its figures were not taken into runs/signoff.csv
   * - t37
     - a918dc5 (built in the main checkout before the stage's prologue moved to eco_route.tcl in the same commit): t35 with ``top-eco-hold-probe``, p28's GDS
     - ntm_top a0
     - final, GDS
     - +12.5
     - 0
     - +10.9
     - 0
     - 0 after the ECO route (64, 0)
     - 23 delay buffers at 18 register inputs of probe 3's read data, 41 nets routed again
   * - s57
     - t36's build, from the patched copy, ``ntm_top_b0.toml``, ``--record``, alone after s55
     - ntm_top b0
     - whole sign-off run: SIGNOFF PASS, 29 checks
     - +11.7
     - 0
     - +9.1
     - 0
     - 0; no drc marker, no LVS short
     - power 411.2 mW; IR drop 1.05%; mutants 30 of 30, 20 of 20; flat timing on its netlists PASS at SS and FF (hold +0.3 ps at FF); b0's top figures written to runs/signoff.csv
   * - s58
     - t37's build, ``--record``
     - ntm_top a0
     - whole sign-off run: SIGNOFF PASS, 29 checks
     - +12.5
     - 0
     - +10.9
     - 0
     - 0; no drc marker, no LVS short
     - power 407.5 mW; IR drop 1.04%; mutants 30 of 30, 20 of 20; flat timing on its netlists PASS at SS and FF (hold +6.4 ps at FF, inside the probes; skew 66.2 and 67.8 ps); a0's top figures written to runs/signoff.csv

Records: ``s1_windows.rst``, ``p1_probe.rst``, ``p2_probe.rst``, ``p3_macro_clock.rst``, ``p5_probe.rst``,
``t1_top.rst``, ``p6_probe.rst`` (p6 and p7a), ``p8_probe.rst`` (p8 and p9), ``t2_top.rst``, ``p10_probe.rst``
(p10, p11 and p12), ``t3_top.rst`` (t3, t4 and t5), ``p13_probe.rst`` (p13 to p16), ``t6_top.rst`` (t6 and t7),
``p19_probe.rst`` (p17 to p19x), ``t8_top.rst`` (t8 to t11), ``p20_probe.rst`` (p20a, p20b and p21),
``t12_top.rst`` (t12 to t15), ``t16_top.rst`` (t15's global route and t16), ``b3_probe.rst`` (b3 to b5), ``t17_top.rst``
(t17, with s22 and s23), ``t19_top.rst`` (t19, with p22, b6, s24 and s25 in the table only), ``t21_top.rst`` (t20n's
end, t21, t22, t23 and t24, with s26, s27, p23, s28 and b7), ``t25_top.rst`` (p24, b8, s29, s30, t25 and t26), ``t27_top.rst`` (t27, s34, t28, s35 and t29),
``t30_top.rst`` (t30, t31, s37 and b0's top on t31), ``t32_top.rst`` (p25, p26, b9, t32, t33, s38 to s41), ``p27_probe.rst`` (p27, t34, s42 to s48), ``p28_probe.rst`` (p28, b10, t35, t36, s49 to s56), ``t37_top.rst`` (t37, s57, s58).
