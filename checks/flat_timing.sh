#!/usr/bin/env bash
# Flat timing across the hierarchy
set -uo pipefail

out=${FLAT_OUT:-build/checks/flat_timing}
modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-SS TT FF}
limit=${FLAT_TIMEOUT:-1800}
export FLAT_TOP_NETLIST=${FLAT_TOP_NETLIST:-build/ctb_top/6_final.v}
export FLAT_TOP_SPEF=${FLAT_TOP_SPEF:-build/ctb_top/6_final.spef}
export FLAT_PORT_NETLIST=${FLAT_PORT_NETLIST:-build/ctb_port/6_final.v}
export FLAT_PORT_SPEFS=${FLAT_PORT_SPEFS:-build/ctb_port/6_final.spef}
export FLAT_ESTIMATED=0
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$out"

verdict() {
  echo "flat timing: $1"
  exit $([ "$1" = PASS ] && echo 0 || echo 1)
}

for tool in sta openroad; do
  command -v $tool >/dev/null 2>&1 || { echo "flat timing: $tool is not installed"; verdict FAIL; }
done

# Write the top's netlist and placement parasitics from a database, in development only
# A run on these never passes, because the top's parasitics are then estimated and not extracted.
if [ -n "${FLAT_ESTIMATE_DB:-}" ]; then
  echo "flat timing: estimating the top's parasitics from $FLAT_ESTIMATE_DB (development only, the verdict will be FAIL)"
  FLAT_OUT=$out timeout "$limit" openroad -exit -no_init -threads 2 checks/flat_estimate.tcl > "$out/estimate.log" 2>&1
  status=$?
  if [ $status -ne 0 ] || [ ! -s "$out/ctb_top_estimated.spef" ]; then
    tail -n 5 "$out/estimate.log"
    echo "flat timing: the estimate stopped (status $status), see $out/estimate.log"
    verdict FAIL
  fi
  export FLAT_TOP_NETLIST=$out/ctb_top_estimated.v FLAT_TOP_SPEF=$out/ctb_top_estimated.spef FLAT_ESTIMATED=1
fi

# Time each mode at each corner, one corner per session
# A session that stops without a verdict of its own (a Tcl error, a crash or the time limit) fails here.
failed=0
for mode in $modes; do
  for corner in $corners; do
    log=$out/flat_timing_${mode}_$corner.log
    echo "flat timing: mode $mode, corner $corner, log $log"
    FLAT_MODE=$mode FLAT_CORNER=$corner timeout "$limit" sta -threads 2 -no_init -no_splash -exit checks/flat_timing.tcl 2>&1 |
      grep --line-buffered -v -E '^Warning 198: .* module (TAPCELL|FILLER|DECAP)' | tee "$log" |
      grep --line-buffered -E "^flat timing $mode $corner: "
    status=${PIPESTATUS[0]}
    last=$(tail -n 1 "$log")
    if [ $status -eq 0 ] && [ "$last" = "flat timing $mode $corner: PASS" ]; then
      continue
    fi
    failed=1
    if [[ $last != *": FAIL" ]]; then
      [ $status -eq 124 ] && echo "flat timing $mode $corner: no verdict within $limit s"
      [ $status -ne 124 ] && echo "flat timing $mode $corner: the session stopped without a verdict (status $status), see $log"
    fi
  done
done

# Give the verdict
if [ $failed -ne 0 ]; then
  verdict FAIL
fi
verdict PASS
