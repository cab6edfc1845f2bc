# Continuous integration: signoff's function checks, the flow through global
# placement, an early signoff run on the placed database and the floorplan
# targets

CI_BUILD ?= build/ci
CI_CONFIG = signoff/oleander_regen.toml
CI_PLACED = $(or $(FLOW_BUILD),build/flow)/placed.odb
CI_CORES ?= 4
CI_SECONDS ?= 3600
comma := ,

# Mutants join from the first landing whose bench passes: make check CI_MUTANTS=1
CI_MUTANTS ?= 0
CI_FUNCTION_CHECKS = lock,design,bench$(if $(filter 1,$(CI_MUTANTS)),$(comma)mutants)
CI_EARLY_CHECKS = lock,placement,sdc,constrained,exceptions

# Steps run in this order. A failed step does not stop the ones after it,
# except that nothing is judged on the placed database when the flow failed.
CI_STEPS = ci-function flow-ci ci-early check-floorplan

.PHONY: check ci-function ci-early
check:
	@passed=0; failed=0; placed=yes; \
	for step in $(CI_STEPS); do \
	  echo "==== $$step"; \
	  if [ $$placed = no ] && [ $$step != ci-function ]; then \
	    echo "check: $$step not run, since the flow failed"; \
	    failed=$$((failed + 1)); \
	    continue; \
	  fi; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$step; then \
	    passed=$$((passed + 1)); \
	    echo "check: $$step passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "check: $$step FAILED after $$(( $$(date +%s) - start )) s"; \
	    if [ $$step = flow-ci ]; then placed=no; fi; \
	  fi; \
	done; \
	echo "check: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# signoff exits 0 on OPEN and PARTIAL, so the verdict script reads report.json
ci-function:
	@mkdir -p $(CI_BUILD)
	timeout $(CI_SECONDS) signoff run $(CI_CONFIG) --only $(CI_FUNCTION_CHECKS) --out $(CI_BUILD)/function -j $(CI_CORES); \
	python3 scripts/signoff_verdict.py $(CI_BUILD)/function/report.json --status $$? --checks $(CI_FUNCTION_CHECKS)

ci-early:
	@test -f $(CI_PLACED) || { echo "ci-early: FAIL: no placed database $(CI_PLACED)"; exit 1; }
	@mkdir -p $(CI_BUILD)
	timeout $(CI_SECONDS) signoff run $(CI_CONFIG) --early $(CI_PLACED) --out $(CI_BUILD)/early -j $(CI_CORES); \
	python3 scripts/signoff_verdict.py $(CI_BUILD)/early/report.json --status $$? --checks $(CI_EARLY_CHECKS)
