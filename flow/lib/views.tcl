# Hand-off views of a routed database, one step per OpenROAD session (run by flow/lib/views.sh)
source flow/lib/common.tcl

set database $::env(VIEWS_DATABASE)
set views $::env(VIEWS_DIR)
set step $::env(VIEWS_STEP)
set unrouted $::env(VIEWS_UNROUTED)
file mkdir $views

proc read_corner {corner} {
    set variable [string toupper $corner]_LIBS
    foreach lib $::env($variable) {
        read_liberty $lib
    }
}

proc fail {message} {
    puts "views: $message"
    exit 1
}

switch $step {
    abstract {
        read_corner slow
        read_db $database

        # abstract
        # Every layer that the block uses is blocked whole, because a parent must not route
        # through the block on any of M1 to M9.
        set lef $views/$::top.lef
        write_abstract_lef -bloat_occupied_layers $lef

        # every port a pin with a shape, and obstructions
        set stream [open $lef]
        set pins 0
        set bare {}
        set obstructions 0
        while {[gets $stream line] >= 0} {
            if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
                incr pins
                set shapes 0
            } elseif {[regexp {^\s*(RECT|POLYGON)\s} $line] && [info exists shapes]} {
                incr shapes
            } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && [info exists pin] && $name eq $pin} {
                if {!$shapes} {
                    lappend bare $pin
                }
                unset shapes
            } elseif {[regexp {^\s*OBS\s*$} $line]} {
                set obstructions 1
            }
        }
        close $stream
        set ports [llength [[ord::get_db_block] getBTerms]]
        if {$pins != $ports || [llength $bare]} {
            fail "$lef has $pins pins for $ports ports, and pins without a shape: $bare"
        }
        if {!$obstructions} {
            fail "$lef has no obstructions"
        }

        # netlists
        write_verilog $views/$::top.v
        write_verilog -include_pwr_gnd $views/${::top}_power.v
    }

    slow -
    fast {
        read_corner $step
        read_db $database

        # extraction
        # The kit has one set of extraction rules, so both corners get the same parasitics.
        if {$unrouted} {
            set_wire_parasitics
            estimate_parasitics -placement
        } else {
            set spef $views/${::top}_$step.spef
            define_process_corner -ext_model_index 0 X
            extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
            write_spef $spef
            read_spef $spef
        }

        # constraints without input drivers
        # write_timing_model counts the driving cell of the clock port into every arc, which
        # makes hold at the parent look better than flat timing does. The functional SDC is read
        # with set_driving_cell turned off, and the parent gives its own drivers.
        set ::clock_tree_built [expr {!$unrouted}]
        rename ::set_driving_cell ::views_set_driving_cell
        proc ::set_driving_cell {args} {}
        read_sdc $::env(SDC_FUNC)
        rename ::set_driving_cell {}
        rename ::views_set_driving_cell ::set_driving_cell
        set model_sdc $views/${::top}_${step}_model.sdc
        write_sdc -no_timestamp $model_sdc
        set stream [open $model_sdc]
        set text [read $stream]
        close $stream
        if {[string first set_driving_cell $text] >= 0} {
            fail "$model_sdc still sets a driving cell"
        }

        # timing model
        write_timing_model -library_name ${::top}_$step $views/${::top}_$step.lib
    }

    func -
    shift {
        read_corner slow
        read_db $database
        if {$unrouted} {
            set_wire_parasitics
            estimate_parasitics -placement
        } else {
            read_spef $views/${::top}_slow.spef
        }

        # mode constraints as the block was closed
        set ::clock_tree_built [expr {!$unrouted}]
        set variable SDC_[string toupper $step]
        read_sdc $::env($variable)
        write_sdc -no_timestamp $views/${::top}_$step.sdc
    }

    default {
        fail "unknown step $step"
    }
}
