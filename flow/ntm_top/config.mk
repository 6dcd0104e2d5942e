export DESIGN_NAME = ntm_top
export DESIGN_NICKNAME = ntm_top
export PLATFORM = asap7

NTM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
NTM_FLOW := $(NTM_ROOT)/flow/ntm_top
NTM_COMMON := $(NTM_ROOT)/flow/common
NTM_PROBE_VIEWS ?= $(NTM_ROOT)/build/ntm_probe/results/asap7/ntm_probe/base
export NTM_ROOT

# SOURCES
# The top's own units only. slang takes ntm_probe from its Liberty view, which ADDITIONAL_LIBS
# loads first, so the probe's RTL must stay out: its WINDOWS parameter would not match the view.
NTM_TOP_UNITS = ntm_clock_gate ntm_sync ntm_reset_sync ntm_timestamp ntm_ahb_slave ntm_regbus_cdc \
  ntm_top_regs ntm_cross_trigger ntm_trace_arbiter ntm_broadcast_stage ntm_top
export VERILOG_FILES ?= $(foreach unit,$(NTM_TOP_UNITS),$(NTM_ROOT)/rtl/$(unit).sv)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(NTM_FLOW)/ntm_top.sdc
export NTM_FLOW_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 937.5

# PROBE ABSTRACT
# With no views (NTM_PROBE_VIEWS empty, as in CI) the probe is a blackbox made from its RTL. That
# serves the synthesized netlist of the early constraint check, not a floorplan.
ifneq ($(NTM_PROBE_VIEWS),)
export ADDITIONAL_LEFS = $(NTM_PROBE_VIEWS)/ntm_probe.lef
export ADDITIONAL_LIBS = $(NTM_PROBE_VIEWS)/ntm_probe_slow.lib
export ADDITIONAL_GDS = $(NTM_PROBE_GDS)
# The probe's GDS holds its SRAM macros as empty cells, as the probe's own merge does
export GDS_ALLOW_EMPTY = fake.*
else
export VERILOG_FILES = $(sort $(wildcard $(NTM_ROOT)/rtl/*.sv)) $(sort $(wildcard $(NTM_ROOT)/rtl/macros/*.sv))
export SYNTH_BLACKBOXES = ntm_probe
export SYNTH_CANONICALIZE_TCL = $(NTM_FLOW)/synth_blackbox.tcl
export NTM_FLAT_SYNTHESIS = 1
endif

# CORNERS
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(NTM_PROBE_VIEWS)/ntm_probe_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(NTM_PROBE_VIEWS)/ntm_probe_fast.lib
# Typical serves the clock report only (CORNERS=typical)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(NTM_PROBE_VIEWS)/ntm_probe_typical.lib

# SYNTHESIS
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
# The hierarchy's size estimate needs a cost for every blackbox, which the probe's RTL lacks
export SYNTH_HIERARCHICAL = $(if $(NTM_FLAT_SYNTHESIS),0,1)

# FLOORPLAN
# Channels of 6.048 um between probes, a top region of 49.248 um and bands of 14 rows, each rounded
# up to the strip's grid by strip.tcl. A row halo of 1.62 um on each side of a probe leaves rows
# 2.8 um wide in each channel for the lane repeaters (lanes.tcl). With the probe 177.552 um wide, the
# probe pitch (183.6 um) and the top region less a channel (43.2 um) are multiples of the 5.4 um M5
# strap pitch, so that one strap pair stands in the rows of every channel (pdn.tcl).
export NTM_CHANNEL = 6.048
export NTM_TOP_REGION = 49.248
export NTM_BAND = 3.78
export PRE_FLOORPLAN_TCL = $(NTM_FLOW)/outline.tcl
export POST_FLOORPLAN_TCL = $(NTM_COMMON)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(NTM_FLOW)/probes.tcl
export POST_MACRO_PLACE_TCL = $(NTM_FLOW)/pins.tcl
export MACRO_ROWS_HALO_X = 1.62
export MACRO_ROWS_HALO_Y = 0.27
export MACRO_PLACE_HALO = 1.62 0.27
export POST_TAPCELL_TCL = $(NTM_FLOW)/clock_spine.tcl
export FASTROUTE_TCL = $(NTM_FLOW)/fastroute.tcl
export PDN_TCL = $(NTM_FLOW)/pdn.tcl

# PLACEMENT
# The placer sees the probes' M1 to M5 blockages as congestion everywhere over the strip, and its
# routability and timing modes then diverged (GPL-0305). Cells stay in the bands and the top
# region either way, and timing is repaired after placement.
# The top region's cells fill about 27% of it. At 0.55 they gathered in its northern half (run t7,
# nothing below 50 um), where the arbiter's inputs met the north band and detailed routing left most
# of its violations.
export PLACE_DENSITY = 0.30
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 0
export LAYER_PARASITICS_FILE = $(NTM_FLOW)/parasitics.tcl
export POST_GLOBAL_PLACE_TCL = $(NTM_FLOW)/global_place_post.tcl
export NTM_SYNC_FIRST_STAGE = *stage1*
export PRE_RESIZE_TCL = $(NTM_FLOW)/lanes.tcl
# Timing repair may resize the lane repeaters but not remove them, in any stage
export SKIP_BUFFER_REMOVAL = 1
# A lane repeater drives a whole channel pitch of M6 (183.6 um). With BUFx6f the clock ECO had to upsize 952 of
# them after routing (run t21), which routed their nets again, so they are made at the larger size.
export NTM_LANE_BUFFER = BUFx12f_ASAP7_75t_L
export NTM_LANE_HEAD_BUFFER = BUFx12f_ASAP7_75t_L
export NTM_LANE_MARGIN = 2.0
# Heads whose run from the north band down to the lane and along it to the first channel exceeds this (um) get a
# relay at the top of that channel (lanes.tcl). In run s35, heads of up to 220 um between cells read at most 240 ps
# of slew at sign-off and those of 230 to 262 um up to 391 ps, against 320.
export NTM_LANE_RELAY_RUN = 200
# Probe pins whose broadcast nets keep the north band's repeaters, on M4 and M5 as the plan has it
export NTM_LANE_BAND_PINS = scan_en test_mode
# The lanes stay out of the probes' top 15 um, which carries the inner probes' own nets into the top region
# (172 from each north edge, besides the band's broadcast drops). At 30 um (run t7) the 800 lanes of a side
# filled about 95% of the M6 tracks left to them, and the global router took lanes into the bands on M2
# (33 ohm/um extracted, against 15 on M6), which cost the outer drain buses about 670 ps.
export NTM_LANE_TOP_KEEP = 15.0
export POST_RESIZE_TCL = $(NTM_FLOW)/place_repair.tcl

# A repeater that repair_design drops over a probe lies up to half its height, about 48 um, from a
# band row, beyond the legalizer's default reach
export DETAIL_PLACEMENT_ARGS = -max_displacement 60

# CLOCK TREE
export PRE_CTS_TCL = $(NTM_FLOW)/cts_nets.tcl
# Skews at SS of the probe links' port registers against the probes' registers (link_registers.tcl). Runs
# t12 and t13 clocked the registers that drive the probes 200 ps early, which breaks the plan's 100 ps skew
# across the hierarchy (267 ps flat at SS in t13). The broadcast nets now run in lanes (lanes.tcl), about
# 550 ps faster to the farthest probe than t13's band repeaters, which leaves them about 230 ps at zero skew
# by t13's path, so both classes stay with the probes' registers. The drain words reach the top's input
# registers at the pins without late skew since t13.
export NTM_EARLY_SKEW = 0
export NTM_LATE_SKEW = 0
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(NTM_FLOW)/post_cts.tcl
# The tap inputs pass straight to the probes' pins, where the probe's own repair left them with a few ps over
# its budget. With 10 ps of margin, run t5's tree repair took 4,900 of them (slack +5 ps at FF) and ran out of
# buffers before the scan inputs (-73 ps), so the top repairs with 5 ps.
export HOLD_SLACK_MARGIN = 5
export NTM_CTS_HOLD_MARGIN = 5
# On p16's views the tap inputs at FF come out a few ps short, all 5,143 of them, and the repair stopped at
# the default bound of 20% of the cells (run t8). Each takes one buffer in the south band.
export NTM_CTS_HOLD_BUFFER_PERCENT = 40

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Detailed routing starts with the overflow that is left. In run t7 it fell from 813 after 10 iterations to 515
# after 30, all of it over the inner probes' drain pins, and global routing alone did not clear it.
# The resistance-aware mode keeps the critical long nets off M2 and M3 where it can: on t7's tree it took the
# lanes' M2 from 24 to 15 mm and the overflow from 515 to 449.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -verbose -allow_congestion \
	-resistance_aware -critical_nets_percentage 30
export NTM_GRT_REPAIR ?= 1
# Guides on M6 for the lane nets after global routing (lane_guides.tcl); 0 keeps the global router's own. They
# replace the router's solution for 3,768 nets after it has shared out the capacity, and detailed routing then
# began at 162,520 and 164,334 violations (runs t19 and t20, narrow and wide guides), against 18,612 at half of the
# first iteration without them (run t20n) and 94,137 to 99,431 with them at the same point. So they stay off.
export NTM_LANE_GUIDES ?= 0
export NTM_GRT_REPAIR_PASSES ?= 10
# The hold repair at global route stops only when every endpoint has its margin. With 10 ps it stalled in run t19
# on one of u_probe_4's drain words, whose slack it could not raise past 5.7 ps, adding a buffer an iteration
# without end; the clock ECO repairs hold again on the routed top.
export NTM_GRT_HOLD_MARGIN ?= 5
# Delay buffers on every tap input in front of its probe pin, before global routing (tap_pads.tcl): flat timing
# of run t26 read hold -25.4 ps at FF at the probes' tap registers, which the top's own timing did not see, and
# setup +239 ps at SS. A BUFx2 of regular threshold took 17.2 ps at FF there.
export NTM_TAP_PADS ?= 3
export NTM_TAP_PAD_CELL ?= BUFx2_ASAP7_75t_R
# The top's detailed route is bounded. In run t11 its iterations went from 9,938 to 2,350 violations in 45
# minutes, and the last five took it down by 50 only, against the global route's overflow. The flow's route
# stops after three, and the clock ECO's route, which takes the whole database again, runs twelve: eight served in
# runs t17 to t25, but a scratch run of the ECO with the scan enable split on t25's database ended its eighth at 7
# (metal spacing at the probes' edges on lanes, and one short to VDD in the arbiter), down from 8 after the sixth.
export DETAILED_ROUTE_END_ITERATION = 3
export NTM_ECO_ROUTE_ITERATIONS = 12
# Stage register scan enable loads behind one buffer of the clock ECO's split (eco_clock.tcl, run t25)
export NTM_ECO_SE_GROUP ?= 12
# Other scan enable nets are split when a pin reads over this slew (ps, extracted, either corner) in the clock ECO;
# sign-off's limit is 320 ps, and the ECO's own cells and routes come after its reading
export NTM_ECO_SE_SLEW ?= 250
# Largest spread of register clock arrivals, in the clock ECO's model, that its shift of the probes against the
# top's registers may accept while it brings their mean arrivals together (eco_clock.tcl). The model read 7.0 ps
# above flat timing at SS and 2.1 ps at FF in run t26 (88.4 and 80.0 ps against 81.4 and 77.9); the target is 100.
export NTM_ECO_SPREAD ?= 90
# Names of the clock ECO's delay buffers (b0's top, balanced again on a0's database, takes its own)
export NTM_ECO_PAD_PREFIX ?= clock_pad
# Whether the clock ECO's strip level may turn its shift back in a later round (eco_clock.tcl); b0's top sets it
export NTM_ECO_TURN_BACK ?= 0
# Lane nets with a load over this slew (ps, extracted, either corner) are routed again on M6 after the clock ECO
# (eco_lanes.tcl); sign-off's limit is 320 ps. A trial at 280 ps on t27 routed 252 nets again to no violation and
# left 50 pins over 320 ps in the flow's own extraction (worst 358.4 ps, from 552.2).
export NTM_LANE_ECO_SLEW ?= 250
# Delay buffers in front of each probe scan input, in the same step: flat timing of t27 missed hold by 2.3 ps at
# FF on a probe's first scan register, and with one pad b0's top (t28) missed it by 2.9 ps at FF against b0's view;
# one pad in each round
export NTM_ECO_SCAN_IN_PADS ?= 1 1
# Round 2 of that step: lane nets with a load still over this slew get twice the spacing on M6 and M7
export NTM_LANE_NDR_SLEW ?= 290
# The drivers of lane nets with a load over this slew (ps, extracted, either corner) take their super-low-threshold
# twins after the lane rounds (eco_lane_vt.tcl): t30's worst lane load read 320.0 ps at SS, and the swap took 5.2 ps
# off each of its three worst
export NTM_LANE_VT_SLEW ?= 300
# Lane cells on paths under this setup slack (ps, SS) take their super-low-threshold twins in the same step
export NTM_LANE_VT_SETUP ?= 10
# The top's global route step is its own (global_route.tcl, run by make top-grt), with its own setup and hold
# repair and no repair_design: in run t7 the flow's repair_design stopped advancing after 11,000 of 23,232 nets,
# and the flow's incremental routes after its repairs stop at any overflow. Sign-off judges slew and capacitance.
