# Channel partition, ORFS settings from the clock tree to the final database

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Time every stage at the slow and the fast corner. The SRAM has one view, which serves both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SKIP_REPORT_METRICS = 1

# Clock tree. The port budgets follow the tree, so timing repair waits for the constraints to be read again after it.
export PRE_CTS_TCL = $(CHANNEL_FLOW)/cts_prepare.tcl
export POST_CTS_TCL = $(CHANNEL_FLOW)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# global and detailed routing
export PRE_GLOBAL_ROUTE_TCL = $(CHANNEL_FLOW)/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(CHANNEL_FLOW)/global_route.tcl

# The last violations sit at the supply via stacks, which the router cannot move, and stayed from the fifth
# iteration on, so the router stops after eight.
export DETAILED_ROUTE_END_ITERATION = 8

# The hook repairs slew and setup after global routing, and a session of its own repairs hold.
export SKIP_INCREMENTAL_REPAIR = 1

# final database and layout
export POST_FINAL_REPORT_TCL = $(CHANNEL_FLOW)/final_report.tcl
export GDS_ALLOW_EMPTY = fakeram_256x128
