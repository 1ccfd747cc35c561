# Landing checks, run by `make check`, and the unit testbenches, run by `make unit`

include tools/simulator.mk

# Mutants joined the function checks once the bench passed on the RTL, and coverage with the RTL freeze.
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

CHECK_TARGETS := model-tests function place check-floorplan check-floorplan-bad equivalence early check-x check-x-bad

model-tests:
	python3 -m pytest -q tests/model

function:
	signoff run signoff/mouflon_trk.toml --only $(FUNCTION_CHECKS) --out build/check/function

# Every target runs, and one that cannot run counts as failed.
check:
	@mkdir -p build/check
	@passed=0; failed=0; \
	for target in $(CHECK_TARGETS); do \
	  if $(MAKE) --no-print-directory $$target > build/check/$$target.log 2>&1; then \
	    passed=$$((passed + 1)); echo "pass  $$target"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$target, see build/check/$$target.log"; tail -n 20 build/check/$$target.log; \
	  fi; \
	done; \
	echo "check: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# unit testbenches, each against the model or its own expected values
unit:
	$(MAKE) -C tests/unit/engine VERILATOR="$(UNIT_SIMULATOR)" BUILD=$(CURDIR)/build/unit/engine
	VERILATOR="$(UNIT_SIMULATOR)" python3 tests/unit/frontend/run.py --work build/unit/frontend
	$(MAKE) -C tests/unit/acq run VERILATOR="$(UNIT_SIMULATOR)" BUILD=$(CURDIR)/build/unit/acq
	$(MAKE) -C tests/unit/tracker run VERILATOR="$(UNIT_SIMULATOR)" BUILD=$(CURDIR)/build/unit/tracker
	$(MAKE) -C tests/unit/port run VERILATOR="$(UNIT_SIMULATOR)" BUILD=$(CURDIR)/build/unit/port

.PHONY: check model-tests function unit
include tools/xcheck.mk
