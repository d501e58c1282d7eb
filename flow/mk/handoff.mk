# =============================================================================
# handoff.mk   Views and manifest for chip integration
# =============================================================================

HANDOFF      := build/handoff
HANDOFF_LIST := scripts/handoff/views.txt
HANDOFF_BAD  := $(HANDOFF)/check_bad

# -----------------------------------------------------------------------------
# Hand-off
# -----------------------------------------------------------------------------

# top-final writes the top's netlist and SPEF beside its database, top-gds
# merges the partition's GDS, and refine-abstract writes the partition's LEF,
# Liberty, netlist, SPEF and SDC. The top's SDC is taken from constraints/,
# which every top stage after synthesis reads.
.PHONY: handoff handoff-check-bad
handoff: top-final top-gds refine-gds refine-abstract
	rm -rf $(HANDOFF)
	$(PYTHON) scripts/handoff/manifest.py $(HANDOFF_LIST) $(HANDOFF)
	cd $(HANDOFF) && sha256sum --check --quiet SHA256SUMS

# A top set to build on other partition views or another partition GDS is
# never handed off, so make stops before any stage runs.
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
  ifneq ($(REFINE_VIEWS) $(REFINE_GDS),$(REFINE)/views $(REFINE)/9_final.gds)
    $(error handoff: the top is set to build on $(REFINE_VIEWS) and $(REFINE_GDS), not on the partition's final views)
  endif
endif

# -----------------------------------------------------------------------------
# Bad case
# -----------------------------------------------------------------------------

# The constraints are the only listed files that exist without the flow, so
# they make a short list that must pass. The same list with one source that
# does not exist must then fail and name it. Needs no flow result.
handoff-check-bad:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	grep -E '^[^#-][^ ]* +constraints/' $(HANDOFF_LIST) > $(HANDOFF_BAD)/good.txt
	$(PYTHON) scripts/handoff/manifest.py $(HANDOFF_BAD)/good.txt $(HANDOFF_BAD)/good
	cd $(HANDOFF_BAD)/good && sha256sum --check --quiet SHA256SUMS
	cp $(HANDOFF_BAD)/good.txt $(HANDOFF_BAD)/bad.txt
	echo "spef/fme_top.spef $(HANDOFF_BAD)/absent/fme_top.spef Top parasitics, absent on purpose" >> $(HANDOFF_BAD)/bad.txt
	scripts/checks/expect_failure.sh "absent/fme_top.spef is missing" \
	  $(PYTHON) scripts/handoff/manifest.py $(HANDOFF_BAD)/bad.txt $(HANDOFF_BAD)/bad
	test ! -e $(HANDOFF_BAD)/bad
