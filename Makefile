# Zone append engine build

SHELL := /bin/bash
BUILD ?= build
NUM_CORES ?= 4

# threads of the detailed router, pinned so that its result repeats
ROUTE_CORES ?= 10

.PHONY: all check model
all: check

include flow/common.mk
include flow/channel.mk
include flow/top.mk
include flow/sim.mk
include flow/formal.mk
include flow/checks.mk
include flow/signoff.mk

# run the Murphi models of the commit protocol
model:
	bash model/run_models.sh $(BUILD)/model
