# Synthesis at the slow corner (Yosys)
yosys -import

set top $::env(DESIGN_NAME)
set out $::env(BUILD_DIR)/synth
file mkdir $out

# The clock period for ABC comes from the functional SDC.
set sdc [open $::env(SDC_FUNC)]
regexp {set period ([0-9.]+)} [read $sdc] -> period
close $sdc

# kit cells and macros as black boxes
foreach lib $::env(SLOW_LIBS) {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# design
# The RTL is read unit by unit and flattened before anything else, so that every signal keeps
# its hierarchical RTL name.
read_slang --top $top --single-unit --keep-hierarchy --compat=vcs --ignore-assertions --ignore-timing \
    {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top
yosys proc
yosys flatten -noscopeinfo
opt_expr -keepdc
opt_clean
memory_collect
memory_map
opt_clean
simplemap t:$*dff* t:$*dlatch*

# register tags
# Each flip-flop gets the name of the RTL signal that it holds as an attribute, which survives
# optimization even where a flip-flop is rebuilt under a generated name. The tags go into a copy
# of the design, because one command per flip-flop takes minutes at this size.
write_json $out/registers.json
write_rtlil $out/registers.il
exec $::env(PYTHON_EXE) flow/lib/register_names.py tag $out/registers.json $top $out/registers.il $out/tagged.il >@ stdout
design -reset
read_rtlil $out/tagged.il
file delete $out/registers.json $out/registers.il $out/tagged.il

# Kit cells placed by hand in the RTL (clock gates, clock mux) must survive as they are.
setattr -set keep 1 t:*_ASAP7_75t_*

# generic synthesis
# These are the steps of synth -flatten -booth -noabc, with -keepdc on every opt. Without it, a
# register whose input turns out constant is removed, and an RTL register that feeds it is left
# with no partner. -keepdc also stops opt_merge from merging flip-flops, so opt_merge runs once
# more on its own.
# The stock full-adder map is left out and the Kogge-Stone carry map used, because FAx1 chains
# are too slow for the period on ASAP7.
opt_expr -keepdc
opt_clean
check
opt -nodffe -nosdff -keepdc
fsm
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
booth
alumacc
share
opt -keepdc
memory -nomap
opt_clean
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast -keepdc
opt_merge
opt -purge -keepdc

# register names
write_rtlil $out/optimized.il
exec $::env(PYTHON_EXE) flow/lib/register_names.py name $top $out/optimized.il $out/named.il >@ stdout
design -reset
read_rtlil $out/named.il
file delete $out/optimized.il $out/named.il

# Other cells take the name of the signal they drive, so placement can find them by unit.
yosys rename -wire
opt -purge -keepdc

# registers
set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
    lappend dont_use -dont_use $pattern
}
set seq_lib [lsearch -inline $::env(SLOW_LIBS) *SEQ_LVT_SS*]
techmap -map $::env(PLATFORM_DIR)/yoSys/cells_latch_L.v
dfflibmap -liberty $seq_lib {*}$dont_use
opt

# logic mapping
set liberty {}
foreach lib $::env(SLOW_LIBS) {
    lappend liberty -liberty $lib
}
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER)"
puts $file "set_load $::env(ABC_LOAD_FF)"
close $file
# ABC's own fanout buffering (buffer -c) is left out. It built about 9,000 buffers without
# knowing where the loads sit, and repair_design builds those trees at placement anyway.
set script $out/abc.script
set file [open $script w]
puts $file "&get -n\n&st\n&dch\n&nf\n&st\n&syn2\n&if -g -K 6\n&synch2\n&nf\n&put\ntopo\nstime -c\nupsize -c\ndnsize -c"
close $file
abc -D $period -script $script -constr $constraints {*}$liberty {*}$dont_use
setundef -zero
splitnets
opt_clean -purge

# ties and pass-through buffers
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf $::env(ABC_DRIVER) A Y
check -assert -mapped

# reports and netlist
tee -q -o $out/synth_stat.rpt stat {*}$liberty
set cells [llength [tee -q -s result.string select -list t:*]]
set flops [llength [tee -q -s result.string select -list t:DFF* t:SDF*]]
set slvt [llength [tee -q -s result.string select -list t:*_ASAP7_75t_SL]]
set rvt [llength [tee -q -s result.string select -list t:*_ASAP7_75t_R]]
set macros [llength [tee -q -s result.string select -list t:fakeram*]]
set report [open $out/cells.rpt w]
puts $report "cells $cells"
puts $report "planned_cells 50000"
puts $report "flops $flops"
puts $report "macros $macros"
puts $report "slvt_cells $slvt"
puts $report "rvt_cells $rvt"
puts $report [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / $cells}]]
close $report
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
