#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

jobs=4
out=build/checks/flat_timing
while [ $# -gt 0 ]; do
  case $1 in
    -j) jobs=$2; shift 2 ;;
    -o) out=$2; shift 2 ;;
    *) break ;;
  esac
done
# CORNER in a SPEF path stands for SS or FF, so each corner reads its own extraction.
if [ $# -ne 4 ]; then
  echo "FAIL flat_timing: arguments are [-j N] [-o DIR] TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF"
  exit 1
fi
top_netlist=$1
tile_netlist=$2
top_spef=$3
tile_spef=$4

modes="func shift capture mbist"
corners="SS FF"

# VIEWS
missing=0
for file in "$top_netlist" "$tile_netlist"; do
  [ -f "$file" ] || { echo "FAIL flat_timing: $file is missing (no final view yet)"; missing=1; }
done
for corner in $corners; do
  for file in "${top_spef//CORNER/$corner}" "${tile_spef//CORNER/$corner}"; do
    [ -f "$file" ] || { echo "FAIL flat_timing: $file is missing (no final view yet)"; missing=1; }
  done
done
[ "$missing" -eq 0 ] || exit 1

# SESSIONS
# One sta session for each mode and corner, at most $jobs at a time
session() {
  local mode=$1
  local corner=$2
  MODE=$mode CORNER=$corner TOP_NETLIST=$top_netlist TILE_NETLIST=$tile_netlist \
    TOP_SPEF=${top_spef//CORNER/$corner} TILE_SPEF=${tile_spef//CORNER/$corner} \
    STITCHED_SPEF=$out/stitched_$corner.spef REPORT=$out/${mode}_$corner.rpt \
    sta -no_init -no_splash -exit scripts/flat_timing.tcl >"$out/${mode}_$corner.log" 2>&1
}

mkdir -p "$out"
rm -f "$out"/*.rpt "$out"/*.log "$out"/*.spef

# NETS ACROSS THE TILE EDGES
# Each SPEF ends at the tile's pins, so every net that crosses a tile's edge is joined from both.
for corner in $corners; do
  if ! python3 scripts/spef_stitch.py "${top_spef//CORNER/$corner}" "${tile_spef//CORNER/$corner}" \
      "$out/stitched_$corner.spef"; then
    echo "FAIL flat_timing: the nets across the tile edges could not be joined at $corner"
    exit 1
  fi
done
running=0
for mode in $modes; do
  for corner in $corners; do
    session "$mode" "$corner" &
    running=$((running + 1))
    if [ "$running" -ge "$jobs" ]; then
      wait -n
      running=$((running - 1))
    fi
  done
done
wait

# RESULTS
failed=0
for mode in $modes; do
  for corner in $corners; do
    report=$out/${mode}_$corner.rpt
    line=$(grep -E "^(FAIL|Error|$mode $corner:)" "$out/${mode}_$corner.log" | tail -n 1)
    setup=$(awk '/^setup_slack_ps/ {print $2}' "$report" 2>/dev/null)
    hold=$(awk '/^hold_slack_ps/ {print $2}' "$report" 2>/dev/null)
    unannotated=$(awk '/^unannotated/ {print $2}' "$report" 2>/dev/null)
    if [ -z "$setup" ] || [ -z "$hold" ]; then
      echo "FAIL flat_timing: $mode $corner: no slack, see $out/${mode}_$corner.log${line:+ ($line)}"
      failed=1
      continue
    fi
    echo "$line"
    if awk -v s="$setup" -v h="$hold" 'BEGIN {exit !(s < 0 || h < 0)}'; then
      echo "FAIL flat_timing: $mode $corner: setup $setup ps, hold $hold ps"
      failed=1
    fi
    if [ "${unannotated:-0}" != 0 ]; then
      echo "FAIL flat_timing: $mode $corner: $unannotated nets without parasitics"
      failed=1
    fi
  done
done
exit $failed
