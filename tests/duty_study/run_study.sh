#!/bin/bash
# ============================================================================
# run_study.sh
# Duty study driver, SS and FF corners
# ============================================================================
set -euo pipefail
scripts=$(cd "$(dirname "$0")" && pwd)
export DUTY_STUDY_OUT=$(mkdir -p "$1" && cd "$1" && pwd)
export DUTY_NETLISTS=$scripts/../cases/duty_study
reports=$DUTY_STUDY_OUT/reports
configs=$DUTY_STUDY_OUT/configs
mkdir -p "$reports" "$configs"

# A corner that fails stops the study
run_corner() {
  local corner=$1 configs=$2 output=$3 log=$4
  shift 4
  env DUTY_CORNER="$corner" DUTY_CONFIGS="$configs" DUTY_OUTPUT="$output" "$@" \
    sta -no_splash -exit "$scripts/duty_evaluate.tcl" > "$log" 2>&1
}

# Both corners side by side
both_corners() {
  local stem=$1 list=$2 setting=$3 jobs=()
  for corner in SS FF; do
    run_corner $corner "$configs/$list" "$reports/${stem}_$corner.csv" \
      "$reports/${stem}_$corner.log" "$setting" &
    jobs+=($!)
  done
  for job in "${jobs[@]}"; do
    wait "$job"
  done
}

# Configuration lists
python3 "$scripts/duty_configs.py"

# Fixed candidates with path reports
both_corners candidates candidates.txt DUTY_PATHS=1

# Cancellation sweep at nominal conditions
both_corners sweep sweep.txt DUTY_NOMINAL_ONLY=1

# Finalists under all conditions
python3 "$scripts/duty_summary.py" finalists
both_corners finalists finalists.txt DUTY_PATHS=1

python3 "$scripts/duty_summary.py" tables
