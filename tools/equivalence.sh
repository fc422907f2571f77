#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
#
# tools/equivalence.sh SYNTH_DIR NETLIST WORK_DIR [scan]
#
# SYNTH_DIR holds inputs.txt and the stages of the synthesis run. With "scan",
# the netlist carries stitched chains: scan_en is held low and the scan outputs
# are compared on neither side.
set -euo pipefail

synth_dir=$(realpath "$1")
netlist=$(realpath "$2")
work=$(realpath -m "$3")
scan=${4:-}
budget=${EQUIVALENCE_BUDGET_S:-3600}
threads=${EQUIVALENCE_THREADS:-4}

# Start from an empty folder, inputs one level below it
echo "equivalence: preparing $work"
rm -rf "$work"
mkdir -p "$work/in"

top=$(awk '$1 == "top" {print $2}' "$synth_dir/inputs.txt")
mapfile -t libraries < <(awk '$1 == "library" {print $2}' "$synth_dir/inputs.txt")
mapfile -t sources < <(awk '$1 == "source" {print $2}' "$synth_dir/inputs.txt")
mapfile -t parameters < <(awk '$1 == "parameter" {print "-G"; print $2}' "$synth_dir/inputs.txt")

# A placed netlist may hold flops that repair moved to another flavour
if [ "$scan" = scan ]; then
  for library in "${libraries[@]}"; do
    case "$library" in
      *_SEQ_LVT_*)
        for flavour in SLVT RVT; do
          libraries+=("${library/_SEQ_LVT_/_SEQ_${flavour}_}")
        done
        ;;
    esac
  done
fi

reference_options=()
for library in "${libraries[@]}"; do
  reference_options+=(--lib "$library")
done
if [ "$scan" = scan ]; then
  reference_options+=(--remove-port scan_out)
fi

# Write the reference from the RTL
echo "equivalence: writing the reference of $top"
gatesyn ref --top "$top" "${reference_options[@]}" "${parameters[@]}" \
  --findings "$work/in/reference.findings" -o "$work/in/reference.v" "${sources[@]}" \
  > "$work/reference.log" 2>&1

# Copy the netlist, without the scan outputs where they were stitched
if [ "$scan" = scan ]; then
  python3 - "$netlist" "$work/in/netlist.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
# Turn the scan output port into an inner wire of the top
text = re.sub(r"(\bmodule\s+\w+\s*\([^;]*?),\s*scan_out\b", r"\1", text, count=1, flags=re.S)
text = re.sub(r"(\bmodule\s+\w+\s*\()\s*scan_out\s*,", r"\1", text, count=1, flags=re.S)
text, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", text, count=1)
if count != 1:
    sys.exit("equivalence: no scan_out output in the netlist")
open(sys.argv[2], "w").write(text)
PY
else
  cp "$netlist" "$work/in/netlist.v"
fi
cp -r "$synth_dir/stages" "$work/in/stages"

# Let an x of the reference match anything where the findings name one
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/reference.findings"; then
  golden_x=dont_care
fi

# Write the job
{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  printf "liberty_files: ["
  printf "'%s', " "${libraries[@]}" | sed 's/, $//'
  echo "]"
  echo "mode: replace"
  echo "reset: {core_rst_n: 0, hresetn: 0}"
  echo "reset_cycles: 4"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: ['core_clk', 'hclk']"
  echo "control_rule: off"
  if [ "$scan" = scan ]; then
    echo "constants: {scan_en: 0}"
    echo "ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']"
  fi
  echo "hints: ['in/stages']"
  echo "budget_wall_s: $budget"
  echo "threads: $threads"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# Run it; only exit 0 is a proof
echo "equivalence: checking $netlist"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -n 5 run.log
if [ "$status" -ne 0 ]; then
  echo "equivalence: FAIL (exit $status), see $work/run.log"
  exit 1
fi
echo "equivalence: PASS"
