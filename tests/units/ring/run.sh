#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/units/ring
build=${BUILD_DIR:-$root/build/ring}
cells=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell

mkdir -p "$build"
passed=0
failed=0

record() {
  if [ "$1" -eq 0 ]; then
    echo "PASS $2"
    passed=$((passed + 1))
  else
    echo "FAIL $2, see $3"
    failed=$((failed + 1))
  fi
}

# RTL_DIR runs the benches on another copy of the RTL, for example one taken
# from an earlier commit with git show.
rtl=${RTL_DIR:-$root/rtl}
rtl_files=(
  "$rtl/s3d_sync.sv"
  "$rtl/s3d_config_bank.sv"
  "$rtl/s3d_ring.sv"
  "$rtl/s3d_config.sv"
  "$rtl/s3d_clock_gate.sv"
)

# An RTL whose pclk side has no ring reset input is benched without that port.
defines=()
if ! grep -Eq '^\s*input\s+logic\s+ring_rst\b' "$rtl/s3d_config.sv"; then
  defines=(+define+CONFIG_WITHOUT_RING_RESET)
fi
matches=("$cells"/asap7sc7p5t_SEQ_RVT_TT_*.v)
cell_models=("${matches[0]}")

# LINT
for module in s3d_config_bank s3d_ring s3d_config; do
  log=$build/lint_$module.log
  verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module "$module" \
    "$root/tests/units/lint.vlt" "${rtl_files[@]}" "${cell_models[@]}" > "$log" 2>&1
  record $? "lint $module" "$log"
done

# BENCH IN VERILATOR
# The bench's kit cell models stand in for the reset synchronisers' cells.
log=$build/verilator_build.log
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-ZERODLY --x-initial unique --x-assign unique \
  "${defines[@]}" -I"$here" -Mdir "$build/verilator" --top-module tb_ring "$here/tb_ring.sv" "${rtl_files[@]}" \
  "$rtl/s3d_reset_sync.sv" "$root/tests/bench/kit_cells.v" > "$log" 2>&1
record $? "tb_ring build" "$log"

# Clock periods and start phase in ps: the specified pair, pairs close to it,
# pclk slower than ring_clk and edges that coincide.
runs=(
  "10000 909 3300 1"
  "10000 909 0 2"
  "10000 913 1234 3"
  "9990 909 4545 4"
  "10000 1370 777 5"
  "7770 2300 500 6"
  "10000 5000 2500 7"
  "10000 13300 4100 8"
  "3100 710 0 9"
  "25000 909 100 10"
)
if [ -x "$build/verilator/Vtb_ring" ]; then
  for run in "${runs[@]}"; do
    read -r ring pclk phase seed <<< "$run"
    log=$build/tb_ring_${ring}_${pclk}_${phase}.log
    "$build/verilator/Vtb_ring" +verilator+rand+reset+2 +verilator+seed+"$seed" +seed="$seed" \
      +ring_ps="$ring" +pclk_ps="$pclk" +phase_ps="$phase" > "$log" 2>&1
    grep -qx "tb_ring PASS" "$log"
    record $? "tb_ring ring_clk $ring ps, pclk $pclk ps, phase $phase ps" "$log"
  done
fi

# The handshake bench sets its own clocks. Seed 1 runs the directed sweeps
# and a stress; the other seeds run a stress each.
log=$build/verilator_handshake_build.log
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-ZERODLY --x-initial unique --x-assign unique \
  "${defines[@]}" -I"$here" -Mdir "$build/verilator_handshake" --top-module tb_handshake_reset "$here/tb_handshake_reset.sv" \
  "${rtl_files[@]}" "$rtl/s3d_reset_sync.sv" "$root/tests/bench/kit_cells.v" > "$log" 2>&1
record $? "tb_handshake_reset build" "$log"

runs=(
  "1 all"
  "2 stress"
  "3 stress"
  "4 stress"
)
if [ -x "$build/verilator_handshake/Vtb_handshake_reset" ]; then
  for run in "${runs[@]}"; do
    read -r seed test <<< "$run"
    log=$build/tb_handshake_reset_${test}_${seed}.log
    "$build/verilator_handshake/Vtb_handshake_reset" +verilator+rand+reset+2 +verilator+seed+"$seed" +seed="$seed" \
      +test="$test" +stress_steps=3000 > "$log" 2>&1
    grep -qx "tb_handshake_reset PASS" "$log"
    record $? "tb_handshake_reset $test, seed $seed" "$log"
  done
fi

# BENCH IN THE FOUR-STATE SIMULATOR
# SIMULATOR holds the command that compiles and runs a bench from "-f LIST --top TOP".
if [ -n "${SIMULATOR:-}" ]; then
  list=$build/tb_ring.f
  log=$build/tb_ring_four_state.log
  models=("$cells"/asap7sc7p5t_SEQ_RVT_TT_*.v "$cells"/asap7sc7p5t_INVBUF_RVT_TT_*.v "$cells"/asap7sc7p5t_AO_RVT_TT_*.v)
  printf '%s\n' "${defines[@]}" "+incdir+$here" "$here/tb_ring.sv" "${rtl_files[@]}" "$rtl/s3d_reset_sync.sv" "${models[@]}" > "$list"
  $SIMULATOR -f "$list" --top tb_ring > "$log" 2>&1 && grep -qx "tb_ring PASS" "$log"
  record $? "tb_ring four-state" "$log"

  list=$build/tb_handshake_reset.f
  log=$build/tb_handshake_reset_four_state.log
  printf '%s\n' "${defines[@]}" "+incdir+$here" "$here/tb_handshake_reset.sv" "${rtl_files[@]}" "$rtl/s3d_reset_sync.sv" "${models[@]}" > "$list"
  $SIMULATOR -f "$list" --top tb_handshake_reset +seed=5 +stress_steps=1000 > "$log" 2>&1 \
    && grep -qx "tb_handshake_reset PASS" "$log"
  record $? "tb_handshake_reset four-state" "$log"
else
  echo "FAIL four-state benches: SIMULATOR is not set, so they cannot run"
  failed=$((failed + 2))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
