# =============================================================================
# Makefile   Physical flow of fme_refine and common flow targets
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

# -----------------------------------------------------------------------------
# Tools and settings
# -----------------------------------------------------------------------------

FLOW_HOME  ?= /opt/orfs/flow
THREADS    ?= 4
PYTHON     ?= python3
PYTHON_EXE ?= python3
YOSYS      ?= yosys
OPENROAD   ?= openroad -no_init -no_splash -exit

STAMP           := flow/common/stamp.sh
PLATFORM_DIR    := build/platform
CLOCK_PERIOD_PS := 1000

export FLOW_HOME THREADS PLATFORM_DIR CLOCK_PERIOD_PS

# Wall time and peak memory of each tool run go to the level's logs/times.txt.
timer = /usr/bin/time -a -o $(1)/logs/times.txt -f "$(2) %e s %M kB"

# A stamp target is always visited, but rewrites its file only when the digest
# of its inputs changes, so stages rerun on content and never on dates.
.PHONY: FORCE
FORCE:

# -----------------------------------------------------------------------------
# Platform
# -----------------------------------------------------------------------------

PLATFORM_STAMP := $(PLATFORM_DIR)/platform.stamp

$(PLATFORM_DIR)/platform.hash: FORCE
	@$(STAMP) $@ flow/common/platform.sh flow/common/merge_lib.py

$(PLATFORM_STAMP): $(PLATFORM_DIR)/platform.hash
	flow/common/platform.sh $(PLATFORM_DIR)
	cp $< $@

.PHONY: platform
platform: $(PLATFORM_STAMP)

# -----------------------------------------------------------------------------
# fme_refine
# -----------------------------------------------------------------------------

REFINE     := build/fme_refine
REFINE_RTL ?= rtl/fme_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/refine/*.sv))
REFINE_SDC := constraints/fme_refine.func.sdc constraints/fme_refine.shift.sdc

COMMON_TCL := flow/common/setup.tcl flow/common/checks.tcl

# Each stage runs in build/fme_refine with its log beside its reports.
refine_env = LEVEL=fme_refine LEVEL_DIR=$(REFINE) RTL_FILES="$(REFINE_RTL)"
refine_log = $(REFINE)/logs/$(1).log

# A stage's stamp covers its scripts, constraints and the database before it.
$(REFINE)/synth.hash: FORCE | $(PLATFORM_STAMP)
	@$(STAMP) $@ flow/synth.tcl $(REFINE_RTL) $(PLATFORM_STAMP)

$(REFINE)/1_synth.v: $(REFINE)/synth.hash
	@mkdir -p $(REFINE)/logs $(REFINE)/reports
	$(refine_env) $(call timer,$(REFINE),1_synth) $(YOSYS) -q -l $(call refine_log,1_synth) -c flow/synth.tcl
	cp constraints/fme_refine.func.sdc $(REFINE)/1_synth.sdc

$(REFINE)/floorplan.hash: $(REFINE)/1_synth.v FORCE
	@$(STAMP) $@ flow/refine/floorplan.tcl $(COMMON_TCL) $(REFINE_SDC) $(PLATFORM_STAMP) $<

$(REFINE)/2_floorplan.odb: $(REFINE)/floorplan.hash
	$(refine_env) $(call timer,$(REFINE),2_floorplan) $(OPENROAD) flow/refine/floorplan.tcl 2>&1 | tee $(call refine_log,2_floorplan)

$(REFINE)/pdn.hash: $(REFINE)/2_floorplan.odb FORCE
	@$(STAMP) $@ flow/refine/pdn.tcl $(COMMON_TCL) $<

$(REFINE)/3_pdn.odb: $(REFINE)/pdn.hash
	$(refine_env) $(call timer,$(REFINE),3_pdn) $(OPENROAD) flow/refine/pdn.tcl 2>&1 | tee $(call refine_log,3_pdn)

$(REFINE)/gpl.hash: $(REFINE)/3_pdn.odb FORCE
	@$(STAMP) $@ flow/refine/gpl.tcl flow/common/scan.tcl flow/common/floorplan_json.tcl \
	  $(COMMON_TCL) $(REFINE_SDC) $(PLATFORM_STAMP) $<

$(REFINE)/4_gpl.odb: $(REFINE)/gpl.hash
	$(refine_env) $(call timer,$(REFINE),4_gpl) $(OPENROAD) flow/refine/gpl.tcl 2>&1 | tee $(call refine_log,4_gpl)

$(REFINE)/place.hash: $(REFINE)/4_gpl.odb FORCE
	@$(STAMP) $@ flow/refine/place.tcl flow/refine/place_mirror.tcl flow/common/floorplan_json.tcl \
	  flow/common/layout_image.py $(COMMON_TCL) $(REFINE_SDC) $(PLATFORM_STAMP) $<

# Mirroring runs in a session of its own, so that its result repeats.
$(REFINE)/5_place.odb: $(REFINE)/place.hash
	$(refine_env) $(call timer,$(REFINE),5_place) $(OPENROAD) flow/refine/place.tcl 2>&1 | tee $(call refine_log,5_place)
	$(refine_env) $(call timer,$(REFINE),5_place_mirror) $(OPENROAD) flow/refine/place_mirror.tcl 2>&1 \
	  | tee $(call refine_log,5_place_mirror)
	$(PYTHON_EXE) flow/common/layout_image.py $(REFINE)/5_place.def $(REFINE)/reports/place.png \
	  2>&1 | tee $(call refine_log,5_place_image)

# From the tree on, each session loads one corner: a stage's own script works
# at SS, then repair.tcl repairs hold at FF, setup at SS again and reports FF.
# The arguments are stage, mode, parasitics, input, output and setup margin.
# Hold is repaired to 10 ps, which leaves room for the 4 to 6 ps that flat
# timing reads worse inside the partition and for the change at routing.
REFINE_HOLD_MARGIN := 10
refine_repair = $(refine_env) CORNERS=$(if $(filter setup,$(2)),SS,FF) REPAIR_STAGE=$(1) REPAIR_MODE=$(2) \
                REPAIR_PARASITICS=$(3) REPAIR_IN=$(4) REPAIR_OUT=$(5) REPAIR_SETUP_MARGIN=$(6) \
                REPAIR_HOLD_MARGIN=$(REFINE_HOLD_MARGIN) $(call timer,$(REFINE),$(1)_$(2)) \
                $(OPENROAD) flow/refine/repair.tcl 2>&1 | tee $(call refine_log,$(1)_$(2))
REFINE_REPAIR_TCL := flow/refine/repair.tcl flow/refine/report.tcl

$(REFINE)/cts.hash: $(REFINE)/5_place.odb FORCE
	@$(STAMP) $@ flow/refine/cts.tcl flow/refine/cts_mirror.tcl $(REFINE_REPAIR_TCL) $(COMMON_TCL) $(REFINE_SDC) \
	  $(PLATFORM_STAMP) $<

$(REFINE)/6_cts.odb: $(REFINE)/cts.hash
	$(refine_env) CORNERS=SS $(call timer,$(REFINE),6_cts) $(OPENROAD) flow/refine/cts.tcl 2>&1 | tee $(call refine_log,6_cts)
	$(refine_env) CORNERS=SS $(call timer,$(REFINE),6_cts_mirror) $(OPENROAD) flow/refine/cts_mirror.tcl 2>&1 \
	  | tee $(call refine_log,6_cts_mirror)
	$(call refine_repair,6_cts,hold,placement,6_cts_tree.odb,6_cts_hold.odb,20)
	$(call refine_repair,6_cts,setup,placement,6_cts_hold.odb,6_cts.odb,20)
	$(call refine_repair,6_cts,report,placement,6_cts.odb,,20)

$(REFINE)/grt.hash: $(REFINE)/6_cts.odb FORCE
	@$(STAMP) $@ flow/refine/grt.tcl $(REFINE_REPAIR_TCL) $(COMMON_TCL) $(REFINE_SDC) $(PLATFORM_STAMP) $<

$(REFINE)/7_grt.odb: $(REFINE)/grt.hash
	$(refine_env) CORNERS=SS $(call timer,$(REFINE),7_grt) $(OPENROAD) flow/refine/grt.tcl 2>&1 | tee $(call refine_log,7_grt)
	$(call refine_repair,7_grt,hold,placement_reroute,7_grt_setup.odb,7_grt_hold.odb,10)
	$(call refine_repair,7_grt,setup,placement_reroute,7_grt_hold.odb,7_grt.odb,10)
	$(call refine_repair,7_grt,report,global_routing,7_grt.odb,,10)

$(REFINE)/route.hash: $(REFINE)/7_grt.odb FORCE
	@$(STAMP) $@ flow/refine/route.tcl $(COMMON_TCL) $(PLATFORM_STAMP) $<

$(REFINE)/8_route.odb: $(REFINE)/route.hash
	$(refine_env) $(call timer,$(REFINE),8_route) $(OPENROAD) flow/refine/route.tcl 2>&1 | tee $(call refine_log,8_route)

# The ECO mends what routing left, setup and slew at SS and then hold at FF,
# each on extracted parasitics in a session of its own. Only the FF session
# writes the database, and with nothing to mend it copies the route as it is.
$(REFINE)/eco.hash: $(REFINE)/8_route.odb FORCE
	@$(STAMP) $@ flow/refine/eco.tcl flow/refine/eco_reroute.tcl flow/refine/report.tcl flow/refine/extract.tcl \
	  $(COMMON_TCL) $(REFINE_SDC) $(PLATFORM_STAMP) $<

$(REFINE)/8_eco.odb: $(REFINE)/eco.hash
	rm -f $(REFINE)/8_eco_reroute.odb $(REFINE)/8_eco_failed.odb
	$(refine_env) CORNERS=SS $(call timer,$(REFINE),8_eco_setup) $(OPENROAD) flow/refine/eco.tcl 2>&1 \
	  | tee $(call refine_log,8_eco_setup)
	$(refine_env) CORNERS=FF $(call timer,$(REFINE),8_eco_hold) $(OPENROAD) flow/refine/eco.tcl 2>&1 \
	  | tee $(call refine_log,8_eco_hold)
	if [ -f $(REFINE)/8_eco_reroute.odb ]; then \
	  $(refine_env) CORNERS=FF $(call timer,$(REFINE),8_eco_reroute) $(OPENROAD) flow/refine/eco_reroute.tcl 2>&1 \
	    | tee $(call refine_log,8_eco_reroute); \
	fi
	test -f $@

$(REFINE)/final.hash: $(REFINE)/8_eco.odb FORCE
	@$(STAMP) $@ flow/refine/final.tcl flow/refine/extract.tcl $(REFINE_REPAIR_TCL) flow/common/layout_image.py $(COMMON_TCL) \
	  $(REFINE_SDC) $(PLATFORM_STAMP) $<

$(REFINE)/9_final.odb: $(REFINE)/final.hash
	$(refine_env) CORNERS=SS $(call timer,$(REFINE),9_final) $(OPENROAD) flow/refine/final.tcl 2>&1 | tee $(call refine_log,9_final)
	$(call refine_repair,9_final,report,extracted,9_final.odb,,0)
	$(PYTHON_EXE) flow/common/layout_image.py $(REFINE)/9_final.def $(REFINE)/reports/final.png \
	  2>&1 | tee $(call refine_log,9_final_image)

# The register files have no layout, so they stay empty cells in the GDS.
$(REFINE)/gds.hash: $(REFINE)/9_final.odb FORCE
	@$(STAMP) $@ flow/common/gds.py $(PLATFORM_STAMP) $<

$(REFINE)/9_final.gds: $(REFINE)/gds.hash
	$(call timer,$(REFINE),9_gds) $(PYTHON_EXE) flow/common/gds.py $@ $(REFINE)/9_final.def fme_refine \
	  2>&1 | tee $(call refine_log,9_gds)

# Views are written one corner a session, because a session with several
# corners gives the fast view the slow corner's clock-to-output. The model is
# written from an SDC without driving cells, which write_timing_model would
# add to every arc, and without loads: a load on an output is counted twice,
# which put the clock-to-output of the views 16 to 49 ps late at FF. The
# clock pin of each view then gets the insertion of the port registers, and
# each view must read in OpenSTA and OpenROAD without a warning.
$(REFINE)/abstract.hash: $(REFINE)/9_final.odb FORCE
	@$(STAMP) $@ flow/refine/abstract.tcl flow/refine/pins.tcl flow/refine/report.tcl flow/refine/insertion.py flow/common/setup.tcl \
	  $(REFINE_SDC) $(PLATFORM_STAMP) $<

$(REFINE)/views/fme_refine.lef: $(REFINE)/abstract.hash
	@mkdir -p $(REFINE)/views
	grep -v '^ *set_driving_cell' constraints/fme_refine.func.sdc > $(REFINE)/views/fme_refine.sdc
	grep -v '^ *set_driving_cell\|^ *set_load' constraints/fme_refine.func.sdc > $(REFINE)/10_views_model.sdc
	for corner in SS TT FF; do \
	  $(refine_env) CORNERS=$$corner $(call timer,$(REFINE),10_views_$$corner) $(OPENROAD) flow/refine/abstract.tcl 2>&1 \
	    | tee $(REFINE)/logs/10_views_$$corner.log; \
	  $(refine_env) CORNERS=$$corner $(call timer,$(REFINE),10_pins_$$corner) $(OPENROAD) flow/refine/pins.tcl 2>&1 \
	    | tee $(REFINE)/logs/10_pins_$$corner.log; \
	done
	$(PYTHON_EXE) flow/refine/insertion.py $(REFINE)/reports $(REFINE)/views
	for corner in ss tt ff; do \
	  echo "read_liberty $(REFINE)/views/fme_refine_$$corner.lib" > $(REFINE)/logs/10_views_read.tcl; \
	  for tool in "sta -no_init -no_splash -exit" "$(OPENROAD)"; do \
	    $$tool $(REFINE)/logs/10_views_read.tcl > $(REFINE)/logs/10_views_read.log 2>&1; \
	    if grep -qiE 'warning|error' $(REFINE)/logs/10_views_read.log; then \
	      cat $(REFINE)/logs/10_views_read.log; echo "$${tool%% *} warns on fme_refine_$$corner.lib"; exit 1; \
	    fi; \
	  done; \
	done

.PHONY: refine-synth refine-floorplan refine-pdn refine-gpl refine-place refine-cts refine-grt \
        refine-route refine-eco refine-final refine-gds refine-abstract
refine-synth:     $(REFINE)/1_synth.v
refine-floorplan: $(REFINE)/2_floorplan.odb
refine-pdn:       $(REFINE)/3_pdn.odb
refine-gpl:       $(REFINE)/4_gpl.odb
refine-place:     $(REFINE)/5_place.odb
refine-cts:       $(REFINE)/6_cts.odb
refine-grt:       $(REFINE)/7_grt.odb
refine-route:     $(REFINE)/8_route.odb
refine-eco:       $(REFINE)/8_eco.odb
refine-final:     $(REFINE)/9_final.odb
refine-gds:       $(REFINE)/9_final.gds
refine-abstract:  $(REFINE)/views/fme_refine.lef

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

.PHONY: check-floorplan-refine check-floorplan-refine-bad ci-flow

check-floorplan-refine: $(REFINE)/4_gpl.odb
	$(PYTHON) scripts/check_floorplan_refine.py $(REFINE)/reports/floorplan.json

# Passes only when the check rejects the hand-written bad floorplan.
check-floorplan-refine-bad:
	@if $(PYTHON) scripts/check_floorplan_refine.py tests/cases/floorplan_bad_fme_refine.json; then \
	  echo "check_floorplan_refine.py accepted tests/cases/floorplan_bad_fme_refine.json"; exit 1; \
	else \
	  echo "check_floorplan_refine.py rejected tests/cases/floorplan_bad_fme_refine.json as expected"; \
	fi

ci-flow: refine-gpl check-floorplan-refine check-floorplan-refine-bad

# One-line RTL faults that the top-level testbench must catch, each in the runs
# that its file in tests/cases/bench_faults names.
BENCH_FAULT_JOBS ?= 4
.PHONY: bench-faults bench-faults-bad
bench-faults:
	$(PYTHON) scripts/bench_faults.py --faults tests/cases/bench_faults --out build/bench_faults \
	  --jobs $(BENCH_FAULT_JOBS)

# Passes only when the script fails on a fault that changes no output.
bench-faults-bad:
	@mkdir -p build/bench_faults
	@if $(PYTHON) scripts/bench_faults.py --faults tests/cases/bench_faults_bad --out build/bench_faults \
	  --jobs $(BENCH_FAULT_JOBS) >build/bench_faults/bad.log 2>&1; then \
	  cat build/bench_faults/bad.log; \
	  echo "bench_faults.py passed on tests/cases/bench_faults_bad"; exit 1; \
	elif grep -q "^BENCH FAULTS FAIL: 0 of 1 faults caught" build/bench_faults/bad.log; then \
	  cat build/bench_faults/bad.log; \
	  echo "bench_faults.py rejected tests/cases/bench_faults_bad as expected"; \
	else \
	  cat build/bench_faults/bad.log; \
	  echo "bench_faults.py failed on tests/cases/bench_faults_bad for another reason"; exit 1; \
	fi

# -----------------------------------------------------------------------------
# Clean
# -----------------------------------------------------------------------------

.PHONY: clean
clean:
	rm -rf build/fme_refine build/fme_top build/platform

REFINE_VIEWS_TOP ?= build/fme_refine/views
REFINE_VIEWS := $(REFINE_VIEWS_TOP)
include flow/top/top.mk
include flow/mk/scan.mk flow/mk/checks.mk flow/mk/flat.mk flow/mk/handoff.mk flow/mk/glsim.mk

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Both levels to GDS, the sign-off command on each level (the partition first,
# since the top's run reads its verdict), then the project's own checks. With
# make -j the partition's run goes on beside the top's flow, and flat timing,
# the checks and the scan simulations beside the top's run. Every step runs,
# each leaves its exit status in build/signoff_steps, and the target fails at
# the end if any of them failed.
# Both levels' runs write their figures to runs/signoff.csv (--record). The
# top's run starts once its flow has ended, and its drc (395 windows) takes
# most of it, so it gets most of the machine.
SIGNOFF          ?= signoff
SIGNOFF_FLAGS    ?= --record
SIGNOFF_JOBS     ?= 4
SIGNOFF_TOP_JOBS ?= 12
SIGNOFF_STEPS    := build/signoff_steps

# The step's status is caught inside the pipe, since the recipe shell stops
# on the first failing command, and the target judges every step at the end.
signoff_step = @mkdir -p $(SIGNOFF_STEPS); echo "== $(2)"; \
               { status=0; $(2) || status=$$?; echo $$status > $(SIGNOFF_STEPS)/$(1).status; } 2>&1 \
                 | tee $(SIGNOFF_STEPS)/$(1).log; \
               echo "== $(1) exit $$(cat $(SIGNOFF_STEPS)/$(1).status)"

.PHONY: signoff signoff-refine signoff-top signoff-flat signoff-checks signoff-scan
signoff-refine: refine-gds refine-abstract
	$(call signoff_step,refine,$(SIGNOFF) run $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) signoff/fme_refine.toml)

signoff-top: top-gds signoff-refine
	$(call signoff_step,top,$(SIGNOFF) run $(SIGNOFF_FLAGS) -j $(SIGNOFF_TOP_JOBS) signoff/fme_top.toml)

signoff-flat: refine-gds top-gds
	$(call signoff_step,flat,$(MAKE) flat-timing)

signoff-checks: refine-gds top-gds
	$(call signoff_step,checks,$(MAKE) -k checks checks-bad)

signoff-scan: refine-gds top-gds
	$(call signoff_step,scan,$(MAKE) -k scan-sim-refine scan-sim-refine-bad scan-sim-top)

signoff: signoff-refine signoff-top signoff-flat signoff-checks signoff-scan
	@failed=""; \
	for step in refine top flat checks scan; do \
	  status=$$(cat $(SIGNOFF_STEPS)/$$step.status 2>/dev/null || echo missing); \
	  echo "step $$step: exit $$status"; \
	  [ "$$status" = 0 ] || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
