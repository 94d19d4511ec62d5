#!/bin/bash
# SRAM grant traces of the RTL against the model's, on every case: bash tests/grants/run.sh from the
# repository root. RTL names the design folder (rtl by default), CASES the case folder and
# MODEL_FLAGS the model's options (--change-order for the ECO revision, whose RTL is the patched copy).
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${WORK:-$root/build/grants}
rtl_dir=${RTL:-$root/rtl}
cases=${CASES:-$root/tests/cases}
model_flags=${MODEL_FLAGS:-}

rm -rf "$work"
mkdir -p "$work/model"

# harness
sources=("$root"/tests/fourstate/*_ASAP7_75t_*.sv "$root/rtl/models/fakeram7_128x64.sv" "$root/rtl/models/fakeram7_256x32.sv")
for file in $(jq -r '.files[]' "$root/designs/albite_fde.json"); do
  sources+=("$rtl_dir/$(basename "$file")")
done
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
     -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --no-assert -j "${THREADS:-4}" \
     -MAKEFLAGS "OPT_FAST=-O2 OPT_GLOBAL=-O1" --top-module grant_tb -Mdir "$work/obj" -o grant_tb \
     "${sources[@]}" "$here/grant_tb.sv" > "$work/build.log" 2>&1; then
  echo "FAIL grants: Verilator build, see $work/build.log"
  exit 1
fi

# model traces of the same cases
names=$(cd "$cases" && ls *.stim.hex | sed 's/\.stim\.hex$//')
if [ -z "$names" ]; then
  echo "FAIL grants: no cases in $cases"
  exit 1
fi
if ! python3 "$root/model/gen_cases.py" $model_flags --out "$work/model" --grants "$work/model" $names > "$work/model.log" 2>&1; then
  echo "FAIL grants: model run, see $work/model.log"
  exit 1
fi

failed=0
for name in $names; do
  if ! cmp -s "$work/model/$name.stim.hex" "$cases/$name.stim.hex"; then
    echo "FAIL grants $name: the model no longer writes this case's stimulus"
    failed=1
    continue
  fi
  cycles=$(grep -c -v '^//' "$cases/$name.stim.hex")
  grep -v '^//' "$cases/$name.stim.hex" > "$work/$name.hex"
  if ! "$work/obj/grant_tb" +stimulus="$work/$name.hex" +cycles="$cycles" +trace="$work/$name.rtl.grants" > "$work/$name.log" 2>&1; then
    echo "FAIL grants $name: simulation, see $work/$name.log"
    failed=1
    continue
  fi
  python3 "$here/compare.py" "$work/model/$name.grants" "$work/$name.rtl.grants" "$name" || failed=1
done
exit $failed
