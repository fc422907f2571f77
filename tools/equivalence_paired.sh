#!/usr/bin/env bash
# Equivalence of two netlists register by register
#
# tools/equivalence_paired.sh SYNTH_DIR GOLDEN_NETLIST CANDIDATE_NETLIST WORK_DIR
#
# The golden is a synthesized netlist that tools/equivalence.sh has proved
# equal to its RTL; the candidate is a layout netlist built from another
# synthesis run and changed by a patch (the next stepping's ECO layout). Each
# register of one must have a register of the same name in the other, with
# equal functions at all its pins, clock included, so a flop hung on a gated
# clock leaf fails. Registers may hold the complement (the scan flops have
# only QN). scan_en is held low, and the scan outputs are compared on neither
# side. SYNTH_DIR gives the libraries (inputs.txt).
set -euo pipefail

synth_dir=$(realpath "$1")
golden=$(realpath "$2")
candidate=$(realpath "$3")
work=$(realpath -m "$4")
budget=${EQUIVALENCE_BUDGET_S:-1800}
threads=${EQUIVALENCE_THREADS:-4}

echo "equivalence: preparing $work"
rm -rf "$work"
mkdir -p "$work/in"

top=$(awk '$1 == "top" {print $2}' "$synth_dir/inputs.txt")
mapfile -t libraries < <(awk '$1 == "library" {print $2}' "$synth_dir/inputs.txt")
# The layout may hold flops that repair moved to another flavour
for library in "${libraries[@]}"; do
  case "$library" in
    *_SEQ_LVT_*)
      for flavour in SLVT RVT; do
        libraries+=("${library/_SEQ_LVT_/_SEQ_${flavour}_}")
      done
      ;;
  esac
done

# Both netlists without the scan outputs, which only the layout drives
strip_scan_out() {
  python3 - "$1" "$2" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"(\bmodule\s+\w+\s*\([^;]*?),\s*scan_out\b", r"\1", text, count=1, flags=re.S)
text = re.sub(r"(\bmodule\s+\w+\s*\()\s*scan_out\s*,", r"\1", text, count=1, flags=re.S)
text, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", text, count=1)
if count != 1:
    sys.exit(f"equivalence: no scan_out output in {sys.argv[1]}")
open(sys.argv[2], "w").write(text)
PY
}
strip_scan_out "$golden" "$work/in/golden.v"
strip_scan_out "$candidate" "$work/in/candidate.v"

{
  echo "input_paths: ['in/golden.v', 'in/candidate.v']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  printf "liberty_files: ["
  printf "'%s', " "${libraries[@]}" | sed 's/, $//'
  echo "]"
  echo "registers: paired"
  echo "polarity: either"
  echo "controls: plain"
  echo "coarse_cells: false"
  echo "clock: ['core_clk', 'hclk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']"
  echo "budget_wall_s: $budget"
  echo "threads: $threads"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# Only exit 0 is a proof
echo "equivalence: checking $candidate against $golden, register by register"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -n 5 run.log | cut -c1-2000
if [ "$status" -ne 0 ]; then
  echo "equivalence: FAIL (exit $status), see $work/run.log"
  exit 1
fi
echo "equivalence: PASS"
