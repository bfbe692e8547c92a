#!/bin/bash
# Proves a netlist equal to the RTL: equiv.sh synth|layout NETLIST FOLDER STAGES THREADS
set -euo pipefail

if [ $# -ne 5 ]; then
  echo "usage: $0 synth|layout NETLIST FOLDER STAGES THREADS" >&2
  exit 1
fi
kind=$1
netlist=$2
folder=$3
stages=$4
threads=$5
synth=${SYNTH:-gatesyn}
equiv=${EQUIV:-eqcheck}
top=giraffine_dms

case $kind in
  synth|layout) ;;
  *) echo "equiv: unknown kind '$kind'" >&2; exit 1 ;;
esac
if [ -z "$netlist" ] || [ ! -f "$netlist" ]; then
  echo "equiv: no $kind netlist to check ('$netlist')" >&2
  exit 1
fi
if [ ! -d "$stages" ]; then
  echo "equiv: no synthesis stages in '$stages'; run synthesis first" >&2
  exit 1
fi

# Working folder
# The checker refuses paths through a symbolic link (build/ is one) and inputs in its own
# folder, so it runs in the resolved folder with every input in in/ below it.
netlist=$(realpath -e "$netlist")
stages=$(realpath -e "$stages")
mkdir -p "$folder"
folder=$(realpath -e "$folder")
rm -rf "$folder/in"
rm -f "$folder/job.yaml" "$folder/eqcheck.log" "$folder/eqcheck.out" "$folder/report.json" "$folder/time.txt"
mkdir "$folder/in"
cd "$(dirname "$0")/.."

# Libraries, as in synthesis
library_folder=${FLOW_HOME:?}/platforms/asap7/lib/NLDM
libraries=()
for flavour in LVT RVT SLVT; do
  libraries+=(
    "$library_folder/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz"
    "$library_folder/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz"
    "$library_folder/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz"
    "$library_folder/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz"
    "$library_folder/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib"
  )
done
libraries+=("$library_folder/fakeram_256x64.lib" "$library_folder/fakeram_256x128.lib")
library_options=()
for index in "${!libraries[@]}"; do
  libraries[$index]=$(realpath -e "${libraries[$index]}")
  library_options+=(--lib "${libraries[$index]}")
done

# Reference and netlist copy
# The layout stitches the scan chains onto scan_out, which the RTL ties low. That port is taken
# off both sides, and scan_en is held low in the job below.
reference_options=()
if [ "$kind" = layout ]; then
  reference_options=(--remove-port scan_out)
fi
TMPDIR=/tmp "$synth" ref --top $top --threads "$threads" "${library_options[@]}" "${reference_options[@]}" \
  --findings "$folder/in/ref.findings" -o "$folder/in/ref.v" rtl/*.v > "$folder/ref.log" 2>&1 \
  || { tail -20 "$folder/ref.log"; exit 1; }

if [ "$kind" = layout ]; then
  sed -z -E \
    -e 's/,\s*scan_out\s*\)\s*;/);/' \
    -e 's/\(\s*scan_out\s*,/(/' \
    -e 's/,\s*scan_out\s*,/,/' \
    -e 's/\n(\s*)output(\s*\[[0-9:]+\])?\s*scan_out\s*;/\n\1wire\2 scan_out;/' \
    "$netlist" > "$folder/in/net.v"
  if ! grep -qE '^\s*wire(\s*\[[0-9:]+\])?\s*scan_out;' "$folder/in/net.v"; then
    echo "equiv: could not take scan_out off $netlist" >&2
    exit 1
  fi
else
  cp "$netlist" "$folder/in/net.v"
fi
cp -r "$stages" "$folder/in/stages"

# Job
# The two clocks are asynchronous, so the pulse and crossing rule is off. The crossings are
# checked by sign-off instead.
constants=""
if [ "$kind" = layout ]; then
  constants="constants: {scan_en: 0}"
fi
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files:"
  for library in "${libraries[@]}"; do
    echo "  - '$library'"
  done
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk_pix', 'clk_cfg']"
  echo "control_rule: off"
  if [ -n "$constants" ]; then
    echo "$constants"
  fi
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: 600"
  echo "budget_rss_gb: 8"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$folder/job.yaml"

# Proof
# Only exit 0 is a proof. Exit 2 (no answer, or a budget spent) can hide a real difference.
cd "$folder"
echo "$kind netlist: $netlist"
status=0
/usr/bin/time -f "time: %e s, %M KB" -o time.txt "$equiv" --config job.yaml > eqcheck.out 2>&1 || status=$?
if grep -q "Verdict:" eqcheck.out; then
  grep -h "Verdict:" eqcheck.out | sed 's/^.*\] //'
else
  tail -20 eqcheck.out
fi
cat time.txt
if [ $status -ne 0 ]; then
  echo "equiv: $kind netlist not proved equal to the RTL (exit $status), see $folder" >&2
fi
exit $status
