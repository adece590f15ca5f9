# ------------------------------------------------------------------
# checks.mk
# Simulator and layout tool commands of the own checks
# ------------------------------------------------------------------

# The tools' own chatter is kept in the log and left out of the output.
CHECK_SIM_CHATTER    := : warning: |^poppy: note:
CHECK_LAYOUT_CHATTER := ^\[(INFO|WARNING) |^read |^wrote |^generated-by:

# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------

# A netlist runs in four states with the kit's cell models and no
# specify blocks, so every cell switches in zero time.
#
# $(call check_netlist_sim,TOP,FILES,LOG,PLUSARGS)
check_netlist_sim = $(SIM_TOOL) sim --threads 4 -nospecify $(2) --top $(1) $(4) > $(3) 2>&1; \
	status=$$?; grep -v -E '$(CHECK_SIM_CHATTER)' $(3); (exit $$status)

# $(call check_rtl_sim,TOP,FILES,LOG,PLUSARGS)
check_rtl_sim = $(SIM_TOOL) sim --threads 4 $(2) --top $(1) --seed 1 $(4) > $(3) 2>&1; \
	status=$$?; grep -v -E '$(CHECK_SIM_CHATTER)' $(3); (exit $$status)

# Every register of MODULE starts from a value drawn with SEED. Its
# assertions are left out, since they fire on that start state before
# the reset reaches them.
#
# $(call check_rtl_sim_random,TOP,FILES,LOG,PLUSARGS,SEED,MODULE)
check_rtl_sim_random = $(SIM_TOOL) sim --threads 4 $(2) --top $(1) --seed 1 \
	--two-state=random:$(5) --two-state-module $(6) --two-state-no-assert $(4) > $(3) 2>&1; \
	status=$$?; grep -v -E '$(CHECK_SIM_CHATTER)' $(3); (exit $$status)

# ------------------------------------------------------------------
# Layout database and timing
# ------------------------------------------------------------------

# $(call check_layout_script,SCRIPT,LOG)
check_layout_script = $(LAYOUT_TOOL) -threads 4 -exit -no_init -no_splash $(1) > $(2) 2>&1; \
	status=$$?; grep -v -E '$(CHECK_LAYOUT_CHATTER)' $(2); (exit $$status)

# The same, with the output left in the log alone
#
# $(call check_layout_quiet,SCRIPT,LOG)
check_layout_quiet = $(LAYOUT_TOOL) -threads 4 -exit -no_init -no_splash $(1) > $(2) 2>&1

# A timer session of the layout tool, for checks that time views
CHECK_TIMER := $(LAYOUT_TOOL) -threads 4 -exit -no_init -no_splash
