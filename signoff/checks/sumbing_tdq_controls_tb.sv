// ------------------------------------------------------------------
// sumbing_tdq_controls_tb.sv
// Control outputs of the top after reset
// ------------------------------------------------------------------

`timescale 1ns/1ps

module sumbing_tdq_controls_tb;

  localparam int RESET_CYCLES  = 10;
  localparam int HRESET_CYCLES = 4;
  localparam int IDLE_CYCLES   = 40;
  localparam int TIMEOUT       = 4000;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // ----------------------------------------------------------------
  // Clocks and pins
  // ----------------------------------------------------------------

  logic clk     = 1'b0;
  logic hclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic hresetn = 1'b0;

  always #0.5 clk = !clk;
  always #1.25 hclk = !hclk;

  logic [4:0]    scan_out;
  logic          ahb_hsel       = 1'b0;
  logic [11:0]   ahb_haddr      = '0;
  logic [1:0]    ahb_htrans     = IDLE;
  logic          ahb_hwrite     = 1'b0;
  logic [2:0]    ahb_hsize      = 3'd2;
  logic [31:0]   ahb_hwdata     = '0;
  logic          ahb_hready;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;

  logic          disp_valid     = 1'b0;
  logic          disp_ready;
  logic [1023:0] disp_data      = '0;
  logic          disp_last      = 1'b0;

  logic          route_valid    = 1'b0;
  logic          route_ready;
  logic [63:0]   route_expert   = '0;
  logic [127:0]  route_weight   = '0;
  logic [15:0]   route_token    = '0;
  logic          route_first    = 1'b0;

  logic          desc_valid;
  logic          desc_ready     = 1'b1;
  logic [15:0]   desc_token;
  logic [4:0]    desc_rank;
  logic [15:0]   desc_slot;
  logic [8:0]    desc_base;
  logic [5:0]    desc_count;
  logic [6:0]    desc_tag;
  logic [7:0]    desc_experts;
  logic [127:0]  desc_weight;
  logic          desc_last;

  logic          egr0_req_valid   = 1'b0;
  logic          egr0_req_ready;
  logic [8:0]    egr0_req_slot    = '0;
  logic [5:0]    egr0_req_count   = '0;
  logic          egr0_req_release = 1'b0;
  logic          egr1_req_valid   = 1'b0;
  logic          egr1_req_ready;
  logic [8:0]    egr1_req_slot    = '0;
  logic [5:0]    egr1_req_count   = '0;
  logic          egr1_req_release = 1'b0;
  logic          egr0_valid;
  logic          egr0_ready       = 1'b1;
  logic [511:0]  egr0_data;
  logic [7:0]    egr0_scale;
  logic [12:0]   egr0_tag;
  logic          egr0_last;
  logic          egr1_valid;
  logic          egr1_ready       = 1'b1;
  logic [511:0]  egr1_data;
  logic [7:0]    egr1_scale;
  logic [12:0]   egr1_tag;
  logic          egr1_last;

  logic          comb_in_valid  = 1'b0;
  logic          comb_in_ready;
  logic [511:0]  comb_in_data   = '0;
  logic [7:0]    comb_in_scale  = '0;
  logic [15:0]   comb_in_weight = '0;
  logic          comb_in_last   = 1'b0;
  logic          comb_out_valid;
  logic          comb_out_ready = 1'b1;
  logic [1023:0] comb_out_data;
  logic          comb_out_last;

  // The only slave on the bus, so its own ready closes every transfer.
  assign ahb_hready = ahb_hreadyout;

  sumbing_tdq dut (
    .scan_en  (1'b0),
    .scan_in  (5'd0),
    .*
  );

  // ----------------------------------------------------------------
  // Control outputs
  // ----------------------------------------------------------------

  localparam int CONTROLS = 15;

  logic [CONTROLS-1:0] controls;
  assign controls = {disp_ready, route_ready, desc_valid, desc_last,
                     egr0_req_ready, egr1_req_ready, egr0_valid, egr0_last, egr1_valid, egr1_last,
                     comb_in_ready, comb_out_valid, comb_out_last, ahb_hreadyout, ahb_hresp};

  string names [CONTROLS] = '{"disp_ready", "route_ready", "desc_valid", "desc_last",
                              "egr0_req_ready", "egr1_req_ready", "egr0_valid", "egr0_last", "egr1_valid", "egr1_last",
                              "comb_in_ready", "comb_out_valid", "comb_out_last", "ahb_hreadyout", "ahb_hresp"};

  bit     watching = 1'b0;
  longint samples  = 0;
  longint unknown  = 0;
  int     unknown_of [CONTROLS];
  int     trace    = 0;
  longint cycle    = 0;

  // A run from a random start state is compared with the trace of an
  // earlier run, bit by bit where that run knew the value. In the
  // four-state run a register without reset shows as unknown, and a
  // second random start shows what the first one cannot.
  logic [CONTROLS-1:0] reference [longint];
  bit     compare  = 1'b0;
  longint differ   = 0;

  initial begin
    string  trace_file;
    string  reference_file;
    int     file;
    longint number;
    logic [CONTROLS-1:0] bits;
    if ($value$plusargs("trace=%s", trace_file)) begin
      trace = $fopen(trace_file, "w");
      if (trace == 0)
        $fatal(1, "CONTROLS FAIL: cannot write %s", trace_file);
    end
    if ($value$plusargs("reference=%s", reference_file)) begin
      file = $fopen(reference_file, "r");
      if (file == 0)
        $fatal(1, "CONTROLS FAIL: cannot read %s", reference_file);
      while ($fscanf(file, "%d %b", number, bits) == 2)
        reference[number] = bits;
      $fclose(file);
      if (reference.num() == 0)
        $fatal(1, "CONTROLS FAIL: %s holds no samples", reference_file);
      compare = 1'b1;
    end
  end

  function automatic bit agrees_with_reference(longint number);
    if (!reference.exists(number))
      return 1'b0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (!$isunknown(reference[number][i]) && controls[i] !== reference[number][i])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Sampled on the core clock's falling edge, which also samples the
  // AHB-Lite outputs at fixed points of the fabric clock.
  always @(negedge clk) begin
    if (watching) begin
      cycle++;
      samples++;
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(controls[CONTROLS-1-i])) begin
          unknown++;
          if (unknown_of[i] == 0)
            $display("CONTROLS %s unknown at cycle %0d after reset", names[i], cycle);
          unknown_of[i]++;
        end
      end
      if (trace != 0)
        $fdisplay(trace, "%0d %b", cycle, controls);
      if (compare && !agrees_with_reference(cycle)) begin
        if (differ == 0)
          $display("CONTROLS differ from the reference run at cycle %0d: %b, not %b", cycle, controls,
                   reference.exists(cycle) ? reference[cycle] : 'x);
        differ++;
      end
    end
  end

  // transfers seen, to show that the sequence ran
  int dispatched = 0;
  int routed     = 0;
  int described  = 0;
  int returned   = 0;
  int combined   = 0;
  int emitted    = 0;

  always @(posedge clk) begin
    if (watching) begin
      dispatched += int'(disp_valid === 1'b1 && disp_ready === 1'b1);
      routed     += int'(route_valid === 1'b1 && route_ready === 1'b1);
      described  += int'(desc_valid === 1'b1 && desc_ready === 1'b1);
      returned   += int'(egr0_valid === 1'b1 && egr0_ready === 1'b1);
      combined   += int'(comb_in_valid === 1'b1 && comb_in_ready === 1'b1);
      emitted    += int'(comb_out_valid === 1'b1 && comb_out_ready === 1'b1);
    end
  end

  // ----------------------------------------------------------------
  // Drivers
  // ----------------------------------------------------------------

  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  task automatic ahb_transfer(logic write, logic [11:0] address, logic [2:0] size, logic [31:0] data);
    @(posedge hclk);
    #0.1;
    ahb_hsel   = 1'b1;
    ahb_htrans = NONSEQ;
    ahb_hwrite = write;
    ahb_haddr  = address;
    ahb_hsize  = size;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    #0.1;
    ahb_hsel   = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwdata = write ? data : '0;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    #0.1;
    ahb_hwdata = '0;
  endtask

  task automatic dispatch_beat(logic [1023:0] data, logic last);
    disp_valid = 1'b1;
    disp_data  = data;
    disp_last  = last;
    do @(negedge clk); while (disp_ready !== 1'b1);
    @(posedge clk);
    #0.1;
    disp_valid = 1'b0;
    disp_last  = 1'b0;
    disp_data  = '0;
  endtask

  task automatic route_token_beat();
    route_expert = {8'd51, 8'd50, 8'd49, 8'd48, 8'd3, 8'd2, 8'd1, 8'd0};
    for (int j = 0; j < 8; j++)
      route_weight[16*j +: 16] = 16'h3F80 + 16'(j);
    route_token = 16'h0101;
    route_first = 1'b1;
    route_valid = 1'b1;
    do @(negedge clk); while (route_ready !== 1'b1);
    @(posedge clk);
    #0.1;
    route_valid = 1'b0;
    route_first = 1'b0;
  endtask

  task automatic egress_request(logic [8:0] slot);
    egr0_req_slot    = slot;
    egr0_req_count   = 6'd0;
    egr0_req_release = 1'b1;
    egr0_req_valid   = 1'b1;
    do @(negedge clk); while (egr0_req_ready !== 1'b1);
    @(posedge clk);
    #0.1;
    egr0_req_valid   = 1'b0;
    egr0_req_release = 1'b0;
  endtask

  task automatic combine_beat(logic [511:0] data, logic last);
    comb_in_data   = data;
    comb_in_scale  = 8'd127;
    comb_in_weight = 16'h3F80;
    comb_in_last   = last;
    comb_in_valid  = 1'b1;
    do @(negedge clk); while (comb_in_ready !== 1'b1);
    @(posedge clk);
    #0.1;
    comb_in_valid = 1'b0;
    comb_in_last  = 1'b0;
  endtask

  function automatic logic [1023:0] bf16_beat(int seed);
    logic [1023:0] beat;
    for (int k = 0; k < 64; k++)
      beat[16*k +: 16] = {1'(k % 2), 8'(120 + (k + seed) % 8), 7'((k * 13 + seed) % 128)};
    return beat;
  endfunction

  function automatic logic [511:0] e4m3_beat(int seed);
    logic [511:0] beat;
    for (int k = 0; k < 64; k++)
      beat[8*k +: 8] = {1'(k % 2), 4'(1 + (k + seed) % 14), 3'(k % 8)};
    return beat;
  endfunction

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  initial begin
    repeat (HRESET_CYCLES) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
  end

  initial begin
    logic [8:0] base;
    wait_clk(RESET_CYCLES);
    rst_n = 1'b1;
    wait (hresetn);
    watching = 1'b1;
    wait_clk(IDLE_CYCLES);

    fork
      begin
        ahb_transfer(1'b0, 12'h000, 3'd2, '0);
        ahb_transfer(1'b0, 12'h008, 3'd2, '0);
        ahb_transfer(1'b1, 12'h004, 3'd2, 32'h0);
        ahb_transfer(1'b0, 12'h0F0, 3'd2, '0);
        ahb_transfer(1'b0, 12'h00C, 3'd0, '0);
      end
      begin
        dispatch_beat(bf16_beat(0), 1'b0);
        dispatch_beat(bf16_beat(1), 1'b1);
        route_token_beat();
        do @(negedge clk); while (!(desc_valid === 1'b1 && desc_last === 1'b1));
        base = desc_base;
        wait_clk(4);
        egress_request(base);
      end
      begin
        combine_beat(e4m3_beat(0), 1'b0);
        combine_beat(e4m3_beat(1), 1'b1);
      end
    join

    wait_clk(IDLE_CYCLES);
    watching = 1'b0;
    if (trace != 0)
      $fclose(trace);
    $display("CONTROLS transfers: dispatch %0d, routing %0d, descriptors %0d, egress %0d, combine in %0d, out %0d",
             dispatched, routed, described, returned, combined, emitted);
    if (compare && reference.num() != samples)
      differ += reference.num() > samples ? reference.num() - samples : 0;
    if (!compare)
      $display("CONTROLS %0d outputs, %0d samples after reset, %0d unknown", CONTROLS, samples, unknown);
    else
      $display("CONTROLS %0d outputs, %0d samples after reset from a random start, %0d unlike the reference run",
               CONTROLS, samples, differ);
    if (unknown > 0)
      $error("CONTROLS FAIL: %0d unknown samples", unknown);
    else if (differ > 0)
      $error("CONTROLS FAIL: %0d samples depend on the start state", differ);
    else if (compare)
      $display("CONTROLS PASS: every known control output matches the reference run");
    else
      $display("CONTROLS PASS: no control output unknown after reset");
    $finish;
  end

  initial begin
    wait_clk(TIMEOUT);
    $error("CONTROLS FAIL: the sequence did not end within %0d cycles", TIMEOUT);
    $finish;
  end

endmodule
