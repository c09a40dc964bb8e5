# Top flow

TOP_WORK = $(abspath $(BUILD)/zae_top)
TOP_RESULTS = $(TOP_WORK)/results/asap7/zae_top/base
TOP_STAMPS = $(TOP_WORK)/stamps
TOP_CONFIG = $(ZAE_ROOT)/flow/top/config.mk
TOP_RTL = $(shell python3 $(ZAE_ROOT)/scripts/channel_rtl_files.py zae_top $(ZAE_ROOT)/rtl)
# The partition view that the top is built on: the final abstract, the placed one, which lets CI place the top
# without routing the partition, or the global-routed one, which has the partition's clock tree.
CHANNEL_VIEW ?= final
ifeq ($(CHANNEL_VIEW),placed)
TOP_ABSTRACT = $(CHANNEL_WORK)/abstract_placed
TOP_ABSTRACT_TARGET = channel-abstract-placed
else ifeq ($(CHANNEL_VIEW),grt)
TOP_ABSTRACT = $(CHANNEL_WORK)/abstract_grt
TOP_ABSTRACT_TARGET = channel-abstract-grt
else
TOP_ABSTRACT = $(CHANNEL_WORK)/abstract
TOP_ABSTRACT_TARGET = channel-abstract
endif
TOP_CHANNEL_GDS = $(CHANNEL_WORK)/results/asap7/zae_channel/base/6_final.gds
TOP_ORFS = $(ZAE_ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) CHANNEL_ABSTRACT=$(TOP_ABSTRACT) \
  CHANNEL_GDS=$(TOP_CHANNEL_GDS)
TOP_HOOKS = $(ZAE_ROOT)/flow/top
TOP_SETTINGS = $(ZAE_ROOT)/flow/common.mk $(ZAE_ROOT)/flow/top.mk $(TOP_CONFIG)
TOP_FLOORPLAN_HOOKS = $(addprefix $(TOP_HOOKS)/,numbers.tcl floorplan.py floorplan.tcl pins.tcl partitions.tcl pdn.tcl bumps.tcl partition_blockages.tcl) \
  $(ZAE_ROOT)/flow/channel/scan_swap.tcl
TOP_PLACE_HOOKS = $(addprefix $(TOP_HOOKS)/,global_place.tcl scan_stitch.tcl check.tcl check_mode.tcl)
TOP_CTS_HOOKS = $(addprefix $(TOP_HOOKS)/,numbers.tcl floorplan.py clock_trunk.tcl clock_balance.tcl clock_dont_touch.tcl post_cts.tcl report.tcl flow.sdc) \
  $(ZAE_ROOT)/constraints/zae_top_common.tcl $(TOP_ABSTRACT)/zae_channel_slow.lib $(TOP_ABSTRACT)/zae_channel_fast.lib
TOP_ROUTE_HOOKS = $(addprefix $(TOP_HOOKS)/,fastroute.tcl global_route.tcl clock_balance.tcl clock_dont_touch.tcl report.tcl \
  thin_stacks.tcl numbers.tcl floorplan.py trunk_hold.tcl route_hold.tcl route_thaw.tcl)
TOP_FINAL_HOOKS = $(addprefix $(TOP_HOOKS)/,final_report.tcl final_timing.tcl report.tcl thin_stacks.tcl numbers.tcl \
  floorplan.py) $(addprefix $(ZAE_ROOT)/scripts/,top_vt_swap.tcl channel_extract.tcl top_pin_stacks.tcl)

.PHONY: top-timing top-synth top-floorplan top-gp top-place top-cts top-grt top-route top-eco top-final top-power-sources top-picture top-routed-picture
.PHONY: check-floorplan check-floorplan-selftest check-signoff check-signoff-channel check-signoff-top check-early check-early-channel check-early-top check-python

# synthesis with the eight partitions as hardened blocks
top-synth: $(TOP_ABSTRACT_TARGET)
	$(ZAE_STAGE) --name top-synth --stamp $(TOP_STAMPS)/synth.json \
	  --setting '$(ZAE_ORFS_ARGS) DONT_USE_CELLS=$(ZAE_DONT_USE_SYNTH)' \
	  --inputs $(TOP_RTL) $(TOP_SETTINGS) $(TOP_HOOKS)/flow.sdc $(ZAE_ROOT)/constraints/zae_top_common.tcl \
	    $(TOP_ABSTRACT)/zae_channel.lef $(TOP_ABSTRACT)/zae_channel_slow.lib \
	  --outputs $(TOP_RESULTS)/1_synth.odb -- \
	  $(TOP_ORFS) DONT_USE_CELLS='$(ZAE_DONT_USE_SYNTH)' do-yosys-canonicalize do-yosys do-1_synth

# die, pins, partitions, scan flops, rows and power grid
top-floorplan: top-synth
	$(ZAE_STAGE) --name top-floorplan --stamp $(TOP_STAMPS)/floorplan.json --after $(TOP_STAMPS)/synth.json \
	  --setting '$(ZAE_ORFS_ARGS) DONT_USE_CELLS=$(ZAE_DONT_USE)' \
	  --inputs $(TOP_SETTINGS) $(TOP_FLOORPLAN_HOOKS) $(TOP_ABSTRACT)/zae_channel_blockages.tcl \
	  --outputs $(TOP_RESULTS)/2_floorplan.odb -- \
	  $(TOP_ORFS) DONT_USE_CELLS='$(ZAE_DONT_USE)' do-floorplan

# global placement, scan stitching and the flow's checks
top-gp: top-floorplan
	$(ZAE_STAGE) --name top-gp --stamp $(TOP_STAMPS)/gp.json --after $(TOP_STAMPS)/floorplan.json \
	  --setting '$(ZAE_ORFS_ARGS) DONT_USE_CELLS=$(ZAE_DONT_USE)' \
	  --inputs $(TOP_SETTINGS) $(TOP_PLACE_HOOKS) $(wildcard $(ZAE_ROOT)/constraints/zae_top_*) \
	  --outputs $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_WORK)/scan_chains.json -- \
	  $(TOP_ORFS) DONT_USE_CELLS='$(ZAE_DONT_USE)' do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# buffering, detailed placement and the placed database
top-place: top-gp
	$(ZAE_STAGE) --name top-place --stamp $(TOP_STAMPS)/place.json --after $(TOP_STAMPS)/gp.json \
	  --setting '$(ZAE_ORFS_ARGS) DONT_USE_CELLS=$(ZAE_DONT_USE)' \
	  --inputs $(TOP_SETTINGS) $(ZAE_ROOT)/flow/channel/detail_place.tcl \
	  --outputs $(TOP_RESULTS)/3_place.odb -- \
	  $(TOP_ORFS) DONT_USE_CELLS='$(ZAE_DONT_USE)' do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cmp -s $(TOP_RESULTS)/3_place.odb $(TOP_WORK)/zae_top_placed.odb \
	  || cp $(TOP_RESULTS)/3_place.odb $(TOP_WORK)/zae_top_placed.odb

# clock trunks, the tree below the column taps, and setup and hold repair at both corners
top-cts: top-place
	$(ZAE_STAGE) --name top-cts --stamp $(TOP_STAMPS)/cts.json --after $(TOP_STAMPS)/place.json \
	  --setting '$(ZAE_ORFS_ARGS) DONT_USE_CELLS=$(ZAE_DONT_USE)' \
	  --inputs $(TOP_SETTINGS) $(TOP_CTS_HOOKS) \
	  --outputs $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc -- \
	  $(TOP_ORFS) DONT_USE_CELLS='$(ZAE_DONT_USE)' do-4_1_cts do-4_cts

# The 18 clock trunk nets routed alone, global and detailed, on the clock tree's database (scripts/top_trunk.tcl),
# with their extraction reduced to the models that the global route stage lays over its estimates. On the global
# routes of run C the router detoured them through the spine's crowded west half, and the four taps arrived 75 ps
# apart at SS.
.PHONY: top-trunk
top-trunk: top-cts
	$(ZAE_STAGE) --name top-trunk --stamp $(TOP_STAMPS)/trunk.json --after $(TOP_STAMPS)/cts.json \
	  --setting '$(ZAE_ORFS_ARGS) DONT_USE_CELLS=$(ZAE_DONT_USE)' \
	  --inputs $(TOP_SETTINGS) $(TOP_HOOKS)/fastroute.tcl $(TOP_HOOKS)/trunk_hold.tcl \
	    $(ZAE_ROOT)/scripts/top_trunk.tcl \
	  --outputs $(TOP_RESULTS)/4_trunk.odb $(TOP_RESULTS)/4_trunk.sdc $(TOP_RESULTS)/4_trunk_parasitics.tcl -- \
	  $(TOP_ORFS) DONT_USE_CELLS='$(ZAE_DONT_USE)' RUN_SCRIPT=$(ZAE_ROOT)/scripts/top_trunk.tcl RUN_LOG_NAME_STEM=4_trunk run

# Global route in a session of its own (scripts/top_grt.tcl). It ends with its overflow reported rather than
# stopping, and leaves what is left to the detailed router. By the fifteenth extra iteration the overflow was down
# to 52 gcells in the spine, and later iterations took four minutes each.
TOP_GRT_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -allow_congestion -verbose
# 1 balances the clock groups again on the global routes (scripts/top_grt.tcl); on, as the route at the freeze
# 7fd019f ran
TOP_GRT_BALANCE ?= 1
# 1 routes the clock trunk straight on its own first (top-trunk) and holds it through the global route; on since
# the route at the freeze 7fd019f ran clean with it
TOP_TRUNK ?= 1
ifeq ($(TOP_TRUNK),1)
TOP_GRT_AFTER = top-trunk
TOP_GRT_STAMP = $(TOP_STAMPS)/trunk.json
else
TOP_GRT_AFTER = top-cts
TOP_GRT_STAMP = $(TOP_STAMPS)/cts.json
endif
top-grt: $(TOP_GRT_AFTER)
	$(ZAE_STAGE) --name top-grt --stamp $(TOP_STAMPS)/grt.json --after $(TOP_GRT_STAMP) \
	  --setting '$(ZAE_ORFS_ARGS) DONT_USE_CELLS=$(ZAE_DONT_USE)' balance=$(TOP_GRT_BALANCE) trunk=$(TOP_TRUNK) \
	  --inputs $(TOP_SETTINGS) $(TOP_ROUTE_HOOKS) $(ZAE_ROOT)/scripts/top_grt.tcl $(TOP_HOOKS)/trunk_hold.tcl \
	  --outputs $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc -- \
	  $(MAKE) --no-print-directory -C $(ZAE_ROOT) top-grt-steps

.PHONY: top-grt-steps
top-grt-steps:
	@mkdir -p $(TOP_WORK)/reports
	TOP_GRT_ARGS='$(TOP_GRT_ARGS)' TOP_GRT_BALANCE=$(TOP_GRT_BALANCE) TOP_TRUNK=$(TOP_TRUNK) $(TOP_ORFS) DONT_USE_CELLS='$(ZAE_DONT_USE)' \
	  RUN_SCRIPT=$(ZAE_ROOT)/scripts/top_grt.tcl RUN_LOG_NAME_STEM=5_1_grt run | grep "^grt:\|^report:\|GRT-0102" \
	  | tee $(TOP_WORK)/reports/grt.txt
	tail -1 $(TOP_WORK)/reports/grt.txt | grep -q "^grt: done"

# Detailed route and fill cells. The router's passes are capped, so that a stage that does not converge ends in
# time with its violations reported. With the trunk (TOP_TRUNK=1), TOP_TRUNK_ROUTE_HOLD=0 gives the router the trunk
# nets as ordinary nets on guides drawn from their own straight wires (flow/top/route_hold.tcl), so that it judges
# every rule against their wires and routes them on the same course. 1 holds them as fixed stand-ins through the
# route and gives the wires back after it (flow/top/route_thaw.tcl): at the freeze 7fd019f the router then read 0
# violations while 14 markers stood between the trunk's wires and their neighbours, which it never saw.
TOP_ROUTE_ITERATIONS ?= 20
TOP_TRUNK_ROUTE_HOLD ?= 0
top-route: top-grt
	$(ZAE_STAGE) --name top-route --stamp $(TOP_STAMPS)/route.json --after $(TOP_STAMPS)/grt.json \
	  --setting '$(ZAE_ORFS_ARGS) DONT_USE_CELLS=$(ZAE_DONT_USE)' trunk=$(TOP_TRUNK) hold=$(TOP_TRUNK_ROUTE_HOLD) \
	  --inputs $(TOP_SETTINGS) $(addprefix $(TOP_HOOKS)/,trunk_hold.tcl route_hold.tcl route_thaw.tcl) \
	  --outputs $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc -- \
	  $(TOP_ORFS) DONT_USE_CELLS='$(ZAE_DONT_USE)' NUM_CORES=$(ROUTE_CORES) DETAILED_ROUTE_END_ITERATION=$(TOP_ROUTE_ITERATIONS) \
	    TOP_TRUNK=$(TOP_TRUNK) TOP_TRUNK_ROUTE_HOLD=$(TOP_TRUNK_ROUTE_HOLD) \
	    do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The route stage's check: the router's checker run afresh on the routed database, every wire in place, the
# trunk's included (scripts/top_route_check.tcl). A marker of the whole-die check counts where a check of a window
# round it finds it again, since the checker also reports false markers at its tiles' edges; the stage fails on any
# marker that counts, or when more markers come than it can check again (TOP_ROUTE_CHECK_WINDOWS). 1 in
# TOP_ROUTE_CHECK_ACCEPT lets a route with markers reach the final database, so that sign-off reports on it; the
# stage still lists every marker.
TOP_ROUTE_CHECK_WINDOWS = 40
TOP_ROUTE_CHECK_ACCEPT ?= 0
.PHONY: top-route-check
top-route-check: top-route
	$(ZAE_STAGE) --name top-route-check --stamp $(TOP_STAMPS)/route_check.json --after $(TOP_STAMPS)/route.json \
	  --setting windows=$(TOP_ROUTE_CHECK_WINDOWS) accept=$(TOP_ROUTE_CHECK_ACCEPT) \
	  --inputs $(ZAE_ROOT)/scripts/top_route_check.tcl \
	  --outputs $(TOP_WORK)/reports/route_check.txt -- \
	  $(MAKE) --no-print-directory -C $(ZAE_ROOT) top-route-check-steps

.PHONY: top-route-check-steps
top-route-check-steps:
	@mkdir -p $(TOP_WORK)/reports
	$(TOP_ORFS) DONT_USE_CELLS='$(ZAE_DONT_USE)' NUM_CORES=$(ROUTE_CORES) TOP_ROUTE_CHECK_DB=5_route \
	  TOP_ROUTE_CHECK_WINDOWS=$(TOP_ROUTE_CHECK_WINDOWS) RUN_SCRIPT=$(ZAE_ROOT)/scripts/top_route_check.tcl \
	  RUN_LOG_NAME_STEM=5_route_check run | grep "^check:" | tee $(TOP_WORK)/reports/route_check.txt
	tail -1 $(TOP_WORK)/reports/route_check.txt | grep -q "^check: done"
	grep -q "^check: PASS" $(TOP_WORK)/reports/route_check.txt || [ "$(TOP_ROUTE_CHECK_ACCEPT)" = 1 ]

# More router passes over a routed database (scripts/top_route_more.tcl), which thins the grid's via stacks first as
# the global route stage does, and rebuilds the stack vias on the routing tracks after the passes. It is not part of
# the chain that make follows: run it by hand on a route whose passes ended with violations. It takes the stamps of
# the stages after the route away, so that they follow from its database.
TOP_ROUTE_MORE_ITERATIONS ?= 5
.PHONY: top-route-more
top-route-more:
	@mkdir -p $(TOP_WORK)/reports
	$(TOP_ORFS) DONT_USE_CELLS='$(ZAE_DONT_USE)' NUM_CORES=$(ROUTE_CORES) \
	  TOP_ROUTE_MORE_ITERATIONS=$(TOP_ROUTE_MORE_ITERATIONS) RUN_SCRIPT=$(ZAE_ROOT)/scripts/top_route_more.tcl \
	  RUN_LOG_NAME_STEM=5_2_route_more run | grep "^more:" | tee $(TOP_WORK)/reports/route_more.txt
	tail -1 $(TOP_WORK)/reports/route_more.txt | grep -q "^more: done"
	$(TOP_ORFS) DONT_USE_CELLS='$(ZAE_DONT_USE)' do-5_3_fillcell do-5_route do-5_route.sdc
	rm -f $(TOP_STAMPS)/route_check.json $(TOP_STAMPS)/eco.json $(TOP_STAMPS)/final.json

# The route check must fail on the routed top with a short planted beside a wire (scripts/route_check_plant.tcl)
.PHONY: top-route-check-selftest
top-route-check-selftest: top-route
	@mkdir -p $(TOP_WORK)/reports
	$(TOP_ORFS) DONT_USE_CELLS='$(ZAE_DONT_USE)' TOP_ROUTE_CHECK_DB=5_route RUN_SCRIPT=$(ZAE_ROOT)/scripts/route_check_plant.tcl \
	  RUN_LOG_NAME_STEM=5_route_plant run | grep "^plant:"
	@$(TOP_ORFS) DONT_USE_CELLS='$(ZAE_DONT_USE)' NUM_CORES=$(ROUTE_CORES) TOP_ROUTE_CHECK_DB=5_route_planted \
	  TOP_ROUTE_CHECK_WINDOWS=$(TOP_ROUTE_CHECK_WINDOWS) RUN_SCRIPT=$(ZAE_ROOT)/scripts/top_route_check.tcl \
	  RUN_LOG_NAME_STEM=5_route_planted_check run | grep "^check:" | tee $(TOP_WORK)/reports/route_check_selftest.txt
	@grep -q "^check: marker .* found again: .*planted_short" $(TOP_WORK)/reports/route_check_selftest.txt \
	  && grep -q "^check: FAIL" $(TOP_WORK)/reports/route_check_selftest.txt \
	  && echo "selftest: PASS, the route check failed on the planted short" \
	  || { echo "selftest: FAIL, the route check did not fail on the planted short"; exit 1; }

# Signal nets with wires on M1 to M3 within this many um of a pin of a new, moved or resized instance are routed
# again with it.
TOP_ECO_WINDOW = 0.5
TOP_ECO_ITERATIONS = 8
# the repairs to run: design (slew and capacitance), clock (clock-pin slew), ports (port register arrivals), setup
# and hold; the clock and port repairs need the design repair
TOP_ECO_REPAIRS ?= design clock setup hold
# margins of the slew repair (percent of the limit) and of setup and hold repair (ps)
TOP_ECO_SLEW_MARGIN = 10
TOP_ECO_SETUP_MARGIN = 10
TOP_ECO_HOLD_MARGIN = 5
# more router passes over the whole top where the ECO's route left violations
TOP_ECO_MORE_ITERATIONS = 6
# 1 lets the stage keep the router's violations, so that an unclean route still reaches the final database and
# sign-off's reports; its routing, DRC and LVS checks then fail on them
TOP_ECO_ACCEPT_VIOLATIONS ?= 0
# 1 passes the routed database on unchanged, for a route whose violations the ECO's router would spend hours on.
# On at the freeze 7fd019f: its final database took the clean route with the final stage's swaps alone, and the
# ECO's route among held wires has not yet ended clean (runs/zae_top_route.rst).
TOP_ECO_SKIP ?= 1
TOP_ECO_HOOKS = $(addprefix $(ZAE_ROOT)/scripts/,top_eco.tcl eco_common.tcl channel_extract.tcl top_vt_swap.tcl top_route_more.tcl) \
  $(addprefix $(TOP_HOOKS)/,fastroute.tcl report.tcl clock_dont_touch.tcl)

# Repair on the extracted wires of the routed top. Swaps of cells with the same outline come first
# (scripts/top_vt_swap.tcl, as in the final stage), since they move no wire; then, on the swapped database's own
# extraction, the clock buffers of slow clock pins, delay cells in front of early port registers, slew, setup and
# hold. The changed nets and the signal nets beside their pins are routed again with every other net held. The
# markers that this route leaves lie between new wires and held ones, which the held nets cannot clear, so more
# router passes over the whole top follow (scripts/top_route_more.tcl), and the stage fails on any violation left.
# Extraction, swaps, repair and the passes run in sessions of their own, and each one's last line must be its own.
top-eco: top-route-check
	$(ZAE_STAGE) --name top-eco --stamp $(TOP_STAMPS)/eco.json --after $(TOP_STAMPS)/route_check.json \
	  --setting '$(ZAE_ORFS_ARGS) DONT_USE_CELLS=$(ZAE_DONT_USE)' window=$(TOP_ECO_WINDOW) \
	    repairs='$(TOP_ECO_REPAIRS)' iterations=$(TOP_ECO_ITERATIONS) more=$(TOP_ECO_MORE_ITERATIONS) \
	    margins='$(TOP_ECO_SLEW_MARGIN) $(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_HOLD_MARGIN)' \
	    accept_violations=$(TOP_ECO_ACCEPT_VIOLATIONS) skip=$(TOP_ECO_SKIP) '$(TOP_SWAP_ARGS)' \
	  --inputs $(TOP_SETTINGS) $(TOP_ECO_HOOKS) \
	  --outputs $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/5_4_eco.sdc -- \
	  $(MAKE) --no-print-directory -C $(ZAE_ROOT) top-eco-steps

.PHONY: top-eco-steps
top-eco-steps:
	@mkdir -p $(TOP_WORK)/reports
ifeq ($(TOP_ECO_SKIP),1)
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_4_eco.odb
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_RESULTS)/5_4_eco.sdc
	echo "eco: skipped, the routed database is passed on unchanged" | tee $(TOP_WORK)/reports/eco.txt
else
	$(TOP_ORFS) DONT_USE_CELLS='$(ZAE_DONT_USE)' RUN_SCRIPT=$(ZAE_ROOT)/scripts/channel_extract.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco_extract CHANNEL_EXTRACT_DB=5_route.odb CHANNEL_EXTRACT_SPEF=5_route.spef run \
	  | grep "^extract:"
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_RESULTS)/5_4_swap.sdc
	$(TOP_ORFS) DONT_USE_CELLS='$(ZAE_DONT_USE)' $(TOP_SWAP_ARGS) TOP_SWAP_IN=5_route TOP_SWAP_OUT=5_4_swap \
	  RUN_SCRIPT=$(ZAE_ROOT)/scripts/top_vt_swap.tcl RUN_LOG_NAME_STEM=5_4_eco_swap run \
	  | grep "^swap\|^report:" | tee $(TOP_WORK)/reports/eco_swap.txt
	tail -1 $(TOP_WORK)/reports/eco_swap.txt | grep -q "^swap: done"
	$(TOP_ORFS) DONT_USE_CELLS='$(ZAE_DONT_USE)' RUN_SCRIPT=$(ZAE_ROOT)/scripts/channel_extract.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco_swap_extract CHANNEL_EXTRACT_DB=5_4_swap.odb CHANNEL_EXTRACT_SPEF=5_4_swap.spef run \
	  | grep "^extract:"
	$(TOP_ORFS) DONT_USE_CELLS='$(ZAE_DONT_USE)' TOP_ECO_DB=5_4_swap TOP_ECO_ROUTE_CORES=$(ROUTE_CORES) TOP_ECO_WINDOW=$(TOP_ECO_WINDOW) \
	  TOP_ECO_REPAIRS='$(TOP_ECO_REPAIRS)' ECO_ACCEPT_VIOLATIONS=1 \
	  TOP_ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) TOP_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) TOP_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	  DETAILED_ROUTE_END_ITERATION=$(TOP_ECO_ITERATIONS) \
	  RUN_SCRIPT=$(ZAE_ROOT)/scripts/top_eco.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco run | grep "^eco:\|^report:" | tee $(TOP_WORK)/reports/eco.txt
	tail -1 $(TOP_WORK)/reports/eco.txt | grep -q "^eco: done"
	if grep -q "^eco: routed in" $(TOP_WORK)/reports/eco.txt \
	    && ! grep -q "^eco: routed in [0-9]* attempts, 0 violations left" $(TOP_WORK)/reports/eco.txt; then \
	  $(TOP_ORFS) DONT_USE_CELLS='$(ZAE_DONT_USE)' NUM_CORES=$(ROUTE_CORES) TOP_ROUTE_MORE_DB=5_4_eco \
	    TOP_ROUTE_MORE_ITERATIONS=$(TOP_ECO_MORE_ITERATIONS) RUN_SCRIPT=$(ZAE_ROOT)/scripts/top_route_more.tcl \
	    RUN_LOG_NAME_STEM=5_4_eco_more run | grep "^more:" | tee $(TOP_WORK)/reports/eco_more.txt; \
	  tail -1 $(TOP_WORK)/reports/eco_more.txt | grep -q "^more: done" || exit 1; \
	  tail -1 $(TOP_WORK)/reports/eco_more.txt | grep -q " 0 violations left" || [ "$(TOP_ECO_ACCEPT_VIOLATIONS)" = 1 ] \
	    || { echo "eco: the router left violations after the passes over the whole top"; exit 1; }; \
	fi
endif

# Final database, extraction and report, and the GDS with the partitions' GDS merged in. The top has no metal fill,
# so the ECO stage's database and constraints take the place of the fill step's copies of the routed ones. The
# grid's via stacks within TOP_PIN_STACK_REACH (flow/top/config.mk) of a port's pin go first (flow/top/thin_stacks.tcl),
# as the global route stage now takes them away before routing. Before the report, swaps of cells with the same
# outline on the extracted wires (scripts/top_vt_swap.tcl) mend slew, setup, hold and late leaf clock buffers without
# moving a wire, in a session whose last line must be its own. The margins are the flow's figure against the limit:
# slew in ps against sign-off's 320 ps, setup and hold slack in ps, and the SLVT share as a fraction. Leaf clock
# buffers whose registers arrive more than TOP_SWAP_LATE_LEAF ps after their clock's mean at SS step faster.
TOP_SWAP_SLEW_LIMIT = 300
TOP_SWAP_LATE_LEAF = 30
TOP_SWAP_SETUP_MARGIN = 10
TOP_SWAP_HOLD_MARGIN = 5
TOP_SWAP_SLVT_SHARE = 0.20
TOP_SWAP_ARGS = TOP_SWAP_SLEW_LIMIT=$(TOP_SWAP_SLEW_LIMIT) TOP_SWAP_SETUP_MARGIN=$(TOP_SWAP_SETUP_MARGIN) \
  TOP_SWAP_LATE_LEAF=$(TOP_SWAP_LATE_LEAF) \
  TOP_SWAP_HOLD_MARGIN=$(TOP_SWAP_HOLD_MARGIN) TOP_SWAP_SLVT_SHARE=$(TOP_SWAP_SLVT_SHARE)
top-final: top-eco
	$(ZAE_STAGE) --name top-final --stamp $(TOP_STAMPS)/final.json --after $(TOP_STAMPS)/eco.json \
	  --setting '$(ZAE_ORFS_ARGS) DONT_USE_CELLS=$(ZAE_DONT_USE)' '$(TOP_SWAP_ARGS)' \
	  --inputs $(TOP_SETTINGS) $(TOP_FINAL_HOOKS) $(wildcard $(TOP_CHANNEL_GDS)) \
	  --outputs $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds -- \
	  $(MAKE) --no-print-directory -C $(ZAE_ROOT) top-final-steps

.PHONY: top-final-steps
top-final-steps:
	@mkdir -p $(TOP_WORK)/reports
	cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/6_1_fill.odb
	cp $(TOP_RESULTS)/5_4_eco.sdc $(TOP_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/5_4_eco.sdc $(TOP_RESULTS)/6_final.sdc
	$(TOP_ORFS) DONT_USE_CELLS='$(ZAE_DONT_USE)' TOP_PIN_STACKS_DB=6_1_fill \
	  RUN_SCRIPT=$(ZAE_ROOT)/scripts/top_pin_stacks.tcl RUN_LOG_NAME_STEM=6_1_fill_pin_stacks run \
	  | grep "^stacks:" | tee $(TOP_WORK)/reports/pin_stacks.txt
	tail -1 $(TOP_WORK)/reports/pin_stacks.txt | grep -q "^stacks: done"
	$(TOP_ORFS) DONT_USE_CELLS='$(ZAE_DONT_USE)' RUN_SCRIPT=$(ZAE_ROOT)/scripts/channel_extract.tcl \
	  RUN_LOG_NAME_STEM=6_1_fill_extract CHANNEL_EXTRACT_DB=6_1_fill.odb CHANNEL_EXTRACT_SPEF=6_1_fill.spef run \
	  | grep "^extract:"
	$(TOP_ORFS) DONT_USE_CELLS='$(ZAE_DONT_USE)' $(TOP_SWAP_ARGS) TOP_SWAP_IN=6_1_fill TOP_SWAP_OUT=6_1_fill \
	  RUN_SCRIPT=$(ZAE_ROOT)/scripts/top_vt_swap.tcl RUN_LOG_NAME_STEM=6_1_fill_swap run | grep "^swap\|^report:" | tee $(TOP_WORK)/reports/swap.txt
	tail -1 $(TOP_WORK)/reports/swap.txt | grep -q "^swap: done"
	$(TOP_ORFS) DONT_USE_CELLS='$(ZAE_DONT_USE)' do-6_report do-gds

# feed points of the top's supplies for signoff's [power] table
top-power-sources: $(TOP_ABSTRACT_TARGET)
	python3 $(ZAE_ROOT)/scripts/power_sources.py --lef $(TOP_ABSTRACT)/zae_channel.lef --out $(ZAE_ROOT)/signoff/zae_top_sources.toml

# slow-corner timing of the placed top in each mode, one session a mode
top-timing: top-place
	$(ZAE_STAGE) --name top-timing --stamp $(TOP_STAMPS)/timing.json --after $(TOP_STAMPS)/place.json \
	  --inputs $(ZAE_ROOT)/scripts/channel_timing.tcl $(wildcard $(ZAE_ROOT)/constraints/zae_top_*) \
	  --outputs $(foreach mode,$(CHANNEL_MODES),$(TOP_WORK)/reports/timing_placed_$(mode).txt) -- \
	  bash -c 'set -o pipefail; for mode in $(CHANNEL_MODES); do $(TOP_ORFS) RUN_SCRIPT=$(ZAE_ROOT)/scripts/channel_timing.tcl \
	    RUN_LOG_NAME_STEM=timing_placed_$$mode CHANNEL_TIMING_MODE=$$mode CHANNEL_TIMING_LEVEL=zae_top \
	    CHANNEL_TIMING_DB=$(TOP_WORK)/zae_top_placed.odb CHANNEL_TIMING_REPORTS=$(TOP_WORK)/reports run \
	    | grep "^timing:" || exit 1; done'

# pictures of the placed and the routed top
top-picture: top-place
	openroad -python -no_init -exit $(TOP_HOOKS)/picture.py $(TOP_WORK)/zae_top_placed.odb $(ZAE_ROOT)/runs/zae_top_placed.png

top-routed-picture: top-final
	openroad -python -no_init -exit $(TOP_HOOKS)/picture.py $(TOP_RESULTS)/6_final.odb $(ZAE_ROOT)/runs/zae_top_routed.png

# floorplan and scan targets of the placed partition and top
CHECK_FLOORPLAN = python3 $(ZAE_ROOT)/scripts/check_floorplan.py \
  --channel-synth $(CHANNEL_RESULTS)/1_synth.odb --channel $(CHANNEL_WORK)/zae_channel_placed.odb \
  --channel-lef $(TOP_ABSTRACT)/zae_channel.lef --channel-blockages $(TOP_ABSTRACT)/zae_channel_blockages.tcl \
  --channel-config $(CHANNEL_CONFIG) \
  --top $(TOP_WORK)/zae_top_placed.odb --top-config $(TOP_CONFIG) --sources $(ZAE_ROOT)/signoff/zae_top_sources.toml

check-floorplan: channel-place top-place top-power-sources
	$(CHECK_FLOORPLAN) --pending $(ZAE_ROOT)/signoff/pending

# The check must fail on the faults planted by the case, each in its own check.
FLOORPLAN_CASE = $(ZAE_ROOT)/tests/cases/floorplan_faults.json
check-floorplan-selftest: channel-place top-place top-power-sources
	@echo "selftest: planting the faults of $(FLOORPLAN_CASE)"
	@$(CHECK_FLOORPLAN) --case $(FLOORPLAN_CASE) > $(TOP_WORK)/floorplan_selftest.log 2>&1; status=$$?; \
	  cat $(TOP_WORK)/floorplan_selftest.log; \
	  if [ $$status -eq 0 ]; then echo "selftest: FAIL, the check passed a faulty floorplan"; exit 1; fi; \
	  for name in $$(python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["expect"])' $(FLOORPLAN_CASE)); do \
	    grep -q "^FAIL $$name:" $(TOP_WORK)/floorplan_selftest.log \
	      || { echo "selftest: FAIL, $$name did not catch its fault"; exit 1; }; \
	    echo "selftest: $$name caught its fault"; \
	  done; \
	  echo "selftest: PASS, the check failed on every planted fault"

# sign-off's checks of the sources, the bench and the constraints
SIGNOFF_CI = $(abspath $(BUILD)/signoff-ci)
check-signoff: check-signoff-channel check-signoff-top

check-signoff-channel:
	signoff run signoff/zae_channel.toml --only lock,design,bench,mutants,coverage -j $(NUM_CORES) --out $(SIGNOFF_CI)/zae_channel

check-signoff-top:
	signoff run signoff/zae_top.toml --only lock,design,bench,mutants,coverage -j $(NUM_CORES) --out $(SIGNOFF_CI)/zae_top

check-early: check-early-channel check-early-top

check-early-channel: channel-place
	signoff run signoff/zae_channel.toml --early $(CHANNEL_WORK)/zae_channel_placed.odb -j $(NUM_CORES) \
	  --out $(SIGNOFF_CI)/zae_channel.early

check-early-top: top-synth
	signoff run signoff/zae_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(NUM_CORES) --out $(SIGNOFF_CI)/zae_top.early

check-python:
	python3 -m pytest -q tests/test_zae_ref.py

# The test command: sources and bench, the model, both flows through
# placement, the early constraint checks and the floorplan and scan targets.
# The partition's abstract comes from its placed database, so the top waits for it. The early checks start as
# soon as their database is there and run beside the top's placement, which is the longest chain.
check:
	$(MAKE) --no-print-directory -j 5 --output-sync=target CHANNEL_VIEW=placed \
	  check-signoff-channel check-signoff-top check-python check-early-channel check-early-top \
	  channel-gp top-place top-power-sources
	$(MAKE) --no-print-directory CHANNEL_VIEW=placed check-floorplan check-floorplan-selftest
