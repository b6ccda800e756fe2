// Backstay-MMU, the parameter-buffer memory management unit.
module backstay_mmu
  import mmu_pkg::*;
(
  input  logic               core_clk,
  input  logic               fabric_clk,
  input  logic               core_rst_n,
  input  logic               fabric_rst_n,
  input  logic               scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]         scan_out,

  // BINNING WRITE PORTS
  input  logic               bin0_valid,
  output logic               bin0_ready,
  input  logic [39:0]        bin0_addr,
  input  logic [127:0]       bin0_data,
  input  logic [15:0]        bin0_strb,
  input  logic               bin1_valid,
  output logic               bin1_ready,
  input  logic [39:0]        bin1_addr,
  input  logic [127:0]       bin1_data,
  input  logic [15:0]        bin1_strb,
  input  logic               bin2_valid,
  output logic               bin2_ready,
  input  logic [39:0]        bin2_addr,
  input  logic [127:0]       bin2_data,
  input  logic [15:0]        bin2_strb,
  input  logic               bin3_valid,
  output logic               bin3_ready,
  input  logic [39:0]        bin3_addr,
  input  logic [127:0]       bin3_data,
  input  logic [15:0]        bin3_strb,

  // AXI4 WRITE MANAGERS
  output logic               axi_wr0_awvalid,
  input  logic               axi_wr0_awready,
  output logic [39:0]        axi_wr0_awaddr,
  output logic               axi_wr0_wvalid,
  input  logic               axi_wr0_wready,
  output logic [127:0]       axi_wr0_wdata,
  output logic [15:0]        axi_wr0_wstrb,
  output logic               axi_wr0_wlast,
  input  logic               axi_wr0_bvalid,
  output logic               axi_wr0_bready,
  input  logic [1:0]         axi_wr0_bresp,
  output logic               axi_wr1_awvalid,
  input  logic               axi_wr1_awready,
  output logic [39:0]        axi_wr1_awaddr,
  output logic               axi_wr1_wvalid,
  input  logic               axi_wr1_wready,
  output logic [127:0]       axi_wr1_wdata,
  output logic [15:0]        axi_wr1_wstrb,
  output logic               axi_wr1_wlast,
  input  logic               axi_wr1_bvalid,
  output logic               axi_wr1_bready,
  input  logic [1:0]         axi_wr1_bresp,
  output logic               axi_wr2_awvalid,
  input  logic               axi_wr2_awready,
  output logic [39:0]        axi_wr2_awaddr,
  output logic               axi_wr2_wvalid,
  input  logic               axi_wr2_wready,
  output logic [127:0]       axi_wr2_wdata,
  output logic [15:0]        axi_wr2_wstrb,
  output logic               axi_wr2_wlast,
  input  logic               axi_wr2_bvalid,
  output logic               axi_wr2_bready,
  input  logic [1:0]         axi_wr2_bresp,
  output logic               axi_wr3_awvalid,
  input  logic               axi_wr3_awready,
  output logic [39:0]        axi_wr3_awaddr,
  output logic               axi_wr3_wvalid,
  input  logic               axi_wr3_wready,
  output logic [127:0]       axi_wr3_wdata,
  output logic [15:0]        axi_wr3_wstrb,
  output logic               axi_wr3_wlast,
  input  logic               axi_wr3_bvalid,
  output logic               axi_wr3_bready,
  input  logic [1:0]         axi_wr3_bresp,

  // AXI4 WALK MANAGER
  output logic               axi_pt_arvalid,
  input  logic               axi_pt_arready,
  output logic [39:0]        axi_pt_araddr,
  output logic [IDX_BITS:0]  axi_pt_arid,
  input  logic               axi_pt_rvalid,
  output logic               axi_pt_rready,
  input  logic [63:0]        axi_pt_rdata,
  input  logic [1:0]         axi_pt_rresp,
  input  logic [IDX_BITS:0]  axi_pt_rid,
  output logic               axi_pt_awvalid,
  input  logic               axi_pt_awready,
  output logic [39:0]        axi_pt_awaddr,
  output logic               axi_pt_wvalid,
  input  logic               axi_pt_wready,
  output logic [63:0]        axi_pt_wdata,
  output logic [7:0]         axi_pt_wstrb,
  output logic               axi_pt_wlast,
  input  logic               axi_pt_bvalid,
  output logic               axi_pt_bready,
  input  logic [1:0]         axi_pt_bresp,

  // AHB-LITE SUBORDINATE
  input  logic               ahb_hsel,
  input  logic [11:0]        ahb_haddr,
  input  logic [1:0]         ahb_htrans,
  input  logic               ahb_hwrite,
  input  logic [2:0]         ahb_hsize,
  input  logic [31:0]        ahb_hwdata,
  input  logic               ahb_hready,
  output logic               ahb_hreadyout,
  output logic               ahb_hresp,
  output logic [31:0]        ahb_hrdata,
  output logic               fault_irq
);

  // RESETS
  logic core_reset_n;
  logic fabric_reset_n;

  mmu_core_reset core_reset (
    .clock       (core_clk),
    .reset_pin_n (core_rst_n),
    .reset_n     (core_reset_n)
  );

  reset_synchronizer fabric_reset (
    .clock       (fabric_clk),
    .reset_pin_n (fabric_rst_n),
    .reset_n     (fabric_reset_n)
  );

  // Chains are stitched after placement, so the RTL only declares the scan ports.
  assign scan_out = '0;

  // PORT ARRAYS
  logic [LANES-1:0]          bin_valid;
  logic [LANES-1:0]          bin_ready;
  logic [LANES-1:0][39:0]    bin_addr;
  logic [LANES-1:0][127:0]   bin_data;
  logic [LANES-1:0][15:0]    bin_strb;

  logic [LANES-1:0]          aw_valid;
  logic [LANES-1:0]          aw_ready;
  logic [LANES-1:0][39:0]    aw_addr;
  logic [LANES-1:0]          w_valid;
  logic [LANES-1:0]          w_ready;
  logic [LANES-1:0][127:0]   w_data;
  logic [LANES-1:0][15:0]    w_strb;
  logic [LANES-1:0]          w_last;
  logic [LANES-1:0]          b_valid;
  logic [LANES-1:0]          b_ready;
  logic [LANES-1:0][1:0]     b_resp;

  assign bin_valid = {bin3_valid, bin2_valid, bin1_valid, bin0_valid};
  assign bin_addr = {bin3_addr, bin2_addr, bin1_addr, bin0_addr};
  assign bin_data = {bin3_data, bin2_data, bin1_data, bin0_data};
  assign bin_strb = {bin3_strb, bin2_strb, bin1_strb, bin0_strb};
  assign {bin3_ready, bin2_ready, bin1_ready, bin0_ready} = bin_ready;

  assign {axi_wr3_awvalid, axi_wr2_awvalid, axi_wr1_awvalid, axi_wr0_awvalid} = aw_valid;
  assign aw_ready = {axi_wr3_awready, axi_wr2_awready, axi_wr1_awready, axi_wr0_awready};
  assign {axi_wr3_awaddr, axi_wr2_awaddr, axi_wr1_awaddr, axi_wr0_awaddr} = aw_addr;
  assign {axi_wr3_wvalid, axi_wr2_wvalid, axi_wr1_wvalid, axi_wr0_wvalid} = w_valid;
  assign w_ready = {axi_wr3_wready, axi_wr2_wready, axi_wr1_wready, axi_wr0_wready};
  assign {axi_wr3_wdata, axi_wr2_wdata, axi_wr1_wdata, axi_wr0_wdata} = w_data;
  assign {axi_wr3_wstrb, axi_wr2_wstrb, axi_wr1_wstrb, axi_wr0_wstrb} = w_strb;
  assign {axi_wr3_wlast, axi_wr2_wlast, axi_wr1_wlast, axi_wr0_wlast} = w_last;
  assign b_valid = {axi_wr3_bvalid, axi_wr2_bvalid, axi_wr1_bvalid, axi_wr0_bvalid};
  assign {axi_wr3_bready, axi_wr2_bready, axi_wr1_bready, axi_wr0_bready} = b_ready;
  assign b_resp = {axi_wr3_bresp, axi_wr2_bresp, axi_wr1_bresp, axi_wr0_bresp};

  // LANE SIGNALS
  logic [LANES-1:0]                        key_valid;
  logic [LANES-1:0][KEY_BITS-1:0]          key;
  logic [LANES-1:0]                        pend_match;
  logic [LANES-1:0][IDX_BITS-1:0]          pend_index;
  logic [LANES-1:0]                        pend_done;
  logic [LANES-1:0]                        pend_fault;
  logic [LANES-1:0][PPN_BITS-1:0]          pend_ppn;
  logic [LANES-1:0]                        alloc_request;
  logic [LANES-1:0][KEY_BITS-1:0]          alloc_key;
  logic [LANES-1:0]                        alloc_grant;
  logic [IDX_BITS-1:0]                     alloc_index;
  logic [MQ_DEPTH-1:0]                     entry_done;
  logic [MQ_DEPTH-1:0]                     entry_fault;
  logic [LANES-1:0][IDX_BITS-1:0]          ppn_read_index;
  logic [LANES-1:0]                        ppn_read_load;
  logic [LANES-1:0][PPN_BITS-1:0]          ppn_read_data;
  logic [LANES-1:0][MQ_DEPTH-1:0]          ref_nonzero;

  logic [LANES-1:0]                        l2_request;
  logic [LANES-1:0][KEY_BITS-1:0]          l2_key;
  logic [LANES-1:0]                        l2_grant;
  logic [LANES-1:0]                        l2_response_valid;
  logic [LANES-1:0]                        l2_response_hit;
  logic [LANES-1:0][PPN_BITS-1:0]          l2_response_ppn;

  logic [LANES-1:0]                        lane_quiet;
  logic [LANES-1:0]                        lane_idle;
  logic [LANES-1:0]                        discard_disabled;
  logic [LANES-1:0]                        discard_fault;
  logic [LANES-1:0][39:0]                  discard_addr;
  logic [LANES-1:0]                        data_error;
  logic [LANES-1:0][39:0]                  data_error_addr;
  logic [LANES-1:0][6:0]                   awaiting_b;

  // The replay occupancy is read only by the B0 bank arbiter.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0][REPLAY_COUNT_BITS-1:0] replay_count;
  /* verilator lint_on UNUSEDSIGNAL */

  // CONTROL SIGNALS
  logic                          lane_hold;
  logic                          sweep_start;
  logic [HEAPS-1:0]              heap_enable;
  logic [HEAPS-1:0][25:0]        heap_root;
  logic [HEAPS-1:0][21:0]        heap_limit;
  logic [HEAPS-1:0]              heap_error;
  logic [HEAPS-1:0]              heap_error_set;
  logic [HEAPS-1:0]              heap_live;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [MQ_DEPTH-1:0]           entry_live;
  /* verilator lint_on UNUSEDSIGNAL */

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mmu_lane lane_unit (
      .clock              (core_clk),
      .reset_n            (core_reset_n),
      .scan_en            (scan_en),
      .bin_valid          (bin_valid[lane]),
      .bin_ready          (bin_ready[lane]),
      .bin_addr           (bin_addr[lane]),
      .bin_data           (bin_data[lane]),
      .bin_strb           (bin_strb[lane]),
      .aw_valid           (aw_valid[lane]),
      .aw_ready           (aw_ready[lane]),
      .aw_addr            (aw_addr[lane]),
      .w_valid            (w_valid[lane]),
      .w_ready            (w_ready[lane]),
      .w_data             (w_data[lane]),
      .w_strb             (w_strb[lane]),
      .w_last             (w_last[lane]),
      .b_valid            (b_valid[lane]),
      .b_ready            (b_ready[lane]),
      .b_resp             (b_resp[lane]),
      .key_valid          (key_valid[lane]),
      .key                (key[lane]),
      .pend_match         (pend_match[lane]),
      .pend_index         (pend_index[lane]),
      .pend_done          (pend_done[lane]),
      .pend_fault         (pend_fault[lane]),
      .pend_ppn           (pend_ppn[lane]),
      .alloc_request      (alloc_request[lane]),
      .alloc_key          (alloc_key[lane]),
      .alloc_grant        (alloc_grant[lane]),
      .alloc_index        (alloc_index),
      .entry_done         (entry_done),
      .entry_fault        (entry_fault),
      .ppn_read_index     (ppn_read_index[lane]),
      .ppn_read_load      (ppn_read_load[lane]),
      .ppn_read_data      (ppn_read_data[lane]),
      .ref_nonzero        (ref_nonzero[lane]),
      .l2_request         (l2_request[lane]),
      .l2_key             (l2_key[lane]),
      .l2_grant           (l2_grant[lane]),
      .l2_response_valid  (l2_response_valid[lane]),
      .l2_response_hit    (l2_response_hit[lane]),
      .l2_response_ppn    (l2_response_ppn[lane]),
      .heap_enable        (heap_enable),
      .hold               (lane_hold),
      .quiet              (lane_quiet[lane]),
      .idle               (lane_idle[lane]),
      .utlb_flush         (sweep_start),
      .discard_disabled   (discard_disabled[lane]),
      .discard_fault      (discard_fault[lane]),
      .discard_addr       (discard_addr[lane]),
      .data_error         (data_error[lane]),
      .data_error_addr    (data_error_addr[lane]),
      .awaiting_b         (awaiting_b[lane]),
      .replay_count       (replay_count[lane])
    );
  end

  // TRANSLATION HUB
  logic                          walk_start;
  logic [IDX_BITS-1:0]           walk_index;
  logic [KEY_BITS-1:0]           walk_key;
  logic                          complete_valid;
  logic [IDX_BITS-1:0]           complete_index;
  logic [PPN_BITS-1:0]           complete_ppn;
  logic                          fault_valid;
  logic [IDX_BITS-1:0]           fault_index;

  mmu_hub hub (
    .clock          (core_clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .key_valid      (key_valid),
    .key            (key),
    .pend_match     (pend_match),
    .pend_index     (pend_index),
    .pend_done      (pend_done),
    .pend_fault     (pend_fault),
    .pend_ppn       (pend_ppn),
    .alloc_request  (alloc_request),
    .alloc_key      (alloc_key),
    .alloc_grant    (alloc_grant),
    .alloc_index    (alloc_index),
    .entry_done     (entry_done),
    .entry_fault    (entry_fault),
    .ppn_read_index (ppn_read_index),
    .ppn_read_load  (ppn_read_load),
    .ppn_read_data  (ppn_read_data),
    .ref_nonzero    (ref_nonzero),
    .walk_start     (walk_start),
    .walk_index     (walk_index),
    .walk_key       (walk_key),
    .complete_valid (complete_valid),
    .complete_index (complete_index),
    .complete_ppn   (complete_ppn),
    .fault_valid    (fault_valid),
    .fault_index    (fault_index),
    .entry_live     (entry_live),
    .heap_live      (heap_live)
  );

  // L2 BANKS
  logic [LANES-1:0]                  fill_valid;
  logic [KEY_BITS-1:0]               fill_key;
  logic [PPN_BITS-1:0]               fill_ppn;
  logic [LANES-1:0]                  fill_ready;
  logic [LANES-1:0]                  bank_sweep_busy;
  logic [LANES-1:0][LANES-1:0]       bank_grant;
  logic [LANES-1:0]                  bank_response_valid;
  logic [LANES-1:0][1:0]             bank_response_lane;
  logic [LANES-1:0]                  bank_response_hit;
  logic [LANES-1:0][PPN_BITS-1:0]    bank_response_ppn;

  for (genvar bank = 0; bank < LANES; bank++) begin : g_bank
    mmu_l2_bank #(
      .BANK (2'(bank))
    ) bank_unit (
      .clock          (core_clk),
      .reset_n        (core_reset_n),
      .lookup_request (l2_request),
      .lookup_key     (l2_key),
      .lookup_grant   (bank_grant[bank]),
      .response_valid (bank_response_valid[bank]),
      .response_lane  (bank_response_lane[bank]),
      .response_hit   (bank_response_hit[bank]),
      .response_ppn   (bank_response_ppn[bank]),
      .fill_valid     (fill_valid[bank]),
      .fill_key       (fill_key),
      .fill_ppn       (fill_ppn),
      .fill_ready     (fill_ready[bank]),
      .sweep_start    (sweep_start),
      .sweep_busy     (bank_sweep_busy[bank])
    );
  end

  // RESPONSE CROSSBAR
  // A lane holds one lookup at a time, so at most one bank answers it in a cycle.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_crossbar
    logic [LANES-1:0]    grant_from;
    logic [LANES-1:0]    response_from;
    logic [PPN_BITS-1:0] ppn_from;

    for (genvar bank = 0; bank < LANES; bank++) begin : g_from_bank
      assign grant_from[bank] = bank_grant[bank][lane];
      assign response_from[bank] = bank_response_valid[bank] & (bank_response_lane[bank] == 2'(lane));
    end

    always_comb begin
      ppn_from = '0;
      for (int bank = 0; bank < LANES; bank++) begin
        ppn_from = ppn_from | ({PPN_BITS{response_from[bank]}} & bank_response_ppn[bank]);
      end
    end

    assign l2_grant[lane] = |grant_from;
    assign l2_response_valid[lane] = |response_from;
    assign l2_response_hit[lane] = |(response_from & bank_response_hit);
    assign l2_response_ppn[lane] = ppn_from;
  end

  // WALKER
  logic                  walker_sweep_busy;
  logic                  pool_run;
  logic [39:3]           pool_base;
  logic [19:0]           pool_size;
  logic [19:0]           pool_producer;
  logic [19:0]           pool_consumer;
  logic                  pool_error_stop;
  logic                  pool_stopped;
  logic                  pool_empty;
  logic                  fault_event;
  logic [2:0]            fault_cause;
  logic [39:0]           fault_address;
  logic [9:0]            free_count;
  logic                  walk_idle;

  logic                  walk_rd_valid;
  logic                  walk_rd_ready;
  logic [39:0]           walk_rd_addr;
  logic [IDX_BITS:0]     walk_rd_id;
  logic                  walk_r_valid;
  logic                  walk_r_ready;
  logic [63:0]           walk_r_data;
  logic [1:0]            walk_r_resp;
  logic [IDX_BITS:0]     walk_r_id;
  logic                  walk_wr_valid;
  logic                  walk_wr_ready;
  logic [39:0]           walk_wr_addr;
  logic [63:0]           walk_wr_data;
  logic                  walk_b_valid;
  logic                  walk_b_ready;
  logic [1:0]            walk_b_resp;

  mmu_walker walker (
    .clock           (core_clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .walk_start      (walk_start),
    .walk_index      (walk_index),
    .walk_key        (walk_key),
    .complete_valid  (complete_valid),
    .complete_index  (complete_index),
    .complete_ppn    (complete_ppn),
    .fault_valid     (fault_valid),
    .fault_index     (fault_index),
    .fill_valid      (fill_valid),
    .fill_key        (fill_key),
    .fill_ppn        (fill_ppn),
    .fill_ready      (fill_ready),
    .heap_enable     (heap_enable),
    .heap_root       (heap_root),
    .heap_limit      (heap_limit),
    .heap_error_set  (heap_error_set),
    .heap_error      (heap_error),
    .pool_run        (pool_run),
    .pool_base       (pool_base),
    .pool_size       (pool_size),
    .pool_producer   (pool_producer),
    .pool_consumer   (pool_consumer),
    .pool_error_stop (pool_error_stop),
    .pool_stopped    (pool_stopped),
    .pool_empty      (pool_empty),
    .fault_event     (fault_event),
    .fault_cause     (fault_cause),
    .fault_address   (fault_address),
    .sweep_start     (sweep_start),
    .sweep_busy      (walker_sweep_busy),
    .free_count      (free_count),
    .walk_idle       (walk_idle),
    .rd_valid        (walk_rd_valid),
    .rd_ready        (walk_rd_ready),
    .rd_addr         (walk_rd_addr),
    .rd_id           (walk_rd_id),
    .r_valid         (walk_r_valid),
    .r_ready         (walk_r_ready),
    .r_data          (walk_r_data),
    .r_resp          (walk_r_resp),
    .r_id            (walk_r_id),
    .wr_valid        (walk_wr_valid),
    .wr_ready        (walk_wr_ready),
    .wr_addr         (walk_wr_addr),
    .wr_data         (walk_wr_data),
    .b_valid         (walk_b_valid),
    .b_ready         (walk_b_ready),
    .b_resp          (walk_b_resp)
  );

  mmu_walk_manager walk_manager (
    .clock          (core_clk),
    .reset_n        (core_reset_n),
    .rd_valid       (walk_rd_valid),
    .rd_ready       (walk_rd_ready),
    .rd_addr        (walk_rd_addr),
    .rd_id          (walk_rd_id),
    .r_valid        (walk_r_valid),
    .r_ready        (walk_r_ready),
    .r_data         (walk_r_data),
    .r_resp         (walk_r_resp),
    .r_id           (walk_r_id),
    .wr_valid       (walk_wr_valid),
    .wr_ready       (walk_wr_ready),
    .wr_addr        (walk_wr_addr),
    .wr_data        (walk_wr_data),
    .b_valid        (walk_b_valid),
    .b_ready        (walk_b_ready),
    .b_resp         (walk_b_resp),
    .axi_pt_arvalid (axi_pt_arvalid),
    .axi_pt_arready (axi_pt_arready),
    .axi_pt_araddr  (axi_pt_araddr),
    .axi_pt_arid    (axi_pt_arid),
    .axi_pt_rvalid  (axi_pt_rvalid),
    .axi_pt_rready  (axi_pt_rready),
    .axi_pt_rdata   (axi_pt_rdata),
    .axi_pt_rresp   (axi_pt_rresp),
    .axi_pt_rid     (axi_pt_rid),
    .axi_pt_awvalid (axi_pt_awvalid),
    .axi_pt_awready (axi_pt_awready),
    .axi_pt_awaddr  (axi_pt_awaddr),
    .axi_pt_wvalid  (axi_pt_wvalid),
    .axi_pt_wready  (axi_pt_wready),
    .axi_pt_wdata   (axi_pt_wdata),
    .axi_pt_wstrb   (axi_pt_wstrb),
    .axi_pt_wlast   (axi_pt_wlast),
    .axi_pt_bvalid  (axi_pt_bvalid),
    .axi_pt_bready  (axi_pt_bready),
    .axi_pt_bresp   (axi_pt_bresp)
  );

  // REGISTERS AND AHB SIDE
  logic                  crossing_request;
  logic [9:0]            crossing_address;
  logic                  crossing_write;
  logic [31:0]           crossing_write_data;
  logic                  crossing_acknowledge;
  logic [31:0]           crossing_read_data;
  logic                  core_ready;
  logic                  interrupt_level;

  mmu_registers registers (
    .clock                (core_clk),
    .reset_n              (core_reset_n),
    .scan_en              (scan_en),
    .crossing_request     (crossing_request),
    .crossing_address     (crossing_address),
    .crossing_write       (crossing_write),
    .crossing_write_data  (crossing_write_data),
    .crossing_acknowledge (crossing_acknowledge),
    .crossing_read_data   (crossing_read_data),
    .core_ready           (core_ready),
    .interrupt_level      (interrupt_level),
    .lane_hold            (lane_hold),
    .lane_quiet           (lane_quiet),
    .lane_idle            (lane_idle),
    .walk_idle            (walk_idle),
    .sweep_start          (sweep_start),
    .bank_sweep_busy      (bank_sweep_busy),
    .walker_sweep_busy    (walker_sweep_busy),
    .discard_disabled     (discard_disabled),
    .discard_fault        (discard_fault),
    .discard_addr         (discard_addr),
    .data_error           (data_error),
    .data_error_addr      (data_error_addr),
    .awaiting_b           (awaiting_b),
    .heap_enable          (heap_enable),
    .heap_root            (heap_root),
    .heap_limit           (heap_limit),
    .heap_error           (heap_error),
    .heap_error_set       (heap_error_set),
    .heap_live            (heap_live),
    .pool_run             (pool_run),
    .pool_base            (pool_base),
    .pool_size            (pool_size),
    .pool_producer        (pool_producer),
    .pool_consumer        (pool_consumer),
    .pool_error_stop      (pool_error_stop),
    .pool_stopped         (pool_stopped),
    .pool_empty           (pool_empty),
    .free_count           (free_count),
    .fault_event          (fault_event),
    .fault_cause          (fault_cause),
    .fault_address        (fault_address)
  );

  mmu_ahb_subordinate ahb_subordinate (
    .clock                 (fabric_clk),
    .reset_n               (fabric_reset_n),
    .ahb_hsel              (ahb_hsel),
    .ahb_haddr             (ahb_haddr),
    .ahb_htrans            (ahb_htrans),
    .ahb_hwrite            (ahb_hwrite),
    .ahb_hsize             (ahb_hsize),
    .ahb_hwdata            (ahb_hwdata),
    .ahb_hready            (ahb_hready),
    .ahb_hreadyout         (ahb_hreadyout),
    .ahb_hresp             (ahb_hresp),
    .ahb_hrdata            (ahb_hrdata),
    .fault_irq             (fault_irq),
    .request               (crossing_request),
    .request_address       (crossing_address),
    .request_write         (crossing_write),
    .request_write_data    (crossing_write_data),
    .acknowledge           (crossing_acknowledge),
    .acknowledge_read_data (crossing_read_data),
    .core_ready            (core_ready),
    .interrupt_level       (interrupt_level)
  );

endmodule
