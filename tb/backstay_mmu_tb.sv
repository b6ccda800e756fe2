`timescale 1ns/1ps

module backstay_mmu_tb;
  import bench_memory_pkg::*;
  import bench_plan_pkg::*;

  // RUN SETTINGS
  real    period_ns = 1.0718;
  string  test = "workload";
  int     seed = 1;
  int     errors = 0;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    forever #2.5 fabric_clk = ~fabric_clk;
  end

  // PORTS
  logic [3:0]        bin_valid;
  logic [3:0]        bin_ready;
  logic [3:0][39:0]  bin_addr;
  logic [3:0][127:0] bin_data;
  logic [3:0][15:0]  bin_strb;
  logic [3:0][7:0]   bin_tag;
  logic [3:0]        aw_valid;
  logic [3:0]        aw_ready;
  logic [3:0][39:0]  aw_addr;
  logic [3:0]        w_valid;
  logic [3:0]        w_ready;
  logic [3:0][127:0] w_data;
  logic [3:0][15:0]  w_strb;
  logic [3:0]        w_last;
  logic [3:0]        b_valid;
  logic [3:0]        b_ready;
  logic [3:0][1:0]   b_resp;
  logic        pt_arvalid;
  logic        pt_arready;
  logic [39:0] pt_araddr;
  logic [5:0]  pt_arid;
  logic        pt_rvalid;
  logic        pt_rready;
  logic [63:0] pt_rdata;
  logic [1:0]  pt_rresp;
  logic [5:0]  pt_rid;
  logic        pt_awvalid;
  logic        pt_awready;
  logic [39:0] pt_awaddr;
  logic        pt_wvalid;
  logic        pt_wready;
  logic [63:0] pt_wdata;
  logic [7:0]  pt_wstrb;
  logic        pt_wlast;
  logic        pt_bvalid;
  logic        pt_bready;
  logic [1:0]  pt_bresp;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        fault_irq;

  // DESIGN
  backstay_mmu dut (
    .core_clk(core_clk),
    .fabric_clk(fabric_clk),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bin0_valid(bin_valid[0]),
    .bin0_ready(bin_ready[0]),
    .bin0_addr(bin_addr[0]),
    .bin0_data(bin_data[0]),
    .bin0_strb(bin_strb[0]),
    .bin1_valid(bin_valid[1]),
    .bin1_ready(bin_ready[1]),
    .bin1_addr(bin_addr[1]),
    .bin1_data(bin_data[1]),
    .bin1_strb(bin_strb[1]),
    .bin2_valid(bin_valid[2]),
    .bin2_ready(bin_ready[2]),
    .bin2_addr(bin_addr[2]),
    .bin2_data(bin_data[2]),
    .bin2_strb(bin_strb[2]),
    .bin3_valid(bin_valid[3]),
    .bin3_ready(bin_ready[3]),
    .bin3_addr(bin_addr[3]),
    .bin3_data(bin_data[3]),
    .bin3_strb(bin_strb[3]),
    .axi_wr0_awvalid(aw_valid[0]),
    .axi_wr0_awready(aw_ready[0]),
    .axi_wr0_awaddr(aw_addr[0]),
    .axi_wr0_wvalid(w_valid[0]),
    .axi_wr0_wready(w_ready[0]),
    .axi_wr0_wdata(w_data[0]),
    .axi_wr0_wstrb(w_strb[0]),
    .axi_wr0_wlast(w_last[0]),
    .axi_wr0_bvalid(b_valid[0]),
    .axi_wr0_bready(b_ready[0]),
    .axi_wr0_bresp(b_resp[0]),
    .axi_wr1_awvalid(aw_valid[1]),
    .axi_wr1_awready(aw_ready[1]),
    .axi_wr1_awaddr(aw_addr[1]),
    .axi_wr1_wvalid(w_valid[1]),
    .axi_wr1_wready(w_ready[1]),
    .axi_wr1_wdata(w_data[1]),
    .axi_wr1_wstrb(w_strb[1]),
    .axi_wr1_wlast(w_last[1]),
    .axi_wr1_bvalid(b_valid[1]),
    .axi_wr1_bready(b_ready[1]),
    .axi_wr1_bresp(b_resp[1]),
    .axi_wr2_awvalid(aw_valid[2]),
    .axi_wr2_awready(aw_ready[2]),
    .axi_wr2_awaddr(aw_addr[2]),
    .axi_wr2_wvalid(w_valid[2]),
    .axi_wr2_wready(w_ready[2]),
    .axi_wr2_wdata(w_data[2]),
    .axi_wr2_wstrb(w_strb[2]),
    .axi_wr2_wlast(w_last[2]),
    .axi_wr2_bvalid(b_valid[2]),
    .axi_wr2_bready(b_ready[2]),
    .axi_wr2_bresp(b_resp[2]),
    .axi_wr3_awvalid(aw_valid[3]),
    .axi_wr3_awready(aw_ready[3]),
    .axi_wr3_awaddr(aw_addr[3]),
    .axi_wr3_wvalid(w_valid[3]),
    .axi_wr3_wready(w_ready[3]),
    .axi_wr3_wdata(w_data[3]),
    .axi_wr3_wstrb(w_strb[3]),
    .axi_wr3_wlast(w_last[3]),
    .axi_wr3_bvalid(b_valid[3]),
    .axi_wr3_bready(b_ready[3]),
    .axi_wr3_bresp(b_resp[3]),
    .axi_pt_arvalid(pt_arvalid),
    .axi_pt_arready(pt_arready),
    .axi_pt_araddr(pt_araddr),
    .axi_pt_arid(pt_arid),
    .axi_pt_rvalid(pt_rvalid),
    .axi_pt_rready(pt_rready),
    .axi_pt_rdata(pt_rdata),
    .axi_pt_rresp(pt_rresp),
    .axi_pt_rid(pt_rid),
    .axi_pt_awvalid(pt_awvalid),
    .axi_pt_awready(pt_awready),
    .axi_pt_awaddr(pt_awaddr),
    .axi_pt_wvalid(pt_wvalid),
    .axi_pt_wready(pt_wready),
    .axi_pt_wdata(pt_wdata),
    .axi_pt_wstrb(pt_wstrb),
    .axi_pt_wlast(pt_wlast),
    .axi_pt_bvalid(pt_bvalid),
    .axi_pt_bready(pt_bready),
    .axi_pt_bresp(pt_bresp),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .fault_irq(fault_irq)
  );

  // RESET TRACKING
  // Outputs are judged only once a reset has acted, and not in the 3-cycle lag after a pin falls.
  // Counters change at the rising edge and the flags follow them and the pin continuously, so every
  // checker reads the same value at an edge whatever the order in which the processes run.
  localparam int SWEEP_CYCLES = 256;
  localparam int STRETCH_CYCLES = 16;

  longint core_edge = 0;
  int     core_low_count = 0;             // edges with the pin low, up to the last edge
  int     core_high_count = 0;
  bit     checks_seen = 0;
  int     running_count = 0;
  int     core_resets = 0;
  int     core_low_edges;                 // counted up to and including the current edge
  int     core_high_edges;
  logic   checks_on;
  logic   core_quiet;
  logic   core_in_reset;
  logic   core_settled;
  logic   core_running;
  logic   sweep_ending;

  assign core_low_edges = core_rst_n ? 0 : core_low_count + 1;
  assign core_high_edges = core_rst_n ? core_high_count + 1 : 0;
  assign checks_on = checks_seen || core_low_edges >= 4;
  assign core_quiet = checks_on && (core_low_edges >= 4 || (core_rst_n && core_high_edges <= STRETCH_CYCLES + SWEEP_CYCLES));
  assign core_in_reset = checks_on && (core_low_edges >= 4 || (core_rst_n && core_high_edges <= STRETCH_CYCLES));
  assign core_settled = checks_on && core_rst_n && core_high_edges > 8;
  assign sweep_ending = checks_on && core_rst_n && !core_quiet && |bin_ready;
  assign core_running = running_count > 4;

  always @(posedge core_clk) begin
    core_edge <= core_edge + 1;
    core_low_count <= core_low_edges;
    core_high_count <= core_high_edges;
    if (core_low_edges >= 4) begin
      checks_seen <= 1;
    end
    if (core_rst_n && core_low_count > 0) begin
      core_resets <= core_resets + 1;
    end
    if (!core_rst_n) begin
      running_count <= 0;
    end else if (running_count > 0 || sweep_ending) begin
      running_count <= running_count + 1;
    end

    // READY IN RESET AND SWEEP
    if (core_quiet && |bin_ready) begin
      fail($sformatf("binP_ready %b during core reset or the sweep after it (%0d edges low, %0d high)", bin_ready, core_low_edges, core_high_edges));
    end
  end

  longint fabric_edge = 0;
  int     fabric_low_edges = 0;
  int     fabric_high_edges = 0;
  bit     fabric_checks_on = 0;
  int     fabric_resets = 0;

  always @(posedge fabric_clk) begin
    fabric_edge <= fabric_edge + 1;
    if (!fabric_rst_n) begin
      fabric_low_edges++;
      fabric_high_edges = 0;
      if (fabric_low_edges >= 4) begin
        fabric_checks_on <= 1;
        if (!ahb_hreadyout || ahb_hresp) begin
          fail("HREADYOUT low or HRESP high during fabric reset");
        end
        if (fault_irq) begin
          fail("fault_irq high during fabric reset");
        end
      end
    end else begin
      if (fabric_high_edges == 0 && fabric_low_edges > 0) begin
        fabric_resets++;
      end
      fabric_high_edges++;
      fabric_low_edges = 0;
    end
  end

  // BENCH PARTS
  binning_source source (
    .clock(core_clk),
    .ready(bin_ready),
    .valid(bin_valid),
    .addr(bin_addr),
    .data(bin_data),
    .strb(bin_strb),
    .tag(bin_tag)
  );

  axi_memory memory (
    .clock(core_clk),
    .reset_n(core_rst_n),
    .wr_awvalid(aw_valid),
    .wr_awready(aw_ready),
    .wr_awaddr(aw_addr),
    .wr_wvalid(w_valid),
    .wr_wready(w_ready),
    .wr_wdata(w_data),
    .wr_wstrb(w_strb),
    .wr_bvalid(b_valid),
    .wr_bready(b_ready),
    .wr_bresp(b_resp),
    .pt_arvalid(pt_arvalid),
    .pt_arready(pt_arready),
    .pt_araddr(pt_araddr),
    .pt_arid(pt_arid),
    .pt_rvalid(pt_rvalid),
    .pt_rready(pt_rready),
    .pt_rdata(pt_rdata),
    .pt_rresp(pt_rresp),
    .pt_rid(pt_rid),
    .pt_awvalid(pt_awvalid),
    .pt_awready(pt_awready),
    .pt_awaddr(pt_awaddr),
    .pt_wvalid(pt_wvalid),
    .pt_wready(pt_wready),
    .pt_wdata(pt_wdata),
    .pt_wstrb(pt_wstrb),
    .pt_bvalid(pt_bvalid),
    .pt_bready(pt_bready),
    .pt_bresp(pt_bresp)
  );

  scoreboard sb (
    .clock(core_clk),
    .enable(checks_on && core_rst_n),
    .bin_valid(bin_valid),
    .bin_ready(bin_ready),
    .bin_addr(bin_addr),
    .bin_data(bin_data),
    .bin_strb(bin_strb),
    .bin_tag(bin_tag),
    .aw_valid(aw_valid),
    .aw_ready(aw_ready),
    .aw_addr(aw_addr),
    .w_valid(w_valid),
    .w_ready(w_ready),
    .w_data(w_data),
    .w_strb(w_strb),
    .b_valid(b_valid),
    .b_ready(b_ready),
    .b_resp(b_resp),
    .pt_arvalid(pt_arvalid),
    .pt_arready(pt_arready),
    .pt_araddr(pt_araddr),
    .pt_arid(pt_arid),
    .pt_rvalid(pt_rvalid),
    .pt_rready(pt_rready),
    .pt_rdata(pt_rdata),
    .pt_rresp(pt_rresp),
    .pt_rid(pt_rid),
    .pt_awvalid(pt_awvalid),
    .pt_awready(pt_awready),
    .pt_awaddr(pt_awaddr),
    .pt_wvalid(pt_wvalid),
    .pt_wready(pt_wready),
    .pt_wdata(pt_wdata),
    .pt_wstrb(pt_wstrb),
    .pt_bvalid(pt_bvalid),
    .pt_bready(pt_bready),
    .pt_bresp(pt_bresp)
  );

  ahb_manager ahb (
    .clock(fabric_clk),
    .reset_n(fabric_rst_n),
    .enable(fabric_checks_on),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .hrdata(ahb_hrdata)
  );

  // PROTOCOL CHECKERS
  for (genvar p = 0; p < 4; p++) begin : gen_write_checker
    axi_checker #(
      .NAME("axi_wr"),
      .INDEX(p),
      .DATA_BITS(128),
      .HAS_READ(0)
    ) protocol (
      .clock(core_clk),
      .enable(checks_on),
      .quiet(core_quiet),
      .in_reset(core_in_reset),
      .settled(core_settled),
      .running(core_running),
      .awvalid(aw_valid[p]),
      .awready(aw_ready[p]),
      .awaddr(aw_addr[p]),
      .wvalid(w_valid[p]),
      .wready(w_ready[p]),
      .wdata(w_data[p]),
      .wstrb(w_strb[p]),
      .wlast(w_last[p]),
      .bvalid(b_valid[p]),
      .bready(b_ready[p]),
      .arvalid(1'b0),
      .arready(1'b0),
      .araddr('0),
      .arid('0),
      .rvalid(1'b0),
      .rready(1'b0),
      .rid('0)
    );
  end

  axi_checker #(
    .NAME("axi_pt"),
    .DATA_BITS(64),
    .HAS_READ(1),
    .MAX_AWAITING(64)
  ) pt_checker (
    .clock(core_clk),
    .enable(checks_on),
    .quiet(core_quiet),
    .in_reset(core_in_reset),
    .settled(core_settled),
    .running(core_running),
    .awvalid(pt_awvalid),
    .awready(pt_awready),
    .awaddr(pt_awaddr),
    .wvalid(pt_wvalid),
    .wready(pt_wready),
    .wdata(pt_wdata),
    .wstrb(pt_wstrb),
    .wlast(pt_wlast),
    .bvalid(pt_bvalid),
    .bready(pt_bready),
    .arvalid(pt_arvalid),
    .arready(pt_arready),
    .araddr(pt_araddr),
    .arid(pt_arid),
    .rvalid(pt_rvalid),
    .rready(pt_rready),
    .rid(pt_rid)
  );

  // The RTL ties scan_out low and the final netlist drives it from the last flop of each chain, so in
  // functional mode it is only required to be known.
  always @(posedge core_clk) begin
    if (checks_on && $isunknown(scan_out)) begin
      fail($sformatf("scan_out %h in functional mode", scan_out));
    end
  end

  // THROUGHPUT AND ACCEPT LOG
  longint w_total = 0;
  bit     window_open = 0;
  bit     window_ready = 1;
  bit     log_accepts = 0;
  longint accept_edges [4][$];

  always @(posedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (w_valid[p] && w_ready[p]) begin
        w_total++;
      end
      if (log_accepts && bin_valid[p] && bin_ready[p]) begin
        accept_edges[p].push_back(core_edge);
      end
    end
    if (window_open && (aw_ready != 4'hF || w_ready != 4'hF)) begin
      window_ready = 0;
    end
  end

  // REPORTING
  bit printed_kinds [string];             // the first of each kind of error is always printed

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40 || printed_kinds.size() < 64 && !printed_kinds.exists(message.substr(0, 19))) begin
      printed_kinds[message.substr(0, 19)] = 1;
      $display("ERROR core edge %0d: %s", core_edge, message);
    end
  endfunction

  function automatic void check(input bit condition, input string message);
    if (!condition) begin
      fail(message);
    end
  endfunction

  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  // REGISTER MAP
  localparam logic [11:0] REVISION = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] IRQ_STATUS = 12'h008;
  localparam logic [11:0] IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] FAULT_INFO = 12'h010;
  localparam logic [11:0] FAULT_ADDR_LO = 12'h014;
  localparam logic [11:0] FAULT_ADDR_HI = 12'h018;
  localparam logic [11:0] LIVE_HEAPS = 12'h01C;
  localparam logic [11:0] POOL_BASE_LO = 12'h020;
  localparam logic [11:0] POOL_BASE_HI = 12'h024;
  localparam logic [11:0] POOL_SIZE = 12'h028;
  localparam logic [11:0] POOL_PRODUCER = 12'h02C;
  localparam logic [11:0] POOL_CONSUMER = 12'h030;
  localparam logic [11:0] POOL_CONTROL = 12'h034;
  localparam logic [11:0] FREE_COUNT = 12'h038;
  localparam logic [11:0] DISCARD_COUNT = 12'h040;
  localparam logic [11:0] DATA_ERROR_COUNT = 12'h044;
  localparam logic [11:0] DATA_ERROR_ADDR_LO = 12'h048;
  localparam logic [11:0] DATA_ERROR_ADDR_HI = 12'h04C;
  localparam logic [11:0] AWAITING_B_0 = 12'h050;

  function automatic logic [11:0] heap_root_reg(input int heap);
    return 12'h100 + 12'(16 * heap);
  endfunction

  function automatic logic [11:0] heap_limit_reg(input int heap);
    return 12'h104 + 12'(16 * heap);
  endfunction

  function automatic logic [11:0] heap_control_reg(input int heap);
    return 12'h108 + 12'(16 * heap);
  endfunction

  // STATUS BITS
  localparam int STATUS_IDLE = 0;
  localparam int STATUS_SWEEP = 1;
  localparam int STATUS_POOL_EMPTY = 2;
  localparam int STATUS_POOL_STOPPED = 3;
  localparam int STATUS_POOL_ERROR = 4;

  // REGISTER ACCESS
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int result;
    registers::access(address, 1'b1, data, 3'd2, unused, result);
    if (result != 0) begin
      fail($sformatf("AHB write of %h to %h ended with %s", data, address, (result == 1) ? "ERROR" : "no response"));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    int result;
    registers::access(address, 1'b0, '0, 3'd2, data, result);
    if (result != 0) begin
      fail($sformatf("AHB read of %h ended with %s", address, (result == 1) ? "ERROR" : "no response"));
    end
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, expected, mask));
    end
  endtask

  // Polls a register until the masked value matches; returns the number of reads.
  task automatic reg_poll(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                          input int limit, input string what);
    logic [31:0] data;
    int reads;
    reads = 0;
    do begin
      reg_read(address, data);
      reads++;
    end while ((data & mask) != (expected & mask) && reads < limit);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s: register %h still reads %h after %0d reads, expected %h under mask %h", what, address, data, reads, expected, mask));
    end
  endtask

  // PAGES AND WRITES
  function automatic logic [25:0] new_page(input int heap, input page_kind_t kind, input int bank = -1);
    return plan::new_page(heap, kind, bank);
  endfunction

  function automatic logic [25:0] page_at(input int heap, input logic [21:0] page, input page_kind_t kind);
    return plan::page_at(heap, page, kind);
  endfunction

  function automatic logic [25:0] held_table(input int heap, input int count, input page_kind_t kind, input int bank,
                                            output logic [25:0] keys [$]);
    return plan::held_table(heap, count, kind, bank, keys);
  endfunction

  function automatic logic [39:0] level2_entry_address(input logic [25:0] key);
    return plan::level2_entry_address(key);
  endfunction

  function automatic logic [25:0] mapped_ppn(input logic [25:0] key);
    return plan::mapped_ppn(key);
  endfunction

  function automatic int put(input int port, input logic [25:0] key, input int gap = 0, input int hint = HINT_AUTO,
                             input int beat = -1);
    return plan::put(port, key, gap, hint, beat);
  endfunction

  task automatic stream(input int port, input logic [25:0] keys [$], input int count, input int hint = HINT_AUTO);
    for (int n = 0; n < count; n++) begin
      void'(plan::put(port, keys[n % keys.size()], 0, hint, -1));
    end
  endtask

  // POOL
  logic [39:0] ring_base = '0;
  int          ring_size = 0;
  int          ring_generation = 0;
  int          producer = 0;
  int          ring_word_count = 0;

  function automatic void ring_word(input int index, input logic [25:0] low, input logic [25:0] high);
    memory_image::write_word(ring_base + 40'(8 * index), {6'd0, high, 6'd0, low}, 8'hFF);
  endfunction

  // Adds words of two new pages each and then moves the producer.
  task automatic pool_add(input int words);
    for (int n = 0; n < words; n++) begin
      logic [25:0] low;
      logic [25:0] high;
      low = plan::new_pool_page();
      high = plan::new_pool_page();
      
      
      ring_word(producer, low, high);
      producer = (producer + 1 == ring_size) ? 0 : producer + 1;
    end
    sb.pool_producer = producer;
    reg_write(POOL_PRODUCER, 32'(producer));
  endtask

  task automatic pool_start(input int size, input int words);
    ring_base = {RING_BASE + 26'(ring_generation), 14'd0};
    ring_generation++;
    ring_size = size;
    producer = 0;
    reg_write(POOL_CONTROL, 32'd0);
    reg_poll(STATUS, 32'h1 << STATUS_POOL_STOPPED, 32'h1 << STATUS_POOL_STOPPED, 20, "pool stop");
    sb.pool_stopped = 1;
    while (sb.refill_outstanding > 0) begin
      cycles(1);
    end
    reg_expect(POOL_CONSUMER, 32'hFFFFF, 32'(sb.pool_consumer), "POOL_CONSUMER after the pool was stopped");
    reg_write(POOL_BASE_LO, ring_base[31:0]);
    reg_write(POOL_BASE_HI, {24'd0, ring_base[39:32]});
    reg_write(POOL_SIZE, 32'(size));

    // The consumer keeps its index across a stop unless the new size leaves it outside the ring, so the
    // driver fills the new ring from there.
    producer = (sb.pool_consumer >= size) ? 0 : sb.pool_consumer;
    reg_expect(POOL_CONSUMER, 32'hFFFFF, 32'(producer), "POOL_CONSUMER after the pool was stopped and resized");
    sb.set_pool(ring_base, size, producer);
    pool_add(words);
    sb.pool_stopped = 0;
    reg_write(POOL_CONTROL, 32'd1);
  endtask

  // HEAPS
  task automatic enable_heaps(input logic [15:0] mask, input logic [21:0] limit = LIMIT_PAGES);
    for (int h = 0; h < 16; h++) begin
      if (mask[h]) begin
        sb.heap_mode[h] = 1;
        reg_write(heap_root_reg(h), {6'd0, plan::heap_root[h]});
        reg_write(heap_limit_reg(h), {10'd0, limit});
        reg_write(heap_control_reg(h), 32'd1);
      end
    end
    for (int h = 0; h < 16; h++) begin
      if (mask[h]) begin
        reg_poll(heap_control_reg(h), 32'h1, 32'h1, 200, $sformatf("enable of heap %0d", h));
        sb.heap_mode[h] = 0;
      end
    end
    plan::forget_translations_behind(bin_valid, bin_addr);
  endtask

  task automatic disable_heap(input int heap);
    sb.heap_mode[heap] = 1;
    reg_write(heap_control_reg(heap), 32'd0);
    sb.heap_mode[heap] = 2;
  endtask

  // An enable invalidates the translations of every heap, so heap 15 is cycled for a clean start.
  task automatic sweep_all();
    disable_heap(15);
    enable_heaps(16'h8000);
  endtask

  // SETTLING
  longint discard_base = 0;
  longint data_error_base = 0;

  function automatic bit writes_in_flight();
    if (source.left_all() > 0) begin
      return 1;
    end
    for (int p = 0; p < 4; p++) begin
      if (sb.outstanding[p] > 0) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Settling runs in one process of its own, which keeps the model small.
  string settle_labels [$];
  int    settle_limits [$];
  int    settles_posted = 0;
  int    settles_done = 0;

  task automatic settle(input string label, input int limit = 10000);
    int ticket;
    ticket = settles_posted;
    settles_posted++;
    settle_labels.push_back(label);
    settle_limits.push_back(limit);
    wait (settles_done > ticket);
  endtask

  initial begin
    forever begin
      wait (settle_labels.size() > 0);
      settle_body(settle_labels.pop_front(), settle_limits.pop_front());
      settles_done++;
    end
  end

  // Waits for every accepted write to issue and the block to go idle, then checks the counters.
  task automatic settle_body(input string label, input int limit);
    int waited;
    logic [31:0] count;
    waited = 0;
    while (writes_in_flight() && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: writes still outstanding after %0d cycles (left in sources %0d, outstanding %0d %0d %0d %0d)",
                     label, limit, source.left_all(), sb.outstanding[0], sb.outstanding[1], sb.outstanding[2], sb.outstanding[3]));
    end
    cycles(16);
    reg_poll(STATUS, 32'h1 << STATUS_IDLE, 32'h1 << STATUS_IDLE, 60, $sformatf("%s: idle", label));
    void'(sb.settle());
    reg_read(DISCARD_COUNT, count);
    if (count != 32'(sb.discarded - discard_base)) begin
      fail($sformatf("%s: DISCARD_COUNT %0d, expected %0d", label, count, sb.discarded - discard_base));
    end
    reg_read(DATA_ERROR_COUNT, count);
    if (count != 32'(sb.data_errors - data_error_base)) begin
      fail($sformatf("%s: DATA_ERROR_COUNT %0d, expected %0d", label, count, sb.data_errors - data_error_base));
    end
    plan::promote();
  endtask

  // RESETS
  // Reset pins move at the falling edge, like every other input the bench drives.
  task automatic core_reset(input int length = 4);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (length) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(posedge core_clk);
    sb.core_reset();
    void'(sb.settle(0));
    plan::forget_translations_behind(bin_valid, bin_addr);
    for (int h = 0; h < 16; h++) begin
      sb.heap_mode[h] = 2;
    end
    discard_base = sb.discarded;
    data_error_base = sb.data_errors;
  endtask

  task automatic fabric_reset(input int length = 4);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b0;
    repeat (length) @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
  endtask

  // Waits until the fabric side sees the core ready and the sweep after reset has ended.
  task automatic wait_core_ready();
    logic [31:0] data;
    int result;
    int tries;
    tries = 0;
    do begin
      registers::access(STATUS, 1'b0, '0, 3'd2, data, result);
      tries++;
    end while ((result != 0 || data[STATUS_SWEEP]) && tries < 400);
    if (result != 0 || data[STATUS_SWEEP]) begin
      fail("core not ready after reset");
    end
  endtask

  task automatic bring_up(input logic [15:0] heaps, input int pool_words, input int pool_size = 1024);
    wait_core_ready();
    pool_start(pool_size, pool_words);
    enable_heaps(heaps);
  endtask

  // WORKLOAD
  real throughput_gbps = 0.0;

  task automatic test_workload();
    logic [25:0] warm_keys [4][$];
    logic [25:0] l2_keys [4][$];
    longint      start_edge;
    longint      start_count;
    longint      window_count;
    localparam int WINDOW = 1024;

    // COLD MISSES, THEN L2 HITS THAT FILL THE MICRO-TLBS
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 8; i++) begin
        warm_keys[p].push_back(new_page(p, MAPPED));
      end
      stream(p, warm_keys[p], 8);
    end
    settle("workload first touch");
    for (int p = 0; p < 4; p++) begin
      stream(p, warm_keys[p], 8);
    end
    settle("workload micro-TLB fill");

    // MICRO-TLB WINDOW
    // Every write of the window hits its micro-TLB and the memory is always ready.
    for (int p = 0; p < 4; p++) begin
      stream(p, warm_keys[p], WINDOW + 400);
    end
    cycles(160);
    start_edge = core_edge;
    start_count = w_total;
    window_ready = 1;
    window_open = 1;
    cycles(WINDOW);
    window_open = 0;
    window_count = w_total - start_count;
    throughput_gbps = 16.0 * real'(window_count) / (real'(WINDOW) * period_ns);
    $display("workload: %0d W handshakes in %0d cycles from edge %0d, %0.2f GB/s", window_count, WINDOW, start_edge, throughput_gbps);
    check(window_ready, "workload: a subordinate was not ready during the throughput window");
    check(window_count == 4 * WINDOW, $sformatf("workload: %0d W handshakes in the window, expected %0d", window_count, 4 * WINDOW));
    settle("workload micro-TLB window");

    // L2 HITS
    // Each port cycles through 16 pages, so every write misses its micro-TLB and hits the L2.
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 16; i++) begin
        l2_keys[p].push_back(new_page(p, MAPPED));
      end
      stream(p, l2_keys[p], 16);
    end
    settle("workload L2 first touch");
    for (int p = 0; p < 4; p++) begin
      stream(p, l2_keys[p], 256);
    end
    settle("workload L2 hits");
    $display("workload: L2 hits checked %0d, longest %0d cycles", sb.checked_latency[2], sb.max_latency[2]);

    // MISSES, WALKS, REPLAYS AND REFILLS
    // The pool starts short, so grants wait for refills that the driver adds during traffic.
    fork
      begin
        for (int n = 0; n < 6; n++) begin
          cycles(500);
          pool_add(6);
        end
      end
      begin
        for (int p = 0; p < 4; p++) begin
          for (int j = 0; j < 12; j++) begin
            logic [25:0] key;
            case (j % 4)
              0, 2: key = new_page(p, FRESH);
              1: key = new_page(p, MAPPED);
              default: key = (j == 7) ? new_page(p, NO_LEVEL1) : ((j == 11) ? new_page(p, BEYOND) : new_page(p, FRESH));
            endcase
            for (int n = 0; n < 20; n++) begin
              void'(put(p, key));
              if (n % 5 == 4) begin
                void'(put(p, l2_keys[p][(j + n) % 16]));
              end
            end
          end
        end
      end
    join
    settle("workload misses and refills", 60000);
    check(sb.image_mismatches() == 0, "workload: memory image");
    $display("workload: accepted %0d %0d %0d %0d, discarded %0d, grants %0d, walk reads %0d, refill reads %0d",
             sb.accepted[0], sb.accepted[1], sb.accepted[2], sb.accepted[3], sb.discarded, sb.grants, sb.walk_reads, sb.refill_reads);
  endtask

  // HIT AND REPLAY TESTS
  // Warms a set of pages on one port: a miss and walk, then an L2 hit that fills the micro-TLB.
  task automatic warm_up(input int port, input logic [25:0] keys [$], input string label);
    stream(port, keys, keys.size());
    settle({label, " first touch"});
    stream(port, keys, keys.size());
    settle({label, " micro-TLB fill"});
  endtask

  task automatic r02_hit_behind_miss();
    logic [25:0] warm_keys [4][$];
    logic [25:0] l2_keys [4][$];
    sweep_all();
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 4; i++) begin
        warm_keys[p].push_back(new_page(p, MAPPED));
      end
      for (int i = 0; i < 2; i++) begin
        l2_keys[p].push_back(new_page(p, MAPPED));
      end
    end
    for (int p = 0; p < 4; p++) begin
      stream(p, warm_keys[p], 4);
      stream(p, l2_keys[p], 2);
    end
    settle("r02 first touch");
    for (int p = 0; p < 4; p++) begin
      stream(p, warm_keys[p], 4);
    end
    settle("r02 micro-TLB fill");

    // Hits, L2 hits and single misses interleaved; a hit right after a miss must not wait for it.
    for (int p = 0; p < 4; p++) begin
      for (int n = 0; n < 48; n++) begin
        case (n % 6)
          0, 2, 4: void'(put(p, warm_keys[p][n % 4]));
          1: void'(put(p, new_page(p, FRESH), 0, HINT_SINGLE));
          3: void'(put(p, l2_keys[p][(n / 6) % 2]));
          default: void'(put(p, new_page(p, MAPPED), 0, HINT_SINGLE));
        endcase
      end
    end
    settle("r02 mixed stream");
    $display("r02_hit_behind_miss: micro-TLB hits checked %0d (longest %0d), L2 hits checked %0d (longest %0d)",
             sb.checked_latency[1], sb.max_latency[1], sb.checked_latency[2], sb.max_latency[2]);
  endtask

  task automatic r03_hits_after_drain();
    logic [25:0] hit_key [$];
    logic [25:0] fresh_key;
    logic [25:0] fresh_keys [$];
    logic [25:0] table_ppn;
    longint      count_before;
    longint      accepted;
    sweep_all();
    hit_key.push_back(new_page(0, MAPPED));
    warm_up(0, hit_key, "r03");

    // FILL THE REPLAY FIFO
    table_ppn = held_table(0, 1, FRESH, -1, fresh_keys);
    fresh_key = fresh_keys[0];
    memory.hold_page[table_ppn] = 1;
    count_before = source.handshakes[0];
    for (int n = 0; n < 72; n++) begin
      void'(put(0, fresh_key));
    end
    stream(0, hit_key, 48);
    cycles(600);
    accepted = source.handshakes[0] - count_before;
    $display("r03_hits_after_drain: %0d writes to the fresh page accepted while its walk was held", accepted);
    // The lane may keep a few words in reserve for writes in flight, so it need not fill all 64.
    check(accepted >= 49 && accepted <= 65, $sformatf("r03: %0d writes accepted into a 64-word replay FIFO", accepted));
    check(bin_ready[0] == 1'b0, "r03: port 0 ready with its replay FIFO full");

    // RELEASE AND DRAIN
    memory.release_page(table_ppn);
    settle("r03 drain then hits");
    $display("r03_hits_after_drain: micro-TLB hits after the drain checked %0d, longest %0d", sb.checked_latency[1], sb.max_latency[1]);
  endtask

  // Returns the largest span of accept edges over the last count writes of a port's log.
  function automatic longint tail_span(input int port, input int count);
    int size;
    size = accept_edges[port].size();
    if (size < count) begin
      return 1000000;
    end
    return accept_edges[port][size - 1] - accept_edges[port][size - count] + 1;
  endfunction

  task automatic r04_fresh_page_stream();
    logic [25:0] fresh_key;
    longint      span;
    sweep_all();
    fresh_key = new_page(1, FRESH);
    accept_edges[1].delete();
    log_accepts = 1;
    for (int n = 0; n < 320; n++) begin
      void'(put(1, fresh_key, 0, HINT_NONE));
    end
    settle("r04 fresh page stream");
    log_accepts = 0;
    span = tail_span(1, 160);
    $display("r04_fresh_page_stream: last 160 of 320 writes accepted over %0d cycles", span);
    check(span <= 162, $sformatf("r04: the rate did not return to one write a cycle after the drain (%0d cycles for 160)", span));
  endtask

  task automatic r04_heap_alias_stream();
    logic [25:0] alias_keys [3];
    logic [25:0] hit_key [$];
    longint      span;
    sweep_all();
    // One page number in heaps 0, 1 and 2: one bank and set, three tags.
    for (int h = 0; h < 3; h++) begin
      alias_keys[h] = page_at(h, 22'h0_0105, MAPPED);
    end
    hit_key.push_back(alias_keys[0]);
    warm_up(0, hit_key, "r04 alias");

    // EVICT WHILE PORT 0 HITS
    stream(0, hit_key, 400);
    cycles(60);
    for (int n = 0; n < 4; n++) begin
      void'(put(1, alias_keys[1], 0, HINT_NONE));
      void'(put(2, alias_keys[2], 0, HINT_NONE));
    end
    settle("r04 eviction under hits");

    // PORT 3 MISSES THE PAGE WHILE PORT 0 STREAMS
    // Port 0's writes may replay while port 3's entry walks, so they carry no bound here.
    accept_edges[0].delete();
    log_accepts = 1;
    for (int n = 0; n < 400; n++) begin
      void'(put(0, alias_keys[0], 0, HINT_NONE));
    end
    cycles(40);
    for (int n = 0; n < 8; n++) begin
      void'(put(3, alias_keys[0], 0, HINT_NONE));
    end
    settle("r04 alias miss");
    log_accepts = 0;
    span = tail_span(0, 200);
    $display("r04_heap_alias_stream: port 0's last 200 of 400 writes accepted over %0d cycles", span);
    check(span <= 202, $sformatf("r04: port 0 below one write a cycle after port 3's walk (%0d cycles for 200)", span));

    // BACK TO HITS
    accept_edges[0].delete();
    log_accepts = 1;
    stream(0, hit_key, 300);
    settle("r04 hits after the alias");
    log_accepts = 0;
    span = tail_span(0, 300);
    check(span <= 300, $sformatf("r04: 300 hits took %0d cycles", span));
    $display("r04_heap_alias_stream: 300 hits over %0d cycles, micro-TLB longest %0d", span, sb.max_latency[1]);
  endtask

  // B is withheld on every manager while each port streams hits, so each must stop at 16 writes past AW.
  task automatic awaiting_b_limit();
    logic [25:0] keys [4][$];
    logic [31:0] data;
    for (int p = 0; p < 4; p++) begin
      keys[p].push_back(new_page(p, MAPPED));
      stream(p, keys[p], 1, HINT_NONE);
    end
    settle("awaiting B first touch");
    for (int p = 0; p < 4; p++) begin
      stream(p, keys[p], 1, HINT_NONE);
    end
    settle("awaiting B micro-TLB fill");
    memory.b_hold = 4'hF;
    for (int p = 0; p < 4; p++) begin
      stream(p, keys[p], 40, HINT_NONE);
    end
    cycles(200);
    for (int p = 0; p < 4; p++) begin
      check(sb.b_fifo[p].size() == 16, $sformatf("awaiting B: %0d writes of manager %0d past AW with B withheld, expected 16", sb.b_fifo[p].size(), p));
      check(!aw_valid[p], $sformatf("awaiting B: manager %0d presents AWVALID with 16 writes awaiting B", p));
      reg_read(AWAITING_B_0 + 12'(4 * p), data);
      check(data[6:0] == 7'd16, $sformatf("awaiting B: AWAITING_B_%0d reads %0d with B withheld, expected 16", p, data[6:0]));
    end

    // Responses return one manager at a time, so each count is seen falling alone.
    for (int p = 0; p < 4; p++) begin
      memory.b_hold[p] = 1'b0;
      cycles(60);
      reg_read(AWAITING_B_0 + 12'(4 * p), data);
      check(data[6:0] < 7'd16, $sformatf("awaiting B: AWAITING_B_%0d still reads %0d after its responses were released", p, data[6:0]));
      for (int q = p + 1; q < 4; q++) begin
        reg_read(AWAITING_B_0 + 12'(4 * q), data);
        check(data[6:0] == 7'd16, $sformatf("awaiting B: AWAITING_B_%0d reads %0d while its B is still withheld", q, data[6:0]));
      end
    end
    settle("awaiting B limit");
    for (int p = 0; p < 4; p++) begin
      reg_expect(AWAITING_B_0 + 12'(4 * p), 32'h7F, 32'd0, $sformatf("awaiting B: AWAITING_B_%0d after the responses", p));
    end
    $display("awaiting_b_limit: every manager stopped at 16 writes awaiting B and read 16, then drained");
  endtask

  // A write held at the pins by AWREADY and WREADY low has not passed AW, so only the lane can show that
  // the block is busy: STATUS idle must read 0 until the write has issued.
  task automatic status_idle_held_write();
    logic [25:0] keys [4][$];
    logic [31:0] data;
    for (int p = 0; p < 4; p++) begin
      keys[p].push_back(new_page(p, MAPPED));
      stream(p, keys[p], 1, HINT_NONE);
    end
    settle("idle first touch");
    for (int p = 0; p < 4; p++) begin
      stream(p, keys[p], 1, HINT_NONE);
    end
    settle("idle micro-TLB fill");
    for (int p = 0; p < 4; p++) begin
      for (int held = 1; held <= 3; held += 2) begin
        memory.ready_low[p] = 1'b1;
        stream(p, keys[p], held, HINT_NONE);
        cycles(30);
        reg_read(STATUS, data);
        check(!data[STATUS_IDLE], $sformatf("idle: STATUS reads %h with %0d write(s) of port %0d held at the pins", data, held, p));
        reg_expect(AWAITING_B_0 + 12'(4 * p), 32'h7F, 32'd0, $sformatf("idle: AWAITING_B_%0d with AWREADY low", p));
        memory.ready_low[p] = 1'b0;
        settle($sformatf("idle with port %0d held", p));
      end
    end
    $display("status_idle_held_write: STATUS idle read 0 with writes held at the pins of each manager");
  endtask

  // CLOCK PHASE
  realtime core_rise_last = 0;
  realtime core_rise_step = 0;

  always @(posedge core_clk) begin
    core_rise_step = $realtime - core_rise_last;
    core_rise_last = $realtime;
  end

  // Waits for a fabric falling edge at whose next rising edge the core edges keep the same count in each of
  // the next twelve fabric cycles as at the first edge chosen, with none of them within 10 ps of a fabric
  // rising edge. A register access started there then samples at the same core edge counted from that
  // fabric edge, because its synchronizers see each fabric edge at the same core edge.
  string phase_signature = "";

  task automatic fabric_phase_aligned();
    realtime fabric_rise;
    realtime lead;
    realtime span;
    string   signature;
    bit      near;
    int      tries;
    tries = 0;
    forever begin
      @(negedge fabric_clk);
      fabric_rise = $realtime + 2.5;
      lead = core_rise_last;
      while (lead <= fabric_rise) begin
        lead += core_rise_step;
      end
      lead -= fabric_rise;
      signature = "";
      near = 0;
      for (int r = 1; r <= 12; r++) begin
        span = 5.0 * r - lead;
        signature = {signature, $sformatf(" %0d", int'($floor(span / core_rise_step)) + 1)};
        if (span - $floor(span / core_rise_step) * core_rise_step < 0.01
            || $ceil(span / core_rise_step) * core_rise_step - span < 0.01) begin
          near = 1;
        end
      end
      tries++;
      if (!near && lead > 0.01 && (phase_signature == "" || signature == phase_signature)) begin
        phase_signature = signature;
        break;
      end
      if (tries > 100) begin
        fail($sformatf("no fabric edge found with the core edge counts%s", phase_signature));
        break;
      end
    end
  endtask

  // One micro-TLB hit per trial is accepted a chosen number of core edges after a fabric edge, while STATUS
  // is read from that edge at a fixed clock phase, so the read samples at the same core edge in every trial
  // and the trials move the write across it one cycle at a time. The write is held by its lane or awaits B
  // from its handshake until its B, so STATUS idle must read 1, then 0 over one unbroken run of trials, then 1.
  localparam int IDLE_SWEEP_TRIALS = 28;

  task automatic status_idle_hit_sweep();
    logic [25:0] keys [4][$];
    logic [31:0] data;
    int          result;
    bit          idle_bits [IDLE_SWEEP_TRIALS];
    int          runs;
    string       line;
    for (int p = 0; p < 4; p++) begin
      keys[p].push_back(new_page(p, MAPPED));
      stream(p, keys[p], 1, HINT_NONE);
    end
    settle("idle sweep first touch");
    for (int p = 0; p < 4; p++) begin
      stream(p, keys[p], 1, HINT_NONE);
    end
    settle("idle sweep micro-TLB fill");

    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < IDLE_SWEEP_TRIALS; k++) begin
        fabric_phase_aligned();
        fork
          registers::access(STATUS, 1'b0, '0, 3'd2, data, result);
          begin
            @(posedge fabric_clk);
            repeat (k) @(posedge core_clk);
            @(negedge core_clk);
            void'(put(p, keys[p][0], 0, HINT_NONE));
          end
        join
        check(result == 0, $sformatf("idle sweep: STATUS read ended with %s", (result == 1) ? "ERROR" : "no response"));
        idle_bits[k] = data[STATUS_IDLE];
        wait_issued(p, 200, "idle sweep");
        cycles(24);
      end

      // ONE RUN OF ZEROS, BRACKETED BY ONES
      runs = 0;
      line = "";
      for (int k = 0; k < IDLE_SWEEP_TRIALS; k++) begin
        line = {line, idle_bits[k] ? "1" : "0"};
        if (!idle_bits[k] && (k == 0 || idle_bits[k - 1])) begin
          runs++;
        end
      end
      $display("status_idle_hit_sweep: port %0d, STATUS idle by trial: %s", p, line);
      check(idle_bits[0] && idle_bits[IDLE_SWEEP_TRIALS - 1],
            $sformatf("idle sweep: port %0d, the trials do not reach idle on both sides of the write (%s)", p, line));
      check(runs == 1, $sformatf("idle sweep: port %0d, STATUS idle read 1 while the write was in the block (%s)", p, line));
    end
    settle("idle sweep");
  endtask

  // MISS QUEUE TESTS
  localparam int MQ_DEPTH = mmu_pkg::MQ_DEPTH;

  // One write each to count pages whose walks wait on a held table, so each keeps an entry live.
  task automatic hold_entries(input int port, input int count, output logic [25:0] table_ppn);
    logic [25:0] keys [$];
    int waited;
    table_ppn = held_table(port, count, MAPPED, -1, keys);
    memory.hold_page[table_ppn] = 1;
    foreach (keys[i]) begin
      void'(put(port, keys[i], 0, HINT_NONE));
    end
    waited = 0;
    while (source.left(port) > 0 && waited < 2000) begin
      cycles(1);
      waited++;
    end
    cycles(24);
  endtask

  task automatic one_page_two_ports(input int first, input int second, input int offset, input bit full, input string label);
    logic [25:0] key;
    logic [25:0] table_ppn;
    longint      grants_before;
    int          filler;
    filler = (first >= 2) ? 0 : 2;
    if (full) begin
      hold_entries(filler, MQ_DEPTH, table_ppn);
    end
    key = new_page(first, FRESH);
    grants_before = sb.grants;
    void'(put(first, key, 0, HINT_NONE));
    void'(put(second, key, offset, HINT_NONE));
    if (full) begin
      cycles(60 + offset);
      check(!bin_ready[first] && !bin_ready[second],
            $sformatf("%s offset %0d: ports %0d and %0d not held by a full miss queue (ready %b)", label, offset, first, second, bin_ready));
      memory.release_page(table_ppn);
    end
    settle($sformatf("%s offset %0d%s", label, offset, full ? " full" : ""));
    check(sb.grants - grants_before == 1, $sformatf("%s offset %0d: %0d grants for one fresh page", label, offset, sb.grants - grants_before));
    check(sb.entry_written.exists(key), $sformatf("%s offset %0d: no entry write for the page", label, offset));
  endtask

  // Every miss-queue index in turn holds a fresh page of heap 2 that two ports miss: port 3 first takes the
  // entries below it with held walks of heap 3, then port 0 misses the page and port 1 misses it while its
  // walk waits. LIVE_HEAPS must show heaps 2 and 3 alone, and the page must get one grant and one entry write.
  task automatic miss_queue_entry_keys();
    logic [25:0] keys [$];
    logic [25:0] table_ppn;
    logic [25:0] filler_table;
    logic [39:0] entry_address;
    logic [31:0] live;
    longint      grants_before;
    int          waited;
    pool_add(MQ_DEPTH / 2);
    for (int index = 0; index < MQ_DEPTH; index++) begin
      if (index > 0) begin
        hold_entries(3, index, filler_table);
      end
      table_ppn = held_table(2, 1, FRESH, -1, keys);
      entry_address = level2_entry_address(keys[0]);
      memory.hold_page[table_ppn] = 1;
      grants_before = sb.grants;
      void'(put(0, keys[0], 0, HINT_NONE));
      waited = 0;
      while (!memory.held_read(entry_address) && waited < 400) begin
        cycles(1);
        waited++;
      end
      check(memory.held_read(entry_address), $sformatf("entry keys: index %0d, the walk never read its level-2 entry", index));
      void'(put(1, keys[0], 0, HINT_NONE));
      cycles(40);
      reg_read(LIVE_HEAPS, live);
      check(live[15:0] == ((index > 0) ? 16'h000C : 16'h0004),
            $sformatf("entry keys: index %0d, LIVE_HEAPS reads %h with entries of heaps 2 and 3 live", index, live[15:0]));
      memory.release_page(table_ppn);
      if (index > 0) begin
        memory.release_page(filler_table);
      end
      settle($sformatf("entry keys, index %0d", index));
      check(sb.grants - grants_before == 1 && sb.entry_written.exists(keys[0]),
            $sformatf("entry keys: index %0d, %0d grants for one fresh page missed by two ports", index, sb.grants - grants_before));
    end
    $display("miss_queue_entry_keys: a fresh page in each of the %0d entries merged two ports' misses", MQ_DEPTH);
  endtask

  task automatic r01_two_lanes_one_page();
    for (int offset = 0; offset <= 6; offset++) begin
      one_page_two_ports(0, 1, offset, 0, "r01");
    end
    for (int offset = 0; offset <= 6; offset++) begin
      one_page_two_ports(0, 1, offset, 1, "r01");
    end
    $display("r01_two_lanes_one_page: 14 cases, one grant and one entry write each");
  endtask

  task automatic s2_held_lanes_one_page();
    int offsets [4] = '{0, 1, 2, 5};
    foreach (offsets[i]) begin
      one_page_two_ports(2, 3, offsets[i], 1, "s2");
    end
    $display("s2_held_lanes_one_page: 4 cases with the miss queue full, one grant each");
  endtask

  task automatic r10_full_fifo_realloc();
    logic [25:0] a_keys [$];
    logic [25:0] b_keys [$];
    logic [25:0] a_table;
    logic [25:0] b_table;
    logic [25:0] c_table;
    logic [25:0] other_key;
    int          held_serial;
    int          waited;

    // PAGE B WAITS IN LANE 1, PAGE A FILLS LANE 0
    a_table = held_table(0, 1, FRESH, -1, a_keys);
    b_table = held_table(1, 1, MAPPED, -1, b_keys);
    memory.hold_page[a_table] = 1;
    memory.hold_page[b_table] = 1;
    for (int n = 0; n < 4; n++) begin
      void'(put(1, b_keys[0], 0, HINT_NONE));
    end
    cycles(40);
    for (int n = 0; n < 55; n++) begin
      void'(put(0, a_keys[0], 0, HINT_NONE));
    end
    held_serial = put(0, b_keys[0], 0, HINT_NONE);
    waited = 0;
    while (source.left(0) > 0 && waited < 1500) begin
      cycles(1);
      waited++;
    end
    check(source.left(0) == 0, "r10: port 0 did not accept the write behind its nearly full FIFO");
    cycles(20);

    // EVERY OTHER ENTRY TAKEN, THEN B COMPLETES AND LANE 1 DRAINS
    hold_entries(3, MQ_DEPTH - 2, c_table);
    other_key = new_page(2, MAPPED);
    void'(put(2, other_key, 0, HINT_NONE));
    cycles(20);
    memory.release_page(b_table);
    cycles(300);

    // LANE 0 DRAINS A AND THEN THE HELD WRITE
    memory.release_page(a_table);
    cycles(400);
    memory.release_page(c_table);
    settle("r10 full FIFO and reallocation");
    $display("r10_full_fifo_realloc: write %0d held behind a full FIFO issued to page %h of its own key", held_serial, mapped_ppn(b_keys[0]));
  endtask

  task automatic s3_alloc_wait_drain();
    logic [25:0] p_keys [$];
    logic [25:0] p_table;
    logic [25:0] q_table;
    logic [25:0] q_key;
    int          waited;
    p_table = held_table(1, 1, MAPPED, -1, p_keys);
    memory.hold_page[p_table] = 1;
    for (int n = 0; n < 3; n++) begin
      void'(put(1, p_keys[0], 0, HINT_NONE));
    end
    cycles(40);
    hold_entries(3, MQ_DEPTH - 1, q_table);
    q_key = new_page(1, FRESH);
    void'(put(1, q_key, 0, HINT_NONE));
    cycles(80);
    check(!bin_ready[1], "s3: port 1 not held by the full miss queue");

    // The head completes; the lane must drain although its held write waits for an entry.
    memory.release_page(p_table);
    waited = 0;
    while (sb.outstanding[1] > 0 && waited < 1500) begin
      cycles(1);
      waited++;
    end
    check(sb.outstanding[1] == 0, $sformatf("s3: port 1 still has %0d writes after its head completed (drain blocked by the held write)", sb.outstanding[1]));
    memory.release_page(q_table);
    settle("s3 drain before allocation");
    $display("s3_alloc_wait_drain: port 1 drained and allocated in %0d cycles with the miss queue full", waited);
  endtask

  // BANK TESTS
  int revision = 0;

  // Pages that the L2 holds in one bank, each in its own set, walked by port 2 and never seen by the others.
  task automatic resident_pages(input int heap, input int bank, input int count, output logic [25:0] keys [$]);
    keys.delete();
    for (int n = 0; n < count; n++) begin
      keys.push_back(new_page(heap, MAPPED, bank));
    end
    stream(2, keys, count, HINT_NONE);
    settle("resident pages");
  endtask

  // Releases a held walk of one page in the bank and offers an L2 lookup from each listed port
  // at a chosen offset; returns the offset of the first port's accept from the walk's R handshake.
  logic [25:0] lookup_keys [$];
  int          next_lookup = 0;

  task automatic lookup_against_fill(input int miss_port, input logic [3:0] ports, input int gap, input int bank,
                                     output int offset, output int latency);
    logic [25:0] walk_keys [$];
    logic [25:0] table_ppn;
    logic [39:0] entry_address;
    int          serials [4];
    int          first;
    int          waited;
    table_ppn = held_table(miss_port, 1, MAPPED, bank, walk_keys);
    memory.hold_page[table_ppn] = 1;
    entry_address = level2_entry_address(walk_keys[0]);
    void'(put(miss_port, walk_keys[0], 0, HINT_NONE));
    waited = 0;
    while (!memory.held_read(entry_address) && waited < 400) begin
      cycles(1);
      waited++;
    end
    check(memory.held_read(entry_address), "arbitration: the walk never read its level-2 entry");
    cycles(8);
    memory.release_page(table_ppn, 0);
    first = -1;
    for (int p = 0; p < 4; p++) begin
      if (ports[p]) begin
        serials[p] = put(p, lookup_keys[next_lookup], gap);
        next_lookup++;
        if (first < 0) begin
          first = p;
        end
      end
    end
    cycles(gap + 40);
    offset = int'(sb.accept_of[serials[first]] - memory.response_cycle[entry_address]);
    latency = int'(sb.latency_of[serials[first]]);
  endtask

  // Two pages under one level-1 entry are walked one after the other with nothing in between, so the
  // second walk must take the level-1 entry from the walk cache. Eight level-1 entries use both ways.
  task automatic walk_cache_reuse();
    logic [25:0] first;
    logic [25:0] second;
    logic [39:0] level1;
    for (int n = 0; n < 8; n++) begin
      first = page_at(n % 4, {11'h0E0 + 11'(n), 11'd5}, MAPPED);
      second = page_at(n % 4, {11'h0E0 + 11'(n), 11'd9}, MAPPED);
      level1 = memory_image::level1_address(plan::heap_root[n % 4], {first, 14'd0});
      void'(put(n % 4, first, 0, HINT_NONE));
      settle("walk cache first page");
      void'(put(n % 4, second, 0, HINT_NONE));
      settle("walk cache second page");
      check(memory.reads_of.exists(level1) && memory.reads_of[level1] == 1,
            $sformatf("walk cache: level-1 entry %h read %0d times for two pages walked in turn", level1,
                      memory.reads_of.exists(level1) ? memory.reads_of[level1] : 0));
    end
    $display("walk_cache_reuse: 8 level-1 entries each read once for two pages");
  endtask

  task automatic revision_arbitration();
    logic [31:0] data;
    logic [25:0] backlog_keys [$];
    logic [25:0] backlog_table;
    int          offset;
    int          latency;
    int          loaded_worst;
    int          control_worst;
    string       loaded_line;
    string       control_line;

    reg_read(REVISION, data);
    revision = int'(data[7:0]);
    $display("revision: REVISION reads %h", data);
    check(data == 32'hA0 || data == 32'hB0, $sformatf("REVISION %h is neither A0 nor B0", data));

    sweep_all();
    resident_pages(2, 1, 44, lookup_keys);
    next_lookup = 0;
    sb.log_latency = 1;

    // PORT 0 HOLDS MORE THAN 48 REPLAYS
    backlog_table = held_table(0, 1, MAPPED, -1, backlog_keys);
    memory.hold_page[backlog_table] = 1;
    for (int n = 0; n < 52; n++) begin
      void'(put(0, backlog_keys[0], 0, HINT_NONE));
    end
    while (source.left(0) > 0) begin
      cycles(1);
    end
    cycles(20);

    // A lookup from port 0 is swept across the fill of a walk that port 1 completes in the same bank.
    loaded_worst = 0;
    loaded_line = "";
    for (int gap = 0; gap <= 20; gap++) begin
      lookup_against_fill(1, 4'b0001, gap, 1, offset, latency);
      loaded_line = {loaded_line, $sformatf(" %0d:%0d", offset, latency)};
      if (latency > loaded_worst) begin
        loaded_worst = latency;
      end
    end
    memory.release_page(backlog_table);
    settle("arbitration with a replay backlog");

    control_worst = 0;
    control_line = "";
    for (int gap = 0; gap <= 20; gap++) begin
      lookup_against_fill(1, 4'b0001, gap, 1, offset, latency);
      control_line = {control_line, $sformatf(" %0d:%0d", offset, latency)};
      if (latency > control_worst) begin
        control_worst = latency;
      end
    end
    settle("arbitration without a backlog");
    sb.log_latency = 0;
    $display("revision: offset:latency with 52 replays on port 0:%s", loaded_line);
    $display("revision: offset:latency with none:%s", control_line);

    // A0 lets the fill win, so some offset costs the lookup a cycle; B0 lets port 0 win with its backlog.
    check(control_worst >= 5, $sformatf("revision: no lookup met the fill (worst %0d cycles), so the sweep does not cover it", control_worst));
    if (revision == 8'hA0) begin
      check(loaded_worst >= 5, $sformatf("revision A0: a fill must win over a lookup from a lane with a backlog (worst %0d cycles)", loaded_worst));
    end else if (revision == 8'hB0) begin
      check(loaded_worst <= 4, $sformatf("revision B0: a lookup from a lane with more than 48 replays must win over a fill (worst %0d cycles)", loaded_worst));
    end
    $display("revision: worst L2 hit %0d cycles with a backlog, %0d without", loaded_worst, control_worst);
  endtask

  task automatic r05_fill_contention();
    int          offset;
    int          latency;
    sweep_all();
    resident_pages(3, 2, 88, lookup_keys);
    next_lookup = 0;
    for (int gap = 0; gap <= 20; gap++) begin
      lookup_against_fill(1, 4'b1111, gap, 2, offset, latency);
    end
    settle("r05 fill contention");
    $display("r05_fill_contention: 21 rounds of four lookups against a fill in bank 2, L2 hits checked %0d, longest %0d",
             sb.checked_latency[2], sb.max_latency[2]);
  endtask

  task automatic s4_fill_spacing();
    logic [25:0] walk_keys [$];
    logic [25:0] head_keys [$];
    logic [25:0] table_ppn;
    logic [25:0] head_table;
    int          reads_before [$];
    longint      checked_before;
    sweep_all();
    resident_pages(0, 3, 80, lookup_keys);
    checked_before = sb.checked_latency[2];

    // Port 1's replay head waits on a held walk in bank 0, so its lane does not drain when the
    // bank-3 walks behind it complete, and all four ports can look bank 3 up during the fills.
    head_table = held_table(1, 1, MAPPED, 0, head_keys);
    memory.hold_page[head_table] = 1;
    void'(put(1, head_keys[0], 0, HINT_NONE));

    // SIX WALKS IN BANK 3 RETURN BACK TO BACK
    table_ppn = held_table(1, 6, MAPPED, 3, walk_keys);
    memory.hold_page[table_ppn] = 1;
    foreach (walk_keys[i]) begin
      void'(put(1, walk_keys[i], 0, HINT_NONE));
    end
    cycles(150);
    memory.release_page(table_ppn, 0);
    for (int n = 0; n < 20; n++) begin
      for (int p = 0; p < 4; p++) begin
        void'(put(p, lookup_keys[20 * p + n]));
      end
    end
    while (source.left_all() > 0) begin
      cycles(1);
    end
    cycles(40);
    memory.release_page(head_table);
    settle("s4 fills back to back");
    check(sb.checked_latency[2] - checked_before >= 60,
          $sformatf("s4: only %0d L2 hits judged against the bound", sb.checked_latency[2] - checked_before));
    foreach (walk_keys[i]) begin
      reads_before.push_back(memory.reads_of[level2_entry_address(walk_keys[i])]);
    end

    // A fill that was lost would make these lookups walk again.
    foreach (walk_keys[i]) begin
      void'(put(i % 2 == 0 ? 0 : 3, walk_keys[i]));
    end
    settle("s4 lookups of the filled pages");
    foreach (walk_keys[i]) begin
      check(memory.reads_of[level2_entry_address(walk_keys[i])] == reads_before[i],
            $sformatf("s4: page %h walked again after its fill, so the fill was lost", walk_keys[i]));
    end
    $display("s4_fill_spacing: six fills in bank 3 under lookups from four ports, %0d L2 hits judged, none lost, L2 longest %0d",
             sb.checked_latency[2] - checked_before, sb.max_latency[2]);
  endtask

  task automatic r06_overwrite_models();
    logic [25:0] same_set [$];
    logic [25:0] fillers [$];
    longint      grants_before;
    sweep_all();

    // L2 WAYS
    // Six keys of one bank and set, so fills keep overwriting valid ways.
    for (int k = 1; k <= 6; k++) begin
      same_set.push_back(page_at(3, {11'(k >> 1), 1'(k & 1), 10'h2A5}, MAPPED));
    end
    for (int k = 0; k < 4; k++) begin
      fillers.push_back(new_page(3, MAPPED));
    end
    for (int round = 0; round < 6; round++) begin
      foreach (same_set[i]) begin
        void'(put(3, same_set[i], 0, HINT_NONE));
        void'(put(3, fillers[(i + round) % 4], 0, HINT_NONE));
      end
    end
    settle("r06 L2 way overwrite");

    // FREE-STACK SLOTS
    // Pages pushed into slots that grants emptied must come back as the new words only.
    grants_before = sb.grants;
    for (int round = 0; round < 3; round++) begin
      pool_add(2);
      cycles(100);
      for (int n = 0; n < 4; n++) begin
        void'(put(n, new_page(n, FRESH), 0, HINT_NONE));
      end
      settle($sformatf("r06 free-stack round %0d", round));
    end
    check(sb.grants - grants_before == 12, $sformatf("r06: %0d grants, expected 12", sb.grants - grants_before));
    check(sb.image_mismatches() == 0, "r06: memory image");
    $display("r06_overwrite_models: 36 lookups over six keys of one set, 12 grants through reused stack slots");
  endtask

  // POOL AND ERROR TESTS
  task automatic r11_refill_error();
    logic [39:0] bad_word;
    logic [31:0] data;
    logic [25:0] keys [3];
    pool_start(16, 1);
    reg_poll(FREE_COUNT, 32'h3FF, 32'd2, 40, "r11 first refill");

    // The second word answers SLVERR; its pages must never be granted.
    bad_word = ring_base + 40'd8;
    memory.read_error[bad_word] = 2'b10;
    pool_add(2);
    reg_poll(STATUS, 32'h1 << STATUS_POOL_ERROR, 32'h1 << STATUS_POOL_ERROR, 60, "r11 pool error");
    reg_expect(STATUS, 32'h1 << STATUS_POOL_STOPPED, 32'h1 << STATUS_POOL_STOPPED, "r11 pool stopped");
    sb.pool_stopped = 1;
    reg_expect(IRQ_STATUS, 32'h8, 32'h8, "r11 pool error interrupt");
    reg_expect(POOL_CONSUMER, 32'hFFFFF, 32'd1, "r11 consumer stays on the failed word");
    reg_expect(FREE_COUNT, 32'h3FF, 32'd2, "r11 nothing pushed from the failed word");
    check(sb.refill_errors == 1, $sformatf("r11: %0d refill errors seen", sb.refill_errors));

    // Three grants: the third waits until the restarted pool reads the word again.
    for (int n = 0; n < 3; n++) begin
      keys[n] = new_page(n, FRESH);
      void'(put(n, keys[n], 0, HINT_NONE));
    end
    reg_poll(STATUS, 32'h1 << STATUS_POOL_EMPTY, 32'h1 << STATUS_POOL_EMPTY, 60, "r11 grant waits");
    memory.read_error.delete(bad_word);
    reg_write(IRQ_STATUS, 32'h8);
    sb.pool_stopped = 0;
    reg_write(POOL_CONTROL, 32'd1);
    settle("r11 refill error");
    reg_expect(STATUS, 32'h1 << STATUS_POOL_ERROR, 32'h0, "r11 pool error cleared by the restart");
    reg_expect(POOL_CONSUMER, 32'hFFFFF, 32'd3, "r11 consumer after the restart");
    $display("r11_refill_error: failed word re-read after the restart, %0d refill reads, %0d errors", sb.refill_reads, sb.refill_errors);
  endtask

  // The ring has an odd size, so the consumer wraps after three words.
  task automatic r11_odd_pool();
    longint grants_before;
    pool_start(3, 0);
    grants_before = sb.grants;
    for (int round = 0; round < 4; round++) begin
      pool_add(round == 0 ? 2 : 1);
      for (int n = 0; n < ((round == 0) ? 3 : 2); n++) begin
        void'(put(n, new_page(n, FRESH), 0, HINT_NONE));
      end
      settle($sformatf("r11 odd pool round %0d", round));
    end
    reg_expect(POOL_CONSUMER, 32'hFFFFF, 32'(sb.pool_consumer), "r11 odd pool consumer");
    check(sb.grants - grants_before == 9, $sformatf("r11 odd pool: %0d grants, expected 9", sb.grants - grants_before));
    $display("r11_odd_pool: ring of 3 words wrapped, 9 grants, consumer %0d, producer %0d", sb.pool_consumer, producer);
  endtask

  task automatic r12_entry_write_error();
    logic [25:0] bad_keys [$];
    logic [25:0] bad_table;
    logic [25:0] mapped_key [$];
    logic [25:0] second_key;
    logic [25:0] beyond_key;
    logic [31:0] data;
    logic [31:0] free_before;
    longint      grants_before;

    // A page of heap 5 translated before the error keeps issuing afterwards.
    mapped_key.push_back(new_page(5, MAPPED));
    stream(2, mapped_key, 2, HINT_NONE);
    settle("r12 heap 5 mapped page");
    pool_add(2);
    cycles(200);
    reg_read(FREE_COUNT, free_before);
    reg_write(FAULT_INFO, 32'd0);
    reg_write(IRQ_STATUS, 32'hF);

    // ENTRY WRITE FAILS
    bad_table = held_table(5, 1, FRESH, -1, bad_keys);
    memory.write_error_page[bad_table] = 2'b10;
    plan::faulty[bad_keys[0]] = 1;
    for (int n = 0; n < 3; n++) begin
      void'(put(2, bad_keys[0]));
    end
    settle("r12 entry write error");
    reg_expect(FAULT_INFO, 32'h800F_0007, 32'h8005_0004, "r12 fault record");
    reg_expect(FAULT_ADDR_LO, 32'hFFFF_FFFF, {bad_keys[0][17:0], 14'd0}, "r12 fault address low");
    reg_expect(FAULT_ADDR_HI, 32'hFF, {24'd0, bad_keys[0][25:18]}, "r12 fault address high");
    reg_expect(heap_control_reg(5), 32'h4, 32'h4, "r12 heap 5 error state");
    reg_expect(FREE_COUNT, 32'h3FF, free_before, "r12 page pushed back");
    check(sb.entry_errors >= 1, "r12: no entry write failed");

    // LATER MISSES FAULT WITHOUT A WALK, HITS STILL ISSUE
    plan::forbidden_read_page[plan::heap_root[5]] = 1;
    plan::forbidden_read_page[plan::table_for(5, 11'd0)] = 1;
    second_key = new_page(5, FRESH);
    plan::faulty[second_key] = 1;
    void'(put(2, second_key));
    void'(put(2, second_key));
    stream(3, mapped_key, 4);
    settle("r12 heap in error");

    // The error state wins over the limit.
    reg_write(FAULT_INFO, 32'd0);
    beyond_key = new_page(5, BEYOND);
    void'(put(2, beyond_key));
    settle("r12 error state against the limit");
    reg_expect(FAULT_INFO, 32'h800F_0007, 32'h8005_0005, "r12 cause 5 wins over cause 2");
    reg_expect(FAULT_ADDR_LO, 32'hFFFF_FFFF, {beyond_key[17:0], 14'd0}, "r12 cause 5 address");
    plan::forbidden_read_page.delete();

    // The returned page is the next one granted.
    grants_before = sb.grants;
    void'(put(0, new_page(0, FRESH), 0, HINT_NONE));
    settle("r12 pushed-back page granted");
    check(sb.grants - grants_before == 1 && sb.last_grant_ppn == sb.last_entry_error_ppn,
          $sformatf("r12: page %h granted after the failed entry write returned page %h", sb.last_grant_ppn, sb.last_entry_error_ppn));

    // RECOVERY BY DISABLE AND ENABLE
    memory.write_error_page.delete(bad_table);
    disable_heap(5);
    enable_heaps(16'h0020);
    plan::faulty.delete(bad_keys[0]);
    plan::faulty.delete(second_key);
    void'(put(2, bad_keys[0], 0, HINT_NONE));
    void'(put(2, second_key, 0, HINT_NONE));
    pool_add(2);
    settle("r12 heap 5 after enable");
    reg_expect(heap_control_reg(5), 32'h5, 32'h1, "r12 heap 5 enabled without error state");
    $display("r12_entry_write_error: cause 4 recorded, page %h returned and granted again, cause 5 without a walk, recovery by enable", sb.last_entry_error_ppn);
  endtask

  task automatic r12_data_write_error();
    logic [25:0] key [$];
    logic [39:0] physical;
    logic [31:0] data;
    logic [25:0] pair_keys [4];
    logic [39:0] pair_address [4];
    key.push_back(new_page(1, MAPPED));
    physical = {mapped_ppn(key[0]), 10'h3C1, 4'h0};
    memory.data_error[physical] = 2'b11;
    reg_write(DATA_ERROR_COUNT, 32'd0);
    data_error_base = sb.data_errors;
    reg_write(IRQ_STATUS, 32'hF);
    void'(put(1, key[0], 0, HINT_NONE, 10'h3C1));
    void'(put(1, key[0], 0, HINT_NONE, 10'h3C5));
    settle("r12 data write error");
    reg_expect(DATA_ERROR_ADDR_LO, 32'hFFFF_FFFF, physical[31:0], "r12 data error address low");
    reg_expect(DATA_ERROR_ADDR_HI, 32'hFF, {24'd0, physical[39:32]}, "r12 data error address high");
    reg_expect(IRQ_STATUS, 32'h4, 32'h4, "r12 data write error interrupt");
    check(sb.first_error_addr == physical || sb.data_errors > 1, "r12: DECERR not seen on the manager");
    memory.data_error.delete(physical);

    // TWO ERRORS IN ONE CYCLE
    // B is withheld on managers 1 and 3 and released in one cycle, so both errors arrive together and the
    // lower manager's address must be recorded.
    for (int p = 1; p <= 3; p += 2) begin
      pair_keys[p] = new_page(p, MAPPED);
      pair_address[p] = {mapped_ppn(pair_keys[p]), 10'h2A0 + 10'(p), 4'h0};
      memory.data_error[pair_address[p]] = 2'b10;
    end
    reg_write(DATA_ERROR_COUNT, 32'd0);
    data_error_base = sb.data_errors;
    memory.b_hold[1] = 1'b1;
    memory.b_hold[3] = 1'b1;
    for (int p = 1; p <= 3; p += 2) begin
      void'(put(p, pair_keys[p], 0, HINT_NONE, 10'h2A0 + p));
    end
    while (sb.b_fifo[1].size() == 0 || sb.b_fifo[3].size() == 0 || !w_ready[1] || !w_ready[3]) begin
      cycles(1);
    end
    cycles(8);
    memory.b_hold[1] = 1'b0;
    memory.b_hold[3] = 1'b0;
    settle("r12 two data write errors in one cycle");
    reg_expect(DATA_ERROR_ADDR_LO, 32'hFFFF_FFFF, pair_address[1][31:0], "r12 two errors in one cycle: lower manager's address");
    reg_expect(DATA_ERROR_ADDR_HI, 32'hFF, {24'd0, pair_address[1][39:32]}, "r12 two errors in one cycle: address high");
    for (int p = 1; p <= 3; p += 2) begin
      memory.data_error.delete(pair_address[p]);
    end
    $display("r12_data_write_error: DECERR at %h counted and recorded, two errors in one cycle recorded manager 1's address", physical);
  endtask

  // Each manager answers 17 writes in turn with SLVERR. Two good writes follow each failing one past AW
  // before any B returns, so the failing write's position in its manager's B order moves by three each
  // time and takes all 16. The record must hold the failing write's address.
  task automatic data_error_slots();
    logic [25:0] keys [4][$];
    logic [39:0] physical;
    logic [9:0]  beat;
    logic [31:0] data;
    int          waited;
    int          wrong [4];
    for (int p = 0; p < 4; p++) begin
      keys[p].push_back(new_page(p, MAPPED));
      stream(p, keys[p], 1, HINT_NONE);
    end
    settle("data error slots first touch");
    reg_write(DATA_ERROR_COUNT, 32'd0);
    data_error_base = sb.data_errors;
    for (int p = 0; p < 4; p++) begin
      wrong[p] = 0;
      for (int n = 0; n < 17; n++) begin
        beat = 10'(256 + 16 * n + p);
        physical = {mapped_ppn(keys[p][0]), beat, 4'h0};
        memory.data_error[physical] = 2'b10;
        memory.b_hold[p] = 1'b1;
        void'(put(p, keys[p][0], 0, HINT_NONE, beat));
        void'(put(p, keys[p][0], 0, HINT_NONE, 10'(beat + 4)));
        void'(put(p, keys[p][0], 0, HINT_NONE, 10'(beat + 8)));
        waited = 0;
        while (sb.b_fifo[p].size() < 3 && waited < 400) begin
          cycles(1);
          waited++;
        end
        cycles(2);
        memory.b_hold[p] = 1'b0;
        waited = 0;
        while ((source.left(p) > 0 || sb.outstanding[p] > 0 || sb.b_fifo[p].size() > 0) && waited < 400) begin
          cycles(1);
          waited++;
        end
        cycles(4);
        memory.data_error.delete(physical);
        reg_read(DATA_ERROR_ADDR_LO, data);
        if (data != physical[31:0]) begin
          wrong[p]++;
          fail($sformatf("data error slots: manager %0d write %0d of 17 failed at %h, DATA_ERROR_ADDR_LO reads %h", p, n, physical, data));
        end
        if (n == 0 || n == 16) begin
          reg_expect(DATA_ERROR_ADDR_HI, 32'hFF, {24'd0, physical[39:32]}, $sformatf("data error slots: manager %0d address high", p));
        end
        reg_write(DATA_ERROR_COUNT, 32'd0);
      end
    end
    data_error_base = sb.data_errors;
    reg_write(IRQ_STATUS, 32'h4);
    settle("data error slots");
    $display("data_error_slots: 17 failed writes on each manager recorded, wrong addresses %0d %0d %0d %0d", wrong[0], wrong[1], wrong[2], wrong[3]);
  endtask

  // Every manager answers every write with SLVERR while DATA_ERROR_COUNT is cleared in mid-stream. The
  // record then holds the first error since the clear, so the count must hold the errors of that error's
  // cycle and of every later one, the increments of the clear's own cycle included.
  task automatic counter_clear_same_cycle();
    logic [25:0] keys [4][$];
    logic [31:0] count;
    logic [31:0] low;
    logic [31:0] high;
    logic [39:0] recorded;
    longint      clear_start;
    longint      clear_end;
    int          first;
    int          expected;
    int          waited;
    for (int p = 0; p < 4; p++) begin
      keys[p].push_back(new_page(p, MAPPED));
      stream(p, keys[p], 1, HINT_NONE);
    end
    settle("counter clear first touch");
    for (int p = 0; p < 4; p++) begin
      stream(p, keys[p], 1, HINT_NONE);
    end
    settle("counter clear micro-TLB fill");
    memory.error_all = 4'hF;
    for (int trial = 0; trial < 6; trial++) begin
      sb.error_cycles.delete();
      sb.error_managers.delete();
      sb.error_addresses.delete();
      sb.log_errors = 1;
      for (int p = 0; p < 4; p++) begin
        stream(p, keys[p], 150, HINT_NONE);
      end
      cycles(30 + 7 * trial);
      clear_start = core_edge;
      reg_write(DATA_ERROR_COUNT, 32'd0);
      clear_end = core_edge;
      waited = 0;
      while ((writes_in_flight() || sb.b_fifo[0].size() + sb.b_fifo[1].size() + sb.b_fifo[2].size() + sb.b_fifo[3].size() > 0)
             && waited < 2000) begin
        cycles(1);
        waited++;
      end
      cycles(8);
      sb.log_errors = 0;
      reg_read(DATA_ERROR_COUNT, count);
      reg_read(DATA_ERROR_ADDR_LO, low);
      reg_read(DATA_ERROR_ADDR_HI, high);
      recorded = {high[7:0], low};
      first = -1;
      foreach (sb.error_addresses[i]) begin
        if (sb.error_addresses[i] == recorded) begin
          first = i;
        end
      end
      if (first < 0) begin
        fail($sformatf("counter clear trial %0d: DATA_ERROR_ADDR %h is none of the failed writes", trial, recorded));
        continue;
      end
      expected = 0;
      foreach (sb.error_cycles[i]) begin
        if (sb.error_cycles[i] >= sb.error_cycles[first]) begin
          expected++;
        end
        if (sb.error_cycles[i] == sb.error_cycles[first] && sb.error_managers[i] < sb.error_managers[first]) begin
          fail($sformatf("counter clear trial %0d: manager %0d's address recorded, manager %0d failed in the same cycle", trial,
                         sb.error_managers[first], sb.error_managers[i]));
        end
      end
      check(sb.error_cycles[first] >= clear_start,
            $sformatf("counter clear trial %0d: recorded error answered at edge %0d, before the clear started at %0d", trial, sb.error_cycles[first], clear_start));
      check(count == 32'(expected),
            $sformatf("counter clear trial %0d: DATA_ERROR_COUNT %0d, expected %0d (errors from the recorded one at edge %0d on, clear between edges %0d and %0d)",
                      trial, count, expected, sb.error_cycles[first], clear_start, clear_end));
      $display("counter_clear_same_cycle: trial %0d, clear between edges %0d and %0d, first error recorded at edge %0d, count %0d of %0d errors",
               trial, clear_start, clear_end, sb.error_cycles[first], count, sb.error_cycles.size());
    end
    memory.error_all = '0;
    reg_write(DATA_ERROR_COUNT, 32'd0);
    data_error_base = sb.data_errors;
    reg_write(IRQ_STATUS, 32'h4);
    settle("counter clear same cycle");
  endtask

  // The ring offers more pages than the stack holds, so refills must stop with the stack full and no page lost.
  task automatic stack_full();
    logic [31:0] free_before;
    logic [31:0] consumer_before;
    logic [31:0] free;
    logic [31:0] consumer;
    int          consumed;
    pool_start(1024, 0);
    reg_read(FREE_COUNT, free_before);
    reg_read(POOL_CONSUMER, consumer_before);
    pool_add(300);
    cycles(3000);
    reg_read(FREE_COUNT, free);
    reg_read(POOL_CONSUMER, consumer);
    consumed = int'(consumer[19:0]) - int'(consumer_before[19:0]);
    if (consumed < 0) begin
      consumed += ring_size;
    end
    check(free[9:0] <= 10'd512 && free[9:0] >= 10'd510, $sformatf("stack full: FREE_COUNT %0d after 600 pages were offered", free[9:0]));
    check(int'(free[9:0]) == int'(free_before[9:0]) + 2 * consumed,
          $sformatf("stack full: %0d words consumed from %0d free pages, yet FREE_COUNT reads %0d", consumed, free_before[9:0], free[9:0]));
    check(int'(consumer[19:0]) == sb.pool_consumer, $sformatf("stack full: POOL_CONSUMER %0d, the refill reads seen end at %0d", consumer[19:0], sb.pool_consumer));
    $display("stack_full: refills stopped at %0d free pages with %0d of 300 words consumed", free[9:0], consumed);
  endtask

  task automatic r08_oom_disable_enable();
    logic [31:0] free;
    logic [25:0] starved_key;
    logic [25:0] retry_key;
    // USE UP THE FREE STACK
    reg_read(FREE_COUNT, free);
    for (int n = 0; n < int'(free[9:0]); n++) begin
      void'(put(n % 4, new_page(n % 4, FRESH), 0, HINT_NONE));
    end
    settle("r08 stack used up");
    reg_expect(FREE_COUNT, 32'h3FF, 32'd0, "r08 free stack empty");

    // RUN OUT OF PAGES
    reg_write(FAULT_INFO, 32'd0);
    reg_write(IRQ_STATUS, 32'hF);
    starved_key = new_page(7, FRESH);
    for (int n = 0; n < 4; n++) begin
      void'(put(3, starved_key, 0, HINT_MAY_DISCARD));
    end
    reg_poll(STATUS, 32'h1 << STATUS_POOL_EMPTY, 32'h1 << STATUS_POOL_EMPTY, 60, "r08 pool empty");
    reg_expect(IRQ_STATUS, 32'h2, 32'h2, "r08 pool empty interrupt");
    reg_expect(LIVE_HEAPS, 32'h80, 32'h80, "r08 heap 7 live");

    // ABORT BY DISABLE, REPROGRAM, ENABLE
    disable_heap(7);
    reg_poll(LIVE_HEAPS, 32'h80, 32'h0, 60, "r08 heap 7 entries leave");
    reg_expect(STATUS, 32'h1 << STATUS_POOL_EMPTY, 32'h0, "r08 no grant waits after the disable");
    reg_expect(FAULT_INFO, 32'h8000_0000, 32'h0, "r08 a disable fault is not recorded");
    reg_expect(IRQ_STATUS, 32'h1, 32'h0, "r08 a disable fault raises no interrupt");
    settle("r08 disabled heap");
    plan::set_root(7, SPARE_ROOT_BASE + 26'd7);
    reg_write(heap_root_reg(7), {6'd0, plan::heap_root[7]});
    reg_expect(heap_root_reg(7), 32'h3FF_FFFF, {6'd0, plan::heap_root[7]}, "r08 root written while disabled");
    enable_heaps(16'h0080);
    pool_add(2);
    retry_key = new_page(7, FRESH);
    void'(put(3, retry_key, 0, HINT_NONE));
    settle("r08 heap 7 after reprogramming");
    $display("r08_oom_disable_enable: grant waited, disable aborted it without a record, heap reprogrammed and enabled");
  endtask

  // STOP AGAINST A HELD REFILL READ
  bit          log_refills = 0;
  logic [63:0] refill_words [$];          // good refill beats, in arrival order
  logic [63:0] expected_refills [$];

  always @(posedge core_clk) begin
    if (log_refills && pt_rvalid && pt_rready && pt_rid == 6'h20 && pt_rresp == 2'b00) begin
      refill_words.push_back(pt_rdata);
    end
  end

  function automatic void expect_ring_words(input int from, input int to);
    for (int index = from; index != to; index = (index + 1 == ring_size) ? 0 : index + 1) begin
      expected_refills.push_back(memory_image::read_word(ring_base + 40'(8 * index)));
    end
  endfunction

  // Every expected word is pushed exactly once and in ring order, and no other word is pushed.
  function automatic void check_refills(input string label);
    bit in_order;
    foreach (expected_refills[i]) begin
      int count;
      count = 0;
      foreach (refill_words[j]) begin
        count += (refill_words[j] == expected_refills[i]) ? 1 : 0;
      end
      check(count == 1, $sformatf("%s: ring word with pages %h and %h pushed %0d times, expected once", label,
                                  expected_refills[i][25:0], expected_refills[i][57:32], count));
    end
    foreach (refill_words[j]) begin
      bit known;
      known = 0;
      foreach (expected_refills[i]) begin
        known |= (refill_words[j] == expected_refills[i]);
      end
      check(known, $sformatf("%s: word with pages %h and %h pushed, but it lies before the consumer shown while stopped",
                             label, refill_words[j][25:0], refill_words[j][57:32]));
    end
    in_order = (refill_words.size() == expected_refills.size());
    foreach (refill_words[j]) begin
      in_order &= (j < expected_refills.size()) && (refill_words[j] == expected_refills[j]);
    end
    check(in_order, $sformatf("%s: %0d words pushed, %0d expected in ring order", label, refill_words.size(), expected_refills.size()));
  endfunction

  task automatic wait_held_refill(input int index, input string label);
    int waited;
    waited = 0;
    while (!memory.held_read(ring_base + 40'(8 * index)) && waited < 400) begin
      cycles(1);
      waited++;
    end
    check(memory.held_read(ring_base + 40'(8 * index)), $sformatf("%s: no refill read of ring word %0d reached the fabric", label, index));
  endtask

  task automatic expect_stopped_consumer(input int value, input string label);
    reg_expect(STATUS, 32'h1 << STATUS_POOL_STOPPED, 32'h1 << STATUS_POOL_STOPPED, $sformatf("%s: pool stopped", label));
    reg_expect(POOL_CONSUMER, 32'hFFFFF, 32'(value), $sformatf("%s: POOL_CONSUMER changed while STATUS showed the pool stopped", label));
  endtask

  task automatic expect_running_while_held(input int index, input string label, output bit stopped);
    logic [31:0] status;
    reg_read(STATUS, status);
    stopped = status[STATUS_POOL_STOPPED];
    check(!stopped, $sformatf("%s: STATUS shows the pool stopped while the refill read of word %0d is held", label, index));
    sb.pool_stopped = stopped;
  endtask

  task automatic pool_stop_held_refill();
    logic [31:0] free_start;
    logic [31:0] free_end;
    logic [31:0] consumer;
    logic [39:0] old_base;
    logic [39:0] new_base;
    logic [25:0] old_page;
    longint      grants_before;
    int          first;
    int          held;
    int          stopped_at;
    int          next_word;
    int          waited;
    bit          stopped;
    pool_start(16, 0);
    reg_read(FREE_COUNT, free_start);
    grants_before = sb.grants;
    refill_words.delete();
    expected_refills.delete();
    log_refills = 1;

    // RUNNING WITH WORDS
    first = producer;
    pool_add(3);
    reg_poll(POOL_CONSUMER, 32'hFFFFF, 32'(producer), 60, "pool stop: first words pushed");
    old_base = ring_base;
    old_page = ring_base[39:14];
    held = producer;
    memory.hold_page[old_page] = 1;
    pool_add(3);
    wait_held_refill(held, "pool stop with a move");

    // STOP WITH THE READ HELD
    // Base and size written before STATUS shows the stop must be ignored.
    new_base = {RING_BASE + 26'(ring_generation), 14'd0};
    ring_generation++;
    reg_write(POOL_CONTROL, 32'd0);
    expect_running_while_held(held, "pool stop with a move", stopped);
    if (!stopped) begin
      reg_write(POOL_BASE_LO, new_base[31:0]);
      reg_write(POOL_BASE_HI, {24'd0, new_base[39:32]});
      reg_write(POOL_SIZE, 32'd32);
      reg_expect(POOL_BASE_LO, 32'hFFFF_FFF8, old_base[31:0], "pool stop: POOL_BASE_LO written before the stop took effect");
      reg_expect(POOL_BASE_HI, 32'hFF, {24'd0, old_base[39:32]}, "pool stop: POOL_BASE_HI written before the stop took effect");
      reg_expect(POOL_SIZE, 32'hFFFFF, 32'd16, "pool stop: POOL_SIZE written before the stop took effect");
      reg_expect(POOL_CONSUMER, 32'hFFFFF, 32'(held), "pool stop: POOL_CONSUMER with the refill read held");
      memory.release_page(old_page);
    end

    // DRIVER SEQUENCE: POLL, THEN MOVE
    reg_poll(STATUS, 32'h1 << STATUS_POOL_STOPPED, 32'h1 << STATUS_POOL_STOPPED, 40, "pool stop with a move");
    sb.pool_stopped = 1;
    reg_read(POOL_CONSUMER, consumer);
    stopped_at = int'(consumer[19:0]);
    expect_ring_words(first, stopped_at);
    reg_write(POOL_BASE_LO, new_base[31:0]);
    reg_write(POOL_BASE_HI, {24'd0, new_base[39:32]});
    reg_write(POOL_SIZE, 32'd32);
    reg_expect(POOL_BASE_LO, 32'hFFFF_FFF8, new_base[31:0], "pool stop: POOL_BASE_LO written while stopped");
    reg_expect(POOL_BASE_HI, 32'hFF, {24'd0, new_base[39:32]}, "pool stop: POOL_BASE_HI written while stopped");
    reg_expect(POOL_SIZE, 32'hFFFFF, 32'd32, "pool stop: POOL_SIZE written while stopped");
    expect_stopped_consumer(stopped_at, "pool stop after the move");
    ring_base = new_base;
    ring_size = 32;
    producer = stopped_at;
    sb.set_pool(ring_base, ring_size, producer);
    pool_add(4);
    expect_ring_words(stopped_at, producer);
    expect_stopped_consumer(stopped_at, "pool stop after the new ring was filled");

    // A read still held here was seen stopped too early; it returns before the restart.
    if (memory.held_read(old_base + 40'(8 * held))) begin
      memory.release_page(old_page);
      waited = 0;
      while (sb.refill_outstanding > 0 && waited < 200) begin
        cycles(1);
        waited++;
      end
      cycles(20);
      expect_stopped_consumer(stopped_at, "pool stop after the held read returned");
    end

    // RESTART ON THE NEW RING
    sb.pool_stopped = 0;
    reg_write(POOL_CONTROL, 32'd1);
    reg_poll(POOL_CONSUMER, 32'hFFFFF, 32'(producer), 60, "pool restart on the new ring");
    check_refills("pool stop with a move");

    // STOP CANCELLED WITH THE READ HELD
    held = producer;
    memory.hold_page[ring_base[39:14]] = 1;
    pool_add(3);
    wait_held_refill(held, "pool stop cancelled");
    reg_write(POOL_CONTROL, 32'd0);
    expect_running_while_held(held, "pool stop cancelled", stopped);
    sb.pool_stopped = 0;
    reg_write(POOL_CONTROL, 32'd1);
    memory.release_page(ring_base[39:14]);
    reg_poll(POOL_CONSUMER, 32'hFFFFF, 32'(producer), 60, "pool stop cancelled");
    expect_ring_words(held, producer);
    check_refills("pool stop cancelled");

    // STOP AND RESTART WITHOUT A MOVE
    held = producer;
    memory.hold_page[ring_base[39:14]] = 1;
    pool_add(3);
    wait_held_refill(held, "pool restart without a move");
    reg_write(POOL_CONTROL, 32'd0);
    expect_running_while_held(held, "pool restart without a move", stopped);
    memory.release_page(ring_base[39:14]);
    reg_poll(STATUS, 32'h1 << STATUS_POOL_STOPPED, 32'h1 << STATUS_POOL_STOPPED, 40, "pool restart without a move");
    sb.pool_stopped = 1;
    next_word = (held + 1 == ring_size) ? 0 : held + 1;
    expect_stopped_consumer(next_word, "pool restart without a move, held word pushed");
    cycles(50);
    expect_stopped_consumer(next_word, "pool restart without a move, later");
    sb.pool_stopped = 0;
    reg_write(POOL_CONTROL, 32'd1);
    reg_poll(POOL_CONSUMER, 32'hFFFFF, 32'(producer), 60, "pool restart without a move");
    expect_ring_words(held, producer);
    check_refills("pool restart without a move");
    log_refills = 0;

    // GRANTS AND PAGE COUNT
    for (int port = 0; port < 4; port++) begin
      void'(put(port, new_page(port, FRESH), 0, HINT_NONE));
    end
    settle("pool stop grants");
    check(sb.grants - grants_before == 4, $sformatf("pool stop: %0d grants, expected 4", sb.grants - grants_before));
    reg_read(FREE_COUNT, free_end);
    check(int'(free_end[9:0]) == int'(free_start[9:0]) + 2 * expected_refills.size() - 4,
          $sformatf("pool stop: FREE_COUNT %0d, expected %0d from %0d pages, %0d words pushed and 4 grants",
                    free_end[9:0], int'(free_start[9:0]) + 2 * expected_refills.size() - 4, free_start[9:0], expected_refills.size()));
    $display("pool_stop_held_refill: new ring resumed at word %0d, %0d of %0d expected words pushed, FREE_COUNT %0d",
             stopped_at, refill_words.size(), expected_refills.size(), free_end[9:0]);
  endtask

  // HEAP CONTROL AND INTERRUPT TESTS
  task automatic r08_disable_in_flight();
    logic [25:0] key [$];
    logic [31:0] info;
    logic [31:0] low;
    logic [31:0] high;
    longint      discarded_before;
    sweep_all();
    key.push_back(new_page(6, MAPPED));
    warm_up(0, key, "r08 disable");
    reg_write(FAULT_INFO, 32'd0);
    discarded_before = sb.discarded;

    // Writes accepted after the disabling write completes must all be discarded.
    stream(0, key, 900);
    cycles(200);
    disable_heap(6);
    settle("r08 disable in flight");
    check(sb.discarded > discarded_before, "r08: no write discarded after the disable");
    reg_read(FAULT_INFO, info);
    reg_read(FAULT_ADDR_LO, low);
    reg_read(FAULT_ADDR_HI, high);
    check(info[31] && info[19:16] == 4'd6 && info[2:0] == 3'd6, $sformatf("r08: FAULT_INFO %h, expected heap 6 cause 6", info));
    check(sb.discarded_address.exists({high[7:0], low}), $sformatf("r08: fault address %h is not a discarded write", {high[7:0], low}));
    $display("r08_disable_in_flight: %0d of 900 writes discarded, first at %h", sb.discarded - discarded_before, {high[7:0], low});
    enable_heaps(16'h0040);
  endtask

  // Entries of heap 8 are caught in every state by one disable.
  task automatic s1_disable_per_state();
    logic [25:0] walk_keys [$];
    logic [25:0] walk_table;
    logic [25:0] drain_key;
    logic [25:0] write_key;
    logic [25:0] popped_keys [3];
    logic [25:0] starved_key;
    logic [25:0] level1_keys [$];
    logic [25:0] level1_table;
    logic [39:0] level1_address;
    logic [31:0] free;
    longint      grants_before;
    int          written;
    bit          remapped;
    reg_read(FREE_COUNT, free);
    check(free[9:0] == 0, $sformatf("s1: free stack holds %0d pages at the start", free[9:0]));
    pool_add(2);
    reg_poll(FREE_COUNT, 32'h3FF, 32'd4, 40, "s1 four pages in the stack");
    reg_write(FAULT_INFO, 32'd0);
    reg_write(IRQ_STATUS, 32'hF);

    // WALK AND DRAIN IN LANE 3, WRITE IN LANE 0, GRANTS WITH A PAGE IN LANE 1, WITHOUT ONE IN LANE 2
    // The walk manager's AWREADY is held low, so the first entry write stays presented and the three
    // later grants queue behind it, some of them possibly inside the walk manager.
    walk_table = held_table(8, 1, MAPPED, -1, walk_keys);
    memory.hold_page[walk_table] = 1;
    void'(put(3, walk_keys[0], 0, HINT_DISCARD));
    drain_key = new_page(8, MAPPED);
    void'(put(3, drain_key, 0, HINT_NONE));
    memory.pt_aw_low = 1;
    write_key = new_page(8, FRESH);
    void'(put(0, write_key, 0, HINT_NONE));
    cycles(60);
    foreach (popped_keys[i]) begin
      popped_keys[i] = new_page(8, FRESH);
      void'(put(1, popped_keys[i], 0, HINT_MAY_DISCARD));
    end
    cycles(100);
    starved_key = new_page(8, FRESH);
    void'(put(2, starved_key, 0, HINT_DISCARD));

    // A WALK WHOSE LEVEL-1 READ IS OUTSTANDING
    // Its level-2 table must never be read once the disable has taken effect.
    level1_table = held_table(8, 1, MAPPED, -1, level1_keys);
    level1_address = memory_image::level1_address(plan::heap_root[8], {level1_keys[0], 14'd0});
    memory.hold_page[plan::heap_root[8]] = 1;
    void'(put(3, level1_keys[0], 0, HINT_DISCARD));
    cycles(100);
    check(memory.held_read(level1_address), "s1: the level-1 read of the last walk is not outstanding");
    reg_expect(STATUS, 32'h1 << STATUS_POOL_EMPTY, 32'h1 << STATUS_POOL_EMPTY, "s1 a grant waits");

    // DISABLE
    disable_heap(8);
    plan::forbidden_read_page[level1_table] = 1;
    cycles(40);
    memory.pt_aw_low = 0;
    cycles(100);
    memory.release_page(plan::heap_root[8]);
    memory.release_page(walk_table);
    settle("s1 disable per state");
    plan::forbidden_read_page.delete(level1_table);
    check(sb.entry_written.exists(write_key), "s1: the entry write in flight did not finish");

    // A popped grant whose entry write was issued finishes, and every other one returns to the stack.
    written = 0;
    foreach (popped_keys[i]) begin
      if (sb.entry_written.exists(popped_keys[i])) begin
        written++;
      end
    end
    reg_read(FREE_COUNT, free);
    check(free[9:0] == 10'(3 - written),
          $sformatf("s1: %0d of 3 popped grants were written to the table, yet the stack holds %0d pages", written, free[9:0]));
    reg_expect(FAULT_INFO, 32'h8000_0000, 32'h0, "s1 disable faults are not recorded");
    reg_expect(IRQ_STATUS, 32'h1, 32'h0, "s1 disable faults raise no interrupt");

    // The next grant must not be a page that the table maps.
    grants_before = sb.grants;
    pool_add(1);
    void'(put(0, new_page(0, FRESH), 0, HINT_NONE));
    settle("s1 next grant");
    remapped = sb.last_grant_ppn == mapped_ppn(write_key);
    foreach (popped_keys[i]) begin
      if (sb.entry_written.exists(popped_keys[i]) && sb.last_grant_ppn == mapped_ppn(popped_keys[i])) begin
        remapped = 1;
      end
    end
    check(sb.grants - grants_before == 1 && !remapped, $sformatf("s1: page %h granted again although heap 8 maps it", sb.last_grant_ppn));
    enable_heaps(16'h0100);
    $display("s1_disable_per_state: WRITE finished to %h, %0d of 3 later grants written, %0d pushed back, WALK at either level and GRANT discarded, DRAIN issued",
             mapped_ppn(write_key), written, 3 - written);
  endtask

  // A walk whose level-2 entry read returns present after the disable faults, and no write of the page issues.
  task automatic s1_disable_level2_present();
    logic [25:0] keys [$];
    logic [25:0] table_ppn;
    logic [39:0] entry_address;
    logic [31:0] live;
    longint      discarded_before;
    table_ppn = held_table(10, 1, MAPPED, -1, keys);
    entry_address = level2_entry_address(keys[0]);
    reg_write(FAULT_INFO, 32'd0);
    reg_write(IRQ_STATUS, 32'hF);
    discarded_before = sb.discarded;

    // MISS WITH THE LEVEL-2 READ HELD
    memory.hold_page[table_ppn] = 1;
    for (int n = 0; n < 4; n++) begin
      void'(put(1, keys[0], 0, HINT_DISCARD));
    end
    void'(put(2, keys[0], 0, HINT_DISCARD));
    cycles(100);
    check(memory.held_read(entry_address), $sformatf("s1 level-2 present: the level-2 read of %h is not outstanding", entry_address));
    reg_read(LIVE_HEAPS, live);
    check(live[10], "s1 level-2 present: heap 10 has no live entry before the disable");

    // DISABLE AND RELEASE
    disable_heap(10);
    cycles(40);
    memory.release_page(table_ppn);
    reg_poll(LIVE_HEAPS, 32'h400, 32'h0, 200, "s1 level-2 present: entry leaves");
    settle("s1 level-2 present");
    check(sb.discarded - discarded_before == 5,
          $sformatf("s1 level-2 present: %0d of 5 replays discarded", sb.discarded - discarded_before));
    reg_expect(FAULT_INFO, 32'h8000_0000, 32'h0, "s1 level-2 present: a disable fault is not recorded");
    reg_expect(IRQ_STATUS, 32'h1, 32'h0, "s1 level-2 present: a disable fault raises no interrupt");

    // LATER WRITES
    // These are writes to a disabled heap, so they are recorded with cause 6.
    for (int n = 0; n < 3; n++) begin
      void'(put(n, keys[0], 0, HINT_DISCARD));
    end
    settle("s1 level-2 present, later writes");
    check(sb.discarded - discarded_before == 8,
          $sformatf("s1 level-2 present: %0d of 8 writes discarded", sb.discarded - discarded_before));
    reg_expect(FAULT_INFO, 32'h800F_0007, 32'h800A_0006, "s1 level-2 present: later write to the disabled heap");
    enable_heaps(16'h0400);
    $display("s1_disable_level2_present: level-2 read of %h held across the disable, 8 of 8 writes discarded, entry fault not recorded",
             entry_address);
  endtask

  // A walk that reads its level-2 entry present after the disable faults without filling the L2. Two pages of
  // an enabled heap fill both ways of the bank and set that the faulted page maps to, so a fill would evict
  // one of them: both must then still hit the L2 from a port that has not seen them, with no new walk read.
  task automatic disable_present_no_fill();
    logic [25:0] keys [$];
    logic [25:0] resident [2];
    logic [25:0] table_ppn;
    logic [39:0] entry_address;
    int          reads_before [2];
    table_ppn = held_table(10, 1, MAPPED, 3, keys);
    entry_address = level2_entry_address(keys[0]);
    resident[0] = page_at(1, {11'h0F0, 11'(keys[0][9:0])}, MAPPED);
    resident[1] = page_at(1, {11'h0F0, 11'(keys[0][9:0]) + 11'd1024}, MAPPED);

    // BOTH WAYS OF THE SET
    foreach (resident[i]) begin
      void'(put(2, resident[i], 0, HINT_NONE));
      settle("no fill, resident page");
      reads_before[i] = memory.reads_of[level2_entry_address(resident[i])];
    end

    // MISS WITH THE LEVEL-2 READ HELD, DISABLE, RELEASE
    memory.hold_page[table_ppn] = 1;
    void'(put(1, keys[0], 0, HINT_DISCARD));
    cycles(100);
    check(memory.held_read(entry_address), $sformatf("no fill: the level-2 read of %h is not outstanding", entry_address));
    disable_heap(10);
    cycles(40);
    memory.release_page(table_ppn);
    reg_poll(LIVE_HEAPS, 32'h400, 32'h0, 200, "no fill: entry leaves");
    settle("no fill, faulted walk");

    // THE RESIDENT PAGES STILL HIT
    foreach (resident[i]) begin
      void'(put(3, resident[i], 0, HINT_L2));
    end
    settle("no fill, lookups");
    foreach (resident[i]) begin
      check(memory.reads_of[level2_entry_address(resident[i])] == reads_before[i],
            $sformatf("no fill: page %h was walked again after a faulted walk of %h in its set, so the L2 lost it",
                      resident[i], keys[0]));
    end
    enable_heaps(16'h0400);
    $display("disable_present_no_fill: pages %h and %h kept both ways of the set of faulted page %h", resident[0], resident[1], keys[0]);
  endtask

  task automatic enable_sweep_traffic();
    logic [25:0] keys [4][$];
    logic [25:0] heap9_key;
    int          reads_before [3];
    longint      longest_gap [3];
    sweep_all();
    for (int p = 0; p < 3; p++) begin
      keys[p].push_back(new_page(p, MAPPED));
      warm_up(p, keys[p], "enable sweep");
      reads_before[p] = memory.reads_of[level2_entry_address(keys[p][0])];
    end
    disable_heap(9);
    heap9_key = new_page(9, MAPPED);

    // Heap 9 is enabled while three ports stream; its own writes race the enable.
    for (int p = 0; p < 3; p++) begin
      accept_edges[p].delete();
      stream(p, keys[p], 900, HINT_NONE);
    end
    log_accepts = 1;
    cycles(100);
    fork
      enable_heaps(16'h0200);
      for (int n = 0; n < 6; n++) begin
        void'(put(3, heap9_key, 20, HINT_MAY_DISCARD));
      end
    join
    settle("enable sweep traffic");
    log_accepts = 0;
    for (int p = 0; p < 3; p++) begin
      longest_gap[p] = 0;
      for (int i = 1; i < accept_edges[p].size(); i++) begin
        if (accept_edges[p][i] - accept_edges[p][i - 1] > longest_gap[p]) begin
          longest_gap[p] = accept_edges[p][i] - accept_edges[p][i - 1];
        end
      end
      check(longest_gap[p] >= SWEEP_CYCLES, $sformatf("enable sweep: port %0d never paused for the sweep (longest gap %0d)", p, longest_gap[p]));
      check(memory.reads_of[level2_entry_address(keys[p][0])] > reads_before[p],
            $sformatf("enable sweep: heap %0d's page was not walked again after the sweep", p));
    end
    for (int n = 0; n < 4; n++) begin
      void'(put(3, heap9_key, 0, HINT_NONE));
    end
    settle("enable sweep heap 9 writes");
    $display("enable_sweep_traffic: ready paused %0d %0d %0d cycles, every heap walked again", longest_gap[0], longest_gap[1], longest_gap[2]);
  endtask

  // Causes 2 and 3 recorded with their page address, and a faulted page walked again on its next miss.
  task automatic fault_causes();
    logic [25:0] key;
    logic [39:0] level1_address;
    logic [39:0] entry_address;
    int          reads_before;

    // CAUSE 2
    reg_write(FAULT_INFO, 32'd0);
    reg_write(IRQ_STATUS, 32'hF);
    key = new_page(10, BEYOND);
    level1_address = memory_image::level1_address(plan::heap_root[10], {key, 14'd0});
    void'(put(0, key));
    settle("fault cause 2");
    reg_expect(FAULT_INFO, 32'h800F_0007, 32'h800A_0002, "cause 2 record");
    reg_expect(FAULT_ADDR_LO, 32'hFFFF_FFFF, {key[17:0], 14'd0}, "cause 2 address low");
    reg_expect(FAULT_ADDR_HI, 32'hFF, {24'd0, key[25:18]}, "cause 2 address high");
    reg_expect(IRQ_STATUS, 32'h1, 32'h1, "cause 2 interrupt");
    check(!memory.reads_of.exists(level1_address), "cause 2: a page beyond the limit was walked");

    // CAUSE 3
    reg_write(FAULT_INFO, 32'd0);
    key = new_page(10, MAPPED);
    entry_address = level2_entry_address(key);
    memory.read_error[entry_address] = 2'b10;
    plan::faulty[key] = 1;
    void'(put(3, key));
    settle("fault cause 3");
    reg_expect(FAULT_INFO, 32'h800F_0007, 32'h800A_0003, "cause 3 record");
    reg_expect(FAULT_ADDR_LO, 32'hFFFF_FFFF, {key[17:0], 14'd0}, "cause 3 address low");
    reg_expect(FAULT_ADDR_HI, 32'hFF, {24'd0, key[25:18]}, "cause 3 address high");

    // NO DEDUPLICATION
    // The record is full, so the second fault of the page walks again but keeps the first record.
    reads_before = memory.reads_of[entry_address];
    void'(put(3, key));
    settle("fault cause 3 again");
    check(memory.reads_of[entry_address] == reads_before + 1,
          $sformatf("cause 3: the faulted page was read %0d times on its next miss, expected one walk", memory.reads_of[entry_address] - reads_before));
    reg_expect(FAULT_INFO, 32'h800F_0007, 32'h800A_0003, "cause 3 record kept");

    // The table answers again, so the page now issues.
    memory.read_error.delete(entry_address);
    plan::faulty.delete(key);
    void'(put(3, key, 0, HINT_NONE));
    settle("fault cause 3 recovered");
    reg_write(FAULT_INFO, 32'd0);
    reg_write(IRQ_STATUS, 32'hF);
    $display("fault_causes: causes 2 and 3 recorded with their page address, no walk beyond the limit, faulted page walked again");
  endtask

  // A write offered this soon after the failing R handshake may still meet the faulted entry and be
  // discarded with it, so the bench allows it either outcome.
  localparam int FAULT_WINDOW = 16;

  // One port writes the page every 20 to 60 cycles until the end edge. Writes offered within the window
  // after the last fault may be discarded, and every later one must issue.
  task automatic fault_traffic(input int port, input logic [25:0] key, input longint fault_edge, input longint end_edge,
                               output int window_writes, output int writes);
    int gap;
    window_writes = 0;
    writes = 0;

    // Port 3's first write lands in the window.
    gap = (port == 3) ? $urandom_range(8, 1) : $urandom_range(60, 20);
    while (core_edge + gap < end_edge) begin
      cycles(gap);
      while (source.left(port) > 0) begin
        cycles(1);
      end
      if (core_edge <= fault_edge + FAULT_WINDOW - 2) begin
        void'(put(port, key, 0, HINT_MAY_DISCARD));
        window_writes++;
      end else begin
        void'(put(port, key, 0, HINT_NONE));
        writes++;
      end
      gap = $urandom_range(60, 20);
    end
  endtask

  // A page whose walk read failed is written again by the other ports while port 0's replay of the
  // failed write still waits behind a held walk of another page. Writes accepted after a short window
  // must walk again: a second failing walk records again, and the walk after it issues every write.
  task automatic fault_walks_again();
    logic [25:0] q_keys [$];
    logic [25:0] q_table;
    logic [25:0] p_key;
    logic [39:0] p_entry;
    logic [39:0] q_entry;
    logic [31:0] irq_enable;
    logic [31:0] discards_before;
    logic [31:0] discards_after;
    longint      issued_before [4];
    longint      response_before;
    longint      first_fault;
    longint      second_fault;
    longint      traffic_end;
    int          must_issue;
    int          window_writes;
    int          discards;
    int          issued_total;
    int          window_by_port [4];
    int          issue_by_port [4];
    int          high;
    int          waited;

    // SETUP
    reg_read(IRQ_ENABLE, irq_enable);
    reg_write(IRQ_ENABLE, 32'h1);
    reg_write(FAULT_INFO, 32'd0);
    reg_write(IRQ_STATUS, 32'hF);
    reg_read(DISCARD_COUNT, discards_before);
    p_key = new_page(10, MAPPED);
    p_entry = level2_entry_address(p_key);
    q_table = held_table(10, 1, MAPPED, -1, q_keys);
    q_entry = level2_entry_address(q_keys[0]);
    for (int p = 0; p < 4; p++) begin
      issued_before[p] = sb.issued[p];
    end
    must_issue = 0;
    window_writes = 0;

    // Q HELD ON PORT 0, THEN P FAILS
    memory.hold_page[q_table] = 1;
    void'(put(0, q_keys[0], 0, HINT_NONE));
    waited = 0;
    while (!memory.held_read(q_entry) && waited < 400) begin
      cycles(1);
      waited++;
    end
    check(memory.held_read(q_entry), "fault walks again: the walk of Q never read its level-2 entry");
    memory.read_error_once[p_entry] = 2'b10;
    void'(put(0, p_key, 0, HINT_DISCARD));
    waited = 0;
    while (!memory.response_cycle.exists(p_entry) && waited < 400) begin
      cycles(1);
      waited++;
    end
    first_fault = core_edge;
    traffic_end = first_fault + longint'($urandom_range(3000, 1500));
    check(memory.response_cycle.exists(p_entry) && memory.reads_of[p_entry] == 1,
          "fault walks again: P's level-2 entry was not read once and answered");
    cycles(8);
    reg_expect(FAULT_INFO, 32'h800F_0007, 32'h800A_0003, "fault walks again: first record");
    reg_expect(FAULT_ADDR_LO, 32'hFFFF_FFFF, {p_key[17:0], 14'd0}, "fault walks again: first record address low");
    reg_expect(FAULT_ADDR_HI, 32'hFF, {24'd0, p_key[25:18]}, "fault walks again: first record address high");
    irq_high_count(4, high);
    check(high == 4, $sformatf("fault walks again: fault_irq high in %0d of 4 fabric cycles after the first fault", high));
    reg_write(FAULT_INFO, 32'd0);
    reg_write(IRQ_STATUS, 32'h1);
    fabric_cycles(5);
    irq_high_count(4, high);
    check(high == 0, "fault walks again: fault_irq still high after the first record was cleared");

    // SECOND FAILING WALK FROM PORT 1
    // The clears above take longer than the window, so this write must miss and walk.
    check(core_edge > first_fault + FAULT_WINDOW, "fault walks again: second write offered inside the window");
    response_before = memory.response_cycle[p_entry];
    memory.read_error_once[p_entry] = 2'b10;
    void'(put(1, p_key, 0, HINT_DISCARD));
    waited = 0;
    while (memory.response_cycle[p_entry] == response_before && waited < 300) begin
      cycles(1);
      waited++;
    end
    second_fault = core_edge;
    check(memory.reads_of[p_entry] == 2,
          $sformatf("fault walks again: %0d reads of P's level-2 entry after the first fault, expected one walk for port 1's write",
                    memory.reads_of[p_entry] - 1));
    memory.read_error_once.delete(p_entry);

    // TRAFFIC FROM PORTS 1 TO 3, AND THE SECOND RECORD
    fork
      begin
        cycles(8);
        reg_expect(FAULT_INFO, 32'h800F_0007, 32'h800A_0003, "fault walks again: second failing walk recorded again");
        reg_expect(FAULT_ADDR_LO, 32'hFFFF_FFFF, {p_key[17:0], 14'd0}, "fault walks again: second record address low");
        reg_expect(FAULT_ADDR_HI, 32'hFF, {24'd0, p_key[25:18]}, "fault walks again: second record address high");
        reg_expect(IRQ_STATUS, 32'h1, 32'h1, "fault walks again: fault bit set by the second fault");
        irq_high_count(4, high);
        check(high == 4, $sformatf("fault walks again: fault_irq high in %0d of 4 fabric cycles after the second fault", high));
        reg_write(FAULT_INFO, 32'd0);
        reg_write(IRQ_STATUS, 32'h1);
      end
      fault_traffic(1, p_key, second_fault, traffic_end, window_by_port[1], issue_by_port[1]);
      fault_traffic(2, p_key, second_fault, traffic_end, window_by_port[2], issue_by_port[2]);
      fault_traffic(3, p_key, second_fault, traffic_end, window_by_port[3], issue_by_port[3]);
    join

    for (int p = 1; p < 4; p++) begin
      window_writes += window_by_port[p];
      must_issue += issue_by_port[p];
    end

    // EVERY WRITE AFTER THE WINDOW ISSUED WHILE Q IS STILL HELD
    for (int p = 1; p < 4; p++) begin
      wait_issued(p, 600, "fault walks again, traffic");
    end
    issued_total = 0;
    for (int p = 1; p < 4; p++) begin
      issued_total += int'(sb.issued[p] - issued_before[p]);
    end
    check(issued_total >= must_issue && issued_total <= must_issue + window_writes,
          $sformatf("fault walks again: ports 1 to 3 issued %0d writes, expected the %0d offered after the window and at most %0d more",
                    issued_total, must_issue, window_writes));
    check(memory.reads_of[p_entry] >= 3,
          $sformatf("fault walks again: P's level-2 entry read %0d times, expected a walk after the second fault", memory.reads_of[p_entry]));
    check(sb.issued[0] == issued_before[0], "fault walks again: port 0 issued while its walk of Q was held");
    reg_expect(FAULT_INFO, 32'h8000_0000, 32'h0, "fault walks again: a record after the walk that succeeded");
    irq_high_count(4, high);
    check(high == 0, "fault walks again: fault_irq high after the walk that succeeded");

    // Q ANSWERED
    memory.release_page(q_table);
    wait_issued(0, 600, "fault walks again, port 0 after Q");
    check(sb.issued[0] - issued_before[0] == 1, $sformatf("fault walks again: port 0 issued %0d writes, expected Q's alone", sb.issued[0] - issued_before[0]));
    settle("fault walks again");
    reg_read(DISCARD_COUNT, discards_after);
    discards = int'(discards_after - discards_before);
    check(discards >= 2 && discards <= 2 + window_writes,
          $sformatf("fault walks again: DISCARD_COUNT rose by %0d, expected the two faulted writes and at most %0d window writes",
                    discards, window_writes));
    reg_write(IRQ_STATUS, 32'hF);
    reg_write(IRQ_ENABLE, irq_enable);
    $display("fault_walks_again: %0d writes of P over %0d cycles, %0d issued, %0d discarded with %0d in the window, %0d walks of P",
             must_issue + window_writes + 2, traffic_end - first_fault, issued_total, discards, window_writes, memory.reads_of[p_entry]);
  endtask

  task automatic register_access_rules();
    logic [11:0] unmapped [6] = '{12'h03C, 12'h060, 12'h0FC, 12'h10C, 12'h200, 12'hFFC};
    logic [31:0] data;
    logic [31:0] previous;
    int          result;

    // REVISION
    reg_read(REVISION, data);
    revision = int'(data[7:0]);
    check(data == 32'hA0 || data == 32'hB0, $sformatf("REVISION reads %h, neither A0 nor B0", data));
    reg_write(REVISION, 32'h55);
    reg_expect(REVISION, 32'hFFFF_FFFF, data, "REVISION after a write");

    // BYTE AND HALFWORD TRANSFERS
    reg_write(IRQ_ENABLE, 32'h0);
    for (int size = 0; size < 2; size++) begin
      registers::access(IRQ_ENABLE, 1'b1, 32'hF, 3'(size), data, result);
      check(result == 1, $sformatf("HSIZE %0d write ended with %0d, expected ERROR", size, result));
      registers::access(REVISION, 1'b0, '0, 3'(size), data, result);
      check(result == 1, $sformatf("HSIZE %0d read ended with %0d, expected ERROR", size, result));
    end
    reg_expect(IRQ_ENABLE, 32'hF, 32'h0, "IRQ_ENABLE after byte and halfword writes");

    // UNALIGNED ADDRESSES
    for (int offset = 1; offset < 4; offset++) begin
      registers::access(IRQ_ENABLE + 12'(offset), 1'b1, 32'hF, 3'd2, data, result);
      check(result == 1, $sformatf("write to IRQ_ENABLE + %0d ended with %0d, expected ERROR", offset, result));
      registers::access(REVISION + 12'(offset), 1'b0, '0, 3'd2, data, result);
      check(result == 1, $sformatf("read of REVISION + %0d ended with %0d, expected ERROR", offset, result));
    end
    reg_expect(IRQ_ENABLE, 32'hF, 32'h0, "IRQ_ENABLE after unaligned writes");

    // UNMAPPED OFFSETS
    reg_read(heap_root_reg(4), previous);
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'hFFFF_FFFF, 32'h0, $sformatf("unmapped offset %h", unmapped[i]));
    end
    reg_expect(IRQ_ENABLE, 32'hF, 32'h0, "IRQ_ENABLE after writes to unmapped offsets");
    reg_expect(heap_control_reg(4), 32'h7, 32'h0, "heap 4 control after writes to unmapped offsets");
    reg_expect(heap_root_reg(4), 32'hFFFF_FFFF, previous, "heap 4 root after writes to unmapped offsets");

    // READ-ONLY AND GUARDED REGISTERS
    reg_read(POOL_CONSUMER, previous);
    reg_write(POOL_CONSUMER, previous + 32'd5);
    reg_expect(POOL_CONSUMER, 32'hFFFFF, previous, "POOL_CONSUMER after a write");
    reg_read(FREE_COUNT, previous);
    reg_write(FREE_COUNT, previous + 32'd3);
    reg_expect(FREE_COUNT, 32'h3FF, previous, "FREE_COUNT after a write");
    reg_read(heap_root_reg(0), previous);
    reg_write(heap_root_reg(0), previous ^ 32'h155);
    reg_expect(heap_root_reg(0), 32'h3FF_FFFF, previous, "HEAP_ROOT of an enabled heap after a write");
    reg_read(POOL_BASE_LO, previous);
    reg_write(POOL_BASE_LO, previous ^ 32'h0001_0000);
    reg_expect(POOL_BASE_LO, 32'hFFFF_FFF8, previous, "POOL_BASE_LO written while the pool runs");
    $display("register_access_rules: REVISION %h read-only, byte, halfword and unaligned transfers answered ERROR, unmapped and guarded writes ignored",
             revision);
  endtask

  // An enable written while the heap still has a live entry waits as pending, and a 0 cancels it.
  task automatic enable_pending();
    logic [25:0] keys [$];
    logic [25:0] table_ppn;
    logic [31:0] root;
    table_ppn = held_table(11, 1, MAPPED, -1, keys);
    memory.hold_page[table_ppn] = 1;
    void'(put(2, keys[0], 0, HINT_DISCARD));
    cycles(60);
    disable_heap(11);
    reg_expect(LIVE_HEAPS, 32'h800, 32'h800, "enable pending: heap 11 has a live entry");

    // PENDING, CANCEL, PENDING AGAIN
    reg_write(heap_control_reg(11), 32'd1);
    reg_expect(heap_control_reg(11), 32'h3, 32'h2, "enable pending: first enable");
    reg_read(heap_root_reg(11), root);
    reg_write(heap_root_reg(11), root ^ 32'h1);
    reg_expect(heap_root_reg(11), 32'h3FF_FFFF, root, "enable pending: HEAP_ROOT written while an enable is pending");
    reg_write(heap_control_reg(11), 32'd0);
    reg_expect(heap_control_reg(11), 32'h3, 32'h0, "enable pending: cancelled by a 0");
    reg_write(heap_control_reg(11), 32'd1);
    reg_expect(heap_control_reg(11), 32'h3, 32'h2, "enable pending: second enable");

    // The entry faults when its read returns, leaves, and the enable then takes effect.
    memory.release_page(table_ppn);
    reg_poll(heap_control_reg(11), 32'h3, 32'h1, 200, "enable pending: enable after the entry left");
    sb.heap_mode[11] = 0;
    plan::forget_translations_behind(bin_valid, bin_addr);
    settle("enable pending");
    $display("enable_pending: enable waited for heap 11's live entry, a 0 cancelled it, HEAP_ROOT kept while pending");
  endtask

  // A pending enable of heap 11 is cancelled while the last entry of the heap leaves, with the release of the
  // entry's walk moved one core cycle a trial against the cancelling write. Trials in which the enable found
  // the heap free first start a sweep, the others do not. Every sweep must end, the heap must stay disabled,
  // and the trials must show both outcomes, so that the cancel has met the start of a sweep.
  localparam int CANCEL_TRIALS = 16;
  localparam int CANCEL_FIRST_OFFSET = 22;      // core edges; on A0 the last trial to start a sweep is offset 29

  task automatic enable_cancel_race();
    logic [25:0] keys [$];
    logic [25:0] table_ppn;
    logic [31:0] data;
    int          reads;
    bit          swept [CANCEL_TRIALS];
    int          sweeps;
    string       line;
    sweeps = 0;
    line = "";
    for (int trial = 0; trial < CANCEL_TRIALS; trial++) begin
      table_ppn = held_table(11, 1, MAPPED, -1, keys);
      memory.hold_page[table_ppn] = 1;
      void'(put(2, keys[0], 0, HINT_DISCARD));
      cycles(60);
      disable_heap(11);
      reg_write(heap_control_reg(11), 32'd1);
      reg_expect(heap_control_reg(11), 32'h3, 32'h2, "enable cancel: enable pending behind the live entry");

      // CANCEL AGAINST THE LAST LEAVE
      fabric_phase_aligned();
      fork
        begin
          fabric_cycles(4);
          @(negedge fabric_clk);
          reg_write(heap_control_reg(11), 32'd0);
        end
        begin
          @(posedge fabric_clk);
          repeat (CANCEL_FIRST_OFFSET + trial) @(posedge core_clk);
          @(negedge core_clk);
          memory.release_page(table_ppn, 0);
        end
      join
      reg_read(STATUS, data);
      swept[trial] = data[STATUS_SWEEP];
      sweeps += swept[trial];
      line = {line, swept[trial] ? "1" : "0"};

      // EVERY SWEEP ENDS, THE HEAP STAYS DISABLED
      reads = 0;
      while (data[STATUS_SWEEP] && reads < 40) begin
        reg_read(STATUS, data);
        reads++;
      end
      check(!data[STATUS_SWEEP], $sformatf("enable cancel: trial %0d, the sweep was still running after %0d reads", trial, reads));
      reg_expect(heap_control_reg(11), 32'h3, 32'h0, $sformatf("enable cancel: trial %0d, heap 11 after the cancel", trial));
      settle($sformatf("enable cancel trial %0d", trial));
      enable_heaps(16'h0800);
    end
    $display("enable_cancel_race: sweep started by trial: %s", line);
    check(sweeps > 0 && sweeps < CANCEL_TRIALS, $sformatf("enable cancel: the trials do not reach both outcomes (%s)", line));
  endtask

  // Ports 1 and 2 hit their micro-TLBs in a disabled heap at the same edge, so the lower port's address is recorded.
  task automatic same_cycle_faults();
    logic [25:0] keys [4][$];
    logic [39:0] addresses [4];
    for (int p = 1; p <= 2; p++) begin
      keys[p].push_back(new_page(6, MAPPED));
      warm_up(p, keys[p], "same-cycle faults");
    end
    reg_write(FAULT_INFO, 32'd0);
    reg_write(IRQ_STATUS, 32'hF);
    disable_heap(6);
    source.paused[1] = 1;
    source.paused[2] = 1;
    for (int p = 1; p <= 2; p++) begin
      void'(put(p, keys[p][0], 0, HINT_DISCARD, 10'h111 * p));
      addresses[p] = {keys[p][0], 10'(10'h111 * p), 4'h0};
    end
    cycles(4);
    check(bin_ready[1] && bin_ready[2], "same-cycle faults: ports 1 and 2 not both ready");
    source.paused[1] = 0;
    source.paused[2] = 0;
    settle("same-cycle faults");
    reg_expect(FAULT_INFO, 32'h800F_0007, 32'h8006_0006, "same-cycle faults: record");
    reg_expect(FAULT_ADDR_LO, 32'hFFFF_FFFF, addresses[1][31:0], "same-cycle faults: port 1's address");
    reg_expect(FAULT_ADDR_HI, 32'hFF, {24'd0, addresses[1][39:32]}, "same-cycle faults: address high");
    enable_heaps(16'h0040);
    $display("same_cycle_faults: two cause-6 writes in one cycle recorded port 1's address %h", addresses[1]);
  endtask

  // Samples fault_irq on the fabric clock for a number of cycles and returns how many were high.
  task automatic irq_high_count(input int count, output int high);
    high = 0;
    repeat (count) begin
      @(posedge fabric_clk);
      if (fault_irq) begin
        high++;
      end
    end
  endtask

  task automatic r15_one_cycle_fault();
    logic [25:0] key;
    int          high;
    reg_write(IRQ_ENABLE, 32'h1);
    reg_write(IRQ_STATUS, 32'hF);
    reg_write(FAULT_INFO, 32'd0);
    irq_high_count(8, high);
    check(high == 0, "r15: fault_irq high with the status cleared");
    key = new_page(10, NO_LEVEL1);
    void'(put(1, key));
    settle("r15 one-cycle fault");
    irq_high_count(20, high);
    check(high == 20, $sformatf("r15: fault_irq high in %0d of 20 fabric cycles after a one-cycle fault", high));
    reg_expect(IRQ_STATUS, 32'h1, 32'h1, "r15 sticky fault bit");
    reg_expect(FAULT_INFO, 32'h800F_0007, 32'h800A_0001, "r15 fault record");
    reg_expect(FAULT_ADDR_LO, 32'hFFFF_FFFF, {key[17:0], 14'd0}, "r15 fault address");
    reg_expect(FAULT_ADDR_HI, 32'hFF, {24'd0, key[25:18]}, "r15 fault address high");

    // A write of any value clears the whole record, address words included.
    reg_write(FAULT_INFO, 32'hFFFF_FFFF);
    reg_expect(FAULT_INFO, 32'hFFFF_FFFF, 32'd0, "r15 FAULT_INFO after a write");
    reg_expect(FAULT_ADDR_LO, 32'hFFFF_FFFF, 32'd0, "r15 FAULT_ADDR_LO after a FAULT_INFO write");
    reg_expect(FAULT_ADDR_HI, 32'hFF, 32'd0, "r15 FAULT_ADDR_HI after a FAULT_INFO write");

    // IRQ_ENABLE masks the sticky bit, which stays set.
    reg_write(IRQ_ENABLE, 32'h0);
    fabric_cycles(5);
    irq_high_count(4, high);
    check(high == 0, "r15: fault_irq still high 5 fabric cycles after IRQ_ENABLE was cleared");
    reg_expect(IRQ_STATUS, 32'h1, 32'h1, "r15 sticky fault bit under a cleared enable");
    reg_write(IRQ_ENABLE, 32'h1);
    fabric_cycles(5);
    irq_high_count(4, high);
    check(high == 4, "r15: fault_irq low 5 fabric cycles after IRQ_ENABLE was set again");

    reg_write(IRQ_STATUS, 32'h1);
    fabric_cycles(5);
    irq_high_count(4, high);
    check(high == 0, "r15: fault_irq still high 5 fabric cycles after the clear");
    $display("r15_one_cycle_fault: fault_irq raised and held, cleared by RW1C");
  endtask

  // A walk read fails at swept offsets around a clear; the bit after both must be monotonic in
  // the offset, and set whenever the fault comes after the clear has completed.
  task automatic r15_fault_clear_same_cycle();
    logic [25:0] keys [$];
    logic [25:0] table_ppn;
    logic [39:0] entry_address;
    logic [31:0] data;
    int          results [2][$];
    longint      clear_done;
    string       line;
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = -20; offset <= 40; offset += 3) begin
        table_ppn = held_table(11, 1, MAPPED, -1, keys);
        entry_address = level2_entry_address(keys[0]);
        plan::faulty[keys[0]] = 1;
        memory.hold_page[table_ppn] = 1;
        memory.read_error[entry_address] = 2'b10;
        // An earlier fault leaves the bit and the record set.
        void'(put(1, new_page(11, NO_LEVEL1)));
        void'(put(1, keys[0]));
        while (!memory.held_read(entry_address)) begin
          cycles(1);
        end
        cycles(20);
        fork
          begin
            if (offset < 0) begin
              cycles(-offset);
            end
            if (kind == 0) begin
              reg_write(IRQ_STATUS, 32'h1);
            end else begin
              reg_write(FAULT_INFO, 32'd0);
            end
            clear_done = core_edge;
          end
          begin
            if (offset > 0) begin
              cycles(offset);
            end
            memory.release_page(table_ppn, 0);
          end
        join
        settle("r15 fault against clear");
        reg_read(kind == 0 ? IRQ_STATUS : FAULT_INFO, data);
        results[kind].push_back(kind == 0 ? int'(data[0]) : int'(data[31]));
        if (memory.response_cycle[entry_address] > clear_done + 8) begin
          check(results[kind][$] == 1, $sformatf("r15: a fault after the clear completed was lost (%s)", kind == 0 ? "IRQ_STATUS" : "FAULT_INFO"));
        end
        memory.read_error.delete(entry_address);
      end
      line = "";
      foreach (results[kind][i]) begin
        line = {line, $sformatf("%0d", results[kind][i])};
        if (i > 0 && results[kind][i - 1] == 1 && results[kind][i] == 0) begin
          fail($sformatf("r15: %s kept a fault at an earlier offset but lost it at a later one", kind == 0 ? "IRQ_STATUS" : "FAULT_INFO"));
        end
      end
      $display("r15_fault_clear_same_cycle: %s after clear, offsets -20 to 40 step 3: %s", kind == 0 ? "IRQ_STATUS[0]" : "FAULT_INFO valid", line);
    end
  endtask

  // RESET TESTS
  logic [25:0] traffic_keys [4][$];

  task automatic mixed_traffic(input int writes, input int fresh_percent, input int fault_percent, input int gap_percent);
    for (int p = 0; p < 4; p++) begin
      for (int n = 0; n < writes; n++) begin
        int choice;
        logic [25:0] key;
        choice = $urandom_range(99);
        if (traffic_keys[p].size() == 0 || choice < fresh_percent) begin
          key = new_page(p, ($urandom_range(1) == 0) ? FRESH : MAPPED);
          traffic_keys[p].push_back(key);
        end else if (choice < fresh_percent + fault_percent) begin
          key = new_page(p, ($urandom_range(1) == 0) ? NO_LEVEL1 : BEYOND);
        end else begin
          key = traffic_keys[p][$urandom_range(traffic_keys[p].size() - 1)];
        end
        void'(put(p, key, ($urandom_range(99) < gap_percent) ? int'($urandom_range(4)) : 0));
      end
    end
  endtask

  task automatic r07_reset_awready_low();
    logic [25:0] first_key;
    int          first_serial;
    int          errors_seen;
    int          okay_seen;
    logic [31:0] data;
    int          result;
    mixed_traffic(150, 5, 0, 0);
    cycles(200);
    memory.ready_low[3:0] = 4'hF;
    cycles(60);
    check(aw_valid != 4'h0, "r07: no AWVALID held against AWREADY low before the reset");

    // RESET WITH AWREADY LOW, THEN A WRITE OFFERED IN THE FIRST CYCLE AFTER IT
    @(negedge core_clk);
    core_rst_n = 1'b0;
    source.flush();
    repeat (5) @(negedge core_clk);
    memory.ready_low[3:0] = 4'h0;
    first_key = traffic_keys[0][0];
    core_rst_n = 1'b1;
    first_serial = put(0, first_key, 0, HINT_DISCARD);
    sb.core_reset();
    void'(sb.settle(0));
    plan::forget_translations_behind(bin_valid, bin_addr);
    for (int h = 0; h < 16; h++) begin
      sb.heap_mode[h] = 2;
    end
    discard_base = sb.discarded;
    data_error_base = sb.data_errors;

    // AHB ACCESSES FROM THE FIRST FABRIC CYCLE AFTER THE RESET
    errors_seen = 0;
    okay_seen = 0;
    while (okay_seen == 0 && errors_seen < 200) begin
      registers::access(IRQ_ENABLE, 1'b1, 32'h3, 3'd2, data, result);
      if (result == 1) begin
        errors_seen++;
      end else if (result == 0) begin
        okay_seen++;
      end
    end
    check(okay_seen == 1, "r07: no AHB access completed after the core reset");
    reg_expect(IRQ_ENABLE, 32'hF, 32'h3, "r07 first access after the core reset");
    reg_write(IRQ_ENABLE, 32'h0);
    $display("r07_reset_awready_low: %0d AHB accesses answered ERROR before the core was ready", errors_seen);

    // The first write is accepted when the sweep ends and discarded, since reset disabled every heap.
    wait_core_ready();
    while (source.left(0) > 0) begin
      cycles(1);
    end
    pool_start(1024, 32);
    settle("r07 first write after reset");
    reg_expect(FAULT_INFO, 32'h800F_0007, 32'h8000_0006, "r07 first write after reset discarded as disabled");
    enable_heaps(16'h000F);
    mixed_traffic(60, 10, 2, 10);
    settle("r07 traffic after reset");
  endtask

  task automatic r09_core_reset_offsets();
    logic [31:0] data;
    int          result;
    int          outcomes [3];
    outcomes = '{0, 0, 0};
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 0; offset < 64; offset += 2) begin
        fork
          registers::access(IRQ_ENABLE, kind == 0, 32'h5, 3'd2, data, result);
          begin
            cycles(offset);
            core_reset(4);
          end
        join
        outcomes[result]++;
        check(result != 2, $sformatf("r09 core offset %0d: access not answered", offset));
        wait_core_ready();
        reg_expect(IRQ_ENABLE, 32'hF, 32'h0, $sformatf("r09 core offset %0d: register after reset", offset));
        reg_write(IRQ_ENABLE, 32'hA);
        reg_expect(IRQ_ENABLE, 32'hF, 32'hA, $sformatf("r09 core offset %0d: access after reset", offset));
        reg_write(IRQ_ENABLE, 32'h0);
      end
    end
    $display("r09_core_reset_offsets: 64 resets at core offsets 0 to 62 of a read and a write, %0d OKAY and %0d ERROR", outcomes[0], outcomes[1]);
  endtask

  task automatic reset_core_mid_traffic();
    bring_up(16'h000F, 32);
    memory.ready_percent = 70;
    memory.latency_min = 1;
    memory.latency_max = 10;
    memory.reorder = 1;
    reg_write(IRQ_ENABLE, 32'h1);
    void'(put(1, new_page(1, NO_LEVEL1)));
    mixed_traffic(200, 15, 3, 10);
    cycles(400);
    check(fault_irq, "reset core mid traffic: fault_irq low before the reset although a fault was recorded");
    @(posedge core_clk);
    source.flush();
    core_reset(4);

    // The cleared status crosses within 4 fabric cycles of the third edge after the pin fell.
    fabric_cycles(5);
    check(!fault_irq, "reset core mid traffic: fault_irq still high after the core reset cleared IRQ_STATUS");
    memory.ready_percent = 100;
    bring_up(16'h000F, 96);
    mixed_traffic(100, 15, 3, 10);
    settle("reset core mid traffic");
    memory.latency_min = 2;
    memory.latency_max = 2;
    memory.reorder = 0;
    check(sb.image_mismatches() == 0, "reset core mid traffic: memory image");
    $display("reset_core_mid_traffic: traffic lost at the reset, resumed after bring-up, %0d writes lost", sb.lost);
  endtask

  task automatic r14_reset_protocol();
    int checker_errors;
    checker_errors = pt_checker.errors + gen_write_checker[0].protocol.errors + gen_write_checker[1].protocol.errors
                   + gen_write_checker[2].protocol.errors + gen_write_checker[3].protocol.errors;
    $display("r14_reset_protocol: %0d core and %0d fabric resets under protocol checks, %0d checker errors",
             core_resets, fabric_resets, checker_errors);
    check(core_resets + fabric_resets >= 2, "r14: no reset beyond the first");
  endtask

  // FABRIC RESET TESTS
  task automatic r09_fabric_reset_offsets();
    logic [25:0] keys [4][$];
    logic [31:0] data;
    int          result;
    int          high;
    int          abandoned;
    longint      starts [4];
    longint      span;
    for (int p = 0; p < 4; p++) begin
      keys[p].push_back(new_page(p, MAPPED));
      warm_up(p, keys[p], "fabric reset");
    end
    reg_write(IRQ_ENABLE, 32'h1);
    void'(put(1, new_page(1, NO_LEVEL1)));
    settle("fabric reset fault");

    // Ports stream hits throughout, so translation is seen to go on through every fabric reset.
    for (int p = 0; p < 4; p++) begin
      accept_edges[p].delete();
      stream(p, keys[p], 6000);
    end
    log_accepts = 1;
    abandoned = 0;
    for (int offset = 0; offset < 14; offset++) begin
      logic [31:0] root_before;
      reg_read(heap_root_reg(13), root_before);
      fork
        registers::access(heap_root_reg(13), 1'b1, 32'h1000 + 32'(offset), 3'd2, data, result);
        begin
          fabric_cycles(offset);
          fabric_reset(3);
        end
      join
      if (result == 2) begin
        abandoned++;
      end

      // The first access goes to another register, so one served on the abandoned address shows.
      if (offset % 2 == 0) begin
        fabric_cycles(3);
      end
      registers::access(heap_limit_reg(12), 1'b1, 32'h2000 + 32'(offset), 3'd2, data, result);
      check(result == 0, $sformatf("r09 fabric offset %0d: first AHB write after the fabric reset ended with %0d", offset, result));
      reg_expect(heap_limit_reg(12), 32'h3F_FFFF, 32'h2000 + 32'(offset), $sformatf("r09 fabric offset %0d: later access", offset));
      reg_read(heap_root_reg(13), data);
      check(data == root_before || data == 32'h1000 + 32'(offset),
            $sformatf("r09 fabric offset %0d: HEAP_ROOT 13 reads %h, neither %h nor the abandoned write", offset, data, root_before));
      reg_expect(IRQ_ENABLE, 32'hF, 32'h1, $sformatf("r09 fabric offset %0d: core register kept", offset));
      fabric_cycles(2);
      irq_high_count(4, high);
      check(high == 4, $sformatf("r09 fabric offset %0d: fault_irq did not return after the reset", offset));
    end
    settle("fabric reset offsets");
    log_accepts = 0;
    for (int p = 0; p < 4; p++) begin
      span = tail_span(p, 6000);
      check(span <= 6000, $sformatf("reset_fabric_mid_traffic: port %0d took %0d cycles for 6000 hits across fabric resets", p, span));
    end
    reg_write(IRQ_ENABLE, 32'h0);
    reg_write(IRQ_STATUS, 32'hF);
    $display("r09_fabric_reset_offsets: 14 fabric resets, %0d accesses abandoned, every later access served", abandoned);
    $display("reset_fabric_mid_traffic: four ports kept one hit a cycle through the fabric resets");
  endtask

  // Each transfer starts 0 to 4 fabric edges after the pin rises, so the early ones are captured while the
  // internal reset is still active. Each follows a write to another register that the reset abandoned.
  task automatic s5_ahb_first_access();
    logic [31:0] data;
    logic [31:0] limit;
    logic [31:0] root_before;
    logic [31:0] abandoned_value;
    logic [31:0] value;
    int          result;
    int          abandoned;
    reg_read(REVISION, data);
    revision = int'(data[7:0]);
    limit = 32'h100;
    reg_write(heap_limit_reg(12), limit);
    abandoned = 0;
    for (int delay = 0; delay <= 4; delay++) begin
      for (int kind = 0; kind < 3; kind++) begin
        reg_read(heap_root_reg(13), root_before);
        abandoned_value = 32'h4000 + 32'(16 * delay + kind);
        fork
          registers::access(heap_root_reg(13), 1'b1, abandoned_value, 3'd2, data, result);
          begin
            fabric_cycles(1 + (delay + kind) % 3);
            fabric_reset(3);
          end
        join
        if (result == 2) begin
          abandoned++;
        end
        repeat (delay) @(negedge fabric_clk);

        // FIRST TRANSFER: WRITE HEAP_LIMIT, READ IT, READ REVISION
        value = 32'h3000 + 32'(16 * delay + kind);
        case (kind)
          0: registers::access(heap_limit_reg(12), 1'b1, value, 3'd2, data, result, 1);
          1: registers::access(heap_limit_reg(12), 1'b0, '0, 3'd2, data, result, 1);
          default: registers::access(REVISION, 1'b0, '0, 3'd2, data, result, 1);
        endcase
        check(result == 0, $sformatf("s5 delay %0d kind %0d: first transfer after the fabric reset ended with %s", delay, kind,
                                     (result == 1) ? "ERROR" : "no response"));
        if (kind == 0) begin
          limit = value;
          reg_expect(heap_limit_reg(12), 32'h3F_FFFF, limit, $sformatf("s5 delay %0d: first write after the fabric reset", delay));
        end else if (kind == 1) begin
          check(data == limit, $sformatf("s5 delay %0d: first read after the fabric reset returned %h, expected %h", delay, data, limit));
        end else begin
          check(data == 32'(revision), $sformatf("s5 delay %0d: REVISION read first after the fabric reset returned %h", delay, data));
        end
        reg_read(heap_root_reg(13), data);
        check(data == root_before || data == abandoned_value,
              $sformatf("s5 delay %0d kind %0d: HEAP_ROOT 13 reads %h, neither %h nor the abandoned write %h", delay, kind, data, root_before, abandoned_value));
      end
    end
    $display("s5_ahb_first_access: 15 first transfers 0 to 4 fabric edges after the pin rose, all served, %0d earlier writes abandoned", abandoned);
  endtask

  // RANDOM READY
  task automatic r13_ready_toggle();
    memory.latency_min = 1;
    memory.latency_max = 14;
    memory.reorder = 1;
    memory.data_error_beat[1] = 200 + int'($urandom_range(100));
    // Odd rounds keep every subordinate ready, so the latency bounds are judged between the random ones.
    for (int round = 0; round < 10; round++) begin
      memory.ready_percent = (round % 2 == 0) ? 40 + int'($urandom_range(40)) : 100;
      mixed_traffic(250, 12, 3, 15);
      if (round == 2) begin
        logic [25:0] key;
        key = traffic_keys[2][0];
        if (!plan::faulty.exists(key) && mapped_ppn(key) != 0) begin
          memory.data_error[{mapped_ppn(key), 10'h155, 4'h0}] = 2'b10;
          void'(put(2, key, 0, HINT_AUTO, 10'h155));
        end
      end
      pool_add(40);
      settle($sformatf("r13 round %0d", round), 20000);
    end
    memory.ready_percent = 100;
    memory.data_error_beat[1] = -1;
    check(sb.image_mismatches() == 0, "r13: memory image");
    check(sb.data_errors >= 1, $sformatf("r13: %0d data errors seen after injecting them", sb.data_errors));
    $display("r13_ready_toggle: %0d writes accepted, %0d discarded, %0d data errors, latency checks %0d and %0d",
             sb.accepted[0] + sb.accepted[1] + sb.accepted[2] + sb.accepted[3], sb.discarded, sb.data_errors,
             sb.checked_latency[1], sb.checked_latency[2]);
  endtask

  // MODEL COUNTEREXAMPLES
  // A lane whose head waits on a walk keeps its own page's later writes behind the earlier ones,
  // even after that page's entry is done.
  task automatic m_own_reference_order();
    logic [25:0] head_keys [$];
    logic [25:0] head_table;
    logic [25:0] page_key;
    longint      issued_before;
    head_table = held_table(0, 1, MAPPED, -1, head_keys);
    memory.hold_page[head_table] = 1;
    issued_before = sb.issued[0];
    void'(put(0, head_keys[0], 0, HINT_NONE));
    cycles(20);
    page_key = new_page(0, MAPPED);
    for (int n = 0; n < 6; n++) begin
      void'(put(0, page_key, 0, HINT_NONE));
    end
    cycles(200);
    for (int n = 0; n < 6; n++) begin
      void'(put(0, page_key, 0, HINT_NONE));
    end
    cycles(200);
    check(sb.issued[0] == issued_before,
          $sformatf("own reference: %0d writes of port 0 issued while its FIFO head waited on a walk", sb.issued[0] - issued_before));
    memory.release_page(head_table);
    settle("own reference order");
    $display("m_own_reference_order: 12 writes of a done page stayed behind a head waiting on a walk");
  endtask

  // No write is accepted into a lane while it drains.
  task automatic m_append_during_drain();
    logic [25:0] keys [$];
    logic [25:0] table_ppn;
    int          first_serial;
    longint      drain_start;
    longint      drain_end;
    int          intruders;
    table_ppn = held_table(0, 1, FRESH, -1, keys);
    memory.hold_page[table_ppn] = 1;
    first_serial = plan::serial + 1;
    for (int n = 0; n < 40; n++) begin
      void'(put(0, keys[0], 0, HINT_NONE));
    end
    while (source.left(0) > 0) begin
      cycles(1);
    end
    cycles(20);
    accept_edges[0].delete();
    sb.issue_edges[0].delete();
    sb.issue_serials[0].delete();
    log_accepts = 1;
    sb.log_issues = 1;
    for (int n = 0; n < 60; n++) begin
      void'(put(0, keys[0], 0, HINT_NONE));
    end
    memory.release_page(table_ppn);
    settle("append during drain");
    log_accepts = 0;
    sb.log_issues = 0;
    drain_start = -1;
    drain_end = -1;
    foreach (sb.issue_serials[0][i]) begin
      if (sb.issue_serials[0][i] >= first_serial && sb.issue_serials[0][i] < first_serial + 40) begin
        if (drain_start < 0) begin
          drain_start = sb.issue_edges[0][i];
        end
        drain_end = sb.issue_edges[0][i];
      end
    end
    intruders = 0;
    foreach (accept_edges[0][i]) begin
      if (accept_edges[0][i] > drain_start && accept_edges[0][i] < drain_end) begin
        intruders++;
      end
    end
    check(drain_start >= 0 && intruders == 0,
          $sformatf("append during drain: %0d writes accepted between edges %0d and %0d while port 0 drained", intruders, drain_start, drain_end));
    $display("m_append_during_drain: 40 replays drained over edges %0d to %0d with no write accepted", drain_start, drain_end);
  endtask

  // Waits until every write offered on a port has issued.
  task automatic wait_issued(input int port, input int limit, input string what);
    int waited;
    waited = 0;
    while ((source.left(port) > 0 || sb.outstanding[port] > 0) && waited < limit) begin
      cycles(1);
      waited++;
    end
    check(waited < limit, $sformatf("%s: %0d writes of port %0d not issued after %0d cycles", what, source.left(port) + sb.outstanding[port], port, limit));
  endtask

  // An entry stays live in DRAIN while its allocating lane cannot drain (AWREADY and WREADY low). A write of
  // another lane to its page then issues directly: first an L2 hit, held to the L2-hit bound, and, once two
  // fills of the set have evicted the page, an L2 miss with the entry's PPN. The PPNs set every upper bit.
  task automatic done_entry_direct();
    logic [25:0] x_keys [$];
    logic [25:0] y_keys [$];
    logic [25:0] z_keys [$];
    logic [25:0] x_table;
    logic [25:0] ppn;
    logic [39:0] x_entry;
    longint      checked_before;
    int          owner;
    int          hit_port;
    int          miss_port;
    int          evictor;
    int          waited;
    checked_before = sb.checked_latency[2];
    for (int round = 0; round < 8; round++) begin
      hit_port = round % 4;
      owner = (round + 1) % 4;
      miss_port = (round + 2) % 4;
      evictor = (round + 3) % 4;
      x_table = held_table(owner, 1, MAPPED, round % 4, x_keys);
      void'(held_table(evictor, 1, MAPPED, round % 4, y_keys));
      void'(held_table(evictor, 1, MAPPED, round % 4, z_keys));
      ppn = ((round < 4) ? 26'h2AA_AAAA : 26'h155_5555) ^ 26'(round << 4);
      x_entry = level2_entry_address(x_keys[0]);
      memory_image::write_word(x_entry, memory_image::table_entry(ppn), 8'hFF);

      // THE OWNER APPENDS, THEN CANNOT DRAIN
      memory.hold_page[x_table] = 1;
      for (int n = 0; n < 10; n++) begin
        void'(put(owner, x_keys[0], 0, HINT_NONE));
      end
      waited = 0;
      while (source.left(owner) > 0 && waited < 1000) begin
        cycles(1);
        waited++;
      end
      cycles(10);
      memory.ready_low[owner] = 1'b1;
      memory.release_page(x_table);
      waited = 0;
      while (!memory.response_cycle.exists(x_entry) && waited < 400) begin
        cycles(1);
        waited++;
      end
      check(memory.response_cycle.exists(x_entry), "done entry: the walk never read its level-2 entry");
      cycles(40);

      // L2 HIT ON THE DONE ENTRY
      for (int n = 0; n < 3; n++) begin
        void'(put(hit_port, x_keys[0], 0, HINT_L2));
      end
      wait_issued(hit_port, 400, "done entry, L2 hit");

      // TWO FILLS OF THE SET, THEN AN L2 MISS ON THE DONE ENTRY
      void'(put(evictor, y_keys[0], 0, HINT_NONE));
      wait_issued(evictor, 600, "done entry, first eviction fill");
      void'(put(evictor, z_keys[0], 0, HINT_NONE));
      wait_issued(evictor, 600, "done entry, second eviction fill");
      cycles(10);
      for (int n = 0; n < 2; n++) begin
        void'(put(miss_port, x_keys[0], 0, HINT_NONE));
      end
      wait_issued(miss_port, 400, "done entry, L2 miss");
      check(sb.outstanding[owner] > 0, $sformatf("done entry: port %0d issued every write with its manager not ready", owner));
      memory.ready_low[owner] = 1'b0;
      settle($sformatf("done entry round %0d", round));
    end
    check(sb.checked_latency[2] - checked_before >= 24,
          $sformatf("done entry: %0d L2 hits judged, expected 24", sb.checked_latency[2] - checked_before));
    $display("done_entry_direct: 8 rounds, L2 hits and evicted pages of entries held in DRAIN issued directly");
  endtask

  // The walk manager's W channel, then its AW channel, is held low while eight grants queue entry writes, so
  // its pin stages fill and the walker must wait for them.
  task automatic walk_manager_backpressure();
    logic [25:0] keys [$];
    longint      grants_before;
    string       channel;
    for (int phase = 0; phase < 2; phase++) begin
      if (phase == 0) begin
        channel = "WREADY";
      end else begin
        channel = "AWREADY";
      end
      keys.delete();
      grants_before = sb.grants;
      memory.pt_w_low = (phase == 0);
      memory.pt_aw_low = (phase == 1);
      for (int n = 0; n < 8; n++) begin
        keys.push_back(new_page(n % 4, FRESH));
        void'(put(n % 4, keys[n], 0, HINT_NONE));
        void'(put(n % 4, keys[n], 0, HINT_NONE));
      end
      cycles(300);
      check(sb.grants == grants_before, $sformatf("walk manager %s held low: %0d entry writes answered", channel, sb.grants - grants_before));
      memory.pt_w_low = 0;
      memory.pt_aw_low = 0;
      settle($sformatf("walk manager %s held low", channel));
      check(sb.grants - grants_before == 8, $sformatf("walk manager backpressure: %0d grants for 8 fresh pages", sb.grants - grants_before));
      foreach (keys[i]) begin
        check(sb.entry_written.exists(keys[i]), $sformatf("walk manager backpressure: no entry write for page %h", keys[i]));
      end
    end
    $display("walk_manager_backpressure: 8 entry writes each behind WREADY and behind AWREADY held low");
  endtask

  // A micro-TLB hit waits in S1 behind a direct write held by AWREADY low, while its page has a live entry
  // that is not done. The entry completes and its allocating lane drains while the hit waits, and a miss
  // waits for the only entry that can be freed. The hit must replay into its own page after the older writes.
  task automatic m_stalled_hit_reference();
    logic [25:0] x_keys [$];
    logic [25:0] y_keys [$];
    logic [25:0] z_keys [$];
    logic [25:0] w_keys [$];
    logic [25:0] x_table;
    logic [25:0] held;
    logic [39:0] x_entry;
    int          hit_serial;
    int          waited;
    for (int ahead = 2; ahead <= 4; ahead++) begin
      x_table = held_table(0, 1, MAPPED, 1, x_keys);
      void'(held_table(3, 1, MAPPED, 1, y_keys));
      void'(held_table(3, 1, MAPPED, 1, z_keys));
      void'(held_table(2, 1, MAPPED, 1, w_keys));
      x_entry = level2_entry_address(x_keys[0]);

      // X IN PORT 0'S MICRO-TLB, THEN EVICTED FROM THE L2
      void'(put(0, x_keys[0], 0, HINT_NONE));
      settle("stalled hit first touch");
      void'(put(0, x_keys[0], 0, HINT_NONE));
      settle("stalled hit micro-TLB fill");
      void'(put(3, y_keys[0], 0, HINT_NONE));
      settle("stalled hit first eviction fill");
      void'(put(3, z_keys[0], 0, HINT_NONE));
      settle("stalled hit second eviction fill");

      // PORT 0 HOLDS DIRECT WRITES TO X, PORT 1 MISSES X INTO THE LAST FREE ENTRY
      hold_entries(2, MQ_DEPTH - 1, held);
      memory.hold_page[x_table] = 1;
      memory.ready_low[0] = 1'b1;
      for (int n = 0; n < ahead; n++) begin
        void'(put(0, x_keys[0], 0, HINT_NONE));
      end
      cycles(20);
      for (int n = 0; n < 3; n++) begin
        void'(put(1, x_keys[0], 0, HINT_NONE));
      end
      waited = 0;
      while (!memory.held_read(x_entry) && waited < 400) begin
        cycles(1);
        waited++;
      end
      check(memory.held_read(x_entry), "stalled hit: port 1's walk never read the level-2 entry");
      cycles(10);

      // THE HIT WAITS WHILE THE ENTRY COMPLETES AND PORT 1 DRAINS
      hit_serial = put(0, x_keys[0], 0, HINT_NONE);
      void'(put(3, w_keys[0], 0, HINT_NONE));
      cycles(12);
      memory.release_page(x_table);
      wait_issued(1, 600, "stalled hit, port 1 drain");
      cycles(20);
      memory.ready_low[0] = 1'b0;
      wait_issued(0, 600, "stalled hit, port 0");
      memory.release_page(held);
      settle($sformatf("stalled hit reference, %0d writes ahead", ahead));
    end
    $display("m_stalled_hit_reference: hits behind 2 to 4 held direct writes replayed into their own page");
  endtask

  // The last replays of an entry are read for the drain while AWREADY of their manager is low, and a miss
  // on another port waits for the only entry that can be freed. The replays must issue to their own page,
  // and the miss must then walk in the freed entry.
  task automatic m_release_at_issue();
    logic [25:0] e_keys [$];
    logic [25:0] e_table;
    logic [25:0] new_key;
    logic [25:0] held;
    logic [39:0] e_entry;
    logic [39:0] new_entry;
    int          waited;
    for (int replays = 1; replays <= 4; replays++) begin
      e_table = held_table(1, 1, MAPPED, -1, e_keys);
      e_entry = level2_entry_address(e_keys[0]);
      new_key = new_page(0, MAPPED);
      new_entry = level2_entry_address(new_key);
      hold_entries(2, MQ_DEPTH - 1, held);
      memory.hold_page[e_table] = 1;
      for (int n = 0; n < replays; n++) begin
        void'(put(1, e_keys[0], 0, HINT_NONE));
      end
      waited = 0;
      while ((!memory.held_read(e_entry) || source.left(1) > 0) && waited < 600) begin
        cycles(1);
        waited++;
      end
      cycles(10);
      memory.ready_low[1] = 1'b1;
      memory.release_page(e_table);
      cycles(6);
      void'(put(0, new_key, 0, HINT_NONE));
      cycles(30);
      memory.ready_low[1] = 1'b0;
      wait_issued(1, 600, "release at issue, port 1");
      wait_issued(0, 800, "release at issue, port 0");
      check(memory.arid_of.exists(new_entry) && memory.arid_of[new_entry] == memory.arid_of[e_entry],
            $sformatf("release at issue: the new page did not walk in the freed entry (ARID %h, freed %h)",
                      memory.arid_of.exists(new_entry) ? memory.arid_of[new_entry] : 6'h3F, memory.arid_of[e_entry]));
      memory.release_page(held);
      settle($sformatf("release at issue, %0d replays", replays));
    end
    $display("m_release_at_issue: 1 to 4 replays held at the pins issued to their page before the entry was reused");
  endtask

  task automatic models_counterexamples();
    m_own_reference_order();
    m_append_during_drain();
    m_stalled_hit_reference();
    m_release_at_issue();
  endtask

  // RUNS
  // A run names a group of tests, or one test, which then gets the bring-up of its group.
  localparam string GROUPS [9] = '{"workload", "hits", "misses", "banks", "pool", "heaps", "core_reset", "fabric_reset", "random"};

  function automatic void group_plan(input string group, output logic [15:0] heaps, output int pool_words, output string tests [$]);
    tests.delete();
    case (group)
      "workload": begin
        heaps = 16'h000F;
        pool_words = 4;
        tests = '{"workload"};
      end
      "hits": begin
        heaps = 16'h000F;
        pool_words = 96;
        tests = '{"r02_hit_behind_miss", "r03_hits_after_drain", "r04_fresh_page_stream", "r04_heap_alias_stream",
                  "awaiting_b_limit", "status_idle_held_write", "status_idle_hit_sweep"};
      end
      "misses": begin
        heaps = 16'h000F;
        pool_words = 64;
        tests = '{"r01_two_lanes_one_page", "s2_held_lanes_one_page", "r10_full_fifo_realloc", "s3_alloc_wait_drain",
                  "m_own_reference_order", "m_append_during_drain", "m_stalled_hit_reference", "m_release_at_issue",
                  "done_entry_direct", "walk_manager_backpressure", "miss_queue_entry_keys"};
      end
      "banks": begin
        heaps = 16'h000F;
        pool_words = 0;
        tests = '{"revision_arbitration", "r05_fill_contention", "s4_fill_spacing", "r06_overwrite_models", "walk_cache_reuse"};
      end
      "pool": begin
        heaps = 16'h00EF;
        pool_words = 0;
        tests = '{"r11_refill_error", "r11_odd_pool", "r12_entry_write_error", "r12_data_write_error", "data_error_slots",
                  "counter_clear_same_cycle", "r08_oom_disable_enable", "pool_stop_held_refill", "stack_full"};
      end
      "heaps": begin
        heaps = 16'h0D4F;
        pool_words = 0;
        tests = '{"register_access_rules", "s1_disable_per_state", "s1_disable_level2_present", "r08_disable_in_flight",
                  "enable_sweep_traffic",
                  "r15_one_cycle_fault", "r15_fault_clear_same_cycle", "fault_causes", "fault_walks_again", "enable_pending",
                  "same_cycle_faults",
                  "disable_present_no_fill", "enable_cancel_race"};
      end
      "core_reset": begin
        heaps = 16'h000F;
        pool_words = 32;
        tests = '{"r07_reset_awready_low", "r09_core_reset_offsets", "reset_core_mid_traffic", "r14_reset_protocol"};
      end
      "fabric_reset": begin
        heaps = 16'h000F;
        pool_words = 16;
        tests = '{"s5_ahb_first_access", "r09_fabric_reset_offsets", "r14_reset_protocol"};
      end
      "random": begin
        heaps = 16'h000F;
        pool_words = 64;
        tests = '{"r13_ready_toggle"};
      end
      default: begin
        heaps = '0;
        pool_words = 0;
      end
    endcase
  endfunction

  task automatic run_test(input string name);
    case (name)
      "workload": begin
        test_workload();
        $display("FIGURE throughput_gbps %0.2f", throughput_gbps);
        $display("FIGURE utlb_hit_latency_cycles %0d", sb.max_latency[1]);
        $display("FIGURE l2_hit_latency_cycles %0d", sb.max_latency[2]);
      end
      "r02_hit_behind_miss": r02_hit_behind_miss();
      "r03_hits_after_drain": r03_hits_after_drain();
      "r04_fresh_page_stream": r04_fresh_page_stream();
      "r04_heap_alias_stream": r04_heap_alias_stream();
      "r01_two_lanes_one_page": r01_two_lanes_one_page();
      "miss_queue_entry_keys": miss_queue_entry_keys();
      "s2_held_lanes_one_page": s2_held_lanes_one_page();
      "r10_full_fifo_realloc": r10_full_fifo_realloc();
      "s3_alloc_wait_drain": s3_alloc_wait_drain();
      "m_own_reference_order": m_own_reference_order();
      "m_append_during_drain": m_append_during_drain();
      "m_stalled_hit_reference": m_stalled_hit_reference();
      "m_release_at_issue": m_release_at_issue();
      "done_entry_direct": done_entry_direct();
      "walk_manager_backpressure": walk_manager_backpressure();
      "revision_arbitration": revision_arbitration();
      "r05_fill_contention": r05_fill_contention();
      "s4_fill_spacing": s4_fill_spacing();
      "r06_overwrite_models": r06_overwrite_models();
      "walk_cache_reuse": walk_cache_reuse();
      "r11_refill_error": r11_refill_error();
      "r11_odd_pool": r11_odd_pool();
      "r12_entry_write_error": r12_entry_write_error();
      "r12_data_write_error": r12_data_write_error();
      "data_error_slots": data_error_slots();
      "counter_clear_same_cycle": counter_clear_same_cycle();
      "r08_oom_disable_enable": r08_oom_disable_enable();
      "pool_stop_held_refill": pool_stop_held_refill();
      "stack_full": stack_full();
      "s1_disable_per_state": s1_disable_per_state();
      "s1_disable_level2_present": s1_disable_level2_present();
      "r08_disable_in_flight": r08_disable_in_flight();
      "enable_sweep_traffic": enable_sweep_traffic();
      "disable_present_no_fill": disable_present_no_fill();
      "enable_cancel_race": enable_cancel_race();
      "r15_one_cycle_fault": r15_one_cycle_fault();
      "r15_fault_clear_same_cycle": r15_fault_clear_same_cycle();
      "fault_causes": fault_causes();
      "fault_walks_again": fault_walks_again();
      "enable_pending": enable_pending();
      "same_cycle_faults": same_cycle_faults();
      "register_access_rules": register_access_rules();
      "awaiting_b_limit": awaiting_b_limit();
      "status_idle_held_write": status_idle_held_write();
      "status_idle_hit_sweep": status_idle_hit_sweep();
      "r07_reset_awready_low": r07_reset_awready_low();
      "r09_core_reset_offsets": r09_core_reset_offsets();
      "reset_core_mid_traffic": reset_core_mid_traffic();
      "r14_reset_protocol": r14_reset_protocol();
      "r09_fabric_reset_offsets": r09_fabric_reset_offsets();
      "s5_ahb_first_access": s5_ahb_first_access();
      "r13_ready_toggle": r13_ready_toggle();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  task automatic run(input string name);
    logic [15:0] heaps;
    int          pool_words;
    string       tests [$];
    string       group_tests [$];
    string       lookup;
    group_plan(name, heaps, pool_words, tests);

    // The fabric reset offsets are also the fabric reset in mid-traffic.
    lookup = (name == "reset_fabric_mid_traffic") ? "r09_fabric_reset_offsets" : name;
    if (tests.size() == 0) begin
      foreach (GROUPS[g]) begin
        group_plan(GROUPS[g], heaps, pool_words, group_tests);
        foreach (group_tests[i]) begin
          if (group_tests[i] == lookup) begin
            tests = '{lookup};
          end
        end
        if (tests.size() > 0) begin
          break;
        end
      end
    end
    if (tests.size() == 0) begin
      fail($sformatf("unknown test %s", name));
      return;
    end
    bring_up(heaps, pool_words);
    foreach (tests[i]) begin
      run_test(tests[i]);
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    plan::reset_layout();
    $display("run %s, seed %0d, core period %0.4f ns", test, seed, period_ns);

    // Both resets are held long enough for the random start of a netlist to be cleared.
    repeat (6) @(posedge fabric_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;

    run(test);
    finish_run();
  end

  task automatic finish_run();
    int total;
    cycles(20);
    total = errors + sb.errors + ahb.errors + pt_checker.errors + gen_write_checker[0].protocol.errors
          + gen_write_checker[1].protocol.errors + gen_write_checker[2].protocol.errors + gen_write_checker[3].protocol.errors;
    $display("FIGURE cycles %0d", core_edge);
    $display("summary: %0d core edges, errors: bench %0d, scoreboard %0d, ahb %0d, walk manager %0d, write managers %0d %0d %0d %0d",
             core_edge, errors, sb.errors, ahb.errors, pt_checker.errors, gen_write_checker[0].protocol.errors,
             gen_write_checker[1].protocol.errors, gen_write_checker[2].protocol.errors, gen_write_checker[3].protocol.errors);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", total);
    end
    $finish;
  endtask

  // WATCHDOG
  initial begin
    #300_000;
    $display("ERROR watchdog: run %s still going at %0t", test, $time);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
