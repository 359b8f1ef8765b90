# Hand-off views for chip integration

HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_CPUS ?= 12-14
HANDOFF_THREADS := 2
handoff_openroad = taskset -c $(HANDOFF_CPUS) openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

# final runs, for the manifest
HANDOFF_PORT_RUN ?= backend-06
HANDOFF_PORT_SIGNOFF_RUN ?= signoff-port-06
HANDOFF_TOP_RUN ?= top-15
HANDOFF_TOP_SIGNOFF_RUN ?= signoff-top-07

# Inputs are named by absolute path, so that the hand-off never starts the flow's own rules.
handoff_in = $(CURDIR)/$(1)
$(CURDIR)/build/%:
	@echo "FAIL handoff: build/$* is missing (make signoff, and make checks LEVEL=rmg_top, write it)"; exit 1

PORT_ODB_IN := $(call handoff_in,build/rmg_port/final.odb)
TOP_ODB_IN := $(call handoff_in,build/rmg_top/final.odb)
PORT_VIEWS_IN := $(call handoff_in,build/rmg_port/views_final)
PORT_SIGNOFF_IN := $(call handoff_in,build/signoff/rmg_port_full)
TOP_SIGNOFF_IN := $(call handoff_in,build/signoff/rmg_top_full)
TOP_LATENCY_IN := $(call handoff_in,build/checks/rmg_top/clock_latency.tsv)
HANDOFF_CORNERS := SS TT FF

# $(call handoff_copy,FILE IN THE HAND-OFF,INPUT)
define handoff_copy
$(HANDOFF)/$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@

endef

# partition views, layout and parasitics
$(eval $(call handoff_copy,rmg_port/rmg_port.lef,$(PORT_VIEWS_IN)/rmg_port.lef))
$(eval $(call handoff_copy,rmg_port/rmg_port.v,$(PORT_VIEWS_IN)/rmg_port.v))
$(eval $(call handoff_copy,rmg_port/rmg_port.gds,$(call handoff_in,build/rmg_port/final.gds)))
$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_copy,rmg_port/rmg_port_$(corner).lib,$(PORT_VIEWS_IN)/rmg_port_$(corner).lib))\
  $(eval $(call handoff_copy,rmg_port/rmg_port_$(corner).spef,$(PORT_SIGNOFF_IN)/parasitics/$(corner).spef))\
  $(eval $(call handoff_copy,rmg_top/rmg_top_$(corner).spef,$(TOP_SIGNOFF_IN)/parasitics/$(corner).spef)))

# constraints by mode
$(foreach level,rmg_port rmg_top,$(foreach mode,func shift,\
  $(eval $(call handoff_copy,$(level)/$(level).$(mode).sdc,constraints/$(level).$(mode).sdc))))

# top GDS, partitions merged
$(eval $(call handoff_copy,rmg_top/rmg_top.gds,$(call handoff_in,build/rmg_top/final.gds)))
$(HANDOFF_WORK)/gds_rmg_top.txt: $(HANDOFF)/rmg_top/rmg_top.gds scripts/handoff/gds_contents.py
	@mkdir -p $(@D)
	taskset -c $(HANDOFF_CPUS) $(KLAYOUT) -b -rd gds=$< -rd design=rmg_top -rd block=rmg_port -rd blocks=8 \
	  -rd sram=fakeregfile_128x64 -rd srams=20 -rd output=$@ -r scripts/handoff/gds_contents.py

# top views by corner
handoff_top_liberty = $(call corner_liberty,$(1)) $(SRAM_LIBERTY) $(PORT_VIEWS_IN)/rmg_port_$(1).lib

define handoff_top_view
$(2): $(TOP_ODB_IN) $(PORT_VIEWS_IN)/rmg_port_$(1).lib $(TOP_SIGNOFF_IN)/parasitics/$(1).spef \
    scripts/handoff/top_views.tcl flow/load.tcl constraints/rmg_top.func.sdc
	@mkdir -p $(HANDOFF)/rmg_top $(HANDOFF_WORK)
	env LIBERTY="$$(call handoff_top_liberty,$(1))" PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(HANDOFF_THREADS) \
	  HANDOFF_ODB=$(TOP_ODB_IN) HANDOFF_VIEWS=$(HANDOFF)/rmg_top VIEW_CORNER=$(1) SDC=constraints/rmg_top.func.sdc \
	  SPEF=$(TOP_SIGNOFF_IN)/parasitics/$(1).spef \
	  $$(handoff_openroad) scripts/handoff/top_views.tcl > $(HANDOFF_WORK)/rmg_top_views_$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/rmg_top_views_$(1).log; exit 1; }

endef
$(eval $(call handoff_top_view,SS,$(HANDOFF)/rmg_top/rmg_top_SS.lib $(HANDOFF)/rmg_top/rmg_top.lef $(HANDOFF)/rmg_top/rmg_top.v &))
$(eval $(call handoff_top_view,TT,$(HANDOFF)/rmg_top/rmg_top_TT.lib))
$(eval $(call handoff_top_view,FF,$(HANDOFF)/rmg_top/rmg_top_FF.lib))

# boundary pins compared with sign-off
# Each is the start or end of a worst path in sign-off's timing table.
HANDOFF_PINS_rmg_port := lnk_tx_data[62] lnk_tx_valid rsp_data[21] req_ready stat_link_up \
  lnk_rx_data[5] lnk_rx_sop lnk_tx_credit req_valid req_kind[1]
HANDOFF_PINS_rmg_top := s_axi_arready s_axi_rdata[5] reg_ack lnk0_tx_data[62] lnk7_tx_valid \
  s_axi_arvalid s_axi_rready s_axi_wdata[0] reg_req lnk0_rx_data[5] lnk3_tx_credit
# SDC output load (fF)
HANDOFF_LOAD := 4
handoff_level_liberty = $(if $(filter rmg_top,$(1)),$(call handoff_top_liberty,$(2)),$(call corner_liberty,$(2)))

# $(call handoff_arcs,LEVEL,CORNER,DRIVERS)
define handoff_arcs
$(HANDOFF_WORK)/arcs_$(1)_$(2)_$(3).tsv: $(call handoff_in,build/$(1)/final.odb) \
    $(call handoff_in,build/signoff/$(1)_full)/parasitics/$(2).spef scripts/handoff/arc_figures.tcl flow/load.tcl \
    constraints/$(1).func.sdc $(if $(filter rmg_top,$(1)),$(PORT_VIEWS_IN)/rmg_port_$(2).lib)
	@mkdir -p $(HANDOFF_WORK)
	env LIBERTY="$$(call handoff_level_liberty,$(1),$(2))" PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(HANDOFF_THREADS) \
	  HANDOFF_ODB=$(call handoff_in,build/$(1)/final.odb) SDC=constraints/$(1).func.sdc \
	  SPEF=$(call handoff_in,build/signoff/$(1)_full)/parasitics/$(2).spef ARC_DRIVERS=$(3) \
	  ARC_PINS="$(HANDOFF_PINS_$(1))" ARC_OUTPUT=$$@ \
	  $$(handoff_openroad) scripts/handoff/arc_figures.tcl > $$(basename $$@).log 2>&1 \
	  || { tail -20 $$(basename $$@).log; exit 1; }

endef

# $(call handoff_compare,LEVEL,CORNER)
# A view that does not match is listed in the manifest, but a comparison that can't run fails.
define handoff_compare
$(HANDOFF)/view_check/$(1)_$(2).tsv: $(HANDOFF)/$(1)/$(1)_$(2).lib $(HANDOFF_WORK)/arcs_$(1)_$(2)_kept.tsv \
    $(HANDOFF_WORK)/arcs_$(1)_$(2)_none.tsv $(call handoff_in,build/signoff/$(1)_full)/timing/func/$(2)/sta.tsv \
    scripts/handoff/compare_views.py
	@mkdir -p $$(@D)
	$(PYTHON) scripts/handoff/compare_views.py --liberty $$< --load $(HANDOFF_LOAD) \
	  --signoff $(call handoff_in,build/signoff/$(1)_full)/timing/func/$(2)/sta.tsv \
	  --with-drivers $(HANDOFF_WORK)/arcs_$(1)_$(2)_kept.tsv --without-drivers $(HANDOFF_WORK)/arcs_$(1)_$(2)_none.tsv \
	  --output $$@ | tee $(HANDOFF_WORK)/views_$(1)_$(2).verdict; test $$$${PIPESTATUS[0]} -le 1

endef
$(foreach level,rmg_port rmg_top,$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_arcs,$(level),$(corner),kept))\
  $(eval $(call handoff_arcs,$(level),$(corner),none))\
  $(eval $(call handoff_compare,$(level),$(corner)))))
HANDOFF_CHECKS := $(foreach level,rmg_port rmg_top,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/view_check/$(level)_$(corner).tsv))

# skew schedule as achieved
$(HANDOFF)/skew_schedule.toml: signoff/skew_schedule.toml $(TOP_LATENCY_IN) $(TOP_ODB_IN) scripts/checks/skew_schedule.py \
    scripts/handoff/skew_schedule.py
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@test $(TOP_LATENCY_IN) -nt $(TOP_ODB_IN) || { echo "FAIL handoff: $(TOP_LATENCY_IN) is older than the top's database"; exit 1; }
	$(PYTHON) scripts/checks/skew_schedule.py --level rmg_top --schedule signoff/skew_schedule.toml \
	  --table $(TOP_LATENCY_IN) > $(HANDOFF_WORK)/skew_schedule.txt; test $$? -le 1
	$(PYTHON) scripts/handoff/skew_schedule.py --schedule signoff/skew_schedule.toml --check $(HANDOFF_WORK)/skew_schedule.txt \
	  --run $(HANDOFF_TOP_RUN) --output $@

HANDOFF_PORT_FILES := $(addprefix rmg_port/,rmg_port.lef rmg_port.v rmg_port.gds \
  $(foreach corner,$(HANDOFF_CORNERS),rmg_port_$(corner).lib rmg_port_$(corner).spef) rmg_port.func.sdc rmg_port.shift.sdc)
HANDOFF_TOP_FILES := $(addprefix rmg_top/,rmg_top.lef rmg_top.v rmg_top.gds \
  $(foreach corner,$(HANDOFF_CORNERS),rmg_top_$(corner).lib rmg_top_$(corner).spef) rmg_top.func.sdc rmg_top.shift.sdc)
HANDOFF_FILES := $(addprefix $(HANDOFF)/,$(HANDOFF_PORT_FILES) $(HANDOFF_TOP_FILES) skew_schedule.toml) $(HANDOFF_CHECKS)

# what made each file, for the manifest
handoff_source = --source $(1) "$(2)"
HANDOFF_SOURCES = \
  $(call handoff_source,rmg_port/rmg_port.lef,flow/backend/views.tcl on $(HANDOFF_PORT_RUN)'s final.odb) \
  $(call handoff_source,rmg_port/rmg_port.v,flow/backend/views.tcl on $(HANDOFF_PORT_RUN)'s final.odb) \
  $(call handoff_source,rmg_port/rmg_port.gds,the stream step of $(HANDOFF_PORT_RUN)) \
  $(call handoff_source,rmg_top/rmg_top.gds,the stream step of $(HANDOFF_TOP_RUN) with $(HANDOFF_PORT_RUN)'s GDS merged) \
  $(call handoff_source,rmg_top/rmg_top.lef,scripts/handoff/top_views.tcl on $(HANDOFF_TOP_RUN)'s final.odb) \
  $(call handoff_source,rmg_top/rmg_top.v,scripts/handoff/top_views.tcl on $(HANDOFF_TOP_RUN)'s final.odb) \
  $(call handoff_source,skew_schedule.toml,signoff/skew_schedule.toml with the own skew-schedule check of $(HANDOFF_TOP_RUN)) \
  $(foreach corner,$(HANDOFF_CORNERS),\
    $(call handoff_source,rmg_port/rmg_port_$(corner).lib,flow/backend/views.tcl on $(HANDOFF_PORT_RUN)'s final.odb at $(corner)) \
    $(call handoff_source,rmg_port/rmg_port_$(corner).spef,extraction of $(HANDOFF_PORT_SIGNOFF_RUN) for $(corner)) \
    $(call handoff_source,rmg_top/rmg_top_$(corner).lib,scripts/handoff/top_views.tcl on $(HANDOFF_TOP_RUN)'s final.odb with $(HANDOFF_TOP_SIGNOFF_RUN)'s parasitics at $(corner)) \
    $(call handoff_source,rmg_top/rmg_top_$(corner).spef,extraction of $(HANDOFF_TOP_SIGNOFF_RUN) for $(corner)) \
    $(call handoff_source,view_check/rmg_port_$(corner).tsv,scripts/handoff/compare_views.py against $(HANDOFF_PORT_SIGNOFF_RUN) at $(corner)) \
    $(call handoff_source,view_check/rmg_top_$(corner).tsv,scripts/handoff/compare_views.py against $(HANDOFF_TOP_SIGNOFF_RUN) at $(corner))) \
  $(foreach level,rmg_port rmg_top,$(foreach mode,func shift,\
    $(call handoff_source,$(level)/$(level).$(mode).sdc,constraints/$(level).$(mode).sdc)))

$(HANDOFF)/manifest.txt: $(HANDOFF_FILES) $(HANDOFF_WORK)/gds_rmg_top.txt scripts/handoff/manifest.py $(PORT_VIEWS_IN)/views.stamp \
    $(call handoff_in,build/rmg_top/final.stamp) $(PORT_SIGNOFF_IN)/layout/final.odb $(TOP_SIGNOFF_IN)/layout/final.odb
	$(PYTHON) scripts/handoff/manifest.py --folder $(HANDOFF) --output $@ \
	  --level rmg_port build/rmg_port/final.odb $(HANDOFF_PORT_RUN) $(HANDOFF_PORT_SIGNOFF_RUN) build/signoff/rmg_port_full \
	  --level rmg_top build/rmg_top/final.odb $(HANDOFF_TOP_RUN) $(HANDOFF_TOP_SIGNOFF_RUN) build/signoff/rmg_top_full \
	  --views-stamp build/rmg_port/views_final/views.stamp --top-stamp build/rmg_top/final.stamp \
	  --note $(HANDOFF_WORK)/gds_rmg_top.txt \
	  $(foreach level,rmg_port rmg_top,$(foreach corner,$(HANDOFF_CORNERS),--verdict $(HANDOFF_WORK)/views_$(level)_$(corner).verdict)) \
	  $(HANDOFF_SOURCES)

.PHONY: handoff
handoff: $(HANDOFF)/manifest.txt

# bad inputs, each must fail
# The cases are a view with one arc 1000 ps off, the partition's GDS in place of the top's, a sign-off run of the
# other level, and the skew check's output cut after one group.
HANDOFF_SELFTEST := $(HANDOFF_WORK)/selftest
.PHONY: handoff-selftest
handoff-selftest: $(HANDOFF)/view_check/rmg_port_SS.tsv $(HANDOFF)/skew_schedule.toml
	@mkdir -p $(HANDOFF_SELFTEST) $(SELFTEST_DIR)
	@sed '/pin("lnk_tx_credit")/,/^    }/ { /setup_rising/,/values/ s/values("/values("1/ }' $(HANDOFF)/rmg_port/rmg_port_SS.lib \
	  > $(HANDOFF_SELFTEST)/rmg_port_SS.lib
	@head -2 $(HANDOFF_WORK)/skew_schedule.txt > $(HANDOFF_SELFTEST)/skew_schedule.txt
	@failed=0; \
	$(call expect_failure,handoff_views,$(PYTHON) scripts/handoff/compare_views.py --liberty $(HANDOFF_SELFTEST)/rmg_port_SS.lib \
	  --load $(HANDOFF_LOAD) --signoff $(PORT_SIGNOFF_IN)/timing/func/SS/sta.tsv \
	  --with-drivers $(HANDOFF_WORK)/arcs_rmg_port_SS_kept.tsv --without-drivers $(HANDOFF_WORK)/arcs_rmg_port_SS_none.tsv \
	  --output $(HANDOFF_SELFTEST)/views.tsv) \
	$(call expect_failure,handoff_gds,$(KLAYOUT) -b -rd gds=$(HANDOFF)/rmg_port/rmg_port.gds -rd design=rmg_top -rd block=rmg_port \
	  -rd blocks=8 -rd sram=fakeregfile_128x64 -rd srams=20 -rd output=$(HANDOFF_SELFTEST)/gds.txt -r scripts/handoff/gds_contents.py) \
	$(call expect_failure,handoff_manifest,$(PYTHON) scripts/handoff/manifest.py --folder $(HANDOFF)/rmg_port \
	  --output $(HANDOFF_SELFTEST)/manifest.txt \
	  --level rmg_port build/rmg_port/final.odb $(HANDOFF_PORT_RUN) $(HANDOFF_TOP_SIGNOFF_RUN) build/signoff/rmg_top_full \
	  --views-stamp build/rmg_port/views_final/views.stamp --top-stamp build/rmg_top/final.stamp) \
	$(call expect_failure,handoff_skew_schedule,$(PYTHON) scripts/handoff/skew_schedule.py --schedule signoff/skew_schedule.toml \
	  --check $(HANDOFF_SELFTEST)/skew_schedule.txt --run $(HANDOFF_TOP_RUN) --output $(HANDOFF_SELFTEST)/skew_schedule.toml) \
	exit $$failed
