#!/usr/bin/env bash
# make run_steps: each make target is one step. A failed step named at the start
# of a row of signoff/pending is a known miss and is reported as pending.
# With --background STEP first, that step runs beside the others, which run one at a
# time, and is reported when it ends after them.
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

background=""
if [ "${1:-}" = "--background" ]; then
  background=$2
  shift 2
  background_start=$(date +%s)
  make --no-print-directory "$background" > "$log_dir/$background.log" 2>&1 &
  background_pid=$!
  echo "step $background: started beside the others"
fi

for step in "$@"; do
  start=$(date +%s)
  make --no-print-directory "$step" > "$log_dir/$step.log" 2>&1
  report "$step" $? "$start"
done

if [ -n "$background" ]; then
  wait "$background_pid"
  report "$background" $? "$background_start"
fi
echo "$pending steps fail as listed in signoff/pending"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
