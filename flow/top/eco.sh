#!/bin/sh
# pau_top ECO stages on a routed database: runs flow/top/STAGE.tcl (eco.tcl by default, or
# change.tcl), and runs it again while its detailed routing stops on a pin without an access
# point (DRT-1231).
#
# The router can stop so on a pin of a cell that the stage did not change, beside one that it
# placed: in the first release-1.2 run, g_port[1].u_force.g_queue[0].sum[35]$_DFF_P_/SE, 77 s into
# the first pass. Each such pin goes to TOP_ECO_ACCESS_PINS, whose cells' nets the next run routes
# again too. The stage fails on any other error, and after five runs.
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
