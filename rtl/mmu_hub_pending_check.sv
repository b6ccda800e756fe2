// Pending check of one lane's held key against every miss-queue entry.
module mmu_hub_pending_check
  import mmu_pkg::*;
(
  input  logic                                clock,
  input  logic                                reset_n,

  input  logic                                key_valid,
  input  logic [KEY_BITS-1:0]                 key,

  input  logic [MQ_DEPTH-1:0]                 entry_matchable, // live, and not a faulted entry past LEAVE_DELAY
  input  logic [MQ_DEPTH-1:0]                 entry_done,
  input  logic [MQ_DEPTH-1:0]                 entry_fault,
  input  logic [MQ_DEPTH-1:0][KEY_BITS-1:0]   entry_key,
  input  logic [MQ_DEPTH-1:0][PPN_BITS-1:0]   entry_ppn,

  output logic                                pend_match,
  output logic [IDX_BITS-1:0]                 pend_index,
  output logic                                pend_done,
  output logic                                pend_fault,
  output logic [PPN_BITS-1:0]                 pend_ppn
);

  logic [MQ_DEPTH-1:0]  match;
  logic [IDX_BITS-1:0]  match_index;
  logic [PPN_BITS-1:0]  match_ppn;

  // COMPARE
  // Entries that the check can match never share a key, so the match vector is one-hot or
  // empty and plain AND-OR trees encode it.
  always_comb begin
    for (int entry = 0; entry < MQ_DEPTH; entry++) begin
      match[entry] = entry_matchable[entry] & (entry_key[entry] == key);
    end
  end

  always_comb begin
    match_index = '0;
    match_ppn = '0;
    for (int entry = 0; entry < MQ_DEPTH; entry++) begin
      match_index = match_index | ({IDX_BITS{match[entry]}} & IDX_BITS'(entry));
      match_ppn = match_ppn | ({PPN_BITS{match[entry]}} & entry_ppn[entry]);
    end
  end

  // RESULT REGISTER
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pend_match <= 1'b0;
      pend_done <= 1'b0;
      pend_fault <= 1'b0;
    end else begin
      pend_match <= key_valid & |match;
      pend_done <= key_valid & |(match & entry_done);
      pend_fault <= key_valid & |(match & entry_fault);
    end
  end

  always_ff @(posedge clock) begin
    pend_index <= match_index;
    pend_ppn <= match_ppn;
  end

endmodule
