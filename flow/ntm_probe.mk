FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

REV ?= a0
PROBE_VARIANT := $(REV)
PROBE_WORK ?= $(CURDIR)/build/ntm_probe
# The router and placer give other results at another thread count, so the count is fixed (runs p21 and p22)
PROBE_CORES ?= 6
PROBE_RESULTS := $(PROBE_WORK)/results/asap7/ntm_probe/$(PROBE_VARIANT)
PROBE_LOGS := $(PROBE_WORK)/logs/asap7/ntm_probe/$(PROBE_VARIANT)
PROBE_FLOORPLAN := $(PROBE_WORK)/floorplan.mk

# The platform sets DONT_USE_CELLS after the design's config, so it goes on the command line.
# DFFHQx4 has no scan twin.
PROBE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# b0 is synthesized from a copy of the sources with its patches applied
include $(CURDIR)/eco/b0/b0.mk
PROBE_RTL := $(if $(filter b0,$(REV)),$(B0_SRC)/rtl,$(CURDIR)/rtl)
PROBE_SOURCES := $(if $(filter b0,$(REV)),b0-src)

# b0's hold repairs at global route may take 4% of the cells in buffers (global_route_setup.tcl). In run b3 the hold
# repair stopped at its 3% bound at -1.0 ps.
PROBE_B0_SETTINGS := NTM_GRT_HOLD_BUFFER_PERCENT=4

# The last design repair at global route keeps 35% of slew margin (global_route_setup.tcl); the flow's other
# repairs keep SLEW_MARGIN.
PROBE_GRT_SLEW_MARGIN ?= 35

PROBE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/ntm_probe/config.mk \
	WORK_HOME=$(PROBE_WORK) NTM_BUILD=$(PROBE_WORK) NUM_CORES=$(PROBE_CORES) FLOW_VARIANT=$(PROBE_VARIANT) NTM_REVISION=$(REV) \
	NTM_RTL=$(PROBE_RTL) DONT_USE_CELLS='$(PROBE_DONT_USE)' NTM_GRT_SLEW_MARGIN=$(PROBE_GRT_SLEW_MARGIN) $(if $(filter b0,$(REV)),$(PROBE_B0_SETTINGS))

.PHONY: probe-synth probe-floorplan probe-place probe-cts probe-route probe-eco probe-eco-vt probe-eco-setup probe-eco-clock probe-final probe-abstract probe-views probe-place-ci \
	probe-floorplan-check probe-early

probe-synth: $(PROBE_SOURCES)
	$(PROBE_ORFS) synth

# The outline is frozen at run p11's: core 177.552 x 94.77 um, die 177.552 x 95.31 um. The top's channels
# and strap offsets follow from it. The a0 synthesis still estimates its own and fails over 56%, and b0
# keeps the a0 outline.
PROBE_CORE_WIDTH ?= 177.552

# b0 is an ECO on a0's floorplan: its netlist goes into a0's database after each floorplan step (outline, pins,
# macros, taps and grid as a0 has them), in place of floorplan.py, macro placement, taps and the grid.
PROBE_A0_RESULTS := $(PROBE_WORK)/results/asap7/ntm_probe/a0
PROBE_B0_STAGES := 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn

probe-floorplan: probe-synth
ifeq ($(REV),a0)
	mkdir -p $(PROBE_WORK)
	openroad -python -exit flow/ntm_probe/floorplan.py --odb $(PROBE_RESULTS)/1_synth.odb \
		--mk $(PROBE_FLOORPLAN).new --report $(PROBE_WORK)/floorplan.txt --width $(PROBE_CORE_WIDTH)
	cmp -s $(PROBE_FLOORPLAN).new $(PROBE_FLOORPLAN) || \
		(mv $(PROBE_FLOORPLAN).new $(PROBE_FLOORPLAN) && rm -f $(PROBE_RESULTS)/2_1_floorplan.odb)
	rm -f $(PROBE_FLOORPLAN).new
	$(PROBE_ORFS) floorplan
else
	test -f $(PROBE_FLOORPLAN) || (echo "$(REV) takes the a0 outline, so a0 is floorplanned first"; exit 1)
	$(PROBE_ORFS) 2_1_floorplan
	for stage in $(PROBE_B0_STAGES); do \
		test -f $(PROBE_A0_RESULTS)/$$stage.odb || { echo "$(REV) is taken into a0's $$stage.odb, which is missing"; exit 1; }; \
		if [ ! -f $(PROBE_RESULTS)/$$stage.odb ] || [ $(PROBE_RESULTS)/2_1_floorplan.odb -nt $(PROBE_RESULTS)/$$stage.odb ] || \
			[ $(PROBE_A0_RESULTS)/$$stage.odb -nt $(PROBE_RESULTS)/$$stage.odb ] || \
			[ flow/ntm_probe/b0_floorplan.tcl -nt $(PROBE_RESULTS)/$$stage.odb ]; then \
			NTM_B0_BASE=$(PROBE_A0_RESULTS)/$$stage.odb NTM_B0_NETLIST=$(PROBE_RESULTS)/2_1_floorplan.odb \
			NTM_B0_OUT=$(PROBE_RESULTS)/$$stage.odb \
			openroad -exit -no_init -no_splash flow/ntm_probe/b0_floorplan.tcl > $(PROBE_LOGS)/$$stage.log 2>&1 || \
			{ tail -n 20 $(PROBE_LOGS)/$$stage.log; exit 1; }; \
		fi; \
	done
	$(PROBE_ORFS) floorplan
endif

probe-place: probe-floorplan
	$(PROBE_ORFS) place

probe-cts: probe-place
	$(PROBE_ORFS) cts

probe-route: probe-cts
	$(PROBE_ORFS) route

# Hold is repaired on the routed database. A new detailed route (newer than the saved copy) is saved and
# repaired; otherwise the repaired database stands.
PROBE_ECO_HOLD_MARGIN ?= 10
PROBE_ECO_CLOCK_SLEW ?= 70
probe-eco: probe-route
	cd $(PROBE_RESULTS) && if [ ! -f 5_route_pre_eco.odb ] || [ 5_2_route.odb -nt 5_route_pre_eco.odb ]; then \
		cp 5_route.odb 5_route_pre_eco.odb && rm -f 6_*; fi
	if [ ! -f $(PROBE_RESULTS)/6_1_fill.odb ]; then \
		$(PROBE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco_hold \
			NTM_ECO_HOLD_MARGIN=$(PROBE_ECO_HOLD_MARGIN) \
			NTM_ECO_CLOCK_SLEW=$(PROBE_ECO_CLOCK_SLEW); fi

# Setup misses left after routing take faster Vt flavours on the routed database (flow/common/eco_vt.tcl). A new
# detailed route (newer than the saved copy) is saved and swapped; otherwise the swapped database stands.
PROBE_ECO_SETUP_MARGIN ?= 10
PROBE_ECO_HOLD_MARGIN_VT ?= 10
# Scan flops may take a slower flavour for hold too: in run p28 the one hold miss left (-2.3 ps at FF) ran from
# u_regs.group_word_c3[141] straight into the scan input of u_tracker.rec_rsp_latency[12], with no cell between.
PROBE_ECO_HOLD_FLOPS ?= 1
PROBE_ECO_MACRO_LIBS := $(foreach m,fakeram_256x128 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)
probe-eco-vt: $(if $(filter 1,$(PROBE_ECO)),probe-eco,probe-route)
	cd $(PROBE_RESULTS) && if [ ! -f 5_route_pre_vt.odb ] || [ 5_2_route.odb -nt 5_route_pre_vt.odb ]; then \
		cp 5_route.odb 5_route_pre_vt.odb && rm -f 6_* 5_route_eco_vt.done; fi
	if [ ! -f $(PROBE_RESULTS)/5_route_eco_vt.done ]; then \
		NTM_EXTRACT_ODB=$(PROBE_RESULTS)/5_route_pre_vt.odb NTM_EXTRACT_SPEF=$(PROBE_RESULTS)/5_route_pre_vt.spef \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -exit -no_init -no_splash flow/common/extract.tcl \
		> $(PROBE_LOGS)/5_5_extract.log 2>&1 || { tail -n 20 $(PROBE_LOGS)/5_5_extract.log; exit 1; }; \
		NTM_ECO_SPEF=$(PROBE_RESULTS)/5_route_pre_vt.spef NTM_ECO_RESULTS=$(PROBE_RESULTS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 NTM_ECO_STAGE=5_route_pre_vt \
		NTM_ECO_SDC=$(PROBE_RESULTS)/5_route.sdc NTM_ECO_OUT=5_route NTM_ECO_SETUP_MARGIN=$(PROBE_ECO_SETUP_MARGIN) \
		NTM_ECO_MACRO_LIBS='$(PROBE_ECO_MACRO_LIBS)' NTM_ECO_HOLD_MARGIN_VT=$(PROBE_ECO_HOLD_MARGIN_VT) \
		NTM_ECO_HOLD_FLOPS=$(PROBE_ECO_HOLD_FLOPS) NTM_ECO_DONT_USE='$(PROBE_DONT_USE)' \
		openroad -exit -no_init -no_splash -threads $(PROBE_CORES) flow/common/eco_vt.tcl \
		> $(PROBE_LOGS)/5_5_eco_vt.log 2>&1 || { tail -n 20 $(PROBE_LOGS)/5_5_eco_vt.log; exit 1; }; \
		touch $(PROBE_RESULTS)/5_route_eco_vt.done; fi
	grep -E "^(Vt ECO|worst slack|tns)" $(PROBE_LOGS)/5_5_eco_vt.log

# Loads over PROBE_ECO_SLEW ps get stronger drivers, and setup misses that the Vt swaps leave are repaired by sizing and
# buffering on the routed database, and hold misses after it; only the nets of new and resized cells are routed again (flow/ntm_probe/eco_setup.tcl). A new
# Vt ECO (newer than the saved copy) is saved and repaired; otherwise the repaired database stands.
PROBE_ECO_HOLD_MARGIN_SETUP ?= 0
# Sign-off's slew limit is 320 ps. The slew step runs in a0 only: at 88fb192 on p26 its route did not converge, and
# b0's route (b10) has no load over the limit. In a0 (p28) net4447 took a BUFx12f at 282 ps.
PROBE_ECO_SLEW ?= $(if $(filter a0,$(REV)),282,0)
probe-eco-setup: probe-eco-vt
	cd $(PROBE_RESULTS) && if [ ! -f 5_route_pre_setup.odb ] || [ 5_route_eco_vt.done -nt 5_route_pre_setup.odb ]; then \
		cp 5_route.odb 5_route_pre_setup.odb && rm -f 6_* 5_route_eco_setup.done; fi
	if [ ! -f $(PROBE_RESULTS)/5_route_eco_setup.done ]; then \
		NTM_EXTRACT_ODB=$(PROBE_RESULTS)/5_route_pre_setup.odb NTM_EXTRACT_SPEF=$(PROBE_RESULTS)/5_route_pre_setup.spef \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -exit -no_init -no_splash flow/common/extract.tcl \
		> $(PROBE_LOGS)/5_6_extract.log 2>&1 || { tail -n 20 $(PROBE_LOGS)/5_6_extract.log; exit 1; }; \
		$(PROBE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ntm_probe/eco_setup.tcl RUN_LOG_NAME_STEM=5_6_eco_setup \
			NTM_ECO_SPEF=$(PROBE_RESULTS)/5_route_pre_setup.spef NTM_ECO_SETUP_MARGIN=$(PROBE_ECO_SETUP_MARGIN) \
			NTM_ECO_HOLD_MARGIN=$(PROBE_ECO_HOLD_MARGIN_SETUP) NTM_ECO_SLEW=$(PROBE_ECO_SLEW) NTM_ECO_ROUTE_ITERATIONS=12 && \
		touch $(PROBE_RESULTS)/5_route_eco_setup.done; fi
	grep -E "FLW-09(18|19|22)" $(PROBE_LOGS)/5_6_eco_setup.log

# Clock buffers whose sinks read over PROBE_CLOCK_SLEW_ECO ps at SS move to the middle of their sinks, clock gates
# whose registers arrive more than PROBE_CLOCK_EARLY_ECO ps before the mean get buffers ahead of them, and only
# their nets are routed again (flow/ntm_probe/eco_clock_slew.tcl). The step runs in b0 only, and PROBE_CLOCK_SLEW_ECO
# at 0 turns it off: a0's route (p28) meets the clock pin slew limit and has no such gate. A new setup ECO (newer
# than the saved copy) is saved and changed; otherwise the changed database stands.
PROBE_CLOCK_SLEW_ECO ?= $(if $(filter b0,$(REV)),60,0)
PROBE_CLOCK_EARLY_ECO ?= 40
PROBE_CLOCK_ECO_HOLD_MARGIN ?= 10
probe-eco-clock: probe-eco-setup
ifneq ($(PROBE_CLOCK_SLEW_ECO),0)
	cd $(PROBE_RESULTS) && if [ ! -f 5_route_pre_clock.odb ] || [ 5_route_eco_setup.done -nt 5_route_pre_clock.odb ]; then \
		cp 5_route.odb 5_route_pre_clock.odb && rm -f 6_* 5_route_eco_clock.done; fi
	if [ ! -f $(PROBE_RESULTS)/5_route_eco_clock.done ]; then \
		NTM_EXTRACT_ODB=$(PROBE_RESULTS)/5_route_pre_clock.odb NTM_EXTRACT_SPEF=$(PROBE_RESULTS)/5_route_pre_clock.spef \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -exit -no_init -no_splash flow/common/extract.tcl \
		> $(PROBE_LOGS)/5_7_extract.log 2>&1 || { tail -n 20 $(PROBE_LOGS)/5_7_extract.log; exit 1; }; \
		$(PROBE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ntm_probe/eco_clock_slew.tcl RUN_LOG_NAME_STEM=5_7_eco_clock \
			NTM_ECO_SPEF=$(PROBE_RESULTS)/5_route_pre_clock.spef NTM_ECO_CLOCK_SLEW=$(PROBE_CLOCK_SLEW_ECO) \
			NTM_ECO_CLOCK_EARLY=$(PROBE_CLOCK_EARLY_ECO) NTM_ECO_HOLD_MARGIN=$(PROBE_CLOCK_ECO_HOLD_MARGIN) \
			NTM_ECO_ROUTE_ITERATIONS=12 && \
		touch $(PROBE_RESULTS)/5_route_eco_clock.done; fi
	grep -E "FLW-09(18|2[3-8])" $(PROBE_LOGS)/5_7_eco_clock.log
endif

# The hold ECO runs only when asked for (PROBE_ECO=1): global route repairs hold with margin.
PROBE_ECO ?= 0
probe-final: probe-eco-clock
	$(PROBE_ORFS) finish

probe-abstract: probe-final
	$(PROBE_ORFS) generate_abstract

# Views for the top from a stage of the probe, one corner a session
PROBE_VIEW_STAGE ?= 4_cts
PROBE_VIEW_SDC ?= $(PROBE_RESULTS)/$(PROBE_VIEW_STAGE).sdc
PROBE_MACRO_LEFS := $(foreach m,fakeram_256x128 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lef/$(m).lef)
PROBE_MACRO_LIBS := $(foreach m,fakeram_256x128 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)
PROBE_VIEW_SPEF := $(if $(filter 6_final,$(PROBE_VIEW_STAGE)),$(PROBE_RESULTS)/6_final.spef)
probe-views:
	for corner in slow typical fast; do \
		NTM_ROOT=$(CURDIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 NTM_VIEW_CORNER=$$corner \
		NTM_VIEW_ODB=$(PROBE_RESULTS)/$(PROBE_VIEW_STAGE).odb NTM_VIEW_SDC=$(PROBE_VIEW_SDC) NTM_VIEW_SPEF=$(PROBE_VIEW_SPEF) \
		NTM_VIEW_OUT=$(PROBE_RESULTS) NTM_VIEW_DESIGN=ntm_probe \
		NTM_VIEW_MACRO_LEFS='$(PROBE_MACRO_LEFS)' NTM_VIEW_MACRO_LIBS='$(PROBE_MACRO_LIBS)' \
		openroad -exit -no_init -no_splash flow/common/views.tcl \
		> $(PROBE_LOGS)/views_$$corner.log 2>&1 || { tail -n 20 $(PROBE_LOGS)/views_$$corner.log; exit 1; }; \
	done

# CI: synthesis through global placement, then the constraint, macro and supply checks.
# OpenSTA only warns when an SDC name matches nothing, so its logs are searched for that too.
probe-place-ci: probe-floorplan
	$(PROBE_ORFS) 3_3_place_gp
	$(PROBE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks NTM_CI_STAGE=3_3_place_gp
	! grep -H -E "STA-[0-9]+\] .*('[^']*' not found|no valid objects)" $(PROBE_LOGS)/*.log

# The placed probe against the floorplan and scan targets, then once on a spoiled copy, where it must fail
probe-floorplan-check:
	$(PYTHON_EXE) scripts/check_floorplan.py --odb $(PROBE_RESULTS)/3_3_place_gp.odb --floorplan $(PROBE_FLOORPLAN) \
		--revision $(REV)
	! $(PYTHON_EXE) scripts/check_floorplan.py --odb $(PROBE_RESULTS)/3_3_place_gp.odb --floorplan $(PROBE_FLOORPLAN) \
		--revision $(REV) --spoil macro

probe-early:
	signoff run signoff/ntm_probe.toml -D rev=$(REV) --early $(PROBE_RESULTS)/3_3_place_gp.odb \
		--out build/signoff_early_probe

# HAND-OFF
# GDS, netlist, LEF, and Liberty, SPEF and SDC at each corner of the routed probe, for chip integration. The
# routed database is taken as it stands: the flow runs only when its GDS is missing.
PROBE_HANDOFF := $(CURDIR)/build/handoff/ntm_probe/$(REV)
.PHONY: probe-handoff

$(PROBE_RESULTS)/6_final.gds:
	$(MAKE) --no-print-directory probe-final REV=$(REV)

probe-handoff: | $(PROBE_RESULTS)/6_final.gds
	rm -rf $(PROBE_HANDOFF)
	mkdir -p $(PROBE_HANDOFF) $(PROBE_LOGS)
	cp $(PROBE_RESULTS)/6_final.gds $(PROBE_HANDOFF)/ntm_probe.gds
	cp $(PROBE_RESULTS)/6_final.v $(PROBE_HANDOFF)/ntm_probe.v

# ASAP7's extraction rules hold one corner, so each corner's SPEF comes from the same rules.
	for corner in $(HANDOFF_CORNERS); do \
		NTM_EXTRACT_ODB=$(PROBE_RESULTS)/6_final.odb NTM_EXTRACT_SPEF=$(PROBE_HANDOFF)/ntm_probe_$$corner.spef \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -exit -no_init -no_splash flow/common/extract.tcl \
		> $(PROBE_LOGS)/handoff_extract_$$corner.log 2>&1 || { tail -n 20 $(PROBE_LOGS)/handoff_extract_$$corner.log; exit 1; }; \
	done

	for corner in $(HANDOFF_CORNERS); do \
		NTM_ROOT=$(CURDIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 NTM_VIEW_CORNER=$$corner \
		NTM_VIEW_ODB=$(PROBE_RESULTS)/6_final.odb NTM_VIEW_SDC=$(PROBE_RESULTS)/6_final.sdc \
		NTM_VIEW_SPEF=$(PROBE_HANDOFF)/ntm_probe_CORNER.spef NTM_VIEW_OUT=$(PROBE_HANDOFF) NTM_VIEW_DESIGN=ntm_probe \
		NTM_VIEW_MACRO_LEFS='$(PROBE_MACRO_LEFS)' NTM_VIEW_MACRO_LIBS='$(PROBE_MACRO_LIBS)' \
		openroad -exit -no_init -no_splash flow/common/views.tcl \
		> $(PROBE_LOGS)/handoff_views_$$corner.log 2>&1 || { tail -n 20 $(PROBE_LOGS)/handoff_views_$$corner.log; exit 1; }; \
	done

# Each SDC is read on the routed netlist with its corner's SPEF, and its timing report goes with it
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
		tclsh constraints/handoff/write_sdc.tcl ntm_probe $$mode $$corner $(PROBE_HANDOFF)/ntm_probe_$${mode}_$$corner.sdc $(REV) || exit 1; \
		HANDOFF_DESIGN=ntm_probe HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		HANDOFF_MACRO_LIBS='$(PROBE_MACRO_LIBS)' HANDOFF_NETLIST=$(PROBE_HANDOFF)/ntm_probe.v \
		HANDOFF_SPEF=$(PROBE_HANDOFF)/ntm_probe_$$corner.spef HANDOFF_SDC=$(PROBE_HANDOFF)/ntm_probe_$${mode}_$$corner.sdc \
		HANDOFF_REPORT=$(PROBE_HANDOFF)/ntm_probe_$${mode}_$$corner.rpt \
		sta -no_init -no_splash -threads 3 -exit scripts/handoff_timing.tcl \
		> $(PROBE_LOGS)/handoff_timing_$${mode}_$$corner.log 2>&1 || \
		{ tail -n 20 $(PROBE_LOGS)/handoff_timing_$${mode}_$$corner.log; exit 1; }; \
		grep "^handoff_timing:" $(PROBE_LOGS)/handoff_timing_$${mode}_$$corner.log; \
	done; done
	ls -l $(PROBE_HANDOFF)

# CONGESTION AT THE DROP
# Global route usage beside the tap registers and the packer, in a0 and in b0, both written under b0's reports
PROBE_CONGESTION_STAGE ?= 5_1_grt
PROBE_B0_REPORTS := $(PROBE_WORK)/reports/asap7/ntm_probe/b0
.PHONY: probe-congestion-b0
probe-congestion-b0:
	mkdir -p $(PROBE_B0_REPORTS)
	for rev in a0 b0; do \
		QT_QPA_PLATFORM=offscreen NTM_CONGESTION_ODB=$(PROBE_WORK)/results/asap7/ntm_probe/$$rev/$(PROBE_CONGESTION_STAGE).odb \
		NTM_CONGESTION_CSV=$(PROBE_B0_REPORTS)/congestion_$${rev}_$(PROBE_CONGESTION_STAGE).csv \
		openroad -gui -no_init -threads $(PROBE_CORES) flow/ntm_probe/b0_congestion.tcl \
		> $(PROBE_B0_REPORTS)/congestion_$${rev}_$(PROBE_CONGESTION_STAGE).log 2>&1 || \
		{ tail -n 20 $(PROBE_B0_REPORTS)/congestion_$${rev}_$(PROBE_CONGESTION_STAGE).log; exit 1; }; \
		echo "$$rev:"; grep "^Congestion" $(PROBE_B0_REPORTS)/congestion_$${rev}_$(PROBE_CONGESTION_STAGE).log; \
	done

# Worst paths into and out of the CRC unit at a stage of b0
PROBE_CRC_STAGE ?= 5_1_grt
.PHONY: probe-crc-timing-b0
probe-crc-timing-b0:
	$(PROBE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ntm_probe/b0_crc_timing.tcl NTM_REPORT_STAGE=$(PROBE_CRC_STAGE) \
		RUN_LOG_NAME_STEM=crc_$(PROBE_CRC_STAGE) > /dev/null
	grep -E "^CRC registers|(MET|VIOLATED)\)$$" $(PROBE_LOGS)/crc_$(PROBE_CRC_STAGE).log
