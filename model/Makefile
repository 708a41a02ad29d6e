# Murphi protocol models, checked with rumur

SHELL := /bin/bash
BUILD ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../build/model)
export BUILD
CHECK := ./check.sh

.PHONY: all messages pipeline clean
all: messages pipeline

# message model, one line
messages:
	$(CHECK) messages messages.m stuck pass
	$(CHECK) messages-held-read messages.m stuck "deadlock" PARK_READS=false
	$(CHECK) messages-late-drs messages.m stuck "order differs from the device's order" DRS_AHEAD_OF_LATER_ACK=false
	$(CHECK) messages-late-drs-ownership messages.m stuck "device and host never both own the line" DRS_AHEAD_OF_LATER_ACK=false CHECK_DEVICE_ORDER=false
	$(CHECK) messages-unflagged-eviction messages.m stuck "device uses stale data" MESH_FLAGS_QUEUED_WRITEBACK=false
	$(CHECK) messages-two-reads messages.m stuck "deadlock" SECOND_READ=true

# pipeline model, cycle by cycle
THREE_WAYS := WAYS=3 CREDITS=4 BISNP_LINES=2 HOST_BUDGET=3 BISNP_BUDGET=2
pipeline:
	$(CHECK) pipeline pipeline.m stuttering pass
	$(CHECK) pipeline-two-credits pipeline.m stuttering pass CREDITS=3 BISNP_LINES=1
	$(CHECK) pipeline-three-ways pipeline.m stuttering pass $(THREE_WAYS)
	$(CHECK) pipeline-no-exclusion pipeline.m stuttering pass CREDITS=3 BISNP_LINES=1 EXCLUDE_LOOKUP_WAYS=false
	$(CHECK) pipeline-no-forwarding pipeline.m stuttering "order differs from arrival order" CREDITS=3 BISNP_LINES=1 FORWARD_COMPLETIONS=false
	$(CHECK) pipeline-decided-conflicts-only pipeline.m stuttering "credit promised to a host request was spent" $(THREE_WAYS) COUNT_BISNPS_AS_CONFLICTS=false
	$(CHECK) pipeline-decided-conflicts-reserve-two pipeline.m stuttering pass $(THREE_WAYS) CREDITS=5 RESERVE=2 COUNT_BISNPS_AS_CONFLICTS=false
	$(CHECK) pipeline-no-reserve pipeline.m stuttering "deadlock" RESERVE=0 CREDITS=2 BISNP_LINES=2 HOST_BUDGET=3 BISNP_BUDGET=2

clean:
	rm -rf $(BUILD)
