#!/usr/bin/env bash
# Deliberate fault for the flat timing check
set -euo pipefail

# Write a partition SPEF whose names match no netlist, as one from an earlier netlist would
spef=${FLAT_PORT_SPEF:-build/ctb_port/6_final.spef}
out=build/checks_fault/flat_timing
mkdir -p "$out"
sed -E '/^\*NAME_MAP/,/^\*PORTS/ s/^(\*[0-9]+ )/\1stale_/' "$spef" > "$out/ctb_port_stale.spef"
echo "wrote $out/ctb_port_stale.spef from $spef with every mapped name renamed"
