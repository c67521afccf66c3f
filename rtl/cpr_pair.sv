// Two engines abutted in one column, copy 0 south and copy 1 north.
module cpr_pair (
  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,
  input  logic         scan_en,

  // COPY 0 WEST AND EAST
  input  logic         c0_sym_valid,
  input  logic         c0_sym_start,
  input  logic [63:0]  c0_sym_data,
  output logic         c0_llr_valid,
  output logic         c0_llr_start,
  output logic [119:0] c0_llr_data,
  input  logic [7:0]   c0_scan_in,
  output logic [7:0]   c0_scan_out,

  // COPY 1 WEST AND EAST
  input  logic         c1_sym_valid,
  input  logic         c1_sym_start,
  input  logic [63:0]  c1_sym_data,
  output logic         c1_llr_valid,
  output logic         c1_llr_start,
  output logic [119:0] c1_llr_data,
  input  logic [7:0]   c1_scan_in,
  output logic [7:0]   c1_scan_out,

  // SOUTH
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [17:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [17:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  input  logic [31:0]  ts_in_time,
  input  logic         ts_in_sync,

  // NORTH
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [17:0]  m_axi_awaddr,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [31:0]  m_axi_wdata,
  output logic [3:0]   m_axi_wstrb,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [1:0]   m_axi_bresp,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [17:0]  m_axi_araddr,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [31:0]  m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  output logic [31:0]  ts_out_time,
  output logic         ts_out_sync
);

  // COPY 0 TO COPY 1
  logic         link_axi_awvalid;
  logic         link_axi_awready;
  logic [17:0]  link_axi_awaddr;
  logic         link_axi_wvalid;
  logic         link_axi_wready;
  logic [31:0]  link_axi_wdata;
  logic [3:0]   link_axi_wstrb;
  logic         link_axi_bvalid;
  logic         link_axi_bready;
  logic [1:0]   link_axi_bresp;
  logic         link_axi_arvalid;
  logic         link_axi_arready;
  logic [17:0]  link_axi_araddr;
  logic         link_axi_rvalid;
  logic         link_axi_rready;
  logic [31:0]  link_axi_rdata;
  logic [1:0]   link_axi_rresp;
  logic [31:0]  link_ts_time;
  logic         link_ts_sync;

  // ENGINES
  cpr_engine u_copy0 (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .scan_en(scan_en),
    .sym_valid(c0_sym_valid),
    .sym_start(c0_sym_start),
    .sym_data(c0_sym_data),
    .llr_valid(c0_llr_valid),
    .llr_start(c0_llr_start),
    .llr_data(c0_llr_data),
    .scan_in(c0_scan_in),
    .scan_out(c0_scan_out),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .ts_in_time(ts_in_time),
    .ts_in_sync(ts_in_sync),
    .m_axi_awvalid(link_axi_awvalid),
    .m_axi_awready(link_axi_awready),
    .m_axi_awaddr(link_axi_awaddr),
    .m_axi_wvalid(link_axi_wvalid),
    .m_axi_wready(link_axi_wready),
    .m_axi_wdata(link_axi_wdata),
    .m_axi_wstrb(link_axi_wstrb),
    .m_axi_bvalid(link_axi_bvalid),
    .m_axi_bready(link_axi_bready),
    .m_axi_bresp(link_axi_bresp),
    .m_axi_arvalid(link_axi_arvalid),
    .m_axi_arready(link_axi_arready),
    .m_axi_araddr(link_axi_araddr),
    .m_axi_rvalid(link_axi_rvalid),
    .m_axi_rready(link_axi_rready),
    .m_axi_rdata(link_axi_rdata),
    .m_axi_rresp(link_axi_rresp),
    .ts_out_time(link_ts_time),
    .ts_out_sync(link_ts_sync)
  );

  cpr_engine u_copy1 (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .scan_en(scan_en),
    .sym_valid(c1_sym_valid),
    .sym_start(c1_sym_start),
    .sym_data(c1_sym_data),
    .llr_valid(c1_llr_valid),
    .llr_start(c1_llr_start),
    .llr_data(c1_llr_data),
    .scan_in(c1_scan_in),
    .scan_out(c1_scan_out),
    .s_axi_awvalid(link_axi_awvalid),
    .s_axi_awready(link_axi_awready),
    .s_axi_awaddr(link_axi_awaddr),
    .s_axi_wvalid(link_axi_wvalid),
    .s_axi_wready(link_axi_wready),
    .s_axi_wdata(link_axi_wdata),
    .s_axi_wstrb(link_axi_wstrb),
    .s_axi_bvalid(link_axi_bvalid),
    .s_axi_bready(link_axi_bready),
    .s_axi_bresp(link_axi_bresp),
    .s_axi_arvalid(link_axi_arvalid),
    .s_axi_arready(link_axi_arready),
    .s_axi_araddr(link_axi_araddr),
    .s_axi_rvalid(link_axi_rvalid),
    .s_axi_rready(link_axi_rready),
    .s_axi_rdata(link_axi_rdata),
    .s_axi_rresp(link_axi_rresp),
    .ts_in_time(link_ts_time),
    .ts_in_sync(link_ts_sync),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .ts_out_time(ts_out_time),
    .ts_out_sync(ts_out_sync)
  );

endmodule
