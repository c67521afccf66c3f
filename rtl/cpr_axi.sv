// AXI4-Lite register file of one engine, with forwarding to the engine above.
module cpr_axi (
  input  logic        axi_clk,
  input  logic        config_clk,        // gated axi_clk for the configuration sets
  output logic        config_enable,
  input  logic        axi_rst_n,         // reset stage 2
  input  logic        axi_run,
  input  logic        core_run,
  input  logic        core_running,      // core reset stage 2

  // SLAVE PORT
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [17:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [17:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // MASTER PORT
  output logic        m_axi_awvalid,
  input  logic        m_axi_awready,
  output logic [17:0] m_axi_awaddr,
  output logic        m_axi_wvalid,
  input  logic        m_axi_wready,
  output logic [31:0] m_axi_wdata,
  output logic [3:0]  m_axi_wstrb,
  input  logic        m_axi_bvalid,
  output logic        m_axi_bready,
  input  logic [1:0]  m_axi_bresp,
  output logic        m_axi_arvalid,
  input  logic        m_axi_arready,
  output logic [17:0] m_axi_araddr,
  input  logic        m_axi_rvalid,
  output logic        m_axi_rready,
  input  logic [31:0] m_axi_rdata,
  input  logic [1:0]  m_axi_rresp,

  // CORE STATUS
  input  logic [31:0] blocks,
  input  logic [31:0] aborts,
  input  logic [31:0] snap_time,
  input  logic [31:0] snap_blocks,
  input  logic [9:0]  line_theta0,       // refined line, top bits
  input  logic [17:0] line_slope,
  input  logic        line_loaded,

  // ACTIVE CONFIGURATION
  output logic [7:0]  scale,
  output logic [3:0]  llr_shift,
  output logic [4:0]  rel_shift,
  output logic [7:0]  prior1,
  output logic [7:0]  prior3,
  output logic [7:0]  prior5,
  output logic [7:0]  prior7,
  output logic [5:0]  pilot_weight,
  output logic [7:0]  pilot_pattern,
  output logic        fit_phase_en,
  output logic        fit_gain_en
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [31:0] ID_VALUE = 32'h4350_5201;

  // Word offsets (byte offset >> 2)
  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_CTRL = 10'h001;
  localparam logic [9:0] REG_STATUS = 10'h002;
  localparam logic [9:0] REG_DEMAP = 10'h004;
  localparam logic [9:0] REG_PRIOR = 10'h005;
  localparam logic [9:0] REG_PILOT = 10'h006;
  localparam logic [9:0] REG_DEMAP_ACT = 10'h008;
  localparam logic [9:0] REG_PRIOR_ACT = 10'h009;
  localparam logic [9:0] REG_PILOT_ACT = 10'h00a;
  localparam logic [9:0] REG_BLOCKS = 10'h010;
  localparam logic [9:0] REG_ABORTS = 10'h011;
  localparam logic [9:0] REG_SNAP_TIME = 10'h012;
  localparam logic [9:0] REG_SNAP_BLOCKS = 10'h013;
  localparam logic [9:0] REG_LINE = 10'h014;

  typedef enum logic [3:0] {
    IDLE,
    GRANT_WRITE,
    GRANT_READ,
    FORWARD_WRITE,
    FORWARD_B,
    FORWARD_READ,
    FORWARD_R,
    RESPOND_B,
    RESPOND_R
  } state_t;

  state_t state;

  logic        write_offer;
  logic        read_offer;
  logic        write_seen;
  logic        read_seen;
  logic        read_older;
  logic        read_first;
  logic        choose_read;
  logic        choose_write;

  logic [17:0] request_addr;
  logic [31:0] request_wdata;
  logic [3:0]  request_wstrb;
  logic [5:0]  request_hop;
  logic [9:0]  request_word;
  logic        request_local;

  logic        write_accept;
  logic        read_accept;
  logic        local_write;
  logic        commit;
  logic        write_demap;
  logic        write_prior;
  logic        write_pilot;
  logic [1:0]  local_bresp;
  logic [1:0]  local_rresp;
  logic [31:0] local_rdata;

  logic        forward_aw_pending;
  logic        forward_w_pending;
  logic        aw_done;
  logic        w_done;

  logic        bvalid_hold;               // copy of state RESPOND_B
  logic        rvalid_hold;               // copy of state RESPOND_R
  logic [1:0]  bresp_hold;
  logic [1:0]  rresp_hold;
  logic [31:0] rdata_hold;

  logic [7:0]  stage_scale;
  logic [3:0]  stage_llr_shift;
  logic [4:0]  stage_rel_shift;
  logic [7:0]  stage_prior1;
  logic [7:0]  stage_prior3;
  logic [7:0]  stage_prior5;
  logic [7:0]  stage_prior7;
  logic [5:0]  stage_pilot_weight;
  logic [7:0]  stage_pilot_pattern;
  logic        stage_fit_phase_en;
  logic        stage_fit_gain_en;

  logic [31:0] demap_stage;
  logic [31:0] prior_stage;
  logic [31:0] pilot_stage;
  logic [31:0] demap_active;
  logic [31:0] prior_active;
  logic [31:0] pilot_active;
  logic [31:0] line_view;

  // HANDSHAKE OUTPUTS
  // Every ready and valid is a flop qualified by run only, because the AXI budgets leave no time for a
  // path from a valid input to a ready output.
  assign s_axi_awready = (state == GRANT_WRITE) & axi_run;
  assign s_axi_wready = (state == GRANT_WRITE) & axi_run;
  assign s_axi_arready = (state == GRANT_READ) & axi_run;
  assign s_axi_bvalid = bvalid_hold & axi_run;
  assign s_axi_rvalid = rvalid_hold & axi_run;
  assign s_axi_bresp = s_axi_bvalid ? bresp_hold : 2'b00;
  assign s_axi_rresp = s_axi_rvalid ? rresp_hold : 2'b00;
  assign s_axi_rdata = s_axi_rvalid ? rdata_hold : 32'd0;

  assign m_axi_awvalid = forward_aw_pending & axi_run;
  assign m_axi_wvalid = forward_w_pending & axi_run;
  assign m_axi_bready = (state == FORWARD_B) & axi_run;
  assign m_axi_arvalid = (state == FORWARD_READ) & axi_run;
  assign m_axi_rready = (state == FORWARD_R) & axi_run;

  assign config_enable = (state == GRANT_WRITE) & request_local;

  // ARBITRATION
  // The request that first became valid earlier goes first, and the write when both did in the same
  // cycle. A write becomes valid when its address and data are both offered.
  assign write_offer = s_axi_awvalid & s_axi_wvalid;
  assign read_offer = s_axi_arvalid;
  assign read_first = read_seen & (!write_seen | read_older);
  assign choose_read = read_offer & (!write_offer | read_first);
  assign choose_write = write_offer & !choose_read;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      write_seen <= 1'b0;
      read_seen <= 1'b0;
      read_older <= 1'b0;
    end
    else begin
      write_seen <= write_offer & !write_accept;
      read_seen <= read_offer & !read_accept;
      read_older <= read_offer & write_offer & !read_accept & !write_accept & read_first;
    end
  end

  // REQUEST CAPTURE
  // The request is taken while the grant is decided and used at the handshake, which is safe
  // because the master holds address and data until then.
  always_ff @(posedge axi_clk) begin
    if (state == IDLE) begin
      request_addr <= choose_read ? s_axi_araddr : s_axi_awaddr;
      request_wdata <= s_axi_wdata;
      request_wstrb <= s_axi_wstrb;
    end
  end

  assign request_hop = request_addr[17:12];
  assign request_word = request_addr[11:2];
  assign request_local = (request_hop == 6'd0);

  assign write_accept = s_axi_awready & s_axi_awvalid & s_axi_wvalid;
  assign read_accept = s_axi_arready & s_axi_arvalid;
  assign local_write = write_accept & request_local;

  // LOCAL WRITE DECODE
  always_comb begin
    commit = 1'b0;
    write_demap = 1'b0;
    write_prior = 1'b0;
    write_pilot = 1'b0;
    local_bresp = RESP_OKAY;
    case (request_word)
      REG_CTRL: commit = local_write & request_wdata[0] & request_wstrb[0];
      REG_DEMAP: write_demap = local_write;
      REG_PRIOR: write_prior = local_write;
      REG_PILOT: write_pilot = local_write;
      default: local_bresp = RESP_SLVERR;
    endcase
  end

  // LOCAL READ DECODE
  always_comb begin
    local_rdata = 32'd0;
    local_rresp = RESP_OKAY;
    case (request_word)
      REG_ID: local_rdata = ID_VALUE;
      REG_CTRL: local_rdata = 32'd0;
      REG_STATUS: local_rdata = {30'd0, 1'b1, core_running};
      REG_DEMAP: local_rdata = demap_stage;
      REG_PRIOR: local_rdata = prior_stage;
      REG_PILOT: local_rdata = pilot_stage;
      REG_DEMAP_ACT: local_rdata = demap_active;
      REG_PRIOR_ACT: local_rdata = prior_active;
      REG_PILOT_ACT: local_rdata = pilot_active;
      REG_BLOCKS: local_rdata = blocks;
      REG_ABORTS: local_rdata = aborts;
      REG_SNAP_TIME: local_rdata = snap_time;
      REG_SNAP_BLOCKS: local_rdata = snap_blocks;
      REG_LINE: local_rdata = line_view;
      default: local_rresp = RESP_SLVERR;
    endcase
    if (((request_word[9:2] == 8'h04) | (request_word == REG_LINE)) & !core_run) begin
      local_rdata = 32'd0;
      local_rresp = RESP_SLVERR;
    end
  end

  // TRANSACTION STATE
  assign aw_done = !forward_aw_pending | m_axi_awready;
  assign w_done = !forward_w_pending | m_axi_wready;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      state <= IDLE;
      bvalid_hold <= 1'b0;
      rvalid_hold <= 1'b0;
      forward_aw_pending <= 1'b0;
      forward_w_pending <= 1'b0;
      m_axi_awaddr <= 18'd0;
      m_axi_wdata <= 32'd0;
      m_axi_wstrb <= 4'd0;
      m_axi_araddr <= 18'd0;
    end
    else begin
      case (state)
        IDLE: begin
          if (axi_run & choose_write) begin
            state <= GRANT_WRITE;
          end
          else if (axi_run & choose_read) begin
            state <= GRANT_READ;
          end
        end

        GRANT_WRITE: begin
          if (!write_accept) begin
            state <= IDLE;
          end
          else if (request_local) begin
            bvalid_hold <= 1'b1;
            state <= RESPOND_B;
          end
          else begin
            m_axi_awaddr <= {request_hop - 6'd1, request_addr[11:0]};
            m_axi_wdata <= request_wdata;
            m_axi_wstrb <= request_wstrb;
            forward_aw_pending <= 1'b1;
            forward_w_pending <= 1'b1;
            state <= FORWARD_WRITE;
          end
        end

        GRANT_READ: begin
          if (!read_accept) begin
            state <= IDLE;
          end
          else if (request_local) begin
            rvalid_hold <= 1'b1;
            state <= RESPOND_R;
          end
          else begin
            m_axi_araddr <= {request_hop - 6'd1, request_addr[11:0]};
            state <= FORWARD_READ;
          end
        end

        FORWARD_WRITE: begin
          if (m_axi_awready & axi_run) begin
            forward_aw_pending <= 1'b0;
          end
          if (m_axi_wready & axi_run) begin
            forward_w_pending <= 1'b0;
          end
          if (aw_done & w_done & axi_run) begin
            state <= FORWARD_B;
          end
        end

        FORWARD_B: begin
          if (m_axi_bvalid & axi_run) begin
            bvalid_hold <= 1'b1;
            state <= RESPOND_B;
          end
        end

        FORWARD_READ: begin
          if (m_axi_arready & axi_run) begin
            state <= FORWARD_R;
          end
        end

        FORWARD_R: begin
          if (m_axi_rvalid & axi_run) begin
            rvalid_hold <= 1'b1;
            state <= RESPOND_R;
          end
        end

        RESPOND_B: begin
          if (s_axi_bready & axi_run) begin
            bvalid_hold <= 1'b0;
            state <= IDLE;
          end
        end

        RESPOND_R: begin
          if (s_axi_rready & axi_run) begin
            rvalid_hold <= 1'b0;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // RESPONSE REGISTERS
  // Loaded in every cycle of the state that may end with the response, so no late input reaches an enable.
  // The last load is the one at the handshake.
  always_ff @(posedge axi_clk) begin
    case (state)
      GRANT_WRITE: bresp_hold <= local_bresp;
      FORWARD_B: bresp_hold <= m_axi_bresp;
      default: ;
    endcase
    case (state)
      GRANT_READ: begin
        rresp_hold <= local_rresp;
        rdata_hold <= local_rdata;
      end
      FORWARD_R: begin
        rresp_hold <= m_axi_rresp;
        rdata_hold <= m_axi_rdata;
      end
      default: ;
    endcase
  end

  // CONFIGURATION SETS
  always_ff @(posedge config_clk) begin
    if (!axi_rst_n) begin
      stage_scale <= 8'd16;
      stage_llr_shift <= 4'd6;
      stage_rel_shift <= 5'd6;
      stage_prior1 <= 8'd0;
      stage_prior3 <= 8'd0;
      stage_prior5 <= 8'd0;
      stage_prior7 <= 8'd0;
      stage_pilot_weight <= 6'd16;
      stage_pilot_pattern <= 8'd0;
      stage_fit_phase_en <= 1'b1;
      stage_fit_gain_en <= 1'b1;
    end
    else begin
      if (write_demap & request_wstrb[0]) begin
        stage_scale <= request_wdata[7:0];
      end
      if (write_demap & request_wstrb[1]) begin
        stage_llr_shift <= request_wdata[11:8];
      end
      if (write_demap & request_wstrb[2]) begin
        stage_rel_shift <= request_wdata[20:16];
      end
      if (write_prior & request_wstrb[0]) begin
        stage_prior1 <= request_wdata[7:0];
      end
      if (write_prior & request_wstrb[1]) begin
        stage_prior3 <= request_wdata[15:8];
      end
      if (write_prior & request_wstrb[2]) begin
        stage_prior5 <= request_wdata[23:16];
      end
      if (write_prior & request_wstrb[3]) begin
        stage_prior7 <= request_wdata[31:24];
      end
      if (write_pilot & request_wstrb[0]) begin
        stage_pilot_weight <= request_wdata[5:0];
      end
      if (write_pilot & request_wstrb[1]) begin
        stage_pilot_pattern <= request_wdata[15:8];
      end
      if (write_pilot & request_wstrb[2]) begin
        stage_fit_phase_en <= request_wdata[16];
        stage_fit_gain_en <= request_wdata[17];
      end
    end
  end

  always_ff @(posedge config_clk) begin
    if (!axi_rst_n) begin
      scale <= 8'd16;
      llr_shift <= 4'd6;
      rel_shift <= 5'd6;
      prior1 <= 8'd0;
      prior3 <= 8'd0;
      prior5 <= 8'd0;
      prior7 <= 8'd0;
      pilot_weight <= 6'd16;
      pilot_pattern <= 8'd0;
      fit_phase_en <= 1'b1;
      fit_gain_en <= 1'b1;
    end
    else if (commit) begin
      scale <= stage_scale;
      llr_shift <= stage_llr_shift;
      rel_shift <= stage_rel_shift;
      prior1 <= stage_prior1;
      prior3 <= stage_prior3;
      prior5 <= stage_prior5;
      prior7 <= stage_prior7;
      pilot_weight <= stage_pilot_weight;
      pilot_pattern <= stage_pilot_pattern;
      fit_phase_en <= stage_fit_phase_en;
      fit_gain_en <= stage_fit_gain_en;
    end
  end

  // REGISTER VIEWS
  assign demap_stage = {11'd0, stage_rel_shift, 4'd0, stage_llr_shift, stage_scale};
  assign prior_stage = {stage_prior7, stage_prior5, stage_prior3, stage_prior1};
  assign pilot_stage = {14'd0, stage_fit_gain_en, stage_fit_phase_en, stage_pilot_pattern, 2'd0, stage_pilot_weight};
  assign demap_active = {11'd0, rel_shift, 4'd0, llr_shift, scale};
  assign prior_active = {prior7, prior5, prior3, prior1};
  assign pilot_active = {14'd0, fit_gain_en, fit_phase_en, pilot_pattern, 2'd0, pilot_weight};
  assign line_view = line_loaded ? {{4{line_slope[17]}}, line_slope, line_theta0} : 32'd0;

endmodule
