// Translation hub: miss queue, pending check, allocation and PPN read ports.
module mmu_hub
  import mmu_pkg::*;
(
  input  logic                                  clock,
  input  logic                                  reset_n,
  input  logic                                  scan_en,

  input  logic [LANES-1:0]                      key_valid,
  input  logic [LANES-1:0][KEY_BITS-1:0]        key,
  output logic [LANES-1:0]                      pend_match,
  output logic [LANES-1:0][IDX_BITS-1:0]        pend_index,
  output logic [LANES-1:0]                      pend_done,
  output logic [LANES-1:0]                      pend_fault,
  output logic [LANES-1:0][PPN_BITS-1:0]        pend_ppn,

  input  logic [LANES-1:0]                      alloc_request,
  input  logic [LANES-1:0][KEY_BITS-1:0]        alloc_key,
  output logic [LANES-1:0]                      alloc_grant,
  output logic [IDX_BITS-1:0]                   alloc_index,

  output logic [MQ_DEPTH-1:0]                   entry_done,
  output logic [MQ_DEPTH-1:0]                   entry_fault,
  input  logic [LANES-1:0][IDX_BITS-1:0]        ppn_read_index,
  input  logic [LANES-1:0]                      ppn_read_load,
  output logic [LANES-1:0][PPN_BITS-1:0]        ppn_read_data,
  input  logic [LANES-1:0][MQ_DEPTH-1:0]        ref_nonzero,

  output logic                                  walk_start,
  output logic [IDX_BITS-1:0]                   walk_index,
  output logic [KEY_BITS-1:0]                   walk_key,
  input  logic                                  complete_valid,
  input  logic [IDX_BITS-1:0]                   complete_index,
  input  logic [PPN_BITS-1:0]                   complete_ppn,
  input  logic                                  fault_valid,
  input  logic [IDX_BITS-1:0]                   fault_index,

  output logic [MQ_DEPTH-1:0]                   entry_live,
  output logic [HEAPS-1:0]                      heap_live
);

  // A write whose pending check saw the entry in its last cycle before done sets its lane's
  // reference flag one edge after the done edge, and the copy here follows one edge later.
  // Four edges keep margin over those two.
  localparam int LEAVE_DELAY = 4;
  localparam int AGE_BITS = $clog2(LEAVE_DELAY + 1);
  localparam int HEAP_BITS = $clog2(HEAPS);

  logic [MQ_DEPTH-1:0][KEY_BITS-1:0]   entry_key;
  logic [MQ_DEPTH-1:0][PPN_BITS-1:0]   entry_ppn;
  logic [MQ_DEPTH-1:0][AGE_BITS-1:0]   entry_age;
  logic [MQ_DEPTH-1:0]                 referenced;
  logic [MQ_DEPTH-1:0]                 entry_matchable;
  logic [MQ_DEPTH-1:0]                 leave;
  logic [MQ_DEPTH-1:0]                 allocate_entry;
  logic [MQ_DEPTH-1:0]                 complete_entry;
  logic [MQ_DEPTH-1:0]                 fault_entry;

  logic [LANES-1:0]                    eligible;
  logic [LANES-1:0]                    merge;
  logic [LANES-1:0]                    winner;
  logic [1:0]                          winner_lane;
  logic [1:0]                          last_lane;
  logic [KEY_BITS-1:0]                 winner_key;
  logic                                winner_merges;
  logic                                grant;
  logic                                allocate;
  logic [MQ_DEPTH-1:0]                 free_entry;
  logic [MQ_DEPTH-1:0]                 first_free;
  logic [IDX_BITS-1:0]                 free_index;
  logic [MQ_DEPTH-1:0][HEAPS-1:0]      entry_heap;
  logic [LANES-1:0][IDX_BITS-1:0]      ppn_index;
  logic [HEAPS-1:0]                    heap_any;

  // PENDING CHECK
  // A faulted entry stops matching once it has been done for LEAVE_DELAY edges, so a write
  // checked after that misses and walks again, while a lane's reference may keep the entry
  // live for its replays. Writes checked before then are discarded with the fault.
  always_comb begin
    for (int entry = 0; entry < MQ_DEPTH; entry++) begin
      entry_matchable[entry] = entry_live[entry] & ~(entry_fault[entry] & (entry_age[entry] == AGE_BITS'(LEAVE_DELAY)));
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_pending
    mmu_hub_pending_check pending_check (
      .clock       (clock),
      .reset_n     (reset_n),
      .key_valid   (key_valid[lane]),
      .key         (key[lane]),
      .entry_matchable (entry_matchable),
      .entry_done  (entry_done),
      .entry_fault (entry_fault),
      .entry_key   (entry_key),
      .entry_ppn   (entry_ppn),
      .pend_match  (pend_match[lane]),
      .pend_index  (pend_index[lane]),
      .pend_done   (pend_done[lane]),
      .pend_fault  (pend_fault[lane]),
      .pend_ppn    (pend_ppn[lane])
    );
  end

  // ALLOCATION ARBITER
  // The walk register holds the allocation of the previous edge, which the registered
  // pending results do not show yet, so a lane with that key merges into it.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      eligible[lane] = alloc_request[lane] & ~pend_match[lane] & ~alloc_grant[lane];
      merge[lane] = walk_start & (alloc_key[lane] == walk_key);
    end
  end

  always_comb begin
    winner = '0;
    for (int offset = LANES; offset >= 1; offset--) begin
      if (eligible[2'(last_lane + 2'(offset))]) begin
        winner = '0;
        winner[2'(last_lane + 2'(offset))] = 1'b1;
      end
    end
  end

  assign winner_lane = {winner[3] | winner[2], winner[3] | winner[1]};
  assign winner_merges = |(winner & merge);

  always_comb begin
    winner_key = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      winner_key = winner_key | ({KEY_BITS{winner[lane]}} & alloc_key[lane]);
    end
  end

  // FREE ENTRY
  assign free_entry = ~entry_live;
  assign first_free = free_entry & (~free_entry + MQ_DEPTH'(1));

  always_comb begin
    free_index = '0;
    for (int entry = 0; entry < MQ_DEPTH; entry++) begin
      free_index = free_index | ({IDX_BITS{first_free[entry]}} & IDX_BITS'(entry));
    end
  end

  assign allocate = |winner & ~winner_merges & |free_entry;
  assign grant = |winner & (winner_merges | |free_entry);

  // GRANT AND WALK START
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      alloc_grant <= '0;
      walk_start <= 1'b0;
      last_lane <= 2'd0;
    end else begin
      alloc_grant <= grant ? winner : '0;
      walk_start <= allocate;
      if (grant) begin
        last_lane <= winner_lane;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (grant) begin
      alloc_index <= winner_merges ? walk_index : free_index;
    end
    if (allocate) begin
      walk_index <= free_index;
      walk_key <= winner_key;
    end
  end

  // ENTRY STATE
  always_comb begin
    for (int entry = 0; entry < MQ_DEPTH; entry++) begin
      allocate_entry[entry] = allocate & first_free[entry];
      complete_entry[entry] = complete_valid & (complete_index == IDX_BITS'(entry));
      fault_entry[entry] = fault_valid & (fault_index == IDX_BITS'(entry));
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      referenced <= '0;
    end else begin
      referenced <= ref_nonzero[0] | ref_nonzero[1] | ref_nonzero[2] | ref_nonzero[3];
    end
  end

  always_comb begin
    for (int entry = 0; entry < MQ_DEPTH; entry++) begin
      leave[entry] = entry_done[entry] & ~referenced[entry] & (entry_age[entry] == AGE_BITS'(LEAVE_DELAY));
    end
  end

  for (genvar entry = 0; entry < MQ_DEPTH; entry++) begin : g_entry
    logic                key_clock;
    logic                ppn_clock;
    logic [KEY_BITS-1:0] key_field;
    logic [PPN_BITS-1:0] ppn_field;

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        entry_live[entry] <= 1'b0;
        entry_done[entry] <= 1'b0;
        entry_fault[entry] <= 1'b0;
        entry_age[entry] <= '0;
      end else if (allocate_entry[entry]) begin
        entry_live[entry] <= 1'b1;
      end else if (leave[entry]) begin
        entry_live[entry] <= 1'b0;
        entry_done[entry] <= 1'b0;
        entry_fault[entry] <= 1'b0;
        entry_age[entry] <= '0;
      end else if (complete_entry[entry] || fault_entry[entry]) begin
        entry_done[entry] <= 1'b1;
        entry_fault[entry] <= fault_entry[entry];
        entry_age[entry] <= '0;
      end else if (entry_done[entry] && entry_age[entry] != AGE_BITS'(LEAVE_DELAY)) begin
        entry_age[entry] <= entry_age[entry] + AGE_BITS'(1);
      end
    end

    // KEY AND PPN FIELDS
    clock_gate key_gate (
      .clock       (clock),
      .enable      (allocate_entry[entry]),
      .test_enable (scan_en),
      .gated_clock (key_clock)
    );

    always_ff @(posedge key_clock) begin
      key_field <= winner_key;
    end

    assign entry_key[entry] = key_field;

    clock_gate ppn_gate (
      .clock       (clock),
      .enable      (complete_entry[entry]),
      .test_enable (scan_en),
      .gated_clock (ppn_clock)
    );

    always_ff @(posedge ppn_clock) begin
      ppn_field <= complete_ppn;
    end

    assign entry_ppn[entry] = ppn_field;

    // HEAP OF A LIVE ENTRY
    assign entry_heap[entry] = {HEAPS{entry_live[entry]}} & (HEAPS'(1) << key_field[KEY_BITS-1 -: HEAP_BITS]);
  end

  // PPN READ PORTS
  // Each lane's held index is copied here when the word enters its held register, so the read
  // starts from a flop beside the select and not from the lane's SRAM output.
  always_ff @(posedge clock) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (ppn_read_load[lane]) begin
        ppn_index[lane] <= ppn_read_index[lane];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      ppn_read_data[lane] = entry_ppn[ppn_index[lane]];
    end
  end

  // LIVE HEAPS
  always_comb begin
    heap_any = '0;
    for (int entry = 0; entry < MQ_DEPTH; entry++) begin
      heap_any = heap_any | entry_heap[entry];
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      heap_live <= '0;
    end else begin
      heap_live <= heap_any;
    end
  end

endmodule
