# =============================================================================
# glsim.mk   Testbench workload on the gate-level netlists
# =============================================================================

# The target reads the netlists as they stand and never starts a flow stage,
# so a missing netlist fails the run instead of rebuilding it.
GLSIM_TOP_NETLIST    ?= build/fme_top/9_final.v
GLSIM_REFINE_NETLIST ?= build/fme_refine/9_final.v
GLSIM_DIR            ?= build/glsim
GLSIM_PLUSARGS       ?= +test=workload
GLSIM_SEED           ?= 1
GLSIM_THREADS        ?= 3

# -----------------------------------------------------------------------------
# Gate-level workload
# -----------------------------------------------------------------------------

.PHONY: glsim-workload
glsim-workload:
	$(PYTHON) scripts/glsim/run_glsim.py --top-netlist $(GLSIM_TOP_NETLIST) \
	  --refine-netlist $(GLSIM_REFINE_NETLIST) --out $(GLSIM_DIR) --plusargs "$(GLSIM_PLUSARGS)" \
	  --seed $(GLSIM_SEED) --threads $(GLSIM_THREADS)
