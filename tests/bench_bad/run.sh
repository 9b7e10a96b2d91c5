#!/bin/sh
# tests/bench_bad/run.sh OUT [THREADS]
set -e
out=$1
threads=${2:-4}
test -n "$out" || { echo "usage: run.sh OUT [THREADS]"; exit 1; }
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
command -v signoff > /dev/null || { echo "FAIL no signoff command"; exit 1; }
mkdir -p "$out"
out=$(cd "$out" && pwd)

failed=""
for variant in $(cut -f 1 "$here/expected.tsv" | grep -v '^#' | sort -u); do
  tree=$out/$variant/tree
  rm -rf "$out/$variant"
  mkdir -p "$tree"
  tar -C "$root" --exclude=./build --exclude=./runs --exclude=./.git -cf - . | tar -C "$tree" -xf -
  if ! patch -s -d "$tree" -p1 < "$here/$variant.patch"; then
    echo "FAIL $variant: the patch no longer applies to rtl/"
    failed="$failed $variant"
    continue
  fi

  # the bench must fail, so signoff's own exit status is not used
  (cd "$tree" && signoff run signoff/pasni_cvt.toml --only design,bench -j "$threads" --out "$out/$variant/signoff") \
    > "$out/$variant/signoff.log" 2>&1 || true
  grep -Eq '^(PASS|FAIL) +bench +[0-9]+ of [0-9]+ items' "$out/$variant/signoff.log" || {
    echo "FAIL $variant: the bench was not built and run"; failed="$failed $variant"; continue; }

  # each named run must fail with its message
  grep -v '^#' "$here/expected.tsv" | awk -F '\t' -v v="$variant" '$1 == v' | while IFS="$(printf '\t')" read -r name run message; do
    log="$out/$variant/signoff/bench/run.$run.log"
    if [ ! -f "$log" ]; then
      echo "FAIL $variant: no log of run $run"
      echo fail >> "$out/$variant/failed"
    elif tail -n 20 "$log" | grep -q '^BENCH PASS' || ! grep -Eq "$message" "$log"; then
      echo "FAIL $variant: run $run did not fail with '$message'"
      echo fail >> "$out/$variant/failed"
    else
      echo "$variant: run $run failed as it must: $(grep -E "$message" "$log" | head -n 1)"
    fi
  done
  test -f "$out/$variant/failed" && failed="$failed $variant"
done

if [ -n "$failed" ]; then
  echo "FAIL check-bench-bad:$failed"
  exit 1
fi
echo "check-bench-bad: every bad input failed its runs, as it must"
