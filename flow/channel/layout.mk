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

# Sink clusters of at most 20 um keep leaf nets short, since the global router routes leaves as signals on M2 and
# M3 and only the nets above them on the clock layers. Clock gates cluster within 50 um for the same reason. The
# spacing rule stays on the root nets: on every clock net, with the gates at the channel mouths, the global route
# had not cleared its overflow after 30 extra rounds and began them again.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 20 -sink_clustering_max_diameter 20 \
  -macro_clustering_size 4 -macro_clustering_max_diameter 50 -apply_ndr root_only

# Setup lost 40 ps from global to detailed routing, so timing repair aims 40 ps above it until then. Slew and
# capacitance keep 20% in hand for the same loss.
export SETUP_SLACK_MARGIN = 40
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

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
