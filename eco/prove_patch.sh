#!/bin/bash
# Equivalence of the patched base netlist and the ECO netlist, register by register
set -eo pipefail

dir=$1
shift
libs=""
for lib in "$@"; do
  libs+="read_liberty $lib; "
done

# The patched netlist as the physical ECO will see it must read as Verilog.
yosys -q -l $dir/read_patched.log -p "read_verilog $dir/patched.v"

for side in patched eco unpatched wrong_bank; do
  yosys -q -l $dir/cut_$side.log -p "$libs read_verilog $dir/cut_$side.v; hierarchy -check -top cut; flatten -noscopeinfo; simplemap; opt_clean; select -assert-none t:* t:\$_AND_ %d t:\$_OR_ %d t:\$_NOT_ %d; write_blif $dir/$side.blif"
done

# The full patch must prove equivalent, and the incomplete and the wrong one must be refuted, or the check
# tells nothing.
yosys-abc -c "cec $dir/patched.blif $dir/eco.blif" | tee $dir/cec_patched.log
grep -q "^Networks are equivalent" $dir/cec_patched.log
for side in unpatched wrong_bank; do
  yosys-abc -c "cec $dir/$side.blif $dir/eco.blif" > $dir/cec_$side.log
  grep -q "^Networks are NOT EQUIVALENT" $dir/cec_$side.log
  grep -m1 "^Verification failed" $dir/cec_$side.log | sed "s/^/$side: /" || true
done
