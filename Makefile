# =============================================================================
# Makefile: correlator macro build, tests and sign-off
# =============================================================================

include tools/tools.mk

CORES ?= 8

.PHONY: test check-model check-cases check-addrmap unit array bench-signoff xcheck-ci cell-breakdown tie-nets \
        power-by-unit quad-cells

# =============================================================================
# Own checks
# =============================================================================

check-model:
	python3 -m pytest -q -p no:cacheprovider model

check-cases:
	python3 model/make_cases.py --check

check-addrmap:
	python3 scripts/check_addrmap.py

unit:
	tests/unit/run_unit.sh

array:
	tests/array/run.sh

# Cell counts by origin at each stage of a build folder
CELLS_BUILD ?= $(ACQ)

cell-breakdown:
	python3 scripts/cell_breakdown.py --build $(CELLS_BUILD)

# The test top's own cells by origin (a report); QUAD_CELLS_BEFORE may name
# the netlist of an earlier layout for a column beside it
QUAD_CELLS_BEFORE ?=

quad-cells:
	python3 scripts/quad_cells.py $(QUAD_CELLS_BEFORE) $(QUAD)/6_finish.v

# Tie nets of the routed macro: count, fanout, and the widest, most loaded
# and slowest net with its capacitance and slew (a report)
tie-nets: $(MACRO)/final.gds
	TIE_SETTINGS=flow/settings.tcl TIE_DEF=$(MACRO)/final.def TIE_SPEF=$(MACRO)/6_final_slow.spef TIE_SDC=$(SDC) \
	    $(VIEWER) scripts/tie_nets.tcl > $(MACRO)/tie_nets.log 2>&1 || { tail -n 5 $(MACRO)/tie_nets.log; exit 1; }
	@grep '^tie_nets:' $(MACRO)/tie_nets.log

# Cells, gated registers and power by unit of two builds (a report):
# POWER_BEFORE and POWER_AFTER each name a synthesized netlist and the
# power/instances.tsv of a whole or power-only sign-off run of its layout
POWER_BEFORE ?=
POWER_AFTER  ?= $(ACQ)/synth.v build/signoff/acq/power/instances.tsv

power-by-unit:
	python3 scripts/power_by_unit.py --before $(POWER_BEFORE) --after $(POWER_AFTER)

# =============================================================================
# Functional ECO sources
# =============================================================================

# rtl/ and the bench stay as frozen at release 2.0, so that make rebuilds its
# layout. The ECO's changes are patches in its folder under eco/, which make
# applies to a copy; sign-off reads that copy through the design files that
# the copy holds. ECO_CHANGE and ECO_SOURCES are set in tools/tools.mk.
ECO_FROZEN  := $(shell find rtl tb model tests/cases designs -type f -not -path '*/__pycache__/*' 2>/dev/null | sort) \
               design.json

.PHONY: eco-sources eco-edit eco-save

eco-sources: $(ECO_SOURCES)/acq.json

$(ECO_SOURCES)/sources.hash: FORCE
	$(call content_stamp,$(ECO_FROZEN) $(wildcard $(ECO_CHANGE)/*.patch) scripts/eco_sources.py,)

$(ECO_SOURCES)/acq.json: $(ECO_SOURCES)/sources.hash
	rm -f $(ECO_SOURCES)/acq.json $(ECO_SOURCES)/design.json
	python3 scripts/eco_sources.py --eco $(ECO_CHANGE) --out $(ECO_SOURCES)/patched > $(ECO_SOURCES)/sources.log 2>&1 \
	    || { cat $(ECO_SOURCES)/sources.log; exit 1; }
	@tail -n 1 $(ECO_SOURCES)/sources.log
	cp $(ECO_SOURCES)/patched/acq.json $(ECO_SOURCES)/patched/design.json $(ECO_SOURCES)/

# The patched model's tests and cases. The address-map tests run on the tree
# in check-model, since the copy holds no scripts/ and the patch leaves the
# exponent rules alone.
.PHONY: eco-check-model

eco-check-model: eco-sources
	python3 -m pytest -q -p no:cacheprovider $(ECO_SOURCES)/patched/src/model -k 'not address_map'
	python3 $(ECO_SOURCES)/patched/src/model/make_cases.py --check > $(ECO_SOURCES)/cases.log \
	    || { cat $(ECO_SOURCES)/cases.log; exit 1; }
	@tail -n 1 $(ECO_SOURCES)/cases.log

# Work on the change in place: edit applies the patches to the tree, save
# writes them back and restores the frozen files
eco-edit:
	scripts/eco_patch.sh edit $(ECO_CHANGE)

eco-save:
	scripts/eco_patch.sh save $(ECO_CHANGE)

# =============================================================================
# Mutants of the saturation flag
# =============================================================================

# Mutants drawn from the flag's lines in rtl/, listed in tests/mutants, run in
# one build that picks each at run time. Every one must fail a bench run and
# the no-op mutant must pass them all (about three minutes).
FLAG_JOBS  ?= 4
FLAG_LINES := tests/mutants/saturation.lines
FLAG_WORK  := build/flag-mutants

.PHONY: flag-mutants test-flag-mutants

flag-mutants:
	python3 scripts/flag_mutants.py --lines $(FLAG_LINES) --work $(FLAG_WORK) --jobs $(FLAG_JOBS)

# Counted as a real mutant, the no-op one must fail the check
test-flag-mutants: flag-mutants
	! python3 scripts/flag_mutants.py --lines $(FLAG_LINES) --work $(FLAG_WORK) --jobs $(FLAG_JOBS) \
	    --reuse --noop-counts > $(FLAG_WORK)/noop.log 2>&1
	grep -q 'no-op .*: NOT CAUGHT' $(FLAG_WORK)/noop.log
	grep -q '^flag mutants: the no-op mutant alone, .*: FAIL$$' $(FLAG_WORK)/noop.log
	@echo "test-flag-mutants: the no-op mutant counted as real failed the check, as expected"

# =============================================================================
# Stops at stage and pass ends
# =============================================================================

# Engine mutant that keeps its issued slots after an abort. The engine's unit
# bench must catch it, and the macro's back_to_back run, which cannot see it
# at the ports, must pass on it (about four minutes, most of it the macro
# bench's build).
.PHONY: t1-mutant stop-pass-end

t1-mutant:
	tests/mutants/run.sh benches build/t1-mutant t1_slots

# A STOP in the cycle of an accumulation pass's last write leaves BLOCKS one
# short (Aveiro-ACQ Design Review, Section 6, item T9). The run fails on the
# released RTL, so it stands outside the sign-off runs until the fix.
stop-pass-end:
	python3 scripts/mutant_bench.py --work build/stop-pass-end +test=stop_pass_end

# =============================================================================
# Mutants of the ECO's patch
# =============================================================================

# Mutants drawn from the added lines of rtl.patch and run on the patched copy
# with its bench, in one build as for the saturation flag. Every one must
# fail a bench run and the no-op mutant must pass them all.
ECO_WORK := $(ECO_SOURCES)/mutants
ECO_MUTANTS = python3 scripts/flag_mutants.py --patch $(ECO_CHANGE)/rtl.patch --design $(ECO_SOURCES)/acq.json \
                  --work $(ECO_WORK) --jobs $(FLAG_JOBS) --label "eco mutants"

.PHONY: eco-mutants test-eco-mutants

eco-mutants: eco-sources
	$(ECO_MUTANTS)

# Counted as a real mutant, the no-op one must fail the check
test-eco-mutants: eco-mutants
	! $(ECO_MUTANTS) --reuse --noop-counts > $(ECO_WORK)/noop.log 2>&1
	grep -q 'no-op .*: NOT CAUGHT' $(ECO_WORK)/noop.log
	grep -q '^eco mutants: the no-op mutant alone, .*: FAIL$$' $(ECO_WORK)/noop.log
	@echo "test-eco-mutants: the no-op mutant counted as real failed the check, as expected"

# =============================================================================
# Sign-off groups that need only the sources
# =============================================================================

# Both configurations read the design files of the patched copy
bench-signoff: eco-sources
	signoff run signoff/acq.toml -j $(CORES) --only lock,design,bench,mutants --out build/signoff/acq.bench
	signoff run signoff/acq_quad.toml -j $(CORES) --only lock,design,bench --out build/signoff/acq_quad.bench

# =============================================================================
# Test command (CI)
# =============================================================================

# The four-state runs take the placed netlist of release 2.0, whose IDENT has
# REVISION 0, since CI routes nothing
xcheck-ci: place
	$(MAKE) --no-print-directory xcheck xcheck-netlist test-xcheck XCHECK_NETLIST=build/acq/3_place.v XCHECK_REVISION=0

# Scripts that read made-up inputs only
test-scripts:
	python3 -m pytest -q -p no:cacheprovider tests/flow/test_tree_compare.py tests/flow/test_view_manifest.py \
	    tests/flow/test_lef_compare.py tests/flow/test_eco_sources.py

test: check-model check-cases check-addrmap test-scripts flag-mutants test-flag-mutants eco-sources eco-check-model \
      eco-mutants test-eco-mutants unit array bench-signoff flow-ci xcheck-ci

# =============================================================================
# Whole sign-off of both levels (outside CI)
# =============================================================================

# Both levels are rebuilt to GDS with their views, the project's own checks
# run on them, and then the sign-off command judges the macro and the top,
# one whole run at a time. Every step runs, and the target fails at the end
# if any of them failed.
# SIGNOFF_FLAGS: extra options for the whole sign-off runs, e.g. --record
SIGNOFF_FLAGS ?=
OWN_CHECKS := check-floorplan check-spares-final check-clock lef-compare scan-flush scan-flush-quad xcheck xcheck-netlist flat \
              check-antenna check-scan-enable

.PHONY: signoff layouts check-antenna test-check-antenna check-scan-enable test-check-scan-enable
layouts: final eco-change views quad

# Strict antenna rules on both GDS, the macro and the top side by side
check-antenna:
	@mkdir -p build/antenna; \
	$(PYTHON_EXE) scripts/check_antenna.py --gds $(MACRO)/final.gds --top acq \
	    --work build/antenna/acq > build/antenna-acq.out 2>&1 & acq=$$!; \
	$(PYTHON_EXE) scripts/check_antenna.py --gds $(QUAD)/final.gds --top acq_quad \
	    --work build/antenna/acq_quad > build/antenna-quad.out 2>&1 & quad=$$!; \
	wait $$acq; first=$$?; wait $$quad; second=$$?; \
	tail -n 1 build/antenna-acq.out build/antenna-quad.out; \
	test $$first -eq 0 -a $$second -eq 0

# Fast faults, and the macro without its diodes (about 20 minutes)
test-check-antenna:
	$(PYTHON_EXE) tests/antenna/test_check_antenna.py --gds $(MACRO)/final.gds --work build/antenna/bad

# scan_en released from case analysis and timed in the shift mode
check-scan-enable: $(MACRO)/final.gds
	@failed=0; for corner in slow typ fast; do \
	    CHECK_DEF=$(MACRO)/final.def CHECK_SETTINGS=flow/settings.tcl CHECK_SDC=$(SDC) CHECK_CORNER=$$corner \
	    $(VIEWER) -threads 2 scripts/check_scan_enable.tcl > $(MACRO)/check_scan_enable_$$corner.log 2>&1 \
	    || failed=1; \
	    grep -E '^(pass|FAIL) |^check_scan_enable' $(MACRO)/check_scan_enable_$$corner.log \
	    || { tail -n 20 $(MACRO)/check_scan_enable_$$corner.log; failed=1; }; \
	done; test $$failed -eq 0

test-check-scan-enable: $(MACRO)/final.gds
	python3 tests/flow/test_check_scan_enable.py

signoff: layouts eco-sources
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	signoff run signoff/acq.toml -j $(CORES) $(SIGNOFF_FLAGS) || failed="$$failed signoff:acq"; \
	signoff run signoff/acq_quad.toml -j $(CORES) $(SIGNOFF_FLAGS) || failed="$$failed signoff:acq_quad"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"
