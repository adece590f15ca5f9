# ------------------------------------------------------------------
# pool_need.mk
# Self-test of the pool's count against the patch's need
# ------------------------------------------------------------------

.PHONY: check-pool-need-test

# A small DEF with an anchor register and spares, and patch reports
# that the check must pass or fail. Each case is NAME:EXIT.
POOL_NEED_TEST  = build/checks/pool_need_test
POOL_NEED_CASES = met:0 short:1 far:1 noanchor:1 nocells:1

check-pool-need-test:
	@rm -rf $(POOL_NEED_TEST); mkdir -p $(POOL_NEED_TEST); \
	python3 signoff/checks/pool_need_test.py $(POOL_NEED_TEST) || exit 1; \
	failed=0; \
	for case in $(POOL_NEED_CASES); do \
	  name=$${case%%:*}; want=$${case##*:}; \
	  python3 signoff/checks/pool_need.py --def $(POOL_NEED_TEST)/$$name.def --patch $(POOL_NEED_TEST)/$$name.json \
	    --anchor u_arb.first --reach 15 > $(POOL_NEED_TEST)/$$name.txt 2>&1; got=$$?; \
	  if [ $$got -eq $$want ]; then echo "pool need test $$name: exit $$got as expected"; \
	  else echo "pool need test $$name: exit $$got, expected $$want"; cat $(POOL_NEED_TEST)/$$name.txt; failed=1; fi; \
	done; \
	test $$failed -eq 0 && echo "POOL NEED TEST PASS" || { echo "POOL NEED TEST FAIL"; exit 1; }
