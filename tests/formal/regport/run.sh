#!/bin/sh
# ============================================================================
# run.sh : formal check of the register handshake
# ============================================================================
# Usage: run.sh [rtl_folder [output_folder [task ...]]]

set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
out=${2:-$root/build/formal_regport}
if [ $# -ge 2 ]; then shift 2; else shift $#; fi
tasks=${*:-prove response response_tight reach}

# Stage
rm -rf "$out"
mkdir -p "$out/stage"
out=$(cd "$out" && pwd)
for file in dsl_sync dsl_reset_sync dsl_reg_port dsl_revision_bit dsl_revision dsl_csr; do
  cp "$rtl/$file.sv" "$out/stage/"
done
cp "$here/regport_check.sv" "$here/regport.sby" "$out/stage/"

# Tasks
# sby returns nonzero when a task fails, so each property is judged below.
start=$(date +%s)
(cd "$out/stage" && sby -j 4 -f --prefix "$out/work" regport.sby $tasks) > "$out/sby.log" 2>&1 || true
echo "run time: $(( $(date +%s) - start )) s"

# Verdict
# Reachability and the tight response bound pass when their assertion fails,
# which sby's expect option turns into a zero return code for the task.
failed=0
for task in $tasks; do
  case $task in
    response_tight|reach*) want=FAIL word=reached ;;
    *)                     want=PASS word=proved ;;
  esac
  code=$(cut -d' ' -f2 "$out/work_$task/status" 2> /dev/null || echo none)
  (cd "$out/stage" && sby --prefix "$out/work" --statusfmt csv regport.sby "$task") \
    > "$out/status_$task.csv" 2> /dev/null || true
  count=$(awk -F, 'NR > 1 && $7 == "ASSERT"' "$out/status_$task.csv" | wc -l)
  misses=$(awk -F, -v want="$want" 'NR > 1 && $7 == "ASSERT" && $8 != want' "$out/status_$task.csv" | wc -l)
  if [ "$code" != "0" ] || [ "$count" -eq 0 ] || [ "$misses" -ne 0 ]; then
    echo "$task: FAIL ($misses of $count properties not $word, return code $code)"
    failed=$((failed + 1))
  else
    echo "$task: PASS ($count of $count properties $word)"
  fi
  awk -F, -v want="$want" 'NR > 1 && $7 == "ASSERT" {
    name = $5; sub(/^regport_check\./, "", name)
    if (want == "PASS") result = ($8 == "PASS") ? "proved" : $8 " at step " $10
    else                result = ($8 == "FAIL") ? "reached at step " $10 : "NOT REACHED (" $8 ")"
    printf "  %-34s %s\n", name, result
  }' "$out/status_$task.csv" | sort
done

if [ "$failed" -eq 0 ]; then
  echo "PASS formal-regport: every task passed"
else
  echo "FAIL formal-regport: $failed task(s) did not pass, see $out"
  exit 1
fi
