# Channel partition flow

CHANNEL_WORK = $(abspath $(BUILD)/zae_channel)
CHANNEL_RESULTS = $(CHANNEL_WORK)/results/asap7/zae_channel/base
CHANNEL_STAMPS = $(CHANNEL_WORK)/stamps
CHANNEL_CONFIG = $(ZAE_ROOT)/flow/channel/config.mk
CHANNEL_RTL = $(shell python3 $(ZAE_ROOT)/scripts/channel_rtl_files.py zae_channel $(ZAE_ROOT)/rtl)
CHANNEL_ORFS = $(ZAE_ORFS) DESIGN_CONFIG=$(CHANNEL_CONFIG) WORK_HOME=$(CHANNEL_WORK)
CHANNEL_HOOKS = $(ZAE_ROOT)/flow/channel
CHANNEL_SETTINGS = $(CHANNEL_CONFIG)

.PHONY: channel-synth channel-floorplan channel-gp channel-place channel-timing channel-cts channel-grt channel-route
.PHONY: channel-route-repair channel-eco
.PHONY: channel-final channel-abstract channel-abstract-placed channel-abstract-grt channel-power-sources channel-picture channel-routed-picture

# synthesis
channel-synth:
	$(ZAE_STAGE) --name channel-synth --stamp $(CHANNEL_STAMPS)/synth.json \
	  --inputs $(CHANNEL_RTL) $(CHANNEL_SETTINGS) $(CHANNEL_HOOKS)/flow.sdc $(ZAE_ROOT)/constraints/zae_channel_common.tcl \
	  --outputs $(CHANNEL_RESULTS)/1_synth.odb -- \
	  $(CHANNEL_ORFS) DONT_USE_CELLS='$(ZAE_DONT_USE_SYNTH)' do-yosys-canonicalize do-yosys do-1_synth

# floorplan, macros, taps and power grid
channel-floorplan: channel-synth
	$(ZAE_STAGE) --name channel-floorplan --stamp $(CHANNEL_STAMPS)/floorplan.json --after $(CHANNEL_STAMPS)/synth.json \
	  --inputs $(CHANNEL_SETTINGS) $(addprefix $(CHANNEL_HOOKS)/,pins.tcl scan_swap.tcl macros.tcl pdn.tcl bands.tcl) \
	  --outputs $(CHANNEL_RESULTS)/2_floorplan.odb -- \
	  $(CHANNEL_ORFS) DONT_USE_CELLS='$(ZAE_DONT_USE)' do-floorplan

# global placement, scan stitching and the CI checks
channel-gp: channel-floorplan
	$(ZAE_STAGE) --name channel-gp --stamp $(CHANNEL_STAMPS)/gp.json --after $(CHANNEL_STAMPS)/floorplan.json \
	  --inputs $(CHANNEL_SETTINGS) $(addprefix $(CHANNEL_HOOKS)/,global_place.tcl scan_stitch.tcl check.tcl check_mode.tcl) \
	    $(wildcard $(ZAE_ROOT)/constraints/zae_channel_*) \
	  --outputs $(CHANNEL_RESULTS)/3_3_place_gp.odb $(CHANNEL_WORK)/scan_chains.json -- \
	  $(CHANNEL_ORFS) DONT_USE_CELLS='$(ZAE_DONT_USE)' do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# buffering, detailed placement and the placed database
channel-place: channel-gp
	$(ZAE_STAGE) --name channel-place --stamp $(CHANNEL_STAMPS)/place.json --after $(CHANNEL_STAMPS)/gp.json \
	  --inputs $(CHANNEL_SETTINGS) $(CHANNEL_HOOKS)/detail_place.tcl \
	  --outputs $(CHANNEL_RESULTS)/3_place.odb $(CHANNEL_RESULTS)/3_5_place_dp.def -- \
	  $(CHANNEL_ORFS) DONT_USE_CELLS='$(ZAE_DONT_USE)' do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cmp -s $(CHANNEL_RESULTS)/3_place.odb $(CHANNEL_WORK)/zae_channel_placed.odb \
	  || cp $(CHANNEL_RESULTS)/3_place.odb $(CHANNEL_WORK)/zae_channel_placed.odb

# slow-corner timing of the placed partition in each mode, one session a mode
CHANNEL_MODES = func capture shift
channel-timing: channel-place
	$(ZAE_STAGE) --name channel-timing --stamp $(CHANNEL_STAMPS)/timing.json --after $(CHANNEL_STAMPS)/place.json \
	  --inputs $(ZAE_ROOT)/scripts/channel_timing.tcl $(wildcard $(ZAE_ROOT)/constraints/zae_channel_*) \
	  --outputs $(foreach mode,$(CHANNEL_MODES),$(CHANNEL_WORK)/reports/timing_placed_$(mode).txt) -- \
	  bash -c 'set -o pipefail; for mode in $(CHANNEL_MODES); do $(CHANNEL_ORFS) RUN_SCRIPT=$(ZAE_ROOT)/scripts/channel_timing.tcl \
	    RUN_LOG_NAME_STEM=timing_placed_$$mode CHANNEL_TIMING_MODE=$$mode CHANNEL_TIMING_DB=$(CHANNEL_WORK)/zae_channel_placed.odb \
	    CHANNEL_TIMING_REPORTS=$(CHANNEL_WORK)/reports run | grep "^timing:" || exit 1; done'

# Settings from the clock tree on, read after the placement settings
CHANNEL_LAYOUT_CONFIG = $(CHANNEL_HOOKS)/layout.mk
CHANNEL_LAYOUT_ORFS = $(ZAE_ORFS) DESIGN_CONFIG=$(CHANNEL_LAYOUT_CONFIG) WORK_HOME=$(CHANNEL_WORK) DONT_USE_CELLS='$(ZAE_DONT_USE)'
CHANNEL_LAYOUT_SETTINGS = $(CHANNEL_CONFIG) $(CHANNEL_LAYOUT_CONFIG) $(CHANNEL_HOOKS)/report.tcl

# clock tree, then timing repair against the budgets that the tree sets
channel-cts: channel-place
	$(ZAE_STAGE) --name channel-cts --stamp $(CHANNEL_STAMPS)/cts.json --after $(CHANNEL_STAMPS)/place.json \
	  --inputs $(CHANNEL_LAYOUT_SETTINGS) $(addprefix $(CHANNEL_HOOKS)/,cts_prepare.tcl cts_repair.tcl clock_balance.tcl flow.sdc) \
	    $(ZAE_ROOT)/constraints/zae_channel_common.tcl \
	  --outputs $(CHANNEL_RESULTS)/4_cts.odb $(CHANNEL_RESULTS)/4_cts.sdc -- \
	  $(CHANNEL_LAYOUT_ORFS) do-4_1_cts do-4_cts

# global route with repair on its parasitics
channel-grt: channel-cts
	$(ZAE_STAGE) --name channel-grt --stamp $(CHANNEL_STAMPS)/grt.json --after $(CHANNEL_STAMPS)/cts.json \
	  --inputs $(CHANNEL_LAYOUT_SETTINGS) $(addprefix $(CHANNEL_HOOKS)/,fastroute.tcl global_route.tcl clock_balance.tcl) \
	    $(addprefix $(ZAE_ROOT)/scripts/,channel_grt_balance.tcl channel_hold.tcl) \
	  --outputs $(CHANNEL_RESULTS)/5_1_grt.odb $(CHANNEL_RESULTS)/5_1_grt.sdc -- \
	  $(MAKE) --no-print-directory -C $(ZAE_ROOT) channel-grt-steps

# The route and its slew and setup repair in the stage's session, the clock balance on the routes in a session of its
# own, then setup and hold repair in a third. In the stage's session, hold repair crashed twice in the detailed
# router's pin access (signal 11).
.PHONY: channel-grt-steps
channel-grt-steps:
	$(CHANNEL_LAYOUT_ORFS) do-5_1_grt
	$(CHANNEL_LAYOUT_ORFS) RUN_SCRIPT=$(ZAE_ROOT)/scripts/channel_grt_balance.tcl RUN_LOG_NAME_STEM=5_1_grt_balance run
	$(CHANNEL_LAYOUT_ORFS) RUN_SCRIPT=$(ZAE_ROOT)/scripts/channel_hold.tcl RUN_LOG_NAME_STEM=5_1_grt_hold run

# clock arrivals at the slow corner grouped by clock gate, for the clock tree or the global route
CHANNEL_ARRIVAL_STAGE ?= 5_1_grt
.PHONY: channel-arrivals
channel-arrivals:
	$(CHANNEL_LAYOUT_ORFS) RUN_SCRIPT=$(ZAE_ROOT)/scripts/channel_gate_arrivals.tcl \
	  RUN_LOG_NAME_STEM=arrivals_$(CHANNEL_ARRIVAL_STAGE) CHANNEL_ARRIVAL_STAGE=$(CHANNEL_ARRIVAL_STAGE) run

# detailed route and antenna check
channel-route: channel-grt
	$(ZAE_STAGE) --name channel-route --stamp $(CHANNEL_STAMPS)/route.json --after $(CHANNEL_STAMPS)/grt.json \
	  --inputs $(CHANNEL_LAYOUT_SETTINGS) \
	  --outputs $(CHANNEL_RESULTS)/5_2_route.odb -- \
	  $(CHANNEL_LAYOUT_ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route

# The router's last violations lie at the supply via stacks, which it cannot move. The repair removes those
# stacks and routes again, in a session whose last line must be its own; then filler cells.
channel-route-repair: channel-route
	$(ZAE_STAGE) --name channel-route-repair --stamp $(CHANNEL_STAMPS)/route_repair.json \
	  --after $(CHANNEL_STAMPS)/route.json --inputs $(CHANNEL_LAYOUT_SETTINGS) $(ZAE_ROOT)/scripts/channel_via_repair.tcl \
	  --outputs $(CHANNEL_RESULTS)/5_route.odb $(CHANNEL_RESULTS)/5_route.sdc -- \
	  $(MAKE) --no-print-directory -C $(ZAE_ROOT) channel-route-repair-steps
	python3 $(ZAE_ROOT)/scripts/channel_bands.py $(CHANNEL_RESULTS)/5_route.odb

.PHONY: channel-route-repair-steps
channel-route-repair-steps:
	$(CHANNEL_LAYOUT_ORFS) NUM_CORES=$(ROUTE_CORES) RUN_SCRIPT=$(ZAE_ROOT)/scripts/channel_via_repair.tcl \
	  RUN_LOG_NAME_STEM=5_2_route_repair run | grep "^repair:" | tee $(CHANNEL_WORK)/route_repair.txt
	tail -1 $(CHANNEL_WORK)/route_repair.txt | grep -q "^repair: done"
	$(CHANNEL_LAYOUT_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# Signal nets with wires on M1 to M3 within this many um of a pin of a changed net are routed again with it.
CHANNEL_ECO_WINDOW = 0.5

# Repairs of the ECO stage. The routed partition meets setup and slew at sign-off, so hold alone is repaired: a
# repair of all three changed 84 pins, where hold alone changed 25.
CHANNEL_ECO_REPAIRS = hold

# Repair on the extracted wires of the routed partition: buffers on the scan outputs, slew, setup and hold, and the
# clock buffers of slow clock pins. The nets that it changes are routed again, in a session whose last line must
# be its own, and the stage fails on any violation that the router leaves. Its router's first pass over the whole
# block takes some 25 minutes and ends with thousands of violations round the kept wires, so the final database
# does not take its output.
channel-eco: channel-route-repair
	$(ZAE_STAGE) --name channel-eco --stamp $(CHANNEL_STAMPS)/eco.json --after $(CHANNEL_STAMPS)/route_repair.json \
	  --setting window=$(CHANNEL_ECO_WINDOW) repairs='$(CHANNEL_ECO_REPAIRS)' \
	  --inputs $(CHANNEL_LAYOUT_SETTINGS) $(CHANNEL_HOOKS)/fastroute.tcl \
	    $(addprefix $(ZAE_ROOT)/scripts/,channel_eco.tcl eco_common.tcl channel_extract.tcl) \
	  --outputs $(CHANNEL_RESULTS)/5_4_eco.odb -- \
	  $(MAKE) --no-print-directory -C $(ZAE_ROOT) channel-eco-steps
	python3 $(ZAE_ROOT)/scripts/channel_bands.py $(CHANNEL_RESULTS)/5_4_eco.odb

.PHONY: channel-eco-steps
channel-eco-steps:
	$(CHANNEL_LAYOUT_ORFS) RUN_SCRIPT=$(ZAE_ROOT)/scripts/channel_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
	  CHANNEL_EXTRACT_DB=5_2_route.odb CHANNEL_EXTRACT_SPEF=5_2_route.spef run | grep "^extract:"
	$(CHANNEL_LAYOUT_ORFS) CHANNEL_ROUTE_CORES=$(ROUTE_CORES) CHANNEL_ECO_WINDOW=$(CHANNEL_ECO_WINDOW) \
	  CHANNEL_ECO_REPAIRS='$(CHANNEL_ECO_REPAIRS)' \
	  RUN_SCRIPT=$(ZAE_ROOT)/scripts/channel_eco.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco run | grep "^eco:" | tee $(CHANNEL_WORK)/route_eco.txt
	tail -1 $(CHANNEL_WORK)/route_eco.txt | grep -q "^eco: done"

# Final database, extraction and report at each corner, and the layout. Hold misses at the fast corner are first
# mended by threshold swaps on the extracted wires, in a session whose last line must be its own: LVT and SLVT
# cells on the data paths go to RVT, then the clock buffers below the last branch point of a register still under
# the clock margin go to LVT. Neither moves a wire, where a hold buffer from the ECO stage costs another route.
CHANNEL_SWAP_HOLD_MARGIN = 10
CHANNEL_SWAP_SETUP_MARGIN = 10
CHANNEL_SWAP_CLOCK_MARGIN = 3
# Drivers of nets within this many ps of the 320 ps slew limit at SS go to a faster twin first: at the freeze
# 7fd019f five pins on two nets read 323 ps at sign-off.
CHANNEL_SWAP_SLEW_MARGIN = 30
# Targets of the skew swaps at SS, in ps: the registers' spread and port registers' distance from the mean (sign-off's
# 50). The specification's 80 ps applies inside each partition copy in the flat check, which read 82.0 ps at the freeze
# 7fd019f where this stage's own extraction read 74.0: the target keeps those 8 ps.
CHANNEL_SWAP_SPREAD = 66
CHANNEL_SWAP_PORT_SKEW = 45
channel-final: channel-route-repair
	$(ZAE_STAGE) --name channel-final --stamp $(CHANNEL_STAMPS)/final.json --after $(CHANNEL_STAMPS)/route_repair.json \
	  --setting hold=$(CHANNEL_SWAP_HOLD_MARGIN) setup=$(CHANNEL_SWAP_SETUP_MARGIN) clock=$(CHANNEL_SWAP_CLOCK_MARGIN) \
	    slew=$(CHANNEL_SWAP_SLEW_MARGIN) spread=$(CHANNEL_SWAP_SPREAD) port_skew=$(CHANNEL_SWAP_PORT_SKEW) \
	  --inputs $(CHANNEL_LAYOUT_SETTINGS) $(addprefix $(CHANNEL_HOOKS)/,final_report.tcl flow.sdc) \
	    $(addprefix $(ZAE_ROOT)/scripts/,channel_extract.tcl channel_hold_swap.tcl) \
	  --outputs $(CHANNEL_RESULTS)/6_final.odb $(CHANNEL_RESULTS)/6_final.gds -- \
	  $(MAKE) --no-print-directory -C $(ZAE_ROOT) channel-final-steps
	python3 $(ZAE_ROOT)/scripts/channel_bands.py $(CHANNEL_RESULTS)/6_final.odb

.PHONY: channel-final-steps
channel-final-steps:
	$(CHANNEL_LAYOUT_ORFS) do-6_1_fill do-6_1_fill.sdc
	$(CHANNEL_LAYOUT_ORFS) RUN_SCRIPT=$(ZAE_ROOT)/scripts/channel_extract.tcl RUN_LOG_NAME_STEM=6_1_fill_extract \
	  CHANNEL_EXTRACT_DB=6_1_fill.odb CHANNEL_EXTRACT_SPEF=6_1_fill.spef run | grep "^extract:"
	$(CHANNEL_LAYOUT_ORFS) CHANNEL_SWAP_HOLD_MARGIN=$(CHANNEL_SWAP_HOLD_MARGIN) \
	  CHANNEL_SWAP_SETUP_MARGIN=$(CHANNEL_SWAP_SETUP_MARGIN) CHANNEL_SWAP_CLOCK_MARGIN=$(CHANNEL_SWAP_CLOCK_MARGIN) \
	  CHANNEL_SWAP_SLEW_MARGIN=$(CHANNEL_SWAP_SLEW_MARGIN) CHANNEL_SWAP_SPREAD=$(CHANNEL_SWAP_SPREAD) \
	  CHANNEL_SWAP_PORT_SKEW=$(CHANNEL_SWAP_PORT_SKEW) RUN_SCRIPT=$(ZAE_ROOT)/scripts/channel_hold_swap.tcl \
	  RUN_LOG_NAME_STEM=6_1_fill_swap run | grep "^swap" | tee $(CHANNEL_WORK)/final_swap.txt
	tail -1 $(CHANNEL_WORK)/final_swap.txt | grep -q "^swap: done"
	$(CHANNEL_LAYOUT_ORFS) do-6_final.sdc do-6_report do-gds

# Abstract for the top: LEF with the free M6 bands open, and a timing view a corner, each in its own session. The
# views of the final database read its extracted parasitics and count the port budgets from the built tree.
CHANNEL_CORNERS = slow typ fast
define channel_abstract
	bash -c 'set -o pipefail; \
	  $(CHANNEL_ORFS) RUN_SCRIPT=$(ZAE_ROOT)/scripts/channel_abstract_lef.tcl RUN_LOG_NAME_STEM=abstract_lef$(2) \
	    $(1) run | grep "^abstract:" || exit 1; \
	  for corner in $(CHANNEL_CORNERS); do $(CHANNEL_ORFS) RUN_SCRIPT=$(ZAE_ROOT)/scripts/channel_abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract$(2)_$$corner CHANNEL_ABSTRACT_CORNER=$$corner $(1) run \
	    | grep "^abstract:" || exit 1; done'
endef
CHANNEL_ABSTRACT_INPUTS = $(addprefix $(ZAE_ROOT)/scripts/,channel_abstract.tcl channel_abstract_lef.tcl) \
  $(CHANNEL_HOOKS)/flow.sdc $(ZAE_ROOT)/constraints/zae_channel_common.tcl
CHANNEL_ABSTRACT_OUTPUTS = $(1)/zae_channel.lef $(1)/zae_channel_blockages.tcl $(foreach corner,$(CHANNEL_CORNERS),$(1)/zae_channel_$(corner).lib)

channel-abstract: channel-final
	$(ZAE_STAGE) --name channel-abstract --stamp $(CHANNEL_STAMPS)/abstract.json --after $(CHANNEL_STAMPS)/final.json \
	  --inputs $(CHANNEL_ABSTRACT_INPUTS) \
	  --outputs $(call CHANNEL_ABSTRACT_OUTPUTS,$(CHANNEL_WORK)/abstract) -- \
	  $(call channel_abstract,CHANNEL_ABSTRACT_DB=$(CHANNEL_RESULTS)/6_final.odb \
	    CHANNEL_ABSTRACT_SPEF=$(CHANNEL_RESULTS)/6_final.spef CHANNEL_ABSTRACT_DIR=$(CHANNEL_WORK)/abstract,)

# the same from the placed database with ideal clocks, for a top that starts before the partition is routed
channel-abstract-placed: channel-place
	$(ZAE_STAGE) --name channel-abstract-placed --stamp $(CHANNEL_STAMPS)/abstract_placed.json \
	  --after $(CHANNEL_STAMPS)/place.json --inputs $(CHANNEL_ABSTRACT_INPUTS) \
	  --outputs $(call CHANNEL_ABSTRACT_OUTPUTS,$(CHANNEL_WORK)/abstract_placed) -- \
	  $(call channel_abstract,CHANNEL_ABSTRACT_DB=$(CHANNEL_WORK)/zae_channel_placed.odb \
	    CHANNEL_ABSTRACT_DIR=$(CHANNEL_WORK)/abstract_placed,_placed)

# the same from the global-routed database, with its built tree and estimated wires, for a top that builds its
# clock tree before the partition is routed
channel-abstract-grt: channel-grt
	$(ZAE_STAGE) --name channel-abstract-grt --stamp $(CHANNEL_STAMPS)/abstract_grt.json \
	  --after $(CHANNEL_STAMPS)/grt.json --inputs $(CHANNEL_ABSTRACT_INPUTS) \
	  --outputs $(call CHANNEL_ABSTRACT_OUTPUTS,$(CHANNEL_WORK)/abstract_grt) -- \
	  $(call channel_abstract,CHANNEL_ABSTRACT_DB=$(CHANNEL_RESULTS)/5_1_grt.odb CHANNEL_ABSTRACT_GLOBAL_ROUTE=1 \
	    CHANNEL_ABSTRACT_DIR=$(CHANNEL_WORK)/abstract_grt,_grt)

# Supply feed points for sign-off, where the top's M7 straps cross the partition's M6 straps. The grid is fixed at
# the floorplan.
channel-power-sources: channel-floorplan
	python3 $(ZAE_ROOT)/scripts/power_sources.py --partition $(CHANNEL_RESULTS)/2_floorplan.odb \
	  --out $(ZAE_ROOT)/signoff/zae_channel_sources.toml

# picture of the placed partition
CHANNEL_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)
channel-picture: channel-place
	klayout -zz -r $(ZAE_ROOT)/scripts/channel_picture.py -rd lefs="$(CHANNEL_LEFS)" \
	  -rd def_file=$(CHANNEL_RESULTS)/3_5_place_dp.def -rd out_file=$(ZAE_ROOT)/runs/zae_channel_placed.png

# picture of the routed partition
channel-routed-picture: channel-final
	klayout -zz -r $(ZAE_ROOT)/scripts/channel_picture.py -rd lefs="$(CHANNEL_LEFS)" -rd wires=1 \
	  -rd def_file=$(CHANNEL_RESULTS)/6_final.def -rd out_file=$(ZAE_ROOT)/runs/zae_channel_routed.png
