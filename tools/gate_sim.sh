#!/bin/bash
# Gate-level simulation of the own checks: gate_sim.sh FILE_LIST TOP [LOG]
# The list holds one source a line. Cells simulate from X without their
# specify blocks; their delays come from the models that the checks write.
set -euo pipefail

file_list=$1
top=$2
log=${3:-/dev/stdout}
simulator=${SIMULATOR:-poppy}
threads=${GATE_SIM_THREADS:-4}

"$simulator" sim -nospecify --threads "$threads" -f "$file_list" --top "$top" > "$log" 2>&1
