# ------------------------------------------------------------------
# sim_store.mk
# Store and slice unit benches in Poppy and Verilator
# ------------------------------------------------------------------

STORE_BUILD := build/unit/store
STORE_SEEDS ?= 1 2 3

STORE_MODELS := tb/models/ICGx1_ASAP7_75t_R.sv \
                tests/models/ICGx8DC_ASAP7_75t_R.sv \
                tb/models/fakeram_256x64.sv \
                tb/models/fakeram7_64x21.sv

STORE_CHECKS := tests/bind/tdq_sram_clock_bind.sv

STORE_RTL := rtl/tdq_pkg.sv \
             rtl/tdq_clock_gate.sv \
             rtl/tdq_macro_clock_gate.sv \
             rtl/tdq_sram_256x64.sv \
             rtl/tdq_sram_64x21.sv \
             rtl/tdq_bank_arbiter.sv \
             rtl/tdq_write_queue.sv \
             rtl/tdq_cmd_queue.sv \
             rtl/tdq_credit_fifo.sv \
             rtl/tdq_scale_store.sv \
             rtl/tdq_store.sv

STORE_SLICE_RTL := $(STORE_RTL) \
                   rtl/tdq_quantizer.sv \
                   rtl/tdq_fp8_product.sv \
                   rtl/tdq_fp32_adder.sv \
                   rtl/tdq_bf16_round.sv \
                   rtl/tdq_combine_buffer.sv \
                   rtl/tdq_combine.sv \
                   rtl/tdq_slice.sv

STORE_TB_FILES       := $(STORE_MODELS) $(STORE_RTL) $(STORE_CHECKS) tests/unit/tdq_store_tb.sv
STORE_SLICE_TB_FILES := $(STORE_MODELS) $(STORE_SLICE_RTL) $(STORE_CHECKS) tests/unit/tdq_slice_tb.sv

STORE_VERILATOR_FLAGS := --binary --timing -Wno-fatal -j 4

.PHONY: unit-store unit-store-poppy unit-store-verilator

unit-store: unit-store-poppy unit-store-verilator

# ------------------------------------------------------------------
# Poppy, four-state
# ------------------------------------------------------------------

unit-store-poppy: $(STORE_TB_FILES) $(STORE_SLICE_TB_FILES)
	mkdir -p $(STORE_BUILD)
	for seed in $(STORE_SEEDS); do \
	  poppy sim --threads 4 $(STORE_TB_FILES) --top tdq_store_tb --seed $$seed +seed=$$seed \
	    > $(STORE_BUILD)/poppy_store_$$seed.log 2>&1 || { tail -20 $(STORE_BUILD)/poppy_store_$$seed.log; exit 1; }; \
	  grep -q '^BENCH PASS' $(STORE_BUILD)/poppy_store_$$seed.log || exit 1; \
	  grep 'passed' $(STORE_BUILD)/poppy_store_$$seed.log; \
	done
	poppy sim --threads 4 $(STORE_SLICE_TB_FILES) --top tdq_slice_tb --seed 1 \
	  > $(STORE_BUILD)/poppy_slice.log 2>&1 || { tail -20 $(STORE_BUILD)/poppy_slice.log; exit 1; }
	grep -q '^BENCH PASS' $(STORE_BUILD)/poppy_slice.log
	grep 'passed' $(STORE_BUILD)/poppy_slice.log

# ------------------------------------------------------------------
# Verilator, as the sign-off bench check builds it
# ------------------------------------------------------------------

$(STORE_BUILD)/verilator_store/tdq_store_tb: $(STORE_TB_FILES)
	verilator $(STORE_VERILATOR_FLAGS) --Mdir $(STORE_BUILD)/verilator_store --top-module tdq_store_tb \
	  -o tdq_store_tb $(STORE_TB_FILES) > $(STORE_BUILD)/verilator_store.log 2>&1

$(STORE_BUILD)/verilator_slice/tdq_slice_tb: $(STORE_SLICE_TB_FILES)
	verilator $(STORE_VERILATOR_FLAGS) --Mdir $(STORE_BUILD)/verilator_slice --top-module tdq_slice_tb \
	  -o tdq_slice_tb $(STORE_SLICE_TB_FILES) > $(STORE_BUILD)/verilator_slice.log 2>&1

unit-store-verilator: $(STORE_BUILD)/verilator_store/tdq_store_tb $(STORE_BUILD)/verilator_slice/tdq_slice_tb
	for seed in $(STORE_SEEDS); do \
	  $(STORE_BUILD)/verilator_store/tdq_store_tb +seed=$$seed > $(STORE_BUILD)/verilator_store_$$seed.log 2>&1 || exit 1; \
	  grep -q '^BENCH PASS' $(STORE_BUILD)/verilator_store_$$seed.log || exit 1; \
	  grep 'passed' $(STORE_BUILD)/verilator_store_$$seed.log; \
	done
	$(STORE_BUILD)/verilator_slice/tdq_slice_tb > $(STORE_BUILD)/verilator_slice_run.log 2>&1
	grep -q '^BENCH PASS' $(STORE_BUILD)/verilator_slice_run.log
	grep 'passed' $(STORE_BUILD)/verilator_slice_run.log
