# Back end after placement

KLAYOUT ?= klayout

include flow/backend/rmg_port.cfg flow/backend/rmg_top.cfg

# We pin each level's threads and cores so that its results repeat. The top's detailed route takes most of the
# machine.
rmg_port_THREADS := 8
rmg_port_CPUS ?= 0-7
rmg_port_ROUTE_THREADS := 8
rmg_port_ROUTE_CPUS ?= 0-7
rmg_port_SIGNOFF_JOBS ?= $(rmg_port_THREADS)
rmg_top_THREADS := 8
rmg_top_CPUS ?= 1-8
rmg_top_ROUTE_THREADS := 12
rmg_top_ROUTE_CPUS ?= 3-14
backend_openroad = taskset -c $($(1)_CPUS) openroad -no_init -no_splash -threads $($(1)_THREADS) -exit
# THREADS again, since the stage scripts read it
backend_route_openroad = env THREADS=$($(1)_ROUTE_THREADS) taskset -c $($(1)_ROUTE_CPUS) openroad -no_init -no_splash \
  -threads $($(1)_ROUTE_THREADS) -exit
backend_openroad_python = taskset -c $($(1)_CPUS) openroad -no_splash -threads $($(1)_THREADS) -exit -python

# routed port views by default
PORT_VIEWS ?= build/rmg_port/views_final
PORT_LIBERTY = $(foreach corner,SS FF TT,$(PORT_VIEWS)/rmg_port_$(corner).lib)

PORT_DIR := build/rmg_port
TOP_DIR := build/rmg_top
PORT_FINAL_VIEWS := $(PORT_DIR)/views_final
BACKEND_TCL := flow/backend/load.tcl flow/backend/reports.tcl

# Liberty by corner
# The SRAM's one typical view serves both corners.
rmg_port_LIBERTY_SS = $(call corner_liberty,SS)
rmg_port_LIBERTY_FF = $(call corner_liberty,FF)
rmg_top_LIBERTY_SS = $(call corner_liberty,SS) $(SRAM_LIBERTY) $(PORT_VIEWS)/rmg_port_SS.lib
rmg_top_LIBERTY_FF = $(call corner_liberty,FF) $(SRAM_LIBERTY) $(PORT_VIEWS)/rmg_port_FF.lib
# The typical corner serves only the closing rounds' judges, which time every corner that sign-off times.
rmg_port_LIBERTY_TT = $(call corner_liberty,TT)
rmg_top_LIBERTY_TT = $(call corner_liberty,TT) $(SRAM_LIBERTY) $(PORT_VIEWS)/rmg_port_TT.lib

backend_env = $($(1)_ENV) THREADS=$($(1)_THREADS) \
  LIBERTY_SS="$($(1)_LIBERTY_SS)" LIBERTY_FF="$($(1)_LIBERTY_FF)" LIBERTY_TT="$($(1)_LIBERTY_TT)" \
  $(call settings,$(1),STITCH LAYERS CTS REPAIR GROUTE ECO FIX TRIM CLOSE DROUTE)

# $(call backend_stage,LEVEL,STAGE,SCRIPT,INPUT STAGE,RUNNER,OTHER INPUTS,SETTING PREFIXES)
define backend_stage
build/$(1)/$(2).stamp: build/$(1)/$(4).odb FORCE
	$$(call stamp,$$@,$(3) $(6) build/$(1)/$(4).odb,$$(call settings,$(1),$(7)))

build/$(1)/$(2).odb: build/$(1)/$(2).stamp
	@mkdir -p build/$(1)/logs build/$(1)/reports
	env $$(call backend_env,$(1)) $$(call $(5),$(1)) $(3) > build/$(1)/logs/$(2).log 2>&1 || { tail -20 build/$(1)/logs/$(2).log; exit 1; }
endef

# $(call backend_level,LEVEL,CLOCK TREE SCRIPT,EXTRA INPUTS,GDS OF MACROS,STAGE BEFORE FINAL)
define backend_level
$(call backend_stage,$(1),6_stitch,flow/backend/stitch.py,5_place,backend_openroad_python,,STITCH)
$(call backend_stage,$(1),7_cts,$(2),6_stitch,backend_openroad,$(BACKEND_TCL) constraints/$(1).func.sdc $(3),LAYERS CTS)
$(call backend_stage,$(1),8_repair,flow/backend/repair.tcl,7_cts,backend_openroad,$(BACKEND_TCL) constraints/$(1).func.sdc $(3),LAYERS REPAIR)
$(call backend_stage,$(1),9_groute,flow/backend/global_route.tcl,8_repair,backend_openroad,$(BACKEND_TCL) constraints/$(1).func.sdc $(3),LAYERS REPAIR GROUTE)
$(call backend_stage,$(1),10_route,flow/backend/detail_route.tcl,9_groute,backend_route_openroad,$(BACKEND_TCL),LAYERS DROUTE)
$(call backend_stage,$(1),10_eco,flow/backend/eco.tcl,10_route,backend_route_openroad,$(BACKEND_TCL) flow/backend/eco_route.tcl flow/backend/extract.tcl constraints/$(1).func.sdc $(3),LAYERS GROUTE ECO DROUTE)

build/$(1)/scan_chains.json: build/$(1)/6_stitch.odb

# final database, DEF and GDS
build/$(1)/final.stamp: build/$(1)/$(5).odb FORCE
	$$(call stamp,$$@,flow/backend/final.tcl $(BACKEND_TCL) constraints/$(1).func.sdc $(3) build/$(1)/$(5).odb,$$(call settings,$(1),LAYERS))

build/$(1)/final.odb build/$(1)/final.def &: build/$(1)/final.stamp
	env $$(call backend_env,$(1)) FINAL_INPUT=build/$(1)/$(5).odb $$(call backend_openroad,$(1)) flow/backend/final.tcl > build/$(1)/logs/11_final.log 2>&1 \
	  || { tail -20 build/$(1)/logs/11_final.log; exit 1; }

build/$(1)/final.gds: build/$(1)/final.def flow/backend/stream.py $(4)
	$(KLAYOUT) -zz -rd design=$(1) -rd def_file=build/$(1)/final.def -rd out_file=$$@ \
	  -rd lyt_file=$$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$$(TECH_LEF) $$(CELL_LEF) $$(SRAM_LEF) $(3)" \
	  -rd gds_files="$$(wildcard $$(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)" -rd macro_gds_files="$(4)" \
	  -rd black_boxes="fakeregfile_128x64" \
	  -r flow/backend/stream.py > build/$(1)/logs/12_stream.log 2>&1 || { tail -20 build/$(1)/logs/12_stream.log; exit 1; }

.PHONY: stitch-$(1) cts-$(1) repair-$(1) groute-$(1) route-$(1) eco-$(1) final-$(1) gds-$(1)
stitch-$(1): build/$(1)/6_stitch.odb
cts-$(1): build/$(1)/7_cts.odb
repair-$(1): build/$(1)/8_repair.odb
groute-$(1): build/$(1)/9_groute.odb
route-$(1): build/$(1)/10_route.odb
eco-$(1): build/$(1)/10_eco.odb
final-$(1): build/$(1)/final.odb
gds-$(1): build/$(1)/final.gds
endef

$(eval $(call backend_level,rmg_port,flow/backend/cts.tcl,,,10_eco))
$(eval $(call backend_level,rmg_top,flow/backend/cts_top.tcl,$(PORT_VIEWS)/rmg_port.lef $(PORT_LIBERTY),$(PORT_VIEWS)/rmg_port.gds,10_close))
# slew repair by the loads, top only
$(eval $(call backend_stage,rmg_top,10_slew,flow/backend/eco_slew.tcl,10_eco,backend_openroad,$(BACKEND_TCL) flow/backend/extract.tcl constraints/rmg_top.func.sdc $(PORT_VIEWS)/rmg_port.lef $(PORT_LIBERTY),LAYERS ECO))
# second ECO round on the final wires, top only
$(eval $(call backend_stage,rmg_top,10_fix,flow/backend/eco_fix.tcl,10_slew,backend_route_openroad,$(BACKEND_TCL) flow/backend/edits.tcl flow/backend/eco_route.tcl flow/backend/extract.tcl constraints/rmg_top.func.sdc $(PORT_VIEWS)/rmg_port.lef $(PORT_LIBERTY),LAYERS GROUTE ECO FIX DROUTE))
# flavour trim of the last setup misses, top only
$(eval $(call backend_stage,rmg_top,10_trim,flow/backend/eco_trim.tcl,10_fix,backend_openroad,$(BACKEND_TCL) flow/backend/extract.tcl constraints/rmg_top.func.sdc $(PORT_VIEWS)/rmg_port.lef $(PORT_LIBERTY),LAYERS FIX TRIM))
# closing rounds judged one corner and mode a session, top only
$(eval $(call backend_stage,rmg_top,10_close,flow/backend/eco_close.tcl,10_trim,backend_route_openroad,$(BACKEND_TCL) flow/backend/edits.tcl flow/backend/eco_route.tcl flow/backend/extract.tcl flow/backend/close_judge.tcl constraints/rmg_top.func.sdc constraints/rmg_top.shift.sdc $(PORT_VIEWS)/rmg_port.lef $(PORT_LIBERTY),LAYERS GROUTE ECO FIX CLOSE DROUTE))

# routed partition views
define final_view_session
	env $(call backend_env,rmg_port) LIBERTY="$(call corner_liberty,$(1))" VIEW_CORNER=$(1) \
	  $(call backend_openroad,rmg_port) flow/backend/views.tcl > $(PORT_DIR)/logs/views_final_$(1).log 2>&1 \
	  || { tail -20 $(PORT_DIR)/logs/views_final_$(1).log; exit 1; }

endef

$(PORT_FINAL_VIEWS)/views.stamp: $(PORT_DIR)/final.odb FORCE
	$(call stamp,$@,flow/backend/views.tcl constraints/rmg_port.func.sdc $(PORT_DIR)/final.odb,)

PORT_FINAL_LIBERTY := $(foreach corner,SS TT FF,$(PORT_FINAL_VIEWS)/rmg_port_$(corner).lib)
$(PORT_FINAL_VIEWS)/rmg_port.lef $(PORT_FINAL_LIBERTY) $(PORT_FINAL_VIEWS)/rmg_port.v $(PORT_FINAL_VIEWS)/rmg_port.spef &: \
    $(PORT_FINAL_VIEWS)/views.stamp
	$(foreach corner,SS TT FF,$(call final_view_session,$(corner)))

# port layout beside its views
$(PORT_FINAL_VIEWS)/rmg_port.gds: $(PORT_DIR)/final.gds
	cp $< $@

# own checks of the port's layout
$(PORT_DIR)/reports/backend_checks.txt: $(PORT_DIR)/final.odb $(PORT_DIR)/scan_chains.json scripts/backend/check_port.py \
    $(wildcard tests/cases/backend/*.json)
	$(PYTHON) scripts/backend/check_port.py --selftest tests/cases/backend
	$(call backend_openroad_python,rmg_port) scripts/backend/check_port.py --odb $(PORT_DIR)/final.odb \
	  --chains $(PORT_DIR)/scan_chains.json --clocks $(PORT_DIR)/reports/11_final_clocks.txt --report $@

.PHONY: views-final-rmg_port checks-rmg_port backend-rmg_port backend-rmg_top signoff-rmg_port
views-final-rmg_port: $(PORT_FINAL_VIEWS)/rmg_port.lef $(PORT_FINAL_VIEWS)/rmg_port.gds
checks-rmg_port: $(PORT_DIR)/reports/backend_checks.txt
backend-rmg_port: gds-rmg_port views-final-rmg_port checks-rmg_port
backend-rmg_top: gds-rmg_top

# full sign-off, tens of minutes, figures written to runs/signoff.csv
signoff-rmg_port: backend-rmg_port
	$(MAKE) signoff-rmg_port-run

# the same on the layout as it stands, without its prerequisites
.PHONY: signoff-rmg_port-run
signoff-rmg_port-run:
	@mkdir -p build/signoff
	taskset -c $(rmg_port_CPUS) signoff run signoff/rmg_port.toml -j $(rmg_port_SIGNOFF_JOBS) --record \
	  --out build/signoff/rmg_port_full > build/signoff/rmg_port_full.log 2>&1; \
	  status=$$?; tail -3 build/signoff/rmg_port_full.log; exit $$status

# bump positions for power analysis
.PHONY: bump-sources
# bump reach (um)
BUMP_REACH := 8
bump-sources: $(TOP_DIR)/3_pdn.odb scripts/backend/bump_sources.py
	BUMP_ODB=$(TOP_DIR)/3_pdn.odb BUMP_OUTPUT=signoff/rmg_top.sources.toml BUMP_PITCH=$(rmg_top.PDN_BUMP_PITCH) \
	  BUMP_STRAPS=$(rmg_top.PDN_BUMP_STRAPS) BUMP_STRAP_PITCH=$(rmg_top.PDN_BUMP_STRAP_PITCH) BUMP_REACH=$(BUMP_REACH) \
	  openroad -no_splash -exit -python scripts/backend/bump_sources.py

# own script, for example make script-rmg_top SCRIPT=path.tcl
script-%:
	@env $(call backend_env,$*) $(if $(SCRIPT_DIR),LEVEL_DIR=$(SCRIPT_DIR)) \
	  $(if $(filter %.py,$(SCRIPT)),$(call backend_openroad_python,$*),$(call backend_openroad,$*)) $(SCRIPT)

# routed level pictures
build/%/final.png: build/%/final.odb flow/backend/picture.tcl
	env $($*_ENV) PICTURE_WIDTH=$(if $(filter rmg_top,$*),960,480) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads 2 -gui flow/backend/picture.tcl > build/$*/logs/picture_final.log 2>&1

.SECONDARY: build/rmg_port/final.png build/rmg_top/final.png
runs/%_routed.png: build/%/final.png
	cp $< $@

.PHONY: pictures-routed
pictures-routed: runs/rmg_port_routed.png runs/rmg_top_routed.png

# top clock tree picture
runs/rmg_top_clock_tree.png: build/rmg_top/7_cts.odb scripts/backend/clock_picture_dump.py scripts/backend/clock_picture.py
	openroad -python -no_splash -exit scripts/backend/clock_picture_dump.py $< build/rmg_top/clock_tree.json
	$(PYTHON_EXE) scripts/backend/clock_picture.py build/rmg_top/clock_tree.json $@ 1200

# top congestion picture
runs/rmg_top_congestion.png: $(TOP_DIR)/8_repair.odb flow/backend/congestion_picture.tcl
	env $(call backend_env,rmg_top) QT_QPA_PLATFORM=offscreen $(call backend_openroad,rmg_top) -gui \
	  flow/backend/congestion_picture.tcl > $(TOP_DIR)/logs/congestion_picture.log 2>&1
	cp $(TOP_DIR)/9_groute_congestion.png $@
