// ------------------------------------------------------------------
// tdq_slice_scan_tb.sv
// Scan shift of the slice netlist
// ------------------------------------------------------------------

`timescale 1ns/1ps

module tdq_slice_scan_tb;

  logic       clk = 1'b0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  logic       done;

  always #5 clk = !clk;

  tdq_slice dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .slice_id       (3'd0),
    .disp_valid     (1'b0),
    .disp_beat      (1'b0),
    .disp_slot      (9'd0),
    .disp_tag       (13'd0),
    .disp_data      (128'd0),
    .exp_valid      (),
    .exp_max        (),
    .scale_valid    (1'b0),
    .scale_value    (8'd0),
    .commit         (),
    .cmd0_valid     (1'b0),
    .cmd0_slot      (9'd0),
    .cmd0_beat      (1'b0),
    .cmd1_valid     (1'b0),
    .cmd1_slot      (9'd0),
    .cmd1_beat      (1'b0),
    .cmd_store_high (1'b0),
    .egr0_push      (),
    .egr0_pop       (1'b0),
    .egr0_data      (),
    .egr0_entry     (),
    .egr1_push      (),
    .egr1_pop       (1'b0),
    .egr1_data      (),
    .egr1_entry     (),
    .hold           (),
    .comb_valid     (1'b0),
    .comb_beat      (1'b0),
    .comb_last      (1'b0),
    .comb_data      (64'd0),
    .comb_scale     (8'd0),
    .comb_weight    (16'd0),
    .comb_push      (),
    .comb_pop       (1'b0),
    .comb_out_data  ()
  );

  scan_shifter #(.CHAINS(4)) u_shifter (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done)
  );

  initial begin
    wait (done);
    $finish;
  end

endmodule
