// ------------------------------------------------------------------
// sumbing_tdq_scan_tb.sv
// Scan shift of the top netlist with its slices
// ------------------------------------------------------------------

`timescale 1ns/1ps

module sumbing_tdq_scan_tb;

  // Both scan clocks run at the shift rate and in phase. Every chain
  // holds flops of one clock, so their phase does not matter.
  logic       clk = 1'b0;
  logic [4:0] scan_in;
  logic [4:0] scan_out;
  logic       done;

  always #5 clk = !clk;

  sumbing_tdq dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .hclk             (clk),
    .hresetn          (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .ahb_hsel         (1'b0),
    .ahb_haddr        (12'd0),
    .ahb_htrans       (2'd0),
    .ahb_hwrite       (1'b0),
    .ahb_hsize        (3'd2),
    .ahb_hwdata       (32'd0),
    .ahb_hready       (1'b1),
    .ahb_hreadyout    (),
    .ahb_hresp        (),
    .ahb_hrdata       (),
    .disp_valid       (1'b0),
    .disp_ready       (),
    .disp_data        (1024'd0),
    .disp_last        (1'b0),
    .route_valid      (1'b0),
    .route_ready      (),
    .route_expert     (64'd0),
    .route_weight     (128'd0),
    .route_token      (16'd0),
    .route_first      (1'b0),
    .desc_valid       (),
    .desc_ready       (1'b0),
    .desc_token       (),
    .desc_rank        (),
    .desc_slot        (),
    .desc_base        (),
    .desc_count       (),
    .desc_tag         (),
    .desc_experts     (),
    .desc_weight      (),
    .desc_last        (),
    .egr0_req_valid   (1'b0),
    .egr0_req_ready   (),
    .egr0_req_slot    (9'd0),
    .egr0_req_count   (6'd0),
    .egr0_req_release (1'b0),
    .egr1_req_valid   (1'b0),
    .egr1_req_ready   (),
    .egr1_req_slot    (9'd0),
    .egr1_req_count   (6'd0),
    .egr1_req_release (1'b0),
    .egr0_valid       (),
    .egr0_ready       (1'b0),
    .egr0_data        (),
    .egr0_scale       (),
    .egr0_tag         (),
    .egr0_last        (),
    .egr1_valid       (),
    .egr1_ready       (1'b0),
    .egr1_data        (),
    .egr1_scale       (),
    .egr1_tag         (),
    .egr1_last        (),
    .comb_in_valid    (1'b0),
    .comb_in_ready    (),
    .comb_in_data     (512'd0),
    .comb_in_scale    (8'd0),
    .comb_in_weight   (16'd0),
    .comb_in_last     (1'b0),
    .comb_out_valid   (),
    .comb_out_ready   (1'b0),
    .comb_out_data    (),
    .comb_out_last    ()
  );

  scan_shifter #(.CHAINS(5)) u_shifter (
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
