#!/usr/bin/env bash
# Lane protocol model checks
set -u

model_dir=$(cd "$(dirname "$0")" && pwd)
work_dir=${MODEL_BUILD:-$model_dir/../build/model}
time_limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-4}
models=${MODEL_LIST:-pdcp_messages pdcp_pipeline}

# Check the tools before anything runs
for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "model: $tool not found" >&2
    exit 2
  fi
done
mkdir -p "$work_dir" || exit 2

failed=0
for model in $models; do
  source_file=$model_dir/$model.m
  verifier=$work_dir/$model
  log=$work_dir/$model.log
  echo "model: $model: generating the verifier"
  if ! rumur --threads "$threads" --deadlock-detection stuck --output "$verifier.c" "$source_file"; then
    echo "model: $model: FAIL (rumur)"
    failed=1
    continue
  fi

  echo "model: $model: compiling"
  if ! cc -O2 -mcx16 -o "$verifier" "$verifier.c" -lpthread; then
    echo "model: $model: FAIL (cc)"
    failed=1
    continue
  fi

  # Run with a limit and show the progress lines as they come
  echo "model: $model: checking, limit ${time_limit} s, log $log"
  start=$(date +%s)
  timeout "$time_limit" "$verifier" 2>&1 | tee "$log" | grep --line-buffered -E "thread 0:|liveness constraints proved|error|Error"
  status=${PIPESTATUS[0]}
  elapsed=$(( $(date +%s) - start ))

  states=$(grep -E "^[[:space:]]*[0-9]+ states," "$log" | tail -1 | awk '{print $1}')
  if [ "$status" -eq 124 ]; then
    echo "model: $model: FAIL (time limit of ${time_limit} s reached)"
    failed=1
  elif [ "$status" -ne 0 ] || ! grep -q "No error found" "$log"; then
    echo "model: $model: FAIL (exit $status after ${elapsed} s), trace in $log"
    failed=1
  elif grep -q "not hit" "$log"; then
    echo "model: $model: FAIL (a cover property was not reached)"
    failed=1
  else
    echo "model: $model: PASS, $states states, ${elapsed} s"
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "model: FAIL"
  exit 1
fi
echo "model: PASS"
