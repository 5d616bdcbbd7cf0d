#!/usr/bin/env bash
# Prove mutant 94 equivalent to alu_tile in the control clock domain
# Usage: formal/mutant_proof.sh BUILD_FOLDER RESET_CYCLES TIMEOUT_SECONDS
set -euo pipefail

build=$1
reset_cycles=$2
timeout_seconds=$3

# Check the tools
for tool in python3 yosys sby yices-smt2 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "mutant-proof: FAIL, $tool is not installed"
    exit 1
  fi
done

mkdir -p "$build"
start=$(date +%s)

# Generate the mutant from the RTL
python3 formal/make_mutant.py rtl/alu_tile.sv "$build/alu_tile_mutant.sv"

# Read the RTL without the blocks that the stand-ins replace
rtl=$(python3 -c "
import json
replaced = {'slice', 'alu_link', 'lane_input', 'lane_output', 'config_port', 'program_memory', 'ring_node'}
files = json.load(open('design.json'))['files']
print(' '.join(f for f in files if f.split('/')[-1][:-3] not in replaced))
")

echo "mutant-proof: flattening the miter with a core reset of $reset_cycles cycles"
yosys -q -l "$build/control_miter.log" -p "
  read_slang $rtl $build/alu_tile_mutant.sv formal/stubs.sv formal/control_stubs.sv formal/control_miter.sv --top control_miter -G RESET_CYCLES=$reset_cycles;
  hierarchy -top control_miter;
  proc;
  flatten;
  dffunmap;
  write_rtlil $build/control_miter_flat.il" > /dev/null

# Move gated registers to enables and share the stand-ins' outputs
# The 91 outputs are those of the five slices, the link, both lanes each way,
# the configuration port, the program memory and the ring node.
python3 formal/prepare_miter.py "$build/control_miter_flat.il" "$build/control_miter.il" --top control_miter \
  --shared '^\\mutant\.(g_slice\[\d\]\.u_slice|u_link|u_lane_input_\d|u_lane_output_\d|u_config|u_program|u_ring)\.\w+$' \
  --count 91

# Run the proof
cp formal/control_miter.sby "$build/control_miter.sby"
echo "mutant-proof: k-induction, time limit ${timeout_seconds} s"
status=0
(cd "$build" && timeout "$timeout_seconds" sby -f control_miter.sby > control_miter_sby.log 2>&1) || status=$?
grep -E "summary|DONE" "$build/control_miter_sby.log" || true
elapsed=$(( $(date +%s) - start ))

if [ "$status" -eq 124 ]; then
  echo "mutant-proof: FAIL, time-out after ${timeout_seconds} s"
  exit 1
fi
if [ "$status" -ne 0 ] || ! grep -q "successful proof by k-induction" "$build/control_miter_sby.log"; then
  echo "mutant-proof: FAIL after ${elapsed} s, see $build/control_miter/"
  exit 1
fi
echo "mutant-proof: PASS in ${elapsed} s"
