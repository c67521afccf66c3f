// Bank rotation, slot timers, bank addresses, and the lines and configuration of each slot.
module cpr_sched #(
  parameter int CONFIG_WIDTH = 65
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // FROM FRAMING
  input  logic                    block_start,
  input  logic                    block_written,
  input  logic [1:0]              block_bank,
  input  logic                    write_request,
  input  logic [4:0]              write_word,

  // CONFIGURATION
  input  logic [CONFIG_WIDTH-1:0] active_config,
  output logic [CONFIG_WIDTH-1:0] block_config,     // configuration of the block in its write slot
  output logic [CONFIG_WIDTH-1:0] pass1_config,
  output logic [CONFIG_WIDTH-1:0] fit_config,
  output logic [CONFIG_WIDTH-1:0] pass2_config,

  // LINES
  input  logic                    pilot_line_valid,
  input  logic [71:0]             pilot_line,
  input  logic                    refined_line_valid,
  input  logic [71:0]             refined_line,
  output logic [71:0]             pass1_line,
  output logic [71:0]             fit_line,
  output logic [71:0]             pass2_line,

  // MACRO CONTROLS
  output logic [3:0]              bank_access,
  output logic [3:0]              bank_write,
  output logic [19:0]             bank_address,

  // READ TAGS, ALIGNED WITH THE MACRO INPUTS
  output logic                    pass1_read_valid,
  output logic [4:0]              pass1_read_word,
  output logic [1:0]              pass1_read_bank,
  output logic                    pass2_read_valid,
  output logic [4:0]              pass2_read_word,
  output logic [1:0]              pass2_read_bank,

  // GATE ENABLES
  output logic                    pass1_window,
  output logic                    pass2_window,

  // STATUS
  input  logic                    block_done,
  output logic [31:0]             blocks
);

  // SLOT TIMERS
  logic [3:0] slot_busy;
  logic [7:0] slot_cycle [4];               // cycle of the bank's block, 32 to 128

  for (genvar b = 0; b < 4; b++) begin : g_slot
    always_ff @(posedge clk)
      if (!rst_n) begin
        slot_busy[b] <= 1'b0;
        slot_cycle[b] <= 8'd0;
      end else if (block_written && block_bank == 2'(b)) begin
        slot_busy[b] <= 1'b1;
        slot_cycle[b] <= 8'd32;
      end else if (slot_busy[b]) begin
        slot_cycle[b] <= slot_cycle[b] + 8'd1;
        if (slot_cycle[b] == 8'd128)
          slot_busy[b] <= 1'b0;
      end
  end

  // SLOT DECODE
  logic [3:0] slot_start;                   // cycle 32
  logic [3:0] slot_fit;                     // cycle 64
  logic [3:0] slot_pass2;                   // cycle 96
  logic [3:0] read1_next;                   // cycles 32 to 63
  logic [3:0] read2_next;                   // cycles 96 to 127
  logic [3:0] window1;                      // cycles 32 to 64
  logic [3:0] window2;                      // cycles 96 to 128

  for (genvar b = 0; b < 4; b++) begin : g_decode
    assign slot_start[b] = slot_busy[b] & (slot_cycle[b] == 8'd32);
    assign slot_fit[b] = slot_busy[b] & (slot_cycle[b] == 8'd64);
    assign slot_pass2[b] = slot_busy[b] & (slot_cycle[b] == 8'd96);
    assign read1_next[b] = slot_busy[b] & (slot_cycle[b][7:5] == 3'd1);
    assign read2_next[b] = slot_busy[b] & (slot_cycle[b][7:5] == 3'd3);
    assign window1[b] = slot_busy[b] & (slot_cycle[b] <= 8'd64);
    assign window2[b] = slot_busy[b] & (slot_cycle[b] >= 8'd96);
  end

  assign pass1_window = |window1;
  assign pass2_window = |window2;

  // MACRO CONTROLS
  logic [3:0] write_hit;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign write_hit[b] = write_request & (block_bank == 2'(b));

    always_ff @(posedge clk)
      if (!rst_n) begin
        bank_access[b] <= 1'b0;
        bank_write[b] <= 1'b0;
      end else begin
        bank_access[b] <= write_hit[b] | read1_next[b] | read2_next[b];
        bank_write[b] <= write_hit[b];
      end

    always_ff @(posedge clk)
      if (write_hit[b])
        bank_address[5*b +: 5] <= write_word;
      else
        bank_address[5*b +: 5] <= slot_cycle[b][4:0];
  end

  // READ TAGS
  logic [1:0] read1_bank;
  logic [1:0] read2_bank;

  always_comb begin
    read1_bank = 2'd0;
    read2_bank = 2'd0;
    for (int b = 0; b < 4; b++) begin
      if (read1_next[b])
        read1_bank = 2'(b);
      if (read2_next[b])
        read2_bank = 2'(b);
    end
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      pass1_read_valid <= 1'b0;
      pass2_read_valid <= 1'b0;
    end else begin
      pass1_read_valid <= |read1_next;
      pass2_read_valid <= |read2_next;
    end

  always_ff @(posedge clk) begin
    pass1_read_word <= slot_cycle[read1_bank][4:0];
    pass1_read_bank <= read1_bank;
    pass2_read_word <= slot_cycle[read2_bank][4:0];
    pass2_read_bank <= read2_bank;
  end

  // CONFIGURATION CAPTURE
  // The pilot unit takes pilot 0 in cycle 0, before the capture is loaded, so that cycle sees the active set.
  logic [CONFIG_WIDTH-1:0] captured_config;

  always_ff @(posedge clk)
    if (block_start)
      captured_config <= active_config;

  assign block_config = block_start ? active_config : captured_config;

  // SLOT REGISTERS
  // Blocks start at least 32 cycles apart, so each slot register belongs to one block from the cycle it is loaded until
  // the next block loads it 32 or more cycles later, after every use of the old copy.
  always_ff @(posedge clk)
    if (|slot_start)
      pass1_config <= captured_config;

  always_ff @(posedge clk)
    if (pilot_line_valid)
      pass1_line <= pilot_line;

  always_ff @(posedge clk)
    if (|slot_fit) begin
      fit_config <= pass1_config;
      fit_line <= pass1_line;
    end

  always_ff @(posedge clk)
    if (|slot_pass2)
      pass2_config <= fit_config;

  always_ff @(posedge clk)
    if (refined_line_valid)
      pass2_line <= refined_line;

  // COMPLETED BLOCKS
  always_ff @(posedge clk)
    if (!rst_n)
      blocks <= 32'd0;
    else if (block_done)
      blocks <= blocks + 32'd1;

endmodule
