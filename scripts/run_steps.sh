#!/usr/bin/env bash
# make run_steps: each make target is one step. A failed step named at the start
# of a row of signoff/pending is a known miss and is reported as pending.
set -u
log_dir=build/ci/logs
mkdir -p "$log_dir"
passed=0
failed=0
pending=0
for step in "$@"; do
  start=$(date +%s)
  if make --no-print-directory "$step" > "$log_dir/$step.log" 2>&1; then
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
done
echo "$pending steps fail as listed in signoff/pending"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
