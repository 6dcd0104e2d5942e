============================================================
t8 to t11: repair after global routing and the spine's route
============================================================

t7 left three causes behind its misses, each read from its paths and its routed wires:

- The outer probes' drain lanes were routed on M2 through the south band, where a 184 um segment has about
  6.1 kOhm. The drain bus setup miss of -668.7 ps came from those segments, not from the buffers on them.
- The spine's root net went round the north band, whose M6 was full beside the top region while the clock was held
  to M6 and M7. The probes' clock pins then saw 0.51 ns at SS against 0.29 ns after the tree, which is the tap
  inputs' hold miss (-143.8 ps) and most of the skew across the hierarchy.
- All of the top's cells sat in the north half of the top region at a placement density of 0.55, and the first
  detailed route iteration's violations gathered there (x 740 to 780 um, y 86 to 100 um).

t8
--

t8 (fc21f9e with the changes of 52cb85a, 6 threads, on p16's routed probe views) took these changes:

- PLACE_DENSITY 0.30, so that the top's cells spread over the top region's height (y 20 to 100 um, at most 33%
  in any 10 um slice).
- The lanes keep out of the probes' top 15 um only. At 30 um the lanes were about 95% full, and global routing put
  them into the bands on M2.
- Global routing is resistance-aware and weights the 30% most critical nets.
- A setup repair on global route parasitics in the top's own step (ten passes, sizing and buffering, then an
  incremental route that takes the congestion).
- The row at the die's south edge is removed. Its VSS rail had no vias to the grid, which was the grid failure of
  t7.
- The hold repair after the tree may use 40% of the cells in buffers. p16's views leave 5,143 tap inputs a few ps
  short at FF, and the default bound of 20% stopped the tree step.
- Scan ports are not timed for setup in the func mode (they carry data only while shifting).

.. list-table::
   :header-rows: 1

   * - t8, SS unless noted
     - t7
     - t8
   * - setup / hold after the tree
     - +35.6 / +5.0 ps
     - +4.55 / +4.98 ps (about 7,800 hold buffers)
   * - global route overflow
     - 517
     - 295 (M5 107, M7 166)
   * - M6 guides at the top region's west and east edges
     - 731 and 701
     - 680 and 674 (50% of the free tracks over the probes)
   * - setup after global routing, before repair
     - -477.6 ps
     - -365.8 ps (probe scan output to the scan_out port)
   * - setup after the repair
     -
     - -197.2 ps, TNS -3,055 ps on 117 endpoints
   * - hold after global routing
     - -121.1 ps
     - -103.2 ps (tap inputs)
   * - first detailed route iteration
     - 17,813 violations
     - 7,512 violations

On global route parasitics, the worst drain path of t8 reads::

    probe_0 clock pin (spine detour)               397.6 ps
    probe clock to drain_count (p16's view)         483.6 ps
    lane segments, BUFx6f, far-end slew 266 ps     about 150 ps each
    arbiter capture clock                           545.7 ps
    slack                                           -237 ps

The lane segments are limited by their wire, so a larger buffer gains little (BUFx12f is 0.972 um wide and the
channel rows are 2.8 um). The probe's drain outputs leave through about 230 ps of logic after its clock insertion,
so the rest of that path is the probe's to shorten.

The spine still went round: the root's east repeater took 141.6 ps at FF on its detour, and the tap inputs missed
hold by -103.2 ps. The spine and the top's clock trunks now route on M4 to M7, where M4 has room beside the top
region. The scan data ports get ten shift periods in the flow's SDC, as the scan controls do, so that repair after
global routing leaves them alone (b0a77f7).

t8's detailed route and t9 (its successor with the clock layers and the scan multicycle, stopped at global route)
were ended by a machine restart, and their databases were lost with the build folder. Neither reached GDS.

t10
---

t10 (b0a77f7, 5 threads) was a head start of the top on p18's views after its tree, while p18 routed. With those
views the hold repair after the tree stopped at its bound::

    [INFO RSZ-0032] Inserted 9038 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The tap inputs read 33 ps short at FF after 9,038 buffers. A view written after the tree gives the probe's
registers about 40 ps more clock latency than the routed probe has, so the inputs look later than they are. t10
then took a hold margin of -33 ps after the tree (4,775 hold buffers) to reach routing at all, and its hold
figures are not the design's.

Its global route ended with 327 overflow. The spine's root net was still routed round, now down to y 13 um over
the probes and back, although the clock could use M4 to M7::

    guides M6 ... 620.16 13.11 753.54 13.68
    guides M7 ... 752.97 13.68 753.54 100.89
    156.363  176.382 ^ clock_spine_east_repeater_1/Y (BUFx16f_ASAP7_75t_SL)    (FF)

A trial route of t10's tree database with the clock on M4 and M5 only kept the spine in the north band, but the
band's M4 overflowed (1,677) and the root segment took 213 ps at FF. Since no layer range keeps the spine in
the band, its nets now get their guides there after global routing (``flow/ntm_top/spine_guides.tcl``, from t11 on).

After the repair at global route, setup was -216.2 ps (TNS -15,995 ps), on u_probe_0's drain count into the
arbiter. Detailed routing went 9,108, 3,212, 3,564, 2,749, 2,411, 2,373, 2,330 and 2,317 violations in its eight
iterations (t7: 10,140 after five). The final report's power grid check now passes on both supplies::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

and the flow wrote the GDS with p19's routed GDS merged (p18 was stopped before its GDS, and both have the same
abstract). The flow's final report gives setup -365.6 ps.

Sign-off of t10 (one whole run, drc included, 6 cores, 44 minutes, with the configuration and RTL of cd968e8):
19 checks pass, among them grid, structure, equiv, bench, coverage, mutants and gatesim. The scan inputs into the
probes showed up as 32 unlisted crossings, since the func SDC leaves their setup untimed. They are now listed as
a static crossing in func. Setup was -351.8 ps at SS on the drain bus and hold -217.2 ps at FF on 5,152 tap
inputs. Flat timing at SS (t10 with p19's netlist)::

    corner slow: setup -302.0 ps, hold -61.6 ps
    noc_clk at 53402 register pins: 595.2 ps at u_regs/bus_rdata[14]$_DFFE_PP_/CLK to 840.5 ps at u_probe_5/u_histogram.g_statistics[1].sum_low[15]$_SDFF_PP0_/CLK, skew 245.2 ps

t11
---

t11 (3d77774, 6 threads) is the top on p19's routed views, with the spine's guides. After the tree, setup was
+5.5 ps and hold +5.0 ps with 715 hold buffers (p19's views leave the tap inputs far less short than p16's). The
spine reached the probes' pins at 289.9 to 292.3 ps at SS on placement estimates. Global routing ended with 332
overflow (M7 177, M5 116), and its repair took setup from -400.9 ps to -122.3 ps (TNS -855.7 ps). The guides held
the spine to the band::

    spine net                     t10 routed    t11 routed
    clock_spine_root_net          550.4 um      262.0 um
    clock_spine_west_1_net        205.1 um      182.9 um
    clock_spine_east_0_net        206.5 um      185.3 um

Detailed routing went from 9,938 violations to 2,350 in nine iterations (45 minutes), and the final report's grid
check passed on both supplies. The flow's final setup was -240.7 ps.

.. list-table::
   :header-rows: 1

   * - sign-off, whole run
     - t10
     - t11
   * - setup at SS
     - -351.8 ps, 335 endpoints
     - -240.7 ps, 488 endpoints
   * - hold at FF
     - -217.2 ps, 5,152 endpoints
     - -79.3 ps, 4,952 endpoints
   * - hold at SS
     - -208.7 ps
     - -26.0 ps, 873 endpoints
   * - slew over 320 ps at SS
     - 865 pins
     - 897 pins
   * - routing rule violations
     - 2,318
     - 2,354
   * - LVS shorts
     - 106
     - 94
   * - drc markers (333 windows)
     - 654
     - 664
   * - VSS drop
     - 3.75%
     - 3.41%
   * - crossings, grid
     - fail (32 unlisted), pass
     - pass, pass

The routed spine is still late. At FF the probe pin sees the clock at 314.8 ps, against 207.2 ps on the estimate
that the tree step used to balance the top's registers, so the tap inputs, which run straight from the ports to
the probes, miss hold by up to 79 ps. At SS the same pin sees 378.4 ps against 291 ps. The estimate of the spine's
wire after the tree is about a third short of the extracted one, and the balance must be taken from it again.

The drain bus path at SS::

    u_probe_0/noc_clk (spine)                     378.4 ps
    u_probe_0/drain_data[107] (p19's view)        +470.9 ps, 250 ps slew into 50 fF
    three lane buffers and u_arbiter/wire6048     +641.4 ps
    arbiter input logic                           +226.9 ps
    slack                                         -240.7 ps

The lanes take 641 ps over about 660 um, and the probe's output arc drives the first lane segment directly. Even
with no lane delay beyond the wire's, one period does not cover the probe's clock-to-output and the lane, so the
drain path needs a pipeline stage between the probe and the arbiter (and the credit loop one cycle more), an RTL
change that this pass leaves open.

Flat timing of t11 (``make check-flat-timing``, both netlists with the SPEF of each from the two sign-off runs,
each corner in a session of its own)::

    corner slow: setup -350.9 ps, hold -23.0 ps
    noc_clk at 53402 register pins: 606.3 ps at u_probe_7/u_encoder.rsp_record[89]$_SDFF_PP1_/CLK to 745.0 ps at u_probe_5/u_histogram.g_statistics[1].sum_low[15]$_SDFF_PP0_/CLK, skew 138.7 ps
    corner fast: setup 25.6 ps, hold -42.2 ps
    noc_clk at 53402 register pins: 414.3 ps at u_arbiter/even_word[80]$_DFF_P_/CLK to 542.5 ps at u_probe_5/u_histogram.g_statistics[1].sum_low[15]$_SDFF_PP0_/CLK, skew 128.1 ps

The skew across the hierarchy fell from 245.2 ps (t10, SS) to 138.7 ps, against 100 ps. Its latest registers are
the histogram statistics behind p19's late clock gate branch, and its earliest the encoder of the far probe. The
worst flat setup path is not the drain bus but the configuration write data into the farthest probe
(u_probe_7/u_regs.wdata_q[8], -350.9 ps) and the timestamp into it (-321.8 ps): the lanes out of the top region
are as slow as those into it. The worst flat hold is at the tap inputs (u_probe_5/u_tap.req_hdr[22], -23.0 ps at
SS and -42.2 ps at FF), far less than the top's own sign-off reads from the probe's view (-79.3 ps at FF).

The congestion map of t11's global route database (30 iterations, ``make top-congestion``) ends at 199 overflow,
worst 105%, all of it over the inner probes' north edges beside the top region
(`t11_congestion.png <t11_congestion.png>`_).
