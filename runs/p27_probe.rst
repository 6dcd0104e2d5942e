Run p27: the a0 probe's slew pins, and sign-off again at both levels
===================================================================

Run p26 left 26 pins over the 320 ps slew limit at SS, all on net4155 (53 loads behind place4156, a BUFx5), at
347.0 ps. A stronger driver meets the limit on the same wires, but none of the probe's ECO routes on the routed
database converged (run record t32), so the fix goes in before the detailed route.

Cause
-----

We read every signal net of p26 twice: in a global route of its ``5_1_grt`` database with global route
parasitics, and on its detailed route with the extraction of ``5_route_pre_vt``. net4155 read 236.8 ps at global
route and 346.3 ps routed, 1.46 times as much; its loads span 37 by 11 um.
The placement estimate read 194.4 ps. On other nets of more than 16 loads the ratio lay between 0.93 and 1.30::

    net       loads  global route  routed  ratio  driver
    net4155      53      236.8      346.3   1.46   BUFx5_ASAP7_75t_L
    net4519      78      178.0      232.0   1.30   BUFx10_ASAP7_75t_L
    net4562      58      166.0      212.0   1.28   BUFx5_ASAP7_75t_L
    net4602     104      234.7      265.0   1.13   BUFx5_ASAP7_75t_L

The design repair at global route keeps the flow's slew margin of 20%, so it left every net under 256 ps there.
70129ae makes the last design repair of ``global_route_setup.tcl`` keep 35% (``PROBE_GRT_SLEW_MARGIN``): a net
that leaves global route at 208 ps reaches 304 ps at the worst ratio seen.

Run
---

p27 is ``make probe-final REV=a0`` and the views at 0f345a8 (the flow of 70129ae), 6 threads, in p26's build
folder with everything from ``5_1_grt`` on removed, so synthesis to CTS are p26's databases unchanged. The global
route stage gave p26's figures up to the new repair, which found 134 nets over its target and added 229 buffers in
130 of them (4 resized).

.. list-table::
   :header-rows: 1

   * - figure
     - p26
     - p27
   * - setup at the end of global route
     - -29.0 ps (TNS -640.9)
     - -28.8 ps (TNS -308.7)
   * - hold at the end of global route
     - +10.4 ps
     - +2.4 ps
   * - detailed route
     - 0 after 9 passes, 2,853 s
     - 0 after 9 passes, 2,811 s
   * - routed, before the Vt ECO
     - setup -39.8 ps, hold +5.1 ps
     - setup -32.5 ps, hold +4.4 ps
   * - Vt ECO
     - 424 cells, setup +11.5 ps
     - 242 cells, setup +12.0 ps, hold +5.9 ps
   * - setup ECO
     - no change
     - no change
   * - noc_clk late mean at the registers (views)
     - 259.0 ps SS, 172.8 ps FF
     - 259.5 ps SS, 173.1 ps FF
   * - worst slew at SS (sign-off)
     - 347.0 ps, 26 pins over 320 ps
     - 254.2 ps
   * - utilization (``scripts/utilization.py``)
     - 51.54%
     - 51.77%
   * - SLVT share (``scripts/vt_mix.py``)
     - 6.8%
     - 6.6%

The detailed route went 14,167, 2,759, 2,324, 305, 94, 37, 13, 13 and 0. ``make check-scan REV=a0`` shifts the four
chains (1,628, 1,629, 1,628 and 1,629 flops) with no mismatch.

Sign-off
--------

s42 at 0f2690b (the trace case's full pairs in the bench) gives::

    SIGNOFF PASS ntm_probe-a0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=49.902 period_ns=0.9375 setup_slack_ns=0.01198 hold_slack_ns=0.003529 timed_endpoints=27308

IR drop 0.74% (VDD) and 0.63% (VSS). The mutant check left survivors 19 and 107 of the probe's draw, as before. A
first start of s42 stopped itself at the electrical check on the pending row of the slew pins, which nothing fails
under any more; the row went and the run was started again.

The routed top t32 was read with p27's views by the sign-off command's slack and electrical groups alone
(``--only slack,electrical``): setup +12.5 ps at SS and hold +3.7 ps at FF, the figures of s40 on p26's views, so the
top's clock ECO and lane steps were not run again. Its GDS was merged again with p27's (``do-gds``), and s43 gave
``SIGNOFF PASS ntm_top-a0: 29 passed`` (setup +12.5 ps, hold +3.7 ps, power 408.1 mW, IR drop 1.04%).

Flat timing on s43's and s42's netlists passed at SS (setup +11.8 ps, hold +24.5 ps, skew 84.1 ps) and failed at
FF::

    u_probe_6/u_tap.timestamp[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  421.53  420.15   -1.39 (VIOLATED)
    u_probe_5/u_tap.timestamp[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  424.81  423.74   -1.06 (VIOLATED)
    u_probe_1/u_tap.timestamp[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  420.30  419.96   -0.34 (VIOLATED)

With p26 the same path had read +0.8 ps. It runs from u_stage_6.ts_count[0] (SDFHx1, LVT, clock-to-output 29.8
ps) through _2084_ (INVx1, already RVT) and the probe's input812 (BUFx2) to the tap register. The top's own
timing, through the probe's view, read these paths above +10 ps (the step below left them alone at a 10 ps
margin), so flat timing reads them at least 11 ps worse. The probe's tree from its pin to that register is about
170 ps at FF; where the view and the flat netlist part by those 11 ps was not traced.

Top t34: hold Vt step
---------------------

``top-eco-hold-vt`` (4a2ef21) runs ``flow/common/eco_vt.tcl`` on the routed top after the lane Vt step, with no
route: hold paths under 10 ps, and under 20 ps into a probe's pin, take the next slower flavour on the first data
cell that keeps 30 ps of setup, scan flops included (``NTM_ECO_HOLD_FLOPS``), and a flop stays swapped only while
every pin of it keeps the 10 ps setup margin. A first run with 10 ps everywhere swapped 3 flops, hold +3.7 to
+10.1 ps, and left the flat paths alone, so the margin into probe pins went to 20 ps. On t32's route with p27's
views::

    Vt ECO hold round 1: 938 swaps, worst hold 10.9 ps, worst setup 12.4 ps
    Vt ECO hold round 2: 6 swaps, worst hold 10.9 ps, worst setup -1729.3 ps
    Vt ECO: 944 cells swapped

The setup figure of round 2 is the session's own: read again from the written database, setup is +12.4 ps and
hold +10.9 ps. 610 scan flops (290 of them the stage registers' ts_count bits) and 334 BUFx2 went from LVT to RVT.
Flat timing on a netlist written from that database, with s43's and s42's parasitics, passed at FF (hold +4.2 ps)
and SS (setup +11.8 ps). The step changes no clock cell, so the insertion delays stand. b0's top starts from a0's
database before the step (``5_route_lane_vt.odb``), which is the one t33 was built from.

Sign-off again
--------------

.. list-table::
   :header-rows: 1

   * - run
     - level and build
     - verdict
     - setup
     - hold
     - power
   * - s42
     - ntm_probe a0, p27
     - SIGNOFF PASS, 28 passed
     - +12.0 ps
     - +3.5 ps
     - 49.9 mW
   * - s45
     - ntm_probe b0, b9, with the trace case's full pairs
     - SIGNOFF PASS, 28 passed
     - +11.0 ps
     - +4.0 ps
     - 50.3 mW
   * - s47
     - ntm_top a0, t34
     - SIGNOFF PASS, 29 passed
     - +12.4 ps
     - +10.9 ps
     - 408.1 mW
   * - s48
     - ntm_top b0, t33 (``ntm_top_b0.toml``)
     - SIGNOFF PASS, 29 passed
     - +11.4 ps
     - +8.1 ps
     - 411.3 mW

s44 and s46 on t33 came before s48: s44 ran from a b0 copy that still held the pending row of the a0 top's
levels and failed that check on it (``nothing fails under the pending row``), and s46 ran with ``ntm_top.toml``, so
without b0's frozen table. s45 wrote to ``build/signoff/ntm_probe-b0-s45``, so that s39's run stood for s46's
and s48's levels check meanwhile; both are on the same GDS and RTL. s48's mutant draw catches 8 and 23 (b0's CRC).

Flat timing (``make check-flat-timing``): a0 on s47's and s42's netlists passes at SS (setup +11.8 ps, hold +25.6
ps, skew 84.1 ps) and FF (setup +257.6 ps, hold +4.2 ps, skew 77.8 ps); b0 on s48's and s39's netlists passes at
SS (setup +11.4, hold +24.4, skew 66.7 ps) and FF (setup +256.8, hold +2.6, skew 63.1 ps). Also on t34: scan
shift of the 36 chains with no mismatch, SLVT 5.0%, compare_revisions PASS on both levels (893 and 5,460 pins),
and ``make handoff`` with every SDC passing at every corner.

Not run: the probe's ECO route, whose slew step stays in ``eco_setup.tcl``, off by default (7c53f83), and is not
needed by p27.
