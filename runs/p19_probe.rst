=========================================
p18 and p19: a reset register per unit
=========================================

The build folder was lost with a machine restart, and with it p16's database and views. p17, a run with
reset register copies and a regrouped scan order, was stopped by the restart before it ended and left nothing.

p18
---

p18 (b0a77f7, 6 threads) has p16's sources and flow, so that the top could have views again. Its tree came out
exactly as p16's, which shows that runs repeat at a fixed thread count::

    worst slack max -0.59
    worst slack min 9.28
    [INFO RSZ-0032] Inserted 3763 hold buffers.

Its views after the tree were written for a head start of the top (t10). p18 was stopped in detailed routing,
with one violation left, once p19 had routed better.

p19
---

p16's worst path after the Vt ECO ran from the one reset register into the interval snapshot::

    Startpoint: reset_n$_DFF_P_
    Endpoint: u_counter.snapshot[94]$_SDFF_PN0_
                                     -9.14   slack (VIOLATED)

That register drove every synchronous reset in the probe through one buffer tree. In p19 (1cb0116, 6 threads) each
unit has its own copy of the reset register, loaded from rst_n in the same cycle. A keep attribute on the always
block holds the nine copies apart in synthesis (on the signal declarations it did not), and all nine are in the
netlist. The bench and the four-state reset check pass on the new RTL.

.. list-table::
   :header-rows: 1

   * - SS unless noted
     - p16
     - p19
   * - after the tree, setup / hold
     - -0.6 / +9.3 ps (3,763 hold buffers)
     - +1.5 / +8.8 ps (3,682 hold buffers)
   * - global route, after repair
     -
     - setup -5.1 ps, hold -15.7 ps (1,062 hold buffers, stopped at the 3% bound), overflow 0
   * - detailed route
     - 1 violation, 75 minutes
     - 0 violations, 44 minutes
   * - setup after routing
     - -35.8 ps (TNS -444.8 ps)
     - -21.6 ps (TNS -78.9 ps)
   * - setup after the Vt ECO (sign-off)
     - -9.1 ps, 430 cells swapped
     - +10.3 ps, 131 cells swapped
   * - hold (sign-off)
     - -7.7 ps at FF, 6 endpoints
     - -21.9 ps at FF (75 endpoints), -15.7 ps at TT (22), -3.4 ps at SS (3)
   * - pins over the slew limit
     - 3, worst 364.4 ps
     - 0, worst 302.3 ps against 320 ps
   * - clock pin slew at TT
     - pass
     - 3 pins at up to 105.0 ps against 60 ps
   * - utilization (own check)
     - 51.62%
     - 50.94% (5,436 hold buffers)

The worst setup path is now inside the interval counter (``u_counter.interval_length[19]`` to
``u_counter.remaining[30]``, +10.3 ps), and none of the five worst starts at a reset register.

Sign-off of p19 (one whole run, 6 cores, 18 minutes): 25 checks pass. Open or failing:

- slack: hold at every corner, 75 endpoints at FF, 68 of them scan inputs in the histogram statistics. The flow's final report gives the worst of them (its own
  extraction, FF)::

      Startpoint: u_histogram.g_statistics[0].latency_in_t5[12]$_DFFE_PP_
      Endpoint: u_histogram.g_statistics[0].sum_high[13]$_SDFF_PP0_ (SI)
        130.11   43.30  105.86 ^ clkbuf_leaf_2_noc_clk/A
                                -24.14   slack (VIOLATED)

  The statistics' clock gate hangs on a branch of the tree that runs from (83.4, 73.2) um to (119.6, 81.8) um,
  across the tracker's register file, with 130 ps of slew and 43 ps of wire at FF. Those registers capture late,
  and the scan paths into them miss hold.
- clocks: three registers of the histogram (``latency_saturated_t4[15]``, ``[27]`` and ``[28]``) are on a leaf
  driven from the register file's east side while they sit west of it, 105.0 ps at TT against 60 ps.
- mutants: 29 of 30 and 19 of 20 pass. The survivors are the interval count's bit 30 and the histogram's soft read,
  as in p16. The new copy ``tap_reset_n`` stuck at 1 was proved equivalent.

Both misses come from tree nets that cross the tracker's register file, as in p12 and p13. Scan shift passes on
the routed netlist (four chains of 1,628 and 1,629 flops) and the SLVT share is 5.9%. p19 is the probe that the top
uses from t11 on.

p19e
----

p19e took p19's routed database into the hold ECO stage (3 ps margin). The repair added 90 buffers and reopened
180 nets, but its detailed route then reported 1,230,500 violations at 80% of its first iteration, as p8's ECO
had (526,267 at half), and it was stopped. The ECO stage now also moves register clock pins over a slew bound to
the nearest other leaf of their tree. On p19's database that picks exactly the three histogram registers, but the
stage has not run through, so p19's hold and clock slew misses stay open.

p19x ran the same session on p19's routed database with no edits (fillers removed, with and without the
incremental global route around nothing, 4 threads). Its first detailed route iteration stood at 148 violations
at 90%, against 1,230,500 at 80% in p19e, so the blow-up comes with the 90 buffers and their 180 reopened nets,
not with the session. The repair resized no cell. Its endpoints were mostly the trace RAMs' write data and the tap
registers, not the scan inputs that sign-off lists, so the ECO's own hold view differs from sign-off's as well.
