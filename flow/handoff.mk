# ------------------------------------------------------------------
# handoff.mk
# Hand-off views of both revisions
# ------------------------------------------------------------------

# $(call handoff,DIR,SLICE_DIR,TOP_DIR) gathers the merged GDS, both
# levels' abstracts, timing models, netlists and parasitics, and the
# constraints of both modes, with their SHA-256 sums.
define handoff
@rm -rf $(1) && mkdir -p $(1)
@cp $(3)/10_final.gds $(1)/sumbing_tdq.gds
@cp $(3)/sumbing_tdq.lef $(3)/sumbing_tdq.slow.lib $(3)/sumbing_tdq.typical.lib $(3)/sumbing_tdq.fast.lib $(1)/
@cp $(3)/10_final.v $(1)/sumbing_tdq.v
@cp $(3)/10_final.spef $(1)/sumbing_tdq.spef
@cp $(2)/tdq_slice.lef $(2)/tdq_slice.slow.lib $(2)/tdq_slice.typical.lib $(2)/tdq_slice.fast.lib $(1)/
@cp $(2)/10_final.v $(1)/tdq_slice.v
@cp $(2)/10_final.spef $(1)/tdq_slice.spef
@cp constraints/sumbing_tdq.func.sdc constraints/sumbing_tdq.shift.sdc $(1)/
@cd $(1) && sha256sum $$(ls | grep -v '^MANIFEST') > MANIFEST.sha256
@echo "hand-off views in $(1):"; ls $(1) | sed 's/^/  /'
endef

$(HANDOFF)/rev_a/MANIFEST.sha256: $(TOP)/10_final.gds $(TOP_VIEWS) $(TOP)/10_final.v $(TOP)/10_final.spef $(SLICE_HANDOFF) \
                                  constraints/sumbing_tdq.func.sdc constraints/sumbing_tdq.shift.sdc
	$(call handoff,$(HANDOFF)/rev_a,$(SLICE),$(TOP))

$(HANDOFF)/rev_b/MANIFEST.sha256: $(REVB_TOP)/10_final.gds $(REVB_TOP_VIEWS) $(REVB_TOP)/10_final.v $(REVB_TOP)/10_final.spef \
                                  $(REVB_SLICE)/10_final.gds $(REVB_SLICE_VIEWS) $(REVB_SLICE)/10_final.v $(REVB_SLICE)/10_final.spef \
                                  constraints/sumbing_tdq.func.sdc constraints/sumbing_tdq.shift.sdc
	$(call handoff,$(HANDOFF)/rev_b,$(REVB_SLICE),$(REVB_TOP))

.PHONY: handoff-rev-b handoff

handoff-rev-b: $(HANDOFF)/rev_b/MANIFEST.sha256

handoff: handoff-rev-a handoff-rev-b
