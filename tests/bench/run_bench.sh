#!/usr/bin/env bash
set -euo pipefail

usage() {
  cat <<'TEXT'
usage: tests/bench/run_bench.sh [--simulator] [--sources FILE] [--cases DIR] [--period NS] [RUN...] [-- PLUSARG...]

Builds the top-level testbench in Verilator and runs the named cases (every
run of design.json's bench by default) from the repository root, one log each
in build/bench/logs. --simulator runs them in the project's simulator, whose
command prefix is taken from $BENCH_SIMULATOR. --sources takes
the design's source list from FILE instead of design.json, and --cases reads
the case folders from DIR instead of tests/cases.
TEXT
}

ROOT=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
cd "$ROOT"
BUILD=build/bench
SIMULATOR=verilator
SOURCES=
CASES=
PERIOD=0.909
RUNS=()
EXTRA=()

while [ $# -gt 0 ]; do
  case "$1" in
    --simulator) SIMULATOR=project ;;
    --sources) SOURCES=$2; shift ;;
    --cases) CASES=$2; shift ;;
    --period) PERIOD=$2; shift ;;
    -h|--help) usage; exit 0 ;;
    --) shift; EXTRA=("$@"); break ;;
    *) RUNS+=("$1") ;;
  esac
  shift
done

mkdir -p "$BUILD/logs"

# SOURCES AND RUNS
LIST="$BUILD/sources.f"
if [ -n "$SOURCES" ]; then
  cp "$SOURCES" "$LIST"
elif [ -f design.json ]; then
  python3 - design.json > "$LIST" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
for folder in design.get("inc") or []:
    print("+incdir+" + folder)
for path in design["files"]:
    print(path)
PY
else
  ls rtl/*.sv > "$LIST"
fi

# Macro and kit cell models, which design.json names only by module
if [ -z "$SOURCES" ]; then
  ls tb/macros/*.v >> "$LIST"
  echo tests/bench/kit_cells.v >> "$LIST"
fi
echo "tb/peony_s3d_tb.sv" >> "$LIST"

if [ ${#RUNS[@]} -eq 0 ]; then
  if [ -f design.json ]; then
    mapfile -t RUNS < <(python3 - design.json <<'PY'
import json, sys
bench = json.load(open(sys.argv[1]))["bench"]
for plusargs in bench["plusargs"]:
    print(plusargs.split("case=")[1].split()[0])
PY
)
  else
    RUNS=(workload sbs_edges overlap abutting depth_steps stalls late_dma ring_traffic test_mode reset_pclk_long reset_ring_cut reset_cdc)
  fi
fi

# BUILD
if [ "$SIMULATOR" = verilator ]; then
  verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --x-initial unique --x-assign unique \
    --top-module peony_s3d_tb --Mdir "$BUILD/obj" -o bench -f "$LIST" \
    > "$BUILD/logs/build.log" 2>&1 || { tail -30 "$BUILD/logs/build.log"; exit 1; }
elif [ -z "${BENCH_SIMULATOR:-}" ]; then
  echo "BENCH_SIMULATOR is not set" >&2
  exit 1
fi

# RUNS
failed=0
total=0
printf "%-14s %-8s %8s  %s\n" run result seconds figures
for run in "${RUNS[@]}"; do
  log="$BUILD/logs/$run.log"
  plusargs=("+case=$run" "${EXTRA[@]}")
  [ -n "$CASES" ] && plusargs+=("+case_dir=$CASES/$run")
  start=$(date +%s.%N)
  if [ "$SIMULATOR" = verilator ]; then
    "$BUILD/obj/bench" "${plusargs[@]}" "+period_ns=$PERIOD" > "$log" 2>&1 || true
  else
    $BENCH_SIMULATOR -f "$LIST" --top peony_s3d_tb "${plusargs[@]}" "+period_ns=$PERIOD" > "$log" 2>&1 || true
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1 || true)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" "$log"; then
    result=pass
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  figures=$(grep -E "^FIGURE (pixels_per_cycle|latency_cycles)" "$log" | cut -d' ' -f2- | paste -sd' ' || true)
  printf "%-14s %-8s %8.2f  %s\n" "$run" "$result" "$seconds" "$figures"
done
printf "%-14s %-8s %8.2f\n" total "$failed failed" "$total"
[ "$failed" -eq 0 ]
