# ------------------------------------------------------------------
# lef_readback.mk
# Top abstract read back against its DEF and GDS
# ------------------------------------------------------------------

.PHONY: check-lef-readback check-lef-readback-bad check-lef-readback-test

LEF_READBACK_PYTHON ?= $(or $(PYTHON_EXE),python3)
LEF_READBACK_KIT     = $(FLOW_HOME)/platforms/asap7
LEF_READBACK_TECH    = $(LEF_READBACK_KIT)/lef/asap7_tech_1x_201209.lef
LEF_READBACK_LYT     = $(LEF_READBACK_KIT)/KLayout/asap7.lyt
LEF_READBACK_OUT    ?= build/checks/lef_readback
LEF_READBACK_TEST    = build/checks/lef_readback_test

# The top uses M1 to M7 for signals, and M8 and M9 carry the grid, whose
# M9 stripes are the supply pins.
LEF_READBACK_LAYERS       := M1 M2 M3 M4 M5 M6 M7 M8 M9
LEF_READBACK_SUPPLY_LAYER := M9

# Hand-off package and final DEF of each revision's top
LEF_READBACK_PACKAGE_rev_a ?= $(HANDOFF)/rev_a
LEF_READBACK_PACKAGE_rev_b ?= $(HANDOFF)/rev_b
LEF_READBACK_DEF_rev_a     ?= $(TOP)/10_final.def
LEF_READBACK_DEF_rev_b     ?= $(REVB_TOP)/10_final.def

# The DEF is read over the kit's LEFs and the slice's abstract of the
# same package, as the GDS merge reads it.
lef_readback_lefs = $(KIT_LEFS) $(LEF_READBACK_PACKAGE_$(1))/tdq_slice.lef

# ------------------------------------------------------------------
# Dumps in the layout tool
# ------------------------------------------------------------------

# A reader warning counts as a failure, since a parent design would
# take the abstract with the same warning.
#
# $(call lef_readback_lef,LEF,CELL,DUMP)
lef_readback_lef = LEF_READBACK_MODE=lef LEF_READBACK_TECH=$(LEF_READBACK_TECH) LEF_READBACK_LEF=$(1) LEF_READBACK_CELL=$(2) \
  LEF_READBACK_DUMP=$(3) $(call check_layout_quiet,signoff/checks/lef_readback.tcl,$(3).log) \
  || { tail -5 $(3).log; echo "LEF READBACK FAIL: the layout tool cannot read $(1), see $(3).log"; exit 1; }; \
  ! grep -E '^\[(WARNING|ERROR) ' $(3).log \
  || { echo "LEF READBACK FAIL: the layout tool warns on $(1), see $(3).log"; exit 1; }

# $(call lef_readback_def,DEF,LEFS,DUMP)
lef_readback_def = LEF_READBACK_MODE=def LEF_READBACK_TECH=$(LEF_READBACK_TECH) LEF_READBACK_DEF=$(1) LEF_READBACK_LEFS="$(2)" \
  LEF_READBACK_DUMP=$(3) $(call check_layout_quiet,signoff/checks/lef_readback.tcl,$(3).log) \
  || { tail -5 $(3).log; echo "LEF READBACK FAIL: the layout tool cannot read $(1), see $(3).log"; exit 1; }

# $(call lef_readback_compare,LEF_DUMP,DEF_DUMP,GDS,TOP,REPORT)
lef_readback_compare = $(LEF_READBACK_PYTHON) signoff/checks/lef_readback.py layout --lef-dump $(1) --def-dump $(2) \
  --gds $(3) --lyt $(LEF_READBACK_LYT) --top $(4) --layers "$(LEF_READBACK_LAYERS)" \
  --supply-layer $(LEF_READBACK_SUPPLY_LAYER) --report $(5)

# ------------------------------------------------------------------
# Both revisions
# ------------------------------------------------------------------

# Every revision is read back and compared even where one fails.
check-lef-readback:
	@mkdir -p $(LEF_READBACK_OUT); rm -f $(LEF_READBACK_OUT)/rev_*.txt; failed=0; \
	for rev in rev_a rev_b; do \
	  case $$rev in \
	    rev_a) package=$(LEF_READBACK_PACKAGE_rev_a); def=$(LEF_READBACK_DEF_rev_a); lefs="$(call lef_readback_lefs,rev_a)";; \
	    rev_b) package=$(LEF_READBACK_PACKAGE_rev_b); def=$(LEF_READBACK_DEF_rev_b); lefs="$(call lef_readback_lefs,rev_b)";; \
	  esac; \
	  echo "$$rev: $$package/sumbing_tdq.lef against $$def and $$package/sumbing_tdq.gds"; \
	  ( $(call lef_readback_lef,$$package/sumbing_tdq.lef,sumbing_tdq,$(LEF_READBACK_OUT)/$$rev.lef.txt) ) \
	    && ( $(call lef_readback_def,$$def,$$lefs,$(LEF_READBACK_OUT)/$$rev.def.txt) ) \
	    && $(call lef_readback_compare,$(LEF_READBACK_OUT)/$$rev.lef.txt,$(LEF_READBACK_OUT)/$$rev.def.txt,$$package/sumbing_tdq.gds,sumbing_tdq,$(LEF_READBACK_OUT)/$$rev.txt) \
	    || failed=$$((failed + 1)); \
	done; \
	echo "rev B against rev A"; \
	$(LEF_READBACK_PYTHON) signoff/checks/lef_readback.py same --rev-a $(LEF_READBACK_OUT)/rev_a.lef.txt \
	  --rev-b $(LEF_READBACK_OUT)/rev_b.lef.txt --report $(LEF_READBACK_OUT)/rev_b_rev_a.txt || failed=$$((failed + 1)); \
	if [ $$failed -gt 0 ]; then echo "LEF READBACK FAIL: $$failed of 3 comparisons"; exit 1; fi; \
	echo "LEF READBACK PASS: both revisions' top abstracts"

# ------------------------------------------------------------------
# Broken abstracts
# ------------------------------------------------------------------

# Each case is KIND:REASON. A broken abstract must make the read-back
# fail, and on the REASON line, which for a moved pin must name it.
LEF_READBACK_CASES := moved-pin:signal-pin-shapes removed-obstruction:M5-obstructions

# $(call lef_readback_cases,LEF,DEF_DUMP,GDS,TOP,DIR)
lef_readback_cases = failed=0; \
for case in $(LEF_READBACK_CASES); do \
  kind=$$(echo $$case | cut -d: -f1); reason=$$(echo $$case | cut -d: -f2 | tr - ' '); case_dir=$(5)/$$kind; \
  rm -rf $$case_dir; mkdir -p $$case_dir; \
  broken=$$($(LEF_READBACK_PYTHON) signoff/checks/lef_readback_test.py break $$kind $(1) $$case_dir/broken.lef) \
    || { echo "LEF READBACK TEST FAIL: $$kind cannot be written"; failed=$$((failed + 1)); continue; }; \
  ( $(call lef_readback_lef,$$case_dir/broken.lef,$(4),$$case_dir/lef.txt) ) > $$case_dir/dump.log 2>&1 \
    || { cat $$case_dir/dump.log; echo "LEF READBACK TEST FAIL: $$kind, the broken LEF cannot be read"; failed=$$((failed + 1)); continue; }; \
  $(call lef_readback_compare,$$case_dir/lef.txt,$(2),$(3),$(4),$$case_dir/report.txt) > $$case_dir/run.log 2>&1; \
  ended=$$?; \
  if [ $$ended -eq 0 ]; then \
    echo "LEF READBACK TEST FAIL: $$kind ($$broken) passes the read-back"; failed=$$((failed + 1)); \
  elif ! grep "^LEF READBACK FAIL: $$reason: " $$case_dir/run.log | grep -q -F "$$broken"; then \
    echo "LEF READBACK TEST FAIL: $$kind ($$broken) does not fail on $$reason, see $$case_dir/run.log"; failed=$$((failed + 1)); \
  else \
    echo "case $$kind ($$broken)"; grep "^LEF READBACK FAIL: $$reason: " $$case_dir/run.log | cut -c 1-200 | sed 's/^/  /'; \
  fi; \
done

check-lef-readback-bad:
	@mkdir -p $(LEF_READBACK_OUT)/bad
	@$(call lef_readback_def,$(LEF_READBACK_DEF_rev_a),$(call lef_readback_lefs,rev_a),$(LEF_READBACK_OUT)/bad/rev_a.def.txt)
	@$(call lef_readback_cases,$(LEF_READBACK_PACKAGE_rev_a)/sumbing_tdq.lef,$(LEF_READBACK_OUT)/bad/rev_a.def.txt,$(LEF_READBACK_PACKAGE_rev_a)/sumbing_tdq.gds,sumbing_tdq,$(LEF_READBACK_OUT)/bad); \
	if [ $$failed -gt 0 ]; then echo "LEF READBACK TEST FAIL: $$failed of $(words $(LEF_READBACK_CASES)) broken abstracts"; exit 1; fi; \
	echo "LEF READBACK TEST PASS: $(words $(LEF_READBACK_CASES)) broken abstracts of rev A fail"

# ------------------------------------------------------------------
# Self-test on a small block
# ------------------------------------------------------------------

# The block's abstract is finished by the flow's own pin access step, so
# the test covers it as well. It needs the kit but no layout build.
LEF_READBACK_BLOCK := lef_test_block

check-lef-readback-test:
	@rm -rf $(LEF_READBACK_TEST); mkdir -p $(LEF_READBACK_TEST)
	@dir=$(LEF_READBACK_TEST); \
	$(LEF_READBACK_PYTHON) signoff/checks/lef_readback_test.py block --lyt $(LEF_READBACK_LYT) $$dir \
	  || { echo "LEF READBACK TEST FAIL: the block cannot be written"; exit 1; }; \
	( $(call lef_readback_lef,$$dir/blocked.lef,$(LEF_READBACK_BLOCK),$$dir/blocked.txt) ) \
	  && grep -E '^(units|layer) ' $$dir/blocked.txt > $$dir/access.txt \
	  && $(LEF_READBACK_PYTHON) flow/lef_pin_access.py --access $$dir/access.txt $$dir/blocked.lef $$dir/block.lef > /dev/null \
	  || { echo "LEF READBACK TEST FAIL: no pin access in the block's abstract"; exit 1; }; \
	( $(call lef_readback_lef,$$dir/block.lef,$(LEF_READBACK_BLOCK),$$dir/lef.txt) ) \
	  && ( $(call lef_readback_def,$$dir/block.def,$(LEF_READBACK_TECH),$$dir/def.txt) ) \
	  || exit 1; \
	$(call lef_readback_compare,$$dir/lef.txt,$$dir/def.txt,$$dir/block.gds,$(LEF_READBACK_BLOCK),$$dir/report.txt) > $$dir/run.log 2>&1 \
	  || { cat $$dir/run.log; echo "LEF READBACK TEST FAIL: the consistent block fails"; exit 1; }; \
	echo "case consistent"; tail -1 $$dir/run.log | sed 's/^/  /'; \
	$(call lef_readback_cases,$$dir/block.lef,$$dir/def.txt,$$dir/block.gds,$(LEF_READBACK_BLOCK),$$dir); \
	$(LEF_READBACK_PYTHON) signoff/checks/lef_readback.py same --rev-a $$dir/lef.txt --rev-b $$dir/moved-pin/lef.txt \
	  > $$dir/same.log 2>&1; \
	if [ $$? -eq 0 ] || ! grep -q "^LEF READBACK FAIL: rev B against rev A: " $$dir/same.log; then \
	  echo "LEF READBACK TEST FAIL: a moved pin does not fail the revision comparison, see $$dir/same.log"; \
	  failed=$$((failed + 1)); \
	else \
	  echo "case revisions differ"; grep "^LEF READBACK FAIL: " $$dir/same.log | cut -c 1-200 | sed 's/^/  /'; \
	fi; \
	if [ $$failed -gt 0 ]; then echo "LEF READBACK TEST FAIL: $$failed cases"; exit 1; fi; \
	echo "LEF READBACK TEST PASS: a consistent block passes, $(words $(LEF_READBACK_CASES)) broken abstracts and a changed revision fail"
