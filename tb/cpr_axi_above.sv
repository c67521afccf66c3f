// Register file that stands in for the engine above on the forwarding port.
`timescale 1ns/1ps

module cpr_axi_above (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  ready_delay,     // cycles a request waits for its ready
  input  logic [3:0]  response_delay,  // cycles from accept to response valid
  input  logic        awvalid,
  input  logic [17:0] awaddr,
  output logic        awready,
  input  logic        wvalid,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  output logic        wready,
  output logic        bvalid,
  output logic [1:0]  bresp,
  input  logic        bready,
  input  logic        arvalid,
  input  logic [17:0] araddr,
  output logic        arready,
  output logic        rvalid,
  output logic [1:0]  rresp,
  output logic [31:0] rdata,
  input  logic        rready
);

  // RESET PIPELINE
  logic stage1;
  logic stage2;
  logic run;

  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  assign run = stage1 & stage2;

  // STATE
  logic [31:0] words [0:1023];
  logic        busy;
  logic        answer_read;
  logic        answer_valid;
  logic [1:0]  answer_resp;
  logic [31:0] answer_data;
  logic [3:0]  answer_count;
  logic [3:0]  wait_count;
  logic        write_request;
  logic        read_request;
  logic        ready_open;

  assign write_request = awvalid & wvalid;
  assign read_request = arvalid & !write_request;
  assign ready_open = run & !busy & (wait_count >= ready_delay);

  // HANDSHAKES
  // With ready_delay 0 a ready follows its valid in the same cycle, as the
  // top-of-column tie-off does, so the engine must not derive valid from ready.
  assign awready = ready_open & write_request;
  assign wready = ready_open & write_request;
  assign arready = ready_open & read_request;
  assign bvalid = run & answer_valid & !answer_read;
  assign rvalid = run & answer_valid & answer_read;
  assign bresp = bvalid ? answer_resp : 2'b00;
  assign rresp = rvalid ? answer_resp : 2'b00;
  assign rdata = rvalid ? answer_data : 32'h0;

  // TRANSACTIONS
  always_ff @(posedge clk) begin
    if (!stage2) begin
      busy <= 1'b0;
      answer_valid <= 1'b0;
      answer_read <= 1'b0;
      answer_resp <= 2'b00;
      answer_data <= 32'h0;
      answer_count <= 4'd0;
      wait_count <= 4'd0;
      for (int index = 0; index < 1024; index++) begin
        words[index] <= 32'h0;
      end
    end else if (!busy) begin
      if ((write_request || arvalid) && !ready_open) begin
        wait_count <= wait_count + 4'd1;
      end
      if (awready) begin
        busy <= 1'b1;
        answer_read <= 1'b0;
        answer_valid <= (response_delay <= 4'd1);
        answer_count <= (response_delay == 4'd0) ? 4'd0 : response_delay - 4'd1;
        wait_count <= 4'd0;
        answer_data <= 32'h0;
        if (awaddr[17:12] != 6'd0) begin
          answer_resp <= 2'b11;
        end else begin
          answer_resp <= 2'b00;
          for (int lane = 0; lane < 4; lane++) begin
            if (wstrb[lane]) begin
              words[awaddr[11:2]][8*lane +: 8] <= wdata[8*lane +: 8];
            end
          end
        end
      end else if (arready) begin
        busy <= 1'b1;
        answer_read <= 1'b1;
        answer_valid <= (response_delay <= 4'd1);
        answer_count <= (response_delay == 4'd0) ? 4'd0 : response_delay - 4'd1;
        wait_count <= 4'd0;
        if (araddr[17:12] != 6'd0) begin
          answer_resp <= 2'b11;
          answer_data <= 32'h0;
        end else begin
          answer_resp <= 2'b00;
          answer_data <= words[araddr[11:2]];
        end
      end
    end else if (!answer_valid) begin
      if (answer_count == 4'd1) begin
        answer_valid <= 1'b1;
      end
      answer_count <= answer_count - 4'd1;
    end else if ((bvalid && bready) || (rvalid && rready)) begin
      answer_valid <= 1'b0;
      busy <= 1'b0;
    end
  end

endmodule
