FLOW_HOME ?= /opt/orfs/flow

REV ?= a0
TOP_WORK ?= $(CURDIR)/build/ntm_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/ntm_top/$(REV)
TOP_LOGS := $(TOP_WORK)/logs/asap7/ntm_top/$(REV)
TOP_REPORTS := $(TOP_WORK)/reports/asap7/ntm_top/$(REV)
TOP_PROBE_VIEWS ?= $(CURDIR)/build/ntm_probe/results/asap7/ntm_probe/$(REV)
# The router and placer give other results at another thread count, so the count is fixed (run t19)
TOP_CORES ?= 8

# The platform sets DONT_USE_CELLS after the design's config, so it goes on the command line.
# DFFHQx4 has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/ntm_top/config.mk \
	WORK_HOME=$(TOP_WORK) NTM_PROBE_VIEWS=$(TOP_PROBE_VIEWS) NUM_CORES=$(TOP_CORES) FLOW_VARIANT=$(REV) NTM_REVISION=$(REV) \
	DONT_USE_CELLS='$(TOP_DONT_USE)'

.PHONY: top-views top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-eco-lanes top-eco-lane-vt top-eco-hold-vt top-eco-hold-probe top-final top-early \
	top-clock-report top-congestion

# The top needs the probe's abstract. A missing view stops here rather than in synthesis.
top-views:
	@for view in ntm_probe.lef ntm_probe_slow.lib ntm_probe_fast.lib ntm_probe_slow.clock ntm_probe_fast.clock; do \
		test -s $(TOP_PROBE_VIEWS)/$$view || { echo "ntm_top: no probe view $(TOP_PROBE_VIEWS)/$$view"; exit 1; }; \
	done

top-synth: top-views
	$(TOP_ORFS) synth

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ntm_top/report_place.tcl RUN_LOG_NAME_STEM=report_place

top-cts: top-place
	$(TOP_ORFS) cts
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(TOP_REPORTS)/clock_4_cts_fast.txt

top-grt: top-cts
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(TOP_RESULTS)/5_1_grt.odb
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(TOP_REPORTS)/congestion_5_1_grt.png

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ntm_top/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt

top-route: top-grt
	$(TOP_ORFS) route

# Clock balance, slew, setup and hold on the routed top (eco_clock.tcl). A new detailed route (newer than the
# saved copy) is saved and balanced; otherwise the balanced database stands.
# Sign-off read hold 9 ps worse than the ECO's own extraction in run t17 (-4.0 ps at FF with a margin of 5), and
# 27 ps worse in run t21 (-19.3 ps with a margin of 8), whose ECO also routed again the clock nets beside its new
# cells, which it no longer does. The margin is 14 ps; the repair at global route, which stalled at 10 ps in run
# t19, keeps its own.
TOP_ECO_HOLD_MARGIN ?= 14
top-eco: top-route
	cd $(TOP_RESULTS) && if [ ! -f 5_route_pre_eco.odb ] || [ 5_2_route.odb -nt 5_route_pre_eco.odb ]; then \
		cp 5_route.odb 5_route_pre_eco.odb && rm -f 6_* 5_route_eco.done 5_route_lanes_1.done 5_route_lanes_2.done 5_route_lane_vt.done; fi
	if [ ! -f $(TOP_RESULTS)/5_route_eco.done ]; then \
		NTM_EXTRACT_ODB=$(TOP_RESULTS)/5_route_pre_eco.odb NTM_EXTRACT_SPEF=$(TOP_RESULTS)/5_route_pre_eco.spef \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -exit -no_init -no_splash flow/common/extract.tcl \
		> $(TOP_LOGS)/5_4_extract.log 2>&1 || { tail -n 20 $(TOP_LOGS)/5_4_extract.log; exit 1; }; \
		$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ntm_top/eco_clock.tcl RUN_LOG_NAME_STEM=5_4_eco_clock \
			NTM_ECO_SPEF=$(TOP_RESULTS)/5_route_pre_eco.spef NTM_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) && \
		touch $(TOP_RESULTS)/5_route_eco.done; fi

# Lanes that left M6 on the routed top are routed again inside guides on M6, and each probe scan input gets its
# pads (eco_lanes.tcl, round 1); lanes still over the slew limit then get twice the spacing (round 2). Each round
# reads its own extraction. The clock ECO's database is kept as 5_route_clock_eco.odb and round 1's as
# 5_route_lanes_1.odb, and the step starts from the first whenever it runs.
# Round 2 stays out by default: in run t29 its route of 134 lanes with twice the spacing stood at 21,486, 10,196
# and 8,687 violations after three iterations (4,722 of them metal spacing on M6), where round 1's had ended at 0
# after five, and it was stopped. TOP_LANE_ROUNDS="1 2" runs it.
TOP_LANE_ROUNDS ?= 1
top-eco-lanes: top-eco
	cd $(TOP_RESULTS) && if [ ! -f 5_route_lanes_1.done ]; then \
		if [ ! -f 5_route_clock_eco.odb ] || [ 5_route.odb -nt 5_route_clock_eco.odb ]; then cp 5_route.odb 5_route_clock_eco.odb; fi; \
		rm -f 6_* 5_route_lanes_2.done 5_route_lane_vt.done; fi
	for round in $(TOP_LANE_ROUNDS); do \
		test -f $(TOP_RESULTS)/5_route_lanes_$$round.done && continue; \
		start=$$( [ $$round = 1 ] && echo 5_route_clock_eco || echo 5_route_lanes_1 ); \
		rm -f $(TOP_RESULTS)/6_* $(TOP_RESULTS)/5_route_lane_vt.done; \
		NTM_EXTRACT_ODB=$(TOP_RESULTS)/$$start.odb NTM_EXTRACT_SPEF=$(TOP_RESULTS)/$$start.spef \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -exit -no_init -no_splash flow/common/extract.tcl \
		> $(TOP_LOGS)/5_5_extract_$$round.log 2>&1 || { tail -n 20 $(TOP_LOGS)/5_5_extract_$$round.log; exit 1; }; \
		$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ntm_top/eco_lanes.tcl RUN_LOG_NAME_STEM=5_5_eco_lanes_$$round \
			NTM_LANES_ROUND=$$round NTM_LANES_SPEF=$(TOP_RESULTS)/$$start.spef || exit 1; \
		if [ $$round = 1 ]; then cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_lanes_1.odb; fi; \
		cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_lanes.odb; \
		touch $(TOP_RESULTS)/5_route_lanes_$$round.done; \
	done

# The drivers of lane nets whose load is still over NTM_LANE_VT_SLEW ps, and lane cells on paths under
# NTM_LANE_VT_SETUP ps of setup, take their super-low-threshold twins, same footprint, no route; a lane still over
# the limit then gets a stronger driver and its nets are routed again (eco_lane_vt.tcl). The step starts from the
# database the lane rounds left (5_route_lanes.odb), with its own extraction.
top-eco-lane-vt: top-eco-lanes
	if [ ! -f $(TOP_RESULTS)/5_route_lane_vt.done ]; then \
		cp $(TOP_RESULTS)/5_route_lanes.odb $(TOP_RESULTS)/5_route.odb && \
		NTM_EXTRACT_ODB=$(TOP_RESULTS)/5_route.odb NTM_EXTRACT_SPEF=$(TOP_RESULTS)/5_route_lanes.spef \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -exit -no_init -no_splash flow/common/extract.tcl \
		> $(TOP_LOGS)/5_6_extract.log 2>&1 || { tail -n 20 $(TOP_LOGS)/5_6_extract.log; exit 1; }; \
		rm -f $(TOP_RESULTS)/6_*; \
		$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ntm_top/eco_lane_vt.tcl RUN_LOG_NAME_STEM=5_6_eco_lane_vt \
			NTM_LANE_VT_SPEF=$(TOP_RESULTS)/5_route_lanes.spef && touch $(TOP_RESULTS)/5_route_lane_vt.done; fi
	grep -E "FLW-09(37|40|97|98)" $(TOP_LOGS)/5_6_eco_lane_vt.log

# Flat timing reads hold into the probes at least 11 ps worse than the top's own timing through the probe's views
# (t32 with p27: -1.4 ps at FF at u_probe_6/u_tap.timestamp[0], launched by u_stage_6.ts_count[0] through one
# inverter that is already RVT, where the top read over +10 ps).
# Hold paths of the routed top under TOP_ECO_HOLD_MARGIN_VT ps, or under TOP_ECO_HOLD_MARGIN_PROBE ps into a probe
# pin, take slower flavours where setup keeps its margin, scan flops included, with no route
# (flow/common/eco_vt.tcl). The database before the step stays as 5_route_lane_vt.odb, which b0's top starts from.
TOP_ECO_HOLD_MARGIN_VT ?= 10
TOP_ECO_HOLD_MARGIN_PROBE ?= 20
top-eco-hold-vt: top-eco-lane-vt
	cd $(TOP_RESULTS) && if [ ! -f 5_route_lane_vt.odb ] || [ 5_route_lane_vt.done -nt 5_route_lane_vt.odb ]; then \
		cp 5_route.odb 5_route_lane_vt.odb && rm -f 6_* 5_route_hold_vt.done; fi
	if [ ! -f $(TOP_RESULTS)/5_route_hold_vt.done ]; then \
		NTM_EXTRACT_ODB=$(TOP_RESULTS)/5_route_lane_vt.odb NTM_EXTRACT_SPEF=$(TOP_RESULTS)/5_route_lane_vt.spef \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -exit -no_init -no_splash flow/common/extract.tcl \
		> $(TOP_LOGS)/5_7_extract.log 2>&1 || { tail -n 20 $(TOP_LOGS)/5_7_extract.log; exit 1; }; \
		NTM_ECO_SPEF=$(TOP_RESULTS)/5_route_lane_vt.spef NTM_ECO_RESULTS=$(TOP_RESULTS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		NTM_ECO_STAGE=5_route_lane_vt NTM_ECO_SDC=$(TOP_RESULTS)/5_route.sdc NTM_ECO_OUT=5_route NTM_ECO_SETUP_MARGIN=10 \
		NTM_ECO_MACRO_LIBS='$(TOP_PROBE_VIEWS)/ntm_probe_CORNER.lib' NTM_ECO_HOLD_MARGIN_VT=$(TOP_ECO_HOLD_MARGIN_VT) \
		NTM_ECO_HOLD_MARGIN_MACRO=$(TOP_ECO_HOLD_MARGIN_PROBE) NTM_ECO_HOLD_FLOPS=1 NTM_ECO_DONT_USE='$(TOP_DONT_USE)' \
		openroad -exit -no_init -no_splash -threads $(TOP_CORES) flow/common/eco_vt.tcl \
		> $(TOP_LOGS)/5_7_eco_hold_vt.log 2>&1 || { tail -n 20 $(TOP_LOGS)/5_7_eco_hold_vt.log; exit 1; }; \
		touch $(TOP_RESULTS)/5_route_hold_vt.done; fi
	grep -E "^(Vt ECO|worst slack|tns)" $(TOP_LOGS)/5_7_eco_hold_vt.log

# Paths out of a probe read worse in flat timing than through the probe's views: in run t35 flat timing missed hold
# by 1.8 ps at FF at u_regs/g_rdata_input[3].rdata[19], where the top's own timing passed, and the one top cell on
# the path was already RVT; the top's own timing read +6.3 ps there, and 8.1 to 8.2 ps above flat timing at the
# next two endpoints of probe 3's read data. Top register inputs whose hold from a probe is under TOP_ECO_HOLD_MARGIN_FROM_PROBE ps
# at FF take delay buffers just ahead of them, and only their nets are routed again (eco_hold_probe.tcl). The
# database before the step stays as 5_route_pre_hold_probe.odb.
TOP_ECO_HOLD_MARGIN_FROM_PROBE ?= 16
top-eco-hold-probe: top-eco-hold-vt
	cd $(TOP_RESULTS) && if [ ! -f 5_route_pre_hold_probe.odb ] || [ 5_route_hold_vt.done -nt 5_route_pre_hold_probe.odb ]; then \
		cp 5_route.odb 5_route_pre_hold_probe.odb && rm -f 6_* 5_route_hold_probe.done; fi
	if [ ! -f $(TOP_RESULTS)/5_route_hold_probe.done ]; then \
		NTM_EXTRACT_ODB=$(TOP_RESULTS)/5_route_pre_hold_probe.odb NTM_EXTRACT_SPEF=$(TOP_RESULTS)/5_route_pre_hold_probe.spef \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -exit -no_init -no_splash flow/common/extract.tcl \
		> $(TOP_LOGS)/5_8_extract.log 2>&1 || { tail -n 20 $(TOP_LOGS)/5_8_extract.log; exit 1; }; \
		rm -f $(TOP_RESULTS)/6_*; \
		$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ntm_top/eco_hold_probe.tcl RUN_LOG_NAME_STEM=5_8_eco_hold_probe \
			NTM_ECO_SPEF=$(TOP_RESULTS)/5_route_pre_hold_probe.spef \
			NTM_ECO_HOLD_MARGIN_FROM_PROBE=$(TOP_ECO_HOLD_MARGIN_FROM_PROBE) NTM_ECO_HOLD_PROBE_SETUP=20 \
			NTM_ECO_HOLD_PROBE_CELL=BUFx2_ASAP7_75t_L NTM_ECO_HOLD_PROBE_MAX=3 && \
		touch $(TOP_RESULTS)/5_route_hold_probe.done; fi
	grep -E "FLW-(0918|10(04|09|10|11))" $(TOP_LOGS)/5_8_eco_hold_probe.log

# The GDS merges the routed probe's own. Without it the top stops at 6_final.odb.
TOP_PROBE_GDS ?= $(TOP_PROBE_VIEWS)/6_final.gds
ifeq ($(REV),b0)
# b0's top is a0's routed top, balanced again to b0's probe views. The top's RTL is the same in both revisions and
# b0's probe keeps a0's pins and outline, but b0's probe registers stand later: the views' mean register arrival is
# 14.5 ps later at FF and 17.4 ps at SS than a0's, and its first registers 25.7 ps later at FF. Taken as it was
# (run t28 with b0's views, s36), the top missed hold by 2.9 ps at FF at a probe scan input, and flat timing by
# 11.9 ps at FF on u_probe_0's configuration bus. So the clock ECO (eco_clock.tcl) runs again on a0's final
# route with b0's views: it levels the probes, shifts them against the top's registers, and repairs setup and
# hold, routing again only the nets it touched. Its delay buffers take names of their own.
# A copied file that changes takes the ECO and the final stages again.
TOP_A0_RESULTS := $(TOP_WORK)/results/asap7/ntm_top/a0
TOP_B0_COPIED := 1_2_yosys.v clock_period.txt 5_route.sdc
top-final:
	test -f $(TOP_A0_RESULTS)/5_route_lane_vt.odb || { echo "ntm_top b0 is taken from a0's routed top, which is missing"; exit 1; }
	test -s $(TOP_PROBE_GDS) || { echo "ntm_top b0: no routed b0 probe GDS at $(TOP_PROBE_GDS)"; exit 1; }
	mkdir -p $(TOP_RESULTS) $(TOP_LOGS) $(TOP_REPORTS)
	for file in $(TOP_B0_COPIED); do \
		cmp -s $(TOP_A0_RESULTS)/$$file $(TOP_RESULTS)/$$file || { cp $(TOP_A0_RESULTS)/$$file $(TOP_RESULTS)/ && rm -f $(TOP_RESULTS)/6_* $(TOP_RESULTS)/5_route_eco.done; }; \
	done
	cmp -s $(TOP_A0_RESULTS)/5_route_lane_vt.odb $(TOP_RESULTS)/5_route_pre_eco.odb || { cp $(TOP_A0_RESULTS)/5_route_lane_vt.odb $(TOP_RESULTS)/5_route_pre_eco.odb && rm -f $(TOP_RESULTS)/6_* $(TOP_RESULTS)/5_route_eco.done; }
	if [ ! -f $(TOP_RESULTS)/5_route_eco.done ]; then \
		NTM_EXTRACT_ODB=$(TOP_RESULTS)/5_route_pre_eco.odb NTM_EXTRACT_SPEF=$(TOP_RESULTS)/5_route_pre_eco.spef \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -exit -no_init -no_splash flow/common/extract.tcl \
		> $(TOP_LOGS)/5_4_extract.log 2>&1 || { tail -n 20 $(TOP_LOGS)/5_4_extract.log; exit 1; }; \
		$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ntm_top/eco_clock.tcl RUN_LOG_NAME_STEM=5_4_eco_clock \
			NTM_ECO_SPEF=$(TOP_RESULTS)/5_route_pre_eco.spef NTM_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
			NTM_ECO_PAD_PREFIX=b0_clock_pad NTM_ECO_TURN_BACK=1 && \
		touch $(TOP_RESULTS)/5_route_eco.done; fi
	test -f $(TOP_RESULTS)/6_final.gds || { $(TOP_ORFS) do-finish && $(TOP_ORFS) NTM_PROBE_GDS=$(TOP_PROBE_GDS) do-gds; }
else
top-final: top-eco-hold-probe
ifneq ($(wildcard $(TOP_PROBE_GDS)),)
	$(TOP_ORFS) NTM_PROBE_GDS=$(TOP_PROBE_GDS) finish
else
	$(TOP_ORFS) $(TOP_LOGS)/6_report.log $(TOP_RESULTS)/6_final.sdc
	@echo "ntm_top: no routed probe GDS at $(TOP_PROBE_GDS), so the top ends at 6_final.odb without a GDS"
endif
endif

# CI: the top's constraints on its synthesized netlist. CI has no probe views, so this netlist,
# in a variant of its own, takes the probe as a blackbox of its RTL.
TOP_EARLY_RESULTS := $(TOP_WORK)/results/asap7/ntm_top/$(REV)_rtl

top-early:
	$(TOP_ORFS) NTM_PROBE_VIEWS= FLOW_VARIANT=$(REV)_rtl $(TOP_EARLY_RESULTS)/1_2_yosys.v
	signoff run signoff/ntm_top.toml -D rev=$(REV) --early $(TOP_EARLY_RESULTS)/1_2_yosys.v --out build/signoff_early_top

# Spine, probe and top register arrivals and the tap inputs' worst slack of a stage, one corner a
# session, with the functional constraints. A stage with a SPEF of its own is read with it.
$(TOP_REPORTS)/clock_%_fast.txt: $(TOP_RESULTS)/%.odb
	for corner in slow typical fast; do \
		$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ntm_top/report_clock.tcl RUN_LOG_NAME_STEM=clock_$*_$$corner \
			NTM_REPORT_STAGE=$* CORNERS=$$corner || exit 1; \
	done

TOP_REPORT_STAGE ?= 4_cts
top-clock-report: $(TOP_REPORTS)/clock_$(TOP_REPORT_STAGE)_fast.txt

# Congestion map of a fresh global route of a stage's database, 5_1_grt by default. Only the GUI
# fills its heat maps, so openroad runs with an offscreen display, and KLayout draws the map.
# The router's settings (fastroute.tcl) read the strip's plan, whose channel, top region and band widths are
# the flow configuration's: without them, run t25's map stopped at its first line and held the flow 37 minutes.
TOP_CONGESTION_ITERATIONS ?= 30
TOP_PLAN_SETTINGS = $(shell sed -n 's/^export \(NTM_CHANNEL\|NTM_TOP_REGION\|NTM_BAND\) = \(.*\)/\1=\2/p' flow/ntm_top/config.mk)
$(TOP_REPORTS)/congestion_%.png: $(TOP_RESULTS)/%.odb
	test "$(words $(TOP_PLAN_SETTINGS))" -eq 3 || { echo "ntm_top: the strip's plan is not in flow/ntm_top/config.mk"; exit 1; }
	$(TOP_PLAN_SETTINGS) NTM_ROOT=$(CURDIR) NTM_CONGESTION_ODB=$< NTM_CONGESTION_CSV=$(TOP_REPORTS)/congestion_$*.csv REPORTS_DIR=$(TOP_REPORTS) \
		NTM_CONGESTION_ITERATIONS=$(TOP_CONGESTION_ITERATIONS) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_init -threads $(TOP_CORES) flow/ntm_top/congestion_map.tcl > $(TOP_LOGS)/congestion_$*.log 2>&1 || \
		{ tail -n 20 $(TOP_LOGS)/congestion_$*.log; exit 1; }
	$(PYTHON_EXE) flow/ntm_top/congestion_picture.py --csv $(TOP_REPORTS)/congestion_$*.csv \
		--outlines $(TOP_REPORTS)/congestion_$*.csv.outlines --out $@

TOP_CONGESTION_STAGE ?= 5_1_grt
top-congestion: $(TOP_REPORTS)/congestion_$(TOP_CONGESTION_STAGE).png

# HAND-OFF
# GDS, netlist, LEF, and Liberty, SPEF and SDC at each corner of the routed top, for chip integration, on the
# probe views of the same revision. The routed database is taken as it stands: the flow runs only when its
# GDS is missing.
TOP_HANDOFF := $(CURDIR)/build/handoff/ntm_top/$(REV)
TOP_HANDOFF_PROBE_LIBS := $(foreach m,fakeram_256x128 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib) \
	$(TOP_PROBE_VIEWS)/ntm_probe_CORNER.lib
.PHONY: top-handoff

$(TOP_RESULTS)/6_final.gds:
	$(MAKE) --no-print-directory top-final REV=$(REV)

top-handoff: | $(TOP_RESULTS)/6_final.gds
	rm -rf $(TOP_HANDOFF)
	mkdir -p $(TOP_HANDOFF) $(TOP_LOGS)
	cp $(TOP_RESULTS)/6_final.gds $(TOP_HANDOFF)/ntm_top.gds
	cp $(TOP_RESULTS)/6_final.v $(TOP_HANDOFF)/ntm_top.v

# ASAP7's extraction rules hold one corner, so each corner's SPEF comes from the same rules.
	for corner in $(HANDOFF_CORNERS); do \
		NTM_EXTRACT_ODB=$(TOP_RESULTS)/6_final.odb NTM_EXTRACT_SPEF=$(TOP_HANDOFF)/ntm_top_$$corner.spef \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -exit -no_init -no_splash flow/common/extract.tcl \
		> $(TOP_LOGS)/handoff_extract_$$corner.log 2>&1 || { tail -n 20 $(TOP_LOGS)/handoff_extract_$$corner.log; exit 1; }; \
	done

	for corner in $(HANDOFF_CORNERS); do \
		NTM_ROOT=$(CURDIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 NTM_VIEW_CORNER=$$corner \
		NTM_VIEW_ODB=$(TOP_RESULTS)/6_final.odb NTM_VIEW_SDC=$(TOP_RESULTS)/6_final.sdc \
		NTM_VIEW_SPEF=$(TOP_HANDOFF)/ntm_top_CORNER.spef NTM_VIEW_OUT=$(TOP_HANDOFF) NTM_VIEW_DESIGN=ntm_top \
		NTM_VIEW_MACRO_LEFS='$(TOP_PROBE_VIEWS)/ntm_probe.lef' NTM_VIEW_MACRO_LIBS='$(TOP_PROBE_VIEWS)/ntm_probe_CORNER.lib' \
		openroad -exit -no_init -no_splash flow/common/views.tcl \
		> $(TOP_LOGS)/handoff_views_$$corner.log 2>&1 || { tail -n 20 $(TOP_LOGS)/handoff_views_$$corner.log; exit 1; }; \
	done

# Each SDC is read on the routed netlist with its corner's SPEF and probe view, and its timing report goes with it
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
		tclsh constraints/handoff/write_sdc.tcl ntm_top $$mode $$corner $(TOP_HANDOFF)/ntm_top_$${mode}_$$corner.sdc $(REV) || exit 1; \
		HANDOFF_DESIGN=ntm_top HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		HANDOFF_MACRO_LIBS="$(subst CORNER,$$corner,$(TOP_HANDOFF_PROBE_LIBS))" HANDOFF_NETLIST=$(TOP_HANDOFF)/ntm_top.v \
		HANDOFF_SPEF=$(TOP_HANDOFF)/ntm_top_$$corner.spef HANDOFF_SDC=$(TOP_HANDOFF)/ntm_top_$${mode}_$$corner.sdc \
		HANDOFF_REPORT=$(TOP_HANDOFF)/ntm_top_$${mode}_$$corner.rpt \
		sta -no_init -no_splash -threads 3 -exit scripts/handoff_timing.tcl \
		> $(TOP_LOGS)/handoff_timing_$${mode}_$$corner.log 2>&1 || \
		{ tail -n 20 $(TOP_LOGS)/handoff_timing_$${mode}_$$corner.log; exit 1; }; \
		grep "^handoff_timing:" $(TOP_LOGS)/handoff_timing_$${mode}_$$corner.log; \
	done; done
	ls -l $(TOP_HANDOFF)
