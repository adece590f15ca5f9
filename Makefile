# ------------------------------------------------------------------
# Makefile
# Synthesis, layout and checks of sumbing-tdq
# ------------------------------------------------------------------

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: FORCE
.DEFAULT_GOAL := ci

export FLOW_HOME ?= /opt/orfs/flow

comma := ,
space := $(subst ,, )

BUILD := build
FLOW  := $(BUILD)/flow
SLICE := $(FLOW)/tdq_slice
TOP   := $(FLOW)/sumbing_tdq
HANDOFF := $(BUILD)/handoff
SIGNOFF_RUN_DIR := $(BUILD)/signoff

include tools/tools.mk
include flow/grades.mk
include $(wildcard tools/sim_*.mk)
include model/model.mk
include signoff/checks/checks.mk
include eco/eco.mk
include signoff/checks/gds_layers.mk
include signoff/checks/pool_need.mk
include signoff/checks/grades.mk
include signoff/checks/model_readback.mk
include signoff/checks/lef_readback.mk
include signoff/checks/package.mk

# ------------------------------------------------------------------
# Kit and sources
# ------------------------------------------------------------------

KIT      := $(FLOW_HOME)/platforms/asap7
KIT_LIBS := $(foreach vt,LVT RVT SLVT, \
              $(KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
              $(KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
              $(KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
              $(KIT)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
              $(KIT)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
            $(KIT)/lib/NLDM/fakeram_256x64.lib \
            $(KIT)/lib/NLDM/fakeram7_64x21.lib

design_files = $(or $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json 2> /dev/null), \
                 $(error designs/$(1).json names no source files))
SLICE_RTL = $(call design_files,tdq_slice)
TOP_RTL   = $(call design_files,sumbing_tdq)

# ------------------------------------------------------------------
# Content keys
# ------------------------------------------------------------------

# A stage's key file is rewritten only when the content of its inputs or
# the tool versions change, so a fresh checkout or a touched file reruns
# nothing that is already built.
#
# Two make calls can check a key at once, so each writes its own copy.
define content_key
@mkdir -p $(@D)
@new=$@.new.$$$$; { echo '$(TOOL_VERSIONS)'; echo '$(GRADE_KEY)'; sha256sum $(1); } > $$new \
  && if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

$(SLICE)/synth.key: FORCE
	$(call content_key,$(SLICE_RTL) tools/synth.tcl flow/tdq_slice.kept constraints/tdq_slice.func.sdc)

$(SLICE)/synth/tdq_slice.v: $(SLICE)/synth.key
	$(flow_grade_only)
	@echo "synthesis tdq_slice"
	@rm -rf $(SLICE)/synth && mkdir -p $(SLICE)/synth
	@$(call run_synth,tdq_slice,$(SLICE)/synth,$(SLICE_RTL))
	@sed -n 's/^cells /  cells /p; s/^registers /  registers /p; s/^worst slack /  worst slack ps /p' $(SLICE)/synth/results.rpt

$(TOP)/synth.key: FORCE
	$(call content_key,$(TOP_RTL) tools/synth.tcl constraints/sumbing_tdq.func.sdc)

$(TOP)/synth/sumbing_tdq.v: $(TOP)/synth.key
	$(flow_grade_only)
	@echo "synthesis sumbing_tdq"
	@rm -rf $(TOP)/synth && mkdir -p $(TOP)/synth
	@$(call run_synth,sumbing_tdq,$(TOP)/synth,$(TOP_RTL))
	@sed -n 's/^cells /  cells /p; s/^registers /  registers /p; s/^worst slack /  worst slack ps /p' $(TOP)/synth/results.rpt

# ------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------

# $(call layout_stage,LEVEL,STAGE,SCRIPT,PREVIOUS,MORE_INPUTS)
define layout_stage
$(FLOW)/$(1)/$(2).key: $(4) FORCE
	$$(call content_key,$(3) $(4) $(5) flow/libraries.tcl flow/spare_pool.tcl flow/$(1).settings.tcl constraints/$(1).func.sdc)

$(FLOW)/$(1)/$(2).odb: $(FLOW)/$(1)/$(2).key
	$$(flow_grade_only)
	@echo "layout $(1) $(2)"
	@start=$$$$(date +%s); $$(call run_layout,$(1),$(FLOW)/$(1),$(3),$(FLOW)/$(1)/$(2).log) \
	  && echo "  $$$$(( $$$$(date +%s) - start )) s"
endef

$(eval $(call layout_stage,tdq_slice,1_floorplan,flow/floorplan_slice.tcl,$(SLICE)/synth/tdq_slice.v,flow/pin_order.tcl flow/tdq_slice.pins))
$(eval $(call layout_stage,tdq_slice,2_power_grid,flow/power_grid_slice.tcl,$(SLICE)/1_floorplan.odb))
$(eval $(call layout_stage,tdq_slice,3_scan_swap,flow/scan_swap.tcl,$(SLICE)/2_power_grid.odb))
$(eval $(call layout_stage,tdq_slice,4_global_place,flow/global_place.tcl,$(SLICE)/3_scan_swap.odb))
$(eval $(call layout_stage,tdq_slice,5_detail_place,flow/detail_place.tcl,$(SLICE)/4_global_place.odb))

$(SLICE)/5_detail_place.def $(SLICE)/5_detail_place.v: $(SLICE)/5_detail_place.odb ;

$(SLICE)/5_detail_place.png: $(SLICE)/5_detail_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ RESOLUTION=0.25 \
	  openroad -exit -no_init -no_splash -log $(SLICE)/picture.log flow/picture.tcl > /dev/null 2>&1

$(eval $(call layout_stage,tdq_slice,6_clock_tree,flow/clock_tree.tcl,$(SLICE)/5_detail_place.odb))
$(eval $(call layout_stage,tdq_slice,7_timing_repair,flow/timing_repair.tcl,$(SLICE)/6_clock_tree.odb,flow/corners.tcl))
$(eval $(call layout_stage,tdq_slice,8_global_route,flow/global_route.tcl,$(SLICE)/7_timing_repair.odb,flow/corners.tcl))
$(eval $(call layout_stage,tdq_slice,9_detail_route,flow/detail_route.tcl,$(SLICE)/8_global_route.odb,flow/corners.tcl))
$(eval $(call layout_stage,tdq_slice,10_final,flow/finish.tcl,$(SLICE)/9_detail_route.odb,flow/corners.tcl))

$(SLICE)/10_final.def $(SLICE)/10_final.v $(SLICE)/10_final.spef: $(SLICE)/10_final.odb ;

# The kit's cells are merged into the GDS as instances, and the SRAMs,
# which the kit ships without a layout, stay empty cells.
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(KIT)/lef/fakeram_256x64.lef $(KIT)/lef/fakeram7_64x21.lef
KIT_GDS  := $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLICE)/gds.key: $(SLICE)/10_final.def FORCE
	$(call content_key,$(SLICE)/10_final.def flow/merge_gds.py)

$(SLICE)/10_final.gds: $(SLICE)/gds.key
	@echo "layout tdq_slice GDS"
	@klayout -zz -r flow/merge_gds.py -rd design=$(SLICE)/10_final.def -rd gds=$@ -rd tech=$(KIT)/KLayout/asap7.lyt \
	  -rd lefs="$(KIT_LEFS)" -rd cells="$(KIT_GDS)" -rd allow_empty='fakeram.*' > $(SLICE)/10_final.gds.log 2>&1 \
	  || { tail -20 $(SLICE)/10_final.gds.log; exit 1; }

# about 1,000 pixels along the slice
$(SLICE)/10_final.png: $(SLICE)/10_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ RESOLUTION=0.25 \
	  openroad -exit -no_init -no_splash -log $(SLICE)/10_final.picture.log flow/picture.tcl > /dev/null 2>&1

# The model writer's setup and hold tables follow an input's slew less
# steeply than the layout does where a long wire runs from the pin, up to
# 8.6 ps at SS in the slice. Each constraint table of a model is timed
# again on the layout at its own slews, in a session of that corner.
# $(call model_tables,DESIGN,DIR,MODEL,ENVIRONMENT) within a loop over $$corner
model_tables = python3 flow/model_tables.py request $(3) $(2)/$(1).$$corner.tables.request \
	  && { $(4) CORNER=$$corner $(call run_layout,$(1),$(2),flow/model_tables.tcl,$(2)/12_tables.$$corner.log); } \
	  && python3 flow/model_tables.py apply $(3) $(2)/$(1).$$corner.tables.request \
	     $(2)/$(1).$$corner.tables.answer > $(2)/12_tables.$$corner.apply.log
MODEL_TABLES := flow/model_tables.tcl flow/model_tables.py

# The slice's abstract and timing models, one corner a session, which the
# top places around and times against
$(SLICE)/11_abstract.key: $(SLICE)/10_final.odb FORCE
	$(call content_key,flow/abstract_slice.tcl $(SLICE)/10_final.odb $(SLICE)/10_final.spef flow/libraries.tcl flow/tdq_slice.settings.tcl constraints/tdq_slice.func.sdc)

$(SLICE)/tdq_slice.lef: $(SLICE)/11_abstract.key
	@echo "layout tdq_slice 11_abstract"
	@for corner in slow typical fast; do \
	  CORNER=$$corner $(call run_layout,tdq_slice,$(SLICE),flow/abstract_slice.tcl,$(SLICE)/11_abstract.$$corner.log) || exit 1; \
	done

SLICE_VIEWS := $(SLICE)/tdq_slice.lef $(foreach corner,slow typical fast,$(SLICE)/tdq_slice.$(corner).lib)
$(filter %.lib,$(SLICE_VIEWS)): $(SLICE)/tdq_slice.lef ;

# The models that the sign-off and the hand-off read are written again on
# the sign-off run's own extraction, which gives the vias their
# resistance, and their constraint tables are timed on it. The top's
# layout stages keep the writer's models on the flow's extraction, so that
# the routed top of release 1.3 stands.
# $(call timed_models,DIR,DESIGN,SIGNOFF_SPEF,ENVIRONMENT)
define timed_models
@echo "layout $(2) 12_models"
@for corner in slow typical fast; do \
  { $(4) MODEL_SPEF=$(3) MODEL_LIB=$(1)/$(2).$$corner.timed.lib CORNER=$$corner \
      $(call run_layout,$(2),$(1),flow/models.tcl,$(1)/12_models.$$corner.log); } && \
  $(call model_tables,$(2),$(1),$(1)/$(2).$$corner.timed.lib,$(4) MODEL_SPEF=$(3)) || exit 1; \
done
endef
MODEL_SCRIPTS := flow/models.tcl $(MODEL_TABLES) flow/libraries.tcl

$(SLICE)/12_models.key: $(SLICE)/10_final.odb $(SIGNOFF_RUN_DIR)/tdq_slice/parasitics/SS.spef FORCE
	$(call content_key,$(MODEL_SCRIPTS) $(SLICE)/10_final.odb $(SIGNOFF_RUN_DIR)/tdq_slice/parasitics/SS.spef flow/tdq_slice.settings.tcl constraints/tdq_slice.func.sdc)

$(SLICE)/tdq_slice.slow.timed.lib: $(SLICE)/12_models.key
	$(call timed_models,$(SLICE),tdq_slice,$(SIGNOFF_RUN_DIR)/tdq_slice/parasitics/SS.spef)

SLICE_TIMED := $(foreach corner,slow typical fast,$(SLICE)/tdq_slice.$(corner).timed.lib)
$(filter-out %.slow.timed.lib,$(SLICE_TIMED)): $(SLICE)/tdq_slice.slow.timed.lib ;

# Hand-off views of the routed slice
SLICE_HANDOFF := $(SLICE_VIEWS) $(SLICE_TIMED) $(SLICE)/10_final.gds $(SLICE)/10_final.v $(SLICE)/10_final.spef

# Every stage of the top times against the slice's views, so each stage
# is redone when their content changes, even where the floorplan is not.
$(eval $(call layout_stage,sumbing_tdq,1_floorplan,flow/floorplan_top.tcl,$(TOP)/synth/sumbing_tdq.v $(SLICE_VIEWS),flow/pin_order.tcl flow/sumbing_tdq.pins))
$(eval $(call layout_stage,sumbing_tdq,2_power_grid,flow/power_grid_top.tcl,$(TOP)/1_floorplan.odb,$(SLICE_VIEWS)))
$(eval $(call layout_stage,sumbing_tdq,3_scan_swap,flow/scan_swap.tcl,$(TOP)/2_power_grid.odb,$(SLICE_VIEWS)))
$(eval $(call layout_stage,sumbing_tdq,4_global_place,flow/global_place.tcl,$(TOP)/3_scan_swap.odb,$(SLICE_VIEWS)))
$(eval $(call layout_stage,sumbing_tdq,5_detail_place,flow/detail_place.tcl,$(TOP)/4_global_place.odb,$(SLICE_VIEWS)))

$(TOP)/5_detail_place.def $(TOP)/5_detail_place.v: $(TOP)/5_detail_place.odb ;

$(TOP)/5_detail_place.png: $(TOP)/5_detail_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ RESOLUTION=0.4 EXTRA_LEFS=$(SLICE)/tdq_slice.lef \
	  openroad -exit -no_init -no_splash -log $(TOP)/picture.log flow/picture.tcl > /dev/null 2>&1

$(eval $(call layout_stage,sumbing_tdq,6_clock_tree,flow/clock_tree.tcl,$(TOP)/5_detail_place.odb,$(SLICE_VIEWS)))
$(eval $(call layout_stage,sumbing_tdq,7_timing_repair,flow/timing_repair.tcl,$(TOP)/6_clock_tree.odb,flow/corners.tcl $(SLICE_VIEWS)))
$(eval $(call layout_stage,sumbing_tdq,8_global_route,flow/global_route.tcl,$(TOP)/7_timing_repair.odb,flow/corners.tcl $(SLICE_VIEWS)))
$(eval $(call layout_stage,sumbing_tdq,9_detail_route,flow/detail_route.tcl,$(TOP)/8_global_route.odb,flow/corners.tcl $(SLICE_VIEWS)))
$(eval $(call layout_stage,sumbing_tdq,9_hold_recovery,flow/hold_recovery.tcl,$(TOP)/9_detail_route.odb,flow/corners.tcl $(SLICE_VIEWS)))
$(eval $(call layout_stage,sumbing_tdq,10_final,flow/finish.tcl,$(TOP)/9_hold_recovery.odb,flow/corners.tcl $(SLICE_VIEWS)))

$(TOP)/10_final.def $(TOP)/10_final.v $(TOP)/10_final.spef: $(TOP)/10_final.odb ;

# The slices enter the top's GDS as their own routed layout, in place of
# the abstract that the top was placed and routed around.
$(TOP)/gds.key: $(TOP)/10_final.def $(SLICE)/10_final.gds $(SLICE)/tdq_slice.lef FORCE
	$(call content_key,$(TOP)/10_final.def $(SLICE)/10_final.gds $(SLICE)/tdq_slice.lef flow/merge_gds.py)

$(TOP)/10_final.gds: $(TOP)/gds.key
	@echo "layout sumbing_tdq GDS"
	@klayout -zz -r flow/merge_gds.py -rd design=$(TOP)/10_final.def -rd gds=$@ -rd tech=$(KIT)/KLayout/asap7.lyt \
	  -rd lefs="$(KIT_LEFS) $(abspath $(SLICE)/tdq_slice.lef)" -rd cells="$(KIT_GDS) $(SLICE)/10_final.gds" \
	  -rd allow_empty='fakeram.*' > $(TOP)/10_final.gds.log 2>&1 \
	  || { tail -20 $(TOP)/10_final.gds.log; exit 1; }

# about 1,000 pixels across the die
$(TOP)/10_final.png: $(TOP)/10_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ RESOLUTION=0.54 EXTRA_LEFS=$(SLICE)/tdq_slice.lef \
	  openroad -exit -no_init -no_splash -log $(TOP)/10_final.picture.log flow/picture.tcl > /dev/null 2>&1

# ------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------

$(SLICE)/equiv.key: $(SLICE)/5_detail_place.v FORCE
	$(call content_key,$(SLICE)/5_detail_place.v $(SLICE_RTL) tools/tools.mk tools/remove_port.py)

$(SLICE)/equiv/report.json: $(SLICE)/equiv.key
	@echo "equivalence tdq_slice, placed netlist against RTL"
	@$(call run_equiv,tdq_slice,$(SLICE)/5_detail_place.v,$(SLICE_RTL),$(SLICE)/equiv,$(SLICE)/synth/stages)

# The top's abstract and timing models, one corner a session, for chip
# integration
$(TOP)/11_abstract.key: $(TOP)/10_final.odb $(SLICE_VIEWS) FORCE
	$(call content_key,flow/abstract_top.tcl flow/lef_pin_access.py $(TOP)/10_final.odb $(TOP)/10_final.spef $(SLICE_VIEWS) flow/libraries.tcl flow/sumbing_tdq.settings.tcl constraints/sumbing_tdq.func.sdc)

$(TOP)/sumbing_tdq.lef: $(TOP)/11_abstract.key
	@echo "layout sumbing_tdq 11_abstract"
	@for corner in slow typical fast; do \
	  CORNER=$$corner $(call run_layout,sumbing_tdq,$(TOP),flow/abstract_top.tcl,$(TOP)/11_abstract.$$corner.log) || exit 1; \
	done

TOP_VIEWS := $(TOP)/sumbing_tdq.lef $(foreach corner,slow typical fast,$(TOP)/sumbing_tdq.$(corner).lib)
$(filter %.lib,$(TOP_VIEWS)): $(TOP)/sumbing_tdq.lef ;

# The top's models for the hand-off, on its sign-off run's extraction
$(TOP)/12_models.key: $(TOP)/10_final.odb $(SLICE_VIEWS) $(SIGNOFF_RUN_DIR)/sumbing_tdq/parasitics/SS.spef FORCE
	$(call content_key,$(MODEL_SCRIPTS) $(TOP)/10_final.odb $(SLICE_VIEWS) $(SIGNOFF_RUN_DIR)/sumbing_tdq/parasitics/SS.spef flow/sumbing_tdq.settings.tcl constraints/sumbing_tdq.func.sdc)

$(TOP)/sumbing_tdq.slow.timed.lib: $(TOP)/12_models.key
	$(call timed_models,$(TOP),sumbing_tdq,$(SIGNOFF_RUN_DIR)/sumbing_tdq/parasitics/SS.spef)

TOP_TIMED := $(foreach corner,slow typical fast,$(TOP)/sumbing_tdq.$(corner).timed.lib)
$(filter-out %.slow.timed.lib,$(TOP_TIMED)): $(TOP)/sumbing_tdq.slow.timed.lib ;

# The top with the slices as boxes, outside CI
$(TOP)/equiv.key: $(TOP)/5_detail_place.v FORCE
	$(call content_key,$(TOP)/5_detail_place.v $(TOP_RTL) tools/tools.mk tools/remove_port.py)

$(TOP)/equiv/report.json: $(TOP)/equiv.key
	@echo "equivalence sumbing_tdq, placed netlist against RTL"
	@$(call run_equiv,sumbing_tdq,$(TOP)/5_detail_place.v,$(TOP_RTL),$(TOP)/equiv,$(TOP)/synth/stages)

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

.PHONY: synth-slice synth-top place-slice picture-slice equiv-slice place-top picture-top equiv-top
.PHONY: route-slice picture-slice-routed views-slice signoff-slice
.PHONY: route-top picture-top-routed signoff-top views-top handoff-rev-a
.PHONY: function-slice function-top function-1100 early-slice early-top check-floorplan check-floorplan-top ci clean signoff

synth-slice:   $(SLICE)/synth/tdq_slice.v
synth-top:     $(TOP)/synth/sumbing_tdq.v
place-slice:   $(SLICE)/5_detail_place.def
picture-slice: $(SLICE)/5_detail_place.png
route-slice:   $(SLICE)/10_final.gds
picture-slice-routed: $(SLICE)/10_final.png
views-slice:   $(SLICE_HANDOFF)
equiv-slice:   $(SLICE)/equiv/report.json
place-top:     $(TOP)/5_detail_place.def
picture-top:   $(TOP)/5_detail_place.png
equiv-top:     $(TOP)/equiv/report.json
route-top:     $(TOP)/10_final.gds
views-top:     $(TOP_VIEWS)
handoff-rev-a: $(HANDOFF)/rev_a/MANIFEST.sha256
picture-top-routed: $(TOP)/10_final.png

# Sign-off checks of the sources and the testbench
FUNCTION_CHECKS := lock,design,bench

function-slice:
	signoff run signoff/tdq_slice.toml --only $(FUNCTION_CHECKS)

# The top's run adds coverage and mutants, which the slice shares
# because the slice is tested where it stands.
function-top:
	signoff run signoff/sumbing_tdq.toml --only $(FUNCTION_CHECKS),coverage,mutants -j 8

# The same sources and bench at the 1.1 GHz grade, with clk at 0.909 ns
# and hclk at 2.2725 ns.
function-1100:
	signoff run signoff/sumbing_tdq_1100.toml --only $(FUNCTION_CHECKS)

# Whole sign-off of the routed slice
signoff-slice: $(SLICE)/10_final.def $(SLICE)/10_final.gds
	signoff run signoff/tdq_slice.toml $(SIGNOFF_ARGS)

# Whole sign-off of the routed top, after the slice's own
signoff-top: $(TOP)/10_final.def $(TOP)/10_final.gds $(SLICE_TIMED)
	signoff run signoff/sumbing_tdq.toml $(SIGNOFF_ARGS)

# The same layouts signed off at the 1.1 GHz grade. Each top reads its
# own grade's slice run.
signoff-slice-1100: $(SLICE)/10_final.def $(SLICE)/10_final.gds
	signoff run signoff/tdq_slice_1100.toml $(SIGNOFF_ARGS)

signoff-top-1100: $(TOP)/10_final.def $(TOP)/10_final.gds $(SLICE_TIMED)
	signoff run signoff/sumbing_tdq_1100.toml $(SIGNOFF_ARGS)

# A level's sign-off in both revisions at both grades, side by side, each
# run's output shown whole when it ends. Each top follows the slice runs
# of its revision and grade. Four runs share the machine at four jobs
# each: with the sign-off's own default, two slice runs were stopped for
# want of memory.
SIDE_BY_SIDE_JOBS := 4

signoff-slices:
	@$(MAKE) --no-print-directory -j 4 --output-sync=target signoff-slice signoff-slice-1100 \
	  signoff-revb-slice signoff-revb-slice-1100 SIGNOFF_ARGS='$(SIGNOFF_ARGS) -j $(SIDE_BY_SIDE_JOBS)'

signoff-tops:
	@$(MAKE) --no-print-directory -j 4 --output-sync=target signoff-top signoff-top-1100 \
	  signoff-revb-top signoff-revb-top-1100 SIGNOFF_ARGS='$(SIGNOFF_ARGS) -j $(SIDE_BY_SIDE_JOBS)'

# ------------------------------------------------------------------
# Own checks at each grade
# ------------------------------------------------------------------

# The checks whose figures follow the period (flat timing across both
# levels, the IR sums at the grade's power and the slice's feed) run at
# each grade on that grade's sign-off runs; the rest run once, on the
# 1.0 GHz runs. A check reads the SDCs at the grade that it is given.
OWN_CHECKS_GRADED := check-ir check-slice-feed check-flat-timing
GRADE_1100_RUNS   := CHECKS=build/checks/grade_1100 SLICE_SIGNOFF=build/signoff/tdq_slice_1100 \
                     TOP_SIGNOFF=build/signoff/sumbing_tdq_1100 FEED_SLICE_CONFIG=signoff/tdq_slice_1100.toml

own-checks-1000:
	@$(MAKE) --no-print-directory own-checks GRADE=1000

own-checks-1100:
	@$(MAKE) --no-print-directory own-checks GRADE=1100 OWN_CHECKS="$(OWN_CHECKS_GRADED)" $(GRADE_1100_RUNS)

clock-figures-1000:
	@$(MAKE) --no-print-directory clock-figures GRADE=1000

clock-figures-1100:
	@$(MAKE) --no-print-directory clock-figures GRADE=1100 CHECKS=build/checks/grade_1100

.PHONY: signoff-slice-1100 signoff-top-1100 signoff-slices signoff-tops own-checks-1000 own-checks-1100 clock-figures-1000 clock-figures-1100

# The bench with its macro clock checker, every level from the RTL to
# GDS at the 1.1 GHz grade, the trial of rev B on the routed slice before
# rev A is accepted, the top's floorplan check once it is placed, the
# metal-only rev-B patch of the routed slice and
# top with the GDS layers that it changes, the whole sign-off of each
# level in both revisions at both grades (the four runs of a level side
# by side, the slices before the tops), the own checks of
# both revisions at both grades, the clock figures, the SRAM clock pins,
# the hand-off views and their read-back. The first step that fails ends
# the run.
SIGNOFF_STEPS := tb route-slice revb-trial eco-revb-slice signoff-slices route-top check-floorplan-top store-high-paths \
                 eco-revb-top check-top-frozen gds-layers eco-revb-bench signoff-tops \
                 own-checks-1000 own-checks-1100 own-checks-revb-1000 own-checks-revb-1100 \
                 clock-figures-1000 clock-figures-1100 clock-figures-revb-1000 clock-figures-revb-1100 \
                 macro-clocks macro-clocks-revb hold-cells handoff readback

# The read-back of both revisions' hand-off packages, as chip integration
# reads them, with each check's failing cases. Every check runs, and the
# last line counts them.
READBACK_CHECKS := check-model-readback check-model-readback-bad check-lef-readback check-lef-readback-bad \
                   check-package-rev-a check-package-rev-b check-package-bad

check-package-rev-a:
	@$(MAKE) --no-print-directory check-package REV=rev_a

check-package-rev-b:
	@$(MAKE) --no-print-directory check-package REV=rev_b

readback:
	@passed=0; failed=0; \
	for check in $(READBACK_CHECKS); do \
	  echo "--- $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "--- $$check failed"; fi; \
	done; \
	echo "read-back: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: readback check-package-rev-a check-package-rev-b

# The release call applies the release bars, under which nothing may
# stand open and each run's figures must match the run record.
signoff: SIGNOFF_ARGS := --release
signoff:
	@start=$$(date +%s); \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step STOP_AT_MISS=1 SIGNOFF_ARGS='$(SIGNOFF_ARGS)' \
	    || { echo "make signoff: $$step failed after $$(( ($$(date +%s) - start) / 60 )) min, later steps not run"; exit 1; }; \
	done; \
	echo "make signoff: $(words $(SIGNOFF_STEPS)) steps passed in $$(( ($$(date +%s) - start) / 60 )) min"

# Constraints and taps before routing
early-slice: $(SLICE)/5_detail_place.def
	signoff run signoff/tdq_slice.toml --early $<

early-top: $(TOP)/synth/sumbing_tdq.v $(SLICE_VIEWS)
	signoff run signoff/sumbing_tdq.toml --early $<

# Floorplan and scan targets of the placed levels
check-floorplan: $(SLICE)/5_detail_place.def
	DESIGN=tdq_slice DEF=$< openroad -exit -no_init -no_splash signoff/checks/floorplan.tcl

check-floorplan-top: $(TOP)/5_detail_place.def
	DESIGN=sumbing_tdq DEF=$< openroad -exit -no_init -no_splash signoff/checks/floorplan.tcl

# Everything that runs on every landing; each step runs even after another
# has failed, and the last line counts them.
CI_STEPS := check-freeze check-gds-layers-test check-pool-need-test check-grades-test check-model-readback-test check-lef-readback-test check-package-test function-slice function-top function-1100 place-slice equiv-slice early-slice early-top check-floorplan

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(FLOW) $(BUILD)/signoff

# hand-off views, after every level's views are named
include flow/handoff.mk
