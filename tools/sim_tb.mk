# ------------------------------------------------------------------
# sim_tb.mk
# Top-level testbench runs in Verilator and Poppy
# ------------------------------------------------------------------

TB_BUILD  := build/tb
TB_RUNS   := workload latency combine quant stalls store_full eight_rank resets ahb wrap
TB_PERIOD := 1
TB_SEED   ?= 1

TB_MODELS := tb/models/ICGx1_ASAP7_75t_R.sv \
             tests/models/ICGx8DC_ASAP7_75t_R.sv \
             tb/models/fakeram_256x64.sv \
             tb/models/fakeram7_64x21.sv

TB_CHECKS := tests/bind/tdq_sram_clock_bind.sv

# RTL and bench in the order of the design description
TB_SOURCES := $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
                print(" ".join(d["files"] + d["bench"]["files"]))' designs/sumbing_tdq.json 2> /dev/null)
TB_FILES   := $(TB_MODELS) $(TB_SOURCES) $(TB_CHECKS)

TB_VERILATOR_FLAGS := --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4

# A run passes when its last line before the simulator's own report is
# BENCH PASS, as the sign-off bench check reads it. The macro clock
# totals, which follow that line on request, are skipped.
# $(call tb_verdict,LOG)
tb_verdict = grep -v -e '^- ' -e '^SRAM CLOCK: [0-9]' $(1) | tail -n 1 | grep -qx 'BENCH PASS'

.PHONY: tb tb-verilator tb-poppy

tb: tb-verilator

# ------------------------------------------------------------------
# Verilator, as the sign-off bench check builds it
# ------------------------------------------------------------------

$(TB_BUILD)/verilator/tdq_tb: $(TB_FILES) designs/sumbing_tdq.json
	@mkdir -p $(TB_BUILD)
	verilator $(TB_VERILATOR_FLAGS) --Mdir $(TB_BUILD)/verilator --top-module tdq_tb -o tdq_tb \
	  $(TB_FILES) > $(TB_BUILD)/verilator_build.log 2>&1 || { grep -A4 '%Error' $(TB_BUILD)/verilator_build.log; exit 1; }

tb-verilator: $(TB_BUILD)/verilator/tdq_tb
	@failed=""; \
	for run in $(TB_RUNS); do \
	  start=$$(date +%s%N); \
	  $(TB_BUILD)/verilator/tdq_tb +test=$$run +period_ns=$(TB_PERIOD) +sram_clock_summary > $(TB_BUILD)/$$run.log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if $(call tb_verdict,$(TB_BUILD)/$$run.log); then verdict=pass; else verdict=FAIL; failed="$$failed $$run"; fi; \
	  printf '%-11s %-4s %7d ms  %s\n' $$run $$verdict $$milliseconds \
	    "$$(grep -h -E '^FIGURE|^BENCH FAIL|^%Error' $(TB_BUILD)/$$run.log | head -1)"; \
	  grep -h -m1 '^SRAM CLOCK: [0-9]' $(TB_BUILD)/$$run.log | sed 's/^/            /'; \
	done; \
	test -z "$$failed" || { echo "failed:$$failed"; exit 1; }

# ------------------------------------------------------------------
# Poppy, four-state
# ------------------------------------------------------------------

tb-poppy: $(TB_FILES)
	@mkdir -p $(TB_BUILD)
	@failed=""; \
	for run in $(TB_RUNS); do \
	  poppy sim --threads 4 --timescale 1ns/1ps --top tdq_tb --seed $(TB_SEED) $(TB_FILES) \
	    +test=$$run +period_ns=$(TB_PERIOD) +sram_clock_summary > $(TB_BUILD)/poppy_$$run.log 2>&1; \
	  if grep -q '^BENCH PASS' $(TB_BUILD)/poppy_$$run.log && ! grep -q '^BENCH FAIL\|^ERROR' $(TB_BUILD)/poppy_$$run.log; \
	  then verdict=pass; else verdict=FAIL; failed="$$failed $$run"; fi; \
	  printf '%-11s %-4s %s\n' $$run $$verdict "$$(grep -h -m1 -E '^BENCH FAIL|^ERROR' $(TB_BUILD)/poppy_$$run.log)"; \
	done; \
	test -z "$$failed" || { echo "failed:$$failed"; exit 1; }
