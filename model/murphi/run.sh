#!/bin/bash
# Usage: run.sh            check every configuration, fail on any error
#        run.sh --plant N  check with planted fault N, fail unless it is caught
#        run.sh --list     list the planted faults
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MODEL_BUILD:-$root/build/murphi}
threads=${MODEL_THREADS:-3}
limit=${MODEL_TIME_LIMIT:-300}

# CONFIGURATIONS
# name, model, constant overrides (NAME=VALUE, comma separated)
configurations=(
  "requests host_messages RESULT_SHEETS=0"
  "results host_messages REGISTER_REQUESTS=0,SEQUENCE_MODULUS=3,REQUESTED_RESETS=0"
  "pipeline bridge_pipeline -"
)

# PLANTED FAULTS
# name, configuration, line to find, line that replaces it (@ separated)
plants=(
  "open-rollback@requests@    elsif request.opcode = OPEN_SESSION & request.session != board_session then@    elsif request.opcode = OPEN_SESSION then"
  "no-quiet-time@requests@  host_instance < HOST_INSTANCES & !host_requests_in_flight()@  host_instance < HOST_INSTANCES"
  "no-end-repeat@results@    & board_session != 0 & reply_room()@    & false"
  "no-ring-tag@results@    if ring[entry].valid & ring[entry].sheet = board_work.sheet then@    if ring[entry].valid then"
  "no-commit-stall@pipeline@  return commit.valid | execute.valid | finish.valid | transmit.valid@  return execute.valid | finish.valid | transmit.valid"
  "no-transmit-stall@pipeline@  return commit.valid | execute.valid | finish.valid | transmit.valid@  return commit.valid | execute.valid | finish.valid"
)

plant=""
case "${1:-}" in
  --plant) plant=${2:?fault name missing} ;;
  --list)
    for entry in "${plants[@]}"; do echo "${entry%%@*}"; done
    exit 0 ;;
  "") ;;
  *) echo "run.sh: unknown option $1" >&2; exit 2 ;;
esac

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "run.sh: $tool not found (rumur comes from the Debian package rumur)" >&2
    exit 1
  fi
done
mkdir -p "$out"

plant_configuration=""
plant_find=""
plant_replace=""
if [ -n "$plant" ]; then
  for entry in "${plants[@]}"; do
    IFS='@' read -r name configuration find replace <<< "$entry"
    if [ "$name" = "$plant" ]; then
      plant_configuration=$configuration
      plant_find=$find
      plant_replace=$replace
    fi
  done
  if [ -z "$plant_configuration" ]; then
    echo "run.sh: no planted fault named $plant" >&2
    exit 2
  fi
fi

failures=0
for entry in "${configurations[@]}"; do
  read -r name model overrides <<< "$entry"
  if [ -n "$plant" ] && [ "$name" != "$plant_configuration" ]; then
    continue
  fi
  tag=$name${plant:+-$plant}
  source_file="$out/$tag.m"
  cp "$here/$model.m" "$source_file"

  # CONSTANT OVERRIDES
  if [ "$overrides" != "-" ]; then
    IFS=',' read -ra settings <<< "$overrides"
    for setting in "${settings[@]}"; do
      constant=${setting%%=*}
      value=${setting#*=}
      if ! grep -q "^  $constant *: [0-9]*;" "$source_file"; then
        echo "run.sh: constant $constant not found in $model.m" >&2
        exit 1
      fi
      sed -i "s/^\(  $constant *: \)[0-9]*;/\1$value;/" "$source_file"
    done
  fi

  # PLANTED FAULT
  if [ -n "$plant" ]; then
    python3 - "$source_file" "$plant_find" "$plant_replace" <<'EOF'
import sys
path, find, replace = sys.argv[1:4]
text = open(path).read().split("\n")
hits = [i for i, line in enumerate(text) if line == find]
if len(hits) != 1:
    sys.exit(f"run.sh: planted fault line found {len(hits)} times, expected once")
text[hits[0]] = replace
open(path, "w").write("\n".join(text))
EOF
  fi

  rumur --quiet --threads "$threads" --deadlock-detection stuck \
    --output "$out/$tag.c" "$source_file"
  cc -O2 -mcx16 -o "$out/$tag" "$out/$tag.c" -lpthread

  start=$(date +%s)
  set +e
  timeout "$limit" "$out/$tag" > "$out/$tag.log" 2>&1
  status=$?
  set -e
  seconds=$(( $(date +%s) - start ))

  counts=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in' "$out/$tag.log" | tail -n 1 | sed 's/^[[:space:]]*//')
  if [ "$status" -eq 124 ]; then
    verdict="TIMEOUT after ${limit} s"
  elif [ "$status" -eq 0 ] && grep -q 'No error found' "$out/$tag.log" && [ -n "$counts" ]; then
    verdict="no error"
  elif [ "$status" -eq 1 ] && grep -q 'error(s) found' "$out/$tag.log"; then
    verdict="ERROR: $(awk '/liveness property .* violated/ { sub(/^[ \t]+/, ""); print; exit } /error trace for the error/ { found = 1; next } found && NF { sub(/^[ \t]+/, ""); print; exit }' "$out/$tag.log")"
  else
    verdict="UNPARSED exit $status"
  fi
  echo "$tag: ${counts:-no state count}, wall ${seconds} s, $verdict"

  if [ -n "$plant" ]; then
    case "$verdict" in
      ERROR:*) echo "$tag: planted fault caught, log in $out/$tag.log" ;;
      *) echo "$tag: planted fault NOT caught"; failures=$((failures + 1)) ;;
    esac
  elif [ "$verdict" != "no error" ]; then
    failures=$((failures + 1))
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "model check: $failures configuration(s) failed"
  exit 1
fi
echo "model check: passed"
