#!/bin/sh
# One run of the top-level testbench in poppy, in four states.
# Usage: tools/sim_bench.sh FILE_LIST TOP[,TOP...] [PLUSARG...]
# The kit's sequential and simple cell models are read for the clock gate and the revision tie cells
# that the RTL instantiates.
# +verilator+rand+reset+2 among the plusargs, which asks Verilator for a random start, starts the
# registers of module RANDOM_MODULE (default giraffine_dms) at random values drawn from +seed.
# Exits non-zero when the run ends on $error, a failed assertion or a build error.
set -eu
list=$1
tops=$2
shift 2
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
ties=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
for models in "$cells" "$ties"; do
  [ -f "$models" ] || { echo "missing cell models: $models"; exit 1; }
done

# -nospecify: the cell models carry timing checks that would flag the zero-delay clocks
options="-nospecify --timescale 1ns/1ps --threads ${THREADS:-4} -v $cells -v $ties"
for top in $(echo "$tops" | tr ',' ' '); do
  options="$options --top $top"
done

seed=1
random_start=0
for word in "$@"; do
  case $word in
    +seed=*) seed=${word#+seed=} ;;
    +verilator+rand+reset+2) random_start=1 ;;
  esac
done
if [ "$random_start" -eq 1 ]; then
  options="$options --two-state=random:$seed --two-state-module ${RANDOM_MODULE:-giraffine_dms}"
fi

exec poppy sim -f "$list" $options "$@"
