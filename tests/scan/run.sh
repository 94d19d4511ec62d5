#!/bin/bash
# Scan shift simulation: bash tests/scan/run.sh [NETLIST] [CHAIN_FILE] from the repository root
# Seen to fail on the scan stage's netlist with chain 3's SI at position 401 tied low: "FAIL chain 3:
# 869 flops, 39 of 65 bits wrong, first at edge 869", the other 15 chains and capture passing, exit 1.
# Seen to fail on the clock-tree netlist with an inverter on SE of u_fwd.u_clock_gate.u_cell: "FAIL gate
# u_fwd.u_clock_gate.u_cell: GCLK missed 466 of 2314 shift edges, first at edge 0, enable low on 448", exit 1.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
netlist=${1:-${NETLIST:-$root/build/albite_fde/route/final.v}}
chain_file=${2:-${CHAIN_FILE:-$root/build/albite_fde/cts/chains.txt}}
work=${WORK:-$root/build/scan_sim}
limit=${TIME_LIMIT:-1800}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "FAIL scan: $*"
  exit 1
}

for file in "$netlist" "$chain_file" "$root/rtl/models/fakeram7_128x64.sv" "$root/rtl/models/fakeram7_256x32.sv"; do
  [ -f "$file" ] || fail "$file is missing"
done
for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done

rm -rf "$work"
mkdir -p "$work"

# chain lengths and the capture flop
# Every line must be "chain position instance x y", positions counting up from 0 in each chain.
if ! awk -v lengths="$work/lengths.txt" -v capture="$work/capture.txt" '
  /^#/ || NF == 0 { next }
  NF != 5 || $1 !~ /^[0-9]+$/ || $2 !~ /^[0-9]+$/ { print "unparsed line " NR ": " $0; bad = 1; exit }
  $2 != count[$1] + 0 { print "chain " $1 " jumps to position " $2 " at line " NR; bad = 1; exit }
  { count[$1]++ }
  $3 ~ /rst_sync_n/ { found++; chain = $1; position = $2 }
  END {
    if (bad) exit 1
    for (c = 0; c < 16; c++) {
      if (!(c in count)) { print "chain " c " is missing"; exit 1 }
      print c, count[c] > lengths
    }
    if (found != 1) { print found + 0 " reset synchronizer flops in the chain file, expected 1"; exit 1 }
    print chain, position > capture
  }' "$chain_file" > "$work/chains.log"; then
  fail "$chain_file: $(cat "$work/chains.log")"
fi
read capture_chain capture_position < "$work/capture.txt"

# clock gates
# Every ICG cell in the netlist is watched, copies made by the layout included. Each of the 20
# gates of the RTL (seven register gates and one at each SRAM macro) must be there, under its own
# name or as the start of a copy's name.
awk '$1 ~ /^ICG/ { print $2 }' "$netlist" > "$work/gates.txt"
for gate in u_fwd.u_clock_gate.u_cell u_inv.u_clock_gate.u_cell u_est.u_lane_gate.u_cell u_est.u_hold_gate.u_cell \
            u_eq.u_clock_gate.u_cell u_egress.u_data_gate.u_cell u_egress.u_hold_gate.u_cell \
            cap0.u_macro_gate.u_cell cap1.u_macro_gate.u_cell fe0.u_macro_gate.u_cell fe1.u_macro_gate.u_cell \
            fe2.u_macro_gate.u_cell fe3.u_macro_gate.u_cell ie0.u_macro_gate.u_cell ie1.u_macro_gate.u_cell \
            ie2.u_macro_gate.u_cell ie3.u_macro_gate.u_cell est0.u_macro_gate.u_cell est1.u_macro_gate.u_cell \
            ref_ram.u_macro_gate.u_cell; do
  awk -v gate="$gate" '{ sub(/^\\/, "") } index($0, gate) == 1 { found = 1 } END { exit !found }' "$work/gates.txt" \
    || fail "no clock gate $gate in $netlist"
done
awk '
  { name = $1; sub(/^\\/, "", name); reference = ($1 ~ /^\\/) ? "dut." $1 " ." : "dut." $1 "."
    clock = clock "  assign gate_clock[" NR - 1 "] = " reference "GCLK;\n"
    enable = enable "  assign gate_enable[" NR - 1 "] = " reference "ENA;\n"
    names = names "      " NR - 1 ": return \"" name "\";\n" }
  END {
    print "  localparam int GATES = " NR ";"
    print "  wire [GATES-1:0] gate_clock;"
    print "  wire [GATES-1:0] gate_enable;"
    printf "%s%s", clock, enable
    print "  function automatic string gate_name(int index);"
    print "    case (index)"
    printf "%s", names
    print "      default: return \"unknown\";"
    print "    endcase"
    print "  endfunction"
  }' "$work/gates.txt" > "$work/gates.svh"

# cell models
# The kit ships RVT models only, so the LVT and SLVT names are made from them here. The gates that
# only feed the timing checks' conditions are dropped: they are a third of the events and Icarus
# ignores the checks.
for model in asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
             asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v; do
  [ -f "$kit/$model" ] || fail "$kit/$model is missing"
done
for flavor in L R SL; do
  for model in "$kit"/asap7sc7p5t_*_RVT_TT_*.v "$kit/empty.v"; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" -e '/Additional timing gates/,/^\s*specify/{/^\s*specify/!d}' "$model"
  done
done > "$work/cells.v"

# build
# Icarus reports each ifnone on an edge path as unsupported and goes on, because the models'
# delays are not used.
if ! timeout "$limit" iverilog -g2012 -s scan_tb -I "$work" -o "$work/scan.vvp" "$work/cells.v" \
     "$root/rtl/models/fakeram7_128x64.sv" "$root/rtl/models/fakeram7_256x32.sv" \
     "$netlist" "$here/scan_tb.sv" > "$work/compile.log" 2>&1; then
  fail "Icarus build, see $work/compile.log"
fi
if grep -v "sorry: ifnone with an edge-sensitive path" "$work/compile.log" | grep -qi "error\|sorry"; then
  fail "Icarus build reports errors, see $work/compile.log"
fi

# simulate
timeout "$limit" vvp -n "$work/scan.vvp" +lengths="$work/lengths.txt" \
  +capture_chain="$capture_chain" +capture_position="$capture_position" > "$work/simulation.log" 2>&1
status=$?
grep -E "^(PASS|FAIL) " "$work/simulation.log"
[ $status -eq 124 ] && fail "time-out after $limit s"
[ $status -eq 0 ] || fail "vvp exited with $status, see $work/simulation.log"

verdict=$(grep -E "^(PASS|FAIL) scan" "$work/simulation.log" | tail -1)
case "$verdict" in
  PASS*)
    passed=$(grep -c "^PASS chain" "$work/simulation.log")
    [ "$passed" -eq 16 ] || fail "$passed of 16 chains passed"
    gates=$(wc -l < "$work/gates.txt")
    passed=$(grep -c "^PASS gate" "$work/simulation.log")
    [ "$passed" -eq "$gates" ] || fail "$passed of $gates clock gates passed"
    exit 0
    ;;
  FAIL*)
    exit 1
    ;;
esac
fail "no verdict from the simulation, see $work/simulation.log"
