#!/bin/bash
# ============================================================================
# hold_passes.sh
# Cell lists and hold timing of the stage databases
# ============================================================================

set -euo pipefail

cd "$(dirname "$0")/../.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export HOLD_OUT=${HOLD_OUT:-build/study/hold}

SCRIPT=scripts/study/hold_buffers.tcl
OPENROAD="openroad -no_init -no_splash -threads 2 -exit"

# Another job on this machine may need most of the memory; a session starts
# only while this much stays available, less the few GB it takes itself.
FREE_GB=${HOLD_FREE_GB:-32}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------

STAGES="scan_stitch:flow/scan_stitch.odb
cts:flow/cts.odb
cts_hold_1:flow/cts_hold_1.odb
cts_hold_2:flow/cts_hold_2.odb
cts_hold:flow/cts_hold.odb
global_route_1:flow/global_route_1.odb
global_route_2:flow/global_route_2.odb
global_route_3:flow/global_route_3.odb
global_route_4:flow/global_route_4.odb
global_route_5:flow/global_route_5.odb
global_route:flow/global_route.odb
detail_route:flow/detail_route.odb
eco_0:flow/eco_0.odb
eco_1:flow/eco_1.odb
eco_2:flow/eco_2.odb
eco_3:flow/eco_3.odb
eco_4:flow/eco_4.odb
eco_5:flow/eco_5.odb
eco_6:flow/eco_6.odb
eco_7:flow/eco_7.odb
eco_8:flow/eco_8.odb
eco:flow/eco.odb
vt_swap:flow/vt_swap.odb
final:flow/final.odb
select_edit:select_eco/select_edit.odb
select_route:select_eco/select_route.odb
select_final:select_eco/final.odb"

wait_for_memory() {
  while true; do
    available=$(free -g | awk '/^Mem:/ {print $7}')
    if [ "$available" -ge "$FREE_GB" ]; then
      return
    fi
    echo "hold_passes: $available GB available, waiting for $FREE_GB"
    sleep 60
  done
}

# ----------------------------------------------------------------------------
# Cell lists
# ----------------------------------------------------------------------------

# A list is written again only when its database is newer
cells() {
  build=${1:-build}
  mkdir -p "$HOLD_OUT/cells" "$HOLD_OUT/logs"
  for stage in $STAGES; do
    label=${stage%%:*}
    database=$build/${stage#*:}
    list=$HOLD_OUT/cells/$label.csv
    if [ ! -f "$database" ] || { [ -f "$list" ] && [ "$list" -nt "$database" ]; }; then
      continue
    fi
    wait_for_memory
    HOLD_TASK=cells HOLD_DB=$database HOLD_LABEL=$label \
      $OPENROAD -log "$HOLD_OUT/logs/cells_$label.log" $SCRIPT > /dev/null
    tail -1 "$HOLD_OUT/logs/cells_$label.log"
  done
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# The first session extracts the database, and the others read its SPEF, two
# at a time
timing() {
  database=$1
  label=$2
  shift 2
  sessions=${*:-func_hi-fast func_lo-fast scan_shift-fast scan_shift-slow}
  mkdir -p "$HOLD_OUT/logs"
  first=1
  for session in $sessions; do
    mode=${session%-*}
    corner=${session#*-}
    wait_for_memory
    HOLD_TASK=timing HOLD_DB=$database HOLD_LABEL=$label HOLD_MODE=$mode HOLD_CORNER=$corner \
      $OPENROAD -log "$HOLD_OUT/logs/timing_${label}_$session.log" $SCRIPT > /dev/null &
    if [ $first = 1 ]; then
      wait $!
      first=0
    elif [ "$(jobs -rp | wc -l)" -ge 2 ]; then
      wait -n
    fi
  done
  wait
  grep -h '^hold_buffers' "$HOLD_OUT"/logs/timing_"$label"_*.log
}

case ${1:-} in
  cells)  shift; cells "$@" ;;
  timing) shift; timing "$@" ;;
  *)      echo "usage: $0 cells [build] | timing <database> <label> [mode-corner ...]" >&2; exit 2 ;;
esac
