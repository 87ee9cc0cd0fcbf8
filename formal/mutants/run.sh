#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=$root/build/formal_mutants
export TMPDIR=/tmp

# COPIES FROM RTL
rm -rf "$work"
mkdir -p "$work"
cp "$here"/*.sby "$here"/*.v "$work"/
python3 "$here/generate.py" "$root/rtl" "$work" || { echo "FAIL: copies not generated"; exit 1; }

# PROOFS AND NEGATIVE CONTROLS
# Tasks of one .sby file share a status database, so they run one at a time.
failures=0

check() {
  local file=$1 task=$2 expected=$3
  local log=$work/${file}_$task.log
  local start=$SECONDS
  (cd "$work" && sby -f "$file.sby" "$task") > "$log" 2>&1
  local rc=$?
  local result
  case $rc in
    0) result=PASS ;;
    2) result=FAIL ;;
    *) result="ERROR rc=$rc" ;;
  esac
  local verdict=ok
  if [ "$result" != "$expected" ]; then
    verdict=WRONG
    failures=$((failures + 1))
  fi
  printf '%-6s %-28s expected %-4s got %-10s %4d s\n' "$verdict" "$file $task" "$expected" "$result" $((SECONDS - start))
  grep -h "failed assertion" "$log" | sed 's/^.*summary: */       /'
}

check ahb_miter proof PASS
check ahb_miter no_clock_order FAIL
check xlat_slots invariant PASS
check xlat_slots report_reached FAIL

echo "logs in $work"
if [ "$failures" -ne 0 ]; then
  echo "FAIL: $failures of 4 results not as expected"
  exit 1
fi
echo "PASS: both proofs hold and both negative controls fail"
