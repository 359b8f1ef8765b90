# SymbiYosys proofs

FORMAL_DIR := build/formal

# mutant made at each run
$(FORMAL_DIR)/rmg_port_tracker_head_mutant.sv: rtl/rmg_port_tracker.sv
	mkdir -p $(FORMAL_DIR)
	sed -e 's/^module rmg_port_tracker #(/module rmg_port_tracker_head_mutant #(/' \
	    -e 's/if (alloc_valid && tail == head_next) begin/if (tail == head_next) begin/' $< > $@
	grep -q '^module rmg_port_tracker_head_mutant' $@
	grep -q 'if (tail == head_next) begin' $@

.PHONY: formal formal-head-entry formal-request-kind
formal: formal-head-entry formal-request-kind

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
