# =============================================================================
# Makefile: correlator macro build, tests and sign-off
# =============================================================================

include tools/tools.mk

CORES ?= 8

.PHONY: test check-model check-cases check-addrmap unit array bench-signoff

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

# =============================================================================
# Sign-off groups that need only the sources
# =============================================================================

bench-signoff:
	signoff run signoff/acq.toml -j $(CORES) --only lock,design,bench,mutants --out build/signoff/acq.bench
	signoff run signoff/acq_quad.toml -j $(CORES) --only lock,design,bench --out build/signoff/acq_quad.bench

# =============================================================================
# Test command (CI)
# =============================================================================

test: check-model check-cases check-addrmap unit array bench-signoff flow-ci
