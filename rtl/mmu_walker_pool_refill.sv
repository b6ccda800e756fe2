// Refill of the free stack from the page pool ring in memory.
module mmu_walker_pool_refill
  import mmu_pkg::*;
(
  input  logic                clock,
  input  logic                reset_n,

  // pool registers
  input  logic                pool_run,
  input  logic [39:3]         pool_base,
  input  logic [19:0]         pool_size,
  input  logic [19:0]         pool_producer,
  output logic [19:0]         pool_consumer,
  output logic                pool_error_stop,

  // pages held or promised: stack count plus pages granted and not yet written
  input  logic [10:0]         pages_committed,

  // read request, taken by the walker's read stage
  output logic                request_valid,
  output logic [39:0]         request_addr,
  input  logic                request_taken,

  // returned pool word, always taken
  input  logic                beat_valid,
  input  logic                beat_error,
  input  logic [63:0]         beat_data,

  // two pages to the free stack
  output logic                push_request,
  output logic [PPN_BITS-1:0] push_ppn_first,
  output logic [PPN_BITS-1:0] push_ppn_second,
  input  logic                push_accept,

  output logic                busy,                 // a read in flight or a word held
  output logic                stopped               // stopped, with no read in flight and no word held
);

  localparam int STACK_SLOTS = 512;

  logic        in_flight;                   // one refill read from take to push
  logic        halted;                      // failed read, until the stop reaches pool_run
  logic        room;
  logic        push_done;
  logic [19:0] consumer_next;

  // REQUEST
  // The refill ID allows one read at a time, so the next read waits until the word is pushed
  // or has failed. The two slots of that word are free at the take, and pops only add room.
  assign room = pages_committed + 11'd2 <= 11'(STACK_SLOTS);
  assign request_valid = pool_run && !halted && !in_flight && pool_consumer != pool_producer && room;
  assign request_addr = {pool_base + 37'(pool_consumer), 3'b000};
  assign consumer_next = pool_consumer + 20'd1 >= pool_size ? '0 : pool_consumer + 20'd1;

  // RETURNED WORD
  // The word is held until the stack takes it, so RREADY never waits for the stack port. An
  // error pushes nothing, stops the pool and leaves the consumer on the failed word.
  assign push_done = push_request && push_accept;
  assign busy = in_flight || push_request;

  // STOP
  // A stop takes effect once the read in flight has been pushed or has failed, so the consumer
  // and the ring registers never change under a read.
  assign stopped = !pool_run && !busy;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      in_flight <= 1'b0;
      halted <= 1'b0;
      push_request <= 1'b0;
      pool_error_stop <= 1'b0;
      pool_consumer <= '0;
    end else begin
      pool_error_stop <= beat_valid && beat_error;
      if (request_taken) begin
        in_flight <= 1'b1;
      end else if ((beat_valid && beat_error) || push_done) begin
        in_flight <= 1'b0;
      end
      if (beat_valid && beat_error) begin
        halted <= 1'b1;
      end else if (!pool_run) begin
        halted <= 1'b0;
      end
      if (beat_valid && !beat_error) begin
        push_request <= 1'b1;
      end else if (push_accept) begin
        push_request <= 1'b0;
      end
      if (push_done) begin
        pool_consumer <= consumer_next;
      end else if (stopped && pool_consumer >= pool_size) begin
        pool_consumer <= '0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (beat_valid) begin
      push_ppn_first <= beat_data[PPN_BITS-1:0];
      push_ppn_second <= beat_data[32 +: PPN_BITS];
    end
  end

endmodule
