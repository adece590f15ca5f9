# ------------------------------------------------------------------
# handoff.mk
# Hand-off views of both revisions
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------

# The slice has every pin on its south edge. The top adds AHB-Lite,
# clocks, reset and scan on its west edge.
PIN_EDGES_tdq_slice   := south
PIN_EDGES_sumbing_tdq := south west

# $(call pin_order,DIR,DESIGN)
define pin_order
$(1)/$(2).pins.txt: $(1)/10_final.def flow/pin_order_report.py
	@python3 flow/pin_order_report.py $$< $$@ $(PIN_EDGES_$(2))
endef

$(eval $(call pin_order,$(SLICE),tdq_slice))
$(eval $(call pin_order,$(TOP),sumbing_tdq))
$(eval $(call pin_order,$(REVB_SLICE),tdq_slice))
$(eval $(call pin_order,$(REVB_TOP),sumbing_tdq))

# ------------------------------------------------------------------
# Rev B against rev A
# ------------------------------------------------------------------

# $(call lef_size,LEF) prints the macro's SIZE and fails without one
lef_size = awk '$$1 == "SIZE" { print $$2, $$3, $$4; found = 1; exit } END { exit !found }' $(1)

# The ECO may move no pin and change no outline, so rev B's pin order
# and abstract size must equal rev A's exactly.
# $(call same_frame,REV_A_DIR,REV_B_DIR,DESIGN)
define same_frame
@cmp -s $(1)/$(3).pins.txt $(2)/$(3).pins.txt \
  || { diff $(1)/$(3).pins.txt $(2)/$(3).pins.txt | head -10; \
       echo "HANDOFF FAIL: the pin order of $(2) differs from rev A's"; exit 1; }
@rev_a=$$($(call lef_size,$(1)/$(3).lef)) && rev_b=$$($(call lef_size,$(2)/$(3).lef)) \
  || { echo "HANDOFF FAIL: no SIZE in $(1)/$(3).lef or $(2)/$(3).lef"; exit 1; }; \
  test "$$rev_a" = "$$rev_b" \
  || { echo "HANDOFF FAIL: $(2)/$(3).lef is $$rev_b, rev A's is $$rev_a"; exit 1; }
@echo "  $(3) rev B keeps rev A's pin order and outline"
endef

# ------------------------------------------------------------------
# Package
# ------------------------------------------------------------------

# The kit's extraction rules hold a single model, so each level has one
# SPEF, which serves the slow, typical and fast timing views alike.
# $(call handoff_level,DIR,LEVEL_DIR,DESIGN)
define handoff_level
@cp $(2)/10_final.gds $(1)/$(3).gds
@cp $(2)/$(3).lef $(2)/$(3).slow.lib $(2)/$(3).typical.lib $(2)/$(3).fast.lib $(1)/
@cp $(2)/10_final.v $(1)/$(3).v
@cp $(2)/10_final.spef $(1)/$(3).spef
@cp constraints/$(3).func.sdc constraints/$(3).shift.sdc $(1)/
@cp $(2)/$(3).pins.txt $(1)/
endef

# $(call handoff,DIR,SLICE_DIR,TOP_DIR)
define handoff
@mkdir -p $(1)
$(call handoff_level,$(1),$(2),tdq_slice)
$(call handoff_level,$(1),$(3),sumbing_tdq)
@cd $(1) && LC_ALL=C sha256sum $$(LC_ALL=C ls | grep -v '^MANIFEST') > MANIFEST.sha256.new \
  && sha256sum --check --quiet MANIFEST.sha256.new && mv MANIFEST.sha256.new MANIFEST.sha256
@echo "hand-off views in $(1): $$(grep -c . $(1)/MANIFEST.sha256) files"
endef

# $(call level_views,LEVEL_DIR,DESIGN)
level_views = $(1)/10_final.gds $(1)/$(2).lef $(foreach corner,slow typical fast,$(1)/$(2).$(corner).lib) \
              $(1)/10_final.v $(1)/10_final.spef $(1)/$(2).pins.txt \
              constraints/$(2).func.sdc constraints/$(2).shift.sdc

$(HANDOFF)/rev_a/MANIFEST.sha256: $(call level_views,$(SLICE),tdq_slice) $(call level_views,$(TOP),sumbing_tdq)
	@rm -rf $(@D)
	$(call handoff,$(@D),$(SLICE),$(TOP))

$(HANDOFF)/rev_b/MANIFEST.sha256: $(call level_views,$(REVB_SLICE),tdq_slice) $(call level_views,$(REVB_TOP),sumbing_tdq) \
                                  $(SLICE)/tdq_slice.pins.txt $(SLICE)/tdq_slice.lef \
                                  $(TOP)/sumbing_tdq.pins.txt $(TOP)/sumbing_tdq.lef
	@rm -rf $(@D)
	$(call same_frame,$(SLICE),$(REVB_SLICE),tdq_slice)
	$(call same_frame,$(TOP),$(REVB_TOP),sumbing_tdq)
	$(call handoff,$(@D),$(REVB_SLICE),$(REVB_TOP))

.PHONY: handoff-rev-b handoff

handoff-rev-b: $(HANDOFF)/rev_b/MANIFEST.sha256

handoff: handoff-rev-a handoff-rev-b
