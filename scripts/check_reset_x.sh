#!/bin/sh
# Four-state reset check of giraffine_dms: fails when a control output is unknown after both resets.
# FUNC_SDC and SHIFT_SDC are the build's constraints, which give the clock periods. RTL_DIR runs it on
# another copy of the RTL, and LANES (two unless set) paces the frame for a build of one lane; the
# simulator is reached through tools/sim_four_state.sh.
set -eu
cd "$(dirname "$0")/.."

rtl_dir=${RTL_DIR:-rtl}
out_dir=${OUT_DIR:-build/check_reset_x}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
export CELL_MODELS="$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
mkdir -p "$out_dir"

# Files in the order of design.json, then the SRAM models and the check bench
list=$out_dir/files.f
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' \
  | sed "s#^rtl/#$rtl_dir/#" > "$list"
printf '%s\n' tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v scripts/check_reset_x.sv >> "$list"

# Clock periods in ns
if ! pix_period=$(python3 scripts/clock_period.py --ns --clock clk_pix "${FUNC_SDC:-}") ||
   ! cfg_period=$(python3 scripts/clock_period.py --ns --clock clk_cfg "${FUNC_SDC:-}") ||
   ! shift_period=$(python3 scripts/clock_period.py --ns --clock clk_pix "${SHIFT_SDC:-}"); then
  echo "RESET X FAIL: no clock periods from FUNC_SDC (${FUNC_SDC:-unset}) and SHIFT_SDC (${SHIFT_SDC:-unset})"
  exit 1
fi

log=$out_dir/check_reset_x.log
status=0
tools/sim_four_state.sh check_reset_x "$list" +pix_period_ns="$pix_period" +cfg_period_ns="$cfg_period" \
  +shift_period_ns="$shift_period" +lanes="${LANES:-2}" > "$log" 2>&1 || status=$?

verdict=$(grep -E '^RESET X (PASS|FAIL)' "$log" | tail -1 || true)
if [ "$status" -ne 0 ] || [ "$verdict" != "RESET X PASS" ]; then
  grep -E '^fault at' "$log" | head -5 || true
  echo "${verdict:-RESET X FAIL: no verdict (exit $status)}; see $log"
  exit 1
fi
echo "$verdict"
