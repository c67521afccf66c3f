// Timestamp pass-through and snapshot of the status counters.
module cpr_ts (
  input  logic        core_clk,
  input  logic        core_rst_n,        // reset stage 2
  input  logic        core_run,
  input  logic [31:0] ts_in_time,
  input  logic        ts_in_sync,
  output logic [31:0] ts_out_time,
  output logic        ts_out_sync,
  input  logic [31:0] blocks,
  output logic [31:0] snap_time,
  output logic [31:0] snap_blocks
);

  // PASS-THROUGH
  // No reset here, so the column keeps its timestamp while this core is held in reset.
  always_ff @(posedge core_clk) begin
    ts_out_time <= ts_in_time;
    ts_out_sync <= ts_in_sync;
  end

  // SNAPSHOT
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      snap_time <= 32'd0;
      snap_blocks <= 32'd0;
    end
    else if (ts_out_sync & core_run) begin
      snap_time <= ts_out_time;
      snap_blocks <= blocks;
    end
  end

endmodule
