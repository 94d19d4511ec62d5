#!/bin/bash
# Floorplan targets and clock report on one stage's database: run_checks.sh STAGE|DATABASE [REPORT_DIR]
set -uo pipefail

database=${1:?give a stage (place, cts, route) or a database}
for name in DESIGN_NAME BUILD_DIR THREADS SLOW_LIBS FAST_LIBS SDC_FUNC SDC_SHIFT SCHED_INSTANCE; do
    if [ -z "${!name:-}" ]; then
        echo "FAIL $name is not set (make exports the block's setup)"
        exit 1
    fi
done

if [[ $database =~ ^[a-z]+$ ]]; then
    stage=$database
    folder=$BUILD_DIR/$stage
else
    stage=${CHECK_STAGE:-$(basename "$(dirname "$database")")}
    folder=$(dirname "$database")
fi
reports=${2:-$folder}
mkdir -p "$reports" || exit 1
openroad="timeout 3600 openroad -no_init -no_splash -exit -threads $THREADS"
failed=0

# floorplan targets
CHECK_DB=$database CHECK_STAGE=$stage $openroad flow/check/floorplan_check.tcl 2>&1 | tee "$reports/floorplan_check.rpt"
if [ "${PIPESTATUS[0]}" -ne 0 ]; then
    failed=1
fi

# clock tree
# Each mode and corner gets its own session, because corners loaded together mix their latencies.
if [ "$stage" != place ]; then
    rm -f "$reports/clock.rpt"
    for mode in func shift; do
        for corner in slow fast; do
            report=$reports/clock_${mode}_${corner}.rpt
            rm -f "$report"
            CHECK_DB=$database CLOCK_MODE=$mode CLOCK_CORNER=$corner CLOCK_REPORT=$report \
                $openroad flow/check/clock_report.tcl > "$reports/clock_${mode}_${corner}.log" 2>&1
            status=$?
            if [ $status -ne 0 ]; then
                failed=1
                if [ ! -s "$report" ]; then
                    echo "FAIL clock report $mode $corner ended with status $status, see $reports/clock_${mode}_${corner}.log" > "$report"
                fi
            fi
            cat "$report" >> "$reports/clock.rpt"
            echo >> "$reports/clock.rpt"
        done
    done
    cat "$reports/clock.rpt"
fi

if [ $failed -ne 0 ]; then
    echo "checks on $database: failed"
    exit 1
fi
echo "checks on $database: passed"
