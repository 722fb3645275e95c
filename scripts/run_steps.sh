#!/usr/bin/env bash
# make run_steps: each make target is one step. A failed step named at the start
# of a row of signoff/pending is a known miss and is reported as pending.
# Each --background STEP given first runs beside the others, which run one at a time,
# and is reported when it ends after them.
set -u
log_dir=build/ci/logs
mkdir -p "$log_dir"
passed=0
failed=0
pending=0

report() {  # step, exit status, start time
  local step=$1 status=$2 start=$3 result
  if [ "$status" -eq 0 ]; then
    result=passed
    passed=$((passed + 1))
  elif grep -q "^$step[[:space:]]" signoff/pending 2>/dev/null; then
    result="pending: $(grep "^$step[[:space:]]" signoff/pending | head -1 | sed "s/^$step[[:space:]]*//")"
    pending=$((pending + 1))
  else
    result=FAILED
    failed=$((failed + 1))
    tail -40 "$log_dir/$step.log"
  fi
  echo "step $step: $result, $(( $(date +%s) - start )) s"
}

backgrounds=()
background_pids=()
background_starts=()
while [ "${1:-}" = "--background" ]; do
  backgrounds+=("$2")
  background_starts+=("$(date +%s)")
  make --no-print-directory "$2" > "$log_dir/$2.log" 2>&1 &
  background_pids+=($!)
  echo "step $2: started beside the others"
  shift 2
done

for step in "$@"; do
  start=$(date +%s)
  make --no-print-directory "$step" > "$log_dir/$step.log" 2>&1
  report "$step" $? "$start"
done

for index in "${!backgrounds[@]}"; do
  wait "${background_pids[$index]}"
  report "${backgrounds[$index]}" $? "${background_starts[$index]}"
done
echo "$pending steps fail as listed in signoff/pending"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
