#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# rejects.sh : each own check run on its bad input must fail
# -----------------------------------------------------------------------------
set -u

make_cmd=${MAKE:-make}
threads=${THREADS:-4}
cases=tests/cases/signoff
out=build/checks/rejects
road="openroad -exit -no_init -threads $threads"

mkdir -p "$out"
rows=()
failed=0

# Runs one check on a bad input: name, then the command with its settings.
# The check must exit with an error and name a miss.
reject() {
  local name=$1
  shift
  local log=$out/$name.log
  echo "=== $name"
  env "$@" >"$log" 2>&1
  local status=$?
  local first
  first=$(grep -m1 -E '^MISS ' "$log" | sed -E 's/^MISS +//' | cut -c1-90)
  if [[ $status -ne 0 && -n $first ]]; then
    rows+=("$(printf '%-14s %-8s %s' "$name" rejected "$first")")
  else
    rows+=("$(printf '%-14s %-8s %s' "$name" PASSED "exit $status, see $log")")
    failed=1
  fi
}

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------
reject utilization \
  CHECK_LEVEL=swz_part PART_PLACED=tests/cases/floorplan/swz_part_bad.def \
  $road scripts/signoff/utilization.tcl

reject pins_order \
  CHECK_LEVEL=swz_part PART_LAYOUT=tests/cases/floorplan/swz_part_bad.def \
  $road scripts/signoff/pins_order.tcl

reject slvt_share \
  PART_NETLIST=$cases/slvt_over/swz_part.v TOP_NETLIST=$cases/slvt_over/lomond_swz.v \
  tclsh scripts/signoff/slvt_share.tcl

reject idle_power \
  PEAK_DIR=$cases/idle_over/peak IDLE_DIR=$cases/idle_over/idle IDLE_RUN=0 \
  tclsh scripts/signoff/idle_power.tcl

reject ir_margin \
  SIGNOFF_DIR=$cases/ir_over \
  tclsh scripts/signoff/ir_margin.tcl

reject mode_sdc \
  FLOW_DIR=flow LEVEL=swz_part LEVEL_DIR=build/swz_part MODE=func CHECK=1 \
  SDC=$cases/mode_sdc_source/swz_part_func.sdc \
  $road flow/common/mode_sdc.tcl

# The top's run adds the partition's drops, so they are taken from the
# check's own run where it has one.
mkdir -p "$out/ir_spec"
cp -f build/checks/ir_spec/swz_part.txt "$out/ir_spec/" 2>/dev/null
reject ir_spec \
  CHECK_LEVEL=lomond_swz BUMP_MAP=$cases/ir_spec_two_bumps/bumps.csv CHECK_OUT=$out/ir_spec \
  $road scripts/signoff/ir_spec.tcl

reject bumps \
  BUMP_CONFIG=$cases/bumps_swapped/lomond_swz.toml \
  $road scripts/signoff/bumps.tcl

reject flat_timing \
  FLAT_EXTRA_SDC=$cases/flat_timing/late_clock.sdc FLAT_OUT=$out/flat_timing THREADS=$threads \
  tclsh scripts/signoff/flat_timing.tcl

reject clockslew \
  "$make_cmd" --no-print-directory clockslew LEVEL=swz_part THREADS=$threads \
  CLOCK_SLEW_MODES=$cases/clock_slew_tight/swz_part_func.sdc

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
echo
printf '%-14s %-8s %s\n' check result "first miss"
printf '%s\n' "${rows[@]}"
if [[ $failed -ne 0 ]]; then
  echo "REJECTS FAIL: a check passed its bad input"
  exit 1
fi
echo "REJECTS PASS: every check failed on its bad input"
