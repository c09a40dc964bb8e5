# Channel partition, ORFS design configuration

CHANNEL_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ZAE_ROOT ?= $(abspath $(CHANNEL_FLOW)/../..)

export DESIGN_NAME = zae_channel
export DESIGN_NICKNAME = zae_channel
export PLATFORM = asap7

# design
export VERILOG_FILES = $(shell python3 $(ZAE_ROOT)/scripts/channel_rtl_files.py $(DESIGN_NAME) $(ZAE_ROOT)/rtl)
export CHANNEL_FLOW_SDC = $(CHANNEL_FLOW)/flow.sdc
export SDC_FILE = $(CHANNEL_FLOW_SDC)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Synthesis keeps every unit as a module. The stock adder map and the first ABC pass are left out, and ABC runs
# its delay script (ABC_AREA): on the aligner and the flush reader this gave the fewest cells and 590 and 375 ps of
# register slack before placement, where the stock map left the flush reader 194 ps short.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1

# Floorplan outline. Synthesis at a tracker depth of 16 gives 9,129 um2 of cells and SRAMs, which is 54.0% of a
# core of 126.144 x 133.92 um. The scan swap adds about 6% to that before placement.
# The width is 657 times 0.192 um, so M5, M6 and M7 tracks repeat with it, and it is 2,336 sites. It leaves the
# top a channel of about 10 um at a column pitch of whole M7 strap pitches. The core is 496 rows of 0.27 um from
# y = 0.27 um. The die's height, 134.816 um, is 0.032 um above a multiple of the M6 pitch of 0.064 um, so an MX
# copy whose origin is on the M6 grid keeps every M6 track (offset 0.016 um) on the top's grid. It is 0.626 um
# above the core, so the north rails and their straps stay clear of the 0.2 um pins.
export DIE_AREA = 0 0 126.144 134.816
export CORE_AREA = 0 0.27 126.144 134.19
export FOOTPRINT_TCL = $(CHANNEL_FLOW)/pins.tcl
export CHANNEL_PIN_LENGTH = 0.2
export POST_FLOORPLAN_TCL = $(CHANNEL_FLOW)/scan_swap.tcl
export MAX_ROUTING_LAYER = M6

# macros, taps and power grid
export MACRO_PLACEMENT_TCL = $(CHANNEL_FLOW)/macros.tcl
export CHANNEL_SRAM_MARGIN = 9.6
export CHANNEL_SRAM_CHANNEL = 16.0
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(CHANNEL_FLOW)/pdn.tcl
export POST_PDN_TCL = $(CHANNEL_FLOW)/bands.tcl

# Power straps: width, pitch, and the centres of the first VDD and VSS straps from the die origin, in um. M5 straps
# sit on M5 tracks. M6 uses 64 tracks of every 96 and leaves 32 free for the top: each used band holds one VDD and
# one VSS strap, centred on tracks 16 and 48 of the band.
export CHANNEL_M5_STRAPS = 0.216 2.88 1.452 2.892
export CHANNEL_M6_STRAPS = 0.544 6.144 1.04 3.088
export CHANNEL_M6_BAND = 96 64

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(CHANNEL_FLOW)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(CHANNEL_FLOW)/detail_place.tcl

# Scan chains: five on clk and one on ring_clk, by their scan_in and scan_out bits.
export CHANNEL_SCAN_CHAINS = clk {0 1 2 3 4} ring_clk {5}
export CHANNEL_SCAN_MAX_LENGTH = 1600
export CHANNEL_SCAN_REPORT = $(WORK_HOME)/scan_chains.json
