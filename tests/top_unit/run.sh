#!/bin/bash
# Builds the unit bench of the AXI4 slave, window table and posted-write buffer and runs each test
set -euo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/unit_top}
mkdir -p "$build"

verilator --binary --timing -j 2 --assert -Wno-fatal -Wno-lint -Wno-style \
  --top-module top_unit_tb --Mdir "$build" -o top_unit_tb \
  rtl/rmg_axi_fifo.sv rtl/rmg_axi_slave.sv rtl/rmg_window.sv rtl/rmg_wbuf.sv rtl/rmg_wbuf_bank.sv \
  rtl/rmg_sram_2p_128x64.sv rtl/rmg_clock_gate.sv tb/fakeregfile_128x64.sv \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" tests/top_unit/top_unit_tb.sv > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; exit 1; }

status=0
for run in "test=random seed=1" "test=random seed=2" "test=ordering" "test=errors" "test=link_down" \
           "test=throughput" "test=windows seed=3"; do
  args=()
  for word in $run; do
    args+=("+$word")
  done
  log="$build/${run// /_}.log"
  "$build/top_unit_tb" "${args[@]}" > "$log" 2>&1 || true
  result=$(grep -E "UNIT (PASS|FAIL)" "$log" | tail -1 || true)
  if [ "$result" != "UNIT PASS" ] || grep -qE "%Error|Assertion failed" "$log"; then
    echo "FAIL $run: ${result:-no result} (see $log)"
    status=1
  else
    echo "pass $run: $(grep -E 'writes, .* reads' "$log")"
  fi
  grep "^FIGURE" "$log" || true
done
exit $status
