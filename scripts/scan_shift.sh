#!/usr/bin/env bash
# Scan shift simulation
#
# Usage: scripts/scan_shift.sh NETLIST SCAN_FILE WORK_DIR
# SCAN_SIMULATOR, when set, is a four-state simulator command that takes the
# sources and --top and runs at once (make passes the one of tools/flow.mk).
# Without it the netlist is built with Verilator, which takes far longer.
# Prints one line per chain and "scan_shift: N passed, M failed", and exits 1
# unless every chain passed.

set -euo pipefail

netlist=${1:?netlist}
scan_file=${2:?scan file}
work=${3:?work folder}
threads=${SCAN_SHIFT_THREADS:-4}
models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
root=$(cd "$(dirname "$0")/.." && pwd)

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

if [ -n "${SCAN_SIMULATOR:-}" ]; then

  # Shift from an unknown start state
  echo "scan_shift: shifting in the four-state simulator"
  $SCAN_SIMULATOR +incdir+"$work" "${sources[@]}" --top scan_shift_tb > "$work/run.log" 2>&1 || true
  grep '^scan_shift:' "$work/run.log" || true

else

  # Build with Verilator and shift from a random start state
  echo "scan_shift: building the simulation in $work"
  verilator --binary --timing -j "$threads" --top-module scan_shift_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
    --x-initial unique --x-assign unique -CFLAGS -O0 \
    -Mdir "$work/obj" +incdir+"$work" "${sources[@]}" \
    > "$work/build.log" 2>&1 || { tail -n 30 "$work/build.log"; echo "scan_shift: the build failed"; exit 1; }
  echo "scan_shift: shifting"
  "$work/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+7 > "$work/run.log" 2>&1 || true
  grep '^scan_shift:' "$work/run.log" || true

fi

# Pass only on the closing line with every chain passed
summary=$(grep -E '^scan_shift: [0-9]+ passed, [0-9]+ failed$' "$work/run.log" || true)
if [ -z "$summary" ]; then
  tail -n 20 "$work/run.log"
  echo "scan_shift: the simulation ended without a result"
  exit 1
fi
[ "$summary" = "scan_shift: 16 passed, 0 failed" ]
