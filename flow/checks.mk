# Project checks beside sign-off: flat timing, skew, SLVT share, clock slew and IR hot spots

CHECKS_WORK = $(abspath $(BUILD)/checks)
ASAP7_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_RC = $(FLOW_HOME)/platforms/asap7/setRC.tcl
SIGNOFF_OUT = $(abspath $(BUILD)/signoff)

.PHONY: checks checks-selftest checks-views flat-timing skew slvt clock-slew ir-hotspots ir-maps handoff
.PHONY: flat-timing-selftest skew-selftest slvt-selftest clock-slew-selftest ir-hotspots-selftest

# Stage of the databases. At final, the routed databases are timed with the parasitics that sign-off extracted.
# At placed, the placed databases are timed with wires estimated from placement and ideal clocks.
CHECKS_STAGE ?= final
ifeq ($(CHECKS_STAGE),placed)
FLAT_CHANNEL_DB ?= $(CHANNEL_WORK)/zae_channel_placed.odb
FLAT_TOP_DB ?= $(TOP_WORK)/zae_top_placed.odb
FLAT_ESTIMATE ?= 1
FLAT_CLOCKS ?= ideal
else
FLAT_CHANNEL_DB ?= $(CHANNEL_RESULTS)/6_final.odb
FLAT_TOP_DB ?= $(TOP_RESULTS)/6_final.odb
FLAT_ESTIMATE ?= 0
FLAT_CLOCKS ?= propagated
endif

# Libraries of each corner, with the SRAM's typical-only view at both
CHECKS_VT = RVT LVT SLVT
FLAT_CORNERS = SS FF
FLAT_MODES = func shift capture
CHECKS_LIBERTY = $(CHECKS_WORK)/liberty
checks_libs = $(foreach vt,$(CHECKS_VT),$(filter-out %_SEQ_$(vt)_$(1)_nldm_220123.lib, \
  $(sort $(wildcard $(ASAP7_NLDM)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2[12]*.lib*))) \
  $(CHECKS_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) $(ASAP7_NLDM)/fakeram_256x128.lib
CHECKS_SEQ = $(foreach vt,$(CHECKS_VT),$(foreach corner,$(FLAT_CORNERS), \
  $(CHECKS_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

# The clock gates' falling arc has a condition that disables the default arc, so a gate that scan_en holds open
# would pass no rising edge and leave its registers untimed in shift mode. A run-time copy drops that condition.
$(CHECKS_LIBERTY)/%.lib: $(ASAP7_NLDM)/%.lib
	@mkdir -p $(@D)
	@awk '!(after_fall && /when : "\(ENA\) \+ \(!ENA \* SE\)";/) { print } { after_fall = /timing_type : combinational_fall;/ }' $< > $@.part
	@echo "liberty: $(notdir $@) without $$(( $$(wc -l < $<) - $$(wc -l < $@.part) )) clock gate arc conditions"
	@mv $@.part $@

# netlists of both levels, and estimated parasitics before extraction
FLAT_VIEWS = $(CHECKS_WORK)/views
FLAT_VIEWS_RUN = FLAT_OUT=$(FLAT_VIEWS) FLAT_ESTIMATE=$(FLAT_ESTIMATE) FLAT_RC=$(ASAP7_RC) \
  openroad -threads $(NUM_CORES) -no_init -exit $(ZAE_ROOT)/scripts/flat_views.tcl
checks-views: $(CHECKS_SEQ)
	@mkdir -p $(FLAT_VIEWS)
	@FLAT_LEVEL=zae_channel FLAT_DB=$(FLAT_CHANNEL_DB) FLAT_LIBS="$(call checks_libs,SS)" \
	  $(FLAT_VIEWS_RUN) > $(FLAT_VIEWS)/zae_channel.log 2>&1 || { tail -n 5 $(FLAT_VIEWS)/zae_channel.log; exit 1; }
	@grep "^flat views:" $(FLAT_VIEWS)/zae_channel.log
	@FLAT_LEVEL=zae_top FLAT_DB=$(FLAT_TOP_DB) FLAT_LIBS="$(call checks_libs,SS) $(CHANNEL_WORK)/abstract/zae_channel_slow.lib" \
	  $(FLAT_VIEWS_RUN) > $(FLAT_VIEWS)/zae_top.log 2>&1 || { tail -n 5 $(FLAT_VIEWS)/zae_top.log; exit 1; }
	@grep "^flat views:" $(FLAT_VIEWS)/zae_top.log

# Netlist and parasitics of each level and corner: sign-off's final netlist with its extraction, or the
# database's netlist with the estimate. FLAT_NETLIST_<level> and FLAT_SPEF_<level>_<corner> name others.
ifeq ($(FLAT_ESTIMATE),1)
flat_netlist = $(or $(FLAT_NETLIST_$(1)),$(FLAT_VIEWS)/$(1).v)
flat_spef = $(or $(FLAT_SPEF_$(1)_$(2)),$(FLAT_VIEWS)/$(1).spef)
else
flat_netlist = $(or $(FLAT_NETLIST_$(1)),$(SIGNOFF_OUT)/$(1)/layout/final.v)
flat_spef = $(or $(FLAT_SPEF_$(1)_$(2)),$(SIGNOFF_OUT)/$(1)/parasitics/$(2).spef)
endif

# One timing session for each mode and corner. A session records its verdict and never stops make, so that every
# session runs. flat-timing then fails on any session that did not pass.
FLAT_REPORTS = $(CHECKS_WORK)/flat
FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_UNANNOTATED_MAX ?= 0
FLAT_PATHS ?= 10
FLAT_EXTRA_SDC ?=
flat_run = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(call checks_libs,$(2))" \
  FLAT_TOP_NETLIST=$(call flat_netlist,zae_top) FLAT_CHANNEL_NETLIST=$(call flat_netlist,zae_channel) \
  FLAT_TOP_SPEF=$(call flat_spef,zae_top,$(2)) FLAT_CHANNEL_SPEF=$(call flat_spef,zae_channel,$(2)) \
  FLAT_SDC=$(ZAE_ROOT)/constraints/zae_top_$(1).sdc FLAT_EXTRA_SDC="$(3)" FLAT_PARTITION_COUNT=8 \
  FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_UNANNOTATED_MAX=$(FLAT_UNANNOTATED_MAX) FLAT_PATHS=$(FLAT_PATHS) \
  FLAT_REPORTS=$(4) sta -no_init -exit $(ZAE_ROOT)/scripts/flat_timing.tcl

flat-session-%: checks-views $(CHECKS_SEQ)
	@mkdir -p $(FLAT_REPORTS)
	@rm -f $(FLAT_REPORTS)/$*/verdict.txt
	@echo "flat $(subst _, ,$*): session started, log $(FLAT_REPORTS)/$*.log"
	@$(call flat_run,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(FLAT_EXTRA_SDC),$(FLAT_REPORTS)) \
	  > $(FLAT_REPORTS)/$*.log 2>&1 || true
	@grep "^flat \|^FAIL \|^Error" $(FLAT_REPORTS)/$*.log || true

flat-timing: $(addprefix flat-session-,$(FLAT_SESSIONS))
	@failed=0; for session in $(FLAT_SESSIONS); do \
	  verdict=$$(cat $(FLAT_REPORTS)/$$session/verdict.txt 2>/dev/null || echo "FAIL, no verdict: the session stopped"); \
	  echo "flat timing $$session: $$verdict"; \
	  grep -h "^FAIL " $(FLAT_REPORTS)/$$session.log; \
	  [ "$$verdict" = PASS ] || failed=1; \
	done; \
	if [ $$failed = 1 ]; then echo "flat timing: FAIL"; exit 1; fi; echo "flat timing: PASS"

# A planted setup uncertainty wider than the clock period must fail the functional session.
FLAT_CASE = $(ZAE_ROOT)/tests/cases/flat_timing_uncertainty.sdc
flat-timing-selftest: checks-views $(CHECKS_SEQ)
	@echo "selftest: flat timing with $(FLAT_CASE)"
	@$(call flat_run,func,SS,$(FLAT_CASE),$(CHECKS_WORK)/selftest/flat) > $(CHECKS_WORK)/selftest/flat.log 2>&1 || true
	@grep "^FAIL \|setup WNS" $(CHECKS_WORK)/selftest/flat.log || true
	@grep -q "^FAIL flat func SS: setup WNS" $(CHECKS_WORK)/selftest/flat.log \
	  && [ "$$(cat $(CHECKS_WORK)/selftest/flat/func_SS/verdict.txt)" = FAIL ] \
	  && echo "selftest: PASS, flat timing failed on the planted case" \
	  || { echo "selftest: FAIL, flat timing did not fail on the planted case"; exit 1; }
flat-timing-selftest: | $(CHECKS_WORK)/selftest

$(CHECKS_WORK)/selftest:
	mkdir -p $@

# Skew within each partition and through the hierarchy, from the flat sessions' clock arrivals
SKEW_ARGS = --partition-limit 80 --hierarchy-limit 100 --clocks clk ring_clk --macros fakeram_256x128
skew: $(addprefix flat-session-,$(FLAT_SESSIONS))
	python3 $(ZAE_ROOT)/scripts/skew_report.py $(SKEW_ARGS) --sessions $(addprefix $(FLAT_REPORTS)/,$(FLAT_SESSIONS))

SKEW_CASE = $(ZAE_ROOT)/tests/cases/skew_report_spread
skew-selftest:
	@echo "selftest: skew with $(SKEW_CASE)"
	@python3 $(ZAE_ROOT)/scripts/skew_report.py $(SKEW_ARGS) --sessions $(SKEW_CASE) > $(CHECKS_WORK)/selftest/skew.log 2>&1; status=$$?; \
	  cat $(CHECKS_WORK)/selftest/skew.log; \
	  grep -q "^FAIL skew: .* u_channel_3: spread" $(CHECKS_WORK)/selftest/skew.log \
	  && grep -q "^FAIL skew: .* hierarchy: spread" $(CHECKS_WORK)/selftest/skew.log && [ $$status -ne 0 ] \
	  && echo "selftest: PASS, skew failed on the planted case" \
	  || { echo "selftest: FAIL, skew did not fail on the planted case"; exit 1; }
skew-selftest: | $(CHECKS_WORK)/selftest

# SLVT share of each level and of the whole hierarchy, from the netlists of the databases
SLVT_LIMIT = 28
slvt: checks-views
	python3 $(ZAE_ROOT)/scripts/slvt_share.py --limit $(SLVT_LIMIT) \
	  --level zae_channel $(FLAT_VIEWS)/zae_channel.v 8 --level zae_top $(FLAT_VIEWS)/zae_top.v 1

SLVT_CASE = $(ZAE_ROOT)/tests/cases/slvt_share_over.v
slvt-selftest: | $(CHECKS_WORK)/selftest
	@echo "selftest: SLVT share with $(SLVT_CASE)"
	@python3 $(ZAE_ROOT)/scripts/slvt_share.py --limit $(SLVT_LIMIT) --level case $(SLVT_CASE) 1 \
	  > $(CHECKS_WORK)/selftest/slvt.log 2>&1; status=$$?; cat $(CHECKS_WORK)/selftest/slvt.log; \
	  grep -q "^FAIL slvt: case: SLVT" $(CHECKS_WORK)/selftest/slvt.log && [ $$status -ne 0 ] \
	  && echo "selftest: PASS, the SLVT share failed on the planted case" \
	  || { echo "selftest: FAIL, the SLVT share did not fail on the planted case"; exit 1; }

# Clock slew against set_max_transition -clock_path. The sessions run only where some SDC sets that limit.
SLEW_SDC = $(wildcard $(ZAE_ROOT)/constraints/*.sdc $(ZAE_ROOT)/constraints/*.tcl $(ZAE_ROOT)/flow/*/flow.sdc)
SLEW_LIMITED = $(shell grep -ls -- '-clock_path' $(SLEW_SDC))
clock-slew: $(if $(SLEW_LIMITED),$(addprefix flat-session-,$(FLAT_SESSIONS)))
	python3 $(ZAE_ROOT)/scripts/flat_clock_slew.py --sdc $(SLEW_SDC) --sessions $(addprefix $(FLAT_REPORTS)/,$(FLAT_SESSIONS))

SLEW_CASE = $(ZAE_ROOT)/tests/cases/flat_clock_slew_limit.sdc
SLEW_CASE_SESSION = $(ZAE_ROOT)/tests/cases/flat_clock_slew_session
clock-slew-selftest: | $(CHECKS_WORK)/selftest
	@echo "selftest: clock slew with $(SLEW_CASE) on $(SLEW_CASE_SESSION)"
	@python3 $(ZAE_ROOT)/scripts/flat_clock_slew.py --sdc $(SLEW_SDC) $(SLEW_CASE) --sessions $(SLEW_CASE_SESSION) \
	  > $(CHECKS_WORK)/selftest/slew.log 2>&1; status=$$?; cat $(CHECKS_WORK)/selftest/slew.log; \
	  grep -q "^FAIL slew: flat_clock_slew_session: 2 clock pins over the limit" $(CHECKS_WORK)/selftest/slew.log && [ $$status -ne 0 ] \
	  && echo "selftest: PASS, the clock slew failed on the planted case" \
	  || { echo "selftest: FAIL, the clock slew did not fail on the planted case"; exit 1; }

# IR hot spots of each sign-off run: the virus run of each level, the sustained run and the virus run's phase on
# channel 0 alone. The maps are sign-off's own, from its ir folder. Where a run left none, OpenROAD solves the grid
# with the instance power of that run. The list locates spots, and sign-off judges the limit.
# supply at the slow corner, where sign-off measures the virus power
IR_VDD = 0.63
IR_NETS = VDD VSS
IR_COUNT = 20
IR_CHANNEL_DB ?= $(FLAT_CHANNEL_DB)
IR_TOP_DB ?= $(FLAT_TOP_DB)
IR_RUNS_zae_channel ?= zae_channel zae_channel_sustained zae_channel_window
IR_RUNS_zae_top ?= zae_top zae_top_sustained zae_top_window
IR_DB_zae_channel = $(IR_CHANNEL_DB)
IR_DB_zae_top = $(IR_TOP_DB)

# Each level's share of the drop, from its locked limits. Every tile over half of it is listed too.
ir_share = $(shell python3 -c "import tomllib; print(tomllib.load(open('$(ZAE_ROOT)/signoff/$(1).limits.toml', 'rb'))['limits']['ir_drop_pct'])")
IR_SHARE_zae_channel := $(call ir_share,zae_channel)
IR_SHARE_zae_top := $(call ir_share,zae_top)

# A solve needs each macro's own power, which the instance table leaves out: the SRAM's fixed share in the
# partition, and at the top each partition copy's share of the run's macro power.
ir_macro_mw = $(if $(filter zae_top,$(1)),zae_channel $$(python3 -c "import json, sys; \
  print(json.load(open(sys.argv[1]))['figures']['macro_power_mw'] / 8)" $(2)/report.json),fakeram_256x128 2.5)

# level, run, database
ir_run = \
	out=$(CHECKS_WORK)/ir/$(2); signoff_out=$(SIGNOFF_OUT)/$(2); mkdir -p $$out; \
	if ls $$signoff_out/ir/*.voltage.csv > /dev/null 2>&1; then \
	  maps=$$signoff_out/ir; source="sign-off's ir maps in $$maps"; \
	elif [ -f $$signoff_out/power/instances.tsv ] && [ -f $$signoff_out/report.json ]; then \
	  maps=$$out/maps; source="OpenROAD analyze_power_grid with the instance power of sign-off's run $(2)"; \
	  echo "ir $(2): sign-off left no ir map; solving with $$signoff_out/power/instances.tsv"; \
	  IR_LEVEL=$(1) IR_OUT=$$maps IR_DB=$(3) IR_POWER=$$signoff_out/power/instances.tsv IR_VDD=$(IR_VDD) \
	    IR_NETS="$(IR_NETS)" IR_SOURCES=$(ZAE_ROOT)/signoff/$(1)_sources.toml \
	    IR_MACRO_MW="$(call ir_macro_mw,$(1),$$signoff_out)" \
	    openroad -threads $(NUM_CORES) -no_init -exit $(ZAE_ROOT)/scripts/ir_grid.tcl > $$out/grid.log 2>&1; \
	  solved=$$?; grep "^ir \|^FAIL \|Error\|Worstcase IR drop\|Percentage drop" $$out/grid.log; \
	  [ $$solved -eq 0 ] || { echo "FAIL ir $(2): the grid solve stopped, see $$out/grid.log"; exit 1; }; \
	else \
	  echo "FAIL ir $(2): neither an ir map nor the run's power in $$signoff_out; run sign-off's power and ir checks"; \
	  exit 1; \
	fi; \
	echo "$$source" > $$out/source.txt; \
	openroad -python -no_init -exit $(ZAE_ROOT)/scripts/ir_hotspots.py --level $(1) --odb $(3) --maps $$maps \
	  --source "$$source" --vdd $(IR_VDD) --count $(IR_COUNT) --over $$(python3 -c "print($(IR_SHARE_$(1)) / 2)") \
	  --out $$out/hotspots.tsv > $$out/hotspots.log 2>&1; \
	status=$$?; grep -v "^OpenROAD\|^Features\|^This program\|^Components" $$out/hotspots.log; exit $$status

ir-hotspots: $(CHECKS_SEQ)
	@status=0; \
	$(foreach level,zae_channel zae_top,$(foreach run,$(IR_RUNS_$(level)), \
	  ( $(call ir_run,$(level),$(run),$(IR_DB_$(level))) ) || status=1;)) \
	if [ $$status = 1 ]; then echo "ir hot spots: FAIL"; exit 1; fi; echo "ir hot spots: listed"

# Judge a change of the top's grid before a rebuild: build the grid of IR_TRIAL_HOOKS (flow/top, or a folder with
# its own pdn.tcl and numbers.tcl) on a copy of the final top stripped of its wires, and solve it with the instance
# power of the sign-off run IR_TRIAL_RUN. The figures are the flow's own solve, not sign-off's. IR_TRIAL_MACRO_MW
# gives the partitions other powers, by master or by instance, in place of the run's. With IR_TRIAL_KEEP_WIRES=1 and
# IR_TRIAL_NAME=top_wired the signal wires stay, and signoff/zae_top_grid_trial.toml judges that database.
IR_TRIAL_HOOKS ?= $(TOP_HOOKS)
IR_TRIAL_RUN ?= zae_top
IR_TRIAL_MACRO_MW ?=
IR_TRIAL_KEEP_WIRES ?= 0
IR_TRIAL_NAME ?= $(notdir $(IR_TRIAL_HOOKS))
IR_TRIAL_WORK = $(CHECKS_WORK)/ir_trial/$(IR_TRIAL_NAME)
.PHONY: ir-trial
ir-trial:
	@mkdir -p $(IR_TRIAL_WORK)
	IR_TRIAL_DB=$(IR_TOP_DB) IR_TRIAL_OUT=$(IR_TRIAL_WORK)/grid.odb IR_TRIAL_HOOKS=$(IR_TRIAL_HOOKS) \
	  IR_TRIAL_KEEP_WIRES=$(IR_TRIAL_KEEP_WIRES) \
	  openroad -threads $(NUM_CORES) -no_init -exit $(ZAE_ROOT)/scripts/ir_grid_trial.tcl > $(IR_TRIAL_WORK)/grid.log 2>&1 \
	  || { tail -n 5 $(IR_TRIAL_WORK)/grid.log; echo "FAIL ir trial: the grid did not build"; exit 1; }
	@grep "^ir trial" $(IR_TRIAL_WORK)/grid.log
	IR_LEVEL=zae_top IR_OUT=$(IR_TRIAL_WORK)/maps IR_DB=$(IR_TRIAL_WORK)/grid.odb \
	  IR_POWER=$(SIGNOFF_OUT)/$(IR_TRIAL_RUN)/power/instances.tsv IR_VDD=$(IR_VDD) IR_NETS="$(IR_NETS)" \
	  IR_SOURCES=$(ZAE_ROOT)/signoff/zae_top_sources.toml \
	  IR_MACRO_MW="$(or $(IR_TRIAL_MACRO_MW),$(call ir_macro_mw,zae_top,$(SIGNOFF_OUT)/$(IR_TRIAL_RUN)))" \
	  openroad -threads $(NUM_CORES) -no_init -exit $(ZAE_ROOT)/scripts/ir_grid.tcl > $(IR_TRIAL_WORK)/solve.log 2>&1 \
	  || { tail -n 5 $(IR_TRIAL_WORK)/solve.log; echo "FAIL ir trial: the solve stopped"; exit 1; }
	@grep "^ir \|Percentage drop" $(IR_TRIAL_WORK)/solve.log
	@set -o pipefail; openroad -python -no_init -exit $(ZAE_ROOT)/scripts/ir_hotspots.py --level zae_top --odb $(IR_TRIAL_WORK)/grid.odb \
	  --maps $(IR_TRIAL_WORK)/maps --source "the flow's solve of $(IR_TRIAL_NAME) with the power of $(IR_TRIAL_RUN)" \
	  --vdd $(IR_VDD) --count $(IR_COUNT) --over $$(python3 -c "print($(IR_SHARE_zae_top) / 2)") \
	  --out $(IR_TRIAL_WORK)/hotspots.tsv 2>&1 | grep "^ir \|^  \|^FAIL"
	@[ -z "$(IR_PLOT_PYTHON)" ] || $(IR_PLOT_PYTHON) $(ZAE_ROOT)/scripts/ir_maps.py --level zae_top --maps $(IR_TRIAL_WORK)/maps \
	  --hotspots $(IR_TRIAL_WORK)/hotspots.tsv --run "the flow's solve of the $(IR_TRIAL_NAME) grid, power of $(IR_TRIAL_RUN)" \
	  --vdd $(IR_VDD) --share $(IR_SHARE_zae_top) --bin $(IR_MAP_BIN_zae_top) --out $(IR_TRIAL_WORK)/pictures

# A picture of each rail's drop from each run's maps, with its worst tiles marked. Those of the virus runs also go
# to runs/. matplotlib comes from the first Python that has it.
IR_PLOT_PYTHON ?= $(firstword $(foreach python,python3 /usr/bin/python3,$(shell $(python) -c "import matplotlib" 2> /dev/null && echo $(python))))
IR_MAP_BIN_zae_channel = 0.5
IR_MAP_BIN_zae_top = 2
.PHONY: ir-maps
ir-maps: ir-hotspots
	@[ -n "$(IR_PLOT_PYTHON)" ] || { echo "FAIL ir maps: no Python with matplotlib"; exit 1; }
	@$(foreach level,zae_channel zae_top,$(foreach run,$(IR_RUNS_$(level)), \
	  out=$(CHECKS_WORK)/ir/$(run); \
	  maps=$$( [ -d $(SIGNOFF_OUT)/$(run)/ir ] && ls $(SIGNOFF_OUT)/$(run)/ir/*.voltage.csv > /dev/null 2>&1 \
	    && echo $(SIGNOFF_OUT)/$(run)/ir || echo $$out/maps ); \
	  $(IR_PLOT_PYTHON) $(ZAE_ROOT)/scripts/ir_maps.py --level $(level) --maps $$maps --hotspots $$out/hotspots.tsv \
	    --run "sign-off run $(run), $$(python3 -c "import json, sys; \
	      print(f'{json.load(open(sys.argv[1]))[\"figures\"][\"power_mw\"]:.2f} mW')" $(SIGNOFF_OUT)/$(run)/report.json)" \
	    --vdd $(IR_VDD) --share $(IR_SHARE_$(level)) --bin $(IR_MAP_BIN_$(level)) --out $$out/pictures || exit 1;)) \
	for level in zae_channel zae_top; do for net in $(IR_NETS); do \
	  cp $(CHECKS_WORK)/ir/$$level/pictures/$${level}_$$net.png $(ZAE_ROOT)/runs/ir_$${level}_$$net.png; done; done
	@echo "ir maps: drawn, the virus runs' in runs/"

IR_CASE = $(ZAE_ROOT)/tests/cases/ir_hotspots_unreadable
ir-hotspots-selftest: | $(CHECKS_WORK)/selftest
	@echo "selftest: IR hot spots with $(IR_CASE)"
	@openroad -python -no_init -exit $(ZAE_ROOT)/scripts/ir_hotspots.py --level case --odb $(IR_CHANNEL_DB) --maps $(IR_CASE) \
	  --source case --vdd $(IR_VDD) --out $(CHECKS_WORK)/selftest/ir.tsv > $(CHECKS_WORK)/selftest/ir.log 2>&1; status=$$?; \
	  grep "^ir \|^FAIL " $(CHECKS_WORK)/selftest/ir.log; \
	  grep -q "^FAIL ir case: .*VDD.voltage.csv:4 is unreadable" $(CHECKS_WORK)/selftest/ir.log && [ $$status -ne 0 ] \
	  && echo "selftest: PASS, the IR list failed on the planted case" \
	  || { echo "selftest: FAIL, the IR list did not fail on the planted case"; exit 1; }

# The top's M4.W.3 markers, held to the partition's SRAM grid pads: the pads land on the SRAM's supply stripes,
# which the black-box SRAM has no layout for at the top (signoff/pending, tool row)
SRAM_PADS = $(or $(PYTHON_EXE),python3) $(ZAE_ROOT)/scripts/sram_pad_markers.py
SRAM_PADS_SIGNOFF ?= $(abspath $(BUILD)/signoff/zae_top)
sram-pads:
	$(SRAM_PADS) $(TOP_RESULTS)/6_final.gds $(SRAM_PADS_SIGNOFF)/drc/violations.txt $(CHANNEL_RESULTS)/6_final.def \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef

# every check, and every check seen failing on its planted case
checks: flat-timing skew slvt clock-slew ir-hotspots sram-pads

checks-selftest: flat-timing-selftest skew-selftest slvt-selftest clock-slew-selftest ir-hotspots-selftest signoff-workloads-selftest

# Hand-off views of both levels, built from the final databases into build/handoff/<level>/: GDS, LEF abstract,
# Liberty at SS, TT and FF (one corner a session), the netlist, the extracted parasitics, the constraints of each
# mode, the IR maps and hot spots of every run, and the virus run's activity. Nothing here is committed.
HANDOFF = $(abspath $(BUILD)/handoff)
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift capture
handoff_libs = $(foreach vt,$(CHECKS_VT),$(sort $(wildcard $(ASAP7_NLDM)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2[12]*.lib*))) \
  $(ASAP7_NLDM)/fakeram_256x128.lib
HANDOFF_ABSTRACT_SS = slow
HANDOFF_ABSTRACT_TT = typ
HANDOFF_ABSTRACT_FF = fast
handoff_views = HANDOFF_LEVEL=$(1) HANDOFF_STEP=$(2) HANDOFF_OUT=$(HANDOFF)/$(1) $(3) \
  openroad -threads $(NUM_CORES) -no_init -exit $(ZAE_ROOT)/scripts/handoff_views.tcl > $(HANDOFF)/logs/$(1)_$(4).log 2>&1 \
  && grep "^handoff " $(HANDOFF)/logs/$(1)_$(4).log || { tail -n 5 $(HANDOFF)/logs/$(1)_$(4).log; \
  echo "FAIL handoff $(1): $(4), see $(HANDOFF)/logs/$(1)_$(4).log"; exit 1; }

# The window of the virus run that the window configurations read
handoff_window = $(shell python3 -c "import tomllib; power = tomllib.load(open('$(ZAE_ROOT)/signoff/zae_channel_window.toml', \
  'rb'))['power']; print(power['$(1)'])")

handoff: channel-final channel-abstract top-final ir-maps
	@rm -rf $(HANDOFF); mkdir -p $(HANDOFF)/logs $(HANDOFF)/zae_channel $(HANDOFF)/zae_top $(HANDOFF)/activity
	@echo "handoff: partition views from $(CHANNEL_RESULTS)/6_final.odb and its abstract"
	cp $(CHANNEL_RESULTS)/6_final.gds $(HANDOFF)/zae_channel/zae_channel.gds
	cp $(CHANNEL_WORK)/abstract/zae_channel.lef $(HANDOFF)/zae_channel/zae_channel.lef
	$(foreach corner,$(HANDOFF_CORNERS),cp $(CHANNEL_WORK)/abstract/zae_channel_$(HANDOFF_ABSTRACT_$(corner)).lib \
	  $(HANDOFF)/zae_channel/zae_channel_$(corner).lib;)
	cp $(CHANNEL_RESULTS)/6_final.v $(HANDOFF)/zae_channel/zae_channel.v
	cp $(CHANNEL_RESULTS)/6_final.spef $(HANDOFF)/zae_channel/zae_channel.spef
	@$(foreach mode,$(HANDOFF_MODES),$(call handoff_views,zae_channel,sdc,HANDOFF_MODE=$(mode) \
	  HANDOFF_LIBS="$(call handoff_libs,SS)" HANDOFF_DB=$(CHANNEL_RESULTS)/6_final.odb \
	  HANDOFF_SPEF=$(CHANNEL_RESULTS)/6_final.spef HANDOFF_SDC=$(ZAE_ROOT)/constraints/zae_channel_$(mode).sdc,sdc_$(mode));)
	@echo "handoff: top views from $(TOP_RESULTS)/6_final.odb"
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/zae_top/zae_top.gds
	@$(call handoff_views,zae_top,lef,HANDOFF_LIBS="$(call handoff_libs,SS) $(TOP_ABSTRACT)/zae_channel_slow.lib" \
	  HANDOFF_DB=$(TOP_RESULTS)/6_final.odb,lef)
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_views,zae_top,liberty,HANDOFF_CORNER=$(corner) \
	  HANDOFF_LIBS="$(call handoff_libs,$(corner)) $(TOP_ABSTRACT)/zae_channel_$(HANDOFF_ABSTRACT_$(corner)).lib" \
	  HANDOFF_DB=$(TOP_RESULTS)/6_final.odb HANDOFF_SPEF=$(TOP_RESULTS)/6_final.spef HANDOFF_MODE=func \
	  HANDOFF_SDC=$(ZAE_ROOT)/constraints/zae_top_func.sdc,liberty_$(corner));)
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/zae_top/zae_top.v
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF)/zae_top/zae_top.spef
	@$(foreach mode,$(HANDOFF_MODES),$(call handoff_views,zae_top,sdc,HANDOFF_MODE=$(mode) \
	  HANDOFF_LIBS="$(call handoff_libs,SS) $(TOP_ABSTRACT)/zae_channel_slow.lib" HANDOFF_DB=$(TOP_RESULTS)/6_final.odb \
	  HANDOFF_SPEF=$(TOP_RESULTS)/6_final.spef HANDOFF_SDC=$(ZAE_ROOT)/constraints/zae_top_$(mode).sdc,sdc_$(mode));)
	@echo "handoff: IR maps and hot spots of every run"
	@$(foreach level,zae_channel zae_top,mkdir -p $(HANDOFF)/$(level)/ir; $(foreach run,$(IR_RUNS_$(level)), \
	  for picture in $(CHECKS_WORK)/ir/$(run)/pictures/*.png; do \
	    cp $$picture $(HANDOFF)/$(level)/ir/$(run)_$${picture##*_}; done; \
	  cp $(CHECKS_WORK)/ir/$(run)/hotspots.tsv $(HANDOFF)/$(level)/ir/$(run)_hotspots.tsv;))
	@echo "handoff: the virus run's activity, whole and from $(call handoff_window,from_ns) to $(call handoff_window,to_ns) ns"
	python3 $(ZAE_ROOT)/scripts/handoff_activity.py --root $(ZAE_ROOT) --work $(HANDOFF)/logs/activity \
	  --out $(HANDOFF)/activity --from-ns $(call handoff_window,from_ns) --to-ns $(call handoff_window,to_ns) \
	  --jobs $(NUM_CORES)
	@cd $(HANDOFF) && find zae_channel zae_top activity -type f | sort | xargs sha256sum > manifest.txt
	@echo "handoff: $$(wc -l < $(HANDOFF)/manifest.txt) files in $(HANDOFF), listed in manifest.txt"

# Sign-off's power and ir checks on the sustained run and on the virus run's window in which partition 0 is
# busiest, at both levels, each into a folder of its own under build/signoff. The top's configurations give each
# partition copy the power of the partition's run of the same workload as a number, so the top's runs wait until
# the partition's runs are seen to give those numbers.
IR_WORKLOAD_PAIRS = zae_top_sustained:zae_channel_sustained zae_top_window:zae_channel_window
ir_macro_power = python3 $(ZAE_ROOT)/scripts/ir_macro_power.py --signoff $(1) \
  $(foreach pair,$(IR_WORKLOAD_PAIRS),--pair $(ZAE_ROOT)/signoff/$(word 1,$(subst :, ,$(pair))).toml $(word 2,$(subst :, ,$(pair))))
.PHONY: signoff-workloads signoff-workloads-selftest
signoff-workloads:
	$(foreach pair,$(IR_WORKLOAD_PAIRS),signoff run signoff/$(word 2,$(subst :, ,$(pair))).toml --only power,ir \
	  -j $(NUM_CORES) --out $(SIGNOFF_OUT)/$(word 2,$(subst :, ,$(pair))) || exit 1;)
	$(call ir_macro_power,$(SIGNOFF_OUT))
	@status=0; $(foreach pair,$(IR_WORKLOAD_PAIRS),signoff run signoff/$(word 1,$(subst :, ,$(pair))).toml \
	  --only power,ir -j $(NUM_CORES) --out $(SIGNOFF_OUT)/$(word 1,$(subst :, ,$(pair))) || status=1;) exit $$status

# A partition run that measured other power than a top configuration states must stop the top's runs.
IR_MACRO_CASE = $(ZAE_ROOT)/tests/cases/ir_macro_power
signoff-workloads-selftest: | $(CHECKS_WORK)/selftest
	@echo "selftest: macro power with $(IR_MACRO_CASE)"
	@$(call ir_macro_power,$(IR_MACRO_CASE)) > $(CHECKS_WORK)/selftest/macro_power.log 2>&1; status=$$?; \
	  cat $(CHECKS_WORK)/selftest/macro_power.log; \
	  grep -q "^FAIL macro power: .*zae_top_sustained.toml gives each partition" $(CHECKS_WORK)/selftest/macro_power.log \
	  && [ $$status -ne 0 ] && echo "selftest: PASS, the macro power check failed on the planted case" \
	  || { echo "selftest: FAIL, the macro power check did not fail on the planted case"; exit 1; }
