#!/usr/bin/env bash
# Flat timing of the top with its eight partitions linked as netlists, one corner per session
# usage: run.sh TOP_ODB TOP_SPEF PARTITION_ODB PARTITION_SPEF [ss|ff ...]
#        run.sh --no-spef TOP_ODB PARTITION_ODB [ss|ff ...]
# A SPEF argument is a file used at both corners, or a folder holding slow.spef and fast.spef
# or SS.spef and FF.spef (also under parasitics/, as a sign-off output folder has them), or
# 6_final.spef.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
cd "$here/../.."

usage() {
  sed -n 3,4p "$0" | sed 's/^# //' >&2
  exit 2
}

with_spef=1
if [ "${1:-}" = "--no-spef" ]; then
  with_spef=0
  shift
  [ $# -ge 2 ] || usage
  top_odb=$1
  partition_odb=$2
  shift 2
else
  [ $# -ge 4 ] || usage
  top_odb=$1
  top_spef=$2
  partition_odb=$3
  partition_spef=$4
  shift 4
fi
corners=("$@")
[ ${#corners[@]} -gt 0 ] || corners=(ss ff)

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
library_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
lef_dir=$FLOW_HOME/platforms/asap7/lef
work=$PWD/build/flat_timing
mkdir -p "$work"

failed() {
  echo "$1"
  echo "FLAT TIMING FAIL"
  exit 1
}

for database in "$top_odb" "$partition_odb"; do
  [ -s "$database" ] || failed "missing database $database"
done

# SPEF of one corner: a file, or a folder with slow.spef/fast.spef, sign-off's SS.spef/FF.spef
# or 6_final.spef
spef_for() {
  local given=$1 name=$2 tag=$3
  if [ -f "$given" ]; then
    echo "$given"
    return
  fi
  for candidate in "$given/$name.spef" "$given/$tag.spef" "$given/parasitics/$name.spef" \
      "$given/parasitics/$tag.spef" "$given/6_final.spef"; do
    if [ -s "$candidate" ]; then
      echo "$candidate"
      return
    fi
  done
}

# Liberty of one corner, as the platform lists it, for each flavour, and the SRAM's
corner_libraries() {
  local tag=$1
  for flavour in LVT RVT SLVT; do
    echo "$library_dir/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz"
    echo "$library_dir/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz"
    echo "$library_dir/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz"
    echo "$library_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib"
    echo "$library_dir/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz"
  done
  echo "$library_dir/fakeram_256x64.lib"
}

# netlists
write_netlist() {
  local database=$1 netlist=$2
  if ! env FLAT_ODB="$database" FLAT_NETLIST="$netlist" \
      openroad -no_init -no_splash -exit "$here/netlist.tcl" > "${netlist%.v}.log" 2>&1; then
    cat "${netlist%.v}.log"
    return 1
  fi
}
write_netlist "$(realpath "$top_odb")" "$work/top.v" || failed "no netlist of $top_odb"
write_netlist "$(realpath "$partition_odb")" "$work/partition.v" || failed "no netlist of $partition_odb"

# openroad also needs the kit's LEF to link
timer=openroad
if command -v sta > /dev/null; then
  timer=sta
fi
lefs="$lef_dir/asap7_tech_1x_201209.lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef"
lefs="$lefs $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef"
lefs="$lefs $lef_dir/fakeram_256x64.lef"

status=0
for corner in "${corners[@]}"; do
  case $corner in
    ss) tag=SS; spef_name=slow ;;
    ff) tag=FF; spef_name=fast ;;
    *) failed "unknown corner $corner (ss or ff)" ;;
  esac
  folder=$work/$corner
  rm -rf "$folder"
  mkdir -p "$folder"

  libraries=$(corner_libraries $tag)
  for library in $libraries; do
    [ -s "$library" ] || failed "missing Liberty $library"
  done

  corner_top_spef=""
  corner_partition_spef=""
  if [ "$with_spef" -eq 1 ]; then
    corner_top_spef=$(spef_for "$top_spef" $spef_name $tag)
    corner_partition_spef=$(spef_for "$partition_spef" $spef_name $tag)
    [ -n "$corner_top_spef" ] || failed "no $spef_name SPEF of the top in $top_spef"
    [ -n "$corner_partition_spef" ] || failed "no $spef_name SPEF of the partition in $partition_spef"
    corner_top_spef=$(realpath "$corner_top_spef")
    corner_partition_spef=$(realpath "$corner_partition_spef")
  fi

  start=$SECONDS
  result=0
  env FLAT_CORNER=$corner FLAT_WORK="$folder" FLAT_LIBS="$libraries" FLAT_LEFS="$lefs" \
    FLAT_TOP_NETLIST="$work/top.v" FLAT_PARTITION_NETLIST="$work/partition.v" \
    FLAT_TOP_SPEF="$corner_top_spef" FLAT_PARTITION_SPEF="$corner_partition_spef" \
    $timer -no_splash -exit "$here/timing.tcl" > "$folder/timing.log" 2>&1 || result=$?
  echo "=== $corner ($timer, $((SECONDS - start)) s)"
  if [ -s "$folder/summary.txt" ]; then
    sed -n '1,/^worst setup paths/p' "$folder/summary.txt" | sed '$d'
    grep '^FAIL' "$folder/summary.txt" || true
  else
    tail -20 "$folder/timing.log"
    echo "FAIL: no summary"
  fi
  if [ "$result" -ne 0 ] || grep -q '^FAIL' "$folder/summary.txt" 2> /dev/null || [ ! -s "$folder/summary.txt" ]; then
    status=1
  fi
done

if [ "$status" -ne 0 ]; then
  echo "FLAT TIMING FAIL"
  exit 1
fi
echo "FLAT TIMING PASS"
