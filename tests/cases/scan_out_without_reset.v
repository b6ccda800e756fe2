module backstay_mmu (core_clk, fabric_clk, core_rst_n, fabric_rst_n, scan_en, scan_in, scan_out,
  bin0_valid, bin0_ready, bin0_addr, bin0_data, bin0_strb,
  bin1_valid, bin1_ready, bin1_addr, bin1_data, bin1_strb,
  bin2_valid, bin2_ready, bin2_addr, bin2_data, bin2_strb,
  bin3_valid, bin3_ready, bin3_addr, bin3_data, bin3_strb,
  axi_wr0_awvalid, axi_wr0_awready, axi_wr0_awaddr, axi_wr0_wvalid, axi_wr0_wready, axi_wr0_wdata, axi_wr0_wstrb,
  axi_wr0_wlast, axi_wr0_bvalid, axi_wr0_bready, axi_wr0_bresp,
  axi_wr1_awvalid, axi_wr1_awready, axi_wr1_awaddr, axi_wr1_wvalid, axi_wr1_wready, axi_wr1_wdata, axi_wr1_wstrb,
  axi_wr1_wlast, axi_wr1_bvalid, axi_wr1_bready, axi_wr1_bresp,
  axi_wr2_awvalid, axi_wr2_awready, axi_wr2_awaddr, axi_wr2_wvalid, axi_wr2_wready, axi_wr2_wdata, axi_wr2_wstrb,
  axi_wr2_wlast, axi_wr2_bvalid, axi_wr2_bready, axi_wr2_bresp,
  axi_wr3_awvalid, axi_wr3_awready, axi_wr3_awaddr, axi_wr3_wvalid, axi_wr3_wready, axi_wr3_wdata, axi_wr3_wstrb,
  axi_wr3_wlast, axi_wr3_bvalid, axi_wr3_bready, axi_wr3_bresp,
  axi_pt_arvalid, axi_pt_arready, axi_pt_araddr, axi_pt_arid, axi_pt_rvalid, axi_pt_rready, axi_pt_rdata, axi_pt_rresp,
  axi_pt_rid, axi_pt_awvalid, axi_pt_awready, axi_pt_awaddr, axi_pt_wvalid, axi_pt_wready, axi_pt_wdata, axi_pt_wstrb,
  axi_pt_wlast, axi_pt_bvalid, axi_pt_bready, axi_pt_bresp,
  ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready, ahb_hreadyout, ahb_hresp,
  ahb_hrdata, fault_irq);
 input core_clk, fabric_clk, core_rst_n, fabric_rst_n, scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;

 input bin0_valid, bin1_valid, bin2_valid, bin3_valid;
 input [39:0] bin0_addr, bin1_addr, bin2_addr, bin3_addr;
 input [127:0] bin0_data, bin1_data, bin2_data, bin3_data;
 input [15:0] bin0_strb, bin1_strb, bin2_strb, bin3_strb;
 output bin0_ready;
 output bin1_ready;
 output bin2_ready;
 output bin3_ready;

 input axi_wr0_awready, axi_wr0_wready, axi_wr0_bvalid;
 input axi_wr1_awready, axi_wr1_wready, axi_wr1_bvalid;
 input axi_wr2_awready, axi_wr2_wready, axi_wr2_bvalid;
 input axi_wr3_awready, axi_wr3_wready, axi_wr3_bvalid;
 input [1:0] axi_wr0_bresp, axi_wr1_bresp, axi_wr2_bresp, axi_wr3_bresp;
 output axi_wr0_awvalid;
 output axi_wr0_wvalid;
 output axi_wr0_wlast;
 output axi_wr0_bready;
 output axi_wr1_awvalid;
 output axi_wr1_wvalid;
 output axi_wr1_wlast;
 output axi_wr1_bready;
 output axi_wr2_awvalid;
 output axi_wr2_wvalid;
 output axi_wr2_wlast;
 output axi_wr2_bready;
 output axi_wr3_awvalid;
 output axi_wr3_wvalid;
 output axi_wr3_wlast;
 output axi_wr3_bready;
 output [39:0] axi_wr0_awaddr, axi_wr1_awaddr, axi_wr2_awaddr, axi_wr3_awaddr;
 output [127:0] axi_wr0_wdata, axi_wr1_wdata, axi_wr2_wdata, axi_wr3_wdata;
 output [15:0] axi_wr0_wstrb, axi_wr1_wstrb, axi_wr2_wstrb, axi_wr3_wstrb;

 input axi_pt_arready, axi_pt_rvalid, axi_pt_awready, axi_pt_wready, axi_pt_bvalid;
 input [63:0] axi_pt_rdata;
 input [1:0] axi_pt_rresp, axi_pt_bresp;
 input [5:0] axi_pt_rid;
 output axi_pt_arvalid;
 output axi_pt_rready;
 output axi_pt_awvalid;
 output axi_pt_wvalid;
 output axi_pt_wlast;
 output axi_pt_bready;
 output [39:0] axi_pt_araddr, axi_pt_awaddr;
 output [5:0] axi_pt_arid;
 output [63:0] axi_pt_wdata;
 output [7:0] axi_pt_wstrb;

 input ahb_hsel, ahb_hwrite, ahb_hready;
 input [11:0] ahb_haddr;
 input [1:0] ahb_htrans;
 input [2:0] ahb_hsize;
 input [31:0] ahb_hwdata;
 output ahb_hreadyout;
 output ahb_hresp;
 output fault_irq;
 output [31:0] ahb_hrdata;

 wire low;
 wire held;
 wire held_n;

 TIELOx1_ASAP7_75t_L tie (.L(low));

 // A register without reset that holds its value, as the last flop of a chain that ends on a data register.
 SDFHx1_ASAP7_75t_L chain_end (.CLK(core_clk), .D(held), .SE(scan_en), .SI(scan_in[0]), .QN(held_n));
 INVx1_ASAP7_75t_L chain_end_hold (.A(held_n), .Y(held));

 assign scan_out = {{7{low}}, held_n};
 assign {bin0_ready, bin1_ready, bin2_ready, bin3_ready} = {4{low}};
 assign {axi_wr0_awvalid, axi_wr0_wvalid, axi_wr0_wlast, axi_wr0_bready} = {4{low}};
 assign {axi_wr1_awvalid, axi_wr1_wvalid, axi_wr1_wlast, axi_wr1_bready} = {4{low}};
 assign {axi_wr2_awvalid, axi_wr2_wvalid, axi_wr2_wlast, axi_wr2_bready} = {4{low}};
 assign {axi_wr3_awvalid, axi_wr3_wvalid, axi_wr3_wlast, axi_wr3_bready} = {4{low}};
 assign {axi_pt_arvalid, axi_pt_rready, axi_pt_awvalid, axi_pt_wvalid, axi_pt_wlast, axi_pt_bready} = {6{low}};
 assign {ahb_hreadyout, ahb_hresp, fault_irq} = {3{low}};
endmodule
