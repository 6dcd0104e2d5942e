# Jarandilla-NTM

Jarandilla-NTM is the NoC performance and trace monitor strip of a mid-size FPGA, in ASAP7 at 1.067 GHz. It
taps eight NoC links, counts flits per sample interval, measures request-to-response latency in log-scale
histograms, records filtered traffic as delta-coded trace, and writes the trace back into the NoC on the
low-priority credit class. The strip is eight copies of one hardened probe partition (`ntm_probe`) around a top
level (`ntm_top`) that holds the timestamp, the AHB-Lite register slave, the cross-triggers and the trace
arbiter. Two revisions share one outline and one pin placement: `a0`, and `b0` with a CRC-16 of each read
response's payload in its trace record.

![ntm_probe routed, run p14](runs/p14_probe_routed.png)

*The probe partition after detailed routing (run p14, 177.6 x 95.3 um, the frozen outline): the trace buffers at
the west and east edges, the register files north of center with a 4.32 um routing channel above them, the tap
registers along the south edge. The routed strip of run t7 is in [runs/t7_top_routed.png](runs/t7_top_routed.png).*

## Targets and results

Figures are from the runs named, recorded in [runs/](runs/README.rst), and the sign-off figures of the last whole
probe run are in [runs/signoff.csv](runs/signoff.csv) (written by `signoff run --record`, run p14). Bench, mutant
and coverage figures are from the CI dry run of `.ci/run` in a clean clone with an empty HOME (a326872, 10 steps passed in 12.5 minutes) and from
p14's sign-off. Nothing is signed off: the probe's whole sign-off run fails only on slack, and the top is routed with violations and
has had a sign-off run without drc, which fails.

| target | specification | measured | run |
|---|---|---|---|
| bench_tap_flits_per_cycle | 2.0 | 2.0 | bench, workload run |
| bench_trace_flits_per_cycle | 1.0 at the minimum credit count (12) | 1.0 | bench, workload run |
| mutants | 26 of 30, 14 of 20 | top: 30 of 30, 20 of 20; probe: 29 of 30, 18 of 20 (survivors listed below) | CI dry run; p16 sign-off (current RTL and bench) |
| coverage | 90% of lines and branches | 100% and 100%, two listed exclusions | CI dry run, p14 sign-off |
| trigger to freeze | 8 noc_clk cycles | last RAM write in T8 at the latest, 72 freezes | `make freeze-ram` |
| window statistics | exact against a cycle model | 15,470 binned results, carries, saturation, wraps and clears | `make histogram-stats` |
| probe size | about 24,000 cells | 27,359 cells at WINDOWS 2, flat | p14 synthesis |
| probe outline (frozen) | | die 177.552 x 95.31 um, core 177.552 x 94.77 um | p11, kept since |
| probe timing after CTS, SS, OCV, scan | within 5% of 937.5 ps (-47 ps) | setup -8.3 ps, hold +8.6 ps | p14 |
| probe routed, sign-off timing | setup at SS, hold at SS and FF, with OCV | setup -18.9 ps on 20 endpoints after the Vt ECO (-54.6 ps before); hold -1.5 ps at FF on 2 endpoints | p14, sign-off |
| probe routing | no marker | 0 | p14 |
| probe utilization | 51% routed (a0) | 50.60% routed, with 5,752 hold buffers | p14 |
| noc_clk skew in the probe | 5% of the period at port registers | port skew 19.2 ps at SS against 46.9 ps; clock pin slew 49.2 ps at TT against 60 ps | p14, sign-off |
| scan shift | every chain | four chains of 1,600 and 1,601 flops, no mismatch on the routed netlist | p14 |
| probe power and IR drop | 1.5% per level | 49.3 mW; IR drop 0.84% | p14, sign-off |
| SLVT share | at most 35% of cells | 6.0% (p16: 5.9%) | p14 after the Vt ECO |
| b0 utilization in the a0 outline | at most 56% | 47.8% placed (28,925 cells, +6.1%) | b2 |
| a0 and b0 outline and pins | identical | outline and 893 pins identical after placement | b2, `compare_revisions.py` |
| top size (own logic) | about 12,000 cells | 6,556 cells in the top region, with port buffers and 2,016 lane repeaters in the bands and channels | t7 |
| strip and channels | channels at most 12 um | 1,505.95 x 102.87 um, 14.6 to 1; channels 6.048 um between probes, 1.728 um to the top region | t7, `scripts/channels.py` |
| noc_clk spine to the probes, SS | | 291.2 to 292.8 ps | t7, after the top's tree |
| noc_clk insertion delay (mean register arrival) | stated for integration | probe registers 633.4 / 433.0 ps, top registers 646.6 / 403.1 ps at SS / FF | t7, estimate after the tree on p12's routed views |
| top global route | no overflow | 517 after 15 iterations (t6: 3,942 after 30) | t7 |
| M6 at the top region's edges | DR-11 | 731 and 701 guides cross the west and east edges, 54% and 52% of the free tracks over the probes | t7 |
| top detailed route | no violation | 10,140 violations when stopped after 5 iterations | t7 |
| top routed timing | setup at SS, hold at SS and FF | setup -668.7 ps, hold -143.8 ps at SS (no repair after global routing) | t7, sign-off |
| noc_clk skew across the hierarchy | 100 ps | 221.1 ps at SS over 52,506 register pins (711.5 ps at the arbiter to 932.6 ps at p12's late packer registers); flat setup -615.4 ps, hold -38.1 ps at SS; the fast corner not run | t7 with p12's netlist, `make check-flat-timing` |
| sign-off | SIGNOFF PASS at every level | probe: FAIL, slack open (27 checks pass); top: FAIL on a routed database with violations (sign-off without drc; bench, coverage, mutants, gatesim, equiv, power, clocks, sdc, constrained and exceptions pass) | p14; [signoff/pending](signoff/pending) |

## Status

Closed: the trial netlist at full size, and the second review's cases (design review DR-12 to DR-16).

Open, for the first full pass (routing, GDS and sign-off at every level):

- Probe. p14 (afbb493, with the Vt ECO stage) is routed to GDS with no violation and signed off in one whole run:
  27 checks pass and only slack stays open, at -18.9 ps of setup at SS on 20 endpoints and -1.5 ps of hold at FF
  on 2 scan inputs. The late registers of p12, behind its port skew, clock slew and most of its hold misses, came
  from a clock net routed round the west register file (160 um of wire for a 25 um span), not from the clock
  gates. The register files now stand 4.32 um below the north edge, so that routes cross above them, and p14's
  port skew is 19.2 ps against 46.9 ps, its clock pin slew 49.2 ps against 60 ps, and its utilization 50.60%
  against 51%. Setup after routing was -54.6 ps in the packer's decision stage, and the Vt swap ECO on the routed
  database (`make probe-eco-vt`) took it to -18.9 ps without touching a wire. The remaining setup paths run
  through the interval counts' carry chains, which the RTL now steps in two 16-bit halves (a1e6d46). p15, the
  first run with that change, came out at -129 ps, because synthesis had merged the histogram windows' input
  copies into one register. Each window now loads its own copy (a113d42), and p16 (a113d42), the first run with both changes, reached -9.1 ps of setup after the ECO, with hold at -7.7 ps at FF, one routing short left by the detailed router, three pins over the slew limit and 51.62% utilization, so p14 stays the best routed probe. The worst path left in both is the synchronous reset into the interval snapshot.
- RTL freeze is not stated yet: the RTL changed in this pass (interval counts and histogram input copies), and it
  is frozen once a routed sign-off of the changed RTL shows no timing miss that the RTL causes.
- Top. t7 (a326872 and 8562f50 for the GDS) is the top's first routed database and GDS, on p12's routed
  probe views, which share p14's outline and pins. The hold repair after the top's tree had spent its buffers on
  tap inputs that met hold by a few ps (t5); with 5 ps of margin it took 165 endpoints. Global routing overflowed
  over the inner probes' north edges, where their own 172 nets each look for M6 tracks: keeping the lanes out of the
  probes' top 30 um and derating M5 and M7 less took it from 3,942 to 517, but not to zero. The flow's own global
  route step could not serve the top (its repair stalled, and its incremental routes stop at any overflow), so the
  top runs a step of its own without repair, and detailed routing started from the overflow and was stopped after
  5 iterations with 10,140 violations so that the top reaches GDS and sign-off in this pass. Its sign-off run
  (without drc, which ran apart and did not finish) fails on routing, LVS shorts, slack (setup -668.7 ps on the
  outer probes' drain buses, hold -143.8 ps at the tap inputs), slew, a VSS rail of the south band that is cut off,
  unlisted crossings and unlisted constant outputs. Each is in signoff/pending. The flow's final report stopped on
  the same VSS check (PSM-0069), and the GDS was written by the flow's GDS step on its own. Flat timing at SS gives a noc_clk skew of 221.1 ps
  across the hierarchy against 100 ps, its latest registers being p12's late packer registers.
- b0 is placed in the frozen a0 outline (47.8%) with the same outline and pins; it is not routed, so the
  comparison of both revisions on routed databases is not done.
- Mutant survivors, in the probe's draw on the current RTL and bench (p16, and again in a mutants-only run on the
  same sources): 19 (the REQ_SEEN interval count's bit 30 stuck at 0), 109 (window 0's hit count bit 31 stuck at 0)
  and 106 (`~count_enable` stuck at 1 in the histogram's soft read). No bench that the sign-off command accepts can
  kill them:
  - 19 and 109 need an interval of 2^30 or 2^31 events, one a cycle at most, about 13 and 26 hours of simulation
    at the bench's 23,000 cycles a second. No register loads the interval counts (INTERVAL and clear_counters
    restart them at 0), the command rejects a bench that reaches into the design, and its mutants run a flattened
    netlist in which those registers have no name. The same case with bit 16 stuck at 0 fails the bench, so the
    counts are checked at full width.
  - 106 changes only a bin read issued one to three cycles after the CTRL write that stops counting, before that
    write is acknowledged, and the configuration bus allows one access at a time. A side-by-side probe bench of
    the real and the mutated RTL (outside the repository) showed the difference only for such reads. A read issued
    in the acknowledge cycle samples the fresh word with no cycle to spare; the specification does not say how soon
    after counting stops the bins may be read.
  The packer's `held != 0` survivor of p12 and p14 is caught by a new trace case, and the top's interval timer reset
  is set aside by the sign-off command now that the top's scan is listed as inserted at layout.
- The probe's own port budgets are the project's derivation from the top's, not the specification's.
- The AHB slave holds HREADYOUT low during the fabric reset, as the specification says; AHB-Lite expects a slave
  to drive it high during reset. It is harmless on a bus whose master is idle in reset, and it is listed here.

## Using it

    make cases          expected results from the reference model (model/)
    make bench          lock, design and bench at both levels (signoff)
    make mutants        mutants of the top-level bench
    make probe-cts      ntm_probe through CTS (REV=a0 or b0); probe-place, probe-route and so on per stage
    make probe-eco-vt   Vt swap ECO on the routed probe for setup, before probe-final's last stage
    make probe-eco      hold repair on the routed probe (PROBE_ECO=1 puts it before probe-final)
    make histogram-stats  the window statistics of ntm_histogram against a cycle model
    make probe-views    the probe's LEF and Liberty, one corner a session, for the top
    make probe-handoff  GDS, netlist, SPEF, LEF, Liberty per corner and SDCs of the routed probe
    make b0-src         the b0 sources: the patches of eco/b0 applied to a copy
    make freeze-ram     the trigger-to-freeze check on the trace RAM writes
    make top-place      ntm_top through placement, with the probe's views
    make checks         the project's own checks (scripts/checks.mk)
    make ci             everything CI runs; this is the test command
    make signoff        every level to GDS, signoff on each, then our own checks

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
| doc/ | specification, interface, design review |
| runs/ | run table, run records and layout pictures |
