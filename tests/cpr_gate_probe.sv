// Enable of every clock gating cell, published under the cell's instance path.
`timescale 1ns/1ps

package cpr_gate_probe_pkg;

  logic gate_open [string];

  // A flattened netlist names the cell with an escaped identifier, so the path is kept without escapes or spaces.
  function automatic string plain_path(input string path);
    string plain;
    plain = "";
    for (int index = 0; index < path.len(); index++) begin
      if (path[index] != "\\" && path[index] != " ") begin
        plain = {plain, path.substr(index, index)};
      end
    end
    return plain;
  endfunction

endpackage

module cpr_gate_probe (
  input logic enable
);

  always_comb cpr_gate_probe_pkg::gate_open[cpr_gate_probe_pkg::plain_path($sformatf("%m"))] = enable;

endmodule
