# Physical flow through placement

FLOW_THREADS ?= 4
FLOW_RTL ?= rtl
PYTHON ?= python3
OPENROAD := openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
OPENROAD_PYTHON := openroad -no_splash -threads $(FLOW_THREADS) -exit -python

# kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VT_TAGS := L R SL
CELL_LEF := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SRAM_LIBERTY := $(LIB_DIR)/fakeregfile_128x64.lib

# Liberty by corner, first threshold for flops and clock buffers
corner_liberty = $(foreach vt,$(VT_TAGS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)

# synthesis
# We bar flops without a scan twin, so that every flop maps to DFFHQN and swaps to SDFH after the floorplan.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL*
SYNTH_ENV := SYNTH_LIBERTY="$(call corner_liberty,SS)" \
  FLOP_LIBERTY=$(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  MACRO_LIBERTY=$(SRAM_LIBERTY) \
  DONT_USE="$(DONT_USE)" \
  CLOCK_PERIOD_PS=888.8 \
  ABC_DRIVER=BUFx2_ASAP7_75t_L \
  ABC_LOAD_FF=3.898 \
  TIE_HIGH="TIEHIx1_ASAP7_75t_L H" \
  TIE_LOW="TIELOx1_ASAP7_75t_L L" \
  PASS_BUFFER="BUFx2_ASAP7_75t_L A Y"

include flow/rmg_port.cfg flow/rmg_top.cfg

# $(call settings,LEVEL,STAGE PREFIXES)
settings = $(foreach prefix,$(2),$(foreach name,$(sort $(filter $(1).$(prefix)_%,$(.VARIABLES))),$(patsubst $(1).%,%,$(name))='$($(name))'))

# $(call stamp,FILE,INPUT FILES,WORDS), rewritten only on changed content or words
define stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(2); echo "$(3)"; } > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs of $(notdir $(basename $(1))) changed"; fi
endef

# $(call level_rules,LEVEL,RTL FILES,EXTRA LEF,EXTRA LIBERTY,EXTRA STAGE INPUTS)
define level_rules
$(1)_ENV := DESIGN=$(1) LEVEL_DIR=build/$(1) PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) \
  CELL_LEF="$(CELL_LEF)" MACRO_LEF="$(SRAM_LEF) $(3)" LIBERTY="$(call corner_liberty,SS) $(SRAM_LIBERTY) $(4)" \
  SDC=constraints/$(1).func.sdc THREADS=$(FLOW_THREADS) DONT_USE="$(DONT_USE)"

build/$(1)/1_synth.stamp: FORCE
	$$(call stamp,$$@,flow/synth.tcl $(2),$(subst ",,$(SYNTH_ENV)) $$(call settings,$(1),SYNTH))

build/$(1)/1_synth.v: build/$(1)/1_synth.stamp
	@mkdir -p build/$(1)/logs
	env $$(SYNTH_ENV) DESIGN=$(1) LEVEL_DIR=build/$(1) RTL_FILES="$(2)" $$(call settings,$(1),SYNTH) \
	  yosys -q -l build/$(1)/logs/1_synth.log -c flow/synth.tcl

build/$(1)/2_floorplan.stamp: build/$(1)/1_synth.v $(5) FORCE
	$$(call stamp,$$@,flow/floorplan.py build/$(1)/1_synth.v $(5),$$(call settings,$(1),FLOORPLAN))

build/$(1)/2_floorplan.odb: build/$(1)/2_floorplan.stamp
	env $$($(1)_ENV) $$(call settings,$(1),FLOORPLAN) \
	  $(OPENROAD_PYTHON) flow/floorplan.py > build/$(1)/logs/2_floorplan.log 2>&1 || { tail -20 build/$(1)/logs/2_floorplan.log; exit 1; }

build/$(1)/3_pdn.stamp: build/$(1)/2_floorplan.odb FORCE
	$$(call stamp,$$@,flow/pdn.tcl flow/load.tcl build/$(1)/2_floorplan.odb,$$(call settings,$(1),PDN))

build/$(1)/3_pdn.odb: build/$(1)/3_pdn.stamp
	env $$($(1)_ENV) $$(call settings,$(1),PDN) \
	  $(OPENROAD) flow/pdn.tcl > build/$(1)/logs/3_pdn.log 2>&1 || { tail -20 build/$(1)/logs/3_pdn.log; exit 1; }

build/$(1)/4_scan.stamp: build/$(1)/3_pdn.odb FORCE
	$$(call stamp,$$@,flow/scan.py build/$(1)/3_pdn.odb,)

build/$(1)/4_scan.odb: build/$(1)/4_scan.stamp
	env $$($(1)_ENV) $(OPENROAD_PYTHON) flow/scan.py > build/$(1)/logs/4_scan.log 2>&1 || { tail -20 build/$(1)/logs/4_scan.log; exit 1; }

build/$(1)/5_1_gpl.stamp: build/$(1)/4_scan.odb FORCE
	$$(call stamp,$$@,flow/global_place.tcl flow/load.tcl flow/checks.tcl constraints/$(1).func.sdc build/$(1)/4_scan.odb,$$(call settings,$(1),PLACE))

build/$(1)/5_1_gpl.odb: build/$(1)/5_1_gpl.stamp
	env $$($(1)_ENV) $$(call settings,$(1),PLACE) \
	  $(OPENROAD) flow/global_place.tcl > build/$(1)/logs/5_1_gpl.log 2>&1 || { tail -20 build/$(1)/logs/5_1_gpl.log; exit 1; }

build/$(1)/5_place.stamp: build/$(1)/5_1_gpl.odb FORCE
	$$(call stamp,$$@,flow/place.tcl flow/load.tcl flow/checks.tcl constraints/$(1).func.sdc build/$(1)/5_1_gpl.odb,$$(call settings,$(1),PLACE))

build/$(1)/5_place.odb: build/$(1)/5_place.stamp
	env $$($(1)_ENV) $$(call settings,$(1),PLACE) \
	  $(OPENROAD) flow/place.tcl > build/$(1)/logs/5_place.log 2>&1 || { tail -20 build/$(1)/logs/5_place.log; exit 1; }

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) scan-$(1) gpl-$(1) place-$(1) clean-$(1)
synth-$(1): build/$(1)/1_synth.v
floorplan-$(1): build/$(1)/2_floorplan.odb
pdn-$(1): build/$(1)/3_pdn.odb
scan-$(1): build/$(1)/4_scan.odb
gpl-$(1): build/$(1)/5_1_gpl.odb
place-$(1): build/$(1)/5_place.odb
clean-$(1):
	rm -rf build/$(1)
endef

# port alone, a black box at the top
PORT_RTL := $(sort $(filter-out %/rmg_top.sv,$(wildcard $(FLOW_RTL)/*.sv)))
TOP_RTL := $(sort $(wildcard $(FLOW_RTL)/*.sv))
# placed port views, for trials
PORT_PLACED_VIEWS := build/rmg_port/views
PORT_PLACED_LIBERTY := $(foreach corner,SS FF TT,$(PORT_PLACED_VIEWS)/rmg_port_$(corner).lib)
PORT_VIEWS ?= build/rmg_port/views_final
PORT_LIBERTY := $(foreach corner,SS FF TT,$(PORT_VIEWS)/rmg_port_$(corner).lib)

$(eval $(call level_rules,rmg_port,$(PORT_RTL),,,))
$(eval $(call level_rules,rmg_top,$(TOP_RTL),$(PORT_VIEWS)/rmg_port.lef,$(PORT_VIEWS)/rmg_port_SS.lib,$(PORT_VIEWS)/rmg_port.lef $(PORT_LIBERTY)))

# port views by corner
$(PORT_PLACED_VIEWS)/views.stamp: build/rmg_port/5_place.odb FORCE
	$(call stamp,$@,flow/views.tcl flow/load.tcl constraints/rmg_port.func.sdc build/rmg_port/5_place.odb,)

define view_session
	env $(rmg_port_ENV) LIBERTY="$(call corner_liberty,$(1))" VIEW_CORNER=$(1) \
	  $(OPENROAD) flow/views.tcl > build/rmg_port/logs/views_$(1).log 2>&1 || { tail -20 build/rmg_port/logs/views_$(1).log; exit 1; }

endef

$(PORT_PLACED_VIEWS)/rmg_port.lef $(PORT_PLACED_LIBERTY) &: $(PORT_PLACED_VIEWS)/views.stamp
	$(foreach corner,SS FF TT,$(call view_session,$(corner)))
.PHONY: synth floorplan place views ci-flow ci-targets FORCE
FORCE:
synth: synth-rmg_port synth-rmg_top
floorplan: floorplan-rmg_port floorplan-rmg_top
views: $(PORT_PLACED_VIEWS)/rmg_port.lef
place: place-rmg_port place-rmg_top

# CI: port to global placement
ci-flow: gpl-rmg_port

ci-targets:
	$(PYTHON) scripts/check_targets.py --selftest tests/cases/targets
	$(PYTHON) scripts/check_targets.py build/rmg_port

# placed level pictures
build/%/5_place.png: build/%/5_place.odb flow/picture.tcl
	env $($*_ENV) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(FLOW_THREADS) -gui flow/picture.tcl > build/$*/logs/picture.log 2>&1

.SECONDARY: build/rmg_port/5_place.png build/rmg_top/5_place.png
runs/%_place.png: build/%/5_place.png
	cp $< $@

.PHONY: pictures
pictures: runs/rmg_port_place.png runs/rmg_top_place.png
