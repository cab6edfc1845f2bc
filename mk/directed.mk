# Directed chip-level runs: the reset table, the TMCC delay ring, the outer codec's byte
# frames from a negative start position (weakness W8, fixed in c52d40e), and the model's
# directed cases for weaknesses W2, W4 and W6 (model/make_directed.py)
DIRECTED_BUILD ?= build/directed
DIRECTED_CASES = directed_w2 directed_w4 directed_w6

# The testbench of run.sh ends with DIRECTED PASS or FAIL and exits 0 either way, so its
# log is read. Every run goes ahead when one fails, and the target names those that failed.
.PHONY: test-directed test-directed-cases directed-cases
test-directed:
	@mkdir -p $(DIRECTED_BUILD); failed=""; \
	OBJ=$(DIRECTED_BUILD)/ring tests/directed/run.sh resets 2>&1 | tee $(DIRECTED_BUILD)/resets.log; \
	grep -q "^DIRECTED PASS" $(DIRECTED_BUILD)/resets.log || failed="$$failed resets"; \
	OBJ=$(DIRECTED_BUILD)/ring tests/directed/run.sh tmcc_ring +delay=37 +symbols=4200 2>&1 | tee $(DIRECTED_BUILD)/tmcc_ring.log; \
	grep -q "^DIRECTED PASS" $(DIRECTED_BUILD)/tmcc_ring.log || failed="$$failed tmcc_ring"; \
	OBJ=$(DIRECTED_BUILD)/start tests/directed/start_state.sh || failed="$$failed start_state"; \
	OBJ=$(DIRECTED_BUILD)/cases tests/directed/model_case.sh $(DIRECTED_CASES) \
	  || { cases=$$(sed -n 's/^model_case: failed: //p' $(DIRECTED_BUILD)/cases/summary.log 2>/dev/null); failed="$$failed $${cases:-model_case}"; }; \
	if [ -n "$$failed" ]; then echo "test-directed: FAILED:$$failed"; exit 1; fi; \
	echo "test-directed: every run passed"

# The model's directed cases alone
test-directed-cases:
	OBJ=$(DIRECTED_BUILD)/cases tests/directed/model_case.sh $(DIRECTED_CASES)

# Writes tests/cases/directed_* again; the files are committed
directed-cases:
	python3 model/make_directed.py
