#!/usr/bin/env bash
# Sign-off steps with wall times
# Each argument is a step, or steps joined by + that run side by side. A
# step that fails does not stop the later ones, so one run reports every
# check. A step passes only on make's status, and a sign-off run only with
# SIGNOFF PASS. MAKE_ARGS is passed to every step.
set -u
log_dir=$1
shift
mkdir -p "$log_dir"
summary=$log_dir/summary.txt
rm -f "$summary"
status=0

run_step() {
  local step=$1 start result verdict minutes
  start=$(date +%s)
  if make --no-print-directory -f Makefile "$step" $MAKE_ARGS > "$log_dir/$step.log" 2>&1; then
    result=PASS
  else
    result=FAIL
  fi
  verdict=$(grep -h '^SIGNOFF ' "$log_dir/$step.log" | tail -1 | cut -d' ' -f2)
  if [ -n "$verdict" ] && [ "$verdict" != PASS ]; then
    result=$verdict
  fi
  minutes=$(awk -v s="$start" -v e="$(date +%s)" 'BEGIN { printf "%.1f", (e - s) / 60 }')
  printf '%-20s %-8s %6s min\n' "$step" "$result" "$minutes" > "$log_dir/$step.result"
}

run_start=$(date +%s)
for group in "$@"; do
  pids=""
  for step in ${group//+/ }; do
    echo "signoff: $step started $(date +%H:%M)"
    run_step "$step" &
    pids="$pids $!"
  done
  for pid in $pids; do
    wait "$pid"
  done
  for step in ${group//+/ }; do
    if [ ! -f "$log_dir/$step.result" ]; then
      printf '%-20s %-8s\n' "$step" CRASHED > "$log_dir/$step.result"
    fi
    tee -a "$summary" < "$log_dir/$step.result"
    grep -q ' PASS ' "$log_dir/$step.result" || status=1
  done
done

total=$(awk -v s="$run_start" -v e="$(date +%s)" 'BEGIN { printf "%.1f", (e - s) / 60 }')
printf '%-20s %-8s %6s min\n' total "$([ $status = 0 ] && echo PASS || echo FAIL)" "$total" | tee -a "$summary"
echo "signoff: summary in $summary, logs beside it"
exit $status
