#!/bin/sh
# pau_top ECO stages on a routed database: runs flow/top/STAGE.tcl (eco.tcl by default, or
# change.tcl), and runs it again while its detailed routing stops on a pin without an access
# point (DRT-1231).
#
# The router stops so where a wire that it drew itself, and that the stage kept, has a vertex on
# an edge of its boxes inside a pin (runs/top-eco-access.rst). Both stages route such nets again
# before the router starts (flow/top/access.tcl). A stop that this check does not foresee costs a
# run: each pin named goes to TOP_ECO_ACCESS_PINS, whose cells' nets the next run routes again
# too. The stage fails on any other error, and after five runs.
#
#     eco.sh TOP_DIR THREADS [STAGE]   (the environment as for the stage's script)
set -u
dir=$1
threads=$2
stage=${3:-eco}
pins=$dir/${stage}_access_pins.txt
rm -f "$pins" "$dir"/${stage}_attempt_*.log
export TOP_ECO_ACCESS_PINS=$pins
attempt=1
while [ $attempt -le 5 ]; do
    if /usr/bin/time -f "$stage: %e s, %M kB" -a -o "$dir/run_times.txt" env OMP_NUM_THREADS="$threads" \
        openroad -no_init -no_splash -exit -threads "$threads" -log "$dir/$stage.log" "$TOP_FLOW/$stage.tcl"; then
        echo "eco.sh: $stage run $attempt passed"
        exit 0
    fi
    cp "$dir/$stage.log" "$dir/${stage}_attempt_$attempt.log"
    found=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*$/\1/p' "$dir/$stage.log")
    if [ -z "$found" ]; then
        echo "eco.sh: $stage run $attempt failed, and not on a pin without access (${stage}_attempt_$attempt.log)" >&2
        exit 1
    fi
    echo "eco.sh: $stage run $attempt stopped on a pin without access: $found"
    echo "$found" >> "$pins"
    attempt=$((attempt + 1))
done
echo "eco.sh: five $stage runs stopped on pins without access ($pins)" >&2
exit 1
