# ------------------------------------------------------------------
# clock.mk
# Clock figures, SRAM clock pins and hold cells
# ------------------------------------------------------------------

# The routed levels measured. The top reads the slice's timing models
# from the slice's folder.
CLOCK_SLICE_DIR = $(CHECKS_FLOW)/tdq_slice
CLOCK_TOP_DIR   = $(CHECKS_FLOW)/sumbing_tdq
CLOCK_MODES     = func shift

CLOCK_REVB = CHECKS=$(CHECKS)/rev_b CLOCK_SLICE_DIR=$(CHECKS_FLOW)/tdq_slice_revb \
             CLOCK_TOP_DIR=$(CHECKS_FLOW)/sumbing_tdq_revb

.PHONY: clock-figures clock-figures-revb macro-clocks macro-clocks-revb hold-cells hold-cells-revb

# ------------------------------------------------------------------
# Insertion delay, port register skew and slice clock pins
# ------------------------------------------------------------------

# One session for each level and mode, both corners in it. Times in ps,
# midway between early and late arrival.
CLOCK_COLUMNS = level clock mode corner regs least mean greatest ports skew off_mean slice_lo slice_hi spread

clock-figures:
	@dir=$(CHECKS)/clock; rm -rf $$dir; mkdir -p $$dir; failed=0; \
	printf '%-16s %-5s %-6s %-5s %6s %7s %7s %7s %6s %7s %7s %7s %7s %7s\n' $(CLOCK_COLUMNS) > $$dir/figures.txt; \
	for level in tdq_slice:$(CLOCK_SLICE_DIR) sumbing_tdq:$(CLOCK_TOP_DIR); do \
	  design=$${level%%:*}; work=$${level#*:}; \
	  for mode in $(CLOCK_MODES); do \
	    DESIGN=$$design WORK_DIR=$$work BLOCK_DIR=$(CLOCK_SLICE_DIR) MODE=$$mode FIGURES=$$dir/$$design.$$mode.txt \
	      $(call check_layout_script,signoff/checks/clock_figures.tcl,$$dir/$$design.$$mode.log) \
	      || failed=$$((failed + 1)); \
	    cat $$dir/$$design.$$mode.txt >> $$dir/figures.txt 2> /dev/null; \
	  done; \
	done; \
	cat $$dir/figures.txt; \
	if [ $$failed -gt 0 ]; then echo "CLOCK FIGURES FAIL: $$failed of 4 level and mode pairs"; exit 1; fi; \
	echo "CLOCK FIGURES PASS: 2 levels, 2 modes, 2 corners in $$dir/figures.txt"

clock-figures-revb:
	@$(MAKE) --no-print-directory clock-figures $(CLOCK_REVB)

# ------------------------------------------------------------------
# SRAM clock pins of the slice
# ------------------------------------------------------------------

# Slew and latency at each macro clock pin, one session a corner. Each
# pin must be driven by its clock gate, within the slew limit of its
# corner and within 30 ps of the mean flop latency. A missing input ends
# the check with 2 and the other corners are not tried.
MACRO_CLOCK_CORNERS = slow typical fast
MACRO_CLOCK_OFFSET  = 30

macro-clocks:
	@dir=$(CHECKS)/macro_clocks; rm -rf $$dir; mkdir -p $$dir; failed=0; \
	for corner in $(MACRO_CLOCK_CORNERS); do \
	  DESIGN=tdq_slice WORK_DIR=$(CLOCK_SLICE_DIR) CORNER=$$corner REQUIRE_GATE=1 \
	    MAX_OFFSET_PS=$(MACRO_CLOCK_OFFSET) REPORT=$$dir/$$corner.tsv \
	    $(call check_layout_script,signoff/checks/macro_clocks.tcl,$$dir/$$corner.log); \
	  status=$$?; \
	  if [ $$status -eq 2 ]; then echo "MACRO CLOCKS FAIL: inputs at $$corner"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then failed=$$((failed + 1)); fi; \
	done; \
	awk 'FNR == 1 && NR > 1 {next} {print}' $(foreach corner,$(MACRO_CLOCK_CORNERS),$$dir/$(corner).tsv) \
	  > $$dir/macro_clocks.tsv || exit 1; \
	column -t -s "$$(printf '\t')" $$dir/macro_clocks.tsv; \
	if [ $$failed -gt 0 ]; then echo "MACRO CLOCKS FAIL: $$failed of $(words $(MACRO_CLOCK_CORNERS)) corners"; exit 1; fi; \
	echo "MACRO CLOCKS PASS: tdq_slice at $(words $(MACRO_CLOCK_CORNERS)) corners in $$dir/macro_clocks.tsv"

macro-clocks-revb:
	@$(MAKE) --no-print-directory macro-clocks $(CLOCK_REVB)

# ------------------------------------------------------------------
# Hold cells of the top
# ------------------------------------------------------------------

# The slice's own register latency comes from its clock figures.
hold-cells:
	@dir=$(CHECKS)/hold_cells; rm -rf $$dir; mkdir -p $$dir; \
	DESIGN=tdq_slice WORK_DIR=$(CLOCK_SLICE_DIR) MODE=func FIGURES=$$dir/slice.txt \
	  $(call check_layout_script,signoff/checks/clock_figures.tcl,$$dir/slice.log) || exit 1; \
	DESIGN=sumbing_tdq WORK_DIR=$(CLOCK_TOP_DIR) BLOCK_DIR=$(CLOCK_SLICE_DIR) \
	  SLICE_FIGURES=$$dir/slice.txt REPORT=$$dir/hold_cells.txt \
	  $(call check_layout_script,signoff/checks/hold_cells.tcl,$$dir/hold_cells.log); \
	status=$$?; cat $$dir/hold_cells.txt 2> /dev/null; exit $$status

hold-cells-revb:
	@$(MAKE) --no-print-directory hold-cells $(CLOCK_REVB)
