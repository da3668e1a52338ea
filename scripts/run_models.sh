#!/usr/bin/env bash
# ==========================================================================
# run_models.sh  Build and run the Murphi protocol models
# ==========================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/model
threads=${MODEL_THREADS:-4}
limit=${MODEL_SECONDS:-300}
mkdir -p "$out"
failures=0

# Each variant is a copy of a model with some constants replaced.
#   run_variant NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass" or the text of the error the variant must report. A
# cover that is never reached counts as an error of the model.
run_variant() {
  local name=$1 model=$2 expect=$3
  shift 3
  local source=$out/$name.m
  cp "$root/model/murphi/$model" "$source"
  for setting in "$@"; do
    local constant=${setting%%=*}
    local value=${setting#*=}
    sed -i "s/^\(\s*$constant\s*:\s*\)[^;]*;/\1$value;/" "$source"
    grep -q "^\s*$constant\s*:\s*$value;" "$source" || {
      echo "MODEL $name: constant $constant not found"
      failures=$((failures + 1))
      return
    }
  done

  if ! rumur --threads "$threads" --colour off --output "$out/$name.c" "$source" > "$out/$name.rumur.log" 2>&1 \
    || ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >> "$out/$name.rumur.log" 2>&1; then
    echo "MODEL $name: FAIL, see $out/$name.rumur.log"
    failures=$((failures + 1))
    return
  fi

  local start=$SECONDS
  local status=0
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1 || status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -1 || true)

  if [ "$status" -eq 124 ]; then
    echo "MODEL $name: FAIL, over $limit s"
    failures=$((failures + 1))
  elif [ "$expect" = pass ]; then
    if grep -q 'No error found' "$out/$name.log"; then
      echo "MODEL $name: PASS, $states, $seconds s"
    else
      echo "MODEL $name: FAIL, $(grep -m1 -iE 'error|deadlock|failed' "$out/$name.log")"
      failures=$((failures + 1))
    fi
  else
    if [ "$status" -ne 0 ] && grep -qF "$expect" "$out/$name.log"; then
      echo "MODEL $name: expected counterexample ($expect), $seconds s"
    else
      echo "MODEL $name: FAIL, expected \"$expect\" not reported"
      failures=$((failures + 1))
    fi
  fi
}

# Message model
run_variant messages_w1 frw_messages.m pass TILE_WIDTH=1
run_variant messages_w2 frw_messages.m pass TILE_WIDTH=2
run_variant messages_w1_no_rule5 frw_messages.m deadlock TILE_WIDTH=1 RULE_FIVE=false
run_variant messages_w2_no_rule5 frw_messages.m deadlock TILE_WIDTH=2 RULE_FIVE=false
run_variant messages_w1_seams_unordered frw_messages.m "seam beat given to the wrong superblock" \
  TILE_WIDTH=1 SEAM_ORDER=false
run_variant messages_w1_retire_unordered frw_messages.m "seam write lands in a slot already complete" \
  TILE_WIDTH=1 RETIRE_ORDER=false

# Pipeline model
run_variant pipeline frw_pipeline.m pass
run_variant pipeline_no_bypass frw_pipeline.m "merged word differs from the last value written" BYPASS=false

if [ "$failures" -ne 0 ]; then
  echo "MODELS FAIL ($failures)"
  exit 1
fi
echo "MODELS PASS"
