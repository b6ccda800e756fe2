// Page-table walker: one walk context per miss-queue entry, walk cache, page grant and entry write.
module mmu_walker
  import mmu_pkg::*;
(
  input  logic                          clock,
  input  logic                          reset_n,
  input  logic                          scan_en,

  // new walks from the hub
  input  logic                          walk_start,
  input  logic [IDX_BITS-1:0]           walk_index,
  input  logic [KEY_BITS-1:0]           walk_key,

  // results to the hub
  output logic                          complete_valid,
  output logic [IDX_BITS-1:0]           complete_index,
  output logic [PPN_BITS-1:0]           complete_ppn,
  output logic                          fault_valid,
  output logic [IDX_BITS-1:0]           fault_index,

  // L2 fill, one at a time, to bank fill_key[1:0]
  output logic [LANES-1:0]              fill_valid,
  output logic [KEY_BITS-1:0]           fill_key,
  output logic [PPN_BITS-1:0]           fill_ppn,
  input  logic [LANES-1:0]              fill_ready,

  // heap table
  input  logic [HEAPS-1:0]              heap_enable,
  input  logic [HEAPS-1:0][25:0]        heap_root,
  input  logic [HEAPS-1:0][21:0]        heap_limit,
  output logic [HEAPS-1:0]              heap_error_set,
  input  logic [HEAPS-1:0]              heap_error,

  // page pool
  input  logic                          pool_run,
  input  logic [39:3]                   pool_base,
  input  logic [19:0]                   pool_size,
  input  logic [19:0]                   pool_producer,
  output logic [19:0]                   pool_consumer,
  output logic                          pool_error_stop,
  output logic                          pool_stopped,
  output logic                          pool_empty,

  // faults to the registers
  output logic                          fault_event,
  output logic [2:0]                    fault_cause,
  output logic [39:0]                   fault_address,

  input  logic                          sweep_start,
  output logic                          sweep_busy,
  output logic [9:0]                    free_count,
  output logic                          walk_idle,

  // walk manager
  output logic                          rd_valid,
  input  logic                          rd_ready,
  output logic [39:0]                   rd_addr,
  output logic [IDX_BITS:0]             rd_id,
  input  logic                          r_valid,
  output logic                          r_ready,
  input  logic [63:0]                   r_data,
  input  logic [1:0]                    r_resp,
  input  logic [IDX_BITS:0]             r_id,
  output logic                          wr_valid,
  input  logic                          wr_ready,
  output logic [39:0]                   wr_addr,
  output logic [63:0]                   wr_data,
  input  logic                          b_valid,
  output logic                          b_ready,
  input  logic [1:0]                    b_resp
);

  localparam int CONTEXTS = MQ_DEPTH;
  localparam int WRITE_DEPTH = 4;

  // CONTEXT STATES
  // Fault states carry their cause in the low three bits.
  localparam logic [4:0] IDLE = 5'd0;
  localparam logic [4:0] CHECK = 5'd1;             // waits for the walk cache
  localparam logic [4:0] BUSY = 5'd2;              // in the walk cache pipeline or the write path
  localparam logic [4:0] L1_PEND = 5'd3;
  localparam logic [4:0] L1_WAIT = 5'd4;
  localparam logic [4:0] L2_PEND = 5'd5;
  localparam logic [4:0] L2_PEND_FILL = 5'd6;      // level 1 came from memory, fill the walk cache
  localparam logic [4:0] L2_WAIT = 5'd7;
  localparam logic [4:0] GRANT = 5'd8;
  localparam logic [4:0] FILL = 5'd9;              // level 2 was present
  localparam logic [4:0] FILL_WRITTEN = 5'd10;     // level 2 was written with a granted page
  localparam logic [4:0] FAULT = 5'd16;

  localparam logic [2:0] CAUSE_L1_ABSENT = 3'd1;
  localparam logic [2:0] CAUSE_LIMIT = 3'd2;
  localparam logic [2:0] CAUSE_READ_ERROR = 3'd3;
  localparam logic [2:0] CAUSE_WRITE_ERROR = 3'd4;
  localparam logic [2:0] CAUSE_HEAP_ERROR = 3'd5;
  localparam logic [2:0] CAUSE_HEAP_DISABLED = 3'd6;

  logic [CONTEXTS-1:0][4:0]          state;
  logic [CONTEXTS-1:0][KEY_BITS-1:0] context_key;
  logic [CONTEXTS-1:0][PPN_BITS-1:0] context_base;

  // SCHEDULER
  // One context a cycle is picked, round robin, for whatever it needs next. Its key and
  // base are read once here, so no other stage has a wide context mux.
  logic [CONTEXTS-1:0] wants_lookup;
  logic [CONTEXTS-1:0] wants_read;
  logic [CONTEXTS-1:0] wants_pop;
  logic [CONTEXTS-1:0] wants_fill;
  logic [CONTEXTS-1:0] wants_report;
  logic [CONTEXTS-1:0] candidates;
  logic [CONTEXTS-1:0] priority_mask;
  logic [CONTEXTS-1:0] pick_from;
  logic [CONTEXTS-1:0] pick;
  logic                can_lookup;
  logic                can_read;
  logic                can_pop;
  logic                can_fill;
  logic                sched_free;

  for (genvar i = 0; i < CONTEXTS; i++) begin : wants
    assign wants_lookup[i] = state[i] == CHECK;
    assign wants_read[i] = state[i] == L1_PEND || state[i] == L2_PEND || state[i] == L2_PEND_FILL;
    assign wants_pop[i] = state[i] == GRANT;
    assign wants_fill[i] = state[i] == FILL || state[i] == FILL_WRITTEN;
    assign wants_report[i] = state[i][4];
  end

  assign candidates = (wants_lookup & {CONTEXTS{can_lookup}})
                    | (wants_read & {CONTEXTS{can_read}})
                    | (wants_pop & {CONTEXTS{can_pop}})
                    | (wants_fill & {CONTEXTS{can_fill}})
                    | wants_report;
  assign pick_from = |(candidates & priority_mask) ? candidates & priority_mask : candidates;
  assign pick = sched_free ? pick_from & ~(pick_from - 1'b1) : '0;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      priority_mask <= '0;
    end else if (|pick) begin
      priority_mask <= ~(pick | (pick - 1'b1));
    end
  end

  logic [IDX_BITS-1:0] pick_index;
  logic [4:0]          pick_state;
  logic [KEY_BITS-1:0] pick_key;
  logic [PPN_BITS-1:0] pick_base;

  always_comb begin
    pick_index = '0;
    pick_state = '0;
    pick_key = '0;
    pick_base = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      pick_index = pick_index | (pick[i] ? IDX_BITS'(i) : '0);
      pick_state = pick_state | (pick[i] ? state[i] : '0);
      pick_key = pick_key | (pick[i] ? context_key[i] : '0);
      pick_base = pick_base | (pick[i] ? context_base[i] : '0);
    end
  end

  // SCHEDULED STAGE
  logic                sched_valid;
  logic [IDX_BITS-1:0] sched_index;
  logic [4:0]          sched_state;
  logic [KEY_BITS-1:0] sched_key;
  logic [PPN_BITS-1:0] sched_base;
  logic [3:0]          sched_heap;
  logic                sched_heap_on;
  logic                sched_lookup;
  logic                sched_read;
  logic                sched_pop;
  logic                sched_fill;
  logic                sched_report;
  logic                sched_disabled;
  logic                read_go;
  logic                pop_go;
  logic                requeue;
  logic                fill_go;
  logic                rd_free;

  assign sched_heap = sched_key[KEY_BITS-1 -: 4];
  assign sched_heap_on = heap_enable[sched_heap];
  assign sched_lookup = sched_valid && sched_state == CHECK;
  assign sched_read = sched_valid && (sched_state == L1_PEND || sched_state == L2_PEND || sched_state == L2_PEND_FILL);
  assign sched_pop = sched_valid && sched_state == GRANT;
  assign sched_fill = sched_valid && (sched_state == FILL || sched_state == FILL_WRITTEN);
  assign sched_report = sched_valid && sched_state[4];

  // A disabled heap stops a walk at its next read or grant, and a walk that found its page
  // present. An entry whose write has been issued completes.
  assign sched_disabled = !sched_heap_on && (sched_read || sched_pop || (sched_valid && sched_state == FILL));
  assign rd_free = !rd_valid || rd_ready;
  assign read_go = sched_read && sched_heap_on && rd_free;
  assign fill_go = sched_fill && !sched_disabled;
  assign sched_free = !sched_valid || !sched_read || !sched_heap_on || rd_free;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      sched_valid <= 1'b0;
    end else if (sched_free) begin
      sched_valid <= |pick;
    end
  end

  always_ff @(posedge clock) begin
    if (sched_free) begin
      sched_index <= pick_index;
      sched_state <= pick_state;
      sched_key <= pick_key;
      sched_base <= pick_base;
    end
  end

  // WALK CACHE
  // Key {heap, addr[35:25]}: set addr[31:25], tag {heap, addr[35:32]}.
  logic                lookup_check_valid;
  logic [IDX_BITS-1:0] lookup_check_index;
  logic [2:0]          lookup_check_cause;
  logic                lookup_result_valid;
  logic [IDX_BITS-1:0] lookup_result_index;
  logic [2:0]          lookup_result_cause;
  logic                cache_hit;
  logic [PPN_BITS-1:0] cache_base;
  logic                lookup_found;
  logic                lookup_writes_base;
  logic                lookup_retry;
  logic [2:0]          sched_check_cause;

  mmu_walker_walk_cache walk_cache (
    .clock        (clock),
    .reset_n      (reset_n),
    .lookup_valid (sched_lookup),
    .lookup_set   (sched_key[17:11]),
    .lookup_tag   (sched_key[25:18]),
    .result_hit   (cache_hit),
    .result_base  (cache_base),
    .fill_request (read_go && sched_state == L2_PEND_FILL),
    .fill_set     (sched_key[17:11]),
    .fill_tag     (sched_key[25:18]),
    .fill_base    (sched_base),
    .sweep_start  (sweep_start),
    .sweep_busy   (sweep_busy)
  );

  assign can_lookup = !sweep_busy;

  always_comb begin
    if (!sched_heap_on) begin
      sched_check_cause = CAUSE_HEAP_DISABLED;
    end else if (heap_error[sched_heap]) begin
      sched_check_cause = CAUSE_HEAP_ERROR;
    end else if (sched_key[21:0] >= heap_limit[sched_heap]) begin
      sched_check_cause = CAUSE_LIMIT;
    end else begin
      sched_check_cause = '0;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      lookup_check_valid <= 1'b0;
      lookup_result_valid <= 1'b0;
    end else begin
      lookup_check_valid <= sched_lookup;
      lookup_result_valid <= lookup_check_valid;
    end
  end

  always_ff @(posedge clock) begin
    lookup_check_index <= sched_index;
    lookup_check_cause <= sched_check_cause;
    lookup_result_index <= lookup_check_index;
    lookup_result_cause <= lookup_check_cause;
  end

  assign lookup_found = lookup_result_valid && lookup_result_cause == '0 && cache_hit;

  // READ STAGE
  // Walk reads go ahead of refill reads, and refill waits while any walk needs a read.
  logic                refill_request;
  logic [39:0]         refill_addr;
  logic                refill_take;

  assign can_read = !sched_read && rd_free;
  assign refill_take = refill_request && rd_free && !sched_read && !(|wants_read);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      rd_valid <= 1'b0;
    end else if (read_go || refill_take) begin
      rd_valid <= 1'b1;
    end else if (rd_ready) begin
      rd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (read_go) begin
      rd_id <= {1'b0, sched_index};
      if (sched_state == L1_PEND) begin
        rd_addr <= {heap_root[sched_heap], sched_key[21:11], 3'b000};
      end else begin
        rd_addr <= {sched_base, sched_key[10:0], 3'b000};
      end
    end else if (refill_take) begin
      rd_id <= {1'b1, IDX_BITS'(0)};
      rd_addr <= refill_addr;
    end
  end

  // READ RETURNS
  // Every beat is taken in the cycle it arrives, so RREADY stays high with up to one read
  // outstanding per context and one refill.
  logic                r_walk;
  logic                r_refill;
  logic                r_error;
  logic                r_present;
  logic                r_writes_base;
  logic [CONTEXTS-1:0] r_hit;
  logic                refill_push;
  logic [PPN_BITS-1:0] refill_ppn_first;
  logic [PPN_BITS-1:0] refill_ppn_second;
  logic                refill_accept;

  assign r_walk = r_valid && !r_id[IDX_BITS];
  assign r_refill = r_valid && r_id[IDX_BITS];
  assign r_ready = 1'b1;
  assign r_error = r_resp[1];
  assign r_present = r_data[0];
  assign r_writes_base = r_walk && !r_error && r_present;
  assign r_hit = r_walk ? CONTEXTS'(1) << r_id[IDX_BITS-1:0] : '0;

  // Read data owns the base write port, so a walk cache hit that meets it looks up again.
  assign lookup_writes_base = lookup_found && !r_writes_base;
  assign lookup_retry = lookup_found && r_writes_base;

  // FREE STACK AND POOL
  logic [PPN_BITS-1:0] pop_ppn;
  logic                return_valid;
  logic [PPN_BITS-1:0] return_ppn;
  logic                return_accept;
  logic [9:0]          stack_count;
  logic [3:0]          pages_out;
  logic                refill_busy;

  mmu_walker_free_stack free_stack (
    .clock             (clock),
    .reset_n           (reset_n),
    .pop_request       (pop_go),
    .pop_ppn           (pop_ppn),
    .return_request    (return_valid),
    .return_ppn        (return_ppn),
    .return_accept     (return_accept),
    .refill_request    (refill_push),
    .refill_ppn_first  (refill_ppn_first),
    .refill_ppn_second (refill_ppn_second),
    .refill_accept     (refill_accept),
    .count             (stack_count)
  );

  mmu_walker_pool_refill pool_refill (
    .clock           (clock),
    .reset_n         (reset_n),
    .pool_run        (pool_run),
    .pool_base       (pool_base),
    .pool_size       (pool_size),
    .pool_producer   (pool_producer),
    .pool_consumer   (pool_consumer),
    .pool_error_stop (pool_error_stop),
    .pages_committed (11'(stack_count) + 11'(pages_out)),
    .request_valid   (refill_request),
    .request_addr    (refill_addr),
    .request_taken   (refill_take),
    .beat_valid      (r_refill),
    .beat_error      (r_error),
    .beat_data       (r_data),
    .push_request    (refill_push),
    .push_ppn_first  (refill_ppn_first),
    .push_ppn_second (refill_ppn_second),
    .push_accept     (refill_accept),
    .busy            (refill_busy),
    .stopped         (pool_stopped)
  );

  assign free_count = stack_count;

  // GRANT
  // The popped page arrives one cycle after the pop. A page whose heap was disabled before
  // its entry write issued goes back to the stack.
  logic                grant_valid;
  logic                grant_loaded;
  logic [IDX_BITS-1:0] grant_index;
  logic [39:3]         grant_entry;
  logic [3:0]          grant_heap;
  logic [PPN_BITS-1:0] grant_ppn;
  logic                grant_issue;
  logic                grant_drop;
  logic                write_room;
  logic                b_process;
  logic                b_error;

  // With the stack empty a waiting context is still picked now and then, so that a disable
  // reaches it. It goes back to GRANT if its heap is still enabled.
  assign can_pop = !sched_pop && !grant_valid;
  assign pop_go = sched_pop && sched_heap_on && stack_count != '0;
  assign requeue = sched_pop && sched_heap_on && stack_count == '0;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      grant_valid <= 1'b0;
      grant_loaded <= 1'b0;
    end else if (pop_go) begin
      grant_valid <= 1'b1;
      grant_loaded <= 1'b0;
    end else if (grant_issue || grant_drop) begin
      grant_valid <= 1'b0;
    end else begin
      grant_loaded <= grant_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (pop_go) begin
      grant_index <= sched_index;
      grant_entry <= {sched_base, sched_key[10:0]};
      grant_heap <= sched_heap;
    end
    if (grant_valid && !grant_loaded) begin
      grant_ppn <= pop_ppn;
    end
  end

  assign grant_issue = grant_valid && grant_loaded && heap_enable[grant_heap] && (!wr_valid || wr_ready) && write_room;
  assign grant_drop = grant_valid && grant_loaded && !heap_enable[grant_heap] && !return_valid && !(b_process && b_error);

  // ENTRY WRITES
  // Entry {PA[39:14] of the page, present}. Writes share one ID, so B returns in issue order.
  logic [WRITE_DEPTH-1:0][IDX_BITS-1:0] written_index;
  logic [WRITE_DEPTH-1:0][PPN_BITS-1:0] written_ppn;
  logic [WRITE_DEPTH-1:0]               answer_error;
  logic [1:0]                           written_head;
  logic [1:0]                           written_tail;
  logic [1:0]                           answer_tail;
  logic [2:0]                           written_count;
  logic [2:0]                           answer_count;
  logic                                 b_arrive;

  assign write_room = written_count != 3'(WRITE_DEPTH);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      wr_valid <= 1'b0;
    end else if (grant_issue) begin
      wr_valid <= 1'b1;
    end else if (wr_ready) begin
      wr_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (grant_issue) begin
      wr_addr <= {grant_entry, 3'b000};
      wr_data <= {24'd0, grant_ppn, 13'd0, 1'b1};
      written_index[written_tail] <= grant_index;
      written_ppn[written_tail] <= grant_ppn;
    end
  end

  // B ANSWERS
  // Every B is taken as it arrives and queued beside its write, so BREADY stays high. The
  // oldest answer is applied once the base write port and the return register are free.
  assign b_ready = 1'b1;
  assign b_arrive = b_valid;
  assign b_error = answer_error[written_head];
  assign b_process = answer_count != '0 && !lookup_writes_base && !r_writes_base && !return_valid;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      written_head <= '0;
      written_tail <= '0;
      answer_tail <= '0;
      written_count <= '0;
      answer_count <= '0;
    end else begin
      written_tail <= written_tail + 2'(grant_issue);
      written_head <= written_head + 2'(b_process);
      answer_tail <= answer_tail + 2'(b_arrive);
      written_count <= written_count + 3'(grant_issue) - 3'(b_process);
      answer_count <= answer_count + 3'(b_arrive) - 3'(b_process);
    end
  end

  always_ff @(posedge clock) begin
    if (b_arrive) begin
      answer_error[answer_tail] <= b_resp[1];
    end
  end

  // PAGE RETURNS
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      return_valid <= 1'b0;
    end else if ((b_process && b_error) || grant_drop) begin
      return_valid <= 1'b1;
    end else if (return_accept) begin
      return_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (b_process && b_error) begin
      return_ppn <= written_ppn[written_head];
    end else if (grant_drop) begin
      return_ppn <= grant_ppn;
    end
  end

  // Pages popped and neither written nor returned yet, reserved against refill.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pages_out <= '0;
    end else begin
      pages_out <= pages_out + 4'(pop_go) - 4'(b_process && !b_error) - 4'(return_accept);
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pool_empty <= 1'b0;
    end else begin
      pool_empty <= (|wants_pop || sched_pop) && stack_count == '0;
    end
  end

  // L2 FILL AND COMPLETION
  // The hub hears of a completion only after the bank has taken the fill.
  logic                fill_index_valid;
  logic [IDX_BITS-1:0] fill_index;
  logic                fill_accept;

  assign can_fill = !fill_index_valid && !sched_fill;
  assign fill_accept = |(fill_valid & fill_ready);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      fill_valid <= '0;
      fill_index_valid <= 1'b0;
      complete_valid <= 1'b0;
    end else begin
      complete_valid <= fill_accept;
      if (fill_go) begin
        fill_valid <= LANES'(1) << sched_key[1:0];
        fill_index_valid <= 1'b1;
      end else if (fill_accept) begin
        fill_valid <= '0;
        fill_index_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (fill_go) begin
      fill_index <= sched_index;
      fill_key <= sched_key;
      fill_ppn <= sched_base;
    end
    if (fill_accept) begin
      complete_index <= fill_index;
      complete_ppn <= fill_ppn;
    end
  end

  // FAULT REPORT
  // Every fault goes to the hub. Faults caused by a disable are not recorded.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      fault_valid <= 1'b0;
      fault_event <= 1'b0;
      heap_error_set <= '0;
    end else begin
      fault_valid <= sched_report;
      fault_event <= sched_report && sched_state[2:0] != CAUSE_HEAP_DISABLED;
      heap_error_set <= sched_report && sched_state[2:0] == CAUSE_WRITE_ERROR ? HEAPS'(1) << sched_heap : '0;
    end
  end

  always_ff @(posedge clock) begin
    if (sched_report) begin
      fault_index <= sched_index;
      fault_cause <= sched_state[2:0];
      fault_address <= {sched_key, 14'd0};
    end
  end

  // IDLE
  // No walk, refill, entry write or page return is under way, so nothing is outstanding on the
  // walk manager either.
  logic [CONTEXTS-1:0] context_idle;

  for (genvar i = 0; i < CONTEXTS; i++) begin : idle
    assign context_idle[i] = state[i] == IDLE;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      walk_idle <= 1'b0;
    end else begin
      walk_idle <= &context_idle && !refill_busy && written_count == '0 && !rd_valid && !wr_valid
                 && !grant_valid && !return_valid && !fill_index_valid;
    end
  end

  // CONTEXTS
  logic [CONTEXTS-1:0] start_hit;
  logic [CONTEXTS-1:0] sched_fault_hit;
  logic [CONTEXTS-1:0] requeue_hit;
  logic [CONTEXTS-1:0] lookup_hit;
  logic [CONTEXTS-1:0] drop_hit;
  logic [CONTEXTS-1:0] b_hit;
  logic [PPN_BITS-1:0] base_value;

  assign start_hit = walk_start ? CONTEXTS'(1) << walk_index : '0;
  assign sched_fault_hit = sched_disabled ? CONTEXTS'(1) << sched_index : '0;
  assign requeue_hit = requeue ? CONTEXTS'(1) << sched_index : '0;
  assign lookup_hit = lookup_result_valid ? CONTEXTS'(1) << lookup_result_index : '0;
  assign drop_hit = grant_drop ? CONTEXTS'(1) << grant_index : '0;
  assign b_hit = b_process ? CONTEXTS'(1) << written_index[written_head] : '0;

  // At most one base write a cycle: read data first, then the walk cache, then B.
  always_comb begin
    if (r_writes_base) begin
      base_value = r_data[39:14];
    end else if (lookup_writes_base) begin
      base_value = cache_base;
    end else begin
      base_value = written_ppn[written_head];
    end
  end

  for (genvar i = 0; i < CONTEXTS; i++) begin : contexts
    logic [4:0]          next_state;
    logic                base_load;
    logic                key_clock;
    logic                base_clock;
    logic [KEY_BITS-1:0] key;
    logic [PPN_BITS-1:0] base;

    always_comb begin
      next_state = state[i];
      if (start_hit[i]) begin
        next_state = CHECK;
      end else if (pick[i]) begin
        case (state[i])
          CHECK: next_state = BUSY;
          L1_PEND: next_state = L1_WAIT;
          L2_PEND: next_state = L2_WAIT;
          L2_PEND_FILL: next_state = L2_WAIT;
          GRANT: next_state = BUSY;
          default: next_state = IDLE;
        endcase
      end else if (sched_fault_hit[i]) begin
        next_state = FAULT | 5'(CAUSE_HEAP_DISABLED);
      end else if (requeue_hit[i]) begin
        next_state = GRANT;
      end else if (lookup_hit[i]) begin
        if (lookup_result_cause != '0) begin
          next_state = FAULT | 5'(lookup_result_cause);
        end else if (lookup_retry) begin
          next_state = CHECK;
        end else if (cache_hit) begin
          next_state = L2_PEND;
        end else begin
          next_state = L1_PEND;
        end
      end else if (r_hit[i] && state[i] == L1_WAIT) begin
        if (r_error) begin
          next_state = FAULT | 5'(CAUSE_READ_ERROR);
        end else if (!r_present) begin
          next_state = FAULT | 5'(CAUSE_L1_ABSENT);
        end else begin
          next_state = L2_PEND_FILL;
        end
      end else if (r_hit[i] && state[i] == L2_WAIT) begin
        if (r_error) begin
          next_state = FAULT | 5'(CAUSE_READ_ERROR);
        end else if (r_present) begin
          next_state = FILL;
        end else begin
          next_state = GRANT;
        end
      end else if (drop_hit[i]) begin
        next_state = FAULT | 5'(CAUSE_HEAP_DISABLED);
      end else if (b_hit[i]) begin
        next_state = b_error ? FAULT | 5'(CAUSE_WRITE_ERROR) : FILL_WRITTEN;
      end
    end

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        state[i] <= IDLE;
      end else begin
        state[i] <= next_state;
      end
    end

    // Key and base are payload behind their own clock gates.
    assign base_load = (lookup_hit[i] && lookup_writes_base)
                    || (r_hit[i] && !r_error && r_present)
                    || (b_hit[i] && !b_error);

    clock_gate key_gate (
      .clock       (clock),
      .enable      (start_hit[i]),
      .test_enable (scan_en),
      .gated_clock (key_clock)
    );

    clock_gate base_gate (
      .clock       (clock),
      .enable      (base_load),
      .test_enable (scan_en),
      .gated_clock (base_clock)
    );

    always_ff @(posedge key_clock) begin
      key <= walk_key;
    end

    always_ff @(posedge base_clock) begin
      base <= base_value;
    end

    assign context_key[i] = key;
    assign context_base[i] = base;
  end

endmodule
