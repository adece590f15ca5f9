# ------------------------------------------------------------------
# model_readback_test.py
# Failing inputs of the model read-back on a small block
# ------------------------------------------------------------------

"""Usage: model_readback_test.py OUT_DIR [PACKAGE]

Builds a small block of kit cells with its SPEF, SDC and grade file,
writes its slow and fast models one corner a session, and runs the
read-back on it three times: as written (must pass), with the slow model
in place of the fast one, and with one setup arc made 20 ps optimistic
(each must fail for that reason). Given a hand-off package, the two
failing cases run on its slice models instead. READBACK_TIMER names the
timer."""

import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))

NETLIST = """module tdq_slice (clk, rst_n, disp_data, egr0_push, scan_in, scan_out);
  input clk;
  input rst_n;
  input [1:0] disp_data;
  output egr0_push;
  input scan_in;
  output scan_out;
  wire clk_root, data_0, data_1, first_n, second_n, scan_n;
  BUFx4_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_root));
  BUFx2_ASAP7_75t_R data_buffer (.A(disp_data[0]), .Y(data_0));
  AND2x2_ASAP7_75t_R data_gate (.A(disp_data[1]), .B(rst_n), .Y(data_1));
  DFFHQNx1_ASAP7_75t_R first (.CLK(clk_root), .D(data_0), .QN(first_n));
  DFFHQNx1_ASAP7_75t_R second (.CLK(clk_root), .D(data_1), .QN(second_n));
  NAND2xp5_ASAP7_75t_R push_gate (.A(first_n), .B(second_n), .Y(egr0_push));
  DFFHQNx1_ASAP7_75t_R chain (.CLK(clk_root), .D(scan_in), .QN(scan_out));
endmodule
"""

# net: (driver, loads, capacitance in fF)
NETS = {
    "clk": ("*P clk I", ["clock_buffer:A I"], 4.0),
    "clk_root": ("clock_buffer:Y O", ["first:CLK I", "second:CLK I", "chain:CLK I"], 6.0),
    "disp_data[0]": ("*P disp_data[0] I", ["data_buffer:A I"], 12.0),
    "disp_data[1]": ("*P disp_data[1] I", ["data_gate:A I"], 2.0),
    "rst_n": ("*P rst_n I", ["data_gate:B I"], 2.0),
    "data_0": ("data_buffer:Y O", ["first:D I"], 1.5),
    "data_1": ("data_gate:Y O", ["second:D I"], 1.5),
    "first_n": ("first:QN O", ["push_gate:A I"], 1.0),
    "second_n": ("second:QN O", ["push_gate:B I"], 1.0),
    "egr0_push": ("push_gate:Y O", ["*P egr0_push O"], 3.0),
    "scan_in": ("*P scan_in I", ["chain:D I"], 1.0),
    "scan_out": ("chain:QN O", ["*P scan_out O"], 1.0),
}

SDC = """# Written by model_readback_test.py for a small block
create_clock -name clk -period $::env(CLK_PERIOD_PS) [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max $::env(SLICE_BUDGET_PS) [get_ports {rst_n disp_data scan_in}]
set_input_delay  {*}$outside -min 0 [get_ports {rst_n disp_data scan_in}]
set_output_delay {*}$outside -max $::env(SLICE_BUDGET_PS) [get_ports {egr0_push scan_out}]
set_output_delay {*}$outside -min 0 [get_ports {egr0_push scan_out}]
"""

GRADE = """set ::env(CLK_PERIOD_PS) 909
set ::env(SLICE_BUDGET_PS) 510
"""

# The models are written as the flow writes a level's: one corner a
# session, from the SDC without its drivers.
WRITER = """set platform $::env(FLOW_HOME)/platforms/asap7
array set corner_tag {slow SS fast FF}
set tag $corner_tag($::env(TEST_CORNER))
foreach group {SEQ_RVT_TAG_nldm_220123.lib INVBUF_RVT_TAG_nldm_220122.lib.gz SIMPLE_RVT_TAG_nldm_211120.lib.gz} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list TAG $tag] $group]
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${tag}_nldm_220122.lib.gz
read_verilog $::env(TEST_DIR)/tdq_slice.v
link_design tdq_slice
read_spef $::env(TEST_DIR)/tdq_slice.spef
source $::env(TEST_DIR)/grade_1100.tcl
proc at_mean_arrival {clock} { return [list -clock $clock] }
set source [open $::env(TEST_DIR)/tdq_slice.func.sdc]
set target [open $::env(TEST_DIR)/views.sdc w]
foreach line [split [read $source] \\n] {
  if {![string match set_driving_cell* $line] && ![string match source* $line]} { puts $target $line }
}
close $source
close $target
read_sdc $::env(TEST_DIR)/views.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name tdq_slice -cell_name tdq_slice $::env(TEST_DIR)/tdq_slice.$::env(TEST_CORNER).lib
"""


def write_spef(path):
    lines = ["*SPEF \"IEEE 1481-1998\"", "*DESIGN \"tdq_slice\"", "*DATE \"\"", "*VENDOR \"\"",
             "*PROGRAM \"model_readback_test.py\"", "*VERSION \"1\"", "*DESIGN_FLOW \"\"",
             "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]", "*T_UNIT 1 PS", "*C_UNIT 1 FF",
             "*R_UNIT 1 KOHM", "*L_UNIT 1 HENRY", ""]
    for net, (driver, loads, capacitance) in NETS.items():
        lines += [f"*D_NET {net} {capacitance}", "*CONN"]
        for pin in [driver] + loads:
            kind = "*P" if pin.startswith("*P") else "*I"
            name, direction = pin.replace("*P ", "").split()
            lines.append(f"{kind} {name} {direction}")
        lines += ["*CAP", f"1 {net} {capacitance}", "*END", ""]
    open(path, "w").write("\n".join(lines))


def readback(package, out, extra):
    command = [sys.executable, os.path.join(HERE, "model_readback.py"), package, out,
               os.path.join(package, "grade_1100.tcl"), "--levels", "tdq_slice", "--corners", "slow,fast",
               "--listed", os.path.join(HERE, "..", "pending")] + extra
    run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return run.returncode, run.stdout


def main():
    out = os.path.abspath(sys.argv[1])
    if "READBACK_TIMER" not in os.environ:
        print("MODEL READBACK TEST FAIL: READBACK_TIMER names no timer")
        return 1
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    failures = []
    if len(sys.argv) > 2:
        package = os.path.abspath(sys.argv[2])
        return failing_cases(package, out, failures)
    package = os.path.join(out, "package")
    os.makedirs(package)
    open(os.path.join(package, "tdq_slice.v"), "w").write(NETLIST)
    write_spef(os.path.join(package, "tdq_slice.spef"))
    open(os.path.join(package, "tdq_slice.func.sdc"), "w").write(SDC)
    open(os.path.join(package, "tdq_slice.shift.sdc"), "w").write(SDC.replace("$::env(CLK_PERIOD_PS)", "10000"))
    open(os.path.join(package, "grade_1100.tcl"), "w").write(GRADE)
    writer = os.path.join(out, "write_models.tcl")
    open(writer, "w").write(WRITER)
    for corner in ("slow", "fast"):
        env = dict(os.environ, TEST_DIR=package, TEST_CORNER=corner)
        log = os.path.join(out, f"write_{corner}.log")
        with open(log, "w") as output:
            status = subprocess.run(os.environ["READBACK_TIMER"].split() + [writer], env=env,
                                    stdout=output, stderr=subprocess.STDOUT).returncode
        if status != 0 or not os.path.exists(os.path.join(package, f"tdq_slice.{corner}.lib")):
            print(f"MODEL READBACK TEST FAIL: the {corner} model was not written, see {log}")
            return 1

    # as written
    status, text = readback(package, os.path.join(out, "good"), [])
    if status != 0 or "MODEL READBACK PASS" not in text:
        failures.append("the block as written did not pass:\n" + text[-1500:])
    else:
        print("  block as written: passes")
    return failing_cases(package, out, failures)


def failing_cases(package, out, failures):
    # a fast model that carries the slow clock-to-output
    status, text = readback(package, os.path.join(out, "slow_as_fast"),
                            ["--model", f"tdq_slice.fast={os.path.join(package, 'tdq_slice.slow.lib')}"])
    if status == 0 or "is not below the slow one's" not in text:
        failures.append("the slow model standing as the fast one was not caught:\n" + text[-1500:])
    else:
        print("  slow model as the fast one: fails, " + next(line for line in text.splitlines()
                                                              if "not below" in line).strip())

    # one setup arc 20 ps optimistic: the constraint at disp_data[0] lowered
    model = open(os.path.join(package, "tdq_slice.slow.lib")).read()
    pin = re.search(r'pin\("disp_data\[0\]"\)\s*\{', model)
    setup = re.compile(r'(timing_type\s*:\s*setup_rising;.*?)(?=timing\(\)|\n    \})', re.S)
    arc = setup.search(model, pin.end()) if pin else None
    if not arc:
        failures.append("no setup arc at disp_data[0] in the slow model")
    else:
        lowered = re.sub(r'values\(([^;]*)\);',
                         lambda m: "values(" + re.sub(r'-?\d+\.?\d*',
                                                      lambda v: f"{float(v.group()) - 20:.3f}", m.group(1)) + ");",
                         arc.group(1))
        bad = os.path.join(out, "optimistic.slow.lib")
        open(bad, "w").write(model[:arc.start()] + lowered + model[arc.end():])
        status, text = readback(package, os.path.join(out, "optimistic"), ["--model", f"tdq_slice.slow={bad}"])
        if status == 0 or "disp_data[0] setup model optimistic by" not in text:
            failures.append("a setup arc 20 ps optimistic was not caught:\n" + text[-1500:])
        else:
            print("  setup arc 20 ps optimistic: fails, " + next(line for line in text.splitlines()
                                                                  if "optimistic by" in line).strip())

    for failure in failures:
        print(f"MODEL READBACK TEST FAIL: {failure}")
    if failures:
        return 1
    print(f"MODEL READBACK TEST PASS: {package}: the slow model as the fast one and an optimistic arc fail")
    return 0


if __name__ == "__main__":
    sys.exit(main())
