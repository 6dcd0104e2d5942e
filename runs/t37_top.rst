Run t37: hold from the probes into the a0 top, and b0's top signed off
======================================================================

Two items of the readout mend's pass (run record p28) were left: flat timing of the a0 strip missed hold at FF by
1.8 ps on one path out of probe 3, and b0's top sign-off (s56) had failed its levels check because it ran beside
its probe's run. This record covers the a0 top's hold step (t37), b0's top sign-off run again (s57), a0's top
sign-off on t37 (s58) and flat timing of both revisions on those runs.

The runs were made in the main checkout at 6612baa and the commits after it (d45cfb0, which changed the README
only, and a918dc5, the new stage); the probes' builds and sign-off runs (p28, b10, s51, s55) are those of record
p28. 6 threads for the sign-off runs, 8 for the top.

Hold out of the probes (t37)
----------------------------

The path that missed in flat timing of t35 (s52's and s51's netlists)::

    u_regs/g_rdata_input[3].rdata[19]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  437.05  435.22   -1.84 (VIOLATED)
    u_regs/g_rdata_input[3].rdata[25]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  436.52  436.91    0.39 (MET)
    u_regs/g_rdata_input[3].rdata[26]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  435.69  436.74    1.05 (MET)

runs from probe 3's ``cfg_rdata[19]`` through the probe's output buffer and the top's ``lane_head_1014``
(BUFx12f, already RVT) into the top's per-probe input register of the read data. The top's own timing through
p28's views read +6.3, +8.4 and +9.2 ps at those three pins, so flat timing reads paths out of a probe about 8 ps
worse than the views do. The hold Vt step had no slower flavour to give.

The new stage ``top-eco-hold-probe`` (a918dc5, ``flow/ntm_top/eco_hold_probe.tcl``) runs after the hold Vt step
in a0. It reads the routed top with its own extraction, takes each top register input whose worst hold path at
FF starts in a probe and has less than 16 ps (``TOP_ECO_HOLD_MARGIN_FROM_PROBE``), and puts BUFx2 (LVT) delay
buffers just ahead of it, one at a time up to three, while setup keeps 20 ps. Only the new cells' nets are routed
again. On t35's routed database::

    [INFO FLW-1004] 750 hold paths at FF under 16 ps, 18 of them from a probe into a top register
    [INFO FLW-1009] u_regs/g_rdata_input[3].rdata[19]$_DFF_P_/D: 2 buffers, hold 6.3 to 22.3 ps, setup 635.1 ps
    [INFO FLW-1010] Hold ECO from the probes: 23 delay buffers at 18 register inputs, 0 still under 16 ps, 41 nets routed again

All 18 inputs are probe 3's read data. The detailed route went 64 and 0 in two passes (14.5 minutes); the ORFS finish
and GDS steps (``do-finish``, ``do-gds`` with p28's GDS) followed. The run used the stage before its prologue
moved into ``eco_route.tcl`` in the same commit, so its log names the slack line FLW-1001 where the committed
script writes FLW-0918; the commands are the same.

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
   * - s57
     - ntm_top b0, t36, ``ntm_top_b0.toml``, ``--record``, after s55
     - SIGNOFF PASS, 29 passed
     - +11.7 ps
     - +9.1 ps
     - 411.2 mW
   * - s58
     - ntm_top a0, t37, ``--record``
     - SIGNOFF PASS, 29 passed
     - +12.5 ps
     - +10.9 ps
     - 407.5 mW

s57 is s56 run again alone, on the same GDS, with s55's probe run in place: the levels check passes and the power
counts each probe with the 50.3 mW of s55. IR drop 1.05% (VSS) and 0.96% (VDD). Mutants 30 of 30 and 20 of 20, no
drc marker, no LVS short. Its figures replace s48's b0 top rows in runs/signoff.csv.

s58 is t37's sign-off. Its worst hold at FF is now +10.9 ps (s52 on t35: +6.3 ps at the path above), setup
is unchanged at +12.5 ps, IR drop 1.04% (VSS) and 0.95% (VDD), mutants 30 of 30 and 20 of 20, no drc marker, no
LVS short. It ran with ``--record`` and wrote a0's top rows of runs/signoff.csv (cell area 5,230.5 um2 against
t35's 5,228.8, from the 23 buffers); with the record written, the record check is not applicable, so 29 checks
passed where s52 had 30.

Flat timing
-----------

Flat timing of a0 on s58's and s51's netlists (``make check-flat-timing REV=a0``) passes at both corners: SS
setup +9.1 ps, hold +22.8 ps, skew 66.2 ps over 55,418 register pins; FF setup +257.7 ps, hold +6.4 ps, skew 67.8
ps. The worst hold at FF is now inside the probes (``u_tracker.rec_rsp_latency[12]`` scan input, p28's own +6.4
ps), no longer on a path out of a probe. The same check with t37's ORFS netlist and extraction, before s58, read
the same.

The own checks that read the a0 top were run again on t37: SLVT share 5.0% (``make check-vt``), scan shift of the
36 chains through the probes with no mismatch (``make check-scan-top``), compare_revisions against t36 (outline
and 5,460 pins identical) and ``make top-handoff REV=a0``, whose func FF hold is now +10.9 ps and whose other
figures are t35's.

Flat timing of b0 on s57's and s55's netlists gives what it gave on s56's: SS setup +11.4 ps, hold +15.7 ps, skew
69.8 ps over 56,610 register pins; FF setup +257.1 ps, hold +0.3 ps (b10's own scan path in the statistics), skew
62.5 ps.

The probe steps after the move
------------------------------

a918dc5 moved the ECO scripts' shared prologue into ``eco_route.tcl``, which the probe's setup step (a0) and
clock step (b0) also use. Both were run again at 10a324a on copies of their input databases, in scratch build
folders (``make probe-eco-setup REV=a0`` and ``make probe-eco-clock REV=b0`` with ``PROBE_WORK`` set, the earlier
stages held with ``-o``, 6 threads):

- a0's setup step from p28's ``5_route_pre_setup.odb``: the same log lines (net4447 to BUFx12f, 14 nets routed
  again), the same route (234, 172, 172, 5, 0) and a ``5_route.odb`` identical byte for byte to p28's.
- b0's clock step from b10's ``5_route_pre_clock.odb``: the same log lines (2 buffers moved, 6 delay and 17 hold
  buffers, 46 nets), the same route (244, 192, 191, 9, 3, 3, 0), and a database whose DEF is identical to that of
  b10's routed database, in which the six delay nets had been renamed by hand after the first run. The two .odb
  files differ in their bytes, not in what they hold, so the plain delay names now come from the step itself.

Not run: ``make signoff`` whole from a clean checkout; either probe from synthesis with these scripts.
