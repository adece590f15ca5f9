# ------------------------------------------------------------------
# sim_top.mk
# Top unit benches in Poppy and Verilator
# ------------------------------------------------------------------

TOP_BUILD := build/unit/top
TOP_SEEDS ?= 1 2 3

TOP_MODELS := tb/models/ICGx1_ASAP7_75t_R.sv \
              tests/models/ICGx8DC_ASAP7_75t_R.sv \
              tb/models/fakeram_256x64.sv \
              tb/models/fakeram7_64x21.sv

TOP_UNIT_RTL := rtl/tdq_pkg.sv \
                rtl/tdq_clock_gate.sv

TOP_ALL_RTL := rtl/tdq_pkg.sv \
               $(filter-out rtl/tdq_pkg.sv,$(sort $(wildcard rtl/*.sv)))

TOP_STORE_CTRL_FILES := tb/models/ICGx1_ASAP7_75t_R.sv $(TOP_UNIT_RTL) \
                        rtl/tdq_store_ctrl.sv tests/unit/tdq_store_ctrl_tb.sv
TOP_DESCRIPTOR_FILES := tb/models/ICGx1_ASAP7_75t_R.sv $(TOP_UNIT_RTL) \
                        rtl/tdq_descriptor.sv tests/unit/tdq_descriptor_tb.sv
TOP_SMOKE_FILES      := $(TOP_MODELS) $(TOP_ALL_RTL) tests/bind/tdq_sram_clock_bind.sv \
                        tests/unit/sumbing_tdq_smoke_tb.sv

TOP_VERILATOR_FLAGS := --binary --timing -Wno-fatal -j 4

.PHONY: unit-top unit-top-poppy unit-top-verilator

unit-top: unit-top-poppy unit-top-verilator

# ------------------------------------------------------------------
# Poppy, four-state
# ------------------------------------------------------------------

unit-top-poppy: $(TOP_STORE_CTRL_FILES) $(TOP_DESCRIPTOR_FILES) $(TOP_SMOKE_FILES)
	mkdir -p $(TOP_BUILD)
	for seed in $(TOP_SEEDS); do \
	  poppy sim --threads 4 $(TOP_STORE_CTRL_FILES) --top tdq_store_ctrl_tb --seed $$seed \
	    > $(TOP_BUILD)/poppy_store_ctrl_$$seed.log 2>&1 || { tail -20 $(TOP_BUILD)/poppy_store_ctrl_$$seed.log; exit 1; }; \
	  grep -q '^BENCH PASS' $(TOP_BUILD)/poppy_store_ctrl_$$seed.log || exit 1; \
	  grep 'checks' $(TOP_BUILD)/poppy_store_ctrl_$$seed.log; \
	  poppy sim --threads 4 $(TOP_DESCRIPTOR_FILES) --top tdq_descriptor_tb --seed $$seed \
	    > $(TOP_BUILD)/poppy_descriptor_$$seed.log 2>&1 || { tail -20 $(TOP_BUILD)/poppy_descriptor_$$seed.log; exit 1; }; \
	  grep -q '^BENCH PASS' $(TOP_BUILD)/poppy_descriptor_$$seed.log || exit 1; \
	  grep 'checks' $(TOP_BUILD)/poppy_descriptor_$$seed.log; \
	done
	poppy sim --threads 4 $(TOP_SMOKE_FILES) --top sumbing_tdq_smoke_tb --seed 1 \
	  > $(TOP_BUILD)/poppy_smoke.log 2>&1 || { tail -20 $(TOP_BUILD)/poppy_smoke.log; exit 1; }
	grep -q '^BENCH PASS' $(TOP_BUILD)/poppy_smoke.log
	grep -E 'FIGURE|checks' $(TOP_BUILD)/poppy_smoke.log

# ------------------------------------------------------------------
# Verilator, as the sign-off bench check builds it
# ------------------------------------------------------------------

$(TOP_BUILD)/verilator_store_ctrl/tdq_store_ctrl_tb: $(TOP_STORE_CTRL_FILES)
	verilator $(TOP_VERILATOR_FLAGS) --Mdir $(TOP_BUILD)/verilator_store_ctrl --top-module tdq_store_ctrl_tb \
	  -o tdq_store_ctrl_tb $(TOP_STORE_CTRL_FILES) > $(TOP_BUILD)/verilator_store_ctrl.log 2>&1

$(TOP_BUILD)/verilator_descriptor/tdq_descriptor_tb: $(TOP_DESCRIPTOR_FILES)
	verilator $(TOP_VERILATOR_FLAGS) --Mdir $(TOP_BUILD)/verilator_descriptor --top-module tdq_descriptor_tb \
	  -o tdq_descriptor_tb $(TOP_DESCRIPTOR_FILES) > $(TOP_BUILD)/verilator_descriptor.log 2>&1

$(TOP_BUILD)/verilator_smoke/sumbing_tdq_smoke_tb: $(TOP_SMOKE_FILES)
	verilator $(TOP_VERILATOR_FLAGS) --Mdir $(TOP_BUILD)/verilator_smoke --top-module sumbing_tdq_smoke_tb \
	  -o sumbing_tdq_smoke_tb $(TOP_SMOKE_FILES) > $(TOP_BUILD)/verilator_smoke.log 2>&1

unit-top-verilator: $(TOP_BUILD)/verilator_store_ctrl/tdq_store_ctrl_tb \
                    $(TOP_BUILD)/verilator_descriptor/tdq_descriptor_tb \
                    $(TOP_BUILD)/verilator_smoke/sumbing_tdq_smoke_tb
	for seed in $(TOP_SEEDS); do \
	  $(TOP_BUILD)/verilator_store_ctrl/tdq_store_ctrl_tb +verilator+seed+$$seed \
	    > $(TOP_BUILD)/verilator_store_ctrl_$$seed.log 2>&1 || exit 1; \
	  grep -q '^BENCH PASS' $(TOP_BUILD)/verilator_store_ctrl_$$seed.log || exit 1; \
	  grep 'checks' $(TOP_BUILD)/verilator_store_ctrl_$$seed.log; \
	  $(TOP_BUILD)/verilator_descriptor/tdq_descriptor_tb +verilator+seed+$$seed \
	    > $(TOP_BUILD)/verilator_descriptor_$$seed.log 2>&1 || exit 1; \
	  grep -q '^BENCH PASS' $(TOP_BUILD)/verilator_descriptor_$$seed.log || exit 1; \
	  grep 'checks' $(TOP_BUILD)/verilator_descriptor_$$seed.log; \
	done
	$(TOP_BUILD)/verilator_descriptor/tdq_descriptor_tb +wrap > $(TOP_BUILD)/verilator_descriptor_wrap.log 2>&1
	grep -q '^BENCH PASS' $(TOP_BUILD)/verilator_descriptor_wrap.log
	grep 'checks' $(TOP_BUILD)/verilator_descriptor_wrap.log
	$(TOP_BUILD)/verilator_smoke/sumbing_tdq_smoke_tb > $(TOP_BUILD)/verilator_smoke_run.log 2>&1
	grep -q '^BENCH PASS' $(TOP_BUILD)/verilator_smoke_run.log
	grep -E 'FIGURE|checks' $(TOP_BUILD)/verilator_smoke_run.log
