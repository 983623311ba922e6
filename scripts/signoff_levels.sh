#!/usr/bin/env bash
# Sign-off of one revision at its three levels
#
# usage: scripts/signoff_levels.sh SUFFIX PARTITION_JOBS TOP_JOBS [ARGS...]
#
# SUFFIX is empty for revision A and _revb for revision B. The partitions run
# side by side and the top after them, since the top's level check reads
# their verdicts. Each run writes build/signoff_<name>.log, and the script
# writes the names that failed to build/signoff<SUFFIX>.failed, which is empty
# when every run passed.
set -uo pipefail

suffix=$1
partition_jobs=$2
top_jobs=$3
shift 3
failed_file=build/signoff${suffix}.failed
if [ -n "$suffix" ]; then label="revision B"; else label="revision A"; fi
: > "$failed_file.new"

# Run one configuration and note a failure
run_level() {
  local name=$1 jobs=$2
  shift 2
  local log=build/signoff_$name.log
  local start=$(date +%s)
  echo "signoff: $name on $jobs threads, log in $log"
  signoff run "signoff/$name.toml" -j "$jobs" "$@" > "$log" 2>&1
  local status=$?
  echo "signoff: $name: $(tail -n 1 "$log")"
  echo "signoff: $name took $(( ($(date +%s) - start) / 60 )) min"
  if [ $status -ne 0 ] || ! tail -n 1 "$log" | grep -q '^SIGNOFF PASS'; then
    echo "$name" >> "$failed_file.new"
  fi
}

# Run the partitions side by side
run_level "pdcp_lane$suffix" "$partition_jobs" "$@" &
lane=$!
run_level "pdcp_delivery$suffix" "$partition_jobs" "$@" &
delivery=$!
wait $lane
wait $delivery

# Run the top once both partitions have their verdicts
run_level "pdcp_top$suffix" "$top_jobs" "$@"
mv "$failed_file.new" "$failed_file"
if [ -s "$failed_file" ]; then
  echo "signoff: $label failed at $(tr '\n' ' ' < "$failed_file")"
  exit 1
fi
echo "signoff: every level of $label passed"
