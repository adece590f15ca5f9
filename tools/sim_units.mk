# ------------------------------------------------------------------
# sim_units.mk
# Unit testbenches in Poppy and Verilator
# ------------------------------------------------------------------

# Included by the project Makefile and run from the project root. Each
# bench runs three times: four-state in Poppy, from a random start state
# of its unit in Poppy, and in Verilator as the sign-off command builds it.

UNIT_DIR     ?= build/unit/quant
UNIT_SEED    ?= 1
UNIT_THREADS ?= 4

UNIT_BENCHES = tdq_quantizer tdq_ahb_regs tdq_reset_ctrl

UNIT_CELLS = tb/models/ICGx1_ASAP7_75t_R.sv rtl/tdq_clock_gate.sv

UNIT_tdq_quantizer_FILES  = rtl/tdq_pkg.sv $(UNIT_CELLS) rtl/tdq_quantizer.sv tests/unit/tdq_quantizer_tb.sv
UNIT_tdq_ahb_regs_FILES   = $(UNIT_CELLS) rtl/tdq_sync.sv rtl/tdq_cdc_handshake.sv rtl/tdq_ahb_regs.sv \
                            tests/unit/tdq_ahb_regs_tb.sv
UNIT_tdq_reset_ctrl_FILES = rtl/tdq_sync.sv rtl/tdq_reset_ctrl.sv tests/unit/tdq_reset_ctrl_tb.sv

VERILATOR_UNIT_FLAGS = --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --x-initial unique

# A run passes on exit status 0 with BENCH PASS and without BENCH FAIL.
unit_passed = grep -qx 'BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1) || \
              { echo "FAIL $(1)"; tail -n 20 $(1); exit 1; }

.PHONY: unit $(addprefix unit-,$(UNIT_BENCHES))

unit: $(addprefix unit-,$(UNIT_BENCHES))

$(addprefix unit-,$(UNIT_BENCHES)): unit-%: unit-%-four-state unit-%-random-start unit-%-verilator

unit-%-four-state:
	@mkdir -p $(UNIT_DIR)/$*
	poppy sim $(UNIT_$*_FILES) --top $*_tb --seed $(UNIT_SEED) +seed=$(UNIT_SEED) \
	  > $(UNIT_DIR)/$*/four_state.log 2>&1 || { tail -n 20 $(UNIT_DIR)/$*/four_state.log; exit 1; }
	@$(call unit_passed,$(UNIT_DIR)/$*/four_state.log)

unit-%-random-start:
	@mkdir -p $(UNIT_DIR)/$*
	poppy sim $(UNIT_$*_FILES) --top $*_tb --seed $(UNIT_SEED) +seed=$(UNIT_SEED) \
	  --two-state=random:$(UNIT_SEED) --two-state-module $* \
	  > $(UNIT_DIR)/$*/random_start.log 2>&1 || { tail -n 20 $(UNIT_DIR)/$*/random_start.log; exit 1; }
	@$(call unit_passed,$(UNIT_DIR)/$*/random_start.log)

unit-%-verilator:
	@mkdir -p $(UNIT_DIR)/$*
	verilator $(VERILATOR_UNIT_FLAGS) -j $(UNIT_THREADS) -Mdir $(UNIT_DIR)/$*/verilator --top-module $*_tb \
	  $(UNIT_$*_FILES) > $(UNIT_DIR)/$*/verilator_build.log 2>&1 || { tail -n 20 $(UNIT_DIR)/$*/verilator_build.log; exit 1; }
	$(UNIT_DIR)/$*/verilator/V$*_tb +seed=$(UNIT_SEED) +verilator+rand+reset+2 +verilator+seed+$(UNIT_SEED) \
	  > $(UNIT_DIR)/$*/verilator.log 2>&1 || { tail -n 20 $(UNIT_DIR)/$*/verilator.log; exit 1; }
	@$(call unit_passed,$(UNIT_DIR)/$*/verilator.log)
