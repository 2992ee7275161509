#!/usr/bin/env bash
# Stages by content on a built checkout: new dates and a changed picture
# redo no stage. Usage: check_content.sh REPORT_DIR PICTURE MAKE_ARGS...
set -uo pipefail

report_dir=$1
picture=$2
shift 2
mkdir -p "$report_dir"

# Commands that only a stage runs: a stock flow step, an ECO step, the GDS
# merge, synthesis and the ECO copy of the sources
stage_pattern='flow\.sh [0-9a-z_]+|RUN_SCRIPT=[^ ]+|\<do-[0-9][0-9a-z_]*|do-gds|def2stream|SYNTH_DIR=|cp --parents'
status=0

# $1 names the case, the rest is the make command line
dry_run() {
    local name=$1
    shift
    make -n "$@" > "$report_dir/$name.txt" 2>&1
    local make_status=$?
    if [ $make_status -ne 0 ]; then
        echo "FAIL $name: make -n $* exits $make_status"
        tail -5 "$report_dir/$name.txt"
        status=1
    elif grep -oE "$stage_pattern" "$report_dir/$name.txt" > "$report_dir/$name.stages"; then
        echo "FAIL $name: make -n $* would redo stages"
        head -20 "$report_dir/$name.stages"
        status=1
    else
        echo "PASS $name: make -n $* redoes no stage"
    fi
}

test -f "$picture" || { echo "FAIL no picture $picture"; exit 1; }
git ls-files | xargs touch
dry_run touched "$@" final eco-layout-b

# The picture's content changes and comes back, each time by its own make run
saved=$(mktemp)
cp "$picture" "$saved"
printf 'content check\n' >> "$picture"
dry_run picture "$@" eco-layout-b
cp "$saved" "$picture"
rm -f "$saved"
dry_run picture_back "$@" eco-layout-b
exit $status
