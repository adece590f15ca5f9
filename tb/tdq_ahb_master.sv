// ------------------------------------------------------------------
// tdq_ahb_master.sv
// AHB-Lite master, fabric reset and response checks
// ------------------------------------------------------------------

module tdq_ahb_master (
  input  logic        hclk,
  output logic        hresetn,
  output logic        ahb_hsel,
  output logic [11:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [31:0] ahb_hwdata,
  output logic        ahb_hready,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp,
  input  logic [31:0] ahb_hrdata
);

  import tdq_tb_pkg::*;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  localparam logic [11:0] CTRL_OFFSET = 12'h004;

  typedef struct {
    int          tag;
    bit          select;
    logic [1:0]  trans;
    bit          write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] data;
    bit          error;
    bit          check;
    logic [31:0] expected;
    logic [31:0] mask;
    int          min_waits;
    int          other_waits;
  } ahb_item_t;

  ahb_item_t   queue   [$];
  logic [31:0] results [int];
  int          serial        = 0;
  int          reset_left    = 2;
  int          reset_edges   = 0;
  bit          address_valid = 0;
  bit          data_valid    = 0;
  ahb_item_t   address_item;
  ahb_item_t   data_item;
  int          waits         = 0;
  bit          error_started = 0;
  int          other_left    = 0;
  bit          other_ready   = 1;
  bit          data_is_dut   = 0;
  int          completed     = 0;
  int          ctrl_wait_limit = 16;

  assign ahb_hready = data_is_dut ? ahb_hreadyout : other_ready;

  initial begin
    hresetn    = 1'b0;
    ahb_hsel   = 1'b0;
    ahb_haddr  = '0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
    ahb_hwdata = '0;
  end

  // ----------------------------------------------------------------
  // Data phase checks
  // ----------------------------------------------------------------

  function automatic string describe(ahb_item_t item);
    return $sformatf("%s 0x%03h size %0d", item.write ? "write" : "read", item.address, item.size);
  endfunction

  function automatic void complete_dut();
    if (data_item.trans != NONSEQ) begin
      if (ahb_hresp !== 1'b0 || waits != 0 || ahb_hrdata !== 32'h0)
        fail($sformatf("AHB idle transfer answered with response %b, data 0x%08h after %0d waits",
                       ahb_hresp, ahb_hrdata, waits));
      return;
    end

    // response and its length
    if (ahb_hresp !== data_item.error)
      fail($sformatf("AHB %s answered %s, expected %s", describe(data_item),
                     ahb_hresp ? "ERROR" : "OKAY", data_item.error ? "ERROR" : "OKAY"));
    else if (data_item.error && (!error_started || waits != 1))
      fail($sformatf("AHB %s ERROR response not two cycles long (%0d waits)", describe(data_item), waits));
    else if (!data_item.error && waits < data_item.min_waits)
      fail($sformatf("AHB %s not stretched while the previous write crosses", describe(data_item)));
    else if (!data_item.error && data_item.write && data_item.address == CTRL_OFFSET && waits > ctrl_wait_limit)
      fail($sformatf("AHB %s stretched for %0d cycles", describe(data_item), waits));
    else if (!data_item.error && !(data_item.write && data_item.address == CTRL_OFFSET) && waits != 0)
      fail($sformatf("AHB %s took %0d wait states", describe(data_item), waits));

    // read data
    if (!data_item.write && !data_item.error) begin
      results[data_item.tag] = ahb_hrdata;
      if (data_item.check && (ahb_hrdata & data_item.mask) !== (data_item.expected & data_item.mask))
        fail($sformatf("AHB %s returned 0x%08h, expected 0x%08h under mask 0x%08h", describe(data_item),
                       ahb_hrdata, data_item.expected, data_item.mask));
    end else begin
      results[data_item.tag] = 32'h0;
      if (ahb_hrdata !== 32'h0)
        fail($sformatf("AHB %s: HRDATA 0x%08h outside a read", describe(data_item), ahb_hrdata));
    end
  endfunction

  always @(posedge hclk) begin
    if (hresetn !== 1'b1) begin
      reset_edges++;
      if (reset_edges >= 2 && {ahb_hreadyout, ahb_hresp, ahb_hrdata} !== {1'b1, 1'b0, 32'h0})
        fail($sformatf("AHB slave not idle during hresetn (HREADYOUT %b HRESP %b HRDATA 0x%08h)",
                       ahb_hreadyout, ahb_hresp, ahb_hrdata));
    end else begin
      reset_edges = 0;

      // data phase
      if (data_valid) begin
        if (ahb_hready !== 1'b1) begin
          waits++;
          error_started = ahb_hresp === 1'b1;
          if (waits > 200)
            fail($sformatf("AHB %s stretched beyond 200 cycles", describe(data_item)));
        end else begin
          if (data_item.select)
            complete_dut();
          else
            results[data_item.tag] = 32'h0;
          completed++;
          data_valid = 0;
        end
      end

      // address phase
      if (ahb_hready === 1'b1 && address_valid) begin
        data_item     = address_item;
        data_valid    = 1;
        address_valid = 0;
        waits         = 0;
        error_started = 0;
        other_left    = address_item.other_waits;
      end
    end
  end

  // ----------------------------------------------------------------
  // Driver
  // ----------------------------------------------------------------

  function automatic void drop_all();
    if (address_valid)
      results[address_item.tag] = 32'h0;
    if (data_valid)
      results[data_item.tag] = 32'h0;
    foreach (queue[i])
      results[queue[i].tag] = 32'h0;
    queue.delete();
    address_valid = 0;
    data_valid    = 0;
  endfunction

  always @(negedge hclk) begin
    if (reset_left > 0) begin
      if (hresetn)
        drop_all();
      hresetn     = 1'b0;
      reset_left--;
      data_is_dut = 0;
      other_ready = 1;
      ahb_hsel    = 1'b0;
      ahb_htrans  = IDLE;
    end else begin
      hresetn = 1'b1;

      // the other slave's wait states
      if (data_valid && !data_item.select && data_item.trans == NONSEQ) begin
        other_ready = other_left == 0;
        if (other_left > 0)
          other_left--;
      end else begin
        other_ready = 1;
      end
      data_is_dut = data_valid && data_item.select;

      if (data_valid && data_item.write)
        ahb_hwdata = data_item.data;

      if (!address_valid && queue.size() > 0) begin
        address_item  = queue.pop_front();
        address_valid = 1;
      end
      if (address_valid) begin
        ahb_hsel   = address_item.select;
        ahb_haddr  = address_item.address;
        ahb_htrans = address_item.trans;
        ahb_hwrite = address_item.write;
        ahb_hsize  = address_item.size;
      end else begin
        ahb_hsel   = 1'b0;
        ahb_htrans = IDLE;
      end
    end
  end

  // ----------------------------------------------------------------
  // Test interface
  // ----------------------------------------------------------------

  function automatic int post(bit write, logic [11:0] address, logic [31:0] data, bit error,
                              bit check, logic [31:0] mask, int min_waits,
                              logic [2:0] size, logic [1:0] trans, bit select, int other_waits);
    ahb_item_t item;
    item.tag         = serial++;
    item.select      = select;
    item.trans       = trans;
    item.write       = write;
    item.address     = address;
    item.size        = size;
    item.data        = data;
    item.error       = error;
    item.check       = check;
    item.expected    = data;
    item.mask        = mask;
    item.min_waits   = min_waits;
    item.other_waits = other_waits;
    queue.push_back(item);
    return item.tag;
  endfunction

  function automatic int post_write(logic [11:0] address, logic [31:0] data, bit error = 0, int min_waits = 0,
                                    logic [2:0] size = 3'd2);
    return post(1, address, data, error, 0, '1, min_waits, size, NONSEQ, 1, 0);
  endfunction

  function automatic int post_read(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1,
                                   bit error = 0, logic [2:0] size = 3'd2);
    return post(0, address, expected, error, 1, mask, 0, size, NONSEQ, 1, 0);
  endfunction

  task automatic wait_tag(int tag);
    while (!results.exists(tag))
      @(posedge hclk);
  endtask

  task automatic wait_idle();
    while (queue.size() > 0 || address_valid || data_valid || reset_left > 0)
      @(posedge hclk);
  endtask

  task automatic write(logic [11:0] address, logic [31:0] data, bit error = 0, int min_waits = 0,
                       logic [2:0] size = 3'd2);
    wait_tag(post_write(address, data, error, min_waits, size));
  endtask

  task automatic read_check(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1,
                            bit error = 0, logic [2:0] size = 3'd2);
    wait_tag(post_read(address, expected, mask, error, size));
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] data);
    int tag;
    tag = post(0, address, 32'h0, 0, 0, '1, 0, 3'd2, NONSEQ, 1, 0);
    wait_tag(tag);
    data = results[tag];
  endtask

  // The reset starts at the next falling edge and holds for the given
  // number of rising edges. Transfers posted after this task returns
  // start in the first cycle after the reset.
  task automatic reset(int edges);
    reset_left = edges;
    while (hresetn === 1'b1)
      @(posedge hclk);
  endtask

endmodule
