// ------------------------------------------------------------------
// tdq_dispatch_agent.sv
// Dispatch stream driver and slot bookkeeping
// ------------------------------------------------------------------

module tdq_dispatch_agent (
  input  logic          clk,
  input  logic          disp_ready,
  output logic          disp_valid,
  output logic [1023:0] disp_data,
  output logic          disp_last
);

  import tdq_tb_pkg::*;
  import tdq_tb_formats::*;

  token_spec_t   spec;
  bit            active         = 0;
  bit            block_loaded   = 0;
  bit            accepted       = 0;
  int            block          = 0;
  bit            beat           = 0;
  logic [2047:0] elements;
  int            token_index    = 0;
  int            current_slot   = 0;
  int            local_epoch    = 0;

  initial begin
    disp_valid = 1'b0;
    disp_data  = '0;
    disp_last  = 1'b0;
  end

  // ----------------------------------------------------------------
  // Accepted beats
  // ----------------------------------------------------------------

  function automatic void take_first_beat();
    token_t token;

    if (pending_at(cycle) >= tdq_pkg::PENDING_TOKENS)
      fail($sformatf("token %0d taken with %0d tokens already waiting for descriptors",
                     token_count, pending_at(cycle)));
    if (stored_at(cycle) >= tdq_pkg::MAX_STORED_TOKENS)
      fail($sformatf("token %0d taken with %0d tokens already stored", token_count, stored_at(cycle)));

    token.index             = token_count;
    token.tag               = 7'(token_count);
    token.blocks            = spec.blocks;
    token.base              = 9'(ring_head);
    token.spec              = spec;
    token.last_edge         = -1;
    token.descriptors_seen  = 0;
    token.descriptors_planned = 0;
    token.requests_planned  = 0;
    token.requests_total    = -1;
    token.requests_accepted = 0;
    tokens[token_count]     = token;
    first_edge_log[token_count] = cycle;

    token_index = token_count;
    token_count++;
    count_tokens++;
    total_tokens++;
    stored_tokens++;
    pending_tokens++;
  endfunction

  function automatic void take_beat();
    logic [7:0] scale;

    if (beat == 1'b0) begin
      if (block == 0)
        take_first_beat();

      // slot allocation
      current_slot = ring_head;
      if (slot_owner[current_slot] != -1 || slot_free_edge[current_slot] >= cycle)
        fail($sformatf("slot %0d given to token %0d before token %0d released it",
                       current_slot, token_index, slot_owner[current_slot]));
      slot_owner[current_slot] = token_index;
      slot_tag[current_slot]   = {tokens[token_index].tag, 6'(block)};
      ring_head                = (ring_head + 1) % 512;
      count_slots++;
      beat = 1'b1;
    end else begin
      scale                    = block_scale(elements);
      slot_scale[current_slot] = scale;
      slot_data[current_slot]  = quantize_block(elements, scale);
      count_blocks++;
      block++;
      beat         = 1'b0;
      block_loaded = 0;
      if (block == spec.blocks) begin
        tokens[token_index].last_edge = cycle;
        active = 0;
      end
    end
  endfunction

  always @(posedge clk) begin
    if (judging && local_epoch == core_epoch && disp_valid === 1'b1 && disp_ready === 1'b1) begin
      take_beat();
      accepted = 1;
    end
    dispatch_active = active;
  end

  // ----------------------------------------------------------------
  // Driver
  // ----------------------------------------------------------------

  always @(negedge clk) begin
    if (local_epoch != core_epoch) begin
      local_epoch  = core_epoch;
      active       = 0;
      block_loaded = 0;
      disp_valid   = 1'b0;
    end

    if (accepted || !disp_valid) begin
      accepted   = 0;
      disp_valid = 1'b0;
      disp_last  = 1'b0;

      // next token
      if (!active && dispatch_plan.size() > 0) begin
        spec   = dispatch_plan.pop_front();
        active = 1;
        block  = 0;
        beat   = 1'b0;
      end

      // next block
      if (active && !block_loaded) begin
        elements     = random_block(spec.data_mode);
        block_loaded = 1;
      end

      if (active && !(disp_stop_block >= 0 && block >= disp_stop_block) && !chance(disp_gap_pct)) begin
        disp_valid = 1'b1;
        disp_data  = beat ? elements[2047:1024] : elements[1023:0];
        if (beat)
          disp_last = spec.mark_last && block == spec.blocks - 1;
        else
          disp_last = spec.noise_last && chance(50);
      end
    end
    dispatch_active = active;
  end

endmodule
