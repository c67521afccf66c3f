// Alignment stages and output port registers of the LLR stream.
module cpr_llr_out #(
  parameter int DELAY = 0                   // stages ahead of the port register
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         run,

  input  logic         valid,
  input  logic         first,
  input  logic         last,
  input  logic [119:0] llrs,

  // LLR PORT
  output logic         llr_valid,
  output logic         llr_start,
  output logic [119:0] llr_data,

  output logic         block_done
);

  // ALIGNMENT
  logic         stage_valid [DELAY+1];
  logic         stage_first [DELAY+1];
  logic         stage_last  [DELAY+1];
  logic [119:0] stage_llrs  [DELAY+1];

  assign stage_valid[0] = valid;
  assign stage_first[0] = first;
  assign stage_last[0] = last;
  assign stage_llrs[0] = llrs;

  for (genvar s = 1; s <= DELAY; s++) begin : g_stage
    always_ff @(posedge clk)
      if (!rst_n)
        stage_valid[s] <= 1'b0;
      else
        stage_valid[s] <= stage_valid[s-1];

    always_ff @(posedge clk)
      if (stage_valid[s-1]) begin
        stage_first[s] <= stage_first[s-1];
        stage_last[s] <= stage_last[s-1];
        stage_llrs[s] <= stage_llrs[s-1];
      end
  end

  // PORT REGISTERS
  logic load;
  logic port_last;

  assign load = stage_valid[DELAY] & run;

  always_ff @(posedge clk) begin
    llr_valid <= load;
    llr_start <= load & stage_first[DELAY];
    port_last <= load & stage_last[DELAY];
    llr_data <= load ? stage_llrs[DELAY] : 120'd0;
  end

  assign block_done = port_last;

endmodule
