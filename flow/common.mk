# Flow settings shared by the partition and the top

FLOW_HOME ?= /opt/orfs/flow
ZAE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# cell library: RVT first gives the flops and clock buffers
ZAE_VT = RVT LVT SLVT

# DFFHQx4 has no scan twin. The platform overwrites DONT_USE_CELLS, so it goes on make's command line.
ZAE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

# Synthesis also leaves out the scan flops, which come in by the swap after floorplan, and SLVT, which only timing
# repair may use.
ZAE_DONT_USE_SYNTH = $(ZAE_DONT_USE) SDF* *_ASAP7_75t_SL

# One ORFS step on the slow corner. Its goals run in order, so the call is serial even under make -j: the
# canonicalize and synthesis goals of one stage would otherwise start together.
ZAE_ORFS_ARGS = PLATFORM=asap7 CORNER=WC ASAP7_USE_VT="$(ZAE_VT)" NUM_CORES=$(NUM_CORES) ZAE_ROOT=$(ZAE_ROOT)
ZAE_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) $(ZAE_ORFS_ARGS)

# a stage that reruns only when the content of its inputs changes
ZAE_STAGE = python3 $(ZAE_ROOT)/scripts/channel_stage.py
