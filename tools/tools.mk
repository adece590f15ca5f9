# ------------------------------------------------------------------
# tools.mk
# Synthesis, layout, simulation and equivalence commands
# ------------------------------------------------------------------

SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL    := poppy
EQUIV_TOOL  := eqcheck

# Versions join every stage's content key, so a new tool reruns the stage.
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>&1 | head -1; $(LAYOUT_TOOL) -version 2>&1 | head -1; $(EQUIV_TOOL) --version 2>&1 | head -1)

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# $(call run_synth,TOP,OUT_DIR,SOURCES)
run_synth = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) > $(2).log 2>&1 \
	|| { tail -30 $(2).log; exit 1; }

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

# $(call run_layout,DESIGN,WORK_DIR,SCRIPT,LOG)
run_layout = DESIGN=$(1) WORK_DIR=$(2) $(LAYOUT_TOOL) -exit -no_init -no_splash -log $(4) $(3) > /dev/null 2>&1 \
	|| { grep -v '^\[INFO' $(4) | tail -30; exit 1; }

# ------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------

# The placed netlist is proved against the RTL with scan_en held at 0 and
# the scan outputs taken off both sides. The checker refuses links and
# inputs in its own folder, so it runs in the real folder with its inputs
# one level down.
#
# $(call run_equiv,TOP,NETLIST,SOURCES,OUT_DIR,STAGES_DIR)
define run_equiv
rm -rf $(4) && mkdir -p $(4)/in
$(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(KIT_LIBS)) $(EQUIV_REF_FLAGS_$(1)) --remove-port scan_out \
	--findings $(4)/in/findings.txt -o $(4)/in/ref.v $(3) > $(4)/ref.log 2>&1 \
	|| { tail -20 $(4)/ref.log; exit 1; }
python3 tools/remove_port.py $(2) $(4)/in/net.v scan_out
cp -r $(5) $(4)/in/stages
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(KIT_LIBS),'$(abspath $(lib))'))]"; \
  echo "mode: replace"; \
  echo "golden_x: $(EQUIV_X_$(1))"; \
  echo "coarse_cells: true"; \
  echo "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(EQUIV_CLOCKS_$(1)),'$(clock)'))]"; \
  $(if $(word 2,$(EQUIV_CLOCKS_$(1))),echo "control_rule: off";) \
  echo "constants: {scan_en: 0}"; \
  $(if $(EQUIV_RESET_$(1)),echo "reset: {$(EQUIV_RESET_$(1))}"; echo "reset_cycles: 10";) \
  echo "hints: ['in/stages']"; \
  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
  echo "threads: 4"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'equiv.log'"; } > $(4)/job.yaml
cd $$(realpath $(4)) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 \
	|| { tail -5 run.log; exit 1; }
tail -1 $(4)/run.log
endef

# The slice proves with every x of the RTL held free. The top's RTL holds
# x constants, so there an x may take any value, and both resets start low
# for ten cycles.
EQUIV_WALL_S                := 1200
EQUIV_CLOCKS_tdq_slice      := clk
EQUIV_CLOCKS_sumbing_tdq    := clk hclk
EQUIV_X_tdq_slice           := free
EQUIV_X_sumbing_tdq         := dont_care
EQUIV_RESET_sumbing_tdq     := rst_n: 0, hresetn: 0
EQUIV_REF_FLAGS_sumbing_tdq := --blackbox tdq_slice
