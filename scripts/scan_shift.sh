#!/usr/bin/env bash
# Scan shift simulation
#
# Usage: scripts/scan_shift.sh NETLIST SCAN_FILE WORK_DIR
# SCAN_SIMULATOR is a four-state simulator command that takes the sources and
# --top and runs at once (make passes the one of tools/flow.mk). Verilator is
# not used. With the kit's flop and latch primitives it failed every chain of a
# netlist that passes here stage by stage, most likely by a race at the clock
# gates.
# Prints one line per chain and "scan_shift: N passed, M failed", and exits 1
# unless every chain passed.

set -euo pipefail

netlist=${1:?netlist}
scan_file=${2:?scan file}
work=${3:?work folder}
models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
root=$(cd "$(dirname "$0")/.." && pwd)

if [ -z "${SCAN_SIMULATOR:-}" ]; then
  echo "scan_shift: SCAN_SIMULATOR is not set, so nothing was simulated"
  echo "scan_shift: 0 passed, 16 failed"
  exit 1
fi

for input in "$netlist" "$scan_file"; do
  if [ ! -s "$input" ]; then
    echo "scan_shift: $input is missing"
    echo "scan_shift: 0 passed, 16 failed"
    exit 1
  fi
done

# Write the cell wrappers, port list and chain taps
mkdir -p "$work"
rm -f "$work/run.log"
echo "scan_shift: reading $netlist and $scan_file"
python3 "$root/scripts/scan_shift_setup.py" "$netlist" "$scan_file" "$models" "$work"
sources=("$models"/asap7sc7p5t_*_RVT_*.v "$models/empty.v" "$work/cells.v"
         "$root"/rtl/macros/*.sv "$netlist" "$root/tests/scan/scan_shift_tb.sv")

# Shift from an unknown start state
echo "scan_shift: shifting in the four-state simulator"
$SCAN_SIMULATOR +incdir+"$work" "${sources[@]}" --top scan_shift_tb > "$work/run.log" 2>&1 || true
grep '^scan_shift:' "$work/run.log" || true

# Pass only on the closing line with every chain passed
summary=$(grep -E '^scan_shift: [0-9]+ passed, [0-9]+ failed$' "$work/run.log" || true)
if [ -z "$summary" ]; then
  tail -n 20 "$work/run.log"
  echo "scan_shift: the simulation ended without a result"
  exit 1
fi
[ "$summary" = "scan_shift: 16 passed, 0 failed" ]
