#!/bin/sh
# Flat timing of pau_top with its four tiles: netlists and parasitics of each level, then flat_timing.tcl
set -u

flat=$BUILD/flat
mkdir -p $flat

# Files are named from the checkout in what the run prints, so that a report excerpt does not
# carry the paths of the machine that ran it.
relative() {
  case $1 in
    "${PROJECT_ROOT:?}"/*) echo "${1#"$PROJECT_ROOT"/}" ;;
    *) echo "$1" ;;
  esac
}

rm -f $flat/summary.txt $flat/clocks.source $flat/*/rows.txt $flat/*/problems.txt

# databases
tile_db=$BUILD/pau_tile/final.odb
top_db=${FLAT_TOP_DB:-}
for candidate in $BUILD/pau_top/final.odb \
  $BUILD/pau_top/route.odb $BUILD/pau_top/place.odb; do
  if [ -z "$top_db" ] && [ -f $candidate ]; then
    top_db=$candidate
  fi
done
if [ ! -f $tile_db ] || [ ! -f "$top_db" ]; then
  echo "flat: no tile database at $(relative $tile_db) or no top database" >&2
  exit 1
fi

# netlist and parasitics of one level
# Signoff's SPEF is taken when it is newer than the database. Before routing, the parasitics are
# estimated from placement.
prepare() {
  name=$1
  database=$2
  rc=$3
  spef=$BUILD/signoff/$name/parasitics/SS.spef
  if [ -f $spef ] && [ $spef -nt $database ]; then
    parasitics="read from $(relative $spef)"
    step=""
  elif [ "$(basename $database)" = place.odb ] || [ "$(basename $database)" = cts.odb ]; then
    spef=$flat/$name.spef
    parasitics="estimated from placement"
    step="estimate_parasitics -placement -spef_file $spef"
  else
    spef=$flat/$name.spef
    parasitics="extracted"
    step="extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $spef"
  fi
  echo "$name: $(relative $database), parasitics $parasitics" > $flat/$name.source
  if [ "$(basename $database)" = place.odb ]; then
    echo "clocks: ideal at the top, which has no tree yet; tile registers at their own tree's arrival less its mean" > $flat/clocks.source
  fi
  openroad -no_init -no_splash -exit -threads $NUM_CORES -log $flat/$name.log <<EOF
source $PLATFORM_DIR/liberty_suppressions.tcl
foreach lib {$FLAT_SS_LIBS} { read_liberty \$lib }
read_db $database
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    if {[\$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [\$master getName]
    }
  }
}
write_verilog -remove_cells \$physical $flat/$name.v
source $rc
$step
EOF
  status=$?
  echo $spef > $flat/$name.spef_path
  return $status
}

prepare pau_tile $tile_db $PLATFORM_DIR/setRC.tcl > $flat/pau_tile.out 2>&1 &
tile_job=$!
prepare pau_top $top_db $PROJECT_ROOT/flow/top/rc.tcl > $flat/pau_top.out 2>&1 &
top_job=$!
failed=0
wait $tile_job || failed=1
wait $top_job || failed=1
if [ $failed -ne 0 ] || [ ! -s $(cat $flat/pau_tile.spef_path) ] || [ ! -s $(cat $flat/pau_top.spef_path) ]; then
  echo "flat: netlists or parasitics not written, see $(relative $flat)/pau_tile.out and pau_top.out" >&2
  exit 1
fi

# one session for each mode and corner
# Signoff's SPEF of a corner replaces the slow one where it exists. ASAP7 has one set of
# extraction rules, so the slow and fast corners share the extracted values.
run() {
  mode=$1
  corner=$2
  tile_spef=$(cat $flat/pau_tile.spef_path)
  top_spef=$(cat $flat/pau_top.spef_path)
  case $tile_spef in $BUILD/signoff/*) tile_spef=$(dirname $tile_spef)/$corner.spef ;; esac
  case $top_spef in $BUILD/signoff/*) top_spef=$(dirname $top_spef)/$corner.spef ;; esac
  if [ $corner = SS ]; then
    libs=$FLAT_SS_LIBS
  else
    libs=$FLAT_FF_LIBS
  fi
  clocks=propagated
  if [ -f $flat/clocks.source ]; then
    clocks=ideal
  fi
  env FLAT_MODE=$mode FLAT_CLOCKS=$clocks FLAT_CORNER=$corner FLAT_OUT=$flat/${mode}_$corner FLAT_LIBS="$libs" \
    FLAT_TILE_NETLIST=$flat/pau_tile.v FLAT_TOP_NETLIST=$flat/pau_top.v \
    FLAT_TILE_SPEF=$tile_spef FLAT_TOP_SPEF=$top_spef \
    sta -no_init -no_splash -threads 1 -exit $PROJECT_ROOT/flow/flat_timing.tcl > $flat/${mode}_$corner.log 2>&1
}

jobs=""
for mode in func shift; do
  for corner in SS FF; do
    run $mode $corner &
    jobs="$jobs $!"
  done
done
for job in $jobs; do
  wait $job || failed=1
done

# summary
{
  echo "# pau_top flat with g_tile[0..3].u_tile, slack in ps"
  cat $flat/pau_top.source $flat/pau_tile.source
  if [ -f $flat/clocks.source ]; then
    cat $flat/clocks.source
  else
    echo "clocks: propagated at both levels"
  fi
  echo "a failure: any negative slack below, a missing file, an unlinked cell, or over $FLAT_UNANNOTATED_PCT% of nets unannotated"
  echo
  printf "%-5s %-6s %-5s %8s %9s" mode corner check WNS TNS
  for index in 0 1 2 3; do
    printf " %8s %8s" tile${index}_in tile${index}_out
  done
  echo
  for mode in func shift; do
    for corner in SS FF; do
      if [ -f $flat/${mode}_$corner/rows.txt ]; then
        while read -r row; do
          printf "%-5s %-6s %-5s %8s %9s %8s %8s %8s %8s %8s %8s %8s %8s\n" $row
        done < $flat/${mode}_$corner/rows.txt
      else
        echo "$mode $corner: no result, see $(relative $flat/${mode}_$corner.log)"
      fi
      if [ -s $flat/${mode}_$corner/problems.txt ]; then
        sed "s/^/  $mode $corner: /" $flat/${mode}_$corner/problems.txt
      fi
    done
  done
} > $flat/summary.txt
cat $flat/summary.txt
exit $failed
