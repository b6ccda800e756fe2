`timescale 1ns/1ps

module axi_memory
  import bench_memory_pkg::*;
(
  input  logic              clock,
  input  logic              reset_n,

  // DATA WRITE MANAGERS
  input  logic [3:0]        wr_awvalid,
  output logic [3:0]        wr_awready,
  input  logic [3:0][39:0]  wr_awaddr,
  input  logic [3:0]        wr_wvalid,
  output logic [3:0]        wr_wready,
  input  logic [3:0][127:0] wr_wdata,
  input  logic [3:0][15:0]  wr_wstrb,
  output logic [3:0]        wr_bvalid,
  input  logic [3:0]        wr_bready,
  output logic [3:0][1:0]   wr_bresp,

  // WALK MANAGER
  input  logic              pt_arvalid,
  output logic              pt_arready,
  input  logic [39:0]       pt_araddr,
  input  logic [5:0]        pt_arid,
  output logic              pt_rvalid,
  input  logic              pt_rready,
  output logic [63:0]       pt_rdata,
  output logic [1:0]        pt_rresp,
  output logic [5:0]        pt_rid,
  input  logic              pt_awvalid,
  output logic              pt_awready,
  input  logic [39:0]       pt_awaddr,
  input  logic              pt_wvalid,
  output logic              pt_wready,
  input  logic [63:0]       pt_wdata,
  input  logic [7:0]        pt_wstrb,
  output logic              pt_bvalid,
  input  logic              pt_bready,
  output logic [1:0]        pt_bresp
);

  localparam logic [1:0] OKAY = 2'b00;

  typedef struct {
    logic [39:0] address;
    logic [5:0]  id;
    longint      due;
    bit          held;
  } read_t;

  typedef struct {
    logic [1:0] response;
    longint     due;
    bit         held;
    logic [39:0] address;
  } response_t;

  // SETTINGS
  int  ready_percent = 100;                 // every READY output
  bit  [4:0] ready_low = '0;                // managers 0 to 3, 4 is the walk manager
  int  latency_min = 2;
  int  latency_max = 2;
  bit  reorder = 0;                         // R out of order across IDs
  bit  [3:0] b_hold = '0;                   // B withheld on managers 0 to 3, set only with BVALID low
  logic [1:0] data_error [logic [39:0]];    // by 16-byte beat address
  int  data_error_beat [4] = '{-1, -1, -1, -1};
  logic [1:0] read_error [logic [39:0]];    // by 8-byte address
  logic [1:0] read_error_once [logic [39:0]]; // the next read of the address only
  logic [1:0] write_error [logic [39:0]];   // walk-manager writes, by 8-byte address
  logic [1:0] write_error_page [logic [25:0]];
  bit  hold_page [logic [25:0]];            // walk-manager reads and writes to these pages wait

  // RECORDS
  longint cycle = 0;
  longint data_beats [4] = '{0, 0, 0, 0};
  longint read_count = 0;
  longint table_write_count = 0;
  longint response_cycle [logic [39:0]];    // last R or B handshake by address
  int  reads_of [logic [39:0]];
  logic [5:0] arid_of [logic [39:0]];       // last read of each address
  bit  pt_aw_low = 0;                       // walk-manager AWREADY alone held low
  bit  pt_w_low = 0;                        // walk-manager WREADY alone held low
  bit  [3:0] error_all = '0;                // every write of these managers ends with SLVERR

  logic [39:0]  aw_queue [4][$];
  logic [127:0] w_data_queue [4][$];
  logic [15:0]  w_strobe_queue [4][$];
  response_t    b_queue [4][$];
  read_t        reads [$];
  logic [39:0]  pt_aw_queue [$];
  logic [63:0]  pt_w_data_queue [$];
  logic [7:0]   pt_w_strobe_queue [$];
  response_t    pt_b_queue [$];
  logic [39:0]  r_address;

  function automatic longint latency();
    return latency_min + longint'($urandom_range(latency_max - latency_min));
  endfunction

  function automatic logic random_ready(input int manager);
    if (ready_low[manager]) begin
      return 1'b0;
    end
    if (ready_percent >= 100) begin
      return 1'b1;
    end
    return ($urandom_range(99) < ready_percent);
  endfunction

  // Held responses leave in the order of their release, with the latency drawn then.
  function automatic void release_page(input logic [25:0] page, input longint delay = -1);
    hold_page.delete(page);
    foreach (reads[i]) begin
      if (reads[i].held && reads[i].address[39:14] == page) begin
        reads[i].held = 0;
        reads[i].due = cycle + ((delay < 0) ? latency() : delay);
      end
    end
    foreach (pt_b_queue[i]) begin
      if (pt_b_queue[i].held && pt_b_queue[i].address[39:14] == page) begin
        pt_b_queue[i].held = 0;
        pt_b_queue[i].due = cycle + ((delay < 0) ? latency() : delay);
      end
    end
  endfunction

  function automatic int pending_reads();
    return reads.size();
  endfunction

  function automatic bit held_read(input logic [39:0] address);
    foreach (reads[i]) begin
      if (reads[i].held && reads[i].address == address) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void clear_queues();
    for (int p = 0; p < 4; p++) begin
      aw_queue[p].delete();
      w_data_queue[p].delete();
      w_strobe_queue[p].delete();
      b_queue[p].delete();
    end
    reads.delete();
    pt_aw_queue.delete();
    pt_w_data_queue.delete();
    pt_w_strobe_queue.delete();
    pt_b_queue.delete();
  endfunction

  // Outputs are decided at the rising edge and driven at the falling edge, so a design whose
  // clock arrives a delta later still samples the values of the cycle before.
  logic [3:0]      wr_awready_next = '0;
  logic [3:0]      wr_wready_next = '0;
  logic [3:0]      wr_bvalid_next = '0;
  logic [3:0][1:0] wr_bresp_next = '0;
  logic            pt_arready_next = 1'b0;
  logic            pt_rvalid_next = 1'b0;
  logic [63:0]     pt_rdata_next = '0;
  logic [1:0]      pt_rresp_next = '0;
  logic [5:0]      pt_rid_next = '0;
  logic            pt_awready_next = 1'b0;
  logic            pt_wready_next = 1'b0;
  logic            pt_bvalid_next = 1'b0;
  logic [1:0]      pt_bresp_next = '0;

  always @(negedge clock) begin
    wr_awready <= wr_awready_next;
    wr_wready <= wr_wready_next;
    wr_bvalid <= wr_bvalid_next;
    wr_bresp <= wr_bresp_next;
    pt_arready <= pt_arready_next;
    pt_rvalid <= pt_rvalid_next;
    pt_rdata <= pt_rdata_next;
    pt_rresp <= pt_rresp_next;
    pt_rid <= pt_rid_next;
    pt_awready <= pt_awready_next;
    pt_wready <= pt_wready_next;
    pt_bvalid <= pt_bvalid_next;
    pt_bresp <= pt_bresp_next;
  end

  initial begin
    wr_awready = '0;
    wr_wready = '0;
    wr_bvalid = '0;
    wr_bresp = '0;
    pt_arready = 1'b0;
    pt_rvalid = 1'b0;
    pt_rdata = '0;
    pt_rresp = '0;
    pt_rid = '0;
    pt_awready = 1'b0;
    pt_wready = 1'b0;
    pt_bvalid = 1'b0;
    pt_bresp = '0;
    r_address = '0;
  end

  // The fabric's end of every link shares the core reset, so nothing is held across it.
  always @(posedge clock) begin
    cycle <= cycle + 1;
    if (!reset_n) begin
      clear_queues();
      wr_awready_next = '0;
      wr_wready_next = '0;
      wr_bvalid_next = '0;
      pt_arready_next = 1'b0;
      pt_rvalid_next = 1'b0;
      pt_awready_next = 1'b0;
      pt_wready_next = 1'b0;
      pt_bvalid_next = 1'b0;
    end else begin
      serve_data_managers();
      serve_walk_manager();
    end
  end

  task automatic serve_data_managers();
    for (int p = 0; p < 4; p++) begin

      // ADDRESS AND DATA
      if (wr_awvalid[p] && wr_awready[p]) begin
        aw_queue[p].push_back(wr_awaddr[p]);
      end
      if (wr_wvalid[p] && wr_wready[p]) begin
        w_data_queue[p].push_back(wr_wdata[p]);
        w_strobe_queue[p].push_back(wr_wstrb[p]);
      end
      while (aw_queue[p].size() > 0 && w_data_queue[p].size() > 0) begin
        logic [39:0]  address;
        logic [127:0] data;
        logic [15:0]  strobe;
        response_t    response;
        address = aw_queue[p].pop_front();
        data = w_data_queue[p].pop_front();
        strobe = w_strobe_queue[p].pop_front();
        memory_image::write_word({address[39:4], 4'h0}, data[63:0], strobe[7:0]);
        memory_image::write_word({address[39:4], 4'h8}, data[127:64], strobe[15:8]);
        response.response = OKAY;
        if (data_error.exists({address[39:4], 4'h0})) begin
          response.response = data_error[{address[39:4], 4'h0}];
        end
        if (data_beats[p] == longint'(data_error_beat[p]) || error_all[p]) begin
          response.response = 2'b10;
        end
        data_beats[p]++;
        response.due = cycle + latency();
        response.held = 0;
        response.address = address;
        b_queue[p].push_back(response);
      end

      // RESPONSE
      if (wr_bvalid[p] && wr_bready[p]) begin
        void'(b_queue[p].pop_front());
      end
      if (!b_hold[p] && b_queue[p].size() > 0 && b_queue[p][0].due <= cycle) begin
        wr_bvalid_next[p] = 1'b1;
        wr_bresp_next[p] = b_queue[p][0].response;
      end else begin
        wr_bvalid_next[p] = 1'b0;
      end

      wr_awready_next[p] = random_ready(p);
      wr_wready_next[p] = random_ready(p);
    end
  endtask

  task automatic serve_walk_manager();
    read_t request;
    int    chosen;
    int    candidates [$];

    // READ ADDRESS
    if (pt_arvalid && pt_arready) begin
      request.address = pt_araddr;
      request.id = pt_arid;
      request.due = cycle + latency();
      request.held = hold_page.exists(pt_araddr[39:14]);
      reads.push_back(request);
      read_count++;
      reads_of[pt_araddr] = reads_of.exists(pt_araddr) ? reads_of[pt_araddr] + 1 : 1;
      arid_of[pt_araddr] = pt_arid;
    end

    // READ DATA
    // The oldest read of each ID is a candidate, so order holds within an ID.
    if (pt_rvalid && pt_rready) begin
      response_cycle[r_address] = cycle;
      for (int i = 0; i < reads.size(); i++) begin
        if (reads[i].address == r_address && reads[i].id == pt_rid && !reads[i].held && reads[i].due < 0) begin
          reads.delete(i);
          break;
        end
      end
    end
    if (!pt_rvalid || pt_rready) begin
      for (int i = 0; i < reads.size(); i++) begin
        bit older_same_id;
        older_same_id = 0;
        for (int j = 0; j < i; j++) begin
          if (reads[j].id == reads[i].id) begin
            older_same_id = 1;
          end
        end
        if (!older_same_id && !reads[i].held && reads[i].due >= 0 && reads[i].due <= cycle) begin
          candidates.push_back(i);
        end
      end
      if (candidates.size() > 0) begin
        chosen = reorder ? candidates[$urandom_range(candidates.size() - 1)] : candidates[0];
        reads[chosen].due = -1;
        r_address = reads[chosen].address;
        pt_rvalid_next = 1'b1;
        pt_rid_next = reads[chosen].id;
        pt_rdata_next = memory_image::read_word(reads[chosen].address);
        pt_rresp_next = read_error.exists(reads[chosen].address) ? read_error[reads[chosen].address] : OKAY;
        if (read_error_once.exists(reads[chosen].address)) begin
          pt_rresp_next = read_error_once[reads[chosen].address];
          read_error_once.delete(reads[chosen].address);
        end
      end else begin
        pt_rvalid_next = 1'b0;
      end
    end

    // WRITES
    if (pt_awvalid && pt_awready) begin
      pt_aw_queue.push_back(pt_awaddr);
    end
    if (pt_wvalid && pt_wready) begin
      pt_w_data_queue.push_back(pt_wdata);
      pt_w_strobe_queue.push_back(pt_wstrb);
    end
    while (pt_aw_queue.size() > 0 && pt_w_data_queue.size() > 0) begin
      logic [39:0] address;
      response_t   response;
      address = pt_aw_queue.pop_front();
      response.response = OKAY;
      if (write_error.exists({address[39:3], 3'd0})) begin
        response.response = write_error[{address[39:3], 3'd0}];
      end else if (write_error_page.exists(address[39:14])) begin
        response.response = write_error_page[address[39:14]];
      end
      if (response.response == OKAY) begin
        memory_image::write_word(address, pt_w_data_queue.pop_front(), pt_w_strobe_queue.pop_front());
      end else begin
        void'(pt_w_data_queue.pop_front());
        void'(pt_w_strobe_queue.pop_front());
      end
      table_write_count++;
      response.held = hold_page.exists(address[39:14]);
      response.due = cycle + latency();
      response.address = address;
      pt_b_queue.push_back(response);
    end
    if (pt_bvalid && pt_bready) begin
      for (int i = 0; i < pt_b_queue.size(); i++) begin
        if (pt_b_queue[i].due < 0) begin
          response_cycle[pt_b_queue[i].address] = cycle;
          pt_b_queue.delete(i);
          break;
        end
      end
    end
    if (!pt_bvalid || pt_bready) begin
      pt_bvalid_next = 1'b0;
      // B leaves in AW order, so a held write also holds the ones behind it.
      if (pt_b_queue.size() > 0 && !pt_b_queue[0].held && pt_b_queue[0].due >= 0 && pt_b_queue[0].due <= cycle) begin
        pt_b_queue[0].due = -1;
        pt_bvalid_next = 1'b1;
        pt_bresp_next = pt_b_queue[0].response;
      end
    end

    pt_arready_next = random_ready(4);
    pt_awready_next = random_ready(4) && !pt_aw_low;
    pt_wready_next = random_ready(4) && !pt_w_low;
  endtask

endmodule
