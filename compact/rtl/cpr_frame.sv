// Input port registers, block framing and write packing for the banks.
module cpr_frame (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,

  // SYMBOL PORT
  input  logic        sym_valid,
  input  logic        sym_start,
  input  logic [63:0] sym_data,

  // BLOCK EVENTS
  output logic        word_valid,           // a word in the port register
  output logic        block_start,          // word 0 in the port register
  output logic        block_abort,
  output logic        block_written,        // word 31 in the port register
  output logic [1:0]  block_bank,

  // WRITE REQUEST
  output logic        write_request,
  output logic [4:0]  write_word,
  output logic [63:0] write_data,           // macro data, one cycle after the request

  // PILOT TAP
  output logic        pilot_valid,
  output logic [1:0]  pilot_index,
  output logic [15:0] pilot_data,

  output logic [31:0] aborts,

  // STRAY FLAG
  input  logic        clear_request,        // AXI domain, held through the write response
  output logic        stray
);

  // PORT REGISTERS
  logic        port_valid;
  logic        port_start;
  logic [63:0] port_data;

  always_ff @(posedge clk) begin
    port_valid <= sym_valid & run;
    port_start <= sym_start;
  end

  always_ff @(posedge clk)
    if (sym_valid)
      port_data <= sym_data;

  // FRAMING
  logic       in_block;                     // words 1 to 31 expected
  logic [4:0] word_count;                   // next expected word
  logic [1:0] next_bank;
  logic       start;
  logic       follow;
  logic       abort;
  logic       accept;
  logic [4:0] word;

  assign start = port_valid & port_start;
  assign follow = in_block & port_valid & ~port_start;
  assign abort = in_block & ~follow;
  assign accept = start | follow;
  assign word = start ? 5'd0 : word_count;

  always_ff @(posedge clk)
    if (!rst_n) begin
      in_block <= 1'b0;
      word_count <= 5'd0;
      next_bank <= 2'd0;
    end else if (start) begin
      in_block <= 1'b1;
      word_count <= 5'd1;
    end else if (follow) begin
      word_count <= word_count + 5'd1;
      if (word_count == 5'd31) begin
        in_block <= 1'b0;
        next_bank <= next_bank + 2'd1;
      end
    end else if (abort) begin
      in_block <= 1'b0;
    end

  assign word_valid = port_valid;
  assign block_start = start;
  assign block_abort = abort;
  assign block_written = follow & (word_count == 5'd31);
  assign block_bank = next_bank;

  // WRITE REQUEST
  assign write_request = accept;
  assign write_word = word;

  always_ff @(posedge clk)
    write_data <= port_data;

  // PILOT TAP
  assign pilot_valid = accept & (word[2:0] == 3'd0);
  assign pilot_index = word[4:3];
  assign pilot_data = port_data[15:0];

  // ABORT COUNT
  always_ff @(posedge clk)
    if (!rst_n)
      aborts <= 32'd0;
    else if (abort)
      aborts <= aborts + 32'd1;

  // STRAY FLAG
  // The clear request stays high for the whole write response, so it acts at the first core edge only. A stray
  // word in that cycle sets the flag again.
  logic stray_word;
  logic clear_taken;
  logic clear;

  assign stray_word = port_valid & ~port_start & ~in_block;
  assign clear = clear_request & ~clear_taken;

  always_ff @(posedge clk)
    clear_taken <= clear_request;

  always_ff @(posedge clk)
    if (!rst_n)
      stray <= 1'b0;
    else
      stray <= stray_word | (stray & ~clear);

endmodule
