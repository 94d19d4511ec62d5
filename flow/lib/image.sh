#!/usr/bin/env bash
# Layout picture of a stage database
#
#   flow/lib/image.sh STAGE_ODB OUTPUT.png
set -euo pipefail

if [ $# -ne 2 ]; then
    echo "usage: $0 STAGE_ODB OUTPUT.png" >&2
    exit 2
fi
if [ -z "${FLOW_HOME:-}" ]; then
    echo "image: FLOW_HOME is not set" >&2
    exit 2
fi
database=$(realpath "$1")
output=$(realpath -m "$2")
[ -f "$database" ] || { echo "image: no database $1" >&2; exit 1; }
lib_dir=$(dirname "$(realpath "$0")")
lef_dir=$FLOW_HOME/platforms/asap7/lef
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

STAGE_DATABASE=$database STAGE_DEF=$work/stage.def \
    openroad -no_init -no_splash -exit -threads 1 "$lib_dir/write_def.tcl" >"$work/def.log" 2>&1 \
    || { tail -20 "$work/def.log" >&2; echo "image: openroad failed on $database" >&2; exit 1; }

# The LEF/DEF reader warns once for every layer purpose that is left out, so its output goes to a log.
lefs=()
for lef in asap7_tech_1x_201209.lef asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef fakeram7_128x64.lef fakeram7_256x32.lef; do
    lefs+=(--lef "$lef_dir/$lef")
done
mkdir -p "$(dirname "$output")"
"${PYTHON_EXE:-python3}" "$lib_dir/image.py" "$work/stage.def" "$output" "${lefs[@]}" >"$work/image.log" 2>&1 \
    || { tail -20 "$work/image.log" >&2; echo "image: rendering failed" >&2; exit 1; }
grep '^image:' "$work/image.log"
