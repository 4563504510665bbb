#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=${OUT:-build/checks/bad_cases}
THREADS=${THREADS:-2}
mkdir -p "$OUT"
failures=0

# Each script must fail its bad input with the stated exit code and a line that names the fault.
expect() {
  local name=$1 code=$2 pattern=$3
  shift 3
  local log=$OUT/$name.log status=0
  "$@" >"$log" 2>&1 || status=$?
  if [[ $status == "$code" ]] && grep -q -- "$pattern" "$log"; then
    echo "bad case $name: failed as it must (exit $status): $(grep -m 1 -- "$pattern" "$log")"
  else
    echo "bad case $name: exit $status, expected $code with '$pattern' (see $log)"
    failures=$((failures + 1))
  fi
}

prepare() {
  local name=$1
  shift
  "$@" >"$OUT/$name.log" 2>&1 || { echo "bad case $name: its input could not be made (see $OUT/$name.log)"; exit 2; }
}

# FOUR-STATE RESET
expect fourstate 1 "^UNKNOWN cp_req_ready" \
  env OUT="$OUT"/fourstate scripts/sim_fourstate.sh tests/cases/bad_fourstate_rst_sync.sv

# CELL SHARES
mkdir -p "$OUT"/cell_shares
prepare cell_shares_make openroad -python -exit -threads "$THREADS" tests/cases/bad_cell_shares.py "$OUT"/cell_shares
expect cell_shares 1 "FAIL SLVT" \
  openroad -python -exit -threads "$THREADS" scripts/cell_shares.py "$OUT"/cell_shares/bad_cell_shares.odb
if ! grep -q "FAIL hold buffers" "$OUT"/cell_shares.log; then
  echo "bad case cell_shares: the hold-buffer share was not failed"
  failures=$((failures + 1))
fi
expect cell_shares_empty 2 "holds no standard cells" \
  openroad -python -exit -threads "$THREADS" scripts/cell_shares.py "$OUT"/cell_shares/bad_cell_shares_empty.odb

# CLOCK TREE
prepare clock_tree_make env OUT_DIR="$OUT"/clock openroad -no_init -exit -threads "$THREADS" tests/cases/bad_clock_tree.tcl
expect clock_tree 1 "FAIL tap spread" \
  env CLOCK_DB="$OUT"/clock/bad_clock_tree.odb SDC="$OUT"/clock/bad_clock_tree.sdc \
  LANE_LIBS="$OUT"/clock/bad_vpu_lane.lib LANE_LATENCY="$OUT"/clock/bad_lane_latency.txt \
  openroad -no_init -exit -threads "$THREADS" scripts/clock_tree_report.tcl

# FLAT TIMING
prepare flat_make tclsh tests/cases/bad_flat_sta.tcl "$OUT"/flat
expect flat_sta 1 "FAIL negative slack: .*hold_spine_to_lane_fast" \
  env CORNER=fast TOP_NETLIST="$OUT"/flat/bad_flat_top.v LANE_NETLIST="$OUT"/flat/bad_flat_lane.v \
  TOP_SPEF="$OUT"/flat/bad_flat_top.spef LANE_SPEF="$OUT"/flat/bad_flat_lane.spef SDC="$OUT"/flat/bad_flat.sdc \
  sta -no_init -exit -threads "$THREADS" scripts/flat_sta.tcl

# The same top with the wire of a loaded net left out of its SPEF
awk '$1 == "*D_NET" && $2 == "din" {skip = 1} skip && /^\*END/{skip = 0; next} !skip' "$OUT"/flat/bad_flat_top.spef \
  > "$OUT"/flat/bad_flat_top_cut.spef
expect flat_sta_unannotated 2 "ERROR 1 loaded drivers without parasitics" \
  env CORNER=fast TOP_NETLIST="$OUT"/flat/bad_flat_top.v LANE_NETLIST="$OUT"/flat/bad_flat_lane.v \
  TOP_SPEF="$OUT"/flat/bad_flat_top_cut.spef LANE_SPEF="$OUT"/flat/bad_flat_lane.spef SDC="$OUT"/flat/bad_flat.sdc \
  sta -no_init -exit -threads "$THREADS" scripts/flat_sta.tcl

# SCAN SHIFT
expect scan_shift 1 "^MISMATCH chain 1" \
  env OUT="$OUT"/scan scripts/scan_shift_sim.sh vpu_lane tests/cases/bad_scan_chain.v
if grep -q "^MISMATCH chain 0" "$OUT"/scan_shift.log; then
  echo "bad case scan_shift: the sound chain 0 failed too"
  failures=$((failures + 1))
fi

# PORT BUDGET TABLE
expect port_budgets 1 "line 11: cannot parse" \
  python3 flow/handoff_budgets.py "$OUT"/bad_budgets.rst tests/cases/bad_budgets_vpu_lane_func.sdc

# SHIFT-MODE HOLD EXCERPT
expect hold_from_ports 1 "line 2: slack 'nan-ish' is not a number" \
  python3 scripts/hold_from_ports.py tests/cases/bad_hold_from_ports shift rst_n

# WHOLE-DIE DRC
mkdir -p "$OUT"/drc
prepare drc_make klayout -b -r tests/cases/bad_drc_gds.py -rd out="$OUT"/drc/bad.gds
expect drc_full 1 "FAIL drc_full: 2 markers in 1 judged rules: M5.W.3" \
  python3 scripts/drc_full.py "$OUT"/drc/bad.gds "$OUT"/drc/out

if (( failures > 0 )); then
  echo "check_bad_cases: FAIL $failures bad cases not caught"
  exit 1
fi
echo "check_bad_cases: PASS every script failed its bad input"
