# Directed chip-level runs of the reset table, the TMCC delay ring and the outer
# codec's byte frames from a negative start position (weakness W8, fixed in c52d40e)
.PHONY: test-directed
test-directed:
	tests/directed/run.sh resets
	tests/directed/run.sh tmcc_ring +delay=37 +symbols=4200
	tests/directed/start_state.sh
