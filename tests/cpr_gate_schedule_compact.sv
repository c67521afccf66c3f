// Open cycles of every clock gate of one compact engine, whose demappers keep one configuration gate a pass, in lane 0.
`timescale 1ns/1ps

// The scan check of the bench counts the gating cells it probes against this figure.
`define CPR_GATE_COUNT 15

module cpr_gate_schedule #(
  parameter string ENGINE = "dut"            // instance path of the engine
) (
  input logic core_clk,
  input logic axi_clk,
  input logic core_rst_n,
  input logic axi_rst_n,
  input logic sym_valid,
  input logic sym_start
);

  localparam int GATES = 15;
  localparam int CONFIG_GATE = 14;
  localparam int RING = 256;                 // longer than the last window of a block
  localparam int REPORT_LIMIT = 40;

  // UNITS
  localparam int PILOT = 0;
  localparam int PASS1 = 1;
  localparam int FIT = 2;
  localparam int PASS2 = 3;
  localparam int BANK = 4;                   // banks 0 to 3
  localparam int DEMAP1 = 8;
  localparam int DEMAP2 = 9;
  localparam int UNITS = 10;

  // GATES
  string gate_name [GATES];
  int    gate_unit [GATES];
  bit    gate_found [GATES];
  int    open_count [GATES];
  int    closed_count [GATES];
  int    errors = 0;

  initial begin
    gate_name[0] = "u_gate_pilot";
    gate_unit[0] = PILOT;
    gate_name[1] = "u_gate_pass1";
    gate_unit[1] = PASS1;
    gate_name[2] = "u_gate_fit";
    gate_unit[2] = FIT;
    gate_name[3] = "u_gate_pass2";
    gate_unit[3] = PASS2;
    for (int b = 0; b < 4; b++) begin
      gate_name[4 + 2*b] = $sformatf("g_bank[%0d].u_bank_a.u_gate", b);
      gate_unit[4 + 2*b] = BANK + b;
      gate_name[5 + 2*b] = $sformatf("g_bank[%0d].u_bank_b.u_gate", b);
      gate_unit[5 + 2*b] = BANK + b;
    end
    gate_name[12] = "g_pass1[0].u_pass1_demap.g_lead.u_gate_config";
    gate_unit[12] = DEMAP1;
    gate_name[13] = "g_pass2[0].u_pass2_demap.g_lead.u_gate_config";
    gate_unit[13] = DEMAP2;
    gate_name[CONFIG_GATE] = "u_gate_config";
    gate_unit[CONFIG_GATE] = -1;
    for (int gate = 0; gate < GATES; gate++) begin
      gate_found[gate] = 1'b0;
      open_count[gate] = 0;
      closed_count[gate] = 0;
    end
  end

  function automatic string gate_path(input int gate);
    return {ENGINE, ".", gate_name[gate]};
  endfunction

  function automatic string probe_key(input int gate);
    return {gate_path(gate), ".u_icg.probe"};
  endfunction

  function automatic logic seen(input int gate);
    return cpr_gate_probe_pkg::gate_open[probe_key(gate)];
  endfunction

  // Every gate must have its probe before the first check, or the bench would pass on a gate it cannot see.
  task automatic find_gates();
    for (int gate = 0; gate < GATES; gate++) begin
      gate_found[gate] = cpr_gate_probe_pkg::gate_open.exists(probe_key(gate));
      if (!gate_found[gate]) begin
        errors++;
        $display("MISMATCH %s: no clock gating cell under this name", gate_path(gate));
      end
    end
  endtask

  // EXPECTED WINDOWS
  // Counts of open windows for each unit and core cycle, in a ring that the model fills ahead.
  int window [UNITS][RING];
  int recent_start [4];                      // cycle 0 of the latest blocks, newest first

  initial begin
    for (int unit = 0; unit < UNITS; unit++) begin
      for (int slot = 0; slot < RING; slot++) begin
        window[unit][slot] = 0;
      end
    end
    for (int index = 0; index < 4; index++) begin
      recent_start[index] = -1;
    end
  end

  function automatic void open_window(input int unit, input int first, input int last);
    for (int t = first; t <= last; t++) begin
      window[unit][t % RING]++;
    end
  endfunction

  function automatic void forget_all();
    for (int unit = 0; unit < UNITS; unit++) begin
      for (int slot = 0; slot < RING; slot++) begin
        window[unit][slot] = 0;
      end
    end
  endfunction

  // Windows of a block that was written whole, from the specification's gate table
  function automatic void open_block(input int start, input int bank);
    open_window(PILOT, start + 32, start + 32);
    open_window(BANK + bank, start + 32, start + 64);
    open_window(BANK + bank, start + 97, start + 128);
    open_window(PASS1, start + 32, start + 78);
    open_window(FIT, start + 45, start + 96);
    open_window(PASS2, start + 96, start + 139);
    open_window(DEMAP1, start + 40, start + 42);
    open_window(DEMAP2, start + 104, start + 106);
  endfunction

  // CORE MODEL
  int   cycle = -1;
  logic core_pin_before = 1'b0;              // the pin is low from time zero
  logic core_stage1 = 1'b0;
  logic core_stage2 = 1'b0;
  logic core_run_before = 1'b0;
  logic valid_before = 1'b0;
  logic start_before = 1'b0;
  logic in_block = 1'b0;
  int   block_start = 0;
  int   bank = 0;
  int   blocks_written = 0;
  int   blocks_aborted = 0;
  int   core_resets = 0;
  logic core_s2_previous = 1'b1;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  function automatic void note_start(input int start);
    for (int index = 3; index > 0; index--) begin
      recent_start[index] = recent_start[index - 1];
    end
    recent_start[0] = start;
  endfunction

  function automatic string block_context(input int k);
    string text;
    text = "";
    for (int index = 0; index < 4; index++) begin
      if (recent_start[index] >= 0 && recent_start[index] <= k) begin
        text = {text, $sformatf(" %0d", k - recent_start[index])};
      end
    end
    if (text == "") return "no block since reset";
    return {"cycle", text, " of the latest blocks"};
  endfunction

  // Word in the input port register in core cycle k, one cycle after the pins
  task automatic frame(input int k, input logic word_valid, input logic word_start);
    int word;
    if (in_block) begin
      word = k - block_start;
      open_window(PILOT, k, k);
      open_window(BANK + bank, k, k);
      if (word_valid && !word_start) begin
        if (word == 31) begin
          open_block(block_start, bank);
          blocks_written++;
          bank = (bank + 1) % 4;
          in_block = 1'b0;
        end
      end else begin
        // An aborted block leaves its bank to the next one.
        blocks_aborted++;
        in_block = 1'b0;
      end
    end
    if (word_valid) begin
      open_window(PILOT, k, k);
    end
    if (word_start) begin
      in_block = 1'b1;
      block_start = k;
      note_start(k);
    end
  endtask

  function automatic string state_name(input logic open);
    if (open) return "open";
    return "closed";
  endfunction

  task automatic check(input int gate, input logic expected, input string when);
    logic value;
    if (!gate_found[gate]) return;
    value = seen(gate);
    if (expected) open_count[gate]++;
    else closed_count[gate]++;
    if (value !== expected) begin
      errors++;
      if (errors <= REPORT_LIMIT) begin
        $display("MISMATCH %s: %s, expected %s, seen %s", gate_path(gate), when,
                 state_name(expected), state_name(value));
      end
    end
  endtask

  task automatic core_step(input int k);
    logic word_valid;
    logic word_start;
    logic run_now;
    string when;

    core_stage2 = core_stage1;
    core_stage1 = core_pin_before;
    run_now = core_stage1 && core_stage2;
    word_valid = valid_before && core_run_before;
    word_start = word_valid && start_before;

    if (k >= 1 && !core_stage2) begin
      if (core_s2_previous) core_resets++;
      forget_all();
      in_block = 1'b0;
      bank = 0;
      for (int index = 0; index < 4; index++) begin
        recent_start[index] = -1;
      end
    end else if (k >= 1) begin
      frame(k, word_valid, word_start);
    end

    if (k == 1) find_gates();
    if (k >= 1) begin
      if (!core_stage2) when = $sformatf("core cycle %0d, core reset stage 2 low", k);
      else when = $sformatf("core cycle %0d, %s", k, block_context(k));
      for (int gate = 0; gate < CONFIG_GATE; gate++) begin
        check(gate, !core_stage2 || window[gate_unit[gate]][k % RING] > 0, when);
      end
    end

    for (int unit = 0; unit < UNITS; unit++) begin
      window[unit][k % RING] = 0;
    end
    core_s2_previous = core_stage2 || k < 1;
    core_pin_before = core_rst_n;
    core_run_before = run_now;
    valid_before = sym_valid;
    start_before = sym_start;
  endtask

  // AXI MODEL
  // Axi cycle a covers core cycles 2a and 2a+1, and its gate latches during the second.
  logic axi_pin_before = 1'b0;
  logic axi_stage1 = 1'b0;
  logic axi_stage2 = 1'b0;
  bit   config_grant [int];
  int   config_grants = 0;
  int   axi_resets = 0;
  logic axi_s2_previous = 1'b1;

  // A write with hop count 0 for this engine whose ready the interface puts in axi cycle a
  function automatic void expect_config(input int a);
    config_grant[a] = 1'b1;
    config_grants++;
  endfunction

  task automatic axi_step(input int a);
    axi_stage2 = axi_stage1;
    axi_stage1 = axi_pin_before;
    if (a >= 1) begin
      if (!axi_stage2 && axi_s2_previous) axi_resets++;
      if (!axi_stage2) begin
        check(CONFIG_GATE, 1'b1, $sformatf("axi cycle %0d, AXI reset stage 2 low", a));
      end else begin
        check(CONFIG_GATE, config_grant.exists(a), $sformatf("axi cycle %0d", a));
      end
    end
    axi_s2_previous = axi_stage2 || a < 1;
    axi_pin_before = axi_rst_n;
  endtask

  always @(negedge core_clk) begin
    if (cycle >= 0) begin
      core_step(cycle);
      if (cycle[0]) axi_step(cycle >> 1);
    end
  end

  // SUMMARY
  task automatic report();
    $display("%s: %0d blocks written, %0d aborted, %0d core resets, %0d AXI resets, %0d configuration writes",
             ENGINE, blocks_written, blocks_aborted, core_resets, axi_resets, config_grants);
    for (int gate = 0; gate < GATES; gate++) begin
      $display("  %-40s open %5d closed %5d", gate_name[gate], open_count[gate], closed_count[gate]);
      if (gate_found[gate] && (open_count[gate] == 0 || closed_count[gate] == 0)) begin
        errors++;
        $display("MISMATCH %s: the run never expected it both open and closed", gate_path(gate));
      end
    end
  endtask

endmodule
