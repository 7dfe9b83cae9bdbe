#!/usr/bin/env bash
# Protocol model runs

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/model
threads=4
limit=300
models=("$@")
if [ ${#models[@]} -eq 0 ]; then
  models=(queue_protocol bank_pipeline)
fi
mkdir -p "$work"

# Install rumur from the Debian packages when it is missing
if ! command -v rumur > /dev/null; then
  echo "model: installing rumur"
  if [ "$(id -u)" -eq 0 ]; then
    apt-get update -qq && apt-get install -y -qq rumur > /dev/null
  else
    sudo apt-get update -qq && sudo apt-get install -y -qq rumur > /dev/null
  fi
  if ! command -v rumur > /dev/null; then
    echo "model: FAIL, rumur could not be installed"
    exit 1
  fi
fi

failures=0
for name in "${models[@]}"; do
  source=$root/model/$name.m
  verifier=$work/$name
  log=$work/$name.log
  if [ ! -f "$source" ]; then
    echo "model: $name: FAIL, no such model"
    failures=$((failures + 1))
    continue
  fi

  # Generate and compile the verifier
  echo "model: $name: generating the verifier"
  if ! rumur --threads "$threads" --output "$verifier.c" "$source" > "$work/$name.rumur.log" 2>&1; then
    cat "$work/$name.rumur.log"
    echo "model: $name: FAIL, rumur rejected the model"
    failures=$((failures + 1))
    continue
  fi
  echo "model: $name: compiling"
  if ! cc -O2 -mcx16 -o "$verifier" "$verifier.c" -lpthread > "$work/$name.cc.log" 2>&1; then
    cat "$work/$name.cc.log"
    echo "model: $name: FAIL, the verifier did not compile"
    failures=$((failures + 1))
    continue
  fi

  # Run it under the time limit and report progress every 20 seconds
  echo "model: $name: checking, limit ${limit} s"
  start=$(date +%s)
  timeout "$limit" "$verifier" > "$log" 2>&1 &
  runner=$!
  while kill -0 "$runner" 2> /dev/null; do
    sleep 1
    elapsed=$(( $(date +%s) - start ))
    if [ $((elapsed % 20)) -eq 0 ]; then
      progress=$(grep -a -E "states explored|remaining" "$log" | tail -n 1 \
        | sed -E 's/^.*[^0-9]([0-9]+) (constraints )?remaining.*$/liveness, \1 states left to prove/; s/^[[:space:]]*thread [0-9]+: //; s/ in [0-9]+s, with .*//')
      echo "model: $name: ${elapsed} s, ${progress:-starting}"
    fi
  done
  wait "$runner"
  status=$?
  elapsed=$(( $(date +%s) - start ))

  # Give the verdict
  explored=$(grep -a -E "^[[:space:]]*[0-9]+ states, [0-9]+ rules fired" "$log" | tail -n 1 | sed 's/^[[:space:]]*//')
  grep -a -E "cover \".*\" (hit|not hit)" "$log" | sed "s/^[[:space:]]*/model: $name: /"
  if [ "$status" -eq 124 ]; then
    echo "model: $name: FAIL, still running after ${limit} s"
    failures=$((failures + 1))
  elif [ "$status" -ne 0 ] || ! grep -a -q "No error found" "$log"; then
    grep -a -A 3 "error trace for\|violated" "$log" | head -n 8 | sed "s/^/model: $name: /"
    echo "model: $name: FAIL after ${elapsed} s, ${explored:-no state count}; the trace is in $log"
    failures=$((failures + 1))
  else
    echo "model: $name: PASS in ${elapsed} s, ${explored}"
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "model: $failures of ${#models[@]} models failed"
  exit 1
fi
echo "model: all ${#models[@]} models passed"
