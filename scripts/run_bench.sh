#!/usr/bin/env bash
# ==========================================================================
# run_bench.sh  Build the top-level testbench and run it
# ==========================================================================
#
# scripts/run_bench.sh              build, then every run
# scripts/run_bench.sh reset random  build, then the runs whose plusargs match
# scripts/run_bench.sh --build      build only
#
# Extra plusargs for every run go in BENCH_ARGS (for example +trace).
# BENCH_RTL and BENCH_BUILD replace rtl/ and build/bench, for faulted copies.
# BENCH_BANKS (3 to 6) builds a copy of the RTL with that slice default BANKS.
# BENCH_JOBS sets the build jobs (default 4).

set -euo pipefail
cd "$(dirname "$0")/.."

rtl=${BENCH_RTL:-rtl}
build=${BENCH_BUILD:-build/bench}
mkdir -p "$build/logs"

# Slice with another BANKS. frw_top takes the slice default, so the copy
# changes that default.
if [ -n "${BENCH_BANKS:-}" ]; then
  case "$BENCH_BANKS" in
    3|4|5|6) ;;
    *) echo "BENCH_BANKS must be 3 to 6, not $BENCH_BANKS"; exit 1 ;;
  esac
  rm -rf "$build/rtl"
  cp -r "$rtl" "$build/rtl"
  rtl=$build/rtl
  sed -i -E "s/^(  parameter int BANKS = )[0-9]+$/\1$BENCH_BANKS/" "$rtl/frw_slice.sv"
  defaults=$(grep -cE '^  parameter int BANKS = [0-9]+$' "$rtl/frw_slice.sv" || true)
  if [ "$defaults" != 1 ] || ! grep -qx "  parameter int BANKS = $BENCH_BANKS" "$rtl/frw_slice.sv"; then
    echo "BENCH_BANKS: frw_slice.sv has no single default BANKS to set to $BENCH_BANKS"
    exit 1
  fi
fi

# Runs, one plusargs entry each
runs=(
  "+test=workload"
  "+test=latency"
  "+test=backpressure"
  "+test=reset"
  "+test=directed_a"
  "+test=directed_b"
  "+test=directed_c"
  "+test=directed_d"
  "+test=seams"
  "+test=seam_orders"
  "+test=random +seed=1"
  "+test=random +seed=2"
)

# Build, with the seam credit probes and the slice's BANKS in the slot check,
# which the sign-off bench leaves out
verilator --binary --timing -j "${BENCH_JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  -DFRW_SEAM_PROBE -DFRW_SLICE_BANKS --top-module frw_tb -Mdir "$build/obj" -o frw_tb \
  tb/frw_tb.sv tb/frw_slot_check.sv "$rtl"/*.sv tb/models/*.sv > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  echo "bench build failed"
  exit 1
}
[ "${1:-}" = "--build" ] && exit 0

# Runs
failed=0
total=0
for run in "${runs[@]}"; do
  if [ $# -gt 0 ]; then
    wanted=0
    for pattern in "$@"; do
      [[ "$run" == *"$pattern"* ]] && wanted=1
    done
    [ $wanted -eq 1 ] || continue
  fi
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log="$build/logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/frw_tb" $run ${BENCH_ARGS:-} +period_ns=1 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -v '^- ' "$log" | grep -E '^BENCH (PASS|FAIL)$' | tail -1 || true)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    result=PASS
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  total=$((total + 1))
  printf '%-26s %-4s %6.2f s\n' "$name" "$result" "$seconds"
  grep '^FIGURE ' "$log" | grep -v 'FIGURE cycles' | sed 's/^/    /' || true
done

echo "$((total - failed)) passed, $failed failed"
[ $failed -eq 0 ]
