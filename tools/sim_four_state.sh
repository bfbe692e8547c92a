#!/bin/sh
# Four-state simulation in poppy, every register starting unknown.
# Usage: tools/sim_four_state.sh TOP FILE_LIST [PLUSARG...]
# CELL_MODELS names the kit's Verilog for library cells that the RTL instantiates (the clock gate).
# With it, the kit's simple cells are read too, for the revision tie cells of release 4.0.
# RANDOM_START=N starts the registers of module RANDOM_MODULE (default giraffine_dms) at random
# values drawn from seed N instead.
# Exits non-zero when the run ends on $error, a failed assertion or a build error.
set -eu
top=$1
list=$2
shift 2
threads=${THREADS:-4}
options="-nospecify --timescale 1ns/1ps --threads $threads"
if [ -n "${CELL_MODELS:-}" ]; then
  ties=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  [ -f "$ties" ] || { echo "missing cell models: $ties"; exit 1; }
  options="$options -v $CELL_MODELS -v $ties"
fi
if [ -n "${RANDOM_START:-}" ]; then
  options="$options --two-state=random:$RANDOM_START --two-state-module ${RANDOM_MODULE:-giraffine_dms}"
fi
# -nospecify: the kit's cell models carry timing checks that would flag the zero-delay clocks
exec poppy sim -f "$list" $options --top "$top" "$@"
