include = "signoff/albite_fde.limits.toml"
design = "designs/albite_fde.json"
patience = 4

[files]
synth = "build/albite_fde/synth/synth.v"
odb = "build/albite_fde/eco/final.odb"
gds = "build/albite_fde/eco/final.gds"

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


# A weight whose real part clamps at -32,768 is the only place where the sign bit of the real
# product decides an output; the numeric case's last sequence makes one (runs/faults.rst).
[[fault]]
patch = "tests/faults/real_negative_bit.patch"
fails = "bench:run/test=numeric"
