# ------------------------------------------------------------------
# eco.mk
# Rev-B sources and testbench from the frozen design
# ------------------------------------------------------------------

ECO_BUILD   := build/eco
REVB        := $(ECO_BUILD)/rev_b
REVB_SRC    := $(REVB)/src
REVB_PATCH  := eco/rev_b.patch
ECO_COPIED  := rtl tb designs

ECO_TB_MODELS := tb/models/ICGx1_ASAP7_75t_R.sv \
                 tb/models/fakeram_256x64.sv \
                 tb/models/fakeram7_64x21.sv

# $(call eco_files,ROOT,DESIGN,KEYS) lists the files of a design
# description under ROOT, in its order. A key is "files" or "bench".
eco_files = $(shell python3 -c 'import json, sys; root, name, keys = sys.argv[1], sys.argv[2], sys.argv[3:]; \
              d = json.load(open(root + "/designs/" + name + ".json")); \
              print(" ".join(root + "/" + f for k in keys for f in (d["bench"]["files"] if k == "bench" else d[k])))' \
              $(1) $(2) $(3))

# ------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------

# Every hunk must match its context exactly. A hunk that only moved,
# because frozen lines were added above it, is taken.
$(REVB_SRC)/applied: $(REVB_PATCH) $(shell find $(ECO_COPIED) -type f 2> /dev/null)
	@rm -rf $(REVB_SRC) && mkdir -p $(REVB_SRC)
	@cp -r $(ECO_COPIED) $(REVB_SRC)/
	@cd $(REVB_SRC) && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	  -i $(abspath $(REVB_PATCH)) > $(abspath $(REVB))/patch.log 2>&1 \
	  || { cat $(abspath $(REVB))/patch.log; echo "$(REVB_PATCH) does not apply to the frozen sources"; exit 1; }
	@echo "rev B sources in $(REVB_SRC)"
	@touch $@

# ------------------------------------------------------------------
# Testbench runs in Verilator
# ------------------------------------------------------------------

# $(call eco_bench_build,DIR,FILES)
define eco_bench_build
@mkdir -p $(1)
verilator $(TB_VERILATOR_FLAGS) --Mdir $(1)/verilator --top-module tdq_tb -o tdq_tb \
  $(2) > $(1)/verilator_build.log 2>&1 || { grep -A4 '%Error' $(1)/verilator_build.log; exit 1; }
endef

# Each run of the patched description goes in turn. EXPECT_FAIL names
# the runs that must fail instead of pass.
# $(call eco_bench_runs,DIR,RUNS,EXPECT_FAIL)
define eco_bench_runs
@failed=""; \
for run in $(2); do \
  start=$$(date +%s%N); \
  $(1)/verilator/tdq_tb +test=$$run +period_ns=$(TB_PERIOD) > $(1)/$$run.log 2>&1; \
  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
  if $(call tb_verdict,$(1)/$$run.log); then verdict=pass; else verdict=FAIL; fi; \
  case " $(3) " in *" $$run "*) expected=FAIL ;; *) expected=pass ;; esac; \
  test $$verdict = $$expected || failed="$$failed $$run"; \
  printf '%-11s %-4s %7d ms  %s\n' $$run $$verdict $$milliseconds \
    "$$(grep -h -E '^FIGURE|^longest write wait|BENCH FAIL|%Error' $(1)/$$run.log | head -1)"; \
done; \
test -z "$$failed" || { echo "unexpected verdict:$$failed"; exit 1; }
endef

REVB_RUNS = $(shell python3 -c 'import json, sys; \
              print(" ".join(a.split("=", 1)[1] for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
              $(REVB_SRC)/designs/sumbing_tdq.json 2> /dev/null)

$(REVB)/bench/verilator/tdq_tb: $(REVB_SRC)/applied
	$(call eco_bench_build,$(REVB)/bench,$(addprefix $(REVB_SRC)/,$(ECO_TB_MODELS)) $(call eco_files,$(REVB_SRC),sumbing_tdq,files bench))

# The patched testbench on the frozen RTL, where the rev-B run must fail
$(REVB)/bench_rev_a/verilator/tdq_tb: $(REVB_SRC)/applied
	$(call eco_bench_build,$(REVB)/bench_rev_a,$(ECO_TB_MODELS) $(call eco_files,.,sumbing_tdq,files) $(call eco_files,$(REVB_SRC),sumbing_tdq,bench))

.PHONY: eco-revb-rtl eco-revb-bench eco-revb-bench-rev-a

eco-revb-rtl: $(REVB_SRC)/applied

eco-revb-bench: $(REVB)/bench/verilator/tdq_tb
	$(call eco_bench_runs,$(REVB)/bench,$(REVB_RUNS))

eco-revb-bench-rev-a: $(REVB)/bench_rev_a/verilator/tdq_tb
	$(call eco_bench_runs,$(REVB)/bench_rev_a,$(REVB_RUNS),revb)

include tools/eco.mk
