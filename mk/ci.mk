# Continuous integration: signoff's function checks, the flow through global
# placement, an early signoff run on the placed database and the floorplan
# targets

CI_BUILD ?= build/ci
CI_CONFIG = signoff/oleander_regen.toml
CI_PLACED = $(or $(FLOW_BUILD),build/flow)/placed.odb
CI_CORES ?= 6
CI_SECONDS ?= 3600
comma := ,

# Coverage runs from the RTL freeze on, and mutants from the first landing whose
# bench passed; CI_MUTANTS=0 leaves the mutants out
CI_MUTANTS ?= 1
CI_FUNCTION_CHECKS = lock,design,bench,coverage$(if $(filter 1,$(CI_MUTANTS)),$(comma)mutants)
CI_EARLY_CHECKS = lock,placement,sdc,constrained,exceptions

# The function checks run beside the flow, which takes 8 threads; the steps on
# the placed database follow the flow. A failed step does not stop the others,
# except that nothing is judged on the placed database when the flow failed.
CI_AFTER_FLOW = ci-early check-floorplan

.PHONY: check ci-function ci-early
check:
	@mkdir -p $(CI_BUILD); passed=0; failed=0; \
	start=$$(date +%s); \
	( $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) ci-function > $(CI_BUILD)/function.log 2>&1; \
	  echo $$? > $(CI_BUILD)/function.status ) & \
	function_job=$$!; \
	echo "==== flow-ci"; \
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flow-ci; then \
	  passed=$$((passed + 1)); placed=yes; echo "check: flow-ci passed after $$(( $$(date +%s) - start )) s"; \
	else \
	  failed=$$((failed + 1)); placed=no; echo "check: flow-ci FAILED after $$(( $$(date +%s) - start )) s"; \
	fi; \
	wait $$function_job; \
	echo "==== ci-function"; cat $(CI_BUILD)/function.log; \
	if [ "$$(cat $(CI_BUILD)/function.status)" = 0 ]; then \
	  passed=$$((passed + 1)); echo "check: ci-function passed after $$(( $$(date +%s) - start )) s"; \
	else \
	  failed=$$((failed + 1)); echo "check: ci-function FAILED"; \
	fi; \
	for step in $(CI_AFTER_FLOW); do \
	  echo "==== $$step"; \
	  if [ $$placed = no ]; then \
	    echo "check: $$step not run, since the flow failed"; \
	    failed=$$((failed + 1)); \
	    continue; \
	  fi; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$step; then \
	    passed=$$((passed + 1)); echo "check: $$step passed after $$(( $$(date +%s) - start )) s"; \
	  else \
	    failed=$$((failed + 1)); echo "check: $$step FAILED after $$(( $$(date +%s) - start )) s"; \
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
