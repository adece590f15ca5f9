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
# Release 1.0 frame
# ------------------------------------------------------------------

# Release 1.1 must keep release 1.0's outline, pins and pin order at both
# levels. flow/frames/ holds release 1.0's frame of each LEF view and its
# pin order. Their first line names the release, so every comparison
# drops the lines that start with '#'.
FRAMES := flow/lef_frame.py $(foreach design,tdq_slice sumbing_tdq,flow/frames/$(design).frame flow/frames/$(design).pins.txt)

# $(call release_frame,LEVEL_DIR,DESIGN)
define release_frame
@for reference in flow/frames/$(2).frame flow/frames/$(2).pins.txt; do \
  grep -q -v '^#' $$reference 2>/dev/null || { echo "HANDOFF FAIL: $$reference is missing or empty"; exit 1; }; \
done
@python3 flow/lef_frame.py $(1)/$(2).lef > $(1)/$(2).frame \
  || { rm -f $(1)/$(2).frame; echo "HANDOFF FAIL: cannot read the frame of $(1)/$(2).lef"; exit 1; }
@diff -u --label "release 1.0" --label $(1)/$(2).lef <(grep -v '^#' flow/frames/$(2).frame) $(1)/$(2).frame \
  > $(1)/$(2).frame.diff \
  || { head -20 $(1)/$(2).frame.diff; echo "HANDOFF FAIL: $(1)/$(2).lef differs from release 1.0's pins or outline"; exit 1; }
@diff -u --label "release 1.0" --label $(1)/$(2).pins.txt <(grep -v '^#' flow/frames/$(2).pins.txt) <(grep -v '^#' $(1)/$(2).pins.txt) \
  > $(1)/$(2).pins.diff \
  || { head -20 $(1)/$(2).pins.diff; echo "HANDOFF FAIL: the pin order of $(1) differs from release 1.0's"; exit 1; }
@echo "  $(2) keeps release 1.0's pins and outline"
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

# Each speed grade's figures for the SDCs, which read them from the
# environment, written from flow/grades.mk.
# $(call handoff_grade,DIR,GRADE)
define handoff_grade
@{ echo "# Written by make from flow/grades.mk: the $(2) MHz grade's periods and budgets in ps."; \
  echo "# Source this before the SDCs, which read them from the environment."; \
  $(foreach i,1 2 3 4 5 6 7,echo "set ::env($(word $(i),$(GRADE_VARS))) $(word $(i),$(GRADE_$(2)))";) } > $(1)/grade_$(2).tcl
endef

# $(call handoff,DIR,SLICE_DIR,TOP_DIR)
define handoff
@mkdir -p $(1)
$(call handoff_level,$(1),$(2),tdq_slice)
$(call handoff_level,$(1),$(3),sumbing_tdq)
$(call handoff_grade,$(1),1000)
$(call handoff_grade,$(1),1100)
@cd $(1) && LC_ALL=C sha256sum $$(LC_ALL=C ls | grep -v '^MANIFEST') > MANIFEST.sha256.new \
  && sha256sum --check --quiet MANIFEST.sha256.new && mv MANIFEST.sha256.new MANIFEST.sha256
@echo "hand-off views in $(1): $$(grep -c . $(1)/MANIFEST.sha256) files"
endef

# $(call level_views,LEVEL_DIR,DESIGN)
level_views = $(1)/10_final.gds $(1)/$(2).lef $(foreach corner,slow typical fast,$(1)/$(2).$(corner).lib) \
              $(1)/10_final.v $(1)/10_final.spef $(1)/$(2).pins.txt \
              constraints/$(2).func.sdc constraints/$(2).shift.sdc flow/grades.mk

$(HANDOFF)/rev_a/MANIFEST.sha256: $(call level_views,$(SLICE),tdq_slice) $(call level_views,$(TOP),sumbing_tdq) $(FRAMES)
	@rm -rf $(@D)
	$(call release_frame,$(SLICE),tdq_slice)
	$(call release_frame,$(TOP),sumbing_tdq)
	$(call handoff,$(@D),$(SLICE),$(TOP))

$(HANDOFF)/rev_b/MANIFEST.sha256: $(call level_views,$(REVB_SLICE),tdq_slice) $(call level_views,$(REVB_TOP),sumbing_tdq) \
                                  $(SLICE)/tdq_slice.pins.txt $(SLICE)/tdq_slice.lef \
                                  $(TOP)/sumbing_tdq.pins.txt $(TOP)/sumbing_tdq.lef $(FRAMES)
	@rm -rf $(@D)
	$(call same_frame,$(SLICE),$(REVB_SLICE),tdq_slice)
	$(call same_frame,$(TOP),$(REVB_TOP),sumbing_tdq)
	$(call release_frame,$(REVB_SLICE),tdq_slice)
	$(call release_frame,$(REVB_TOP),sumbing_tdq)
	$(call handoff,$(@D),$(REVB_SLICE),$(REVB_TOP))

.PHONY: handoff-rev-b handoff

handoff-rev-b: $(HANDOFF)/rev_b/MANIFEST.sha256

handoff: handoff-rev-a handoff-rev-b
