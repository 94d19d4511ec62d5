#!/bin/bash
# Detailed routing of an ECO round: sessions of flow/lib/eco_route.tcl on the edited database.
# A session that stops on a pin without an access point (exit 3) names that pin's net, and the
# next session starts again from the edited database with that net unrouted too. Any other stop,
# or no route after ECO_ROUTE_SESSIONS sessions, fails the stage.
set -eo pipefail
out=$1
sessions=${ECO_ROUTE_SESSIONS:-6}
[ -f "$out/edited.odb" ] || { echo "eco_route: $out/edited.odb is missing" >&2; exit 1; }
rm -f "$out/access_nets.txt" "$out"/route_try*.log "$out/final.odb" "$out/final.v" "$out/drc.rpt"
for try in $(seq 1 "$sessions"); do
    rc=0
    ECO_OUT=$out ECO_TRY=$try openroad -no_init -no_splash -exit -threads "$THREADS" flow/lib/eco_route.tcl || rc=$?
    if [ $rc -eq 0 ]; then
        exit 0
    fi
    if [ $rc -ne 3 ]; then
        echo "eco_route: session $try failed with exit $rc" >&2
        exit $rc
    fi
done
echo "eco_route: no route after $sessions sessions" >&2
exit 1
