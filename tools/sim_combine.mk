# ------------------------------------------------------------------
# sim_combine.mk
# Combine unit benches in Poppy and Verilator
# ------------------------------------------------------------------

COMBINE_BUILD   := build/unit/combine
COMBINE_SEED    ?= 1
COMBINE_VECTORS := tests/cases/combine_vectors.hex

COMBINE_RTL := rtl/tdq_pkg.sv \
               tb/models/ICGx1_ASAP7_75t_R.sv \
               rtl/tdq_clock_gate.sv \
               rtl/tdq_fp8_product.sv \
               rtl/tdq_fp32_adder.sv \
               rtl/tdq_bf16_round.sv \
               rtl/tdq_combine_buffer.sv \
               rtl/tdq_combine.sv

COMBINE_VERILATOR_FLAGS := --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4

# Exit status 0, BENCH PASS and no BENCH FAIL.
combine_passed = grep -qx 'BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1) \
                 || { echo "FAIL $(1)"; tail -n 20 $(1); exit 1; }

.PHONY: unit-combine unit-combine-poppy unit-combine-verilator

unit-combine: unit-combine-poppy unit-combine-verilator

# ------------------------------------------------------------------
# Poppy, four-state and from a random start state
# ------------------------------------------------------------------

unit-combine-poppy:
	@mkdir -p $(COMBINE_BUILD)
	poppy sim $(COMBINE_RTL) tests/unit/tdq_fp32_adder_tb.sv --top tdq_fp32_adder_tb \
	  --seed $(COMBINE_SEED) +seed=$(COMBINE_SEED) > $(COMBINE_BUILD)/poppy_adder.log 2>&1 \
	  || { tail -n 20 $(COMBINE_BUILD)/poppy_adder.log; exit 1; }
	@$(call combine_passed,$(COMBINE_BUILD)/poppy_adder.log)
	for adders in 8 4; do \
	  poppy sim $(COMBINE_RTL) tests/unit/tdq_combine_tb.sv --top tdq_combine_tb -G ADDERS=$$adders \
	    --seed $(COMBINE_SEED) +seed=$(COMBINE_SEED) +vectors=$(COMBINE_VECTORS) \
	    > $(COMBINE_BUILD)/poppy_combine_$$adders.log 2>&1 \
	    || { tail -n 20 $(COMBINE_BUILD)/poppy_combine_$$adders.log; exit 1; }; \
	  $(call combine_passed,$(COMBINE_BUILD)/poppy_combine_$$adders.log); \
	  poppy sim $(COMBINE_RTL) tests/unit/tdq_combine_tb.sv --top tdq_combine_tb -G ADDERS=$$adders \
	    --seed $(COMBINE_SEED) +seed=$(COMBINE_SEED) +vectors=$(COMBINE_VECTORS) \
	    --two-state=random:$(COMBINE_SEED) --two-state-module tdq_combine \
	    > $(COMBINE_BUILD)/poppy_combine_random_start_$$adders.log 2>&1 \
	    || { tail -n 20 $(COMBINE_BUILD)/poppy_combine_random_start_$$adders.log; exit 1; }; \
	  $(call combine_passed,$(COMBINE_BUILD)/poppy_combine_random_start_$$adders.log); \
	done

# ------------------------------------------------------------------
# Verilator, as the sign-off bench check builds it
# ------------------------------------------------------------------

unit-combine-verilator:
	@mkdir -p $(COMBINE_BUILD)
	verilator $(COMBINE_VERILATOR_FLAGS) -Mdir $(COMBINE_BUILD)/verilator_adder --top-module tdq_fp32_adder_tb \
	  $(COMBINE_RTL) tests/unit/tdq_fp32_adder_tb.sv > $(COMBINE_BUILD)/verilator_adder_build.log 2>&1 \
	  || { tail -n 20 $(COMBINE_BUILD)/verilator_adder_build.log; exit 1; }
	$(COMBINE_BUILD)/verilator_adder/Vtdq_fp32_adder_tb +seed=$(COMBINE_SEED) +verilator+seed+$(COMBINE_SEED) \
	  > $(COMBINE_BUILD)/verilator_adder.log 2>&1 || { tail -n 20 $(COMBINE_BUILD)/verilator_adder.log; exit 1; }
	@$(call combine_passed,$(COMBINE_BUILD)/verilator_adder.log)
	for adders in 8 4; do \
	  verilator $(COMBINE_VERILATOR_FLAGS) -Mdir $(COMBINE_BUILD)/verilator_combine_$$adders \
	    --top-module tdq_combine_tb -GADDERS=$$adders $(COMBINE_RTL) tests/unit/tdq_combine_tb.sv \
	    > $(COMBINE_BUILD)/verilator_combine_build_$$adders.log 2>&1 \
	    || { tail -n 20 $(COMBINE_BUILD)/verilator_combine_build_$$adders.log; exit 1; }; \
	  $(COMBINE_BUILD)/verilator_combine_$$adders/Vtdq_combine_tb +seed=$(COMBINE_SEED) \
	    +verilator+seed+$(COMBINE_SEED) +verilator+rand+reset+2 +vectors=$(COMBINE_VECTORS) \
	    > $(COMBINE_BUILD)/verilator_combine_$$adders.log 2>&1 \
	    || { tail -n 20 $(COMBINE_BUILD)/verilator_combine_$$adders.log; exit 1; }; \
	  $(call combine_passed,$(COMBINE_BUILD)/verilator_combine_$$adders.log); \
	done
