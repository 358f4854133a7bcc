// the block's ports and its instance dut, shared by the netlist benches
logic         clk;
logic         rst_n;
logic         cfg_rst_n;
logic         cfg_phase;
logic         part_in_valid;
logic [127:0] part_in_data;
logic         grid_in_valid;
logic [127:0] grid_in_data;
logic         force_out_ready;
logic         s_axil_awvalid;
logic [7:0]   s_axil_awaddr;
logic         s_axil_wvalid;
logic [31:0]  s_axil_wdata;
logic [3:0]   s_axil_wstrb;
logic         s_axil_bready;
logic         s_axil_arvalid;
logic [7:0]   s_axil_araddr;
logic         s_axil_rready;
logic         test_mode;
logic         scan_en;
logic [7:0]   scan_in;

wire          part_in_ready;
wire          grid_in_ready;
wire          force_out_valid;
wire  [127:0] force_out_data;
wire          s_axil_awready;
wire          s_axil_wready;
wire          s_axil_bvalid;
wire  [1:0]   s_axil_bresp;
wire          s_axil_arready;
wire          s_axil_rvalid;
wire  [31:0]  s_axil_rdata;
wire  [1:0]   s_axil_rresp;
wire  [7:0]   scan_out;

sge dut (
  .clk             (clk),
  .rst_n           (rst_n),
  .cfg_rst_n       (cfg_rst_n),
  .cfg_phase       (cfg_phase),
  .part_in_valid   (part_in_valid),
  .part_in_ready   (part_in_ready),
  .part_in_data    (part_in_data),
  .grid_in_valid   (grid_in_valid),
  .grid_in_ready   (grid_in_ready),
  .grid_in_data    (grid_in_data),
  .force_out_valid (force_out_valid),
  .force_out_ready (force_out_ready),
  .force_out_data  (force_out_data),
  .s_axil_awvalid  (s_axil_awvalid),
  .s_axil_awready  (s_axil_awready),
  .s_axil_awaddr   (s_axil_awaddr),
  .s_axil_wvalid   (s_axil_wvalid),
  .s_axil_wready   (s_axil_wready),
  .s_axil_wdata    (s_axil_wdata),
  .s_axil_wstrb    (s_axil_wstrb),
  .s_axil_bvalid   (s_axil_bvalid),
  .s_axil_bready   (s_axil_bready),
  .s_axil_bresp    (s_axil_bresp),
  .s_axil_arvalid  (s_axil_arvalid),
  .s_axil_arready  (s_axil_arready),
  .s_axil_araddr   (s_axil_araddr),
  .s_axil_rvalid   (s_axil_rvalid),
  .s_axil_rready   (s_axil_rready),
  .s_axil_rdata    (s_axil_rdata),
  .s_axil_rresp    (s_axil_rresp),
  .test_mode       (test_mode),
  .scan_en         (scan_en),
  .scan_in         (scan_in),
  .scan_out        (scan_out)
);
