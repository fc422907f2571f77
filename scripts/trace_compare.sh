#!/usr/bin/env bash
# Trace comparison of the current RTL against the trace reference
#
# Rebuilds the RTL of the reference commit (named in tests/trace_reference) from git, applies
# the patches that the same file lists after the commit, runs every testbench workload of
# design.json and the extra runs below with +trace on both designs and compares every output
# port in every core cycle. Exit 0 only when every workload matches.
set -euo pipefail
cd "$(dirname "$0")/.."

ref_file=tests/trace_reference
out=build/trace
if [ ! -s "$ref_file" ]; then
  echo "trace: FAIL no reference commit in $ref_file"
  exit 1
fi
ref=$(awk '!/^#/ && NF {print $1; exit}' "$ref_file")
git cat-file -e "$ref^{commit}" || { echo "trace: FAIL reference commit $ref not in history"; exit 1; }

# Every line after the commit names a patch for the reference RTL
mapfile -t patches < <(awk '!/^#/ && NF {print $1}' "$ref_file" | tail -n +2)

rm -rf "$out"
mkdir -p "$out/ref" "$out/cur"

# take the reference RTL from git, the current from the work tree
git archive "$ref" rtl | tar -x -C "$out/ref"
cp -r rtl "$out/cur/"

# Apply the reference patches without fuzz; a patch that does not apply exactly ends the run
for patch_file in "${patches[@]}"; do
  if [ ! -s "$patch_file" ]; then
    echo "trace: FAIL patch $patch_file named in $ref_file not found"
    exit 1
  fi
  if ! patch -p1 -F 0 -N -s -d "$out/ref" -i "$PWD/$patch_file" >"$out/ref/patch.log" 2>&1; then
    cat "$out/ref/patch.log"
    echo "trace: FAIL patch $patch_file does not apply to the reference RTL"
    exit 1
  fi
  echo "trace: reference patched with $patch_file"
done

bench_files=$(python3 -c 'import json; d=json.load(open("design.json")); print(" ".join(d["bench"]["files"]))')
bench_inc=$(python3 -c 'import json; d=json.load(open("design.json")); print(" ".join("-I" + i for i in d["bench"].get("inc", [])))')
bench_top=$(python3 -c 'import json; d=json.load(open("design.json")); print(d["bench"]["top"])')
mapfile -t runs < <(python3 -c 'import json; d=json.load(open("design.json")); [print(p) for p in d["bench"]["plusargs"]]')

# Runs outside the bench's twelve that are compared as well
extra_runs=("+test=stall_flush" "+test=stall_idle_flush")
runs+=("${extra_runs[@]}")
period=$(python3 -c 'import json; d=json.load(open("design.json")); print(d["clocks"][0]["period_ns"])')

# build one simulator per design, the bench taken from the work tree
build() {
  local side=$1
  local files
  files=$(python3 - "$side" <<'PY'
import glob, json, sys
side = sys.argv[1]
d = json.load(open("design.json"))
models = sorted(glob.glob(f"build/trace/{side}/rtl/macros/*.sv") + glob.glob(f"build/trace/{side}/rtl/cells/*.sv"))
print(" ".join(models + [f"build/trace/{side}/{f}" if f.startswith("rtl/") else f for f in d["files"]]))
PY
)
  echo "trace: building $side"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module "$bench_top" \
    -j 4 --Mdir "$out/$side/obj" $bench_inc $files $bench_files >"$out/$side/build.log" 2>&1 \
    || { echo "trace: FAIL build of $side, see $out/$side/build.log"; exit 1; }
}
build ref
build cur

fails=0
compared=0
for run in "${runs[@]}"; do
  # TRACE_ONLY narrows the comparison to the runs whose plusargs contain it
  if [ -n "${TRACE_ONLY:-}" ] && [[ "$run" != *"$TRACE_ONLY"* ]]; then
    continue
  fi
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  for side in ref cur; do
    # shellcheck disable=SC2086
    "$out/$side/obj/V$bench_top" $run +trace +period_ns=$period \
      | grep '^TRACE ' >"$out/$side/$name.trace" || true
  done
  compared=$((compared + 1))
  lines=$(wc -l <"$out/cur/$name.trace")
  if [ "$lines" -eq 0 ]; then
    echo "trace: FAIL $name printed no trace"
    fails=$((fails + 1))
  elif cmp -s "$out/ref/$name.trace" "$out/cur/$name.trace"; then
    echo "trace: match $name ($lines cycles)"
  else
    first=$(diff "$out/ref/$name.trace" "$out/cur/$name.trace" | head -2 | cut -c1-120 | tr '\n' ' ' || true)
    echo "trace: MISMATCH $name: $first"
    fails=$((fails + 1))
  fi
done

echo "trace: reference $ref, patches applied: ${#patches[@]}, $compared of ${#runs[@]} workloads compared"
echo "trace: $((compared - fails)) passed, $fails failed"
[ "$fails" -eq 0 ] && [ "$compared" -gt 0 ]
