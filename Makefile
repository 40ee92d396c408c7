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
.PHONY: t1-mutant

t1-mutant:
	tests/mutants/run.sh benches build/t1-mutant t1_slots

# =============================================================================
# Mutants of the power saturation flag and the revision
# =============================================================================

# The same for the lines that carry STATUS[7] and IDENT[15:8]
POWER_LINES := tests/mutants/power_saturation.lines
POWER_WORK  := build/power-mutants
POWER_MUTANTS = python3 scripts/flag_mutants.py --lines $(POWER_LINES) --work $(POWER_WORK) --jobs $(FLAG_JOBS) \
                    --label "power flag mutants"

.PHONY: power-mutants test-power-mutants

power-mutants:
	$(POWER_MUTANTS)

# Counted as a real mutant, the no-op one must fail the check
test-power-mutants: power-mutants
	! $(POWER_MUTANTS) --reuse --noop-counts > $(POWER_WORK)/noop.log 2>&1
	grep -q 'no-op .*: NOT CAUGHT' $(POWER_WORK)/noop.log
	grep -q '^power flag mutants: the no-op mutant alone, .*: FAIL$$' $(POWER_WORK)/noop.log
	@echo "test-power-mutants: the no-op mutant counted as real failed the check, as expected"

# =============================================================================
# Sign-off groups that need only the sources
# =============================================================================

bench-signoff:
	signoff run signoff/acq.toml -j $(CORES) --only lock,design,bench,mutants,coverage --out build/signoff/acq.bench
	signoff run signoff/acq_quad.toml -j $(CORES) --only lock,design,bench,coverage --out build/signoff/acq_quad.bench

# =============================================================================
# Test command (CI)
# =============================================================================

# The four-state runs take the placed netlist, since CI routes nothing
xcheck-ci: place
	$(MAKE) --no-print-directory xcheck xcheck-netlist test-xcheck XCHECK_NETLIST=build/acq/3_place.v

# Scripts that read made-up inputs only
test-scripts:
	python3 -m pytest -q -p no:cacheprovider tests/flow/test_tree_compare.py tests/flow/test_view_manifest.py \
	    tests/flow/test_check_view_period.py

test: check-model check-cases check-addrmap test-scripts flag-mutants test-flag-mutants power-mutants test-power-mutants \
      unit array bench-signoff flow-ci xcheck-ci

# =============================================================================
# Whole sign-off of both levels (outside CI)
# =============================================================================

# Both levels are rebuilt to GDS with their views, the project's own checks
# run on them, and then the sign-off command judges the macro and the top,
# one whole run at a time. Every step runs, and the target fails at the end
# if any of them failed.
# SIGNOFF_FLAGS: extra options for the whole sign-off runs, e.g. --record
SIGNOFF_FLAGS ?=
OWN_CHECKS := check-floorplan check-spares-final check-clock scan-flush scan-flush-quad xcheck xcheck-netlist flat \
              check-antenna check-scan-enable check-view-period

.PHONY: signoff layouts check-antenna test-check-antenna check-scan-enable test-check-scan-enable \
        check-view-period
layouts: final views quad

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

# Minimum period of clk in the slow Liberty view, against the budget of the
# specification (Section 9, "Slow view")
VIEW_PERIOD_MAX := 8.36

check-view-period: $(VIEWS_OUT)/acq_slow.lib
	python3 scripts/check_view_period.py --lib $(VIEWS_OUT)/acq_slow.lib --max $(VIEW_PERIOD_MAX)

signoff: layouts
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	signoff run signoff/acq.toml -j $(CORES) $(SIGNOFF_FLAGS) || failed="$$failed signoff:acq"; \
	signoff run signoff/acq_quad.toml -j $(CORES) $(SIGNOFF_FLAGS) || failed="$$failed signoff:acq_quad"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"
