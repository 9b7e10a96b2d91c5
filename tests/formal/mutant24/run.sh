#!/bin/sh
# tests/formal/mutant24/run.sh [OUT]
set -e
here=$(cd "$(dirname "$0")" && pwd)
out=${1:-$(mktemp -d)}
mkdir -p "$out"
out=$(cd "$out" && pwd)
command -v sby > /dev/null || { echo "FAIL no sby"; exit 1; }
echo "runs under $out"

# sby exit status: 0 pass, 2 fail, anything else an error or no answer
run_task() {
  task=$1
  expected=$2
  rm -rf "${out:?}/$task"
  status=0
  start=$(date +%s)
  # the [files] paths count from the .sby file's folder
  (cd "$here" && sby -f -d "$out/$task" mutant24.sby "$task") > "$out/$task.log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))
  grep -E "summary: (engine|success|  failed|  reached)|DONE" "$out/$task.log" | sed 's/^SBY [0-9:]* /  /'
  if [ "$status" -ne "$expected" ]; then
    echo "FAIL $task: sby exit $status, expected $expected"
    exit 1
  fi
  echo "$task: sby exit $status as expected, ${seconds}s"
}

# a failure must be at an output of the miter, not at a state invariant
check_output_failure() {
  task=$1
  line=$(sed -n 's/.*failed assertion .* at cvt_registers_miter\.sv:\([0-9]*\)\..*/\1/p' "$out/$task.log" | head -n 1)
  test -n "$line" || { echo "FAIL $task: no failed assertion in the log"; exit 1; }
  if ! sed -n "${line}p" "$here/cvt_registers_miter.sv" | grep -q "original_out\."; then
    echo "FAIL $task: the failed assertion on line $line is not an output"
    exit 1
  fi
  echo "$task: fails at output: $(sed -n "${line}p" "$here/cvt_registers_miter.sv" | sed 's/^ *//')"
}

run_task prove 0
run_task cover 0

# request synchronizer without reset as well
run_task bad 2
check_output_failure bad

# later core reset pulse with no rising edge in it
run_task pulse 2
check_output_failure pulse

echo "mutant24 passed"
