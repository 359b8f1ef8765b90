# Own checks beyond sign-off

LEVEL ?= rmg_port
CHECK_CPUS ?= 6-8
CHECK_RUN := taskset -c $(CHECK_CPUS)
CHECK_OPENROAD := $(CHECK_RUN) openroad -no_init -no_splash -threads 3 -exit
CHECK_OPENROAD_PYTHON := $(CHECK_RUN) openroad -no_splash -threads 3 -exit -python
CHECK_PYTHON := $(CHECK_RUN) python3

# inputs
# Before the final files exist, name the latest stage (CHECK_ODB=build/rmg_port/9_groute.odb
# CHECK_PARASITICS=estimated).
CHECK_DIR = build/checks/$(LEVEL)
CHECK_ODB ?= build/$(LEVEL)/final.odb
CHECK_PORT_ODB ?= $(if $(filter rmg_port,$(LEVEL)),$(CHECK_ODB),build/rmg_port/final.odb)
CHECK_PARASITICS ?= extracted
CHECK_PORT_SIGNOFF ?= build/signoff/rmg_port_full
CHECK_TOP_SIGNOFF ?= build/signoff/rmg_top_full
CHECK_PORT_VIEW ?= build/rmg_port/views_final/rmg_port_SS.lib
CHECK_CORNERS := SS TT FF
PORT_COPIES := 0 1 2 3 4 5 6 7

stage_of = $(basename $(notdir $(1)))
CHECK_NETLIST = $(CHECK_DIR)/$(call stage_of,$(CHECK_ODB)).v
CHECK_PORT_NETLIST = build/checks/rmg_port/$(call stage_of,$(CHECK_PORT_ODB)).v
CHECK_NETLISTS = $(if $(filter rmg_top,$(LEVEL)),$(CHECK_PORT_NETLIST)) $(CHECK_NETLIST)

# We free the clock gate's CLK to GCLK arc of its 'when', because OpenSTA passes no clock edge through a gate
# whose ENA or SE is held high, which leaves shift mode without its gated registers.
CHECK_KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_LIB_DIR := build/checks/liberty
check_liberty = $(foreach vt,L R SL,\
  $(CHECK_KIT_LIB)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(CHECK_KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(CHECK_KIT_LIB)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(CHECK_KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz) \
  $(CHECK_KIT_LIB)/fakeregfile_128x64.lib

$(CHECK_LIB_DIR)/%.lib: $(CHECK_KIT_LIB)/%.lib
	@mkdir -p $(dir $@)
	sed 's/^\(\s*\)when : "(ENA) + (!ENA \* SE)";/\1/' $< > $@

# corner parasitics, sign-off or estimated
ifeq ($(CHECK_PARASITICS),estimated)
check_spef = $(CHECK_DIR)/$(call stage_of,$(CHECK_ODB)).spef \
  $(if $(filter rmg_top,$(LEVEL)),$(foreach copy,$(PORT_COPIES),u_port$(copy)=build/checks/rmg_port/$(call stage_of,$(CHECK_PORT_ODB)).spef))
else
check_spef = $(if $(filter rmg_top,$(LEVEL)),$(CHECK_TOP_SIGNOFF)/parasitics/$(1).spef \
    $(foreach copy,$(PORT_COPIES),u_port$(copy)=$(CHECK_PORT_SIGNOFF)/parasitics/$(1).spef),\
  $(CHECK_PORT_SIGNOFF)/parasitics/$(1).spef)
endif
CHECK_SPEF_FILES = $(foreach entry,$(call check_spef,SS),$(lastword $(subst =, ,$(entry))))

CHECK_STA_ENV = CHECK_NETLISTS="$(strip $(CHECK_NETLISTS))" \
  $(foreach corner,$(CHECK_CORNERS),CHECK_LIBERTY_$(corner)="$(strip $(call check_liberty,$(corner)))" \
  CHECK_SPEF_$(corner)="$(strip $(call check_spef,$(corner)))")

# netlists and estimated parasitics
# The database is not a prerequisite, so that these rules never start the flow.
define check_exports
build/checks/$(1)/%.v: scripts/checks/write_netlist.tcl FORCE
	@mkdir -p $$(dir $$@)
	@test -f build/$(1)/$$*.odb || { echo "FAIL checks: build/$(1)/$$*.odb is missing"; exit 1; }
	@if [ ! -f $$@ ] || [ build/$(1)/$$*.odb -nt $$@ ] || [ $$< -nt $$@ ]; then \
	  echo "netlist of build/$(1)/$$*.odb"; \
	  CHECK_ODB=build/$(1)/$$*.odb CHECK_OUTPUT=$$@ $$(CHECK_OPENROAD) $$< > $$@.log 2>&1 || { tail -5 $$@.log; rm -f $$@; exit 1; }; \
	fi

build/checks/$(1)/%.spef: scripts/checks/estimate_spef.tcl $$(call check_liberty,SS) FORCE
	@mkdir -p $$(dir $$@)
	@test -f build/$(1)/$$*.odb || { echo "FAIL checks: build/$(1)/$$*.odb is missing"; exit 1; }
	@if [ ! -f $$@ ] || [ build/$(1)/$$*.odb -nt $$@ ] || [ $$< -nt $$@ ]; then \
	  echo "estimated parasitics of build/$(1)/$$*.odb"; \
	  CHECK_ODB=build/$(1)/$$*.odb CHECK_OUTPUT=$$@ CHECK_SDC=constraints/$(1).func.sdc PLATFORM_DIR=$$(PLATFORM_DIR) \
	    CHECK_LIBERTY="$$(strip $$(call check_liberty,SS) $(2))" \
	    $$(CHECK_OPENROAD) $$< > $$@.log 2>&1 || { tail -5 $$@.log; rm -f $$@; exit 1; }; \
	fi
endef
$(eval $(call check_exports,rmg_port,))
$(eval $(call check_exports,rmg_top,$(CHECK_PORT_VIEW)))

CHECK_MODELS := build/checks/cells.v
$(CHECK_MODELS): scripts/checks/cell_models.py
	@mkdir -p $(dir $@)
	$(CHECK_PYTHON) scripts/checks/cell_models.py --output $@

CHECK_SIM_MODELS = $(CHECK_MODELS) $(if $(filter rmg_top,$(LEVEL)),tb/fakeregfile_128x64.sv)
CHECK_STA_INPUTS = $(CHECK_NETLISTS) $(call check_liberty,SS) $(call check_liberty,TT) $(call check_liberty,FF) \
  $(if $(filter estimated,$(CHECK_PARASITICS)),$(CHECK_SPEF_FILES))

# check list
CHECK_NAMES := scan reset clock-tree skew-schedule cell-share floorplan port-buffers clock-slew flat-timing
.PHONY: checks checks-selftest $(addprefix checks-,$(CHECK_NAMES))

checks:
	@echo "checks of $(LEVEL) on $(CHECK_ODB)$(if $(filter rmg_top,$(LEVEL)), and $(CHECK_PORT_ODB)), $(CHECK_PARASITICS) parasitics"
	@failed=""; \
	for check in $(CHECK_NAMES); do \
	  $(MAKE) --no-print-directory checks-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "CHECKS $(LEVEL) FAIL:$$failed"; exit 1; else echo "CHECKS $(LEVEL) PASS"; fi

# scan shift through every chain
checks-scan: $(CHECK_NETLISTS) $(CHECK_SIM_MODELS)
	@mkdir -p $(CHECK_DIR)
	@$(CHECK_PYTHON) scripts/checks/scan_shift.py --level $(LEVEL) --netlist $(CHECK_NETLISTS) \
	  --chains build/$(LEVEL)/scan_chains.json --port-chains build/rmg_port/scan_chains.json \
	  --models $(CHECK_SIM_MODELS) --work $(CHECK_DIR)/scan --jobs 3 | tee $(CHECK_DIR)/scan.txt; exit $${PIPESTATUS[0]}

# control outputs after reset, in four states
checks-reset: $(CHECK_NETLISTS) $(CHECK_SIM_MODELS)
	@mkdir -p $(CHECK_DIR)
	@$(CHECK_PYTHON) scripts/checks/reset_x.py --level $(LEVEL) --netlist $(CHECK_NETLISTS) \
	  --models $(CHECK_SIM_MODELS) --work $(CHECK_DIR)/reset | tee $(CHECK_DIR)/reset.txt; exit $${PIPESTATUS[0]}

# clock latency at SS
$(CHECK_DIR)/clock_latency.tsv: $(CHECK_STA_INPUTS) scripts/checks/clock_latency.tcl scripts/checks/sta_load.tcl FORCE
	@mkdir -p $(CHECK_DIR)
	@CHECK_LEVEL=$(LEVEL) CHECK_MODE=func CHECK_CORNER=SS CHECK_SDC=constraints/$(LEVEL).func.sdc \
	  CHECK_NETLISTS="$(strip $(CHECK_NETLISTS))" CHECK_LIBERTY="$(strip $(call check_liberty,SS))" \
	  CHECK_SPEF="$(strip $(call check_spef,SS))" CHECK_OUTPUT=$@ \
	  $(CHECK_RUN) sta -no_init -no_splash -exit scripts/checks/clock_latency.tcl > $(CHECK_DIR)/clock_latency.log 2>&1 \
	  || { echo "FAIL clock latency $(LEVEL): can't run, see $(CHECK_DIR)/clock_latency.log"; \
	       grep -m3 Error $(CHECK_DIR)/clock_latency.log; rm -f $@; exit 1; }

checks-clock-tree: $(CHECK_DIR)/clock_latency.tsv
	@$(CHECK_PYTHON) scripts/checks/clock_tree.py --level $(LEVEL) --table $< | tee $(CHECK_DIR)/clock_tree.txt; exit $${PIPESTATUS[0]}

checks-skew-schedule: $(CHECK_DIR)/clock_latency.tsv
	@$(CHECK_PYTHON) scripts/checks/skew_schedule.py --level $(LEVEL) --schedule signoff/skew_schedule.toml --table $< \
	  | tee $(CHECK_DIR)/skew_schedule.txt; exit $${PIPESTATUS[0]}

# hold-buffer and SLVT shares
checks-cell-share:
	@mkdir -p $(CHECK_DIR)
	@$(CHECK_OPENROAD_PYTHON) scripts/checks/cell_share.py --odb $(CHECK_ODB) \
	  $(if $(filter rmg_top,$(LEVEL)),--partition-odb $(CHECK_PORT_ODB)) 2>&1 | grep -v '^\[[A-Z]* ORD-' \
	  | tee $(CHECK_DIR)/cell_share.txt; exit $${PIPESTATUS[0]}

# utilization and channels
checks-floorplan:
	@mkdir -p $(CHECK_DIR)
	@$(CHECK_OPENROAD_PYTHON) scripts/checks/floorplan.py --odb $(CHECK_ODB) 2>&1 | grep -v '^\[[A-Z]* ORD-' \
	  | tee $(CHECK_DIR)/floorplan.txt; exit $${PIPESTATUS[0]}

# port buffers
checks-port-buffers:
	@mkdir -p $(CHECK_DIR)
	@$(CHECK_OPENROAD_PYTHON) scripts/checks/port_buffers.py --odb $(CHECK_ODB) \
	  $(if $(filter rmg_top,$(LEVEL)),--partition-odb $(CHECK_PORT_ODB)) 2>&1 | grep -av '^\[[A-Z]* ORD-' \
	  | tee $(CHECK_DIR)/port_buffers.txt; exit $${PIPESTATUS[0]}

# clock-network slew against the SDC's clock-path limit
checks-clock-slew: $(CHECK_STA_INPUTS)
	@mkdir -p $(CHECK_DIR)
	@env $(CHECK_STA_ENV) $(CHECK_PYTHON) scripts/checks/clock_slew.py --level $(LEVEL) --work $(CHECK_DIR)/clock_slew \
	  | tee $(CHECK_DIR)/clock_slew.txt; exit $${PIPESTATUS[0]}

# setup and hold over the hierarchy
# The top's flat timing needs its own SDC, because it sees the partitions' link-to-core crossings, which the top's
# SDCs leave out since the partitions' timing models hold no such path. Its port budgets count from the top's own
# registers' mean arrival, as sign-off's do.
CHECK_FLAT_SDC = $(if $(filter rmg_top,$(LEVEL)),constraints/rmg_top.flat.sdc)
CHECK_MEAN_EXCLUDE = $(if $(filter rmg_top,$(LEVEL)),u_port[0-7]/*)
checks-flat-timing: $(CHECK_STA_INPUTS) $(CHECK_FLAT_SDC)
	@mkdir -p $(CHECK_DIR)
	@env $(CHECK_STA_ENV) CHECK_MEAN_EXCLUDE='$(CHECK_MEAN_EXCLUDE)' $(CHECK_PYTHON) scripts/checks/flat_timing.py --level $(LEVEL) --work $(CHECK_DIR)/flat_timing \
	  $(if $(CHECK_FLAT_SDC),--flat-sdc $(CHECK_FLAT_SDC)) | tee $(CHECK_DIR)/flat_timing.txt; exit $${PIPESTATUS[0]}

# bad inputs, each must fail
# The flat-timing parasitics case drops the SPEF net between the port's rsp_data[0] output buffer and the
# inverter that drives it.
SELFTEST_PORT_ODB ?= build/rmg_port/final.odb
SELFTEST_TOP_ODB ?= build/rmg_top/final.odb
SELFTEST_DIR := build/checks/selftest
CASES := tests/cases/checks

checks-selftest:
	@$(MAKE) --no-print-directory checks-selftest-cases LEVEL=rmg_port CHECK_ODB=$(SELFTEST_PORT_ODB)

# $(call expect_failure,CASE,COMMAND)
define expect_failure
if $(2) > $(SELFTEST_DIR)/$(1).txt 2>&1; then \
  echo "FAIL selftest $(1): the check passed on its bad input"; failed=1; \
elif grep -q '^FAIL .*can.t run' $(SELFTEST_DIR)/$(1).txt || ! grep -q '^FAIL ' $(SELFTEST_DIR)/$(1).txt; then \
  echo "FAIL selftest $(1): the check did not run, see $(SELFTEST_DIR)/$(1).txt"; failed=1; \
else \
  echo "PASS selftest $(1): $$(grep -m1 '^FAIL ' $(SELFTEST_DIR)/$(1).txt)"; \
fi;
endef

# $(call expect_pass,CASE,COMMAND)
define expect_pass
if $(2) > $(SELFTEST_DIR)/$(1).txt 2>&1 && grep -q '^PASS ' $(SELFTEST_DIR)/$(1).txt \
  && ! grep -q '^FAIL ' $(SELFTEST_DIR)/$(1).txt; then \
  echo "PASS selftest $(1): $$(grep -m1 '^PASS ' $(SELFTEST_DIR)/$(1).txt)"; \
else \
  echo "FAIL selftest $(1): the check failed on its good input, see $(SELFTEST_DIR)/$(1).txt"; failed=1; \
fi;
endef

.PHONY: checks-selftest-cases
checks-selftest-cases: $(CHECK_NETLISTS) $(CHECK_MODELS) $(CHECK_STA_INPUTS)
	@mkdir -p $(SELFTEST_DIR)
	@sed -f $(CASES)/scan_swapped_inputs.sed $(CHECK_NETLIST) > $(SELFTEST_DIR)/scan_swapped.v
	@sed -f $(CASES)/reset_x_core_reset_cut.sed $(CHECK_NETLIST) > $(SELFTEST_DIR)/reset_cut.v
	@$(CHECK_PYTHON) $(CASES)/scan_record_mutate.py build/rmg_port/scan_chains.json $(SELFTEST_DIR)/scan_chains_reordered.json \
	  > $(SELFTEST_DIR)/scan_record_mutate.log
	@$(CHECK_OPENROAD_PYTHON) $(CASES)/cell_share_mutate.py $(CHECK_ODB) $(SELFTEST_DIR)/cell_share.odb \
	  > $(SELFTEST_DIR)/cell_share_mutate.log 2>&1
	@$(CHECK_OPENROAD_PYTHON) $(CASES)/floorplan_mutate.py $(SELFTEST_TOP_ODB) $(SELFTEST_DIR)/floorplan.odb \
	  > $(SELFTEST_DIR)/floorplan_mutate.log 2>&1
	@$(CHECK_OPENROAD_PYTHON) $(CASES)/port_buffers_mutate.py $(CHECK_ODB) $(SELFTEST_DIR)/port_buffers.odb \
	  > $(SELFTEST_DIR)/port_buffers_mutate.log 2>&1
	@$(CHECK_PYTHON) $(CASES)/spef_drop_net.py $(firstword $(CHECK_SPEF_FILES)) $(SELFTEST_DIR)/flat_timing_dropped.spef \
	  net1574 > $(SELFTEST_DIR)/spef_drop_net.log
	@for table in good late_link; do \
	  sdc=$$([ $$table = good ] && echo constraints || echo $(CASES)/clock_tree)/rmg_port.func.sdc; \
	  CHECK_LEVEL=rmg_port CHECK_MODE=func CHECK_CORNER=SS CHECK_SDC=$$sdc CHECK_NETLISTS="$(strip $(CHECK_NETLISTS))" \
	    CHECK_LIBERTY="$(strip $(call check_liberty,SS))" CHECK_SPEF="$(strip $(call check_spef,SS))" \
	    CHECK_OUTPUT=$(SELFTEST_DIR)/clock_latency_$$table.tsv \
	    $(CHECK_RUN) sta -no_init -no_splash -exit scripts/checks/clock_latency.tcl \
	    > $(SELFTEST_DIR)/clock_latency_$$table.log 2>&1; \
	done
	@CHECK_LEVEL=clock_slew_tree CHECK_MODE=func CHECK_CORNER=SS CHECK_SDC=$(CASES)/clock_slew_tree/clock_slew_tree.sdc \
	  CHECK_NETLISTS=$(CASES)/clock_slew_tree/clock_slew_tree.v CHECK_LIBERTY="$(strip $(call check_liberty,SS))" \
	  CHECK_SPEF=$(CASES)/clock_slew_tree/clock_slew_tree.spef CHECK_OUTPUT=$(SELFTEST_DIR)/clock_slew_tree.tsv \
	  $(CHECK_RUN) sta -no_init -no_splash -exit scripts/checks/clock_slew.tcl > $(SELFTEST_DIR)/clock_slew_tree.log 2>&1 \
	  || rm -f $(SELFTEST_DIR)/clock_slew_tree.tsv
	@failed=0; \
	$(call expect_failure,scan,$(CHECK_PYTHON) scripts/checks/scan_shift.py --level rmg_port \
	  --netlist $(SELFTEST_DIR)/scan_swapped.v --chains build/rmg_port/scan_chains.json --models $(CHECK_MODELS) \
	  --work $(SELFTEST_DIR)/scan) \
	$(call expect_failure,scan_order,$(CHECK_PYTHON) scripts/checks/scan_shift.py --level rmg_port \
	  --netlist $(CHECK_NETLIST) --chains $(SELFTEST_DIR)/scan_chains_reordered.json --models $(CHECK_MODELS) \
	  --work $(SELFTEST_DIR)/scan_order) \
	$(call expect_failure,reset,$(CHECK_PYTHON) scripts/checks/reset_x.py --level rmg_port \
	  --netlist $(SELFTEST_DIR)/reset_cut.v --models $(CHECK_MODELS) --work $(SELFTEST_DIR)/reset) \
	$(call expect_failure,clock_tree,$(CHECK_PYTHON) scripts/checks/clock_tree.py --level rmg_port \
	  --table $(SELFTEST_DIR)/clock_latency_late_link.tsv) \
	$(call expect_failure,skew_schedule,$(CHECK_PYTHON) scripts/checks/skew_schedule.py --level rmg_port \
	  --schedule $(CASES)/skew_schedule_port.toml --table $(SELFTEST_DIR)/clock_latency_good.tsv) \
	$(call expect_failure,cell_share,$(CHECK_OPENROAD_PYTHON) scripts/checks/cell_share.py \
	  --odb $(SELFTEST_DIR)/cell_share.odb) \
	$(call expect_failure,floorplan,$(CHECK_OPENROAD_PYTHON) scripts/checks/floorplan.py \
	  --odb $(SELFTEST_DIR)/floorplan.odb) \
	$(call expect_failure,port_buffers,$(CHECK_OPENROAD_PYTHON) scripts/checks/port_buffers.py \
	  --odb $(SELFTEST_DIR)/port_buffers.odb) \
	$(call expect_failure,clock_slew,env $(CHECK_STA_ENV) $(CHECK_PYTHON) scripts/checks/clock_slew.py --level rmg_port \
	  --constraints $(CASES)/clock_slew --work $(SELFTEST_DIR)/clock_slew) \
	$(call expect_failure,clock_slew_unlimited,$(CHECK_PYTHON) scripts/checks/clock_slew.py --level rmg_port \
	  --constraints $(CASES)/clock_slew_unlimited --work $(SELFTEST_DIR)/clock_slew_unlimited) \
	$(call expect_failure,clock_slew_over,$(CHECK_PYTHON) scripts/checks/clock_slew.py \
	  --table $(CASES)/clock_slew/over.tsv) \
	$(call expect_failure,clock_slew_tree,$(CHECK_PYTHON) scripts/checks/clock_slew.py \
	  --table $(SELFTEST_DIR)/clock_slew_tree.tsv) \
	$(call expect_pass,clock_slew_within,$(CHECK_PYTHON) scripts/checks/clock_slew.py \
	  --table $(CASES)/clock_slew/within.tsv) \
	$(call expect_failure,flat_timing,env $(CHECK_STA_ENV) $(CHECK_PYTHON) scripts/checks/flat_timing.py --level rmg_port \
	  --constraints $(CASES)/flat_timing --work $(SELFTEST_DIR)/flat_timing) \
	$(call expect_failure,flat_timing_parasitics,env $(CHECK_STA_ENV) \
	  CHECK_SPEF_SS=$(SELFTEST_DIR)/flat_timing_dropped.spef $(CHECK_PYTHON) scripts/checks/flat_timing.py \
	  --level rmg_port --modes func --corners SS --work $(SELFTEST_DIR)/flat_timing_parasitics) \
	exit $$failed
