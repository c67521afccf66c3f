// Schedule against its mutant, with each bank address compared only in the cycles where its bank is accessed.
module proof_sched (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        block_start,
  input  logic        block_written,
  input  logic [1:0]  block_bank,
  input  logic        write_request,
  input  logic [4:0]  write_word,
  input  logic [64:0] active_config,
  input  logic        pilot_line_valid,
  input  logic [71:0] pilot_line,
  input  logic        refined_line_valid,
  input  logic [71:0] refined_line,
  input  logic        block_done,
  output logic        differ
);

  typedef struct packed {
    logic [64:0] block_config;
    logic [64:0] pass1_config;
    logic [64:0] fit_config;
    logic [64:0] pass2_config;
    logic [71:0] pass1_line;
    logic [71:0] fit_line;
    logic [71:0] pass2_line;
    logic [3:0]  bank_access;
    logic [3:0]  bank_write;
    logic [19:0] bank_address;
    logic        pass1_read_valid;
    logic [4:0]  pass1_read_word;
    logic [1:0]  pass1_read_bank;
    logic        pass2_read_valid;
    logic [4:0]  pass2_read_word;
    logic [1:0]  pass2_read_bank;
    logic        pass1_window;
    logic        pass2_window;
    logic [31:0] blocks;
  } outputs_t;

  outputs_t gold;
  outputs_t mutant;

  cpr_sched u_gold (
    .clk, .rst_n, .block_start, .block_written, .block_bank, .write_request, .write_word, .active_config,
    .pilot_line_valid, .pilot_line, .refined_line_valid, .refined_line, .block_done,
    .block_config     (gold.block_config),
    .pass1_config     (gold.pass1_config),
    .fit_config       (gold.fit_config),
    .pass2_config     (gold.pass2_config),
    .pass1_line       (gold.pass1_line),
    .fit_line         (gold.fit_line),
    .pass2_line       (gold.pass2_line),
    .bank_access      (gold.bank_access),
    .bank_write       (gold.bank_write),
    .bank_address     (gold.bank_address),
    .pass1_read_valid (gold.pass1_read_valid),
    .pass1_read_word  (gold.pass1_read_word),
    .pass1_read_bank  (gold.pass1_read_bank),
    .pass2_read_valid (gold.pass2_read_valid),
    .pass2_read_word  (gold.pass2_read_word),
    .pass2_read_bank  (gold.pass2_read_bank),
    .pass1_window     (gold.pass1_window),
    .pass2_window     (gold.pass2_window),
    .blocks           (gold.blocks)
  );

  cpr_sched_mutant u_mutant (
    .clk, .rst_n, .block_start, .block_written, .block_bank, .write_request, .write_word, .active_config,
    .pilot_line_valid, .pilot_line, .refined_line_valid, .refined_line, .block_done,
    .block_config     (mutant.block_config),
    .pass1_config     (mutant.pass1_config),
    .fit_config       (mutant.fit_config),
    .pass2_config     (mutant.pass2_config),
    .pass1_line       (mutant.pass1_line),
    .fit_line         (mutant.fit_line),
    .pass2_line       (mutant.pass2_line),
    .bank_access      (mutant.bank_access),
    .bank_write       (mutant.bank_write),
    .bank_address     (mutant.bank_address),
    .pass1_read_valid (mutant.pass1_read_valid),
    .pass1_read_word  (mutant.pass1_read_word),
    .pass1_read_bank  (mutant.pass1_read_bank),
    .pass2_read_valid (mutant.pass2_read_valid),
    .pass2_read_word  (mutant.pass2_read_word),
    .pass2_read_bank  (mutant.pass2_read_bank),
    .pass1_window     (mutant.pass1_window),
    .pass2_window     (mutant.pass2_window),
    .blocks           (mutant.blocks)
  );

  // ADDRESSES AS THE BANKS USE THEM
  outputs_t gold_used;
  outputs_t mutant_used;

  always_comb begin
    gold_used = gold;
    mutant_used = mutant;
    for (int b = 0; b < 4; b++) begin
      if (!gold.bank_access[b])
        gold_used.bank_address[5*b +: 5] = '0;
      if (!mutant.bank_access[b])
        mutant_used.bank_address[5*b +: 5] = '0;
    end
  end

  assign differ = gold_used != mutant_used;

endmodule
