# ------------------------------------------------------------------
# grades.mk
# The speed grades' figures agree everywhere, with a self-test
# ------------------------------------------------------------------

.PHONY: check-grades check-grades-test

check-grades:
	@python3 signoff/checks/grades.py --grades flow/grades.mk --configs signoff/*.toml --designs designs \
	  --sdc constraints/*.sdc

# A copy of the grades' files for each case, which the check must pass or
# fail. Each case is NAME:EXIT.
GRADES_TEST  = build/checks/grades_test
GRADES_CASES = same:0 period:1 include:1 design:1 guard:1

check-grades-test: check-grades
	@rm -rf $(GRADES_TEST); mkdir -p $(GRADES_TEST); \
	python3 signoff/checks/grades_test.py $(GRADES_TEST) || exit 1; \
	failed=0; \
	for case in $(GRADES_CASES); do \
	  name=$${case%%:*}; want=$${case##*:}; dir=$(GRADES_TEST)/$$name; \
	  python3 signoff/checks/grades.py --grades $$dir/flow/grades.mk --configs $$dir/signoff/*.toml \
	    --designs $$dir/designs --sdc $$dir/constraints/*.sdc > $$dir.txt 2>&1; got=$$?; \
	  if [ $$got -eq $$want ]; then echo "grades test $$name: exit $$got as expected"; \
	  else echo "grades test $$name: exit $$got, expected $$want"; cat $$dir.txt; failed=1; fi; \
	done; \
	test $$failed -eq 0 && echo "GRADES TEST PASS" || { echo "GRADES TEST FAIL"; exit 1; }
