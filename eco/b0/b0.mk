# b0 sources: a copy of the a0 tree with the b0 patches applied
PYTHON_EXE ?= python3

B0_SRC := $(CURDIR)/build/b0/src
B0_PATCHES := $(sort $(wildcard $(CURDIR)/eco/b0/*.diff))
B0_FILES := $(sort $(wildcard $(CURDIR)/eco/b0/rtl/*.sv))
B0_INPUTS := $(B0_PATCHES) $(B0_FILES) $(wildcard rtl/*.sv rtl/macros/*.sv model/*.py tb/*.sv tests/*.sv designs/*.json) $(wildcard signoff/*.toml signoff/pending constraints/*.sdc constraints/*.tcl)

.PHONY: b0-src b0-bench probe-signoff-b0

b0-src: $(B0_SRC)/applied

# The test cases are generated again from the patched model rather than patched.
$(B0_SRC)/applied: $(B0_INPUTS)
	rm -rf $(B0_SRC)
	mkdir -p $(B0_SRC)
	rsync -a --exclude /build --exclude /.git --exclude __pycache__ ./ $(B0_SRC)/
	for diff in $(B0_PATCHES); do \
		patch -d $(B0_SRC) -p1 --forward --no-backup-if-mismatch --quiet < $$diff || exit 1; \
	done
	cp $(B0_FILES) $(B0_SRC)/rtl/
	ln -s ../.. $(B0_SRC)/build
	cd $(B0_SRC) && $(PYTHON_EXE) model/gen_cases.py > /dev/null
	touch $@

b0-bench: b0-src
	cd $(B0_SRC) && signoff run signoff/ntm_top.toml -D rev=b0 --only design,bench --out $(CURDIR)/build/signoff/bench-b0

# The bench reads its cases from the working folder, so b0 is signed off from the copy, whose build folder is
# a link to this one. a0's routed probe must stand in build/ first, as the start of the frozen pins and outline.
B0_SIGNOFF_JOBS ?= 6
probe-signoff-b0: b0-src
	cd $(B0_SRC) && signoff run signoff/ntm_probe_b0.toml -j $(B0_SIGNOFF_JOBS)
