#!/usr/bin/env bash
set -u

logs=$1
shift
mkdir -p "$logs"
make_command=${MAKE:-make}
prefix=${STEP_PREFIX:-ci-}

run_group() {
  for step in $1; do
    start=$(date +%s)
    if $make_command --no-print-directory "$prefix$step" > "$logs/$step.log" 2>&1 < /dev/null; then
      verdict=PASS
    else
      verdict=FAIL
    fi
    seconds=$(( $(date +%s) - start ))
    echo "$verdict $seconds" > "$logs/$step.result"
    printf '%-18s %s %5d s\n' "$step" "$verdict" "$seconds"
  done
}

# Each argument is a group of steps (step S is the target ci-S, or the
# prefix in STEP_PREFIX and S). The groups run
# side by side and the steps of a group in order. A step runs even after an
# earlier one failed, so that one failure does not hide another.
rm -f "$logs"/*.result
started=$(date +%s)
for group in "$@"; do
  run_group "$group" &
done
wait
printf '%-18s %10d s\n' "all steps" $(( $(date +%s) - started ))

passed=0
failed=0
echo
for group in "$@"; do
  for step in $group; do
    verdict=FAIL
    if [ -f "$logs/$step.result" ]; then
      read -r verdict seconds < "$logs/$step.result"
    fi
    if [ "$verdict" = PASS ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      echo "$step failed, end of $logs/$step.log:"
      tail -n 25 "$logs/$step.log" | sed 's/^/    /'
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
