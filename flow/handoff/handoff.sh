#!/usr/bin/env bash
# Hand-off views for PHY integration

set -euo pipefail

here=$(dirname "$0")
out=${HANDOFF_DIR:?}
views=${HANDOFF_PART_VIEWS:?}
part=${HANDOFF_PART_RESULTS:?}
top=${HANDOFF_TOP_RESULTS:?}
part_sdc=${HANDOFF_PART_SDC:?}
top_sdc=${HANDOFF_TOP_SDC:?}
power=${HANDOFF_POWER:?}
maps=${HANDOFF_IR_MAPS:?}
corners=${HANDOFF_CORNERS:?}
platform=${PLATFORM_DIR:?}
limit=${HANDOFF_TIMEOUT:-3600}
part_out=$out/brt_part
top_out=$out/brt_top
sdc_out=$out/sdc
logs=$out/logs
work=$logs/work
failed=""
started=$SECONDS

say() { echo "handoff: $*"; }
die() { echo "handoff: FAILED: $*"; exit 1; }
trap 'echo "handoff: FAILED at line $LINENO: $BASH_COMMAND"' ERR

# Check the tools and every input before the first session
for tool in openroad sta python3 timeout sha256sum; do
  command -v $tool > /dev/null || die "no $tool on the path"
done
[ -x "${PYTHON_EXE:-}" ] || die "PYTHON_EXE names no Python with the klayout module"
missing=""
for file in $part/6_final.{odb,v,spef,gds} $top/6_final.{odb,v,spef,gds} $part_sdc $top_sdc \
  $views/brt_part.lef $(for corner in $corners; do echo $views/brt_part_$corner.lib; done) \
  $power/{part,top}-{full,idle,partial}/report.json $maps/ir_brt_top.png $maps/ir_brt_part.png; do
  [ -s $file ] || missing="$missing $file"
done
[ -z "$missing" ] || die "missing inputs:$(printf '\n  %s' $missing)"

# Clear what an earlier run wrote, but never the partition's own views,
# which the top is built against
rm -rf $top_out $sdc_out $logs
rm -f $part_out/brt_part.{gds,v,spef} $part_out/brt_part_*_shift.lib
rm -f $out/power.csv $out/ir_brt_*.png $out/README.txt $out/SHA256SUMS
mkdir -p $part_out $top_out $sdc_out $work

# Run one session with its own log and a time limit
run() {
  local name=$1 start=$SECONDS status=0
  shift
  say "$name"
  timeout $limit "$@" > $logs/$name.log 2>&1 || status=$?
  if [ $status -eq 124 ]; then
    say "$name ran over $limit s, see $logs/$name.log"
  elif [ $status -ne 0 ]; then
    say "$name exited with $status, see $logs/$name.log"
  else
    say "$name took $((SECONDS - start)) s"
  fi
  return $status
}
session() {
  run "$@" || die "$1"
}
written() {
  for file in "$@"; do
    [ -s $file ] || die "no $file was written"
  done
}

# Keep a shift view only where it differs from the functional one, apart
# from the library's name on the first line
shift_kept=""
shift_same=""
keep_shift() {
  local func=$1 shifted=$2 kept=$3
  if cmp -s <(tail -n +2 $func) <(tail -n +2 $shifted); then
    say "$(basename $kept) is the same as $(basename $func), not kept"
    shift_same="$shift_same $(basename $kept)"
  else
    mv $shifted $kept
    say "kept $kept"
    shift_kept="$shift_kept $(basename $kept)"
  fi
}

# Copy the layouts, netlists and extracted wires
for level in part top; do
  results=$part
  [ $level = top ] && results=$top
  for suffix in gds v spef; do
    cp $results/6_final.$suffix $out/brt_$level/brt_$level.$suffix
  done
  say "copied brt_$level GDS, netlist and SPEF from $results"
done

# Write the timing views by level, mode and corner, and the top's layout
# view in the first session. The partition's functional views are those
# of part-views, and its shift views come first, because the top's shift
# views are written with them.
lef=$top_out/brt_top.lef
for view in part:shift top:func top:shift; do
  level=${view%:*}
  mode=${view#*:}
  results=$part
  sdc=$part_sdc
  [ $level = top ] && results=$top && sdc=$top_sdc
  for corner in $corners; do
    func=$out/brt_$level/brt_${level}_$corner.lib
    [ $level = part ] && func=$views/brt_part_$corner.lib
    lib=$func
    [ $mode = shift ] && lib=$work/brt_${level}_${corner}_shift.lib
    layout=""
    [ $level = top ] && layout=$lef
    session ${level}_${mode}_$corner env SIGNOFF_MODE=$mode HANDOFF_DESIGN=brt_$level HANDOFF_CORNER=$corner \
      HANDOFF_ODB=$results/6_final.odb HANDOFF_SPEF=$results/6_final.spef HANDOFF_SDC=$sdc \
      HANDOFF_PART_VIEWS=$views HANDOFF_PART_SHIFT=$part_out HANDOFF_OUT_LIB=$lib HANDOFF_OUT_LEF=$layout \
      PLATFORM_DIR=$platform openroad -no_splash -no_init -threads 4 -exit $here/timing_view.tcl
    written $lib
    if [ -n "$layout" ]; then
      written $lef
      lef=""
    fi
    if [ $mode = shift ]; then
      keep_shift $func $lib $out/brt_$level/brt_${level}_${corner}_shift.lib
    fi
  done
done

# Write each level's constraints in both modes and read them back on the
# handed-off netlist and wires
for level in part top; do
  results=$part
  sdc=$part_sdc
  [ $level = top ] && results=$top && sdc=$top_sdc
  for mode in func shift; do
    written_sdc=$sdc_out/brt_${level}_$mode.sdc
    session sdc_${level}_$mode env SIGNOFF_MODE=$mode HANDOFF_DESIGN=brt_$level HANDOFF_ODB=$results/6_final.odb \
      HANDOFF_SPEF=$results/6_final.spef HANDOFF_SDC=$sdc HANDOFF_OUT_SDC=$written_sdc HANDOFF_PART_VIEWS=$views \
      HANDOFF_PART_SHIFT=$part_out PLATFORM_DIR=$platform \
      openroad -no_splash -no_init -threads 4 -exit $here/constraints.tcl
    written $written_sdc
    session readback_${level}_$mode env SIGNOFF_MODE=$mode HANDOFF_DESIGN=brt_$level \
      HANDOFF_NETLIST=$out/brt_$level/brt_$level.v HANDOFF_SPEF=$out/brt_$level/brt_$level.spef \
      HANDOFF_SDC=$written_sdc HANDOFF_PART_VIEWS=$views HANDOFF_PART_SHIFT=$part_out PLATFORM_DIR=$platform \
      sta -no_init -no_splash -threads 4 -exit $here/readback.tcl
    if grep -F "$(basename $written_sdc) line" $logs/readback_${level}_$mode.log; then
      die "the timer does not take $written_sdc as written"
    fi
    grep '^Read back' $logs/readback_${level}_$mode.log || die "readback_${level}_$mode gave no result"
  done
done

# Tabulate the power runs
session power_table python3 $here/power_table.py $power --part-odb $part/6_final.odb --top-odb $top/6_final.odb \
  --out $out/power.csv
grep '^handoff:' $logs/power_table.log

# Copy the full-load IR maps
for level in top part; do
  [ "$(head -c 4 $maps/ir_brt_$level.png | tail -c 3)" = PNG ] || die "$maps/ir_brt_$level.png is no PNG picture"
  cp $maps/ir_brt_$level.png $out/
done
say "copied the IR maps from $maps"

# Check that the top's GDS holds the partition handed off beside it
if run check_gds $PYTHON_EXE $here/check_gds.py $out/brt_top/brt_top.gds $out/brt_part/brt_part.gds; then
  grep '^handoff:' $logs/check_gds.log
else
  grep -E '^(handoff|FAIL)' $logs/check_gds.log || true
  failed="$failed check_gds"
fi

# Write the notes
say "writing $out/README.txt"
python3 $here/readme.py --part-results $part --top-results $top --part-views $views --power $power \
  --ir-maps $maps --shift-kept "$shift_kept" --shift-same "$shift_same" > $out/README.txt

# List what was written
rm -rf $work
(cd $out && find . -path ./logs -prune -o -type f ! -name SHA256SUMS ! -name '*.log' -print | sort | xargs sha256sum > SHA256SUMS)
say "wrote, in $out:"
(cd $out && find . -path ./logs -prune -o -type f ! -name '*.log' -printf '%s %P\n' | sort -k2 | numfmt --to=iec --field=1 --padding=7)
if [ "$(realpath $views)" != "$(realpath $part_out)" ]; then
  say "the partition's LEF and functional views are in $views:"
  (cd $views && ls brt_part.lef brt_part_*.lib | grep -v _shift | xargs stat -c '%s %n' | numfmt --to=iec --padding=7)
fi
say "took $((SECONDS - started)) s, logs in $logs"
[ -z "$failed" ] || die "$failed"
say "done"
