#!/usr/bin/env bash
# Unit benches of the link port: Verilator runs on two threads, and a four-state run on Icarus
set -u
cd "$(dirname "$0")/../.."

build=${PORT_BUILD_DIR:-build/unit_port}
mkdir -p "$build"
failed=0
passed=0

rtl="rtl/rmg_sync.sv rtl/rmg_reset_sync.sv rtl/rmg_clock_gate.sv rtl/rmg_port_crc.sv rtl/rmg_port_link_ctrl.sv
     rtl/rmg_port_tx_pack.sv rtl/rmg_port_tracker.sv rtl/rmg_port_tx_fifo.sv rtl/rmg_port_tx_link.sv
     rtl/rmg_port_rx_link.sv rtl/rmg_port_rx_buffer.sv rtl/rmg_port_rsp.sv rtl/rmg_port.sv"
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# the default depth (10), and the two ends of the legal range
for depth in 10 8 24; do
  if ! verilator --binary --timing -j 2 --assert --x-initial unique -Wno-fatal -Wno-lint -Wno-style --top-module rmg_port_tb \
      -GDEPTH=$depth -Mdir "$build/obj_$depth" tests/port/rmg_port_tb.sv $rtl "$cells" > "$build/build_$depth.log" 2>&1; then
    echo "FAIL build of rmg_port_tb at depth $depth (see $build/build_$depth.log)"
    exit 1
  fi
done

run_bench() {
  local depth=$1
  local name=$2
  shift 2
  local log="$build/$name.log"
  timeout 300 "$build/obj_$depth/Vrmg_port_tb" "$@" > "$log" 2>&1
  if grep -q -x "BENCH PASS" "$log" && ! grep -q "ERROR\|%Error\|BENCH FAIL" "$log"; then
    echo "PASS $name $(grep -h '^FIGURE link' "$log")"
    passed=$((passed + 1))
  else
    echo "FAIL $name (see $log)"
    grep -m 5 "ERROR\|%Error" "$log"
    failed=$((failed + 1))
  fi
}

run_bench 10 basic +test=basic
run_bench 10 throughput +test=throughput
run_bench 10 crc +test=crc
run_bench 10 timeout +test=timeout
run_bench 10 sync +test=sync
run_bench 10 link_reset +test=link_reset +seed=1
run_bench 10 core_reset +test=core_reset
run_bench 10 credits +test=credits
run_bench 10 held +test=held
run_bench 10 init +test=init
run_bench 10 resets +test=resets +seed=4 +phase_ps=437
run_bench 10 init_reset +test=init_reset
run_bench 10 init_reset_phase +test=init_reset +phase_ps=771
run_bench 10 random_1 +test=random +seed=1
run_bench 10 random_2 +test=random +seed=2 +phase_ps=610 +verilator+rand+reset+2 +verilator+seed+2
run_bench 10 random_3 +test=random +seed=3 +phase_ps=955 +verilator+rand+reset+2 +verilator+seed+3
run_bench 10 sync_retry +test=sync_retry
run_bench 10 credit_timeout +test=credit_timeout
run_bench 10 timeout_phase +test=timeout_phase
run_bench 10 unused_kind +test=unused_kind
run_bench 10 timeout_raise +test=timeout_raise +watchdog_ns=1400000
run_bench 10 core_reset_random_start +test=core_reset +verilator+rand+reset+2 +verilator+seed+7
run_bench 10 init_random_start +test=init +verilator+rand+reset+2 +verilator+seed+8
run_bench 10 first_row +test=first_row
run_bench 10 first_row_random_start +test=first_row +verilator+rand+reset+2 +verilator+seed+9
run_bench 10 link_first_row +test=link_first_row
run_bench 10 link_first_row_random_start +test=link_first_row +phase_ps=350 +verilator+rand+reset+2 +verilator+seed+11
run_bench 10 core_sweep +test=core_sweep
run_bench 10 core_sweep_phase +test=core_sweep +phase_ps=720
run_bench 10 link_sweep +test=link_sweep
run_bench 10 link_sweep_phase +test=link_sweep +phase_ps=560 +reset_phase_ps=850
run_bench 10 reset_handshake +test=reset_handshake
run_bench 10 reset_handshake_phase +test=reset_handshake +phase_ps=650
run_bench 10 reset_orders +test=reset_orders
run_bench 10 reset_orders_random_start +test=reset_orders +phase_ps=480 +verilator+rand+reset+2 +verilator+seed+10
run_bench 8 held_depth_8 +test=held
run_bench 8 random_depth_8 +test=random +seed=5 +phase_ps=120
run_bench 8 timeout_depth_8 +test=timeout
run_bench 8 sync_retry_depth_8 +test=sync_retry
run_bench 24 held_depth_24 +test=held
run_bench 24 random_depth_24 +test=random +seed=6 +phase_ps=780
run_bench 24 timeout_depth_24 +test=timeout
run_bench 24 sync_retry_depth_24 +test=sync_retry

# four-state check of the outputs after reset (Icarus)
if iverilog -g2012 -o "$build/x_tb.vvp" -s rmg_port_x_tb tests/port/rmg_port_x_tb.sv $rtl "$cells" \
    > "$build/x_build.log" 2>&1; then
  timeout 120 vvp -n "$build/x_tb.vvp" > "$build/four_state.log" 2>&1
  if grep -q -x "BENCH PASS" "$build/four_state.log" && ! grep -q "ERROR" "$build/four_state.log"; then
    echo "PASS four_state"
    passed=$((passed + 1))
  else
    echo "FAIL four_state (see $build/four_state.log)"
    failed=$((failed + 1))
  fi
else
  echo "FAIL build of rmg_port_x_tb (see $build/x_build.log)"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
