# Back end of rmg_port after placement: scan chains, clock trees, repair, routing, GDS and hand-off views

BACKEND_THREADS ?= 6
BACKEND_CPUS ?= 9-14
BACKEND_OPENROAD = taskset -c $(BACKEND_CPUS) openroad -no_init -no_splash -threads $(BACKEND_THREADS) -exit
BACKEND_OPENROAD_PYTHON = taskset -c $(BACKEND_CPUS) openroad -no_splash -threads $(BACKEND_THREADS) -exit -python
KLAYOUT ?= klayout

include flow/backend/rmg_port.cfg

PORT_DIR := build/rmg_port
PORT_FINAL_VIEWS := $(PORT_DIR)/views_final
PORT_BACKEND_ENV = $(rmg_port_ENV) THREADS=$(BACKEND_THREADS) \
  LIBERTY_SS="$(call corner_liberty,SS)" LIBERTY_FF="$(call corner_liberty,FF)" \
  $(call settings,rmg_port,LAYERS CTS REPAIR GROUTE DROUTE)

# $(call backend_stage,STAGE,SCRIPT,INPUT STAGE,RUNNER,OTHER INPUTS,SETTING PREFIXES)
define backend_stage
$(PORT_DIR)/$(1).stamp: $(PORT_DIR)/$(3).odb FORCE
	$$(call stamp,$$@,$(2) $(5) $(PORT_DIR)/$(3).odb,$$(call settings,rmg_port,$(6)))

$(PORT_DIR)/$(1).odb: $(PORT_DIR)/$(1).stamp
	@mkdir -p $(PORT_DIR)/logs $(PORT_DIR)/reports
	env $$(PORT_BACKEND_ENV) $$($(4)) $(2) > $(PORT_DIR)/logs/$(1).log 2>&1 || { tail -20 $(PORT_DIR)/logs/$(1).log; exit 1; }
endef

BACKEND_TCL := flow/backend/load.tcl flow/backend/reports.tcl constraints/rmg_port.func.sdc
$(eval $(call backend_stage,6_stitch,flow/backend/stitch.py,5_place,BACKEND_OPENROAD_PYTHON,,))
$(eval $(call backend_stage,7_cts,flow/backend/cts.tcl,6_stitch,BACKEND_OPENROAD,$(BACKEND_TCL),LAYERS CTS))
$(eval $(call backend_stage,8_repair,flow/backend/repair.tcl,7_cts,BACKEND_OPENROAD,$(BACKEND_TCL),LAYERS REPAIR))
$(eval $(call backend_stage,9_groute,flow/backend/global_route.tcl,8_repair,BACKEND_OPENROAD,$(BACKEND_TCL),LAYERS REPAIR GROUTE))
$(eval $(call backend_stage,10_route,flow/backend/detail_route.tcl,9_groute,BACKEND_OPENROAD,$(BACKEND_TCL),LAYERS DROUTE))

$(PORT_DIR)/scan_chains.json: $(PORT_DIR)/6_stitch.odb

# final database and DEF, then the GDS streamed by KLayout with the platform's layer map
$(PORT_DIR)/final.stamp: $(PORT_DIR)/10_route.odb FORCE
	$(call stamp,$@,flow/backend/final.tcl $(BACKEND_TCL) $(PORT_DIR)/10_route.odb,$(call settings,rmg_port,LAYERS))

$(PORT_DIR)/final.odb $(PORT_DIR)/final.def &: $(PORT_DIR)/final.stamp
	env $(PORT_BACKEND_ENV) $(BACKEND_OPENROAD) flow/backend/final.tcl > $(PORT_DIR)/logs/11_final.log 2>&1 \
	  || { tail -20 $(PORT_DIR)/logs/11_final.log; exit 1; }

$(PORT_DIR)/final.gds: $(PORT_DIR)/final.def flow/backend/stream.py
	$(KLAYOUT) -zz -rd design=rmg_port -rd def_file=$(PORT_DIR)/final.def -rd out_file=$@ \
	  -rd lyt_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(TECH_LEF) $(CELL_LEF)" \
	  -rd gds_files="$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)" \
	  -r flow/backend/stream.py > $(PORT_DIR)/logs/12_stream.log 2>&1 || { tail -20 $(PORT_DIR)/logs/12_stream.log; exit 1; }

# hand-off views of the routed partition, one corner a session
define final_view_session
	env $(PORT_BACKEND_ENV) LIBERTY="$(call corner_liberty,$(1))" VIEW_CORNER=$(1) \
	  $(BACKEND_OPENROAD) flow/backend/views.tcl > $(PORT_DIR)/logs/views_final_$(1).log 2>&1 \
	  || { tail -20 $(PORT_DIR)/logs/views_final_$(1).log; exit 1; }

endef

$(PORT_FINAL_VIEWS)/views.stamp: $(PORT_DIR)/final.odb FORCE
	$(call stamp,$@,flow/backend/views.tcl constraints/rmg_port.func.sdc $(PORT_DIR)/final.odb,)

PORT_FINAL_LIBERTY := $(foreach corner,SS TT FF,$(PORT_FINAL_VIEWS)/rmg_port_$(corner).lib)
$(PORT_FINAL_VIEWS)/rmg_port.lef $(PORT_FINAL_LIBERTY) $(PORT_FINAL_VIEWS)/rmg_port.v $(PORT_FINAL_VIEWS)/rmg_port.spef &: \
    $(PORT_FINAL_VIEWS)/views.stamp
	$(foreach corner,SS TT FF,$(call final_view_session,$(corner)))

# own checks of the layout
$(PORT_DIR)/reports/backend_checks.txt: $(PORT_DIR)/final.odb $(PORT_DIR)/scan_chains.json scripts/backend/check_port.py \
    $(wildcard tests/cases/backend/*.json)
	$(PYTHON) scripts/backend/check_port.py --selftest tests/cases/backend
	$(BACKEND_OPENROAD_PYTHON) scripts/backend/check_port.py --odb $(PORT_DIR)/final.odb \
	  --chains $(PORT_DIR)/scan_chains.json --clocks $(PORT_DIR)/reports/11_final_clocks.txt --report $@

.PHONY: stitch-rmg_port cts-rmg_port repair-rmg_port groute-rmg_port route-rmg_port final-rmg_port \
  gds-rmg_port views-final-rmg_port checks-rmg_port backend-rmg_port signoff-rmg_port
stitch-rmg_port: $(PORT_DIR)/6_stitch.odb
cts-rmg_port: $(PORT_DIR)/7_cts.odb
repair-rmg_port: $(PORT_DIR)/8_repair.odb
groute-rmg_port: $(PORT_DIR)/9_groute.odb
route-rmg_port: $(PORT_DIR)/10_route.odb
final-rmg_port: $(PORT_DIR)/final.odb
gds-rmg_port: $(PORT_DIR)/final.gds
views-final-rmg_port: $(PORT_FINAL_VIEWS)/rmg_port.lef
checks-rmg_port: $(PORT_DIR)/reports/backend_checks.txt
backend-rmg_port: gds-rmg_port views-final-rmg_port checks-rmg_port

# The full sign-off run takes tens of minutes; its verdict is the last line of the log.
signoff-rmg_port: backend-rmg_port
	signoff run signoff/rmg_port.toml -j $(BACKEND_THREADS) --out build/signoff/rmg_port_full > build/signoff/rmg_port_full.log 2>&1; \
	  tail -3 build/signoff/rmg_port_full.log
