# =============================================================================
# top.mk   Physical flow of fme_top
# =============================================================================

TOP          := build/fme_top
TOP_RTL      ?= rtl/fme_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/refine/*.sv)) \
                $(sort $(wildcard rtl/top/*.sv)) rtl/fme_top.sv
TOP_SDC      := constraints/fme_top.func.sdc constraints/fme_top.shift.sdc
TOP_TCL      := flow/top/setup.tcl $(COMMON_TCL)
REFINE_VIEWS ?= build/fme_refine/views
TOP_VIEWS    := $(REFINE_VIEWS)/fme_refine.lef $(foreach corner,ss tt ff,$(REFINE_VIEWS)/fme_refine_$(corner).lib)

export REFINE_VIEWS

# The picture marks the notch and the partitions, so it draws from the LEF sizes.
TOP_IMAGE_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
                  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef \
                  fakeram_256x64.lef) $(REFINE_VIEWS)/fme_refine.lef

# Each stage runs from the repository root with its log beside its reports.
top_env = LEVEL=fme_top LEVEL_DIR=$(TOP) RTL_FILES="$(TOP_RTL)" SYNTH_BLACKBOXES=fme_refine \
          SYNTH_KEEP_MODULES=fme_bus_station
top_log = $(TOP)/logs/$(1).log

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

$(TOP)/synth.hash: FORCE | $(PLATFORM_STAMP)
	@$(STAMP) $@ flow/synth.tcl $(TOP_RTL) $(PLATFORM_STAMP)

# The partitions stay black boxes, bound to their abstract views at the floorplan.
$(TOP)/1_synth.v: $(TOP)/synth.hash
	@mkdir -p $(TOP)/logs $(TOP)/reports
	$(top_env) $(call timer,$(TOP),1_synth) $(YOSYS) -q -l $(call top_log,1_synth) -c flow/synth.tcl
	cp constraints/fme_top.func.sdc $(TOP)/1_synth.sdc

# The floorplan is the first stage that reads the partition's views, so the
# partition is built up to its abstract before it.
$(TOP)/floorplan.hash: $(TOP)/1_synth.v $(REFINE_VIEWS)/fme_refine.lef FORCE
	@$(STAMP) $@ flow/top/floorplan.tcl $(TOP_TCL) $(TOP_SDC) $(TOP_VIEWS) $(PLATFORM_STAMP) $<

$(TOP)/2_floorplan.odb: $(TOP)/floorplan.hash
	$(top_env) $(call timer,$(TOP),2_floorplan) $(OPENROAD) flow/top/floorplan.tcl 2>&1 | tee $(call top_log,2_floorplan)

$(TOP)/pdn.hash: $(TOP)/2_floorplan.odb FORCE
	@$(STAMP) $@ flow/top/pdn.tcl flow/top/power_sources.py $(TOP_TCL) $(TOP_VIEWS) $(PLATFORM_STAMP) $<

# Sign-off reads the grid's feed points from its own file, so they are copied
# there whenever the grid is built.
$(TOP)/3_pdn.odb: $(TOP)/pdn.hash
	$(top_env) $(call timer,$(TOP),3_pdn) $(OPENROAD) flow/top/pdn.tcl 2>&1 | tee $(call top_log,3_pdn)
	$(PYTHON) flow/top/power_sources.py $(TOP)/reports/power_sources.txt signoff/fme_top.toml

$(TOP)/gpl.hash: $(TOP)/3_pdn.odb FORCE
	@$(STAMP) $@ flow/top/gpl.tcl flow/common/scan.tcl $(TOP_TCL) $(TOP_SDC) $(TOP_VIEWS) \
	  $(PLATFORM_STAMP) $<

$(TOP)/4_gpl.odb: $(TOP)/gpl.hash
	$(top_env) $(call timer,$(TOP),4_gpl) $(OPENROAD) flow/top/gpl.tcl 2>&1 | tee $(call top_log,4_gpl)

$(TOP)/place.hash: $(TOP)/4_gpl.odb FORCE
	@$(STAMP) $@ flow/top/place.tcl flow/top/place_mirror.tcl flow/top/place_image.py $(TOP_TCL) $(TOP_SDC) \
	  $(TOP_VIEWS) $(PLATFORM_STAMP) $<

# Mirroring runs in a session of its own, so that its result repeats.
$(TOP)/5_place.odb: $(TOP)/place.hash
	$(top_env) $(call timer,$(TOP),5_place) $(OPENROAD) flow/top/place.tcl 2>&1 | tee $(call top_log,5_place)
	$(top_env) $(call timer,$(TOP),5_place_mirror) $(OPENROAD) flow/top/place_mirror.tcl 2>&1 \
	  | tee $(call top_log,5_place_mirror)
	$(PYTHON_EXE) flow/top/place_image.py $(TOP)/5_place.def $(TOP)/reports/place.png $(TOP_IMAGE_LEFS) \
	  2>&1 | tee $(call top_log,5_place_image)

# From the tree on, each session loads one corner, because OpenSTA mixes the
# corners in clk_axi's latency when both are loaded. A stage's own script
# repairs setup at SS, then repair.tcl repairs hold at FF (and in shift at SS
# after global route), setup at SS again and reports FF. Its arguments are
# stage, mode, parasitics, input and output.
top_repair = $(top_env) CORNERS=$(if $(filter setup shift,$(2)),SS,FF) REPAIR_STAGE=$(1) REPAIR_MODE=$(2) \
             REPAIR_PARASITICS=$(3) REPAIR_IN=$(4) REPAIR_OUT=$(5) $(call timer,$(TOP),$(1)_$(2)) \
             $(OPENROAD) flow/top/repair.tcl 2>&1 | tee $(call top_log,$(1)_$(2))

$(TOP)/cts.hash: $(TOP)/5_place.odb FORCE
	@$(STAMP) $@ flow/top/cts.tcl flow/top/clock_balance.tcl flow/top/cts_partitions.tcl flow/top/cts_repair.tcl flow/top/cts_mirror.tcl flow/top/repair.tcl $(TOP_TCL) $(TOP_SDC) $(TOP_VIEWS) \
	  $(PLATFORM_STAMP) $<

$(TOP)/6_cts.odb: $(TOP)/cts.hash
	$(top_env) CORNERS=SS $(call timer,$(TOP),6_cts) $(OPENROAD) flow/top/cts.tcl 2>&1 | tee $(call top_log,6_cts)
	$(top_env) CORNERS="SS FF" $(call timer,$(TOP),6_cts_partitions) $(OPENROAD) flow/top/cts_partitions.tcl 2>&1 \
	  | tee $(call top_log,6_cts_partitions)
	$(top_env) CORNERS=SS $(call timer,$(TOP),6_cts_repair) $(OPENROAD) flow/top/cts_repair.tcl 2>&1 \
	  | tee $(call top_log,6_cts_repair)
	$(top_env) CORNERS=SS $(call timer,$(TOP),6_cts_mirror) $(OPENROAD) flow/top/cts_mirror.tcl 2>&1 \
	  | tee $(call top_log,6_cts_mirror)
	$(call top_repair,6_cts,hold,placement,6_cts_tree.odb,6_cts_hold.odb)
	$(call top_repair,6_cts,setup,placement,6_cts_hold.odb,6_cts.odb)
	$(call top_repair,6_cts,report,placement,6_cts.odb,)

$(TOP)/grt.hash: $(TOP)/6_cts.odb FORCE
	@$(STAMP) $@ flow/top/grt.tcl flow/top/clock_balance.tcl flow/top/repair.tcl $(TOP_TCL) $(TOP_SDC) $(TOP_VIEWS) $(PLATFORM_STAMP) $<

$(TOP)/7_grt.odb: $(TOP)/grt.hash
	$(top_env) CORNERS=SS $(call timer,$(TOP),7_grt) $(OPENROAD) flow/top/grt.tcl 2>&1 | tee $(call top_log,7_grt)
	$(call top_repair,7_grt,hold,placement_reroute,7_grt_setup.odb,7_grt_hold.odb)
	$(call top_repair,7_grt,shift,placement_reroute,7_grt_hold.odb,7_grt_shift.odb)
	$(call top_repair,7_grt,setup,placement_reroute,7_grt_shift.odb,7_grt.odb)
	$(call top_repair,7_grt,report,global_routing,7_grt.odb,)

$(TOP)/route.hash: $(TOP)/7_grt.odb FORCE
	@$(STAMP) $@ flow/top/route.tcl $(TOP_TCL) $(TOP_VIEWS) $(PLATFORM_STAMP) $<

$(TOP)/8_route.odb: $(TOP)/route.hash
	$(top_env) $(call timer,$(TOP),8_route) $(OPENROAD) flow/top/route.tcl 2>&1 | tee $(call top_log,8_route)

# The ECO mends what routing left on extracted parasitics, in a session for
# each corner: setup and slew at SS, which also lists the hold needs at SS,
# then hold at both corners in the FF session, which places, routes and fills.
# Where that route settles on violations, the FF session writes
# 8_eco_reroute.odb instead, and eco_reroute.tcl routes the violations' nets
# again in a new process and fills.
$(TOP)/eco.hash: $(TOP)/8_route.odb FORCE
	@$(STAMP) $@ flow/top/eco.tcl flow/top/eco_reroute.tcl flow/top/eco_fill.tcl $(TOP_TCL) $(TOP_SDC) \
	  $(TOP_VIEWS) $(PLATFORM_STAMP) $<

$(TOP)/8_eco.odb: $(TOP)/eco.hash
	rm -f $(TOP)/8_eco_reroute.odb $(TOP)/8_eco_failed.odb
	$(top_env) CORNERS=SS $(call timer,$(TOP),8_eco_setup) $(OPENROAD) flow/top/eco.tcl 2>&1 \
	  | tee $(call top_log,8_eco_setup)
	$(top_env) CORNERS=FF $(call timer,$(TOP),8_eco_hold) $(OPENROAD) flow/top/eco.tcl 2>&1 \
	  | tee $(call top_log,8_eco_hold)
	if [ -f $(TOP)/8_eco_reroute.odb ]; then \
	  $(top_env) CORNERS=FF $(call timer,$(TOP),8_eco_reroute) $(OPENROAD) flow/top/eco_reroute.tcl 2>&1 \
	    | tee $(call top_log,8_eco_reroute); \
	fi
	test -f $@

$(TOP)/final.hash: $(TOP)/8_eco.odb FORCE
	@$(STAMP) $@ flow/top/final.tcl flow/top/report.tcl flow/top/slvt.tcl flow/top/place_image.py $(TOP_TCL) \
	  $(TOP_SDC) $(TOP_VIEWS) $(PLATFORM_STAMP) $<

$(TOP)/9_final.odb: $(TOP)/final.hash
	$(top_env) CORNERS=SS $(call timer,$(TOP),9_final) $(OPENROAD) flow/top/final.tcl 2>&1 | tee $(call top_log,9_final)
	$(top_env) CORNERS=FF $(call timer,$(TOP),9_final_report) $(OPENROAD) flow/top/report.tcl 2>&1 \
	  | tee $(call top_log,9_final_report)
	$(PYTHON_EXE) flow/top/place_image.py $(TOP)/9_final.def $(TOP)/reports/final.png $(TOP_IMAGE_LEFS) \
	  2>&1 | tee $(call top_log,9_final_image)

# The partition's own GDS is merged in. The kit ships no layout for any of
# the three SRAMs, so they stay black boxes.
REFINE_GDS ?= build/fme_refine/9_final.gds

$(TOP)/gds.hash: $(TOP)/9_final.odb $(REFINE_GDS) FORCE
	@$(STAMP) $@ flow/common/gds.py $(TOP)/9_final.def $(REFINE_VIEWS)/fme_refine.lef $(REFINE_GDS)

$(TOP)/9_final.gds: $(TOP)/gds.hash
	GDS_ALLOW_EMPTY='fakeregfile_128x64|fakeram_256x128|fakeram_256x64' $(call timer,$(TOP),9_gds) \
	  $(PYTHON_EXE) flow/common/gds.py $@ $(TOP)/9_final.def fme_top $(REFINE_VIEWS)/fme_refine.lef $(REFINE_GDS) \
	  2>&1 | tee $(call top_log,9_gds)

.PHONY: top-synth top-floorplan top-pdn top-gpl top-place top-cts top-grt top-route top-eco top-final top-gds \
        top-signoff
top-synth:     $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn:       $(TOP)/3_pdn.odb
top-gpl:       $(TOP)/4_gpl.odb
top-place:     $(TOP)/5_place.odb
top-cts:       $(TOP)/6_cts.odb
top-grt:       $(TOP)/7_grt.odb
top-route:     $(TOP)/8_route.odb
top-eco:       $(TOP)/8_eco.odb
top-final:     $(TOP)/9_final.odb
top-gds:       $(TOP)/9_final.gds

# The whole sign-off of the top. It reads the partition's own run for the
# check of levels, so that one goes first.
top-signoff: $(TOP)/9_final.gds
	signoff run signoff/fme_top.toml

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

.PHONY: check-floorplan-top check-floorplan-top-bad

check-floorplan-top: $(TOP)/5_place.odb
	$(PYTHON) scripts/check_floorplan_top.py $(TOP)/reports/floorplan.json

# Passes only when the check rejects the hand-written bad floorplan.
check-floorplan-top-bad:
	@if $(PYTHON) scripts/check_floorplan_top.py tests/cases/floorplan_bad_fme_top.json; then \
	  echo "check_floorplan_top.py accepted tests/cases/floorplan_bad_fme_top.json"; exit 1; \
	else \
	  echo "check_floorplan_top.py rejected tests/cases/floorplan_bad_fme_top.json as expected"; \
	fi
