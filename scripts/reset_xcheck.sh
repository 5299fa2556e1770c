#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

# Arguments: [-o DIR] [--netlist] [FILE ...]. Without files the RTL of designs/npu_top.json is run.
# With --netlist the files are netlists, and the bench reads only ports.

out=build/checks/xcheck
probes=-DRTL_PROBES
while [ $# -gt 0 ]; do
  case $1 in
    -o) out=$2; shift 2 ;;
    --netlist) probes=; shift ;;
    *) break ;;
  esac
done

if [ $# -gt 0 ]; then
  files=("$@")
else
  read -r -a files < <(python3 -c 'import json; print(" ".join(json.load(open("designs/npu_top.json"))["files"]))')
fi
for file in "${files[@]}"; do
  [ -f "$file" ] || { echo "FAIL reset_xcheck: missing source $file"; exit 1; }
done

mkdir -p "$out"
python3 scripts/sim_models.py "$out/models" >"$out/models.log" || { cat "$out/models.log"; exit 1; }
models=("$out"/models/cells_*.v "$out"/models/fakeram*.v)

# BUILD
if ! iverilog -g2012 $probes -s npu_top_xcheck_tb -o "$out/xcheck.vvp" "${models[@]}" "${files[@]}" \
    tests/xcheck/npu_top_xcheck_tb.sv >"$out/build.log" 2>&1; then
  grep -m 20 -i error "$out/build.log"
  echo "FAIL reset_xcheck: the bench does not build, see $out/build.log"
  exit 1
fi

# RUN
vvp -n "$out/xcheck.vvp" >"$out/run.log" 2>&1
grep -E '^(FAIL|idcode|ir_capture|mbist_status|s_axis_tready_cycles|unknown_control_cycles|XCHECK)' "$out/run.log"
if ! grep -q '^XCHECK PASS$' "$out/run.log" || grep -q '^FAIL' "$out/run.log"; then
  echo "FAIL reset_xcheck: see $out/run.log"
  exit 1
fi
