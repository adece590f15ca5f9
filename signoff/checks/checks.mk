# ------------------------------------------------------------------
# checks.mk
# Own sign-off checks of scan, resets, targets and timing
# ------------------------------------------------------------------

include tools/checks.mk

CHECKS      := build/checks
CHECKS_FLOW := build/flow
CHECKS_KIT   = $(FLOW_HOME)/platforms/asap7

.PHONY: own-checks check-scan-slice check-scan-top check-controls check-targets-slice check-targets-top
.PHONY: check-targets-design check-ir check-slice-feed check-flat-timing check-freeze freeze-manifest

# ------------------------------------------------------------------
# Latest layout of each level
# ------------------------------------------------------------------

# The routed stage where it exists, else the placed one. A check reads
# what is there and builds nothing.
latest = $(firstword $(wildcard $(CHECKS_FLOW)/$(1)/10_final.$(2)) $(CHECKS_FLOW)/$(1)/5_detail_place.$(2))

SLICE_CHECK_DB      = $(call latest,tdq_slice,odb)
TOP_CHECK_DB        = $(call latest,sumbing_tdq,odb)
SLICE_START_DB      = $(CHECKS_FLOW)/tdq_slice/1_floorplan.odb
SCAN_SLICE_NETLIST  = $(call latest,tdq_slice,v)
SCAN_TOP_NETLIST    = $(call latest,sumbing_tdq,v)
SLICE_SIGNOFF       = build/signoff/tdq_slice
TOP_SIGNOFF         = build/signoff/sumbing_tdq

stage_of = $(if $(findstring 10_final,$(1)),routed,$(if $(findstring 5_detail_place,$(1)),placed,given))

# ------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------

# The kit's models exist for RVT only, and a cell's function is the same
# at every threshold, so the netlist copy names every cell by its RVT
# twin.
SCAN_CELL_MODELS = $(wildcard $(CHECKS_KIT)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) \
                   $(CHECKS_KIT)/verilog/stdcell/empty.v
SCAN_SRAM_MODELS = tb/models/fakeram_256x64.sv tb/models/fakeram7_64x21.sv
SCAN_SEED       ?= 1

# $(call scan_netlist,SOURCE,COPY)
scan_netlist = sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(1) > $(2)

check-scan-slice:
	@dir=$(CHECKS)/scan/tdq_slice; rm -rf $$dir; mkdir -p $$dir; \
	if [ ! -f "$(SCAN_SLICE_NETLIST)" ]; then \
	  echo "SCAN CHECK FAIL: tdq_slice has no netlist $(SCAN_SLICE_NETLIST)"; exit 1; fi; \
	echo "scan shift of tdq_slice, $(call stage_of,$(SCAN_SLICE_NETLIST)) netlist $(SCAN_SLICE_NETLIST)"; \
	python3 signoff/checks/scan_chains.py tdq_slice $$dir/chains.txt $(SCAN_SLICE_NETLIST) \
	  || { echo "SCAN CHECK FAIL: the chains of tdq_slice cannot be traced"; exit 1; }; \
	$(call scan_netlist,$(SCAN_SLICE_NETLIST),$$dir/tdq_slice.v); \
	$(call check_netlist_sim,tdq_slice_scan_tb,$$dir/tdq_slice.v $(SCAN_CELL_MODELS) $(SCAN_SRAM_MODELS) \
	  tests/scan/scan_shifter.sv tests/scan/tdq_slice_scan_tb.sv,$$dir/sim.log,+chains=$$dir/chains.txt +seed=$(SCAN_SEED)) \
	  && grep -q '^SCAN PASS' $$dir/sim.log \
	  || { echo "SCAN CHECK FAIL: tdq_slice, see $$dir/sim.log"; exit 1; }; \
	echo "SCAN CHECK PASS: tdq_slice"

check-scan-top:
	@dir=$(CHECKS)/scan/sumbing_tdq; rm -rf $$dir; mkdir -p $$dir; \
	for netlist in $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST); do \
	  if [ ! -f "$$netlist" ]; then echo "SCAN CHECK FAIL: no netlist $$netlist"; exit 1; fi; done; \
	echo "scan shift of sumbing_tdq, $(call stage_of,$(SCAN_TOP_NETLIST)) netlist $(SCAN_TOP_NETLIST)"; \
	echo "  with the $(call stage_of,$(SCAN_SLICE_NETLIST)) slice netlist $(SCAN_SLICE_NETLIST)"; \
	python3 signoff/checks/scan_chains.py sumbing_tdq $$dir/chains.txt $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST) \
	  || { echo "SCAN CHECK FAIL: the chains of sumbing_tdq cannot be traced"; exit 1; }; \
	$(call scan_netlist,$(SCAN_TOP_NETLIST),$$dir/sumbing_tdq.v); \
	$(call scan_netlist,$(SCAN_SLICE_NETLIST),$$dir/tdq_slice.v); \
	$(call check_netlist_sim,sumbing_tdq_scan_tb,$$dir/sumbing_tdq.v $$dir/tdq_slice.v $(SCAN_CELL_MODELS) \
	  $(SCAN_SRAM_MODELS) tests/scan/scan_shifter.sv tests/scan/sumbing_tdq_scan_tb.sv,$$dir/sim.log, \
	  +chains=$$dir/chains.txt +seed=$(SCAN_SEED)) \
	  && grep -q '^SCAN PASS' $$dir/sim.log \
	  || { echo "SCAN CHECK FAIL: sumbing_tdq, see $$dir/sim.log"; exit 1; }; \
	echo "SCAN CHECK PASS: sumbing_tdq"

# ------------------------------------------------------------------
# Control outputs after reset
# ------------------------------------------------------------------

# One four-state run from unknown registers, then two from random start
# states, each held to the run before it.
CONTROLS_FILES = tb/models/ICGx1_ASAP7_75t_R.sv tests/models/ICGx8DC_ASAP7_75t_R.sv $(SCAN_SRAM_MODELS) $(TOP_RTL) \
                 signoff/checks/sumbing_tdq_controls_tb.sv
CONTROLS_SEEDS = 1 2

check-controls:
	@dir=$(CHECKS)/controls; rm -rf $$dir; mkdir -p $$dir; failed=0; \
	echo "control outputs of the sumbing_tdq RTL after reset, four-state"; \
	{ $(call check_rtl_sim,sumbing_tdq_controls_tb,$(CONTROLS_FILES),$$dir/four_state.log,+trace=$$dir/four_state.trace) \
	  && grep -q '^CONTROLS PASS' $$dir/four_state.log; } || failed=$$((failed + 1)); \
	reference=$$dir/four_state.trace; \
	for seed in $(CONTROLS_SEEDS); do \
	  echo "control outputs from random start state $$seed"; \
	  { $(call check_rtl_sim_random,sumbing_tdq_controls_tb,$(CONTROLS_FILES),$$dir/random_$$seed.log, \
	      +reference=$$reference +trace=$$dir/random_$$seed.trace,$$seed,sumbing_tdq) \
	    && grep -q '^CONTROLS PASS' $$dir/random_$$seed.log; } || failed=$$((failed + 1)); \
	  reference=$$dir/random_$$seed.trace; \
	done; \
	if [ $$failed -gt 0 ]; then echo "CONTROLS CHECK FAIL: $$failed of 3 runs"; exit 1; fi; \
	echo "CONTROLS CHECK PASS: 3 runs"

# ------------------------------------------------------------------
# Targets of each level and of the whole design
# ------------------------------------------------------------------

check-targets-slice:
	@dir=$(CHECKS)/targets; mkdir -p $$dir; rm -f $$dir/tdq_slice.*; failed=0; \
	DESIGN=tdq_slice ROLE=start DB=$(SLICE_START_DB) FIGURES=$$dir/tdq_slice.start.txt \
	  $(call check_layout_script,signoff/checks/targets.tcl,$$dir/tdq_slice.start.log) || failed=1; \
	DESIGN=tdq_slice ROLE=final DB=$(SLICE_CHECK_DB) FIGURES=$$dir/tdq_slice.final.txt \
	  $(call check_layout_script,signoff/checks/targets.tcl,$$dir/tdq_slice.final.log) || failed=1; \
	test $$failed -eq 0

check-targets-top:
	@dir=$(CHECKS)/targets; mkdir -p $$dir; rm -f $$dir/sumbing_tdq.*; \
	DESIGN=sumbing_tdq ROLE=final DB=$(TOP_CHECK_DB) FIGURES=$$dir/sumbing_tdq.final.txt \
	  $(call check_layout_script,signoff/checks/targets.tcl,$$dir/sumbing_tdq.final.log)

# The levels' figures are measured afresh, and their own verdicts are left
# to the two targets above.
check-targets-design:
	@dir=$(CHECKS)/targets/design; rm -rf $$dir; mkdir -p $$dir; \
	echo "whole design from $(SLICE_CHECK_DB) and $(TOP_CHECK_DB)"; \
	DESIGN=tdq_slice ROLE=final DB=$(SLICE_CHECK_DB) FIGURES=$$dir/tdq_slice.txt \
	  $(call check_layout_quiet,signoff/checks/targets.tcl,$$dir/tdq_slice.log); \
	DESIGN=sumbing_tdq ROLE=final DB=$(TOP_CHECK_DB) FIGURES=$$dir/sumbing_tdq.txt \
	  $(call check_layout_quiet,signoff/checks/targets.tcl,$$dir/sumbing_tdq.log); \
	python3 signoff/checks/design_targets.py $$dir/tdq_slice.txt $$dir/sumbing_tdq.txt

# ------------------------------------------------------------------
# IR drop shared between the levels
# ------------------------------------------------------------------

check-ir:
	@echo "IR drop from $(SLICE_SIGNOFF)/report.json and $(TOP_SIGNOFF)/report.json"; \
	python3 signoff/checks/ir_split.py $(SLICE_SIGNOFF)/report.json $(TOP_SIGNOFF)/report.json

# ------------------------------------------------------------------
# Slice drop at its real feed
# ------------------------------------------------------------------

# The slice's own run feeds its M6 pins along their whole length. Here it
# is fed only at the top's vias onto those pins, and its drop is added to
# the top's.
FEED_SLICE_CONFIG = signoff/tdq_slice.toml

check-slice-feed:
	@dir=$(CHECKS)/slice_feed; rm -rf $$dir; mkdir -p $$dir; \
	echo "$(FEED_SLICE_CONFIG) fed at the vias of $(TOP_CHECK_DB)"; \
	DB=$(TOP_CHECK_DB) POINTS=$$dir/points.txt \
	  $(call check_layout_script,signoff/checks/slice_feed.tcl,$$dir/points.log) || exit 1; \
	python3 signoff/checks/slice_feed_config.py $$dir/points.txt $$dir/tdq_slice_feed.toml $(FEED_SLICE_CONFIG) || exit 1; \
	signoff run $$dir/tdq_slice_feed.toml --only power,ir --out $$dir/run -v > $$dir/run.log 2>&1; \
	grep -E '^(PASS|FAIL|N/A) +(power|ir) |drop/|^SIGNOFF' $$dir/run.log; \
	grep -q -E '^PASS +ir ' $$dir/run.log || { echo "SLICE FEED FAIL: the slice's drop at its feed, see $$dir/run.log"; exit 1; }; \
	python3 signoff/checks/ir_split.py $$dir/run/report.json $(TOP_SIGNOFF)/report.json

# ------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------

FLAT_MODES   = func shift
FLAT_CORNERS = slow fast

# The script ends with 2 where an input is missing, and the other pairs
# are not tried.
check-flat-timing:
	@dir=$(CHECKS)/flat_timing; rm -rf $$dir; mkdir -p $$dir; failed=0; \
	echo "flat timing of $(TOP_SIGNOFF) with the slices of $(SLICE_SIGNOFF)"; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  MODE=$$mode CORNER=$$corner WORK_DIR=$$dir TOP_OUT=$(TOP_SIGNOFF) SLICE_OUT=$(SLICE_SIGNOFF) \
	    $(call check_layout_script,signoff/checks/flat_timing.tcl,$$dir/$$mode.$$corner.log); \
	  status=$$?; \
	  if [ $$status -eq 2 ]; then exit 1; fi; \
	  if [ $$status -ne 0 ]; then failed=$$((failed + 1)); fi; \
	done; done; \
	if [ $$failed -gt 0 ]; then echo "FLAT TIMING CHECK FAIL: $$failed of 4 mode and corner pairs"; exit 1; fi; \
	echo "FLAT TIMING CHECK PASS: 2 modes at 2 corners"

# ------------------------------------------------------------------
# RTL freeze
# ------------------------------------------------------------------

# The frozen RTL and bus order, by SHA-256. freeze-manifest writes the
# manifest again, only in a commit that gives the change its reason.
FREEZE_FILES    = $(sort $(wildcard rtl/*.sv)) flow/tdq_slice.pins flow/sumbing_tdq.pins
FREEZE_MANIFEST = signoff/checks/freeze.sha256

freeze-manifest:
	@{ echo "# Generated by 'make freeze-manifest' (signoff/checks/checks.mk)."; \
	  echo "# SHA-256 of the RTL and pin lists frozen at RTL freeze."; \
	  sha256sum $(FREEZE_FILES); } > $(FREEZE_MANIFEST)

check-freeze:
	@dir=$(CHECKS)/freeze; rm -rf $$dir; mkdir -p $$dir; \
	grep -v '^#' $(FREEZE_MANIFEST) | awk '{print $$2}' | sort > $$dir/frozen.txt; \
	for file in $(FREEZE_FILES); do echo $$file; done | sort > $$dir/present.txt; \
	failed=0; \
	if ! cmp -s $$dir/frozen.txt $$dir/present.txt; then \
	  echo "FREEZE CHECK FAIL: the frozen files differ from those present:"; \
	  diff $$dir/frozen.txt $$dir/present.txt | grep '^[<>]'; failed=1; fi; \
	grep -v '^#' $(FREEZE_MANIFEST) | sha256sum --check --strict --quiet || failed=1; \
	if [ $$failed -ne 0 ]; then echo "FREEZE CHECK FAIL: the RTL or bus order changed since RTL freeze"; exit 1; fi; \
	echo "FREEZE CHECK PASS: $$(wc -l < $$dir/frozen.txt) files as frozen"

# ------------------------------------------------------------------
# All own checks
# ------------------------------------------------------------------

# Every check runs even after another has failed, and the last line
# counts them. With STOP_AT_MISS set, the first failed check ends the run.
OWN_CHECKS := check-scan-slice check-scan-top check-controls check-targets-slice check-targets-top \
              check-targets-design check-ir check-slice-feed check-flat-timing

own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "=== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$check failed"; \
	    if [ -n "$(STOP_AT_MISS)" ]; then break; fi; fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed$(if $(STOP_AT_MISS), or not run)"; \
	test $$failed -eq 0

include signoff/checks/clock.mk

# ------------------------------------------------------------------
# Store-high broadcast
# ------------------------------------------------------------------

# Rev B reads store_high, so rev A keeps the flop and times the
# broadcast into it at both levels.
store-high-paths:
	@dir=$(CHECKS)/store_high; rm -rf $$dir; mkdir -p $$dir; failed=0; \
	DESIGN=tdq_slice WORK_DIR=$(SLICE) $(call check_layout_quiet,signoff/checks/store_high_paths.tcl,$$dir/tdq_slice.log) \
	  || failed=1; \
	DESIGN=sumbing_tdq WORK_DIR=$(TOP) $(call check_layout_quiet,signoff/checks/store_high_paths.tcl,$$dir/sumbing_tdq.log) \
	  || failed=1; \
	grep -h '^store high\|^STORE HIGH' $$dir/tdq_slice.log $$dir/sumbing_tdq.log; \
	test $$failed -eq 0

.PHONY: store-high-paths
