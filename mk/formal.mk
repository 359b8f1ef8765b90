# SymbiYosys proofs

FORMAL_DIR := build/formal

# mutants made at each run
$(FORMAL_DIR)/rmg_port_tracker_head_mutant.sv: rtl/rmg_port_tracker.sv
	mkdir -p $(FORMAL_DIR)
	sed -e 's/^module rmg_port_tracker #(/module rmg_port_tracker_head_mutant #(/' \
	    -e 's/if (alloc_valid && tail == head_next) begin/if (tail == head_next) begin/' $< > $@
	grep -q '^module rmg_port_tracker_head_mutant' $@
	grep -q 'if (tail == head_next) begin' $@

.PHONY: formal formal-head-entry formal-request-kind formal-aw-head formal-aw-head-mutant formal-sync-request \
        formal-read-fence formal-window-offset
formal: formal-head-entry formal-request-kind formal-aw-head formal-aw-head-mutant formal-sync-request \
        formal-read-fence formal-window-offset

# AW queue's head register never takes push_data on a push with a pop
$(FORMAL_DIR)/rmg_axi_fifo_bypass_mutant.sv: rtl/rmg_axi_fifo.sv
	mkdir -p $(FORMAL_DIR)
	sed -e 's/assign bypass = push & (pop ? (write_pointer\[INDEX_WIDTH-1:0\] == next_index)/assign bypass = push \& (pop ? 1'"'"'b0/' $< > $@
	grep -q "assign bypass = push & (pop ? 1'b0" $@

formal-head-entry: $(FORMAL_DIR)/rmg_port_tracker_head_mutant.sv
	sby -f -d $(FORMAL_DIR)/head_entry formal/head_entry.sby > $(FORMAL_DIR)/head_entry.log 2>&1 \
	  || { tail -n 20 $(FORMAL_DIR)/head_entry.log; exit 1; }
	grep -q 'DONE (PASS' $(FORMAL_DIR)/head_entry.log
	@echo "PASS head_entry: tracker with alloc_valid stuck at 1 in the head-entry reload equals the RTL at its outputs"

formal-request-kind:
	mkdir -p $(FORMAL_DIR)
	sby -f -d $(FORMAL_DIR)/request_kind formal/request_kind.sby > $(FORMAL_DIR)/request_kind.log 2>&1 \
	  || { tail -n 20 $(FORMAL_DIR)/request_kind.log; exit 1; }
	grep -q 'DONE (PASS' $(FORMAL_DIR)/request_kind.log
	@echo "PASS request_kind: a write-buffer bank never offers its port a row of kind 3"

# The aw task's sizes must be those of u_aw_queue.
formal-aw-head:
	mkdir -p $(FORMAL_DIR)
	grep -q 'localparam int AW_WIDTH = 8 + 8 + 2 + 3 + 36 + 2;' rtl/rmg_axi_slave.sv \
	  && grep -q 'localparam int AW_DEPTH = 8;' rtl/rmg_axi_slave.sv \
	  && grep -qF "rmg_axi_fifo #(.WIDTH(AW_WIDTH), .DEPTH(AW_DEPTH), .REGISTERED_HEAD(1'b1)) u_aw_queue" rtl/rmg_axi_slave.sv \
	  || { echo "FAIL aw_head: u_aw_queue's parameters are no longer WIDTH 59, DEPTH 8, FREE_SLOT_WRITE 0"; exit 1; }
	for task in aw small; do \
	  sby -f -d $(FORMAL_DIR)/aw_head_$$task formal/fifo_head.sby $$task > $(FORMAL_DIR)/aw_head_$$task.log 2>&1 \
	    || { tail -n 20 $(FORMAL_DIR)/aw_head_$$task.log; exit 1; }; \
	  grep -q 'DONE (PASS' $(FORMAL_DIR)/aw_head_$$task.log || exit 1; \
	  grep -q 'successful proof by k-induction' $(FORMAL_DIR)/aw_head_$$task.log || exit 1; \
	done
	@echo "PASS aw_head: the AW queue's registered head equals the decoded head at its pins (WIDTH 59 DEPTH 8, WIDTH 2 DEPTH 4)"

# The proof must fail on the bypass mutant with a trace from reset.
formal-aw-head-mutant: $(FORMAL_DIR)/rmg_axi_fifo_bypass_mutant.sv
	! sby -f -d $(FORMAL_DIR)/aw_head_bypass_mutant formal/fifo_head.sby aw_bypass_mutant \
	  > $(FORMAL_DIR)/aw_head_bypass_mutant.log 2>&1
	grep -q 'DONE (FAIL' $(FORMAL_DIR)/aw_head_bypass_mutant.log
	grep -q 'returned FAIL for basecase' $(FORMAL_DIR)/aw_head_bypass_mutant.log
	grep -q 'failed assertion fifo_head_miter.valid_head_equal' $(FORMAL_DIR)/aw_head_bypass_mutant.log
	@echo "KILLED bypass mutant: aw_head fails on it, head_data differs while head_valid is high"

# The bad input is a shadow flop that resets to 1 (a mutant that stops every SYNC); its check must fail.
formal-sync-request:
	mkdir -p $(FORMAL_DIR)
	sby -f -d $(FORMAL_DIR)/sync_request_bad formal/sync_request.sby wrong_reset > $(FORMAL_DIR)/sync_request_bad.log 2>&1; \
	  grep -q 'DONE (FAIL' $(FORMAL_DIR)/sync_request_bad.log \
	  || { echo "FAIL sync_request: the check passed on a shadow flop reset to 1"; exit 1; }
	timeout 1200 sby -f -d $(FORMAL_DIR)/sync_request formal/sync_request.sby prove > $(FORMAL_DIR)/sync_request.log 2>&1 \
	  || { tail -n 20 $(FORMAL_DIR)/sync_request.log; echo "FAIL sync_request: proof failed or undecided"; exit 1; }
	grep -q 'DONE (PASS' $(FORMAL_DIR)/sync_request.log
	@echo "PASS sync_request: every reader of the inverted sync_request and its synchronizer sees the RTL's value"

# AR queue slot whose fence flag is not kept once met, and one that misses a commit in the cycle that meets it
$(FORMAL_DIR)/rmg_axi_slave_flag_mutant.sv: rtl/rmg_axi_slave.sv
	mkdir -p $(FORMAL_DIR)
	sed -e 's/fence_met\[slot\] <= reached | (fence_met\[slot\] & ~slot_push);/fence_met[slot] <= reached;/' $< > $@
	grep -q 'fence_met\[slot\] <= reached;' $@

$(FORMAL_DIR)/rmg_axi_slave_commit_mutant.sv: rtl/rmg_axi_slave.sv
	mkdir -p $(FORMAL_DIR)
	sed -e "s/assign reached = ~distance\[7\] | (commit_valid & (distance == 8'hFF));/assign reached = ~distance[7];/" $< > $@
	grep -q 'assign reached = ~distance\[7\];' $@

# The proof must close by induction, and each mutant must fail it with a trace from reset.
formal-read-fence: $(FORMAL_DIR)/rmg_axi_slave_flag_mutant.sv $(FORMAL_DIR)/rmg_axi_slave_commit_mutant.sv
	timeout 600 sby -f -d $(FORMAL_DIR)/read_fence formal/read_fence.sby prove > $(FORMAL_DIR)/read_fence.log 2>&1 \
	  || { tail -n 20 $(FORMAL_DIR)/read_fence.log; echo "FAIL read_fence: proof failed or undecided"; exit 1; }
	grep -q 'DONE (PASS' $(FORMAL_DIR)/read_fence.log
	grep -q 'successful proof by k-induction' $(FORMAL_DIR)/read_fence.log
	@echo "PASS read_fence: read_fence_met equals the wide compare of commits with the head read's sample"
	for task in flag_not_kept commit_late; do \
	  ! timeout 600 sby -f -d $(FORMAL_DIR)/read_fence_$$task formal/read_fence.sby $$task \
	    > $(FORMAL_DIR)/read_fence_$$task.log 2>&1 || exit 1; \
	  grep -q 'DONE (FAIL' $(FORMAL_DIR)/read_fence_$$task.log \
	    || { tail -n 20 $(FORMAL_DIR)/read_fence_$$task.log; echo "FAIL read_fence: mutant $$task not caught"; exit 1; }; \
	  grep -q 'failed assertion read_fence_check.fence_equal' $(FORMAL_DIR)/read_fence_$$task.log || exit 1; \
	done
	@echo "KILLED flag_not_kept (flag drops 128 commits after the sample) and commit_late (flag a cycle late)"

# The window table picks the copy of the last written field after its three subtractions (the seventh RTL change).
# The reference is the table of b59e9c7, which picked it before its one subtraction, read from the repository's
# history. The mutant swaps the operands of the subtraction with the copy in place of the translation.
WINDOW_REFERENCE_COMMIT := b59e9c7
$(FORMAL_DIR)/rmg_window_reference.sv:
	mkdir -p $(FORMAL_DIR)
	git show $(WINDOW_REFERENCE_COMMIT):rtl/rmg_window.sv | sed -e 's/^module rmg_window (/module rmg_window_reference (/' > $@.new
	grep -q '^module rmg_window_reference (' $@.new
	mv $@.new $@

$(FORMAL_DIR)/rmg_window_offset_mutant.sv: rtl/rmg_window.sv
	mkdir -p $(FORMAL_DIR)
	sed -e 's/offset_previous_xlate\[lookup\] = previous_value - base_selected\[lookup\];/offset_previous_xlate[lookup] = base_selected[lookup] - previous_value;/' $< > $@
	grep -q 'offset_previous_xlate\[lookup\] = base_selected\[lookup\] - previous_value;' $@

formal-window-offset: $(FORMAL_DIR)/rmg_window_reference.sv $(FORMAL_DIR)/rmg_window_offset_mutant.sv
	WINDOW_REFERENCE=$(FORMAL_DIR)/rmg_window_reference.sv WINDOW_DESIGN=rtl/rmg_window.sv \
	  timeout 600 yosys -q -l $(FORMAL_DIR)/window_offset.log -c formal/window_offset.tcl > /dev/null 2>&1 \
	  || { tail -n 20 $(FORMAL_DIR)/window_offset.log; echo "FAIL window_offset: not proven equivalent"; exit 1; }
	grep -q 'Equivalence successfully proven' $(FORMAL_DIR)/window_offset.log
	@echo "PASS window_offset: the window table equals the table of $(WINDOW_REFERENCE_COMMIT) at every register and output"
	! WINDOW_REFERENCE=$(FORMAL_DIR)/rmg_window_reference.sv WINDOW_DESIGN=$(FORMAL_DIR)/rmg_window_offset_mutant.sv \
	  timeout 600 yosys -q -l $(FORMAL_DIR)/window_offset_mutant.log -c formal/window_offset.tcl > /dev/null 2>&1
	grep -q 'Found [1-9][0-9]* unproven \$$equiv cells' $(FORMAL_DIR)/window_offset_mutant.log
	@echo "KILLED operands_swapped (base minus the copy where the copy replaces the translation)"
