#!/usr/bin/env bash
# Trace comparison of the next stepping against the base RTL
#
# Runs every bench run that both design.json and eco/design.json hold, the base RTL with the
# base testbench and the patched copy in build/eco/source with its own, prints every output
# port in every core cycle, and compares the two traces. These runs never reach the buffer
# end: each run of the next stepping must report no discard. ID reads 0x50550001 in the base
# and 0x50550002 in the next stepping, so those two values of ahb_hrdata are masked alike.
# Exit 0 only when every run matches.
set -euo pipefail
cd "$(dirname "$0")/.."

source_dir=build/eco/source
out=build/eco/trace
if [ ! -f "$source_dir/rtl/kalymnos_sou.sv" ]; then
  echo "eco-trace: FAIL no patched sources in $source_dir (make eco-source)"
  exit 1
fi

rm -rf "$out"
mkdir -p "$out/base" "$out/eco"

mapfile -t runs < <(python3 -c '
import json
base = json.load(open("design.json"))["bench"]["plusargs"]
eco = json.load(open("eco/design.json"))["bench"]["plusargs"]
[print(p) for p in base if p in eco]')
period=$(python3 -c 'import json; d=json.load(open("design.json")); print(d["clocks"][0]["period_ns"])')

# Build one simulator for each stepping from its own design JSON
build() {
  local side=$1 config=$2
  local files top inc
  files=$(python3 - "$config" <<'PY'
import glob, json, sys
d = json.load(open(sys.argv[1]))
models = sorted(glob.glob("rtl/macros/*.sv") + glob.glob("rtl/cells/*.sv"))
print(" ".join(models + d["files"] + d["bench"]["files"]))
PY
)
  top=$(python3 -c "import json; print(json.load(open('$config'))['bench']['top'])")
  inc=$(python3 -c "import json; print(' '.join('-I' + i for i in json.load(open('$config'))['bench']['inc']))")
  echo "eco-trace: building $side from $config"
  # shellcheck disable=SC2086
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
    -j 4 --output-split-cfuncs 1000 --output-groups 4 --Mdir "$out/$side/obj" $inc $files \
    >"$out/$side/build.log" 2>&1 \
    || { echo "eco-trace: FAIL build of $side, see $out/$side/build.log"; exit 1; }
}
build base design.json
build eco eco/design.json

# Mask the ID value in ahb_hrdata, the second field from the end
mask_id() {
  awk -v id="$1" '$1 == "TRACE" { if ($(NF-1) == id) { $(NF-1) = "ID"; masked++ } print }
                  END { print masked + 0 > "/dev/stderr" }'
}

fails=0
compared=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  # shellcheck disable=SC2086
  "$out/base/obj/Vtb_kalymnos_sou" $run +trace +period_ns=$period >"$out/base/$name.log" 2>&1 || true
  # shellcheck disable=SC2086
  "$out/eco/obj/Vtb_kalymnos_sou" $run +trace +period_ns=$period >"$out/eco/$name.log" 2>&1 || true
  base_masked=$(grep '^TRACE ' "$out/base/$name.log" | mask_id 50550001 2>&1 >"$out/base/$name.trace")
  eco_masked=$(grep '^TRACE ' "$out/eco/$name.log" | mask_id 50550002 2>&1 >"$out/eco/$name.trace")
  compared=$((compared + 1))
  lines=$(wc -l <"$out/eco/$name.trace")
  discards=$(grep -o 'discards [0-9]*' "$out/eco/$name.log" | awk '{ total += $2 } END { print total + 0 }')
  if ! grep -q '^BENCH PASS$' "$out/base/$name.log" || ! grep -q '^BENCH PASS$' "$out/eco/$name.log"; then
    echo "eco-trace: FAIL $name did not pass on both steppings"
    fails=$((fails + 1))
  elif ! grep -q 'discards [0-9]*' "$out/eco/$name.log" || [ "$discards" -ne 0 ]; then
    echo "eco-trace: FAIL $name reached the buffer end ($discards discards)"
    fails=$((fails + 1))
  elif [ "$lines" -eq 0 ]; then
    echo "eco-trace: FAIL $name printed no trace"
    fails=$((fails + 1))
  elif cmp -s "$out/base/$name.trace" "$out/eco/$name.trace"; then
    echo "eco-trace: match $name ($lines cycles, ID masked in $eco_masked of them, $base_masked in the base)"
  else
    first=$(diff "$out/base/$name.trace" "$out/eco/$name.trace" | head -2 | cut -c1-120 | tr '\n' ' ' || true)
    echo "eco-trace: MISMATCH $name: $first"
    fails=$((fails + 1))
  fi
done

echo "eco-trace: $compared runs compared, $((compared - fails)) passed, $fails failed"
[ "$fails" -eq 0 ] && [ "$compared" -gt 0 ]
