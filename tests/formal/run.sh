#!/bin/sh
# tests/formal/run.sh NAME [OUT]: the formal check of a surviving mutant against the RTL.
# NAME/NAME.sby holds the tasks: prove and cover must pass; bad, and pulse where the file has it,
# must fail, and at an output of NAME/*_miter.sv rather than at a state invariant.
set -e
name=$1
test -n "$name" || { echo "usage: tests/formal/run.sh NAME [OUT]"; exit 1; }
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${2:-$(mktemp -d)}
mkdir -p "$out"
out=$(cd "$out" && pwd)
command -v sby > /dev/null || { echo "FAIL no sby"; exit 1; }
test -f "$here/$name/$name.sby" || { echo "FAIL no $here/$name/$name.sby"; exit 1; }
miter=$(ls "$here/$name"/*_miter.sv)
echo "$name: runs under $out"

# the mutated module, made from the RTL as it stands, and the task file with its paths filled in
python3 "$here/mutate.py" "$name" "$root/rtl" "$out/source"
sed -e "s#@ROOT@#$root#g" -e "s#@MUTANT@#$out/source#g" "$here/$name/$name.sby" > "$out/$name.sby"

# sby exit status: 0 pass, 2 fail, anything else an error or no answer
run_task() {
  task=$1
  expected=$2
  rm -rf "${out:?}/$task"
  status=0
  start=$(date +%s)
  sby -f -d "$out/$task" "$out/$name.sby" "$task" > "$out/$task.log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))
  grep -E "summary: (engine|success|  failed|  reached)|DONE" "$out/$task.log" | sed 's/^SBY [0-9:]* /  /'
  if [ "$status" -ne "$expected" ]; then
    echo "FAIL $name $task: sby exit $status, expected $expected"
    exit 1
  fi
  echo "$task: sby exit $status as expected, ${seconds}s"
}

# a failure must be at an output of the miter, not at a state invariant
check_output_failure() {
  task=$1
  file=$(basename "$miter")
  line=$(sed -n "s/.*failed assertion .* at ${file%.sv}\\.sv:\\([0-9]*\\)\\..*/\\1/p" "$out/$task.log" | head -n 1)
  test -n "$line" || { echo "FAIL $name $task: no failed assertion in the log"; exit 1; }
  if ! sed -n "${line}p" "$miter" | grep -q "original_out\."; then
    echo "FAIL $name $task: the failed assertion on line $line is not an output"
    exit 1
  fi
  echo "$task: fails at output: $(sed -n "${line}p" "$miter" | sed 's/^ *//')"
}

run_task prove 0
run_task cover 0
run_task bad 2
check_output_failure bad
if grep -q '^pulse$' "$here/$name/$name.sby"; then
  run_task pulse 2
  check_output_failure pulse
else
  echo "pulse: not in $name.sby, not run"
fi

echo "$name passed"
