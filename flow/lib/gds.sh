#!/usr/bin/env bash
# Stream a database (.odb or .def) to GDS with the kit's layer map and cell layouts
#
#   flow/lib/gds.sh [--unrouted] DATABASE OUTPUT.gds
#
# The kit variables come from the Makefile's exports. A database without signal wiring fails
# unless --unrouted is given (a placed database).
set -euo pipefail

unrouted=0
if [ "${1:-}" = "--unrouted" ]; then
    unrouted=1
    shift
fi
if [ $# -ne 2 ]; then
    echo "usage: $0 [--unrouted] DATABASE OUTPUT.gds" >&2
    exit 2
fi
for name in DESIGN_NAME PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS; do
    if [ -z "${!name:-}" ]; then
        echo "gds: $name is not set (run through make)" >&2
        exit 2
    fi
done

database=$(realpath "$1")
output=$(realpath -m "$2")
stem=${output%.gds}
log=$stem.gds.log
lib_dir=$(dirname "$(realpath "$0")")
mkdir -p "$(dirname "$output")"
rm -f "$output" "$log"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# kit layouts
# Each cell LEF has a GDS of the same flavor. The kit ships no layout for the fakeram macros, so
# a macro without a GDS stays an empty cell, which sign-off takes as a black box of its LEF pins.
cell_gds=()
for lef in $CELL_LEFS; do
    flavor=$(basename "$lef" _1x_220121a.lef)
    cell_gds+=("$PLATFORM_DIR/gds/${flavor}_220121a.gds")
done
black_boxes=()
for lef in $MACRO_LEFS; do
    macro=$(basename "$lef" .lef)
    if [ -f "$PLATFORM_DIR/gds/$macro.gds" ]; then
        cell_gds+=("$PLATFORM_DIR/gds/$macro.gds")
    else
        black_boxes+=("$macro")
    fi
done
for file in "${cell_gds[@]}"; do
    [ -f "$file" ] || { echo "gds: no layout $file" >&2; exit 1; }
done

# DEF and database counts
case "$database" in
    *.odb) def=$stem.def ;;
    *.def) def=$database ;;
    *) echo "gds: $database is neither .odb nor .def" >&2; exit 2 ;;
esac
if [ "$def" != "$database" ]; then
    rm -f "$def"
fi
cat > "$work/facts.tcl" <<'tcl'
if {[string match *.odb $::env(GDS_DATABASE)]} {
    read_db $::env(GDS_DATABASE)
    write_def $::env(GDS_DEF)
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_def $::env(GDS_DATABASE)
}
set block [ord::get_db_block]
set facts [open $::env(GDS_FACTS) w]
puts $facts "top [$block getName]"

set masters {}
foreach inst [$block getInsts] {
    dict incr masters [[$inst getMaster] getName]
}
dict for {master count} $masters {
    puts $facts "master $master $count"
}

# Every via of the DEF, special or routed, is one via instance in the GDS.
set special 0
set routed 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                incr special
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
            incr routed
        }
    }
}
puts $facts "vias special $special"
puts $facts "vias routed $routed"
close $facts
tcl
GDS_DATABASE=$database GDS_DEF=$def GDS_FACTS=$work/facts \
    openroad -no_init -no_splash -exit -threads 1 "$work/facts.tcl" >>"$log" 2>&1 \
    || { tail -20 "$log" >&2; echo "gds: openroad failed on $database" >&2; exit 1; }
if [ ! -s "$work/facts" ] || [ ! -s "$def" ]; then
    echo "gds: openroad wrote no DEF or counts for $database" >&2
    exit 1
fi

# merge
merge=(--def "$def" --top "$DESIGN_NAME" --facts "$work/facts" --out "$output"
       --lyt "$PLATFORM_DIR/KLayout/asap7.lyt" --lef "$TECH_LEF")
for lef in $CELL_LEFS $MACRO_LEFS; do
    merge+=(--lef "$lef")
done
for file in "${cell_gds[@]}"; do
    merge+=(--gds "$file")
done
for macro in "${black_boxes[@]}"; do
    merge+=(--black-box "$macro")
done
if [ $unrouted = 1 ]; then
    merge+=(--unrouted)
fi
status=0
"${PYTHON_EXE:-python3}" "$lib_dir/gds.py" "${merge[@]}" >>"$log" 2>&1 || status=$?
grep '^gds\.py:' "$log" || true

# KLayout reports a missing LEF, macro or via only as a warning, so every warning fails the step.
# The one allowed is the unit note: the database is in nm and the kit's GDS in quarter nm, so
# each DEF point lands exactly on the finer grid.
unit_note='^Warning: DEF UNITS does not match reader DBU \(DEF UNITS is 1000 and corresponds to a DBU of 0\.001, but reader DBU is set to 0\.00025\)'
warnings=$(grep -i -E 'warning|error' "$log" | grep -v -E "$unit_note|^gds\.py:" || true)
if [ -n "$warnings" ]; then
    echo "$warnings" | head -20 >&2
    echo "gds: warnings or errors in $log" >&2
    status=1
fi
if [ $status != 0 ] || [ ! -s "$output" ]; then
    rm -f "$output"
    echo "gds: FAILED, no $output" >&2
    exit 1
fi
echo "gds: wrote $output"
