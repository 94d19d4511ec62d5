#!/usr/bin/env bash
# Hand-off views of a routed database: LEF, netlists, SPEF and Liberty per corner, SDC per mode
#
#   flow/lib/views.sh [--unrouted] DATABASE OUTPUT_FOLDER
#
# --unrouted takes a placed database: clocks stay ideal, parasitics are estimated from placement
# and no SPEF is written.
#
# Each corner gets an OpenROAD session of its own, because with both corners loaded the fast
# model takes the slow clock-to-output and hides hold at the parent.
set -euo pipefail

export VIEWS_UNROUTED=0
if [ "${1:-}" = "--unrouted" ]; then
    VIEWS_UNROUTED=1
    shift
fi
if [ $# -ne 2 ]; then
    echo "usage: $0 [--unrouted] DATABASE OUTPUT_FOLDER" >&2
    exit 2
fi
export VIEWS_DATABASE=$(realpath "$1")
export VIEWS_DIR=$(realpath -m "$2")
top=$DESIGN_NAME
logs=$VIEWS_DIR/logs
mkdir -p "$logs"
expected="$top.lef $top.v ${top}_power.v ${top}_slow.lib ${top}_fast.lib
    ${top}_slow_model.sdc ${top}_fast_model.sdc ${top}_func.sdc ${top}_shift.sdc"
if [ $VIEWS_UNROUTED = 0 ]; then
    expected="$expected ${top}_slow.spef ${top}_fast.spef"
fi
for file in $expected ${top}_slow.spef ${top}_fast.spef; do
    rm -f "$VIEWS_DIR/$file"
done

# The mode SDCs read the slow SPEF, so the corners come first.
for step in abstract slow fast func shift; do
    rm -f "$logs/$step.log"
    start=$(date +%s)
    VIEWS_STEP=$step openroad -no_init -no_splash -exit -threads "$THREADS" flow/lib/views.tcl \
        >"$logs/$step.log" 2>&1 \
        || { tail -20 "$logs/$step.log" >&2; echo "views: $step failed, see $logs/$step.log" >&2; exit 1; }
    echo "views: $step done in $(( $(date +%s) - start )) s"
done

# outputs
missing=0
for file in $expected; do
    if [ ! -s "$VIEWS_DIR/$file" ]; then
        echo "views: $VIEWS_DIR/$file is missing or empty" >&2
        missing=1
    fi
done
if [ $missing = 1 ]; then
    exit 1
fi
if [ $VIEWS_UNROUTED = 1 ]; then
    echo "views: no SPEF, the database is not routed"
fi
grep -h -E '^\[(WARNING|ERROR)' "$logs"/*.log | sort | uniq -c | sort -rn | head -20 || true
echo "views: wrote $VIEWS_DIR"
