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
if [ "$#" -eq 0 ]; then
  echo "run_tests.sh: no test named"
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

# A known miss is a test that fails on a listed design fault. It stays in the
# run and is reported as failed, but only an unlisted failure, or a listed
# test that passes, fails the run.
misses=tests/top/known_misses.txt
is_known() { [ -f "$misses" ] && grep -q "^$1 " "$misses"; }

passed=0
failed=0
unexpected=0
fixed=0
for test in "$@"; do
  log="$logs/$test.log"
  if grep -q "^PASS: $test\$" "$log" && tail -n 1 "$log" | grep -q "^exit 0 "; then
    passed=$((passed + 1))
    echo "PASS $test ($(tail -n 1 "$log" | sed 's/^exit 0 after //'))"
    if is_known "$test"; then
      fixed=$((fixed + 1))
      echo "     $test passes but is listed in $misses: take it off the list"
    fi
  else
    failed=$((failed + 1))
    reason=$(grep -m 1 "ERROR" "$log" || true)
    [ -n "$reason" ] || reason=$(tail -n 1 "$log")
    if is_known "$test"; then
      echo "FAIL $test (known miss): $reason"
    else
      unexpected=$((unexpected + 1))
      echo "FAIL $test: $reason"
    fi
    echo "     log $log"
  fi
done
echo "known misses failed: $((failed - unexpected)), unlisted failures: $unexpected"
echo "$passed passed, $failed failed"
[ "$unexpected" -eq 0 ] && [ "$fixed" -eq 0 ]
