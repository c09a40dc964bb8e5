# Top, ORFS design configuration

TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ZAE_ROOT ?= $(abspath $(TOP_FLOW)/../..)

export DESIGN_NAME = zae_top
export DESIGN_NICKNAME = zae_top
export PLATFORM = asap7

# design
export VERILOG_FILES = $(shell python3 $(ZAE_ROOT)/scripts/channel_rtl_files.py $(DESIGN_NAME) $(ZAE_ROOT)/rtl)
export SDC_FILE = $(TOP_FLOW)/flow.sdc

# Partition abstract, a black box in synthesis. Its RTL is read for its ports
# and names the SRAM, so the SRAM's Liberty keeps that a black box as well.
CHANNEL_ABSTRACT ?= $(ZAE_ROOT)/build/zae_channel/abstract
export ADDITIONAL_LEFS = $(CHANNEL_ABSTRACT)/zae_channel.lef
export CHANNEL_BLOCKAGES = $(CHANNEL_ABSTRACT)/zae_channel_blockages.tcl
CHANNEL_LIB = $(wildcard $(CHANNEL_ABSTRACT)/zae_channel_slow.lib)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(CHANNEL_LIB)
ifeq ($(CHANNEL_LIB),)
export SYNTH_BLACKBOXES = zae_channel
endif

# synthesis, mapped as in the partition: the stock adder map left the host
# ingress's capacity compare 600 ps short of the clock after placement
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# floorplan: die, pins, partitions and power grid come from the partition outline
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(ZAE_ROOT)/flow/channel/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/partitions.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/bumps.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Cut the rows 6.5 um to each side of a partition, which removes them from the
# channels and the side strips so that both carry routing only. Keep 1.08 um
# (four rows) between a partition's pin edge and the spine's cells.
export MACRO_ROWS_HALO_X = 6.5
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO = 1.08 1.08

# placement
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(ZAE_ROOT)/flow/channel/detail_place.tcl

# Scan chains: six on clk, and the top's ring_clk flops spliced into the ring
# chain between the last partition and scan_out[46].
export TOP_SCAN_CHAINS = clk {40 41 42 43 44 45} ring_clk {46}
export TOP_SCAN_SPLICED = 46
export TOP_SCAN_ASYNC_PORTS = rst_n ring_rst_n
export TOP_SCAN_MAX_LENGTH = 1600
export TOP_SCAN_REPORT = $(WORK_HOME)/scan_chains.json

# Clock tree and after: time both corners, each with the partition's own view
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(CHANNEL_ABSTRACT)/zae_channel_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(CHANNEL_ABSTRACT)/zae_channel_fast.lib
export SKIP_REPORT_METRICS = 1

# Clock trunks by script, the tree below the column taps. Timing repair waits
# for the constraints to be read again on the built tree, since the port
# budgets count from its mean arrival.
export TOP_FLOW_SDC = $(TOP_FLOW)/flow.sdc
export PRE_CTS_TCL = $(TOP_FLOW)/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
# delay cells freed for hold repair alone, after the tree and at global route
export TOP_HOLD_DELAY_CELLS = HB1xp67 HB2xp67
# The span of the spine (x1 x2 in um) where each rail keeps the grid's via stacks of every second M7 strap only
# (flow/top/thin_stacks.tcl, at the start of the global route); empty for none
export TOP_THIN_SPAN ?= 110 230
# Via stacks within this many um of a port's pin are taken away (flow/top/thin_stacks.tcl)
export TOP_PIN_STACK_REACH ?= 0.1
# 1 routes the 18 clock trunk nets straight after the tree, alone (scripts/top_trunk.tcl), and holds their wires
# through the global route (scripts/top_grt.tcl); the clock layers of that route, and the detailed router's passes
export TOP_TRUNK ?= 0
# with the trunk, 1 holds its wires through the detailed route as well (TOP_TRUNK_ROUTE_HOLD in flow/top.mk)
export TOP_TRUNK_ROUTE_HOLD ?= 0
export TOP_TRUNK_LAYERS ?= M6-M7
export TOP_TRUNK_ITERATIONS ?= 10
export SETUP_SLACK_MARGIN = 10
# Margins of the global route stage's repair (scripts/top_grt.tcl), the last repair before the detailed route. The
# routed extraction read setup 50 ps and hold 13 ps under the stage's own figures at the freeze 7fd019f, and 79 pins
# over the slew limit at SS where the stage's repair had no slew margin; the partition's repair (flow/channel/layout.mk)
# keeps 20% of slew and capacitance and meets sign-off's slew limit.
export TOP_GRT_SETUP_MARGIN ?= 25
export TOP_GRT_HOLD_MARGIN ?= 20
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# routing
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW)/route_hold.tcl
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW)/route_thaw.tcl

# final database, report and GDS. The partition's GDS is merged in once it is
# routed; until then its cell stays empty in the top's GDS.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_report.tcl
export POST_FINAL_REPORT_TCL = $(TOP_FLOW)/final_timing.tcl
CHANNEL_GDS ?=
ifneq ($(wildcard $(CHANNEL_GDS)),)
export ADDITIONAL_GDS = $(CHANNEL_GDS)
else
export GDS_ALLOW_EMPTY = zae_channel
endif
