# ------------------------------------------------------------------
# model_readback.mk
# Timing models of the hand-off packages against their layouts
# ------------------------------------------------------------------

.PHONY: check-model-readback check-model-readback-bad check-model-readback-test

READBACK_REVISIONS := rev_a rev_b

# Both revisions' packages at the flow's grade, whose models they carry
check-model-readback:
	@mkdir -p $(CHECKS)
	@for revision in $(READBACK_REVISIONS); do \
	  echo "model read-back of $(HANDOFF)/$$revision"; \
	  READBACK_TIMER="$(CHECK_TIMER)" python3 signoff/checks/model_readback.py $(HANDOFF)/$$revision \
	    $(CHECKS)/model_readback/$$revision $(HANDOFF)/$$revision/grade_$(FLOW_GRADE).tcl \
	    --jobs 4 --listed signoff/pending > $(CHECKS)/model_readback.$$revision.log 2>&1; \
	  status=$$?; grep -v '^  session' $(CHECKS)/model_readback.$$revision.log | grep -v '^tdq_slice \|^sumbing_tdq \|^#\|^level '; \
	  test $$status -eq 0 || exit 1; \
	done

# The failing cases on rev A's slice models: the slow model as the fast
# one, and one setup arc 20 ps optimistic
check-model-readback-bad:
	@READBACK_TIMER="$(CHECK_TIMER)" python3 signoff/checks/model_readback_test.py \
	  $(CHECKS)/model_readback_bad $(HANDOFF)/rev_a

# The read-back of a small block and its failing cases, for CI
check-model-readback-test:
	@READBACK_TIMER="$(CHECK_TIMER)" python3 signoff/checks/model_readback_test.py $(CHECKS)/model_readback_test
