#!/usr/bin/env bash
# Scan shift simulation
set -uo pipefail

block=${BLOCK:?set BLOCK to ctb_port or ctb_top}
stage=${SCAN_STAGE:-3_place}
database=${SCAN_DB:-build/$block/$stage.odb}
out=${SCAN_OUT:-build/checks/$block}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
models=build/checks/models

fail() {
  echo "scan shift: $*"
  echo "scan shift $block: FAIL"
  exit 1
}

# Check the tools and the kit models
for tool in openroad iverilog vvp timeout; do
  command -v "$tool" >/dev/null 2>&1 || fail "required tool $tool is not installed"
done
[ -d "$kit" ] || fail "kit cell models not found in $kit"
[ -f "$database" ] || fail "$database is missing"
# Allow the top's simulation an hour, since it took 1,517 s alone and ran past 1,800 s beside other jobs
case $block in
  ctb_port) expected_chains=2 limit=${SCAN_TIMEOUT:-1800} ;;
  ctb_top) expected_chains=8 limit=${SCAN_TIMEOUT:-3600} ;;
  *) fail "unknown block $block" ;;
esac
mkdir -p "$out" "$models"

# Trace the partition first when the top instantiates it
trace() {
  local name=$1 db=$2 dir=$3
  echo "scan shift: tracing the chains of $name in $db"
  BLOCK=$name SCAN_DB=$db SCAN_OUT=$dir timeout 600 \
    openroad -exit -no_init -threads 4 -log "$dir/trace.log" checks/scan_trace.tcl >/dev/null 2>&1
  local status=$?
  grep '^scan trace:' "$dir/trace.log"
  return $status
}
if [ "$block" = ctb_top ]; then
  partition_db=${PARTITION_DB:-build/ctb_port/$stage.odb}
  [ -f "$partition_db" ] || fail "$partition_db is missing"
  mkdir -p build/checks/ctb_port
  trace ctb_port "$partition_db" build/checks/ctb_port || fail "the partition's chains do not trace"
fi
trace "$block" "$database" "$out" || fail "the chains of $block do not trace"

# Check the chain count, and at the top that chains 2N and 2N+1 pass partition N
chains=$(grep -c '^chain' "$out/chains.txt")
[ "$chains" -gt 0 ] || fail "no chains"
[ "$chains" -eq "$expected_chains" ] || fail "$chains chains traced, $expected_chains expected"
plusargs=()
index=0
while read -r _ _ input _ output _ flops _ inversions _ lockups _ partitions; do
  if [ "$block" = ctb_top ]; then
    # Compare without Tcl's list braces, which the trace adds around bracketed names
    expected="u_port$((index / 2))/scan_in[$((index % 2))]"
    [ "${partitions//[\{\}]/}" = "$expected" ] ||
      fail "chain $index passes ${partitions:-no partition}, expected $expected"
  fi
  plusargs+=("+length$index=$flops" "+inversion$index=$((inversions % 2))")
  index=$((index + 1))
done < "$out/chains.txt"

# Copy the kit models with a clock-to-output delay on sequential cells
# Zero-delay flops behind clock gates and buffers would race their neighbours, so 10 ps stands in for the clock tree's hold margin.
if [ ! -f "$models/done" ]; then
  echo "scan shift: preparing cell models in $models"
  for file in "$kit"/asap7sc7p5t_*.v; do
    name=$(basename "$file" .v)
    sed -e 's/buf (QN, int_fwire_IQN)/buf #(0.01) (QN, int_fwire_IQN)/' \
        -e 's/buf (Q, int_fwire_IQ)/buf #(0.01) (Q, int_fwire_IQ)/' "$file" > "$models/${name}_R.v"
    for flavor in L SL; do
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$models/${name}_R.v" > "$models/${name}_$flavor.v"
    done
  done
  cp "$kit/empty.v" "$models/empty.v"
  touch "$models/done"
fi

# Give the physical-only cells of every threshold voltage an empty model
# The kit models only the RVT fill, decap and tap cells, and a routed level holds the other flavours too.
for flavor in L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$kit/empty.v" > "$models/empty_$flavor.v"
done

# Compile the netlist with the cell and SRAM models
sources=("$models"/*.v macros/fakeregfile_64x64.sv macros/fakeram_256x128.sv)
defines=()
if [ "$block" = ctb_top ]; then
  sources+=(build/checks/ctb_port/ctb_port.v)
  defines+=(-DSCAN_TOP)
fi
sources+=("$out/$block.v" tests/scan_shift_tb.sv)
echo "scan shift: compiling $out/$block.v with Icarus"
iverilog -g2012 "${defines[@]}" -P "scan_shift_tb.CHAINS=$chains" -s scan_shift_tb \
  -o "$out/scan_shift.vvp" "${sources[@]}" > "$out/compile.log" 2>&1
status=$?
grep -v 'sorry: ifnone with an edge-sensitive path' "$out/compile.log" | head -20
[ $status -eq 0 ] || fail "compilation failed, see $out/compile.log"

# Shift the pattern
echo "scan shift: simulating, at most $limit s"
start=$(date +%s)
timeout "$limit" vvp -n "$out/scan_shift.vvp" "${plusargs[@]}" 2>&1 | tee "$out/scan_shift.log"
status=${PIPESTATUS[0]}
echo "scan shift: simulation took $(( $(date +%s) - start )) s"
[ $status -ne 124 ] || fail "simulation timed out after $limit s"
[ $status -eq 0 ] || fail "simulation exited with status $status"
grep -q '^SCAN FAIL' "$out/scan_shift.log" && fail "a chain shifted wrongly"
[ "$(grep -v '\$finish called' "$out/scan_shift.log" | tail -n 1)" = "SCAN PASS" ] || fail "the bench gave no verdict"
echo "scan shift $block: PASS"
