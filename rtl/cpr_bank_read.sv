// Read data selection and read registers of both passes.
module cpr_bank_read (
  input  logic         clk,
  input  logic         rst_n,

  // MACRO OUTPUTS, BANK b AT [64b+63:64b]
  input  logic [255:0] bank_data,

  // READ TAGS, ALIGNED WITH THE MACRO INPUTS
  input  logic         pass1_read_valid,
  input  logic [1:0]   pass1_read_bank,
  input  logic         pass2_read_valid,
  input  logic [1:0]   pass2_read_bank,

  // READ REGISTERS
  output logic [63:0]  pass1_data,
  output logic [63:0]  pass2_data
);

  // TAGS IN THE MACRO READ CYCLE
  logic       pass1_out_valid;
  logic [1:0] pass1_out_bank;
  logic       pass2_out_valid;
  logic [1:0] pass2_out_bank;

  always_ff @(posedge clk)
    if (!rst_n) begin
      pass1_out_valid <= 1'b0;
      pass2_out_valid <= 1'b0;
    end else begin
      pass1_out_valid <= pass1_read_valid;
      pass2_out_valid <= pass2_read_valid;
    end

  always_ff @(posedge clk) begin
    pass1_out_bank <= pass1_read_bank;
    pass2_out_bank <= pass2_read_bank;
  end

  // READ REGISTERS
  always_ff @(posedge clk) begin
    if (pass1_out_valid)
      pass1_data <= bank_data[64*pass1_out_bank +: 64];
    if (pass2_out_valid)
      pass2_data <= bank_data[64*pass2_out_bank +: 64];
  end

endmodule
