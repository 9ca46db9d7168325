#!/bin/sh
# pau_top hold ECO stage: runs flow/top/eco.tcl, and runs it again while its detailed routing
# stops on a pin without an access point (DRT-1231).
#
# The router stops so where a wire that it drew itself, and that the ECO kept, has a vertex on an
# edge of its first-pass boxes inside a pin (runs/top-eco-access.rst). eco.tcl routes such nets
# again before the router starts. A stop that this check does not foresee costs a run: each pin
# named goes to TOP_ECO_ACCESS_PINS, whose cells' nets the next run routes again too. The stage
# fails on any other error, and after five runs.
#
#     eco.sh TOP_DIR THREADS   (the environment as for eco.tcl)
set -u
dir=$1
threads=$2
pins=$dir/eco_access_pins.txt
rm -f "$pins" "$dir"/eco_attempt_*.log
export TOP_ECO_ACCESS_PINS=$pins
attempt=1
while [ $attempt -le 5 ]; do
    if /usr/bin/time -f "eco: %e s, %M kB" -a -o "$dir/run_times.txt" env OMP_NUM_THREADS="$threads" \
        openroad -no_init -no_splash -exit -threads "$threads" -log "$dir/eco.log" "$TOP_FLOW/eco.tcl"; then
        echo "eco.sh: run $attempt passed"
        exit 0
    fi
    cp "$dir/eco.log" "$dir/eco_attempt_$attempt.log"
    found=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*$/\1/p' "$dir/eco.log")
    if [ -z "$found" ]; then
        echo "eco.sh: run $attempt failed, and not on a pin without access (eco_attempt_$attempt.log)" >&2
        exit 1
    fi
    echo "eco.sh: run $attempt stopped on a pin without access: $found"
    echo "$found" >> "$pins"
    attempt=$((attempt + 1))
done
echo "eco.sh: five runs stopped on pins without access ($pins)" >&2
exit 1
