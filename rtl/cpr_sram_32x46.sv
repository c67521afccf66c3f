// Wrapper of one 32x46 single-port SRAM macro holding two lanes of a bank.
module cpr_sram_32x46 (
  input  logic        clk,
  input  logic        in_reset,
  input  logic        scan_en,
  input  logic        access,
  input  logic        write,
  input  logic [4:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic        macro_clk;
  logic        chip_enable;
  logic [45:0] macro_write_data;
  logic [45:0] macro_read_data;

  // The macro's clock pin draws power on every edge, enabled or not, so only edges with an access reach it
  cpr_clock_gate u_gate (
    .clk       (clk),
    .enable    (access),
    .in_reset  (in_reset),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  // The macro has no scan mode, so its clock enable is held low during shift
  assign chip_enable = access & ~scan_en;
  assign macro_write_data = {14'd0, write_data};

  fakeram_32x46 u_macro (
    .clk     (macro_clk),
    .ce_in   (chip_enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (macro_write_data),
    .rd_out  (macro_read_data)
  );

  assign read_data = macro_read_data[31:0];

endmodule
