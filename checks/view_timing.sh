#!/usr/bin/env bash
# Partition timing view against flat timing
set -uo pipefail

out=${VIEW_OUT:-build/checks/view_timing}
corners=${VIEW_CORNERS:-SS TT FF}
limit=${VIEW_TIMEOUT:-1800}
views=${VIEW_VIEWS:-build/handoff/ctb_port}
# Allow 25 ps, since a view holds one figure for each input check and one table for each output edge, taken from the worst
# path at the edges that the view bounds, where flat timing takes each path at the edge it gets
export VIEW_MARGIN=${VIEW_MARGIN:-25}
export FLAT_TOP_NETLIST=${FLAT_TOP_NETLIST:-build/handoff/ctb_top/ctb_top.v}
export FLAT_TOP_SPEF=${FLAT_TOP_SPEF:-build/handoff/ctb_top/ctb_top.spef}
export FLAT_PORT_NETLIST=${FLAT_PORT_NETLIST:-build/handoff/ctb_port/ctb_port.v}
export FLAT_PORT_SPEFS=${FLAT_PORT_SPEFS:-build/handoff/ctb_port/ctb_port.spef}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$out"

verdict() {
  echo "view timing: $1"
  exit $([ "$1" = PASS ] && echo 0 || echo 1)
}

command -v sta >/dev/null 2>&1 || { echo "view timing: sta is not installed"; verdict FAIL; }

# Run one session and keep its log
# A session that stops without a verdict of its own (a Tcl error, a crash or the time limit) fails here.
session() {
  local side=$1 corner=$2 log=$3
  VIEW_SIDE=$side VIEW_CORNER=$corner timeout "$limit" sta -threads 2 -no_init -no_splash -exit checks/view_timing.tcl 2>&1 |
    grep --line-buffered -v -E '^Warning 198: .* module (TAPCELL|FILLER|DECAP)' | tee "$log" |
    grep --line-buffered -E "^view timing $corner( $side)?: " | grep --line-buffered -v -E "^view timing $corner: path "
  local status=${PIPESTATUS[0]}
  local last=$(tail -n 1 "$log")
  if [ $status -eq 0 ] && [[ $last == "view timing $corner"*": PASS" ]]; then
    return 0
  fi
  if [[ $last != *": FAIL" ]]; then
    [ $status -eq 124 ] && echo "view timing $corner: no verdict from the $side session within $limit s"
    [ $status -ne 124 ] && echo "view timing $corner: the $side session stopped without a verdict (status $status), see $log"
  fi
  return 1
}

# Time the boundary paths flat and with the view at each corner, one corner per session
failed=0
for corner in $corners; do
  view=$views/ctb_port_$corner.lib
  early=$views/ctb_port_${corner}_early.lib
  echo "view timing $corner: view $view, early view $early, margin $VIEW_MARGIN ps"
  if [ ! -f "$view" ] || [ ! -f "$early" ]; then
    echo "view timing $corner: $view or $early is missing"
    failed=1
    continue
  fi
  export VIEW_LIBERTY=$view VIEW_EARLY_LIBERTY=$early VIEW_TABLE=$out/flat_$corner.tsv VIEW_FLAT_TABLE=$out/flat_$corner.tsv
  rm -f "$VIEW_TABLE"
  if ! session flat "$corner" "$out/flat_$corner.log"; then
    failed=1
    continue
  fi
  export VIEW_TABLE=$out/view_$corner.tsv
  session view "$corner" "$out/view_$corner.log" || failed=1
done

# Give the verdict
if [ $failed -ne 0 ]; then
  verdict FAIL
fi
verdict PASS
