# =============================================================================
# flat.mk   Flat timing across both levels
# =============================================================================

FLAT    := build/flat
STA     ?= sta -no_init -no_splash -exit

FLAT_MODES     := func shift
FLAT_CORNERS   := SS FF
FLAT_TOP_V     ?= build/fme_top/9_final.v
FLAT_TOP_SPEF  ?= build/fme_top/9_final.spef
FLAT_TOP_DB    ?= build/fme_top/9_final.odb
FLAT_REFINE_V    ?= build/fme_refine/9_final.v
FLAT_REFINE_SPEF ?= build/fme_refine/9_final.spef
FLAT_INPUTS    := $(FLAT_TOP_V) $(FLAT_TOP_SPEF) $(FLAT_REFINE_V) $(FLAT_REFINE_SPEF)

flat_env = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) FLAT_DIR=$(FLAT) \
           TOP_NETLIST=$(FLAT_TOP_V) TOP_SPEF=$(FLAT_TOP_SPEF) \
           REFINE_NETLIST=$(FLAT_REFINE_V) REFINE_SPEF=$(FLAT_REFINE_SPEF)

# -----------------------------------------------------------------------------
# Flat timing
# -----------------------------------------------------------------------------

# One session per mode and corner, so only one corner's Liberty is loaded at a
# time. The four sessions run side by side, FLAT_THREADS threads each. The
# summary fails on negative slack in any context. The final netlists and SPEF
# are plain inputs, not targets, so that a timing run never restarts either
# level's flow (refine-final and top-final come first).
# The worst paths of every context go to runs/, to be committed with the
# release record.
FLAT_THREADS     ?= 2
FLAT_WORST_PATHS ?= runs/flat_worst_paths.txt

.PHONY: flat-timing
flat-timing: $(FLAT_INPUTS) $(PLATFORM_STAMP)
	@mkdir -p $(FLAT)/logs
	rm -rf $(addprefix $(FLAT)/,$(foreach mode,$(FLAT_MODES),$(addprefix $(mode)_,$(FLAT_CORNERS))))
	jobs=""; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner $(flat_env) THREADS=$(FLAT_THREADS) \
	      $(call timer,$(FLAT),flat_$${mode}_$$corner) $(STA) scripts/flat/flat_timing.tcl \
	      > $(FLAT)/logs/$${mode}_$$corner.log 2>&1 & \
	    jobs="$$jobs $$!:$${mode}_$$corner"; \
	  done; \
	done; \
	failed=""; \
	for job in $$jobs; do \
	  wait $${job%%:*} || failed="$$failed $${job#*:}"; \
	done; \
	for job in $$jobs; do tail -n 5 $(FLAT)/logs/$${job#*:}.log; done; \
	if [ -n "$$failed" ]; then echo "flat timing sessions failed:$$failed"; exit 1; fi
	$(PYTHON) scripts/flat/flat_summary.py --worst-paths $(FLAT_WORST_PATHS) $(FLAT) $(FLAT_INPUTS)

# -----------------------------------------------------------------------------
# Bus routes
# -----------------------------------------------------------------------------

# Station places and the length and layers of every instance bus, from the
# top's database (FLAT_TOP_DB=build/fme_top/5_place.odb before routing). The
# database is again an input and not a target.
.PHONY: bus-routes
bus-routes:
	@mkdir -p $(FLAT)/logs
	BUS_DB=$(FLAT_TOP_DB) BUS_REPORT=$(FLAT)/bus_routes.txt THREADS=$(THREADS) \
	  $(OPENROAD) scripts/flat/bus_routes.tcl 2>&1 | tee $(FLAT)/logs/bus_routes.log

# -----------------------------------------------------------------------------
# Bus plan
# -----------------------------------------------------------------------------

# One table per instance bus from the routes and the func sessions of
# flat-timing. Sessions older than their inputs are refused, so run
# flat-timing first. Its FAIL verdict does not stop these tables.
.PHONY: bus-plan
bus-plan: bus-routes
	$(call timer,$(FLAT),bus_plan) $(PYTHON) scripts/flat/bus_plan.py $(FLAT) $(FLAT_TOP_DB) $(FLAT_INPUTS)

# -----------------------------------------------------------------------------
# Partition port budgets
# -----------------------------------------------------------------------------

# The budgets as the partition's own constraints resolve them, with the slew
# and load that its driver and load give, against the top side of every
# instance in the flat sessions.
.PHONY: port-budgets
port-budgets: $(FLAT_INPUTS) $(PLATFORM_STAMP)
	@mkdir -p $(FLAT)/logs
	for mode in $(FLAT_MODES); do \
	  FLAT_MODE=$$mode FLAT_CORNER=SS $(flat_env) $(call timer,$(FLAT),partition_$$mode) \
	    $(STA) scripts/flat/partition_ports.tcl 2>&1 | tee $(FLAT)/logs/partition_$$mode.log; \
	done
	$(PYTHON) scripts/flat/port_budgets.py $(FLAT) $(FLAT_INPUTS)
