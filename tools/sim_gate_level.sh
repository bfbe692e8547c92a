#!/bin/sh
# Zero-delay gate-level simulation in poppy, with the timing checks of the cell models off.
# Usage: tools/sim_gate_level.sh TOP FILE_LIST
# Exits non-zero when the run ends on $error, a failed assertion or a build error.
set -eu
top=$1
list=$2
exec poppy sim -f "$list" -nospecify --timescale 1ns/1ps --top "$top" --threads "${THREADS:-4}"
