#!/bin/bash
# Unit regression of fft_engine and equalizer: bash tests/unit/fft_engine/run.sh from the repository root
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${WORK:-$root/build/unit/fft_engine}
threads=${THREADS:-2}
rtl="$root/rtl/clock_gate.sv $root/rtl/twiddle_rom.sv $root/rtl/cmul_booth.sv $root/rtl/cmul.sv $root/rtl/fft_butterfly.sv $root/rtl/fft_engine.sv $root/rtl/equalizer.sv"
bench="$here/tb_engine.sv $here/ICGx2_ASAP7_75t_L.sv"
failed=0

rm -rf "$work"
mkdir -p "$work"

# Builds, forward and inverse, Verilator and Icarus (four-state)
for inverse in 0 1; do
  verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --top-module tb_engine \
    -GINVERSE=$inverse -Mdir "$work/verilator_$inverse" -o sim $bench $rtl > "$work/verilator_$inverse.log" 2>&1 \
    || { echo "FAIL: Verilator build, INVERSE=$inverse"; failed=1; }
  iverilog -g2012 -o "$work/icarus_$inverse.vvp" -P tb_engine.INVERSE=$inverse $bench $rtl > "$work/icarus_$inverse.log" 2>&1 \
    || { echo "FAIL: Icarus build, INVERSE=$inverse"; failed=1; }
done

run() {
  local simulator=$1
  local name=$2
  shift 2
  if ! python3 "$here/vectors.py" --out "$work/$name.txt" "$@" > "$work/$name.summary"; then
    echo "FAIL: $name vectors"
    failed=1
    return
  fi
  local result
  result=$($simulator +vectors="$work/$name.txt" 2>&1 | grep -E "^(PASS|FAIL)" | head -1)
  echo "$name: ${result:-FAIL: no verdict}"
  case "$result" in
    PASS*) ;;
    *) failed=1 ;;
  esac
}

forward="$work/verilator_0/sim"
inverse="$work/verilator_1/sim"
for seed in 1 2; do
  run "$forward" forward_$seed --seed $seed
  run "$inverse" inverse_$seed --inverse --seed $seed
done
run "$forward" forward_back_to_back --seed 3 --stall 0
run "$inverse" inverse_back_to_back --inverse --seed 3 --stall 0
run "$forward" forward_stalls --seed 4 --stall 0.5
run "$inverse" inverse_stalls --inverse --seed 4 --stall 0.5
for cycle in 1100 1901 2431; do
  run "$forward" forward_reset_$cycle --seed 7 --reset-at $cycle
  run "$inverse" inverse_reset_$cycle --inverse --seed 7 --reset-at $cycle
done
run "vvp -n $work/icarus_0.vvp" forward_four_state --seed 5
run "vvp -n $work/icarus_1.vvp" inverse_four_state --inverse --seed 5 --reset-at 1901

if [ $failed = 0 ]; then
  echo "PASS: fft_engine and equalizer"
else
  echo "FAIL: fft_engine and equalizer"
fi
exit $failed
