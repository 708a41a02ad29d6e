# Gate-level simulation of the own checks: $(GATE_SIM) FILE_LIST TOP LOG

GATE_SIM_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
GATE_SIM ?= $(GATE_SIM_DIR)/gate_sim.sh
GATE_SIM_THREADS ?= 4
export GATE_SIM_THREADS
