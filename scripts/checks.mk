# Our own checks of the targets that signoff does not measure
PYTHON ?= python3
REV ?= a0

export CHECKS_WORK ?= build/checks
CHECK_PROBE := build/ntm_probe/results/asap7/ntm_probe/$(REV)
CHECK_TOP := build/ntm_top/results/asap7/ntm_top/$(REV)
CHECK_PROBE_ODB ?= $(CHECK_PROBE)/6_final.odb
CHECK_PROBE_SYNTH ?= $(CHECK_PROBE)/1_synth.v
CHECK_TOP_ODB ?= $(CHECK_TOP)/6_final.odb
# b0's top is a0's routed top balanced again, so it has a0's placement
CHECK_TOP_PLACED ?= build/ntm_top/results/asap7/ntm_top/a0/3_place.odb
CHECK_SCAN_NETLIST ?= $(CHECK_PROBE_ODB)

# Both revisions' views
CHECK_A0_PROBE ?= build/ntm_probe/results/asap7/ntm_probe/a0
CHECK_B0_PROBE ?= build/ntm_probe/results/asap7/ntm_probe/b0
CHECK_A0_TOP ?= build/ntm_top/results/asap7/ntm_top/a0
CHECK_B0_TOP ?= build/ntm_top/results/asap7/ntm_top/b0

# Flat timing reads what signoff wrote for each level
CHECK_SIGNOFF_PROBE ?= build/signoff/ntm_probe-$(REV)
CHECK_SIGNOFF_TOP ?= build/signoff/ntm_top-$(REV)
export FLAT_TOP_NETLIST ?= $(CHECK_SIGNOFF_TOP)/layout/final.v
export FLAT_PROBE_NETLIST ?= $(CHECK_SIGNOFF_PROBE)/layout/final.v
export FLAT_SDC ?= constraints/ntm_top_func.sdc

.PHONY: checks check-reset check-vt check-utilization check-channels check-scan check-scan-top check-flat-timing \
	check-revisions checks-bad

# Every check runs for both revisions, whatever an earlier one gave, and the target fails after the last
# one if any failed. The summary keeps a line for each. The checks are called as plain make, not $(MAKE),
# so that a dry run (make -n) lists them and writes no summary.
CHECKS_SUMMARY := $(CHECKS_WORK)/summary.txt
CHECKS_EACH_REVISION := check-reset check-vt check-utilization check-channels check-scan check-scan-top check-flat-timing
CHECKS_ONCE := check-revisions

checks:
	mkdir -p $(CHECKS_WORK)
	rm -f $(CHECKS_SUMMARY)
	for rev in a0 b0; do \
		for check in $(CHECKS_EACH_REVISION); do \
			make --no-print-directory $$check REV=$$rev && echo "PASS $$check REV=$$rev" >> $(CHECKS_SUMMARY) \
				|| echo "FAIL $$check REV=$$rev" >> $(CHECKS_SUMMARY); \
		done; \
	done
	for check in $(CHECKS_ONCE); do \
		make --no-print-directory $$check && echo "PASS $$check" >> $(CHECKS_SUMMARY) \
			|| echo "FAIL $$check" >> $(CHECKS_SUMMARY); \
	done
	@echo "=== make checks"
	@cat $(CHECKS_SUMMARY)
	@! grep -q -v '^PASS ' $(CHECKS_SUMMARY) && \
		test "$$(grep -c '^PASS ' $(CHECKS_SUMMARY))" -eq $$((2 * $(words $(CHECKS_EACH_REVISION)) + $(words $(CHECKS_ONCE))))

# RTL
# b0's RTL is the patched copy, with its own design files
check-reset: $(if $(filter b0,$(REV)),b0-src)
ifeq ($(REV),b0)
	cd $(B0_SRC) && CHECKS_WORK=$(abspath $(CHECKS_WORK))/b0 scripts/reset_check.sh
else
	scripts/reset_check.sh
endif

# LAYOUT
check-vt:
	$(PYTHON) scripts/vt_mix.py $(CHECK_PROBE_ODB)
	$(PYTHON) scripts/vt_mix.py $(CHECK_TOP_ODB)

check-utilization:
	$(PYTHON) scripts/utilization.py $(CHECK_PROBE_ODB) --rev $(REV)

check-channels:
	$(PYTHON) scripts/channels.py $(CHECK_TOP_PLACED)

check-scan:
	$(PYTHON) scripts/scan_shift/scan_shift.py $(CHECK_SCAN_NETLIST)

# The top's 36 chains, 32 of them through the probes' own chains
check-scan-top:
	$(PYTHON) scripts/scan_shift/scan_shift.py $(CHECK_TOP_ODB) --probe $(CHECK_PROBE_ODB) --work $(CHECKS_WORK)/scan_shift_top

# Both corners run, and the target fails after them if either failed
check-flat-timing:
	status=0; \
	FLAT_TOP_SPEF=$(CHECK_SIGNOFF_TOP)/parasitics/SS.spef FLAT_PROBE_SPEF=$(CHECK_SIGNOFF_PROBE)/parasitics/SS.spef \
		scripts/flat_timing.sh slow || status=1; \
	FLAT_TOP_SPEF=$(CHECK_SIGNOFF_TOP)/parasitics/FF.spef FLAT_PROBE_SPEF=$(CHECK_SIGNOFF_PROBE)/parasitics/FF.spef \
		scripts/flat_timing.sh fast || status=1; \
	exit $$status

# Both revisions share one outline and one pin placement
check-revisions:
	$(PYTHON) scripts/compare_revisions.py $(CHECK_A0_PROBE)/ntm_probe.lef $(CHECK_B0_PROBE)/ntm_probe.lef
	$(PYTHON) scripts/compare_revisions.py $(CHECK_A0_PROBE)/6_final.odb $(CHECK_B0_PROBE)/6_final.odb
	$(PYTHON) scripts/compare_revisions.py $(CHECK_A0_TOP)/6_final.odb $(CHECK_B0_TOP)/6_final.odb

# BROKEN INPUTS
# Each check runs once on a broken copy of its input and must fail there.
checks-bad:
	mkdir -p $(CHECKS_WORK)/bad
	! scripts/reset_check.sh --break-gate-reset
	! scripts/freeze_ram.sh --add-input-register
	! scripts/histogram_stats.sh --drop-carry
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(CHECK_PROBE_SYNTH) > $(CHECKS_WORK)/bad/slvt.v
	! $(PYTHON) scripts/vt_mix.py $(CHECKS_WORK)/bad/slvt.v
	! $(PYTHON) scripts/utilization.py $(CHECK_PROBE_ODB) --rev $(REV) --half-core
	! $(PYTHON) scripts/channels.py $(CHECK_TOP_PLACED) --shift 10
	! $(PYTHON) scripts/scan_shift/scan_shift.py $(CHECK_SCAN_NETLIST) --break-scan-enable --work $(CHECKS_WORK)/scan_shift_bad
	! $(PYTHON) scripts/scan_shift/scan_shift.py $(CHECK_TOP_ODB) --probe $(CHECK_PROBE_ODB) --break-scan-enable \
		--work $(CHECKS_WORK)/scan_shift_top_bad
	head -c 100000 $(CHECK_SIGNOFF_PROBE)/parasitics/SS.spef > $(CHECKS_WORK)/bad/probe.spef
	! FLAT_TOP_SPEF=$(CHECK_SIGNOFF_TOP)/parasitics/SS.spef FLAT_PROBE_SPEF=$(CHECKS_WORK)/bad/probe.spef \
		scripts/flat_timing.sh slow
	sed '0,/LAYER M5 ;/s//LAYER M4 ;/' $(CHECK_A0_PROBE)/ntm_probe.lef > $(CHECKS_WORK)/bad/ntm_probe.lef
	! $(PYTHON) scripts/compare_revisions.py $(CHECK_A0_PROBE)/ntm_probe.lef $(CHECKS_WORK)/bad/ntm_probe.lef
	@echo "checks-bad: every check failed on its broken input"
