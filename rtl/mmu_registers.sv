// Register block of the core domain: heap table, pool, faults, interrupt and translation sweeps.
module mmu_registers
  import mmu_pkg::*;
(
  input  logic                         clock,
  input  logic                         reset_n,
  input  logic                         scan_en,

  // register crossing, from and to the fabric side
  input  logic                         crossing_request,
  input  logic [9:0]                   crossing_address,
  input  logic                         crossing_write,
  input  logic [31:0]                  crossing_write_data,
  output logic                         crossing_acknowledge,
  output logic [31:0]                  crossing_read_data,
  output logic                         core_ready,
  output logic                         interrupt_level,

  // lanes and banks
  output logic                         lane_hold,
  input  logic [LANES-1:0]             lane_quiet,
  output logic                         sweep_start,
  input  logic [LANES-1:0]             bank_sweep_busy,
  input  logic                         walker_sweep_busy,
  input  logic [LANES-1:0]             discard_disabled,
  input  logic [LANES-1:0]             discard_fault,
  input  logic [LANES-1:0][39:0]       discard_addr,
  input  logic [LANES-1:0]             data_error,
  input  logic [LANES-1:0][39:0]       data_error_addr,
  input  logic [LANES-1:0][6:0]        awaiting_b,
  input  logic [LANES-1:0]             lane_idle,
  input  logic                         walk_idle,

  // heap table
  output logic [HEAPS-1:0]             heap_enable,
  output logic [HEAPS-1:0][25:0]       heap_root,
  output logic [HEAPS-1:0][21:0]       heap_limit,
  output logic [HEAPS-1:0]             heap_error,
  input  logic [HEAPS-1:0]             heap_error_set,
  input  logic [HEAPS-1:0]             heap_live,

  // page pool
  output logic                         pool_run,
  output logic [39:3]                  pool_base,
  output logic [19:0]                  pool_size,
  output logic [19:0]                  pool_producer,
  input  logic [19:0]                  pool_consumer,
  input  logic                         pool_error_stop,
  input  logic                         pool_stopped,   // run is 0 and no refill read is in flight
  input  logic                         pool_empty,
  input  logic [9:0]                   free_count,

  // walker faults
  input  logic                         fault_event,
  input  logic [2:0]                   fault_cause,
  input  logic [39:0]                  fault_address
);

  // REGISTER MAP
  localparam logic [5:0] WORD_REVISION = 6'h00;
  localparam logic [5:0] WORD_STATUS = 6'h01;
  localparam logic [5:0] WORD_IRQ_STATUS = 6'h02;
  localparam logic [5:0] WORD_IRQ_ENABLE = 6'h03;
  localparam logic [5:0] WORD_FAULT_INFO = 6'h04;
  localparam logic [5:0] WORD_FAULT_ADDR_LO = 6'h05;
  localparam logic [5:0] WORD_FAULT_ADDR_HI = 6'h06;
  localparam logic [5:0] WORD_LIVE_HEAPS = 6'h07;
  localparam logic [5:0] WORD_POOL_BASE_LO = 6'h08;
  localparam logic [5:0] WORD_POOL_BASE_HI = 6'h09;
  localparam logic [5:0] WORD_POOL_SIZE = 6'h0A;
  localparam logic [5:0] WORD_POOL_PRODUCER = 6'h0B;
  localparam logic [5:0] WORD_POOL_CONSUMER = 6'h0C;
  localparam logic [5:0] WORD_POOL_CONTROL = 6'h0D;
  localparam logic [5:0] WORD_FREE_COUNT = 6'h0E;
  localparam logic [5:0] WORD_DISCARD_COUNT = 6'h10;
  localparam logic [5:0] WORD_DATA_ERROR_COUNT = 6'h11;
  localparam logic [5:0] WORD_DATA_ERROR_ADDR_LO = 6'h12;
  localparam logic [5:0] WORD_DATA_ERROR_ADDR_HI = 6'h13;
  localparam logic [3:0] WORD_AWAITING_B = 4'h5;
  localparam logic [3:0] REGION_MISC = 4'h0;
  localparam logic [3:0] REGION_HEAP = 4'h1;
  localparam logic [1:0] FIELD_ROOT = 2'd0;
  localparam logic [1:0] FIELD_LIMIT = 2'd1;
  localparam logic [1:0] FIELD_CONTROL = 2'd2;
  localparam logic [2:0] CAUSE_HEAP_DISABLED = 3'd6;

  // IRQ bits
  localparam int IRQ_FAULT = 0;
  localparam int IRQ_POOL_EMPTY = 1;
  localparam int IRQ_DATA_ERROR = 2;
  localparam int IRQ_POOL_ERROR = 3;

  // CROSSING
  logic        access_valid;
  logic [9:0]  access_address;
  logic        access_write;
  logic [31:0] access_write_data;
  logic        response_valid;
  logic [31:0] response_read_data;

  mmu_register_crossing crossing (
    .clock                 (clock),
    .reset_n               (reset_n),
    .request               (crossing_request),
    .request_address       (crossing_address),
    .request_write         (crossing_write),
    .request_write_data    (crossing_write_data),
    .acknowledge           (crossing_acknowledge),
    .acknowledge_read_data (crossing_read_data),
    .core_ready            (core_ready),
    .access_valid          (access_valid),
    .access_address        (access_address),
    .access_write          (access_write),
    .access_write_data     (access_write_data),
    .response_valid        (response_valid),
    .response_read_data    (response_read_data)
  );

  // ACCESS DECODE
  logic [3:0]       region;
  logic [5:0]       word;
  logic [3:0]       heap_select;
  logic [1:0]       field;
  logic             write_misc;
  logic             write_heap;
  logic [HEAPS-1:0] write_heap_row;

  assign region = access_address[9:6];
  assign word = access_address[5:0];
  assign heap_select = access_address[5:2];
  assign field = access_address[1:0];
  assign write_misc = access_valid && access_write && region == REGION_MISC;
  assign write_heap = access_valid && access_write && region == REGION_HEAP;

  always_comb begin
    write_heap_row = '0;
    write_heap_row[heap_select] = write_heap;
  end

  // HEAP TABLE
  logic [HEAPS-1:0] enable_pending;
  logic [HEAPS-1:0] write_control;
  logic [HEAPS-1:0] request_enable;
  logic [HEAPS-1:0] request_disable;
  logic [HEAPS-1:0] enable_done;
  logic [HEAPS-1:0] heap_programmable;

  assign heap_programmable = ~heap_enable & ~enable_pending;
  assign write_control = field == FIELD_CONTROL ? write_heap_row : '0;
  assign request_enable = write_control & heap_programmable & {HEAPS{access_write_data[0]}};
  assign request_disable = write_control & {HEAPS{!access_write_data[0]}};

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      heap_enable <= '0;
      enable_pending <= '0;
      heap_error <= '0;
    end else begin
      heap_enable <= (heap_enable | enable_done) & ~request_disable;
      enable_pending <= (enable_pending | request_enable) & ~enable_done & ~request_disable;
      heap_error <= (heap_error & ~enable_done) | heap_error_set;
    end
  end

  // Root and limit are payload behind one clock gate each. The gate also opens in reset,
  // so the table reads 0 after a core reset.
  for (genvar h = 0; h < HEAPS; h++) begin : heap_fields
    logic root_load;
    logic limit_load;
    logic root_clock;
    logic limit_clock;
    logic [25:0] root;
    logic [21:0] limit;

    assign root_load = !reset_n || (write_heap_row[h] && field == FIELD_ROOT && heap_programmable[h]);
    assign limit_load = !reset_n || (write_heap_row[h] && field == FIELD_LIMIT && heap_programmable[h]);

    clock_gate root_gate (
      .clock       (clock),
      .enable      (root_load),
      .test_enable (scan_en),
      .gated_clock (root_clock)
    );

    clock_gate limit_gate (
      .clock       (clock),
      .enable      (limit_load),
      .test_enable (scan_en),
      .gated_clock (limit_clock)
    );

    always_ff @(posedge root_clock) begin
      if (!reset_n) begin
        root <= '0;
      end else begin
        root <= access_write_data[25:0];
      end
    end

    always_ff @(posedge limit_clock) begin
      if (!reset_n) begin
        limit <= '0;
      end else begin
        limit <= access_write_data[21:0];
      end
    end

    assign heap_root[h] = root;
    assign heap_limit[h] = limit;
  end

  // TRANSLATION SWEEP
  // Runs once after reset and for every batch of enables whose heaps have no live entry.
  // The lanes are held until every lane is quiet, then the banks, the walk cache and the
  // micro-TLBs are swept together. Busy is sampled from the second cycle after the start
  // pulse, which leaves a unit one cycle of its own to raise it.
  typedef enum logic [2:0] {
    SWEEP_IDLE,
    SWEEP_HOLD,
    SWEEP_START,
    SWEEP_SETTLE,
    SWEEP_DRAIN
  } sweep_state_t;

  sweep_state_t     sweep_state;
  logic [HEAPS-1:0] sweep_heaps;
  logic [HEAPS-1:0] enable_ready;
  logic             any_sweep_busy;

  assign enable_ready = enable_pending & ~heap_live;
  assign any_sweep_busy = |bank_sweep_busy || walker_sweep_busy;
  assign enable_done = sweep_state == SWEEP_DRAIN && !any_sweep_busy ? sweep_heaps & enable_pending : '0;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      sweep_state <= SWEEP_HOLD;
      lane_hold <= 1'b1;
      sweep_start <= 1'b0;
      sweep_heaps <= '0;
    end else begin
      sweep_start <= 1'b0;
      case (sweep_state)
        SWEEP_IDLE: begin
          if (|enable_ready) begin
            sweep_heaps <= enable_ready;
            lane_hold <= 1'b1;
            sweep_state <= SWEEP_HOLD;
          end
        end
        SWEEP_HOLD: begin
          if (&lane_quiet) begin
            sweep_start <= 1'b1;
            sweep_state <= SWEEP_START;
          end
        end
        SWEEP_START: begin
          sweep_state <= SWEEP_SETTLE;
        end
        SWEEP_SETTLE: begin
          sweep_state <= SWEEP_DRAIN;
        end
        default: begin
          if (!any_sweep_busy) begin
            lane_hold <= 1'b0;
            sweep_state <= SWEEP_IDLE;
          end
        end
      endcase
    end
  end

  // POOL
  logic pool_error;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pool_run <= 1'b0;
      pool_error <= 1'b0;
      pool_base <= '0;
      pool_size <= '0;
      pool_producer <= '0;
    end else begin
      if (pool_error_stop) begin
        pool_run <= 1'b0;
        pool_error <= 1'b1;
      end else if (write_misc && word == WORD_POOL_CONTROL) begin
        pool_run <= access_write_data[0];
        if (access_write_data[0]) begin
          pool_error <= 1'b0;
        end
      end
      if (write_misc && pool_stopped && word == WORD_POOL_BASE_LO) begin
        pool_base[31:3] <= access_write_data[31:3];
      end
      if (write_misc && pool_stopped && word == WORD_POOL_BASE_HI) begin
        pool_base[39:32] <= access_write_data[7:0];
      end
      if (write_misc && pool_stopped && word == WORD_POOL_SIZE) begin
        pool_size <= access_write_data[19:0];
      end
      if (write_misc && word == WORD_POOL_PRODUCER) begin
        pool_producer <= access_write_data[19:0];
      end
    end
  end

  // FIRST FAULT
  // The walker has priority over the lanes, and a new fault wins over a clear.
  logic        fault_valid;
  logic [2:0]  fault_info_cause;
  logic [39:0] fault_info_address;
  logic        any_fault;
  logic        fault_capture;
  logic [2:0]  fault_next_cause;
  logic [39:0] fault_next_address;

  assign any_fault = fault_event || |discard_disabled;
  assign fault_capture = any_fault && (!fault_valid || (write_misc && word == WORD_FAULT_INFO));

  always_comb begin
    fault_next_cause = fault_cause;
    fault_next_address = fault_address;
    if (!fault_event) begin
      fault_next_cause = CAUSE_HEAP_DISABLED;
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (discard_disabled[lane]) begin
          fault_next_address = discard_addr[lane];
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      fault_valid <= 1'b0;
    end else if (fault_capture) begin
      fault_valid <= 1'b1;
    end else if (write_misc && word == WORD_FAULT_INFO) begin
      fault_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      fault_info_cause <= '0;
      fault_info_address <= '0;
    end else if (fault_capture) begin
      fault_info_cause <= fault_next_cause;
      fault_info_address <= fault_next_address;
    end else if (write_misc && word == WORD_FAULT_INFO) begin
      fault_info_cause <= '0;
      fault_info_address <= '0;
    end
  end

  // COUNTERS
  // Data errors are counted in the cycle their address can be recorded, so after a clear the count
  // starts with the error that the record holds.
  logic [2*LANES-1:0] discard_events;
  logic [31:0]        discard_count;
  logic [31:0]        data_error_count;
  logic [3:0]         discard_increment;
  logic [2:0]         data_error_increment;

  always_comb begin
    discard_increment = '0;
    for (int i = 0; i < 2 * LANES; i++) begin
      discard_increment = discard_increment + 4'(discard_events[i]);
    end
    data_error_increment = '0;
    for (int i = 0; i < LANES; i++) begin
      data_error_increment = data_error_increment + 3'(data_error[i]);
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      discard_events <= '0;
      discard_count <= '0;
      data_error_count <= '0;
    end else begin
      discard_events <= {discard_fault, discard_disabled};
      if (write_misc && word == WORD_DISCARD_COUNT) begin
        discard_count <= 32'(discard_increment);
      end else begin
        discard_count <= discard_count + 32'(discard_increment);
      end
      if (write_misc && word == WORD_DATA_ERROR_COUNT) begin
        data_error_count <= 32'(data_error_increment);
      end else begin
        data_error_count <= data_error_count + 32'(data_error_increment);
      end
    end
  end

  // FIRST DATA ERROR
  logic        data_error_valid;
  logic [39:0] data_error_address;
  logic        data_error_capture;
  logic [39:0] data_error_next_address;

  assign data_error_capture = |data_error && (!data_error_valid || (write_misc && word == WORD_DATA_ERROR_COUNT));

  always_comb begin
    data_error_next_address = data_error_addr[0];
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (data_error[lane]) begin
        data_error_next_address = data_error_addr[lane];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      data_error_valid <= 1'b0;
      data_error_address <= '0;
    end else begin
      if (data_error_capture) begin
        data_error_valid <= 1'b1;
        data_error_address <= data_error_next_address;
      end else if (write_misc && word == WORD_DATA_ERROR_COUNT) begin
        data_error_valid <= 1'b0;
      end
    end
  end

  // INTERRUPT
  // Status bits are sticky and cleared by writing 1. A new event wins over a clear.
  logic [3:0] irq_status;
  logic [3:0] irq_enable;
  logic [3:0] irq_events;
  logic [3:0] irq_clear;
  logic       pool_empty_seen;

  assign irq_events[IRQ_FAULT] = any_fault;
  assign irq_events[IRQ_POOL_EMPTY] = pool_empty && !pool_empty_seen;
  assign irq_events[IRQ_DATA_ERROR] = |data_error;
  assign irq_events[IRQ_POOL_ERROR] = pool_error_stop;
  assign irq_clear = write_misc && word == WORD_IRQ_STATUS ? access_write_data[3:0] : '0;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      pool_empty_seen <= 1'b0;
      interrupt_level <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      if (write_misc && word == WORD_IRQ_ENABLE) begin
        irq_enable <= access_write_data[3:0];
      end
      pool_empty_seen <= pool_empty;
      interrupt_level <= |(irq_status & irq_enable);
    end
  end

  // READ PATH
  // Two stages, so every access is answered a fixed three cycles after it starts.
  logic             status_idle;
  logic [31:0]      misc_data;
  logic [31:0]      heap_data;
  logic             read_valid;
  logic             read_heap;
  logic [31:0]      read_misc_data;
  logic [31:0]      read_heap_data;
  logic             awaiting_none;

  always_comb begin
    awaiting_none = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      awaiting_none = awaiting_none && awaiting_b[lane] == '0;
    end
  end

  assign status_idle = heap_live == '0 && enable_pending == '0 && sweep_state == SWEEP_IDLE && awaiting_none
                     && &lane_idle && walk_idle;

  always_comb begin
    misc_data = '0;
    case (word)
      WORD_REVISION: misc_data[7:0] = REVISION;
      WORD_STATUS: misc_data[4:0] = {pool_error, pool_stopped, pool_empty, sweep_state != SWEEP_IDLE, status_idle};
      WORD_IRQ_STATUS: misc_data[3:0] = irq_status;
      WORD_IRQ_ENABLE: misc_data[3:0] = irq_enable;
      WORD_FAULT_INFO: misc_data = {fault_valid, 11'd0, fault_info_address[39:36], 13'd0, fault_info_cause};
      WORD_FAULT_ADDR_LO: misc_data = fault_info_address[31:0];
      WORD_FAULT_ADDR_HI: misc_data[7:0] = fault_info_address[39:32];
      WORD_LIVE_HEAPS: misc_data[HEAPS-1:0] = heap_live;
      WORD_POOL_BASE_LO: misc_data[31:3] = pool_base[31:3];
      WORD_POOL_BASE_HI: misc_data[7:0] = pool_base[39:32];
      WORD_POOL_SIZE: misc_data[19:0] = pool_size;
      WORD_POOL_PRODUCER: misc_data[19:0] = pool_producer;
      WORD_POOL_CONSUMER: misc_data[19:0] = pool_consumer;
      WORD_POOL_CONTROL: misc_data[0] = pool_run;
      WORD_FREE_COUNT: misc_data[9:0] = free_count;
      WORD_DISCARD_COUNT: misc_data = discard_count;
      WORD_DATA_ERROR_COUNT: misc_data = data_error_count;
      WORD_DATA_ERROR_ADDR_LO: misc_data = data_error_address[31:0];
      WORD_DATA_ERROR_ADDR_HI: misc_data[7:0] = data_error_address[39:32];
      default: begin
        if (word[5:2] == WORD_AWAITING_B) begin
          misc_data[6:0] = awaiting_b[word[1:0]];
        end
      end
    endcase
  end

  always_comb begin
    heap_data = '0;
    case (field)
      FIELD_ROOT: heap_data[25:0] = heap_root[heap_select];
      FIELD_LIMIT: heap_data[21:0] = heap_limit[heap_select];
      FIELD_CONTROL: heap_data[2:0] = {heap_error[heap_select], enable_pending[heap_select], heap_enable[heap_select]};
      default: heap_data = '0;
    endcase
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= access_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (access_valid) begin
      read_heap <= region == REGION_HEAP;
      read_misc_data <= region == REGION_MISC ? misc_data : '0;
      read_heap_data <= heap_data;
    end
  end

  assign response_valid = read_valid;
  assign response_read_data = read_heap ? read_heap_data : read_misc_data;

endmodule
