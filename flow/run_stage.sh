#!/bin/sh
# run_stage.sh LEVEL STAGE [openroad arguments]: one flow stage in its own session, logged
set -e
level=$1
stage=$2
shift 2
mkdir -p "build/$level/logs"
log="build/$level/logs/$stage.log"
LEVEL=$level STAGE=$stage openroad -no_init -no_splash -threads "${FLOW_THREADS:-4}" -exit "$@" "flow/$stage.tcl" > "$log" 2>&1 || {
  tail -n 30 "$log"
  echo "stage $stage of $level failed, see $log"
  exit 1
}

# A name in the constraints that matches nothing, or an error the tools only warn about, stops the flow.
if grep -E "(STA|ORD|ODB)-[0-9]+.*(not found|matched no|no .* matched)|^\[ERROR" "$log"; then
  echo "stage $stage of $level: see $log"
  exit 1
fi
