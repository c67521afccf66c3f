// One bank macro against a second copy whose address differs freely in every cycle without an access.
module proof_bank (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        access,
  input  logic        write,
  input  logic [4:0]  address,
  input  logic [4:0]  idle_address,
  input  logic [31:0] write_data,
  output logic        differ
);

  logic [31:0] gold_data;
  logic [31:0] mutant_data;

  cpr_sram_32x46 u_gold (
    .clk, .scan_en, .access, .write, .address, .write_data,
    .read_data (gold_data)
  );

  cpr_sram_32x46_mutant u_mutant (
    .clk, .scan_en, .access, .write, .write_data,
    .address   (access ? address : idle_address),
    .read_data (mutant_data)
  );

  assign differ = gold_data != mutant_data;

endmodule
