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

# The models go out as written on each level's sign-off extraction, with
# their constraint tables timed on it, the slice's as the top's sign-off
# reads them.
MODELS_tdq_slice   := timed.lib
MODELS_sumbing_tdq := timed.lib

# The kit's extraction rules hold a single model, so each level has one
# SPEF, which serves the slow, typical and fast timing views alike. It is
# the sign-off run's own extraction, which gives the vias their resistance.
# The flow's extraction leaves them at none, as the kit's technology LEF
# gives none, and its slacks come out up to 1.5 ps from sign-off's.
# $(call handoff_level,DIR,LEVEL_DIR,DESIGN,SIGNOFF_RUN)
define handoff_level
@cp $(2)/10_final.gds $(1)/$(3).gds
@cp $(2)/$(3).lef $(1)/
@for corner in slow typical fast; do cp $(2)/$(3).$$corner.$(MODELS_$(3)) $(1)/$(3).$$corner.lib || exit 1; done
@cp $(2)/10_final.v $(1)/$(3).v
@for corner in TT FF; do cmp -s $(4)/parasitics/SS.spef $(4)/parasitics/$$corner.spef \
  || { echo "HANDOFF FAIL: $(4)/parasitics/$$corner.spef differs from SS.spef, one SPEF cannot serve every corner"; exit 1; }; done
@cp $(4)/parasitics/SS.spef $(1)/$(3).spef
@cp $(2)/$(3).pins.txt $(1)/
endef

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# The committed SDCs take their port budgets from the mean clock arrival,
# which a helper of the sign-off tool measures in the session. The package
# holds one SDC for each mode and corner instead, in which the helper's
# call is replaced by the reference pin that the level's sign-off run
# chose at that corner, so that the package reads without that tool.
SIGNOFF_RUNS   := build/signoff
HANDOFF_MODES  := func shift
HANDOFF_CORNER := slow:SS typical:TT fast:FF

# The run's facts list each chosen pin as "reference CLOCK PIN ARRIVAL".
REFERENCE_SDC := FNR == NR { if ($$1 == "reference") pin[$$2] = $$3; next } \
  /^source .*sdc\.tcl/ { next } \
  { while (match($$0, /\[at_mean_arrival [A-Za-z0-9_]+\]/)) { \
      clock = substr($$0, RSTART + 17, RLENGTH - 18); \
      if (!(clock in pin)) { print "no reference pin of " clock > "/dev/stderr"; exit 1 } \
      $$0 = substr($$0, 1, RSTART - 1) "[list -clock " clock " -reference_pin [get_pins {" pin[clock] "}]]" substr($$0, RSTART + RLENGTH) } \
    print }

# $(call handoff_sdc,DIR,DESIGN,SIGNOFF_RUN)
define handoff_sdc
@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNER); do \
  facts=$(3)/timing/$$mode/$${corner#*:}/sta.tsv; sdc=$(1)/$(2).$$mode.$${corner%:*}.sdc; \
  test -f $$facts || { echo "HANDOFF FAIL: no sign-off timing $$facts to take the reference pins from"; exit 1; }; \
  { echo "# Generated by make (flow/handoff.mk) from constraints/$(2).$$mode.sdc for the $${corner%:*} corner,"; \
    echo "# with the reference pins that sign-off chose in $$facts."; \
    echo; awk -F'\t' '$(REFERENCE_SDC)' $$facts constraints/$(2).$$mode.sdc; } > $$sdc \
  || { echo "HANDOFF FAIL: cannot write $$sdc"; exit 1; }; \
  ! grep -n -E 'at_mean_arrival|mean_clock_arrival|^ *source ' $$sdc \
  || { echo "HANDOFF FAIL: $$sdc still reads a file outside the package"; exit 1; }; \
done; done
endef

# Each speed grade's figures for the SDCs, which read them from the
# environment, written from flow/grades.mk.
# $(call handoff_grade,DIR,GRADE)
define handoff_grade
@{ echo "# Written by make from flow/grades.mk: the $(2) MHz grade's periods and budgets in ps."; \
  echo "# Source this before the SDCs, which read them from the environment."; \
  $(foreach i,1 2 3 4 5 6 7,echo "set ::env($(word $(i),$(GRADE_VARS))) $(word $(i),$(GRADE_$(2)))";) } > $(1)/grade_$(2).tcl
endef

# $(call handoff,DIR,SLICE_DIR,TOP_DIR,SLICE_SIGNOFF_RUN,TOP_SIGNOFF_RUN)
define handoff
@mkdir -p $(1)
$(call handoff_level,$(1),$(2),tdq_slice,$(4))
$(call handoff_level,$(1),$(3),sumbing_tdq,$(5))
$(call handoff_sdc,$(1),tdq_slice,$(4))
$(call handoff_sdc,$(1),sumbing_tdq,$(5))
$(call handoff_grade,$(1),1000)
$(call handoff_grade,$(1),1100)
@cd $(1) && LC_ALL=C sha256sum $$(LC_ALL=C ls | grep -v '^MANIFEST') > MANIFEST.sha256.new \
  && sha256sum --check --quiet MANIFEST.sha256.new && mv MANIFEST.sha256.new MANIFEST.sha256
@echo "hand-off views in $(1): $$(grep -c . $(1)/MANIFEST.sha256) files"
endef

# The sign-off run's report stands for its parasitics and reference pins.
# $(call level_views,LEVEL_DIR,DESIGN,SIGNOFF_RUN)
level_views = $(1)/10_final.gds $(1)/$(2).lef $(foreach corner,slow typical fast,$(1)/$(2).$(corner).$(MODELS_$(2))) \
              $(1)/10_final.v $(1)/$(2).pins.txt $(3)/report.json \
              constraints/$(2).func.sdc constraints/$(2).shift.sdc flow/grades.mk

$(HANDOFF)/rev_a/MANIFEST.sha256: $(call level_views,$(SLICE),tdq_slice,$(SIGNOFF_RUNS)/tdq_slice) \
                                  $(call level_views,$(TOP),sumbing_tdq,$(SIGNOFF_RUNS)/sumbing_tdq) $(FRAMES)
	@rm -rf $(@D)
	$(call release_frame,$(SLICE),tdq_slice)
	$(call release_frame,$(TOP),sumbing_tdq)
	$(call handoff,$(@D),$(SLICE),$(TOP),$(SIGNOFF_RUNS)/tdq_slice,$(SIGNOFF_RUNS)/sumbing_tdq)

$(HANDOFF)/rev_b/MANIFEST.sha256: $(call level_views,$(REVB_SLICE),tdq_slice,$(SIGNOFF_RUNS)/tdq_slice_revb) \
                                  $(call level_views,$(REVB_TOP),sumbing_tdq,$(SIGNOFF_RUNS)/sumbing_tdq_revb) \
                                  $(SLICE)/tdq_slice.pins.txt $(SLICE)/tdq_slice.lef \
                                  $(TOP)/sumbing_tdq.pins.txt $(TOP)/sumbing_tdq.lef $(FRAMES)
	@rm -rf $(@D)
	$(call same_frame,$(SLICE),$(REVB_SLICE),tdq_slice)
	$(call same_frame,$(TOP),$(REVB_TOP),sumbing_tdq)
	$(call release_frame,$(REVB_SLICE),tdq_slice)
	$(call release_frame,$(REVB_TOP),sumbing_tdq)
	$(call handoff,$(@D),$(REVB_SLICE),$(REVB_TOP),$(SIGNOFF_RUNS)/tdq_slice_revb,$(SIGNOFF_RUNS)/sumbing_tdq_revb)

.PHONY: handoff-rev-b handoff

handoff-rev-b: $(HANDOFF)/rev_b/MANIFEST.sha256

handoff: handoff-rev-a handoff-rev-b
