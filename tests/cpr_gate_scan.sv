// Clock edges passed by every clock gating cell, checked against scan_en and the cell's enable in each cycle.
package cpr_gate_scan_pkg;

  int clock_rises [string];
  int gated_rises [string];

endpackage

// EDGE PROBE
// Bound into the gating cell beside cpr_gate_probe, whose published enable the check reads under the same cell path.
module cpr_gate_edge_probe (
  input logic clock,
  input logic gated_clock
);

  string gate;

  initial begin
    gate = cpr_gate_probe_pkg::plain_path($sformatf("%m"));
    gate = gate.substr(0, gate.len() - 12);      // less ".edge_probe"
    cpr_gate_scan_pkg::clock_rises[gate] = 0;
    cpr_gate_scan_pkg::gated_rises[gate] = 0;
  end

  always @(posedge clock) begin
    cpr_gate_scan_pkg::clock_rises[gate]++;
  end

  always @(posedge gated_clock) begin
    cpr_gate_scan_pkg::gated_rises[gate]++;
  end

endmodule

// SCAN CHECK
// The gating cell latches scan_en or its enable while its clock is low, so what the pins and the enable hold in the
// middle of a core cycle decides the next edge of the cell's clock. Edges before the enable is known are not judged.
`ifndef CPR_GATE_COUNT
`define CPR_GATE_COUNT 21
`endif

module cpr_gate_scan #(
  parameter int GATES = `CPR_GATE_COUNT
) (
  input logic core_clk,
  input logic scan_en
);

  localparam int REPORT_LIMIT = 40;

  int errors = 0;
  int judged = 0;
  int shift_cycles = 0;
  int cycle = -1;

  // STATE OF EACH CELL
  int   clock_before [string];
  int   gated_before [string];
  logic shift_due [string];                // scan_en before the gate's next clock edge
  logic enable_due [string];               // the gate's enable before that edge
  int   forced [string];                   // edges passed in shift with the enable low
  int   held_after [string];               // edges held back after a shift
  int   passed_after [string];             // edges passed after a shift with the enable high
  bit   shift_before = 1'b0;               // scan_en has been high in an earlier cycle

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic enable_of(input string gate);
    string key;
    key = {gate, ".probe"};
    if (!cpr_gate_probe_pkg::gate_open.exists(key)) return 1'bx;
    return cpr_gate_probe_pkg::gate_open[key];
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("MISMATCH gate_scan %s", message);
    end
  endfunction

  function automatic string state_name(input logic open);
    if (open) return "open";
    return "closed";
  endfunction

  function automatic void judge(input string gate);
    int   clock_edges;
    int   gated_edges;
    logic open;
    string when;

    clock_edges = cpr_gate_scan_pkg::clock_rises[gate] - clock_before[gate];
    gated_edges = cpr_gate_scan_pkg::gated_rises[gate] - gated_before[gate];
    open = shift_due[gate] | enable_due[gate];
    if (open !== 1'b0 && open !== 1'b1) return;

    when = $sformatf("%s: edge that ends core cycle %0d, scan_en %0b, enable %0b", gate, cycle - 1,
                     shift_due[gate], enable_due[gate]);
    if (clock_edges == 0) begin
      if (gated_edges != 0) fail({when, ", a gated edge without a clock edge"});
      return;
    end
    judged++;
    if (clock_edges != 1 || gated_edges != int'(open)) begin
      fail($sformatf("%s, expected %s, %0d clock edges and %0d gated edges seen", when, state_name(open),
                     clock_edges, gated_edges));
    end else if (shift_due[gate] && enable_due[gate] !== 1'b1) begin
      forced[gate]++;
    end else if (shift_before && !shift_due[gate]) begin
      if (open) passed_after[gate]++;
      else held_after[gate]++;
    end
  endfunction

  always @(negedge core_clk) begin
    foreach (cpr_gate_scan_pkg::clock_rises[gate]) begin
      if (!clock_before.exists(gate)) begin
        forced[gate] = 0;
        held_after[gate] = 0;
        passed_after[gate] = 0;
      end else begin
        judge(gate);
      end
      clock_before[gate] = cpr_gate_scan_pkg::clock_rises[gate];
      gated_before[gate] = cpr_gate_scan_pkg::gated_rises[gate];
      shift_due[gate] = scan_en;
      enable_due[gate] = enable_of(gate);
    end
    if (scan_en === 1'b1) begin
      shift_cycles++;
    end else if (shift_cycles > 0) begin
      shift_before = 1'b1;
    end
  end

  // SUMMARY
  // A run that shifts must see every gate opened by scan_en alone, then both held and opened by its enable.
  function automatic void report(input bit shift_run);
    $display("gate_scan: %0d gating cells, %0d edges judged, scan_en high in %0d core cycles",
             cpr_gate_scan_pkg::clock_rises.num(), judged, shift_cycles);
    if (cpr_gate_scan_pkg::clock_rises.num() != GATES) begin
      fail($sformatf("%0d gating cells probed, the engine has %0d", cpr_gate_scan_pkg::clock_rises.num(), GATES));
    end
    if (!shift_run) return;
    if (shift_cycles == 0) fail("scan_en never rose in the run");
    foreach (forced[gate]) begin
      $display("  %-58s forced %4d held %4d passed %4d", gate, forced[gate], held_after[gate], passed_after[gate]);
      if (forced[gate] == 0 || held_after[gate] == 0 || passed_after[gate] == 0) begin
        fail($sformatf("%s: the run must see it forced open in shift, then held and opened by its enable", gate));
      end
    end
  endfunction

endmodule
