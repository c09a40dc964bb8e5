# Formal proofs of the partition units

FORMAL_SOURCES := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../formal)
FORMAL_WORK = $(abspath $(BUILD)/formal)
FORMAL_JOBS = flush_reader beat_latency dram_writer

.PHONY: formal $(addprefix formal-,$(FORMAL_JOBS))

# run every SBY task
formal: $(addprefix formal-,$(FORMAL_JOBS))
	@echo "formal: PASS, every task ended as expected"

# Run the tasks of one SBY file. sby exits non-zero when a task ends other
# than expected, so an undecided proof, an error or a missed expected failure
# stops the build.
$(addprefix formal-,$(FORMAL_JOBS)): formal-%:
	@mkdir -p $(FORMAL_WORK)
	@echo "formal: running $*.sby"
	cd $(FORMAL_SOURCES) && sby -f -j $(NUM_CORES) --prefix $(FORMAL_WORK)/$* $*.sby \
	  || { echo "formal: FAIL, $*.sby has a task that did not end as expected"; exit 1; }
	@echo "formal: $*.sby ended as expected"
