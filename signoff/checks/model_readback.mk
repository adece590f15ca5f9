# ------------------------------------------------------------------
# model_readback.mk
# Timing models of the hand-off packages against their layouts
# ------------------------------------------------------------------

.PHONY: check-model-readback check-model-readback-bad check-model-readback-test

READBACK_REVISIONS := rev_a rev_b

# Both revisions' packages at the flow's grade, whose models they carry.
# The layout tool's timer reads both modes. OpenSTA, the sign-off's own
# timer, reads the functional mode again: it times some complex cells'
# hold arcs up to 20 ps apart from the layout tool, and it leaves every
# register behind a clock gate that scan_en holds open untimed, so it
# cannot read mode shift.
READBACK_TIMERS := layout:$(subst $(space),+,$(CHECK_TIMER)):func,shift opensta:sta+-threads+4+-no_init+-no_splash+-exit:func

check-model-readback:
	@mkdir -p $(CHECKS)
	@for revision in $(READBACK_REVISIONS); do \
	  for timer in $(READBACK_TIMERS); do \
	    name=$$(echo $$timer | cut -d: -f1); command=$$(echo $$timer | cut -d: -f2 | tr + ' '); \
	    modes=$$(echo $$timer | cut -d: -f3); \
	    echo "model read-back of $(HANDOFF)/$$revision, timed by $$name in $$modes"; \
	    READBACK_TIMER="$$command" python3 signoff/checks/model_readback.py $(HANDOFF)/$$revision \
	      $(CHECKS)/model_readback/$$revision.$$name $(HANDOFF)/$$revision/grade_$(FLOW_GRADE).tcl \
	      --modes $$modes --jobs 4 --listed signoff/pending > $(CHECKS)/model_readback.$$revision.$$name.log 2>&1; \
	    status=$$?; grep -v '^  session' $(CHECKS)/model_readback.$$revision.$$name.log \
	      | grep -v '^tdq_slice \|^sumbing_tdq \|^#\|^level '; \
	    test $$status -eq 0 || exit 1; \
	  done; \
	done

# The failing cases on rev A's slice models: the slow model as the fast
# one, and one setup arc 20 ps optimistic
check-model-readback-bad:
	@READBACK_TIMER="$(CHECK_TIMER)" python3 signoff/checks/model_readback_test.py \
	  $(CHECKS)/model_readback_bad $(HANDOFF)/rev_a

# The read-back of a small block and its failing cases, for CI
check-model-readback-test:
	@READBACK_TIMER="$(CHECK_TIMER)" python3 signoff/checks/model_readback_test.py $(CHECKS)/model_readback_test
