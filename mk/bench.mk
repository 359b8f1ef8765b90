# Top-level testbench on the RTL

BENCH_DIR := build/bench
BENCH_BIN := $(BENCH_DIR)/obj/Vrmg_tb
BENCH_PERIOD := 0.8888
BENCH_JOBS ?= 2
BENCH_RTL := $(filter-out rtl/rmg_top.sv rtl/rmg_port.sv,$(sort $(wildcard rtl/*.sv))) rtl/rmg_port.sv rtl/rmg_top.sv
BENCH_TB := tb/fakeregfile_128x64.sv tb/rmg_tb_pkg.sv tb/rmg_tb_axi.sv tb/rmg_tb_peer.sv tb/rmg_tb.sv
BENCH_ICG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# reset_sweep, reset_orders, fence_wrap and reset_edge run here only, because sign-off takes at most twelve bench
# runs (those in design.json). reset_edge asks Verilator for a random start state, which its power-on case needs.
BENCH_RUNS := workload random,seed=1 random,seed=2 ordering errors credits link_down reset_core \
              reset_link reset_both registers latency reset_sweep reset_orders fence_wrap \
              reset_edge,verilator+rand+reset+2,verilator+seed+2

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_TB)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -DFUNCTIONAL -DUNIT_DELAY= \
	  -j $(BENCH_JOBS) --Mdir $(BENCH_DIR)/obj --top-module rmg_tb -o Vrmg_tb \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" $(BENCH_ICG) $(BENCH_RTL) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(BENCH_DIR)/build.log; exit 1; }

# one run, for example RUN=random,seed=2
.PHONY: bench bench-one
bench: $(BENCH_BIN)
	@failed=0; total=0; \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo "+test=$$run" | sed 's/,/ +/g'); \
	  log=$(BENCH_DIR)/$$(echo $$run | tr ',=' '__').log; \
	  $(BENCH_BIN) +verilator+seed+1 $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  seconds=$$(grep -Eo 'cpu [0-9.]+ s' $$log | tail -1 | awk '{print $$2}'); \
	  total=$$(awk -v sum=$$total -v run=$${seconds:-0} 'BEGIN {print sum + run}'); \
	  printf '%-16s %-11s cpu %s s\n' "$$run" "$${verdict:-NO VERDICT}" "$${seconds:-?}"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	printf '%-28s cpu %s s\n' "all runs" "$$total"; \
	exit $$failed

bench-one: $(BENCH_BIN)
	@args=$$(echo "+test=$(RUN)" | sed 's/,/ +/g'); \
	$(BENCH_BIN) +verilator+seed+1 $$args +period_ns=$(BENCH_PERIOD)
