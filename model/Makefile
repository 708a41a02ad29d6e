# Murphi protocol models, checked with rumur

SHELL := /bin/bash
BUILD ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../build/model)
export BUILD
CHECK := ./check.sh

.PHONY: all messages pipeline long clean
all: messages pipeline

# message model, one line
messages:
	$(CHECK) messages messages.m stuck pass
	$(CHECK) messages-two-reads messages.m stuck pass SECOND_READ=true
	$(CHECK) messages-held-read messages.m stuck "deadlock" READ_HOLD=2
	$(CHECK) messages-parked-reads messages.m stuck "deadlock" READ_HOLD=1 SECOND_READ=true
	$(CHECK) messages-device-serves-reads messages.m stuck "device and host never both own the line" DEVICE_HOLDS_READS=false
	$(CHECK) messages-late-drs messages.m stuck "order differs from the device's order" DRS_AHEAD_OF_LATER_ACK=false
	$(CHECK) messages-late-drs-ownership messages.m stuck "device and host never both own the line" DRS_AHEAD_OF_LATER_ACK=false CHECK_DEVICE_ORDER=false
	$(CHECK) messages-eviction-in-ingress messages.m stuck "device uses stale data" INGRESS_CHECK=false
	$(CHECK) messages-eviction-in-mesh messages.m stuck "device uses stale data" MESH_FLAG=0
	$(CHECK) messages-flag-for-eviction messages.m stuck "deadlock" MESH_FLAG=1
	$(CHECK) messages-write-ack-first messages.m stuck "device uses stale data" ATTACH_COLLIDING_WRITES=false

# pipeline model, cycle by cycle
TWO_CREDITS := CREDITS=3 BISNP_LINES=1 HOST_BUDGET=0 BISNP_BUDGET=0
# misses folded into their responses to keep the run within five minutes
THREE_WAYS := WAYS=3 CREDITS=4 BISNP_LINES=2 HOST_BUDGET=3 BISNP_BUDGET=2 MISSES_AT_PORT=false
NO_RESERVE := RESERVE=0 CREDITS=2 BISNP_LINES=2 HOST_BUDGET=3 BISNP_BUDGET=2
HELD_READS := WAYS=2 ENTRIES=1 BISNP_LINES=1 RESERVE=1 CREDITS=4 HOST_BUDGET=4 BISNP_BUDGET=2 WRITEBACK_HOLD=true HELD_READS_KEEP_CREDITS=true
TWO_QUEUES := $(HELD_READS) HOST_QUEUES=2 SPARE=1 WRITE_CREDIT=1 SPARE_CLOSE=AT_ISSUE
TURNS_COUNTED := COUNT_TURNS=true BISNP_LINES=2 HOST_BUDGET=2 BISNP_BUDGET=0
pipeline:
	$(CHECK) pipeline pipeline.m stuttering pass
	$(CHECK) pipeline-two-credits pipeline.m stuttering pass $(TWO_CREDITS)
	$(CHECK) pipeline-three-ways pipeline.m stuttering pass $(THREE_WAYS)
	$(CHECK) pipeline-no-exclusion pipeline.m stuttering pass $(TWO_CREDITS) EXCLUDE_LOOKUP_WAYS=false
	$(CHECK) pipeline-no-forwarding pipeline.m stuttering "order differs from arrival order" $(TWO_CREDITS) FORWARD_COMPLETIONS=false
	$(CHECK) pipeline-decided-conflicts-only pipeline.m stuttering "credit promised to a host request was spent" $(THREE_WAYS) COUNT_BISNPS_AS_CONFLICTS=false
	$(CHECK) pipeline-no-reserve pipeline.m stuttering pass $(NO_RESERVE)
	$(CHECK) pipeline-no-reserve-credits-held pipeline.m stuttering "deadlock" $(NO_RESERVE) HELD_READS_KEEP_CREDITS=true
	$(CHECK) pipeline-host-queues pipeline.m stuttering pass $(TWO_QUEUES)
	$(CHECK) pipeline-one-host-queue pipeline.m stuttering "deadlock" $(HELD_READS) HOST_QUEUES=1 PORT_DEPTH=2
	$(CHECK) pipeline-one-queue-with-spare pipeline.m stuttering "deadlock" $(TWO_QUEUES) HOST_QUEUES=1 PORT_DEPTH=2
	$(CHECK) pipeline-no-spare pipeline.m stuttering "deadlock" $(TWO_QUEUES) SPARE=0
	$(CHECK) pipeline-no-write-credit pipeline.m stuttering "deadlock" $(TWO_QUEUES) WRITE_CREDIT=0 CREDITS=3
	$(CHECK) pipeline-spare-open-to-birsp pipeline.m stuttering "deadlock" $(TWO_QUEUES) SPARE_CLOSE=AT_BIRSP
	$(CHECK) pipeline-spare-open-to-ack pipeline.m stuttering "spare rewritten before its snoop took the requester ID" $(TWO_QUEUES) SPARE_CLOSE=AT_ACK
	$(CHECK) pipeline-snoops-behind-writes pipeline.m stuttering "deadlock" $(TWO_QUEUES) SNOOPS_WAIT_FOR_WRITES=true
	$(CHECK) pipeline-reserve-written pipeline.m stuttering pass $(TWO_QUEUES) RESERVE_WRITTEN=2
	$(CHECK) pipeline-reserve-raised-at-once pipeline.m stuttering "deadlock" $(TWO_QUEUES) RESERVE_WRITTEN=2 WRITE_RESERVE_LAGS=false
	$(CHECK) pipeline-turns pipeline.m stuttering pass $(TURNS_COUNTED) BIRSP_CREDIT_GAPS=1
	$(CHECK) pipeline-lowest-first-snoops pipeline.m stuttering "entry waits for more than ENTRIES other snoops" $(TURNS_COUNTED) TURNS=false
	$(CHECK) pipeline-lowest-first-birsps pipeline.m stuttering "entry waits for more than ENTRIES - 1 other BIRsps" $(TURNS_COUNTED) TURNS=false BIRSP_CREDIT_GAPS=1 BISNP_BUDGET=3

# longer runs, outside all: the pipeline without per-run limits, and the
# credit check without in-flight BISnps at reserve 2
# They exceed the five minutes of the other runs, so they get four hours.
long: export TIME_LIMIT = 14400
long:
	$(CHECK) pipeline-unlimited pipeline.m stuttering pass HOST_BUDGET=0 BISNP_BUDGET=0
	$(CHECK) pipeline-decided-conflicts-reserve-two pipeline.m stuttering pass $(THREE_WAYS) CREDITS=5 RESERVE=2 COUNT_BISNPS_AS_CONFLICTS=false

clean:
	rm -rf $(BUILD)
