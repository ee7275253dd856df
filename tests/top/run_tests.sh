#!/bin/bash
binary=$1
logs=$2
vectors=$3
jobs=$4
wall_limit=$5
shift 5

if [ ! -x "$binary" ]; then
  echo "run_tests.sh: no simulator binary at $binary"
  echo "usage: run_tests.sh BINARY LOG_DIR VECTOR_DIR JOBS WALL_LIMIT_S TEST..."
  exit 1
fi
mkdir -p "$logs"

running=0
for test in "$@"; do
  ( start=$(date +%s)
    timeout "$wall_limit" stdbuf -oL "$binary" +test="$test" +vectors="$vectors" > "$logs/$test.log" 2>&1
    echo "exit $? after $(( $(date +%s) - start )) s" >> "$logs/$test.log" ) &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

passed=0
failed=0
for test in "$@"; do
  log="$logs/$test.log"
  if grep -q "^PASS: $test\$" "$log" && tail -n 1 "$log" | grep -q "^exit 0 "; then
    passed=$((passed + 1))
    echo "PASS $test ($(tail -n 1 "$log" | sed 's/^exit 0 after //'))"
  else
    failed=$((failed + 1))
    reason=$(grep -m 1 "ERROR" "$log" || true)
    [ -n "$reason" ] || reason=$(tail -n 1 "$log")
    echo "FAIL $test: $reason"
    echo "     log $log"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
