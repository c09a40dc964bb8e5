#!/usr/bin/env bash
# Murphi models of the commit protocol

set -u

build_dir=${1:?usage: run_models.sh BUILD_DIR}
model_dir=$(cd "$(dirname "$0")" && pwd)
threads=${MODEL_THREADS:-4}
limit_s=300
models=(commit tracker_pipeline)

for tool in rumur cc timeout stdbuf; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

mkdir -p "$build_dir" || exit 1
failed=0

for model in "${models[@]}"; do
  source_file=$model_dir/$model.m
  verifier=$build_dir/$model
  log=$build_dir/$model.log
  echo "== $model: generating the verifier"
  if ! rumur --threads "$threads" --pack-state off "$source_file" --output "$verifier.c"; then
    echo "FAIL: $model: rumur could not translate the model"
    failed=1
    continue
  fi

  echo "== $model: compiling"
  if ! cc -std=c11 -O2 -mcx16 "$verifier.c" -o "$verifier" -lpthread; then
    echo "FAIL: $model: the verifier did not compile"
    failed=1
    continue
  fi

  # run with a hard limit, showing the verifier's progress lines as they come
  echo "== $model: checking (limit ${limit_s} s, $threads threads)"
  start=$(date +%s)
  timeout "$limit_s" stdbuf -oL "$verifier" 2>&1 | tee "$log" | awk '
    /states explored in/ { seconds = $7 + 0; if (seconds >= shown + 10) { print "   ", $3, "states in", seconds, "s"; shown = seconds; fflush() } next }
    /further liveness constraints/ { if (++proofs % 10 == 1) { print "    liveness:", $(NF - 1), "states left to prove"; fflush() } next }
    /constraints remaining|failed|violated|deadlock|read of undefined|out-of-range/ { print "   ", $0; fflush() }'
  status=${PIPESTATUS[0]}
  elapsed=$(( $(date +%s) - start ))

  # a pass needs a zero exit, the verifier's own verdict and a state count
  summary=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1)
  if [ "$status" -eq 124 ]; then
    echo "FAIL: $model: stopped after ${limit_s} s"
    failed=1
  elif [ "$status" -ne 0 ] || ! grep -q 'No error found' "$log" || [ -z "$summary" ]; then
    echo "FAIL: $model: exit $status, see $log"
    failed=1
  else
    echo "PASS: $model: $(echo $summary) (${elapsed} s)"
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "models: FAIL"
  exit 1
fi
echo "models: PASS"
