#!/usr/bin/env bash
set -u
log_dir=$1
period_ns=$2
shift 2
command=()
while [ "$1" != "--" ]; do
  command+=("$1")
  shift
done
shift

mkdir -p "$log_dir"
failed=0
passed=0
total_start=$(date +%s.%N)
for run in "$@"; do
  plusargs=()
  IFS=',' read -ra words <<< "$run"
  for word in "${words[@]}"; do
    plusargs+=("+$word")
  done
  plusargs+=("+period_ns=$period_ns")
  log="$log_dir/${run//[,=]/_}.log"
  start=$(date +%s.%N)
  "${command[@]}" "${plusargs[@]}" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v -e '^\s*$' -e '^- ' "$log" | tail -n 1)
  figure=$(grep -h '^FIGURE' "$log" | tr '\n' ' ')
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] \
     && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '\$error' -e 'Assertion failed' "$log"; then
    printf 'PASS %-32s %6.2f s %s\n' "$run" "$seconds" "$figure"
    passed=$((passed + 1))
  else
    printf 'FAIL %-32s %6.2f s exit %d: %s\n' "$run" "$seconds" "$status" \
      "$(grep -m 1 -e 'BENCH FAIL' -e 'Error' "$log" || echo "$last")"
    failed=$((failed + 1))
  fi
done
printf 'all runs %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
