#!/bin/bash
# Four-state reset check of the whole design: bash tests/fourstate/run.sh [FILE...] from the repository root
# Each FILE stands in for the design file of the same name, to check a changed unit. CASES names the
# folder of the reset case (tests/cases by default; the ECO revision's are in tests/cases_eco).
# ICARUS_FLAGS adds compile flags: the ECO revision's sched has an assertion with $past, which Icarus
# can't compile, so its run takes -gno-assertions and leaves every assertion to the Verilator bench.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${WORK:-$root/build/fourstate}
case_name=reset
cases=${CASES:-$root/tests/cases}

rm -rf "$work"
mkdir -p "$work"

# Design files, with any stand-ins
rtl=()
for file in $(jq -r '.files[]' "$root/designs/albite_fde.json"); do
  source="$root/$file"
  for replacement in "$@"; do
    if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
      source=$(realpath "$replacement")
    fi
  done
  # Icarus 13 stops on an internal assertion at a member of a constant element of an unpacked
  # array of structs in a continuous assignment (sched's acc_write_meets_weight), so sched is read
  # through a copy that takes that element into a variable first. The rewrite must find its line.
  if [ "$(basename "$source")" = "sched.sv" ]; then
    pattern='assign acc_write_meets_weight = wgt_line\[EST_WEIGHT_DELAY - EST_ACC_DELAY - 1\]\.valid;'
    if ! grep -q "$pattern" "$source"; then
      echo "FAIL fourstate: the line that Icarus can't read is gone from $source, so the rewrite no longer applies"
      exit 1
    fi
    sed "s/$pattern/est_write_t meet_entry;\n  always_comb meet_entry = wgt_line[EST_WEIGHT_DELAY - EST_ACC_DELAY - 1];\n  assign acc_write_meets_weight = meet_entry.valid;/" \
      "$source" > "$work/sched.sv"
    source="$work/sched.sv"
  fi
  rtl+=("$source")
done
if [ ${#rtl[@]} -eq 0 ]; then
  echo "FAIL fourstate: no design files in designs/albite_fde.json"
  exit 1
fi

models=("$root/rtl/models/fakeram7_128x64.sv" "$root/rtl/models/fakeram7_256x32.sv"
        "$here/ICGx2_ASAP7_75t_L.sv" "$here/INVx2_ASAP7_75t_L.sv" "$here/AO22x2_ASAP7_75t_L.sv"
        "$here/BUFx2_ASAP7_75t_L.sv")

if ! iverilog -g2012 ${ICARUS_FLAGS:-} -s fourstate_tb -o "$work/fourstate.vvp" "${models[@]}" "${rtl[@]}" "$here/fourstate_tb.sv" \
     > "$work/compile.log" 2>&1; then
  echo "FAIL fourstate: Icarus build, see $work/compile.log"
  exit 1
fi

vvp -n "$work/fourstate.vvp" +case=$case_name \
  +stimulus="$cases/$case_name.stim.hex" +expected="$cases/$case_name.expect.hex" \
  > "$work/simulation.log" 2>&1
verdict=$(grep -E "^(PASS|FAIL) fourstate" "$work/simulation.log" | head -1)

case "$verdict" in
  PASS*)
    echo "$verdict"
    exit 0
    ;;
  FAIL*)
    echo "$verdict; see $work/simulation.log"
    ;;
  *)
    echo "FAIL fourstate: no verdict from the simulation, see $work/simulation.log"
    ;;
esac
exit 1
