// ------------------------------------------------------------------
// tdq_ahb_regs_tb.sv
// Unit testbench of the AHB-Lite registers and crossings
// ------------------------------------------------------------------

`timescale 1ns/1ps

module tdq_ahb_regs_tb;

  localparam real CLK_PERIOD     = 1.0;
  localparam real HCLK_PERIOD    = 2.5;
  localparam int  HRESET_MIN     = 2;
  localparam int  CORE_RESET_MIN = 6;
  localparam real FRESH_NS       = 40.0;
  localparam real RECOVER_NS     = 200.0;
  localparam real CTRL_SETTLE_NS = 80.0;
  localparam int  CTRL_WAIT_MAX  = 16;
  localparam int  HISTORY        = 8192;
  localparam int  SNAPSHOT_BITS  = 178;
  localparam real TIMEOUT_NS     = 2.0e6;

  localparam logic [31:0] ID_VALUE = 32'h5444_5101;

  // ------------------------------------------------------------------
  // Clocks and pins
  // ------------------------------------------------------------------

  logic        hclk = 1'b0;
  logic        clk = 1'b0;
  logic        hresetn = 1'b0;
  logic        core_reset_n = 1'b0;

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic        ctrl_dispatch_hold;
  logic        store_high = 1'b0;
  logic        store_empty = 1'b1;
  logic        dispatch_idle = 1'b1;
  logic [4:0]  pending_tokens = '0;
  logic [9:0]  stored_slots = '0;
  logic [4:0]  events = '0;

  logic        data_to_dut = 1'b0;
  logic        dummy_ready = 1'b1;

  real         hclk_phase;

  initial begin
    hclk_phase = real'($urandom_range(0, 2499)) / 1000.0;
    #(hclk_phase);
    forever #(HCLK_PERIOD / 2) hclk = !hclk;
  end

  always #(CLK_PERIOD / 2) clk = !clk;

  // a single other slave shares HREADY
  assign ahb_hready = data_to_dut ? ahb_hreadyout : dummy_ready;

  tdq_ahb_regs dut (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .scan_en            (1'b0),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .clk                (clk),
    .core_reset_n       (core_reset_n),
    .ctrl_dispatch_hold (ctrl_dispatch_hold),
    .store_high         (store_high),
    .store_empty        (store_empty),
    .dispatch_idle      (dispatch_idle),
    .pending_tokens     (pending_tokens),
    .stored_slots       (stored_slots),
    .token_taken        (events[0]),
    .block_taken        (events[1]),
    .descriptor_sent    (events[2]),
    .token_released     (events[3]),
    .block_combined     (events[4])
  );

  // ------------------------------------------------------------------
  // Bookkeeping
  // ------------------------------------------------------------------

  int  checks = 0;
  int  errors = 0;
  int  transfers_done = 0;
  int  error_responses = 0;
  int  ctrl_writes = 0;
  int  stretched_writes = 0;
  int  longest_stretch = 0;
  int  snapshot_reads = 0;
  int  first_cycle_accesses = 0;
  int  captures_checked = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  // ------------------------------------------------------------------
  // Clock-side model: counters, status and snapshot history
  // ------------------------------------------------------------------

  logic [31:0]              model_count [5];
  logic [SNAPSHOT_BITS-1:0] history_value [HISTORY];
  real                      history_time [HISTORY];
  int                       history_next = 0;
  int                       event_percent = 30;
  int                       core_reset_request = 0;
  real                      core_reset_last = 0.0;
  real                      hreset_last = 0.0;
  real                      disturb_start = 0.0;
  real                      disturb_last = 0.0;

  function automatic logic [17:0] status_now();
    return {stored_slots, pending_tokens, dispatch_idle, store_empty, store_high};
  endfunction

  // the snapshot a clk edge would capture: counters before the edge
  always @(posedge clk) begin
    history_value[history_next % HISTORY] = {model_count[4], model_count[3], model_count[2],
                                             model_count[1], model_count[0], status_now()};
    history_time[history_next % HISTORY]  = $realtime;
    history_next++;
    for (int i = 0; i < 5; i++) begin
      if (!core_reset_n)
        model_count[i] = '0;
      else if (events[i])
        model_count[i] = model_count[i] + 1;
    end
  end

  // events, status and core reset, driven between clk edges
  initial begin : clk_side_driver
    int status_hold;
    status_hold = 0;
    forever begin
      @(negedge clk);
      for (int i = 0; i < 5; i++)
        events[i] = ($urandom_range(0, 99) < event_percent);
      if (status_hold == 0) begin
        status_hold    = $urandom_range(1, 60);
        store_high     = 1'($urandom);
        store_empty    = 1'($urandom);
        dispatch_idle  = 1'($urandom);
        pending_tokens = 5'($urandom);
        stored_slots   = 10'($urandom);
      end else begin
        status_hold--;
      end
      if (core_reset_request > 0) begin
        core_reset_n = 1'b0;
        core_reset_request--;
      end else begin
        core_reset_n = 1'b1;
      end
      if (!core_reset_n) begin
        core_reset_last = $realtime;
        note_disturbance();
      end
    end
  end

  function automatic void note_disturbance();
    if ($realtime - disturb_last > RECOVER_NS)
      disturb_start = $realtime;
    disturb_last = $realtime;
  endfunction

  function automatic logic [31:0] register_of(logic [SNAPSHOT_BITS-1:0] snapshot, int index);
    logic [17:0] status;
    status = snapshot[17:0];
    if (index == 2)
      return {6'd0, status[17:8], 7'd0, status[7:3], 1'b0, status[2:0]};
    return snapshot[18 + 32*(index-3) +: 32];
  endfunction

  // A read taken at time sample_time returns a snapshot from the window
  // before it, or the cleared copy shortly after hresetn.
  task automatic check_snapshot_read(int index, logic [31:0] value, real sample_time);
    real window;
    bit  found;
    snapshot_reads++;
    checks++;
    window = FRESH_NS;
    if (sample_time - disturb_last < RECOVER_NS)
      window = sample_time - disturb_start + RECOVER_NS;
    found = (value == 32'd0) && (sample_time - hreset_last < RECOVER_NS);
    for (int k = 1; k <= HISTORY && k <= history_next && !found; k++) begin
      int slot;
      slot = (history_next - k) % HISTORY;
      if (history_time[slot] > sample_time)
        continue;
      if (history_time[slot] < sample_time - window)
        break;
      if (register_of(history_value[slot], index) == value)
        found = 1'b1;
    end
    if (!found)
      fail($sformatf("register %0d read %08x, not a snapshot of the last %0.1f ns", index, value, window));
  endtask

  // ------------------------------------------------------------------
  // AHB-Lite master
  // ------------------------------------------------------------------

  typedef struct {
    bit          valid;
    bit          select;
    bit          write;
    logic [1:0]  trans;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] wdata;
    bit          expect_error;
    int          index;
    logic [31:0] expect_rdata;
    bit          check_rdata;
    real         sample_time;
    int          waits;
    int          dummy_waits;
    bit          first_after_reset;
  } transfer_t;

  transfer_t request_queue [$];
  transfer_t address_slot;
  transfer_t data_slot;
  logic      ctrl_model = 1'b0;
  real       ctrl_event_last = 0.0;
  int        hreset_request = 0;
  bit        first_cycle_pending = 1'b0;

  function automatic transfer_t make_transfer(bit write, logic [11:0] address, logic [2:0] size,
                                              logic [31:0] wdata);
    transfer_t t;
    t.valid             = 1'b1;
    t.select            = 1'b1;
    t.write             = write;
    t.trans             = 2'b10;
    t.address           = address;
    t.size              = size;
    t.wdata             = wdata;
    t.expect_error      = (address[11:5] != 0) || (address[1:0] != 0) || (size != 3'b010);
    t.index             = int'(address[4:2]);
    t.expect_rdata      = '0;
    t.check_rdata       = 1'b0;
    t.sample_time       = 0.0;
    t.waits             = 0;
    t.dummy_waits       = 0;
    t.first_after_reset = 1'b0;
    return t;
  endfunction

  task automatic queue_write(logic [11:0] address, logic [31:0] wdata, logic [2:0] size = 3'b010);
    request_queue.push_back(make_transfer(1'b1, address, size, wdata));
  endtask

  task automatic queue_read(logic [11:0] address, logic [2:0] size = 3'b010);
    request_queue.push_back(make_transfer(1'b0, address, size, 32'($urandom)));
  endtask

  task automatic queue_idle(logic [1:0] trans);
    transfer_t t;
    t       = make_transfer(1'b0, 12'($urandom), 3'b010, '0);
    t.trans = trans;
    request_queue.push_back(t);
  endtask

  task automatic queue_other_slave();
    transfer_t t;
    t             = make_transfer(1'($urandom), 12'($urandom), 3'b010, 32'($urandom));
    t.select      = 1'b0;
    t.dummy_waits = $urandom_range(0, 3);
    request_queue.push_back(t);
  endtask

  task automatic drive_address(transfer_t t);
    ahb_hsel   = t.select;
    ahb_htrans = t.trans;
    ahb_haddr  = t.address;
    ahb_hwrite = t.write;
    ahb_hsize  = t.size;
  endtask

  // Decide what a transfer expects once its address phase is taken.
  task automatic take_address(ref transfer_t t);
    t.sample_time = $realtime + HCLK_PERIOD / 2;
    if (t.select && t.trans[1] && !t.expect_error && !t.write) begin
      if (t.index == 0) begin
        t.expect_rdata = ID_VALUE;
        t.check_rdata  = 1'b1;
      end else if (t.index == 1) begin
        t.expect_rdata = {31'd0, ctrl_model};
        t.check_rdata  = 1'b1;
      end
    end
  endtask

  task automatic finish_transfer(transfer_t t);
    transfers_done++;
    if (!t.select)
      return;
    checks++;
    if (t.expect_error) begin
      error_responses++;
      if (!ahb_hresp || t.waits != 1)
        fail($sformatf("%s %03x size %0d: hresp %b after %0d waits, expected ERROR after 1",
                       t.write ? "write" : "read", t.address, t.size, ahb_hresp, t.waits));
      return;
    end
    if (ahb_hresp)
      fail($sformatf("%s %03x: ERROR response", t.write ? "write" : "read", t.address));
    if (t.write) begin
      if (t.index == 1) begin
        ctrl_writes++;
        ctrl_model      = t.wdata[0];
        ctrl_event_last = $realtime;
        if (t.waits > 0)
          stretched_writes++;
        if (t.waits > longest_stretch)
          longest_stretch = t.waits;
      end
      return;
    end
    if (t.check_rdata) begin
      if (ahb_hrdata !== t.expect_rdata)
        fail($sformatf("read %03x returned %08x, expected %08x", t.address, ahb_hrdata, t.expect_rdata));
    end else begin
      check_snapshot_read(t.index, ahb_hrdata, t.sample_time);
    end
  endtask

  // Cycle process on the falling edge: the data phase of this cycle is
  // judged, and the address phase for the next edge is driven.
  initial begin : ahb_master
    transfer_t idle;
    idle       = make_transfer(1'b0, '0, 3'b010, '0);
    idle.valid = 1'b0;
    idle.trans = 2'b00;
    address_slot = idle;
    data_slot    = idle;
    forever begin
      bit ready;
      @(negedge hclk);

      // hresetn, released between edges as the fabric does
      if (hreset_request > 0) begin
        hresetn = 1'b0;
        hreset_request--;
        hreset_last = $realtime;
        note_disturbance();
        ctrl_model      = 1'b0;
        ctrl_event_last = $realtime;
        data_slot       = idle;
        address_slot    = idle;
        data_to_dut     = 1'b0;
        dummy_ready     = 1'b1;
        drive_address(idle);
        continue;
      end
      if (!hresetn) begin
        hresetn         = 1'b1;
        hreset_last     = $realtime;
        ctrl_event_last = $realtime;
        first_cycle_pending = 1'b1;
      end

      // the address phase taken at the last edge is now in its data phase
      if (address_slot.valid) begin
        data_slot    = address_slot;
        address_slot = idle;
        ahb_hwdata   = data_slot.wdata;
        data_to_dut  = data_slot.select && data_slot.trans[1];
        dummy_ready  = data_slot.select || data_slot.dummy_waits == 0;
      end
      #0.05;
      ready = ahb_hready;

      // data phase
      if (data_slot.valid && data_slot.trans[1]) begin
        if (!ready) begin
          data_slot.waits++;
          if (!data_slot.select) begin
            data_slot.dummy_waits--;
            dummy_ready = (data_slot.dummy_waits == 0);
          end else begin
            checks++;
            if (data_slot.expect_error) begin
              if (!ahb_hresp || data_slot.waits > 1)
                fail($sformatf("address %03x: ERROR response not two cycles", data_slot.address));
            end else if (!(data_slot.write && data_slot.index == 1)) begin
              fail($sformatf("address %03x: wait state on a transfer that never waits", data_slot.address));
            end else if (data_slot.waits > CTRL_WAIT_MAX && $realtime - disturb_last > RECOVER_NS) begin
              fail($sformatf("CTRL write stretched over %0d cycles", CTRL_WAIT_MAX));
            end
          end
        end else begin
          finish_transfer(data_slot);
          data_slot   = idle;
          data_to_dut = 1'b0;
          dummy_ready = 1'b1;
        end
      end else begin
        data_slot = idle;
        checks++;
        if (!ready || ahb_hresp)
          fail("HREADYOUT low or HRESP high with no transfer in its data phase");
      end

      // next address phase, taken at the coming edge if HREADY is high
      if (ready) begin
        transfer_t next;
        if (request_queue.size() > 0) begin
          next = request_queue.pop_front();
          if (first_cycle_pending && next.select && next.trans[1]) begin
            next.first_after_reset = 1'b1;
            first_cycle_accesses++;
          end
        end else begin
          next = idle;
        end
        first_cycle_pending = 1'b0;
        take_address(next);
        drive_address(next);
        if (next.trans[1])
          address_slot = next;
        else
          address_slot = idle;
      end
    end
  end

  // ------------------------------------------------------------------
  // CTRL at the clk side
  // ------------------------------------------------------------------

  logic core_reset_taken = 1'b1;

  always @(posedge clk)
    core_reset_taken = !core_reset_n;

  always @(negedge clk) begin
    if (core_reset_taken) begin
      checks++;
      if (ctrl_dispatch_hold !== 1'b0)
        fail("ctrl_dispatch_hold not cleared by the core reset");
    end
    if ($realtime > 100.0 && $realtime - ctrl_event_last > CTRL_SETTLE_NS &&
        $realtime - disturb_last > CTRL_SETTLE_NS) begin
      checks++;
      if (ctrl_dispatch_hold !== ctrl_model)
        fail($sformatf("ctrl_dispatch_hold %b, CTRL %b", ctrl_dispatch_hold, ctrl_model));
    end
  end

  // ------------------------------------------------------------------
  // Crossing hazard monitors
  // ------------------------------------------------------------------

  // A capture needs the held word stable for one destination period
  // before the edge, and the word may not move just after a capture.
  real ctrl_hold_moved = -100.0;
  real ctrl_captured = -100.0;
  real snapshot_hold_moved = -100.0;
  real snapshot_captured = -100.0;

  always @(dut.u_ctrl_crossing.src_hold) begin
    ctrl_hold_moved = $realtime;
    checks++;
    if (ctrl_captured > $realtime - 0.5)
      fail("CTRL held word moved at a capture");
  end

  always @(negedge clk) begin
    if (dut.u_ctrl_crossing.dst_capture === 1'b1) begin
      ctrl_captured = $realtime + CLK_PERIOD / 2;
      captures_checked++;
      checks++;
      if (ctrl_captured - ctrl_hold_moved < CLK_PERIOD)
        fail("CTRL captured within a clk period of a change");
    end
  end

  always @(dut.u_snapshot_crossing.src_hold) begin
    snapshot_hold_moved = $realtime;
    checks++;
    if (snapshot_captured > $realtime - 0.5)
      fail("snapshot held word moved at a capture");
  end

  always @(negedge hclk) begin
    if (dut.u_snapshot_crossing.dst_capture === 1'b1) begin
      snapshot_captured = $realtime + HCLK_PERIOD / 2;
      captures_checked++;
      checks++;
      if (snapshot_captured - snapshot_hold_moved < HCLK_PERIOD)
        fail("snapshot captured within an hclk period of a change");
    end
  end

  // ------------------------------------------------------------------
  // Standalone crossing at random clock ratios
  // ------------------------------------------------------------------

  localparam logic [15:0] LINK_RESET_VALUE = 16'hA5C3;

  logic        src_clock = 1'b0;
  logic        dst_clock = 1'b0;
  logic        src_reset_n = 1'b0;
  logic        dst_reset_n = 1'b0;
  logic        link_valid = 1'b0;
  logic [15:0] link_data = LINK_RESET_VALUE;
  logic        link_ready;
  logic        link_resend_wait;
  logic [15:0] link_out;
  real         src_period;
  real         dst_period;
  logic [15:0] link_current = LINK_RESET_VALUE;
  logic [15:0] link_sent [$];
  int          link_matched = 0;
  real         link_event_last = 0.0;
  real         link_reset_last = 0.0;
  real         link_hold_moved = -100.0;
  real         link_captured = -100.0;
  int          link_sends = 0;
  int          link_resets = 0;
  int          link_changes = 0;
  bit          link_running = 1'b1;

  tdq_cdc_handshake #(
    .WIDTH       (16),
    .RESET_VALUE (LINK_RESET_VALUE),
    .SRC_SETTLE  (15),
    .DST_SETTLE  (15)
  ) u_link (
    .scan_en         (1'b0),
    .src_clk         (src_clock),
    .src_rst_n       (src_reset_n),
    .src_valid       (link_valid),
    .src_data        (link_data),
    .src_ready       (link_ready),
    .src_resend_wait (link_resend_wait),
    .dst_clk         (dst_clock),
    .dst_rst_n       (dst_reset_n),
    .dst_data        (link_out)
  );

  // periods within a ratio of 2.5, so that a settle time of 15 holds
  initial begin
    src_period = real'($urandom_range(1000, 2500)) / 1000.0;
    dst_period = real'($urandom_range(1000, 2500)) / 1000.0;
    #(real'($urandom_range(0, 999)) / 1000.0);
    forever #(src_period / 2) src_clock = !src_clock;
  end

  initial begin
    #(real'($urandom_range(0, 999)) / 1000.0 + 0.0001);
    forever #(dst_period / 2) dst_clock = !dst_clock;
  end

  function automatic real longer(real a, real b);
    return (a > b) ? a : b;
  endfunction

  // source: sends, absorbed updates and its own resets
  initial begin : link_source
    int reset_left;
    reset_left = 3;
    link_sent.push_back(LINK_RESET_VALUE);
    forever begin
      @(negedge src_clock);
      link_valid = 1'b0;
      if (reset_left > 0) begin
        src_reset_n = 1'b0;
        reset_left--;
        link_current = LINK_RESET_VALUE;
        link_data    = LINK_RESET_VALUE;
        link_reset_last = $realtime;
        link_event_last = $realtime;
        continue;
      end
      src_reset_n = 1'b1;
      if (link_running && $urandom_range(0, 399) == 0) begin
        reset_left = 1 + int'(longer(1.5 * dst_period, src_period) / src_period) + $urandom_range(0, 3);
        link_resets++;
        link_sent.push_back(LINK_RESET_VALUE);
        continue;
      end
      if (link_running && $urandom_range(0, 3) == 0) begin
        logic [15:0] value;
        value = 16'($urandom);
        if (link_ready) begin
          link_valid = 1'b1;
          link_data  = value;
          link_current = value;
          link_sent.push_back(value);
          link_sends++;
          link_event_last = $realtime;
        end else if (link_resend_wait) begin
          link_data    = value;
          link_current = value;
          link_sent.push_back(value);
          link_event_last = $realtime;
        end
      end
      if (!link_valid)
        link_data = link_current;
    end
  end

  // destination: its own resets and the order of what arrives
  initial begin : link_destination
    int          reset_left;
    logic [15:0] seen;
    reset_left = 3;
    seen       = 'x;
    forever begin
      @(negedge dst_clock);
      if (reset_left > 0) begin
        dst_reset_n = 1'b0;
        reset_left--;
        link_reset_last = $realtime;
        link_event_last = $realtime;
      end else begin
        dst_reset_n = 1'b1;
        if (link_running && $urandom_range(0, 399) == 0) begin
          reset_left = 1 + int'(longer(1.5 * src_period, dst_period) / dst_period) + $urandom_range(0, 3);
          link_resets++;
        end
      end
      if (link_out !== seen) begin
        bit found;
        link_changes++;
        checks++;
        found = 1'b0;
        for (int k = link_matched; k < link_sent.size() && !found; k++) begin
          if (link_sent[k] === link_out) begin
            found        = 1'b1;
            link_matched = k;
          end
        end
        if (!found && !(link_out === LINK_RESET_VALUE && $realtime - link_reset_last < 200.0))
          fail($sformatf("crossing delivered %04x out of order", link_out));
        seen = link_out;
      end
      if ($realtime - link_event_last > 60.0 * longer(src_period, dst_period) && dst_reset_n) begin
        checks++;
        if (link_out !== link_current)
          fail($sformatf("crossing holds %04x, source %04x", link_out, link_current));
      end
    end
  end

  always @(u_link.src_hold) begin
    link_hold_moved = $realtime;
    checks++;
    if (link_captured > $realtime - 0.5)
      fail("standalone held word moved at a capture");
  end

  always @(negedge dst_clock) begin
    if (u_link.dst_capture === 1'b1) begin
      link_captured = $realtime + dst_period / 2;
      captures_checked++;
      checks++;
      if (link_captured - link_hold_moved < dst_period)
        fail("standalone crossing captured within a period of a change");
    end
  end

  // ------------------------------------------------------------------
  // Test steps
  // ------------------------------------------------------------------

  task automatic wait_hclk(int cycles);
    repeat (cycles) @(negedge hclk);
  endtask

  task automatic wait_idle();
    while (request_queue.size() > 0 || address_slot.valid || data_slot.valid)
      @(negedge hclk);
    wait_hclk(2);
  endtask

  task automatic register_map();
    for (int i = 0; i < 8; i++)
      queue_read(12'(4 * i));
    queue_write(12'h004, 32'h0000_0001);
    queue_read(12'h004);
    queue_write(12'h004, 32'hFFFF_FFFE);
    queue_read(12'h004);
    for (int i = 0; i < 8; i++)
      if (i != 1)
        queue_write(12'(4 * i), 32'($urandom));
    for (int i = 0; i < 8; i++)
      queue_read(12'(4 * i));
    wait_idle();
  endtask

  task automatic error_responses_step();
    logic [11:0] bad [6];
    bad = '{12'h020, 12'h024, 12'h100, 12'hFFC, 12'h001, 12'h006};
    for (int i = 0; i < 6; i++) begin
      queue_read(bad[i]);
      queue_write(bad[i], 32'($urandom));
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      queue_read(12'h004, 3'(size));
      queue_write(12'h004, 32'h1, 3'(size));
      queue_read(12'h004);
    end
    queue_write(12'h020, 32'h1);
    queue_read(12'h000);
    queue_read(12'h040);
    queue_write(12'h004, 32'h1);
    wait_idle();
    queue_write(12'h004, 32'h0);
    wait_idle();
  endtask

  task automatic ctrl_back_to_back();
    int stretched_before;
    stretched_before = stretched_writes;
    wait_hclk(40);
    for (int i = 0; i < 6; i++) begin
      queue_write(12'h004, 32'(i % 2 == 0));
      queue_read(12'h004);
    end
    for (int i = 0; i < 6; i++)
      queue_write(12'h004, 32'(i % 2 == 1));
    wait_idle();
    checks++;
    if (stretched_writes - stretched_before < 5)
      fail($sformatf("back-to-back CTRL writes stretched %0d times", stretched_writes - stretched_before));
  endtask

  task automatic random_traffic(int count);
    for (int i = 0; i < count; i++) begin
      int choice;
      choice = $urandom_range(0, 99);
      if (choice < 35)
        queue_read(12'(4 * $urandom_range(0, 7)));
      else if (choice < 50)
        queue_write(12'h004, 32'($urandom));
      else if (choice < 58)
        queue_write(12'(4 * $urandom_range(0, 7)), 32'($urandom));
      else if (choice < 66)
        queue_read(12'($urandom), 3'($urandom));
      else if (choice < 74)
        queue_idle(2'b00);
      else if (choice < 80)
        queue_idle(2'b01);
      else
        queue_other_slave();
      if ($urandom_range(0, 3) == 0)
        wait_hclk($urandom_range(1, 4));
    end
    wait_idle();
  endtask

  task automatic hreset_pulse(int cycles);
    hreset_request = cycles;
    @(negedge hclk);
  endtask

  task automatic core_reset_pulse(int cycles);
    core_reset_request = cycles;
    @(negedge clk);
  endtask

  // first access after hresetn, of each kind
  task automatic first_cycle_after_hreset(int kind);
    hreset_request = HRESET_MIN;
    case (kind % 4)
      0: queue_read(12'h000);
      1: queue_write(12'h004, 32'h1);
      2: queue_read(12'h00C);
      default: queue_read(12'h004);
    endcase
    queue_read(12'h004);
    wait_idle();
  endtask

  // Each reset starts a chosen number of cycles after a CTRL write, so
  // that every cycle of the handshake is hit. One or two writes leave the
  // request toggle in either state with CTRL at 1. No CTRL write follows
  // until the clk side has been checked, so only the crossing's own
  // resend can restore it.
  task automatic reset_sweep(string which, int offsets);
    for (int offset = 0; offset < offsets; offset++) begin
      if (offset % 2 == 1)
        queue_write(12'h004, 32'h0);
      queue_write(12'h004, 32'h1);
      wait_idle();
      if (which == "hclk") begin
        wait_hclk(offset);
        first_cycle_after_hreset(offset);
      end else if (which == "clk") begin
        repeat (offset) @(negedge clk);
        core_reset_pulse(CORE_RESET_MIN);
        queue_read(12'h004);
        queue_read(12'h00C);
        wait_idle();
      end else begin
        repeat (offset) @(negedge clk);
        core_reset_request = CORE_RESET_MIN;
        repeat ($urandom_range(0, 4)) @(negedge clk);
        first_cycle_after_hreset(offset);
      end
      #(CTRL_SETTLE_NS + 20.0);
      checks++;
      if (ctrl_dispatch_hold !== ctrl_model)
        fail($sformatf("%s reset at offset %0d: ctrl_dispatch_hold %b, CTRL %b", which, offset,
                       ctrl_dispatch_hold, ctrl_model));
      random_traffic(10);
    end
  endtask

  task automatic mid_traffic_resets(int count);
    for (int i = 0; i < count; i++) begin
      fork
        random_traffic(40);
        begin
          #(real'($urandom_range(10, 150)));
          case ($urandom_range(0, 2))
            0: hreset_request = HRESET_MIN + $urandom_range(0, 2);
            1: core_reset_request = CORE_RESET_MIN + $urandom_range(0, 4);
            default: begin
              hreset_request     = HRESET_MIN;
              core_reset_request = CORE_RESET_MIN;
            end
          endcase
        end
      join
      #(CTRL_SETTLE_NS + 20.0);
    end
  endtask

  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------

  initial begin : main
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int i = 0; i < 5; i++)
      model_count[i] = '0;

    // both resets at power-up, at their minimum lengths
    core_reset_request = CORE_RESET_MIN;
    hreset_request     = HRESET_MIN;
    note_disturbance();
    #(200.0);

    register_map();
    error_responses_step();
    ctrl_back_to_back();
    random_traffic(400);

    event_percent = 90;
    random_traffic(200);
    event_percent = 30;

    reset_sweep("hclk", 8);
    reset_sweep("clk", 16);
    reset_sweep("both", 16);
    mid_traffic_resets(12);
    random_traffic(200);

    link_running = 1'b0;
    #(100.0 * longer(src_period, dst_period));

    $display("AHB: %0d transfers, %0d ERROR responses, %0d CTRL writes (%0d stretched, longest %0d cycles)",
             transfers_done, error_responses, ctrl_writes, stretched_writes, longest_stretch);
    $display("AHB: %0d snapshot reads, %0d first-cycle accesses after hresetn, %0d captures checked",
             snapshot_reads, first_cycle_accesses, captures_checked);
    $display("crossing %0.3f ns to %0.3f ns: %0d sends, %0d resets, %0d changes seen",
             src_period, dst_period, link_sends, link_resets, link_changes);
    $display("tdq_ahb_regs_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
  end

  initial begin : watchdog
    #(TIMEOUT_NS);
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

endmodule
