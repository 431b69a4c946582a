#!/usr/bin/env bash
# Reset unknown-value simulation

set -uo pipefail
cd "$(dirname "$0")/.."

build="${BUILD_DIR:-build/kathakali_eqt}"
work="${XCHECK_WORK:-$build/reset_xcheck}"
limit="${XCHECK_TIMEOUT:-600}"
replacements=()
listed=""
synth_stamp=""

while [ $# -gt 0 ]; do
  case "$1" in
    --work) work="$2"; shift 2 ;;
    --timeout) limit="$2"; shift 2 ;;
    --rtl) replacements+=("$2"); shift 2 ;;
    --sources) listed="$2"; shift 2 ;;
    --synth-stamp) synth_stamp="$2"; shift 2 ;;
    *) echo "usage: $0 [--work DIR] [--timeout SECONDS] [--sources 'FILE...' --synth-stamp STAMP] [--rtl FILE]..."; exit 2 ;;
  esac
done

fail() {
  echo "reset_xcheck: FAIL $*"
  exit 1
}

# Find the inputs and tools
cell_models="${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
sram_models="${PDK_ROOT:-}/sky130A/libs.ref/sky130_sram_macros/verilog"
for file in design.json tb/tb_reset_xcheck.sv "$cell_models/primitives.v" "$cell_models/sky130_fd_sc_hd.v"; do
  [ -f "$file" ] || fail "missing $file"
done
for tool in iverilog vvp timeout python3; do
  command -v "$tool" >/dev/null || fail "missing tool $tool"
done
mkdir -p "$work" || fail "cannot make $work"
rm -f "$work"/*.v "$work/reset_xcheck.vvp" "$work/simulation.log"

# Read the RTL list of the build
# make passes the files that synthesis hashed, with the stamp that the build's
# synthesis left under that hash. A missing stamp means the build's netlist
# came from other sources, which this check would then not judge.
if [ -n "$synth_stamp" ]; then
  [ -n "$listed" ] || fail "--synth-stamp needs --sources"
  [ -f "$synth_stamp" ] || fail "$build was not synthesized from these sources (no $synth_stamp)"
  echo "reset_xcheck: sources of $build's synthesis ($(basename "$synth_stamp"))"
elif [ -z "$listed" ]; then
  listed=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
    || fail "cannot read design.json"
  echo "reset_xcheck: sources from design.json, not tied to a build"
fi

# A file given with --rtl stands in for the listed file of the same name.
sources=()
for file in $listed; do
  for replacement in "${replacements[@]}"; do
    if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
      echo "reset_xcheck: $file replaced by $replacement"
      file="$replacement"
    fi
  done
  [ -f "$file" ] || fail "missing $file"
  echo "reset_xcheck: compiling $file, sha256 $(sha256sum "$file" | cut -c1-16)"
  sources+=("$file")
done
echo "reset_xcheck: ${#sources[@]} RTL files"

# Copy the SRAM models with their memory declared first
# Icarus rejects the kit's models, which read the memory before declaring it.
# The copies also print no line for each access.
srams=()
for master in $(grep -ho 'sky130_sram_[a-z0-9_]*' "${sources[@]}" | sort -u); do
  [ -f "$sram_models/$master.v" ] || fail "missing $sram_models/$master.v"
  declaration='reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];'
  sed -e "/^$declaration/d" \
      -e 's/^\( *parameter VERBOSE = \)1/\10/' \
      -e "/^ *reg  *csb0_reg;/i reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];" \
      "$sram_models/$master.v" > "$work/$master.v"
  first_use=$(grep -n 'mem\[' "$work/$master.v" | head -1 | cut -d: -f1)
  declared=$(grep -n '^reg \[DATA_WIDTH-1:0\] mem' "$work/$master.v" | head -1 | cut -d: -f1)
  if [ -z "$declared" ] || [ -z "$first_use" ] || [ "$declared" -gt "$first_use" ]; then
    fail "cannot adapt $sram_models/$master.v"
  fi
  srams+=("$work/$master.v")
  echo "reset_xcheck: $master from the kit's model"
done

# Build
echo "reset_xcheck: building with Icarus Verilog"
start=$SECONDS
timeout "$limit" iverilog -g2012 -o "$work/reset_xcheck.vvp" -s tb_reset_xcheck \
  -DFUNCTIONAL -DUNIT_DELAY=#1 \
  tb/tb_reset_xcheck.sv "$cell_models/primitives.v" "$cell_models/sky130_fd_sc_hd.v" \
  "${srams[@]}" "${sources[@]}" > "$work/build.log" 2>&1
status=$?
grep -v -i 'warning\|timescale' "$work/build.log" | head -20
[ $status -eq 124 ] && fail "build timed out after $limit s"
[ $status -eq 0 ] || fail "build failed ($work/build.log)"
echo "reset_xcheck: built in $((SECONDS - start)) s"

# Simulate
left=$((limit - (SECONDS - start)))
[ $left -gt 0 ] || fail "no time left to simulate"
timeout "$left" vvp -n "$work/reset_xcheck.vvp" 2>&1 | tee "$work/simulation.log"
status=${PIPESTATUS[0]}
[ $status -eq 124 ] && fail "simulation timed out after $limit s in all"
[ $status -eq 0 ] || fail "simulation exited with $status"
echo "reset_xcheck: done in $((SECONDS - start)) s"

if grep -q '^XCHECK FAIL' "$work/simulation.log"; then
  fail "$(grep '^XCHECK FAIL' "$work/simulation.log" | cut -d' ' -f3-)"
fi
grep -q '^XCHECK PASS' "$work/simulation.log" || fail "simulation ended without a result"
echo "reset_xcheck: PASS"
