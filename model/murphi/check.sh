#!/bin/sh
# Checks the bank models and confirms that each broken variant is caught
set -u

source_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=${1:-build/model}
time_limit=300
failures=0

mkdir -p "$build_dir"
summary=$build_dir/summary.txt
: > "$summary"

if ! command -v rumur >/dev/null 2>&1; then
  echo "model: rumur not found (install the Debian package rumur)" >&2
  exit 1
fi

report() {
  printf '%-34s %-8s %11s %6s\n' "$1" "$2" "$3" "$4" | tee -a "$summary"
}

# run NAME MODEL EXPECTED [CONSTANT=VALUE ...]
# EXPECTED is "pass", or the text that the checker must print when it catches the variant
run() {
  name=$1
  model=$2
  expected=$3
  shift 3

  copy=$build_dir/$name.m
  cp "$source_dir/$model.m" "$copy"
  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    sed -i "s/^  $constant: [^;]*;/  $constant: $value;/" "$copy"
    if ! grep -q "^  $constant: $value;" "$copy"; then
      report "$name" "FAIL" "-" "-"
      echo "  no constant $constant in $model.m" | tee -a "$summary"
      failures=$((failures + 1))
      return
    fi
  done

  # broken variants run on one thread, so that the same counterexample is found every time
  threads=2
  [ "$expected" = pass ] || threads=1

  # the seen-state set swaps 16-byte slots atomically, hence -mcx16
  if ! rumur --threads $threads --deadlock-detection stuttering --pack-state off \
         --output "$build_dir/$name.c" "$copy" > "$build_dir/$name.rumur.log" 2>&1 \
     || ! cc -std=c11 -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread \
         > "$build_dir/$name.cc.log" 2>&1; then
    report "$name" "FAIL" "-" "-"
    echo "  could not build the checker, see $build_dir/$name.*.log" | tee -a "$summary"
    failures=$((failures + 1))
    return
  fi

  start=$(date +%s)
  timeout $time_limit "$build_dir/$name" > "$build_dir/$name.log" 2>&1
  status=$?
  seconds=$(($(date +%s) - start))
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$build_dir/$name.log" | tail -n 1)

  if [ "$expected" = pass ]; then
    if [ $status -eq 0 ] && grep -q "No error found" "$build_dir/$name.log"; then
      verdict=pass
    else
      verdict=FAIL
    fi
  else
    if [ $status -eq 1 ] && grep -qF "$expected" "$build_dir/$name.log"; then
      verdict=caught
    else
      verdict=FAIL
    fi
  fi
  report "$name" "$verdict" "${states:--}" "$seconds"
  if [ $verdict = FAIL ]; then
    [ $status -eq 124 ] && echo "  stopped after $time_limit s" | tee -a "$summary"
    echo "  expected: $expected, see $build_dir/$name.log" | tee -a "$summary"
    failures=$((failures + 1))
  fi
}

report "run" "result" "states" "s"

# message model, narrow (one way, one miss entry) and wide (two ways, two miss entries)
run messages bank_messages pass
run messages-wide bank_messages pass \
  LINE_COUNT=3 WAY_COUNT=2 ENTRY_COUNT=2 LINK_DEPTH=6 BEAT_SLOTS=6 REQUEST_LIMIT=4
run messages-l2-keeps-responses bank_messages "fill beat that no miss expects" \
  L2_KEEPS_RESPONSES=true
run messages-reads-pass-writes bank_messages "returned a value other than the latest store" \
  READS_PASS_WRITES=true
run messages-loads-pass-stores bank_messages "access performed ahead of an older one" \
  LOADS_PASS_STORES=true
run messages-miss-retry-lost bank_messages "deadlock" \
  MISS_RETRY_LOST=true
run messages-sweep-skips-wait bank_messages "sweep left a written byte out of L2" \
  SWEEP_SKIPS_WAIT=true

# pipeline model, narrow and wide
wide="LINE_COUNT=3 WAY_COUNT=2 ENTRY_COUNT=2 BEAT_SLOTS=4 REQUEST_LIMIT=2"
run pipeline bank_pipeline pass
run pipeline-wide bank_pipeline pass $wide
run pipeline-no-forwarding bank_pipeline "the cache and L2 agree with the reference when quiet" \
  NO_FORWARDING=true
run pipeline-victim-with-rmw bank_pipeline "store written into a line that has left the cache" \
  VICTIM_SKIPS_RMW=false
run pipeline-issue-youngest-first bank_pipeline "store performed ahead of an older one" \
  ISSUE_YOUNGEST_FIRST=true
run pipeline-loads-pass-stores bank_pipeline "returned a value other than the latest store" \
  LOADS_PASS_STORES=true
run pipeline-pair-waits bank_pipeline "deadlock" \
  PAIR_WAITS_FOR_PARTNER=true
run pipeline-wide-victim-ignores-fills bank_pipeline "fill into a valid way" \
  $wide VICTIM_IGNORES_FILLS=true

if [ $failures -ne 0 ]; then
  echo "model: $failures run(s) failed" | tee -a "$summary"
  exit 1
fi
echo "model: every model passed and every broken variant was caught" | tee -a "$summary"
