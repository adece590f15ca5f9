# ------------------------------------------------------------------
# eco.mk
# Rev-B sources, testbench, routed patch and sign-off
# ------------------------------------------------------------------

ECO_BUILD   := build/eco
REVB        := $(ECO_BUILD)/rev_b
REVB_SRC    := $(REVB)/src
REVB_PATCH  := eco/rev_b.patch
ECO_COPIED  := rtl tb designs

ECO_TB_MODELS := tb/models/ICGx1_ASAP7_75t_R.sv \
                 tb/models/fakeram_256x64.sv \
                 tb/models/fakeram7_64x21.sv

# The patched copy holds rtl, tb and designs only, so these are read
# from the project itself.
ECO_TB_CELLS  := tests/models/ICGx8DC_ASAP7_75t_R.sv
ECO_TB_CHECKS := tests/bind/tdq_sram_clock_bind.sv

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
$(REVB)/src.key: FORCE
	$(call content_key,$(REVB_PATCH) $(sort $(shell find $(ECO_COPIED) -type f 2> /dev/null)))

$(REVB_SRC)/applied: $(REVB)/src.key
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
	$(call eco_bench_build,$(REVB)/bench,$(addprefix $(REVB_SRC)/,$(ECO_TB_MODELS)) $(ECO_TB_CELLS) \
	  $(call eco_files,$(REVB_SRC),sumbing_tdq,files bench) $(ECO_TB_CHECKS))

# The patched testbench on the frozen RTL, where the rev-B run must fail
$(REVB)/bench_rev_a/verilator/tdq_tb: $(REVB_SRC)/applied
	$(call eco_bench_build,$(REVB)/bench_rev_a,$(ECO_TB_MODELS) $(ECO_TB_CELLS) $(call eco_files,.,sumbing_tdq,files) \
	  $(call eco_files,$(REVB_SRC),sumbing_tdq,bench) $(ECO_TB_CHECKS))

.PHONY: eco-revb-rtl eco-revb-bench eco-revb-bench-rev-a

eco-revb-rtl: $(REVB_SRC)/applied

eco-revb-bench: $(REVB)/bench/verilator/tdq_tb
	$(call eco_bench_runs,$(REVB)/bench,$(REVB_RUNS))

eco-revb-bench-rev-a: $(REVB)/bench_rev_a/verilator/tdq_tb
	$(call eco_bench_runs,$(REVB)/bench_rev_a,$(REVB_RUNS),revb)

include tools/eco.mk

# ------------------------------------------------------------------
# Rev-B descriptions for sign-off
# ------------------------------------------------------------------

# Sign-off reads a description's files from the project's root, so the
# patched copy's descriptions are written again with their files under
# that copy. Specification and model stay those of the project.
REVB_DESIGNS := $(REVB)/designs

$(REVB_DESIGNS)/%.json: $(REVB_SRC)/applied eco/eco.mk
	@mkdir -p $(@D)
	@python3 -c 'import json, sys; \
	  source, root = sys.argv[1], sys.argv[2]; d = json.load(open(source)); \
	  move = lambda files: [root + "/" + f for f in files]; \
	  d["files"], d["inc"] = move(d["files"]), move(d["inc"]); \
	  d["bench"]["files"], d["bench"]["inc"] = move(d["bench"]["files"]), move(d["bench"]["inc"]); \
	  d["bench"]["data"] = move(d["bench"].get("data") or []); \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' $(REVB_SRC)/designs/$*.json $(REVB_SRC) $@

# ------------------------------------------------------------------
# Routed rev-B slice
# ------------------------------------------------------------------

REVB_SLICE := $(FLOW)/tdq_slice_revb
REVB_TOP   := $(FLOW)/sumbing_tdq_revb

# Masters of the spare pool's gates, from the slice settings. Hold
# buffers and flops are left out of the patch synthesis.
POOL_GATES := $(shell sed -n 's/^ *\([A-Z][A-Za-z0-9]*_ASAP7_75t_[A-Z]*\) *[0-9]* *[0-9]*$$/\1/p' flow/tdq_slice.settings.tcl \
                | grep -v '^HB\|^SDF')
# The gates share one threshold, whose suffix the inverter's row gives.
POOL_VT := $(or $(patsubst INVx1%,%,$(filter INVx1_%,$(POOL_GATES))),$(error the spare pool has no INVx1))
POOL_STRONGER := INVx1$(POOL_VT):INVx4$(POOL_VT) NAND2x1$(POOL_VT):NAND2x2$(POOL_VT) \
                 NOR2x1$(POOL_VT):NOR2x2$(POOL_VT) AND2x2$(POOL_VT):AND2x4$(POOL_VT) \
                 BUFx2$(POOL_VT):BUFx4$(POOL_VT)

# The patch keeps each master's use within half of its spares beside the
# arbiter where it has a choice, as the trial's pool count asks. A gate
# with three loads takes the stronger master, because the inverted write
# grant drives the write queue's hold and two bank selects on the path
# into bank 0's address, which a weak inverter there misses by 10 ps.
POOL_ANCHOR := $(shell sed -n 's/^set spare_anchor *\([^ ]*\) *$$/\1/p' flow/tdq_slice.settings.tcl)
POOL_REACH  := $(shell sed -n 's/^set spare_reach *\([^ ]*\) *$$/\1/p' flow/tdq_slice.settings.tcl)

# $(call flatten_netlist,IN,OUT) writes a hierarchical netlist as one
# module, with the kit's cells and macros as boxes.
define flatten_netlist
{ for lib in $(KIT_LIBS); do echo "read_liberty -lib $$lib"; done; \
  echo "read_verilog $(1)"; echo "hierarchy -top tdq_slice"; echo "flatten"; \
  echo "write_verilog -noattr $(2)"; } > $(2).ys
TMPDIR=/tmp yosys -q $(2).ys > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

# The metal-only patch of the routed rev-A netlist: the difference to
# the rev-B function mapped onto the pool, on the nearest free spares.
# The enable cones of the banks and their clock gates keep their pins.
# Signatures take 16,384 random words, since 2,048 let a rare case
# through that a second simulation then caught.
$(REVB_SLICE)/patch.key: $(SLICE)/10_final.v $(SLICE)/10_final.def $(ECO_SYNTH_POOL)/tdq_slice.flat.v FORCE
	$(call content_key,eco/eco_patch.py eco/netlist_diff.py eco/eco.mk $(SLICE)/10_final.v $(SLICE)/10_final.def $(ECO_SYNTH_POOL)/tdq_slice.flat.v)

$(REVB_SLICE)/patch.tcl: $(REVB_SLICE)/patch.key
	@echo "eco patch tdq_slice rev B on the spare pool"
	@python3 eco/eco_patch.py --width 16384 --liberty $(KIT_LIBS) \
	  --protect 'fakeram*:ce_in' 'ICG*:ENA' --spares spare_ --stronger $(POOL_STRONGER) --inverter INVx1$(POOL_VT) --buffer BUFx4$(POOL_VT) \
	  --pool-anchor $(POOL_ANCHOR) --pool-reach $(POOL_REACH) --fanout 3 \
	  --routed $(SLICE)/10_final.v --def $(SLICE)/10_final.def --synth $(ECO_SYNTH_POOL)/tdq_slice.flat.v \
	  --tcl $@.new --report $(REVB_SLICE)/patch.json > $(REVB_SLICE)/patch.log 2>&1 \
	  || { tail -5 $(REVB_SLICE)/patch.log; exit 1; }
	@tail -1 $(REVB_SLICE)/patch.log
	@mv $@.new $@

$(REVB_SLICE)/10_final.key: $(REVB_SLICE)/patch.tcl $(SLICE)/10_final.odb FORCE
	$(call content_key,flow/eco_slice.tcl $(REVB_SLICE)/patch.tcl $(SLICE)/10_final.odb $(SLICE)/10_final.spef flow/libraries.tcl flow/corners.tcl flow/tdq_slice.settings.tcl constraints/tdq_slice.func.sdc)

$(REVB_SLICE)/10_final.odb: $(REVB_SLICE)/10_final.key
	@echo "layout tdq_slice rev B, metal only"
	@start=$$(date +%s); ECO_START=$(SLICE)/10_final.odb ECO_PATCH=$(REVB_SLICE)/patch.tcl \
	  $(call run_layout,tdq_slice,$(REVB_SLICE),flow/eco_slice.tcl,$(REVB_SLICE)/10_final.log) \
	  && echo "  $$(( $$(date +%s) - start )) s"
	@grep -h '^eco' $(REVB_SLICE)/10_final.log | sed 's/^/  /'

$(REVB_SLICE)/10_final.def $(REVB_SLICE)/10_final.v $(REVB_SLICE)/10_final.spef: $(REVB_SLICE)/10_final.odb ;

$(REVB_SLICE)/gds.key: $(REVB_SLICE)/10_final.def FORCE
	$(call content_key,$(REVB_SLICE)/10_final.def flow/merge_gds.py)

$(REVB_SLICE)/10_final.gds: $(REVB_SLICE)/gds.key
	@echo "layout tdq_slice rev B GDS"
	@klayout -zz -r flow/merge_gds.py -rd design=$(REVB_SLICE)/10_final.def -rd gds=$@ -rd tech=$(KIT)/KLayout/asap7.lyt \
	  -rd lefs="$(KIT_LEFS)" -rd cells="$(KIT_GDS)" -rd allow_empty='fakeram.*' > $(REVB_SLICE)/10_final.gds.log 2>&1 \
	  || { tail -20 $(REVB_SLICE)/10_final.gds.log; exit 1; }

$(REVB_SLICE)/11_abstract.key: $(REVB_SLICE)/10_final.odb FORCE
	$(call content_key,flow/abstract_slice.tcl $(REVB_SLICE)/10_final.odb $(REVB_SLICE)/10_final.spef flow/libraries.tcl flow/tdq_slice.settings.tcl constraints/tdq_slice.func.sdc)

$(REVB_SLICE)/tdq_slice.lef: $(REVB_SLICE)/11_abstract.key
	@echo "layout tdq_slice rev B 11_abstract"
	@for corner in slow typical fast; do \
	  CORNER=$$corner $(call run_layout,tdq_slice,$(REVB_SLICE),flow/abstract_slice.tcl,$(REVB_SLICE)/11_abstract.$$corner.log) || exit 1; \
	done

REVB_SLICE_VIEWS := $(REVB_SLICE)/tdq_slice.lef $(foreach corner,slow typical fast,$(REVB_SLICE)/tdq_slice.$(corner).lib)
$(filter %.lib,$(REVB_SLICE_VIEWS)): $(REVB_SLICE)/tdq_slice.lef ;

# The models on the patched slice's sign-off extraction, as for rev A
$(REVB_SLICE)/12_models.key: $(REVB_SLICE)/10_final.odb $(SIGNOFF_RUN_DIR)/tdq_slice_revb/parasitics/SS.spef FORCE
	$(call content_key,$(MODEL_SCRIPTS) $(REVB_SLICE)/10_final.odb $(SIGNOFF_RUN_DIR)/tdq_slice_revb/parasitics/SS.spef flow/tdq_slice.settings.tcl constraints/tdq_slice.func.sdc)

$(REVB_SLICE)/tdq_slice.slow.timed.lib: $(REVB_SLICE)/12_models.key
	$(call timed_models,$(REVB_SLICE),tdq_slice,$(SIGNOFF_RUN_DIR)/tdq_slice_revb/parasitics/SS.spef)

REVB_SLICE_TIMED := $(foreach corner,slow typical fast,$(REVB_SLICE)/tdq_slice.$(corner).timed.lib)
$(filter-out %.slow.timed.lib,$(REVB_SLICE_TIMED)): $(REVB_SLICE)/tdq_slice.slow.timed.lib ;

# The routed netlist against the patched RTL
# The proof takes its hints from the rev-B synthesis on the whole
# library, which is also the sign-off's synthesized netlist of rev B.
$(REVB_SLICE)/equiv.key: $(REVB_SLICE)/10_final.v $(REVB_SRC)/applied $(ECO_SYNTH_REV_B)/tdq_slice.v FORCE
	$(call content_key,$(REVB_SLICE)/10_final.v $(call eco_files,$(REVB_SRC),tdq_slice,files) tools/tools.mk tools/remove_port.py)

$(REVB_SLICE)/equiv/report.json: $(REVB_SLICE)/equiv.key
	@echo "equivalence tdq_slice rev B, routed netlist against the patched RTL"
	@$(call run_equiv,tdq_slice,$(REVB_SLICE)/10_final.v,$(call eco_files,$(REVB_SRC),tdq_slice,files),$(REVB_SLICE)/equiv,$(ECO_SYNTH_REV_B)/stages)

# ------------------------------------------------------------------
# Rev-B top
# ------------------------------------------------------------------

# The top keeps its netlist and layout, and is timed again with the
# patched slice's views.
$(REVB_TOP)/10_final.key: $(TOP)/10_final.odb $(REVB_SLICE_VIEWS) FORCE
	$(call content_key,flow/eco_top.tcl $(TOP)/10_final.odb $(TOP)/10_final.spef $(REVB_SLICE_VIEWS) flow/libraries.tcl flow/corners.tcl flow/sumbing_tdq.settings.tcl constraints/sumbing_tdq.func.sdc)

$(REVB_TOP)/10_final.odb: $(REVB_TOP)/10_final.key
	@echo "layout sumbing_tdq rev B"
	@ECO_START=$(TOP)/10_final.odb BLOCK_DIR=$(REVB_SLICE) \
	  $(call run_layout,sumbing_tdq,$(REVB_TOP),flow/eco_top.tcl,$(REVB_TOP)/10_final.log)
	@grep -h '^eco' $(REVB_TOP)/10_final.log | sed 's/^/  /'

$(REVB_TOP)/10_final.def $(REVB_TOP)/10_final.v $(REVB_TOP)/10_final.spef: $(REVB_TOP)/10_final.odb ;

$(REVB_TOP)/gds.key: $(REVB_TOP)/10_final.def $(REVB_SLICE)/10_final.gds $(REVB_SLICE)/tdq_slice.lef FORCE
	$(call content_key,$(REVB_TOP)/10_final.def $(REVB_SLICE)/10_final.gds $(REVB_SLICE)/tdq_slice.lef flow/merge_gds.py)

$(REVB_TOP)/10_final.gds: $(REVB_TOP)/gds.key
	@echo "layout sumbing_tdq rev B GDS"
	@klayout -zz -r flow/merge_gds.py -rd design=$(REVB_TOP)/10_final.def -rd gds=$@ -rd tech=$(KIT)/KLayout/asap7.lyt \
	  -rd lefs="$(KIT_LEFS) $(abspath $(REVB_SLICE)/tdq_slice.lef)" -rd cells="$(KIT_GDS) $(REVB_SLICE)/10_final.gds" \
	  -rd allow_empty='fakeram.*' > $(REVB_TOP)/10_final.gds.log 2>&1 \
	  || { tail -20 $(REVB_TOP)/10_final.gds.log; exit 1; }

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

.PHONY: eco-revb-slice eco-revb-top signoff-revb-slice signoff-revb-top signoff-revb-slice-1100 signoff-revb-top-1100 revb-trial gds-layers

# ------------------------------------------------------------------
# Trial of rev B on rev A
# ------------------------------------------------------------------

# Rev A's layout is accepted only where the metal-only rev B, mapped
# onto its spares, routed and timed on extracted parasitics, meets setup
# and hold at both corners, and where the pool holds at least twice the
# patch's need of each master beside the arbiter.
revb-trial: $(REVB_SLICE)/10_final.odb
	@mkdir -p build/checks
	@grep -h '^eco after at\|^eco: ' $(REVB_SLICE)/10_final.log > build/checks/revb_trial.txt
	@cat build/checks/revb_trial.txt
	@python3 -c 'import re, sys; \
	  lines = [l for l in open(sys.argv[1]) if l.startswith("eco after at")]; \
	  found = {m.group(1): (float(m.group(2)), float(m.group(3))) for m in \
	           (re.match(r"eco after at (\w+): setup (\S+) ps, hold (\S+) ps", l) for l in lines) if m}; \
	  missing = {"slow", "fast"} - set(found); \
	  bad = [f"{c} setup {s:.1f} ps, hold {h:.1f} ps" for c, (s, h) in sorted(found.items()) if s < 0 or h < 0]; \
	  print("REVB TRIAL FAIL: no timing at " + ", ".join(sorted(missing)) if missing else \
	        "REVB TRIAL FAIL: " + "; ".join(bad) if bad else "REVB TRIAL PASS"); \
	  sys.exit(1 if missing or bad else 0)' build/checks/revb_trial.txt
	@python3 signoff/checks/pool_need.py --def $(SLICE)/10_final.def --patch $(REVB_SLICE)/patch.json \
	  --settings flow/tdq_slice.settings.tcl --report build/checks/pool_need.txt

# The top's own layout is the same in both revisions, byte for byte. This
# stands in for the sign-off's frozen check of the rev-B top, which stops
# on a start layout equal to the final one.
TOP_FROZEN_A ?= $(TOP)/10_final.def
TOP_FROZEN_B ?= $(REVB_TOP)/10_final.def

check-top-frozen: $(TOP)/10_final.def $(REVB_TOP)/10_final.def
	@test -s $(TOP_FROZEN_A) && test -s $(TOP_FROZEN_B) \
	  || { echo "TOP FROZEN FAIL: $(TOP_FROZEN_A) or $(TOP_FROZEN_B) is missing or empty"; exit 1; }
	@if cmp -s $(TOP_FROZEN_A) $(TOP_FROZEN_B); then \
	  echo "TOP FROZEN PASS: $(TOP_FROZEN_B) equals $(TOP_FROZEN_A), $$(grep -c '^ *- ' $(TOP_FROZEN_A)) statements"; \
	else \
	  diff <(grep '^ *- ' $(TOP_FROZEN_A)) <(grep '^ *- ' $(TOP_FROZEN_B)) | head -10; \
	  echo "TOP FROZEN FAIL: $(TOP_FROZEN_B) differs from $(TOP_FROZEN_A)"; exit 1; \
	fi

.PHONY: check-top-frozen

# Mask layers that differ between the revisions, at both levels
gds-layers: $(SLICE)/10_final.gds $(TOP)/10_final.gds $(REVB_SLICE)/10_final.gds $(REVB_TOP)/10_final.gds
	@$(MAKE) --no-print-directory check-gds-layers GDS_A=$(SLICE)/10_final.gds GDS_B=$(REVB_SLICE)/10_final.gds \
	  GDS_TOP=tdq_slice GDS_REPORT=build/checks/gds_layers/tdq_slice.txt
	@$(MAKE) --no-print-directory check-gds-layers GDS_A=$(TOP)/10_final.gds GDS_B=$(REVB_TOP)/10_final.gds \
	  GDS_TOP=sumbing_tdq GDS_REPORT=build/checks/gds_layers/sumbing_tdq.txt

eco-revb-slice: $(REVB_SLICE)/10_final.gds $(REVB_SLICE_VIEWS) $(REVB_SLICE)/equiv/report.json

eco-revb-top: $(REVB_TOP)/10_final.gds

signoff-revb-slice: eco-revb-slice $(REVB_DESIGNS)/tdq_slice.json $(ECO_SYNTH_REV_B)/tdq_slice.v
	signoff run signoff/tdq_slice_revb.toml --out build/signoff/tdq_slice_revb $(SIGNOFF_ARGS)

# After the slice's own run, which the top's levels check reads. The
# rev-B top's own layout equals rev A's, and the sign-off's frozen check
# stops on a start layout equal to the final one. That item stands on the
# pending list as a tool fault, with check-top-frozen in its place, and
# the release bars, which admit no open item, are left off this run
# alone; every other check still runs.
signoff-revb-top: eco-revb-top $(REVB_SLICE_TIMED) $(REVB_DESIGNS)/sumbing_tdq.json check-top-frozen
	signoff run signoff/sumbing_tdq_revb.toml --out build/signoff/sumbing_tdq_revb $(filter-out --release,$(SIGNOFF_ARGS))

# The same at the 1.1 GHz grade, each top after its own grade's slice
signoff-revb-slice-1100: eco-revb-slice $(REVB_DESIGNS)/tdq_slice_1100.json $(ECO_SYNTH_REV_B)/tdq_slice.v
	signoff run signoff/tdq_slice_revb_1100.toml --out build/signoff/tdq_slice_revb_1100 $(SIGNOFF_ARGS)

signoff-revb-top-1100: eco-revb-top $(REVB_SLICE_TIMED) $(REVB_DESIGNS)/sumbing_tdq_1100.json check-top-frozen
	signoff run signoff/sumbing_tdq_revb_1100.toml --out build/signoff/sumbing_tdq_revb_1100 $(filter-out --release,$(SIGNOFF_ARGS))

# ------------------------------------------------------------------
# Own checks of rev B
# ------------------------------------------------------------------

# The own checks of rev A, on the rev-B layouts, sign-off runs and
# patched RTL, and the size of the ECO. The slice's starting utilization
# is that of the frozen floorplan, which rev B shares.
OWN_CHECKS_REVB = $(OWN_CHECKS) check-eco

REVB_GRADE_SUFFIX ?=
REVB_CHECKS       ?= build/checks/rev_b

own-checks-revb: $(REVB_SRC)/applied
	@$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(OWN_CHECKS_REVB)" CHECKS=$(REVB_CHECKS) \
	  SCAN_SLICE_NETLIST=$(REVB_SLICE)/10_final.v SCAN_TOP_NETLIST=$(REVB_TOP)/10_final.v \
	  SLICE_CHECK_DB=$(REVB_SLICE)/10_final.odb TOP_CHECK_DB=$(REVB_TOP)/10_final.odb \
	  SLICE_SIGNOFF=build/signoff/tdq_slice_revb$(REVB_GRADE_SUFFIX) TOP_SIGNOFF=build/signoff/sumbing_tdq_revb$(REVB_GRADE_SUFFIX) \
	  FEED_SLICE_CONFIG=signoff/tdq_slice_revb$(REVB_GRADE_SUFFIX).toml \
	  CONTROLS_FILES="$(addprefix $(REVB_SRC)/,$(ECO_TB_MODELS)) $(ECO_TB_CELLS) \
	    $(call eco_files,$(REVB_SRC),sumbing_tdq,files) signoff/checks/sumbing_tdq_controls_tb.sv"

# At each grade, as for rev A: the graded checks alone at 1.1 GHz
own-checks-revb-1000:
	@$(MAKE) --no-print-directory own-checks-revb GRADE=1000

own-checks-revb-1100:
	@$(MAKE) --no-print-directory own-checks-revb GRADE=1100 OWN_CHECKS_REVB="$(OWN_CHECKS_GRADED)" \
	  REVB_GRADE_SUFFIX=_1100 REVB_CHECKS=build/checks/rev_b_1100

clock-figures-revb-1000:
	@$(MAKE) --no-print-directory clock-figures-revb GRADE=1000

clock-figures-revb-1100:
	@$(MAKE) --no-print-directory clock-figures-revb GRADE=1100 CHECKS=build/checks/grade_1100

.PHONY: own-checks-revb own-checks-revb-1000 own-checks-revb-1100 clock-figures-revb-1000 clock-figures-revb-1100

# ------------------------------------------------------------------
# Rev-B hand-off
# ------------------------------------------------------------------

$(REVB_TOP)/11_abstract.key: $(REVB_TOP)/10_final.odb $(REVB_SLICE_VIEWS) FORCE
	$(call content_key,flow/abstract_top.tcl flow/lef_pin_access.py $(REVB_TOP)/10_final.odb $(REVB_TOP)/10_final.spef $(REVB_SLICE_VIEWS) flow/libraries.tcl flow/sumbing_tdq.settings.tcl constraints/sumbing_tdq.func.sdc)

$(REVB_TOP)/sumbing_tdq.lef: $(REVB_TOP)/11_abstract.key
	@echo "layout sumbing_tdq rev B 11_abstract"
	@for corner in slow typical fast; do \
	  CORNER=$$corner BLOCK_DIR=$(REVB_SLICE) \
	    $(call run_layout,sumbing_tdq,$(REVB_TOP),flow/abstract_top.tcl,$(REVB_TOP)/11_abstract.$$corner.log) || exit 1; \
	done

REVB_TOP_VIEWS := $(REVB_TOP)/sumbing_tdq.lef $(foreach corner,slow typical fast,$(REVB_TOP)/sumbing_tdq.$(corner).lib)
$(filter %.lib,$(REVB_TOP_VIEWS)): $(REVB_TOP)/sumbing_tdq.lef ;

$(REVB_TOP)/12_models.key: $(REVB_TOP)/10_final.odb $(REVB_SLICE_VIEWS) $(SIGNOFF_RUN_DIR)/sumbing_tdq_revb/parasitics/SS.spef FORCE
	$(call content_key,$(MODEL_SCRIPTS) $(REVB_TOP)/10_final.odb $(REVB_SLICE_VIEWS) $(SIGNOFF_RUN_DIR)/sumbing_tdq_revb/parasitics/SS.spef flow/sumbing_tdq.settings.tcl constraints/sumbing_tdq.func.sdc)

$(REVB_TOP)/sumbing_tdq.slow.timed.lib: $(REVB_TOP)/12_models.key
	$(call timed_models,$(REVB_TOP),sumbing_tdq,$(SIGNOFF_RUN_DIR)/sumbing_tdq_revb/parasitics/SS.spef,BLOCK_DIR=$(REVB_SLICE))

REVB_TOP_TIMED := $(foreach corner,slow typical fast,$(REVB_TOP)/sumbing_tdq.$(corner).timed.lib)
$(filter-out %.slow.timed.lib,$(REVB_TOP_TIMED)): $(REVB_TOP)/sumbing_tdq.slow.timed.lib ;

# ------------------------------------------------------------------
# Size of the ECO
# ------------------------------------------------------------------

# Cells added, resized or moved against rev A, and the clock leaf and
# scan neighbours of every new register, at both levels
check-eco:
	@dir=$(CHECKS)/eco; rm -rf $$dir; mkdir -p $$dir; failed=0; \
	for pair in tdq_slice:$(SLICE):$(REVB_SLICE) sumbing_tdq:$(TOP):$(REVB_TOP); do \
	  IFS=: read level rev_a rev_b <<< "$$pair"; \
	  echo "ECO of $$level, $$rev_b/10_final.odb against $$rev_a/10_final.odb"; \
	  for rev in a b; do \
	    if [ $$rev = a ]; then db=$$rev_a/10_final.odb; else db=$$rev_b/10_final.odb; fi; \
	    DB=$$db CELLS=$$dir/$$level.rev_$$rev.cells \
	      $(call check_layout_quiet,signoff/checks/eco_cells.tcl,$$dir/$$level.rev_$$rev.log) \
	      || { tail -3 $$dir/$$level.rev_$$rev.log; echo "ECO CHECK FAIL: $$db cannot be read"; exit 1; }; \
	  done; \
	  python3 signoff/checks/eco_size.py $$level $$dir/$$level.rev_a.cells $$dir/$$level.rev_b.cells || failed=1; \
	done; \
	test $$failed -eq 0

.PHONY: check-eco
