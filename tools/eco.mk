# ------------------------------------------------------------------
# eco.mk
# Rev-B synthesis size and four-state bench runs
# ------------------------------------------------------------------

ECO_SYNTH_REV_A := $(ECO_BUILD)/rev_a/synth
ECO_SYNTH_REV_B := $(REVB)/synth
ECO_SLICE_SDC   := constraints/tdq_slice.func.sdc
ECO_SYNTH_POOL  := $(REVB)/synth_pool

# ------------------------------------------------------------------
# Slice synthesis at both revisions
# ------------------------------------------------------------------

# $(call eco_synth,REVISION,ROOT) runs the flow's synthesis script on the
# slice as it stands, and again with tdq_bank_arbiter kept as a module
# so that the report counts its cells apart.
define eco_synth
@echo "synthesis tdq_slice $(1)"
@rm -rf $(ECO_BUILD)/$(1)/synth $(ECO_BUILD)/$(1)/synth_kept
@mkdir -p $(ECO_BUILD)/$(1)/synth $(ECO_BUILD)/$(1)/synth_kept
@$(call run_synth,tdq_slice,$(ECO_BUILD)/$(1)/synth,$(call eco_files,$(2),tdq_slice,files))
@$(SYNTH_TOOL) -e "set argv {tdq_slice $(ECO_BUILD)/$(1)/synth_kept $(call eco_files,$(2),tdq_slice,files)}" \
  "set_keep_hierarchy tdq_bank_arbiter" "source tools/synth.tcl" \
  "report_cell_usage > $(ECO_BUILD)/$(1)/synth_kept/modules.rpt" > $(ECO_BUILD)/$(1)/synth_kept.log 2>&1 \
  || { tail -30 $(ECO_BUILD)/$(1)/synth_kept.log; exit 1; }
endef

$(ECO_BUILD)/rev_a/synth.key: FORCE
	$(call content_key,$(sort $(shell find rtl -type f)) designs/tdq_slice.json tools/synth.tcl flow/tdq_slice.kept $(ECO_SLICE_SDC))

$(ECO_SYNTH_REV_A)/tdq_slice.v: $(ECO_BUILD)/rev_a/synth.key
	$(call eco_synth,rev_a,.)

# The patched copy's key holds the sums of the patch and the sources.
$(REVB)/synth.key: $(REVB)/src.key FORCE
	$(call content_key,$(REVB)/src.key tools/synth.tcl flow/tdq_slice.kept $(ECO_SLICE_SDC))

$(ECO_SYNTH_REV_B)/tdq_slice.v: $(REVB)/synth.key $(REVB_SRC)/applied
	$(call eco_synth,rev_b,$(REVB_SRC))

# The rev-B function mapped onto the spare pool's gates alone, with the
# bank arbiter kept as a module so that its grants stay nets of their
# own, and then flattened for the patch
$(REVB)/synth_pool.key: $(REVB)/src.key FORCE
	$(call content_key,$(REVB)/src.key tools/synth.tcl flow/tdq_slice.kept flow/tdq_slice.settings.tcl $(ECO_SLICE_SDC))

$(ECO_SYNTH_POOL)/tdq_slice.flat.v: $(REVB)/synth_pool.key $(REVB_SRC)/applied
	@echo "synthesis tdq_slice rev B on the spare pool"
	@rm -rf $(ECO_SYNTH_POOL) && mkdir -p $(ECO_SYNTH_POOL)
	@POOL_MASTERS="$(POOL_GATES)" $(SYNTH_TOOL) -e "set argv {tdq_slice $(ECO_SYNTH_POOL) $(call eco_files,$(REVB_SRC),tdq_slice,files)}" \
	  "set_keep_hierarchy tdq_bank_arbiter" "source tools/synth.tcl" > $(ECO_SYNTH_POOL).log 2>&1 \
	  || { tail -30 $(ECO_SYNTH_POOL).log; exit 1; }
	@$(call flatten_netlist,$(ECO_SYNTH_POOL)/tdq_slice.v,$@)

# Totals of both runs, the arbiter's own cells, the slice's store_high
# register, and comparisons by structure of the arbiter alone and of the
# flat slice
$(REVB)/size.rpt: $(ECO_SYNTH_REV_A)/tdq_slice.v $(ECO_SYNTH_REV_B)/tdq_slice.v eco/netlist_diff.py tools/eco.mk
	@for revision in rev_a rev_b; do \
	  for run in synth synth_kept; do \
	    printf '%-6s %-11s %s\n' $$revision $$run "$$(sed -n 's/^cells /cells /p; s/^registers /registers /p; s/^worst slack /worst slack ps /p' \
	      $(ECO_BUILD)/$$revision/$$run/results.rpt | paste -sd ' ' -)"; \
	  done; \
	done > $@.new
	@for revision in rev_a rev_b; do \
	  echo "$$revision tdq_bank_arbiter"; \
	  sed -n '/=== tdq_bank_arbiter ===/,/Chip area/p' $(ECO_BUILD)/$$revision/synth_kept/modules.rpt | grep -E '^ +[0-9]+ +[0-9.]+ +[A-Z]'; \
	  echo "$$revision register u_store.store_high: $$(awk -F'\t' '$$1 == "u_store.store_high" {print $$2, $$6}' $(ECO_BUILD)/$$revision/synth/registers.tsv)"; \
	done >> $@.new
	@echo "tdq_bank_arbiter, kept as a module" >> $@.new
	@python3 eco/netlist_diff.py --liberty $(KIT_LIBS) --top tdq_bank_arbiter \
	  --before $(ECO_BUILD)/rev_a/synth_kept/tdq_slice.v --after $(ECO_BUILD)/rev_b/synth_kept/tdq_slice.v >> $@.new
	@echo "tdq_slice, flat" >> $@.new
	@python3 eco/netlist_diff.py --liberty $(KIT_LIBS) \
	  --before $(ECO_SYNTH_REV_A)/tdq_slice.v --after $(ECO_SYNTH_REV_B)/tdq_slice.v >> $@.new
	@mv $@.new $@

.PHONY: eco-revb-size eco-revb-poppy

eco-revb-size: $(REVB)/size.rpt
	@cat $<

# ------------------------------------------------------------------
# Four-state runs of the patched bench
# ------------------------------------------------------------------

ECO_POPPY_RUNS ?= revb

eco-revb-poppy: $(REVB_SRC)/applied
	@mkdir -p $(REVB)/poppy
	@failed=""; \
	for run in $(ECO_POPPY_RUNS); do \
	  poppy sim --threads 4 --timescale 1ns/1ps --top tdq_tb --seed $(TB_SEED) \
	    $(addprefix $(REVB_SRC)/,$(ECO_TB_MODELS)) $(ECO_TB_CELLS) \
	    $(call eco_files,$(REVB_SRC),sumbing_tdq,files bench) $(ECO_TB_CHECKS) \
	    +test=$$run +period_ns=$(TB_PERIOD) > $(REVB)/poppy/$$run.log 2>&1; \
	  if grep -q '^BENCH PASS' $(REVB)/poppy/$$run.log && ! grep -q '^BENCH FAIL\|^ERROR' $(REVB)/poppy/$$run.log; \
	  then verdict=pass; else verdict=FAIL; failed="$$failed $$run"; fi; \
	  printf '%-11s %-4s %s\n' $$run $$verdict "$$(grep -h -m1 -E '^BENCH FAIL|^ERROR|^longest write wait' $(REVB)/poppy/$$run.log)"; \
	done; \
	test -z "$$failed" || { echo "failed:$$failed"; exit 1; }
