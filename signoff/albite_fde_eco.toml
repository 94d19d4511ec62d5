include = "signoff/albite_fde_eco.limits.toml"
design = "designs/albite_fde_eco.json"
patience = 4

[files]
# The ECO revision's netlist is the base synthesis with the netlist patch (make eco-patch), which
# ABC's cec proves equal to the ECO synthesis. The layout is the base layout with the same patch,
# so the layout keeps the base's choice among equal registers, which the ECO synthesis need not
# make alike: with the ECO synthesis named here, sign-off's equivalence found 32 registers without
# a partner and logic reading another copy of a unit's reset register (ie2.reset_n in the base,
# est0.reset_n in the ECO synthesis). Sign-off's rtl check compares this netlist with the ECO RTL.
synth = "build/albite_fde_eco/netlist_patch/patched.v"
odb = "build/albite_fde_eco/layout/final.odb"
gds = "build/albite_fde_eco/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[coverage.exclude]]
module = "sched"
text = ["if (entry.valid && fm_grant", "if (entry.valid && (entry.pass == 2'd3)", "if (entry.valid && im_grant"]
reason = "These branches only feed the pass_barrier assertion. The grant rules hold every middle-pass read until the last write-back of the pass before, and every result read until the last write-back of pass 3, so no input reaches them."

[[coverage.exclude]]
module = "twiddle_rom"
text = ["default: value = 15'd0;"]
reason = "The butterfly looks up cosines at indices 0 to 63 and sines at 1 to 64, so no index above 64 reaches the table."

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The scan flops are swapped in at the floorplan and stitched into 16 chains after placement, so scan_out is tied low in the RTL and the synthesized netlist."


# The change order freezes the base's pins, outline, macro placement, clock tree and power grid.
[frozen]
start = "build/albite_fde/eco/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_sched.capture_wait*"]
reason = "The four wait-count flops are the change order's own and join existing clock leaves."

# the change order's own limit: at most 300 instances added or moved
[[goal]]
figure = "eco_instances"
value = "cells_added + cells_moved"
max = 300

# The base RTL fault of the base configuration, in the patched copy that this revision's bench
# reads (runs/faults.rst).
[[fault]]
patch = "tests/faults/real_negative_bit.patch"
build = "make eco-rtl"
fails = "bench:run/test=numeric,cases=cases_eco"
