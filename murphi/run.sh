#!/usr/bin/env bash
# Murphi model runs

set -u

build=${1:?build folder}
here=$(cd "$(dirname "$0")" && pwd)
threads=${MURPHI_THREADS:-2}
limit=${MURPHI_TIME_LIMIT:-300}
summary="$build/summary.txt"
runs=0
failed=0

mkdir -p "$build"
command -v rumur > /dev/null || { echo "[model] rumur not found (apt-get install -y rumur)"; exit 1; }
printf '%-22s %-6s %12s %8s  %s\n' run result states seconds "first error" > "$summary"

# Build and check one run, with constants set as NAME=VALUE
check() {
  local run=$1 model=$2
  shift 2
  local stem="$build/$run"
  local setting name value

  runs=$((runs + 1))

  # Set the run's constants in a copy of the model
  cp "$here/$model.m" "$stem.m"
  for setting in "$@"; do
    name=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $name: " "$stem.m"; then
      echo "[model] $run: no constant $name in $model.m"
      printf '%-22s %-6s %12s %8s  %s\n' "$run" FAIL - - "no constant $name" >> "$summary"
      failed=$((failed + 1))
      return
    fi
    sed -i "s/^  $name: .*/  $name: $value;/" "$stem.m"
  done

  # Generate and compile the checker
  echo "[model] $run: building from $model.m $*"
  if ! rumur --threads "$threads" --deadlock-detection stuck --pack-state off \
         --output "$stem.c" "$stem.m" > "$stem.rumur.log" 2>&1 ||
     ! cc -std=c11 -O2 -mcx16 -o "$stem" "$stem.c" -lpthread > "$stem.cc.log" 2>&1; then
    echo "[model] $run: build failed, see $stem.rumur.log and $stem.cc.log"
    printf '%-22s %-6s %12s %8s  %s\n' "$run" FAIL - - "build failed" >> "$summary"
    failed=$((failed + 1))
    return
  fi

  # Run it under the time limit
  echo "[model] $run: checking (limit ${limit} s, $threads threads)"
  local start=$SECONDS
  timeout "$limit" "$stem" > "$stem.log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  local states result first

  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, [0-9]* rules fired in .*/\1/p' "$stem.log" | tail -1)
  first=$(grep -m1 -E 'invariant ".*" failed|Assertion failed|^[[:space:]]*deadlock|liveness property ".*" violated' "$stem.log" |
          sed -e 's/^[[:space:]]*//' -e 's/^Assertion failed: [^:]*:[^:]*: /assertion: /')

  if [ "$status" -eq 124 ]; then
    result=FAIL
    first="time limit of ${limit} s reached"
  elif [ "$status" -eq 0 ] && grep -q "No error found" "$stem.log" && [ -n "$states" ]; then
    result=PASS
    first=-
  elif [ -n "$first" ]; then
    result=FAIL
  else
    result=FAIL
    first="exit $status without a result"
  fi

  echo "[model] $run: $result, ${states:--} states in ${seconds} s, ${first}"
  printf '%-22s %-6s %12s %8s  %s\n' "$run" "$result" "${states:--}" "$seconds" "$first" >> "$summary"
  if [ "$result" != PASS ]; then
    failed=$((failed + 1))
  fi
}

# Check one run that must fail: the tie rule that the specification had before this model
counterexample() {
  local run=$1 expect=$2
  shift 2
  local before=$failed
  check "$run" "$@"
  if [ "$failed" -gt "$before" ] && grep -q "$expect" "$build/$run.log"; then
    failed=$before
    echo "[model] $run: failed as expected ($expect)"
    printf '%-22s %-6s %12s %8s  %s\n' "$run" "FAILED" - - "as expected" >> "$summary"
  else
    failed=$((before + 1))
    echo "[model] $run: expected the failure '$expect', which did not come"
  fi
}

# APS exchange as specified, and the old equal-code tie that it disproved
check aps_exchange aps_exchange
counterexample aps_exchange_old_tie "stable selector is bridged at the far end" aps_exchange SIGNAL_BREAKS_TIES=false

# Lane pipeline at the sizes that fit the time limit
check lane_pipeline lane_pipeline
check lane_pipeline_depth3 lane_pipeline EVENT_DEPTH=3
check lane_pipeline_push4 lane_pipeline CONNECTIONS=2 PUSH_BUDGET=4
check lane_pipeline_command lane_pipeline PUSH_BUDGET=2 COMMAND_BUDGET=1

echo
cat "$summary"
echo "[model] $failed of $runs runs failed"
[ "$failed" -eq 0 ]
