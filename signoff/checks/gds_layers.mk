# ------------------------------------------------------------------
# gds_layers.mk
# Masks that a GDS revision changes
# ------------------------------------------------------------------

.PHONY: check-gds-layers check-gds-layers-test

GDS_LAYERS_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_LAYERS_KIT     = $(FLOW_HOME)/platforms/asap7/KLayout
GDS_LAYERS         = $(GDS_LAYERS_PYTHON) signoff/checks/gds_layers.py \
                       --lyp $(GDS_LAYERS_KIT)/asap7.lyp --lyt $(GDS_LAYERS_KIT)/asap7.lyt

# ------------------------------------------------------------------
# One level, revision A against revision B
# ------------------------------------------------------------------

GDS_A      ?=
GDS_B      ?=
GDS_TOP    ?=
GDS_REPORT ?= build/checks/gds_layers/$(GDS_TOP).txt

check-gds-layers:
	@if [ -z "$(GDS_A)" ] || [ -z "$(GDS_B)" ] || [ -z "$(GDS_TOP)" ]; then \
	  echo "GDS LAYER CHECK FAIL: GDS_A, GDS_B and GDS_TOP must all be set"; exit 1; fi; \
	$(GDS_LAYERS) --top $(GDS_TOP) --report $(GDS_REPORT) $(GDS_A) $(GDS_B)

# ------------------------------------------------------------------
# Self-test on small pairs
# ------------------------------------------------------------------

# Each case is KIND:EXIT:EXPECTED. A passing pair must list exactly the
# EXPECTED layers, and a failing one must give the EXPECTED reason.
GDS_LAYERS_TEST  = build/checks/gds_layers_test
GDS_LAYERS_CASES = same:0:none metal:0:20/0,21/0 moved:1:instances \
                   macro:1:instances base:1:base unnamed:1:unnamed

check-gds-layers-test:
	@rm -rf $(GDS_LAYERS_TEST); mkdir -p $(GDS_LAYERS_TEST); failed=0; \
	for case in $(GDS_LAYERS_CASES); do \
	  kind=$$(echo $$case | cut -d: -f1); status=$$(echo $$case | cut -d: -f2); \
	  expected=$$(echo $$case | cut -d: -f3 | tr , ' '); \
	  dir=$(GDS_LAYERS_TEST)/$$kind; \
	  $(GDS_LAYERS_PYTHON) signoff/checks/gds_layers_test.py $$kind $$dir \
	    || { echo "GDS LAYER TEST FAIL: pair $$kind cannot be written"; failed=$$((failed + 1)); continue; }; \
	  $(GDS_LAYERS) --top test_top --report $$dir/report.txt $$dir/a.gds $$dir/b.gds > $$dir/run.log 2>&1; \
	  ended=$$?; \
	  listed=$$(sed -n 's/^differing layers: //p' $$dir/report.txt 2> /dev/null); \
	  if [ $$ended -ne $$status ]; then \
	    echo "GDS LAYER TEST FAIL: pair $$kind ended with $$ended, expected $$status, see $$dir/run.log"; \
	    failed=$$((failed + 1)); \
	  elif [ $$status -eq 0 ] && [ "$$listed" != "$$expected" ]; then \
	    echo "GDS LAYER TEST FAIL: pair $$kind lists '$$listed', expected '$$expected'"; \
	    failed=$$((failed + 1)); \
	  elif [ $$status -ne 0 ] && ! grep -q "^GDS LAYER CHECK FAIL: test_top: $$expected " $$dir/run.log; then \
	    echo "GDS LAYER TEST FAIL: pair $$kind does not fail on $$expected, see $$dir/run.log"; \
	    failed=$$((failed + 1)); \
	  else \
	    echo "pair $$kind"; grep '^GDS LAYER CHECK' $$dir/run.log | sed 's/^/  /'; \
	  fi; \
	done; \
	if [ $$failed -gt 0 ]; then echo "GDS LAYER TEST FAIL: $$failed of $(words $(GDS_LAYERS_CASES)) pairs"; exit 1; fi; \
	echo "GDS LAYER TEST PASS: $(words $(GDS_LAYERS_CASES)) pairs"
