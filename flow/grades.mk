# ------------------------------------------------------------------
# grades.mk
# Speed grades: the core and fabric periods and the port budgets
# ------------------------------------------------------------------

# Times in ps. The sign-off configurations give the same figures as
# their modes' variables, and 'make check-grades' compares them. The
# SDCs read them from the environment and stop where one is missing.
GRADE_VARS := CLK_PERIOD_PS HCLK_PERIOD_PS NOC_BUDGET_PS ROUTE_BUDGET_PS AHB_BUDGET_PS SCAN_BUDGET_PS SLICE_BUDGET_PS

# 1.0 GHz: the base grade of release 1.2
GRADE_1000 := 1000 2500 400 500 1250 500 600

# 1.1 GHz: the fabric clock at 2.5 core periods, the top's port budgets
# absolute as at the base grade, and the slice's share of the cycle as
# the specification derives it.
GRADE_1100 := 909 2272.5 400 500 1250 500 510

# The layout closes both levels at the fast grade: every layout step,
# synthesis included, reads its constraints at that grade, and every
# stage's content key holds it, so a stage reruns when it changes.
FLOW_GRADE := 1100
GRADE_KEY  := grade $(FLOW_GRADE): $(GRADE_$(FLOW_GRADE))

# The grade whose figures the SDCs read in this call. A check that times
# a sign-off run of one grade takes GRADE=1000 or GRADE=1100 on make's
# command line; a layout step refuses any grade but the flow's.
GRADE ?= $(FLOW_GRADE)

ifeq ($(words $(GRADE_$(GRADE))),0)
$(error GRADE=$(GRADE) names no speed grade)
endif
$(foreach i,1 2 3 4 5 6 7,$(eval export $(word $(i),$(GRADE_VARS)) := $(word $(i),$(GRADE_$(GRADE)))))

define flow_grade_only
@test "$(GRADE)" = "$(FLOW_GRADE)" || { echo "the layout closes at grade $(FLOW_GRADE), not GRADE=$(GRADE)"; exit 1; }
endef
