#!/bin/sh
# Times every variant in each tool of CASE_TOOLS, one log each in $1 (default logs)
set -u
case_dir=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-logs}
mkdir -p "$out"

run_tool() {
  tool=$1
  for sdc in "$case_dir"/constraints/*.sdc; do
    variant=$(basename "$sdc" .sdc)
    case $variant in
      mux_*) top=icg_mux_case ;;
      shift_*) top=icg_shift_case ;;
      *) top=icg_case ;;
    esac
    CASE_TOP=$top CASE_SDC=$variant $tool -no_splash -threads 1 -exit "$case_dir/scripts/time_case.tcl" \
      > "$out/$tool.$variant.log" 2>&1
  done
}

for tool in ${CASE_TOOLS:-openroad sta}; do
  run_tool $tool &
done
wait
