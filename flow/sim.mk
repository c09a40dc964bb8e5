# Scan shift and four-state reset simulations

SIM_WORK = $(abspath $(BUILD)/sim)
SIM_THREADS ?= 3

.PHONY: check-scan check-scan-channel check-scan-top check-scan-selftest
.PHONY: check-xprop check-xprop-channel check-xprop-top check-xprop-selftest

# Stitched netlists of both levels. They are written from the placed databases
# unless you name others on the command line, such as the final netlists.
SCAN_CHANNEL_DB ?= $(CHANNEL_WORK)/zae_channel_placed.odb
SCAN_TOP_DB ?= $(TOP_WORK)/zae_top_placed.odb
SCAN_CHANNEL_NETLIST ?= $(SIM_WORK)/netlist/zae_channel.v
SCAN_TOP_NETLIST ?= $(SIM_WORK)/netlist/zae_top.v
SCAN_CHANNEL_CHAINS ?= $(CHANNEL_WORK)/scan_chains.json
SCAN_TOP_CHAINS ?= $(TOP_WORK)/scan_chains.json

$(SIM_WORK)/netlist/zae_channel.v: $(SCAN_CHANNEL_DB)
	mkdir -p $(@D)
	SCAN_DB=$< SCAN_NETLIST=$@ openroad -no_init -exit $(ZAE_ROOT)/scripts/scan_netlist.tcl

$(SIM_WORK)/netlist/zae_top.v: $(SCAN_TOP_DB)
	mkdir -p $(@D)
	SCAN_DB=$< SCAN_NETLIST=$@ openroad -no_init -exit $(ZAE_ROOT)/scripts/scan_netlist.tcl

# trace each chain against its stitch report and shift a pattern through it
SCAN_FLUSH = python3 $(ZAE_ROOT)/scripts/scan_flush.py --threads $(SIM_THREADS) \
  --channel-netlist $(SCAN_CHANNEL_NETLIST) --channel-chains $(SCAN_CHANNEL_CHAINS)
SCAN_TOP_ARGS = --top-netlist $(SCAN_TOP_NETLIST) --top-chains $(SCAN_TOP_CHAINS)

check-scan: check-scan-channel check-scan-top

check-scan-channel: $(SCAN_CHANNEL_NETLIST) $(SCAN_CHANNEL_CHAINS)
	$(SCAN_FLUSH) --level channel --work $(SIM_WORK)/scan_channel

check-scan-top: $(SCAN_CHANNEL_NETLIST) $(SCAN_CHANNEL_CHAINS) $(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS)
	$(SCAN_FLUSH) --level top $(SCAN_TOP_ARGS) --work $(SIM_WORK)/scan_top

# Each level must fail on the broken links that the case plants, and only there.
SCAN_CASE = $(ZAE_ROOT)/tests/cases/scan_faults.json
check-scan-selftest: $(SCAN_CHANNEL_NETLIST) $(SCAN_CHANNEL_CHAINS) $(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS)
	@mkdir -p $(SIM_WORK); \
	for level in channel top; do \
	  log=$(SIM_WORK)/scan_selftest_$$level.log; \
	  echo "selftest: planting the $$level faults of $(SCAN_CASE)"; \
	  $(SCAN_FLUSH) --level $$level $(SCAN_TOP_ARGS) --work $(SIM_WORK)/scan_selftest_$$level --case $(SCAN_CASE) \
	    > $$log 2>&1; status=$$?; \
	  cat $$log; \
	  if [ $$status -eq 0 ]; then echo "selftest: FAIL, the $$level check passed a broken chain"; exit 1; fi; \
	  for name in $$(python3 -c 'import json, sys; print(*[n.replace(" ", "_") for n in json.load(open(sys.argv[1]))[sys.argv[2]]["expect"]])' $(SCAN_CASE) $$level); do \
	    grep -q "^FAIL $${name//_/ }:" $$log || { echo "selftest: FAIL, $${name//_/ } did not catch its fault"; exit 1; }; \
	    echo "selftest: $${name//_/ } caught its fault"; \
	  done; \
	  for name in $$(python3 -c 'import json, sys; print(*[n.replace(" ", "_") for n in json.load(open(sys.argv[1]))[sys.argv[2]]["intact"]])' $(SCAN_CASE) $$level); do \
	    grep -q "^PASS $${name//_/ }:" $$log || { echo "selftest: FAIL, $${name//_/ } failed with no fault planted in it"; exit 1; }; \
	    echo "selftest: $${name//_/ } passed, as it should"; \
	  done; \
	done; \
	echo "selftest: PASS, the scan check failed on every planted fault and passed the intact chains"

# reset each level's RTL in four states and check its control outputs
XPROP_RUN = python3 $(ZAE_ROOT)/scripts/xprop_reset.py

check-xprop: check-xprop-channel check-xprop-top

check-xprop-channel:
	$(XPROP_RUN) --top zae_channel --work $(SIM_WORK)/xprop_channel

check-xprop-top:
	$(XPROP_RUN) --top zae_top --work $(SIM_WORK)/xprop_top

# Each level must report the output that the case leaves X.
XPROP_CASE = $(ZAE_ROOT)/tests/cases/xprop_faults.json
check-xprop-selftest:
	@mkdir -p $(SIM_WORK); \
	for level in channel top; do \
	  log=$(SIM_WORK)/xprop_selftest_$$level.log; \
	  echo "selftest: planting the $$level faults of $(XPROP_CASE)"; \
	  $(XPROP_RUN) --top zae_$$level --work $(SIM_WORK)/xprop_selftest_$$level --case $(XPROP_CASE) > $$log 2>&1; status=$$?; \
	  cat $$log; \
	  if [ $$status -eq 0 ]; then echo "selftest: FAIL, the $$level check passed an output left X"; exit 1; fi; \
	  for name in $$(python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))[sys.argv[2]]["expect"])' $(XPROP_CASE) $$level); do \
	    grep -q "^xprop: FAIL $$name is X or Z" $$log || { echo "selftest: FAIL, $$name was not reported unknown"; exit 1; }; \
	    echo "selftest: $$name reported unknown"; \
	  done; \
	done; \
	echo "selftest: PASS, the reset check failed on every planted fault"

# The wide offset run, which needs 1.05 million cycles to reach a zone offset of 8,192 sectors and so stays
# outside sign-off's bench runs. It checks the completion offset's bit 13.
.PHONY: sim-wide-offset
SIM_BENCH_FILES = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  print(*d["bench"]["files"][:1], "tb/models/fakeram_256x128.sv", "formal/ICGx1_ASAP7_75t_R.sv", *d["files"], *d["bench"]["files"][1:])' \
  $(ZAE_ROOT)/designs/zae_top.json)
sim-wide-offset:
	@mkdir -p $(SIM_WORK)/wide_offset
	cd $(ZAE_ROOT) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS) --top-module zae_tb \
	  -Mdir $(SIM_WORK)/wide_offset/obj -o bench $(SIM_BENCH_FILES) > $(SIM_WORK)/wide_offset/build.log 2>&1 \
	  || { tail -n 20 $(SIM_WORK)/wide_offset/build.log; exit 1; }
	cd $(ZAE_ROOT) && $(SIM_WORK)/wide_offset/obj/bench +test=wide_offset +period_ns=1 2>&1 | tee $(SIM_WORK)/wide_offset/run.log
	@grep -q "^BENCH PASS" $(SIM_WORK)/wide_offset/run.log && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" $(SIM_WORK)/wide_offset/run.log \
	  || { echo "sim-wide-offset: FAIL"; exit 1; }
	@echo "sim-wide-offset: PASS"

# The flush reader's lead at the top's append boundaries, from a model of one bank reader. It must
# pass as the top can drive the partition, and fail with two words written between appends.
.PHONY: sim-flush-lead
sim-flush-lead:
	@mkdir -p $(SIM_WORK)
	python3 $(ZAE_ROOT)/tb/flush_lead.py
	@echo "sim-flush-lead: checking that two words between appends fail"
	@if python3 $(ZAE_ROOT)/tb/flush_lead.py --same-bank 2 > $(SIM_WORK)/flush_lead_selftest.log 2>&1; then \
	  cat $(SIM_WORK)/flush_lead_selftest.log; echo "sim-flush-lead: FAIL, the model passed two words between appends"; exit 1; \
	fi
	@tail -n 2 $(SIM_WORK)/flush_lead_selftest.log
	@echo "sim-flush-lead: PASS"
