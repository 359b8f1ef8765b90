#!/usr/bin/env bash
# Unit benches of the reorder buffer and the register port (Verilator, two threads)
set -u
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/unit_rob}
mkdir -p "$build"
failed=0
passed=0

rtl_rob="rtl/rmg_rob.sv rtl/rmg_rob_lane.sv rtl/rmg_rob_arbiter.sv rtl/rmg_clock_gate.sv
         rtl/rmg_sram_2p_128x64.sv tb/fakeregfile_128x64.sv
         $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
rtl_regs="rtl/rmg_regs.sv rtl/rmg_semaphores.sv rtl/rmg_clock_gate.sv
          $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

build_bench() {
  local top=$1
  shift
  verilator --binary --timing -j 2 --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
    --top-module "$top" -Mdir "$build/obj_$top" "$@" > "$build/build_$top.log" 2>&1
}

run_bench() {
  local top=$1
  local name=$2
  shift 2
  local log="$build/$top.$name.log"
  timeout 120 "$build/obj_$top/V$top" "$@" > "$log" 2>&1
  if grep -qx "BENCH PASS" "$log" && ! grep -q "ERROR\|%Error\|BENCH FAIL" "$log"; then
    echo "PASS $top $name ($(grep -h '^FIGURE' "$log" | tr '\n' ' ')$(grep -h 'cycles$' "$log"))"
    passed=$((passed + 1))
  else
    echo "FAIL $top $name (see $log)"
    tail -n 5 "$log"
    failed=$((failed + 1))
  fi
}

if ! build_bench rmg_rob_tb tests/rob/rmg_rob_tb.sv $rtl_rob; then
  echo "FAIL build of rmg_rob_tb (see $build/build_rmg_rob_tb.log)"
  exit 1
fi
if ! build_bench rmg_regs_tb tests/rob/rmg_regs_tb.sv $rtl_regs; then
  echo "FAIL build of rmg_regs_tb (see $build/build_rmg_regs_tb.log)"
  exit 1
fi

run_bench rmg_rob_tb order_1 +test=order +seed=1
run_bench rmg_rob_tb order_2 +test=order +seed=2
run_bench rmg_rob_tb priority +test=priority
run_bench rmg_rob_tb errors +test=errors
run_bench rmg_rob_tb drain +test=drain +seed=4
run_bench rmg_rob_tb full +test=full
run_bench rmg_rob_tb backpressure +test=backpressure +seed=3
run_bench rmg_rob_tb throughput +test=throughput
run_bench rmg_rob_tb stream +test=stream
run_bench rmg_regs_tb registers +seed=1

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
