# ------------------------------------------------------------------
# package.mk
# Hand-off packages read back alone
# ------------------------------------------------------------------

.PHONY: check-package check-package-bad check-package-test

PACKAGE_CHECKS  = $(CHECKS)/package
PACKAGE_PYTHON ?= $(or $(PYTHON_EXE),python3)
PACKAGE_KIT     = $(FLOW_HOME)/platforms/asap7/KLayout
PACKAGE_GDS     = $(PACKAGE_PYTHON) signoff/checks/package_gds.py --kit $(PACKAGE_KIT)
PACKAGE_TIMING  = python3 signoff/checks/package_timing.py --jobs 4

# Each session runs in plain OpenSTA, as chip integration would time the
# package, which gives sign-off's figures exactly. The layout tool's timer
# takes a budget's reference pin at its early clock arrival, so the slice's
# egress outputs come out 32 ps short there.
REV ?= rev_a
PACKAGE_DIR   ?= $(HANDOFF)/$(REV)
PACKAGE_SUFFIX = $(if $(filter rev_b,$(1)),_revb)$(if $(filter 1100,$(2)),_1100)

# ------------------------------------------------------------------
# One revision
# ------------------------------------------------------------------

# The flat timing check runs afresh on the revision's sign-off runs of
# each grade, so that its figures are of the same layouts.
# $(call package_flat_check,REV,GRADE)
define package_flat_check
$(MAKE) --no-print-directory check-flat-timing GRADE=$(2) CHECKS=$(PACKAGE_CHECKS)/$(1)/flat_check_$(2) \
  TOP_SIGNOFF=build/signoff/sumbing_tdq$(call PACKAGE_SUFFIX,$(1),$(2)) \
  SLICE_SIGNOFF=build/signoff/tdq_slice$(call PACKAGE_SUFFIX,$(1),$(2)) \
  > $(PACKAGE_CHECKS)/$(1)/flat_check_$(2).log 2>&1; \
grep '^FLAT TIMING CHECK' $(PACKAGE_CHECKS)/$(1)/flat_check_$(2).log | tail -1
endef

check-package:
	@test "$(REV)" = rev_a || test "$(REV)" = rev_b || { echo "PACKAGE CHECK FAIL: REV=$(REV) is neither rev_a nor rev_b"; exit 1; }
	@dir=$(PACKAGE_CHECKS)/$(REV); rm -rf $$dir; mkdir -p $$dir; failed=0; start=$$(date +%s); \
	echo "package $(PACKAGE_DIR) alone"; \
	$(call package_flat_check,$(REV),1000); \
	$(call package_flat_check,$(REV),1100); \
	$(PACKAGE_TIMING) --package $(PACKAGE_DIR) --revision $(REV) --out $$dir --listed signoff/pending \
	  --flat 1000=$$dir/flat_check_1000/flat_timing --flat 1100=$$dir/flat_check_1100/flat_timing \
	  || failed=$$((failed + 1)); \
	for level in tdq_slice sumbing_tdq; do \
	  $(PACKAGE_GDS) --top $$level $(PACKAGE_DIR)/$$level.gds > $$dir/$$level.gds.txt 2>&1 || failed=$$((failed + 1)); \
	  grep '^PACKAGE GDS' $$dir/$$level.gds.txt; \
	done; \
	echo "package check of $(REV): $$(( $$(date +%s) - start )) s"; \
	if [ $$failed -gt 0 ]; then echo "PACKAGE CHECK FAIL: $(REV), $$failed of 3 parts"; exit 1; fi; \
	echo "PACKAGE CHECK PASS: $(REV)"

# ------------------------------------------------------------------
# Broken copies of the real package
# ------------------------------------------------------------------

# Each case is a copy of the package, as links, with one file broken, and
# must fail with the given line. The timing cases run the slice alone at
# the base grade and two corners.
PACKAGE_BAD      = $(PACKAGE_CHECKS)/bad
PACKAGE_BAD_RUNS = --levels tdq_slice --grades 1000 --modes func --corners slow fast

# $(call package_copy,NAME)
package_copy = rm -rf $(PACKAGE_BAD)/$(1); mkdir -p $(PACKAGE_BAD)/$(1); \
	for file in $(abspath $(PACKAGE_DIR))/*; do ln -s $$file $(PACKAGE_BAD)/$(1)/; done

# $(call package_expect,NAME,LOG,LINE)
package_expect = if grep -q '$(3)' $(2); then echo "bad package $(1): $$(grep -m1 '$(3)' $(2))"; \
	else echo "PACKAGE BAD FAIL: $(1) did not fail with '$(3)', see $(2)"; failed=$$((failed + 1)); fi

check-package-bad:
	@rm -rf $(PACKAGE_BAD); mkdir -p $(PACKAGE_BAD); failed=0; \
	test -d $(PACKAGE_DIR) || { echo "PACKAGE BAD FAIL: no package $(PACKAGE_DIR)"; exit 1; }; \
	$(call package_copy,flow_spef); \
	rm $(PACKAGE_BAD)/flow_spef/tdq_slice.spef; \
	cp $(if $(filter rev_b,$(REV)),$(REVB_SLICE),$(SLICE))/10_final.spef $(PACKAGE_BAD)/flow_spef/tdq_slice.spef; \
	$(PACKAGE_TIMING) --package $(PACKAGE_BAD)/flow_spef --revision $(REV) --out $(PACKAGE_BAD)/flow_spef.out \
	  $(PACKAGE_BAD_RUNS) > $(PACKAGE_BAD)/flow_spef.log 2>&1; \
	$(call package_expect,flow_spef,$(PACKAGE_BAD)/flow_spef.log,^PACKAGE TIMING FAIL: .* ps apart); \
	$(call package_copy,no_spef); \
	rm $(PACKAGE_BAD)/no_spef/tdq_slice.spef; \
	$(PACKAGE_TIMING) --package $(PACKAGE_BAD)/no_spef --revision $(REV) --out $(PACKAGE_BAD)/no_spef.out \
	  $(PACKAGE_BAD_RUNS) > $(PACKAGE_BAD)/no_spef.log 2>&1; \
	$(call package_expect,no_spef,$(PACKAGE_BAD)/no_spef.log,^PACKAGE TIMING FAIL: .*lacks tdq_slice.spef); \
	$(call package_copy,helper_sdc); \
	for corner in slow fast; do rm $(PACKAGE_BAD)/helper_sdc/tdq_slice.func.$$corner.sdc; \
	  cp constraints/tdq_slice.func.sdc $(PACKAGE_BAD)/helper_sdc/tdq_slice.func.$$corner.sdc; done; \
	$(PACKAGE_TIMING) --package $(PACKAGE_BAD)/helper_sdc --revision $(REV) --out $(PACKAGE_BAD)/helper_sdc.out \
	  $(PACKAGE_BAD_RUNS) > $(PACKAGE_BAD)/helper_sdc.log 2>&1; \
	$(call package_expect,helper_sdc,$(PACKAGE_BAD)/helper_sdc.log,^PACKAGE TIMING FAIL: .*reads a file outside the package); \
	$(PACKAGE_PYTHON) signoff/checks/package_gds_test.py extra_layer $(PACKAGE_BAD)/extra_layer.gds \
	  $(PACKAGE_DIR)/tdq_slice.gds > $(PACKAGE_BAD)/extra_layer.log 2>&1 \
	  && $(PACKAGE_GDS) --top tdq_slice $(PACKAGE_BAD)/extra_layer.gds >> $(PACKAGE_BAD)/extra_layer.log 2>&1; \
	$(call package_expect,extra_layer,$(PACKAGE_BAD)/extra_layer.log,^PACKAGE GDS FAIL: .*layers that the kit does not define); \
	if [ $$failed -gt 0 ]; then echo "PACKAGE BAD FAIL: $$failed of 4 broken packages passed"; exit 1; fi; \
	echo "PACKAGE BAD PASS: 4 broken packages fail"

# ------------------------------------------------------------------
# Self-test of the GDS read-back
# ------------------------------------------------------------------

# Small files written afresh, since CI builds no layout. Each case is
# NAME:EXIT, and a failing case must say why.
PACKAGE_TEST       = $(PACKAGE_CHECKS)/test
PACKAGE_TEST_CASES = good:0 sram:0 extra_layer:1 missing_cell:1 empty_cell:1 two_tops:1

check-package-test:
	@rm -rf $(PACKAGE_TEST); mkdir -p $(PACKAGE_TEST); failed=0; \
	for case in $(PACKAGE_TEST_CASES); do \
	  name=$${case%%:*}; want=$${case##*:}; gds=$(PACKAGE_TEST)/$$name.gds; log=$(PACKAGE_TEST)/$$name.log; \
	  $(PACKAGE_PYTHON) signoff/checks/package_gds_test.py $$name $$gds > $$log 2>&1 \
	    || { echo "PACKAGE GDS TEST FAIL: case $$name cannot be written, see $$log"; failed=$$((failed + 1)); continue; }; \
	  $(PACKAGE_GDS) --top test_top $$gds >> $$log 2>&1; got=$$?; \
	  if [ $$got -ne $$want ]; then echo "PACKAGE GDS TEST FAIL: case $$name ended with $$got, expected $$want, see $$log"; \
	    failed=$$((failed + 1)); \
	  elif [ $$want -ne 0 ] && ! grep -q '^PACKAGE GDS FAIL: ' $$log; then \
	    echo "PACKAGE GDS TEST FAIL: case $$name gives no reason, see $$log"; failed=$$((failed + 1)); \
	  else echo "case $$name: $$(grep -m1 -E '^PACKAGE GDS (PASS|FAIL)' $$log)"; fi; \
	done; \
	if [ $$failed -gt 0 ]; then echo "PACKAGE GDS TEST FAIL: $$failed of $(words $(PACKAGE_TEST_CASES)) cases"; exit 1; fi; \
	echo "PACKAGE GDS TEST PASS: $(words $(PACKAGE_TEST_CASES)) cases"
