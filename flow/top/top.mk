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
	@$(STAMP) $@ flow/top/pdn.tcl $(TOP_TCL) $(TOP_VIEWS) $(PLATFORM_STAMP) $<

$(TOP)/3_pdn.odb: $(TOP)/pdn.hash
	$(top_env) $(call timer,$(TOP),3_pdn) $(OPENROAD) flow/top/pdn.tcl 2>&1 | tee $(call top_log,3_pdn)

$(TOP)/gpl.hash: $(TOP)/3_pdn.odb FORCE
	@$(STAMP) $@ flow/top/gpl.tcl flow/common/scan.tcl $(TOP_TCL) $(TOP_SDC) $(TOP_VIEWS) \
	  $(PLATFORM_STAMP) $<

$(TOP)/4_gpl.odb: $(TOP)/gpl.hash
	$(top_env) $(call timer,$(TOP),4_gpl) $(OPENROAD) flow/top/gpl.tcl 2>&1 | tee $(call top_log,4_gpl)

$(TOP)/place.hash: $(TOP)/4_gpl.odb FORCE
	@$(STAMP) $@ flow/top/place.tcl flow/top/place_image.py $(TOP_TCL) $(TOP_SDC) $(TOP_VIEWS) \
	  $(PLATFORM_STAMP) $<

$(TOP)/5_place.odb: $(TOP)/place.hash
	$(top_env) $(call timer,$(TOP),5_place) $(OPENROAD) flow/top/place.tcl 2>&1 | tee $(call top_log,5_place)
	$(PYTHON_EXE) flow/top/place_image.py $(TOP)/5_place.def $(TOP)/reports/place.png $(TOP_IMAGE_LEFS) \
	  2>&1 | tee $(call top_log,5_place_image)

.PHONY: top-synth top-floorplan top-pdn top-gpl top-place
top-synth:     $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn:       $(TOP)/3_pdn.odb
top-gpl:       $(TOP)/4_gpl.odb
top-place:     $(TOP)/5_place.odb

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
