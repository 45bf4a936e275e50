#!/usr/bin/env bash
# Model check the scheduler and bank pipeline (--faults: the broken variants)
set -euo pipefail

model_dir=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(dirname "$model_dir")
fault_dir=$root/tests/cases/model
build=${MODEL_BUILD:-$root/build/model}
time_limit=${MODEL_TIME_LIMIT:-300}
threads=8

usage() {
  echo "usage: $0 [--faults]" >&2
  exit 2
}

mode=models
case ${1:-} in
  "") ;;
  --faults) mode=faults ;;
  *) usage ;;
esac

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found" >&2
    exit 1
  fi
done

# Generate, compile and run one verifier. Leaves its log in $work/verifier.log
# and sets states, seconds and outcome (pass, error, time-out, build failed).
check() {
  local source=$1
  local work=$2
  local status=0
  local start

  mkdir -p "$work"
  rm -f "$work/verifier.log"
  states=-
  seconds=-

  if ! rumur --quiet --threads "$threads" --deadlock-detection stuck \
         --output "$work/verifier.c" "$source" > "$work/build.log" 2>&1 \
     || ! cc -std=c11 -O2 -mcx16 -o "$work/verifier" "$work/verifier.c" -lpthread \
         >> "$work/build.log" 2>&1; then
    outcome="build failed"
    return
  fi

  start=$(date +%s)
  timeout "$time_limit" "$work/verifier" > "$work/verifier.log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -oE '[0-9]+ states(,| explored)' "$work/verifier.log" | tail -n 1 | cut -d' ' -f1 || true)
  states=${states:--}

  if [[ $status -eq 124 ]]; then
    outcome="time-out"
  elif [[ $status -eq 0 ]] && grep -q 'No error found' "$work/verifier.log"; then
    outcome="pass"
  elif grep -qE '[0-9]+ error\(s\) found' "$work/verifier.log"; then
    outcome="error"
  else
    outcome="crashed"
  fi
}

# first error the verifier reports
first_error() {
  local log=$1
  local message

  message=$(sed -n '/error trace for the error:/{n;n;p;q}' "$log" \
              | sed -e 's/^[[:space:]]*//' -e 's/^Assertion failed: [^ ]*: //')
  if [[ -z $message ]]; then
    message=$(grep -m 1 -E 'not hit|failed' "$log" | sed 's/^[[:space:]]*//' || true)
  fi
  echo "${message:-see $log}"
}

failures=0

if [[ $mode == models ]]; then
  for name in sched bank; do
    check "$model_dir/$name.m" "$build/$name"
    verdict=$outcome
    if [[ $outcome == error ]]; then
      verdict="error: $(first_error "$build/$name/verifier.log")"
    fi
    printf '%-6s %10s states %5s s  %s\n' "$name" "$states" "$seconds" "$verdict"
    if [[ $outcome != pass ]]; then
      failures=$((failures + 1))
    fi
  done
else
  shopt -s nullglob
  patches=("$fault_dir"/*.patch)
  if [[ ${#patches[@]} -eq 0 ]]; then
    echo "model: no broken variants in $fault_dir" >&2
    exit 1
  fi

  for patch_file in "${patches[@]}"; do
    name=$(basename "$patch_file" .patch)
    target=$(sed -n 's|^+++ b/\(model/[a-z]*\.m\).*|\1|p' "$patch_file" | head -n 1)
    mapfile -t expected < <(sed -n 's/^Expect: //p' "$patch_file")
    work=$build/fault/$name

    rm -rf "$work"
    mkdir -p "$work/model"
    cp "$model_dir"/*.m "$work/model/"
    if [[ -z $target || ${#expected[@]} -eq 0 ]] \
       || ! patch --quiet --batch -p1 -d "$work" < "$patch_file" > "$work/patch.log" 2>&1; then
      printf '%-40s %10s states %5s s  %s\n' "$name" - - "patch does not apply"
      failures=$((failures + 1))
      continue
    fi

    check "$work/$target" "$work"
    verdict="$outcome, expected an error"
    if [[ $outcome == error ]]; then
      message=$(first_error "$work/verifier.log")
      verdict="wrong error: $message"
      for expect in "${expected[@]}"; do
        if [[ $message == *"$expect"* ]]; then
          verdict="caught: $message"
        fi
      done
      if [[ $verdict != caught* ]]; then
        failures=$((failures + 1))
      fi
    else
      failures=$((failures + 1))
    fi
    printf '%-40s %10s states %5s s  %s\n' "$name" "$states" "$seconds" "$verdict"
  done
fi

if [[ $failures -ne 0 ]]; then
  echo "model: $failures failed, logs in $build" >&2
  exit 1
fi
