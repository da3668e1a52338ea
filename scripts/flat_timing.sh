#!/usr/bin/env bash
# ==========================================================================
# flat_timing.sh  Flat sessions of both levels at one corner
# ==========================================================================

set -euo pipefail
caller=$(pwd)
cd "$(dirname "$0")/.."
root=$(pwd)

# Files named on the command line count from the caller's folder
resolve() {
  case "$1" in
    /*|"") echo "$1" ;;
    *) echo "$caller/$1" ;;
  esac
}

usage() {
  cat >&2 <<EOF
usage: scripts/flat_timing.sh ss|ff [options]
  --mode NAME           func or shift (scan shift); default func
  --session NAME        timing (paths, and slice budgets in func) or clocks
                        (func only); default timing
  --slice-netlist FILE  --top-netlist FILE   default: each level's 6_final.v
  --slice-spef FILE     --top-spef FILE      default: each level's 6_final.spef
  --no-spef             time without parasitics; the targets then fail
  --ideal-clocks        for databases without a clock tree; the targets then fail
  --sdc FILE            default: constraints/frw_top_MODE.sdc
  --libs "FILES"        default: the flow's Liberty files of the corner
  --budgets FILE        default: signoff/frw_slice.toml
  --out DIR             default: build/flat/CORNER, build/flat/shift_CORNER
  --summary FILE        default: build/flat/summary.txt, build/flat/clocks.txt,
                        build/flat/shift.txt
  --threads N           default: 4
  --time-limit SECONDS  default: 1800
Exit status: 0 when every target passes, 1 on a failed target, 2 on a
missing or inconsistent input, a crash or a run past the time limit.
EOF
  exit 2
}

corner=${1:-}
case "$corner" in
  ss|ff) shift ;;
  *) usage ;;
esac

slice_results=build/slice/results/asap7/frw_slice/base
top_results=build/top/results/asap7/frw_top/base
slice_netlist=$slice_results/6_final.v
top_netlist=$top_results/6_final.v
slice_spef=$slice_results/6_final.spef
top_spef=$top_results/6_final.spef
sdc=""
budgets=signoff/frw_slice.toml
libs=""
mode=func
session=timing
out=""
summary=""
threads=4
time_limit=1800
ideal=0

while [ $# -gt 0 ]; do
  case "$1" in
    --no-spef|--ideal-clocks) ;;
    *) [ $# -ge 2 ] || usage ;;
  esac
  case "$1" in
    --slice-netlist) slice_netlist=$(resolve "$2"); shift 2 ;;
    --top-netlist)   top_netlist=$(resolve "$2"); shift 2 ;;
    --slice-spef)    slice_spef=$(resolve "$2"); shift 2 ;;
    --top-spef)      top_spef=$(resolve "$2"); shift 2 ;;
    --no-spef)       slice_spef=""; top_spef=""; shift ;;
    --ideal-clocks)  ideal=1; shift ;;
    --mode)          mode=$2; shift 2 ;;
    --session)       session=$2; shift 2 ;;
    --sdc)           sdc=$(resolve "$2"); shift 2 ;;
    --budgets)       budgets=$(resolve "$2"); shift 2 ;;
    --libs)          libs=$(for file in $2; do resolve "$file"; done | tr '\n' ' '); shift 2 ;;
    --out)           out=$(resolve "$2"); shift 2 ;;
    --summary)       summary=$(resolve "$2"); shift 2 ;;
    --threads)       threads=$2; shift 2 ;;
    --time-limit)    time_limit=$2; shift 2 ;;
    *) usage ;;
  esac
done

# Every summary line starts with the mode and the corner
case "$mode:$session" in
  func:timing)
    script=scripts/flat_timing.tcl
    header="mode corner check wns_ps tns_ps failing seam_ps status_ps spine_ps release_ps config_ps budgets_ps result basis"
    checks="setup hold"
    summary=${summary:-build/flat/summary.txt}
    ;;
  shift:timing)
    script=scripts/flat_timing.tcl
    header="mode corner check wns_ps tns_ps failing enable_ps gate_ps scan_in_ps scan_out_ps chain_ps result basis"
    checks="setup hold"
    summary=${summary:-build/flat/shift.txt}
    ;;
  func:clocks)
    script=scripts/clock_levels.tcl
    header="mode corner check insertion_ps skew_ps tap_window_ps tap_buffers_ps htree_ps top_mean_ps slice_mean_ps sram_mean_ps result basis"
    checks="clocks"
    summary=${summary:-build/flat/clocks.txt}
    ;;
  *) usage ;;
esac
sdc=${sdc:-constraints/frw_top_$mode.sdc}
label=$corner
if [ "$mode" != func ]; then
  label=${mode}_$corner
fi
out=${out:-build/flat/$label}

# A line of ERROR in each column
columns=$(echo "$header" | wc -w)
stopped=$(for check in $checks; do
  echo "$mode $corner $check $(printf -- '- %.0s' $(seq $((columns - 5))))ERROR -"
done)

# --------------------------------------------------------------------------
# Summary of both corners
# --------------------------------------------------------------------------

# Each run replaces its own mode's and corner's lines. A run that stops
# early leaves ERROR lines, so that no earlier result stands in for it. The
# lock on the folder serves corners run in parallel.
record() {
  local lines=$1
  mkdir -p "$(dirname "$summary")"
  (
    flock 9
    {
      echo "$header"
      {
        if [ -f "$summary" ]; then
          grep -vE "^(mode|$mode +$corner) " "$summary" || true
        fi
        echo "$lines"
      } | tr -s " " | sort -k1,1 -k2,2r -k3,3r
    } | column -t > "$summary.new"
    mv "$summary.new" "$summary"
  ) 9< "$(dirname "$summary")"
}

stop() {
  echo "FLAT ERROR $1"
  record "$stopped"
  exit 2
}

# --------------------------------------------------------------------------
# Liberty of the corner
# --------------------------------------------------------------------------

# Both levels' lists, without the slice's own timing view, because here the
# slice is read as its netlist
if [ -z "$libs" ]; then
  FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
  variable=$(echo "$corner" | tr a-z A-Z)_LIB_FILES
  scratch=$(mktemp -d)
  for config in flow/slice/config.mk flow/top/config.mk; do
    make -s --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/$config" \
      WORK_HOME="$scratch" "print-$variable" | sed "s/^$variable: //" || true
  done > "$scratch/libs"
  libs=$(tr ' ' '\n' < "$scratch/libs" | grep -v '^$' | grep -v '/frw_slice' | sort -u | tr '\n' ' ' || true)
  rm -rf "$scratch"
  if [ -z "$libs" ]; then
    stop "the flow gave no Liberty files for $corner"
  fi
fi

# --------------------------------------------------------------------------
# Slice port budgets
# --------------------------------------------------------------------------

mkdir -p "$out"
if [ "$mode:$session" = func:timing ]; then
  python3 scripts/port_budgets.py "$budgets" > "$out/budgets.list" \
    || stop "no functional port budgets in $budgets"
fi

# --------------------------------------------------------------------------
# Session
# --------------------------------------------------------------------------

export FLAT_CORNER=$corner
export FLAT_MODE=$mode
export FLAT_OUT=$out
export FLAT_LIBS=$libs
export FLAT_SLICE_NETLIST=$slice_netlist
export FLAT_TOP_NETLIST=$top_netlist
export FLAT_SLICE_SPEF=$slice_spef
export FLAT_TOP_SPEF=$top_spef
export FLAT_SDC=$sdc
export FLAT_IDEAL_CLOCKS=$ideal
export FLAT_BUDGETS=$out/budgets.list

# The log keeps the tool's warnings, the console gets the figures
log=$out/${session}_$corner.log
status=0
timeout "$time_limit" sta -no_init -no_splash -threads "$threads" -exit "$script" \
  > "$log" 2>&1 || status=$?
grep -E '^(FLAT|TARGET|SUMMARY) ' "$log" | grep -v '^FLAT ERROR' | sed "s/^SUMMARY /SUMMARY $mode /" || true

# A Tcl error also ends sta with status 1, so only the verdict line counts
if grep -q '^FLAT ERROR' "$log"; then
  stop "$(grep -m 1 '^FLAT ERROR' "$log" | cut -d' ' -f3-)"
elif [ "$status" -eq 124 ]; then
  stop "sta ran past $time_limit s; see $log"
elif [ "$status" -gt 1 ] || ! grep -qE "^FLAT $label (PASS|FAIL)" "$log"; then
  tail -n 5 "$log"
  stop "sta stopped with status $status and no verdict; see $log"
fi

# One summary line for each check, each with a field for every column
lines=$(grep '^SUMMARY ' "$log" | cut -d' ' -f2- | sed "s/^/$mode /")
found=$(echo "$lines" | awk -v columns="$columns" -v corner="$corner" \
  'NF == columns && $2 == corner { print $3 }' | sort | tr '\n' ' ')
expected=$(echo $checks | tr ' ' '\n' | sort | tr '\n' ' ')
if [ "$found" != "$expected" ]; then
  stop "the summary lines of $log are not one for each of: $checks"
fi
record "$lines"
exit "$status"
