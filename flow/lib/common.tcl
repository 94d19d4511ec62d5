# Kit and stage database helpers for the OpenROAD stages

set_thread_count $::env(THREADS)
suppress_message STA 1212

set ::top $::env(DESIGN_NAME)
set ::build $::env(BUILD_DIR)

proc read_kit {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_slow_corner
}

proc read_slow_corner {} {
    foreach lib $::env(SLOW_LIBS) {
        read_liberty $lib
    }
}

proc load_stage {stage} {
    read_slow_corner
    read_db $::build/$stage/$stage.odb
}

proc save_stage {stage} {
    file mkdir $::build/$stage
    write_db $::build/$stage/$stage.odb
}

# The platform gives M8 and M9 no resistance, which stops grid analysis, so they get the
# extraction rules' values.
proc set_wire_parasitics {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
