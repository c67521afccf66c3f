// Arbitration order between a waiting read and a waiting write of the AXI unit, with its reset pipeline.
module cpr_axi_order_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int DEFAULT_CYCLES = 2_000_000;
  localparam int START = 3;                 // first running cycle after the last low pin cycle r
  localparam int STUB_DELAY = 8;            // response delay above the engine in the directed cases
  localparam int CASE_LIMIT = 200;          // cycles after r in which a directed case must end
  localparam int WAIT_LIMIT = 400;          // cycles a valid request may wait before it counts as stalled
  localparam int REPORT_LIMIT = 10;
  localparam int WRITE = 0;
  localparam int READ = 1;
  localparam string KIND_NAMES [2] = '{"write", "read"};

  localparam logic [11:0] ID_OFFSET = 12'h000;
  localparam logic [11:0] DEMAP_OFFSET = 12'h010;
  localparam logic [11:0] READ_OFFSETS [6] = '{12'h000, 12'h008, 12'h010, 12'h018, 12'h040, 12'h3FC};
  localparam logic [11:0] WRITE_OFFSETS [5] = '{12'h004, 12'h010, 12'h014, 12'h018, 12'h000};

  // CLOCK
  logic axi_clk = 1'b0;

  initial
    forever begin
      #941;
      axi_clk = 1'b1;
      #941;
      axi_clk = 1'b0;
    end

  // UNIT AND RESET PIPELINE
  logic axi_rst_n = 1'b0;                   // reset pin
  logic axi_sync_rst_n;
  logic axi_in_reset;
  logic axi_run;

  cpr_reset u_axi_reset (
    .clk         (axi_clk),
    .reset_pin_n (axi_rst_n),
    .rst_n       (axi_sync_rst_n),
    .in_reset    (axi_in_reset),
    .run         (axi_run)
  );

  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [17:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [17:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  logic        m_axi_awvalid;
  logic        m_axi_awready = 1'b0;
  logic [17:0] m_axi_awaddr;
  logic        m_axi_wvalid;
  logic        m_axi_wready = 1'b0;
  logic [31:0] m_axi_wdata;
  logic [3:0]  m_axi_wstrb;
  logic        m_axi_bvalid = 1'b0;
  logic        m_axi_bready;
  logic [1:0]  m_axi_bresp = 2'b00;
  logic        m_axi_arvalid;
  logic        m_axi_arready = 1'b0;
  logic [17:0] m_axi_araddr;
  logic        m_axi_rvalid = 1'b0;
  logic        m_axi_rready;
  logic [31:0] m_axi_rdata = '0;
  logic [1:0]  m_axi_rresp = 2'b00;

  logic        stray = 1'b0;
  logic        clear_request;

  // The STRAY ports are connected by name, so that the bench also takes the unit of rtl/, which has none.
  cpr_axi u_axi (
    .axi_clk       (axi_clk),
    .config_clk    (axi_clk),
    .config_enable (),
    .axi_rst_n     (axi_sync_rst_n),
    .axi_run       (axi_run),
    .core_run      (1'b1),
    .core_running  (1'b1),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .blocks        (32'd0),
    .aborts        (32'd0),
    .snap_time     (32'd0),
    .snap_blocks   (32'd0),
    .line_theta0   (10'd0),
    .line_slope    (18'd0),
    .line_loaded   (1'b0),
    .scale         (),
    .llr_shift     (),
    .rel_shift     (),
    .prior1        (),
    .prior3        (),
    .prior5        (),
    .prior7        (),
    .pilot_weight  (),
    .pilot_pattern (),
    .fit_phase_en  (),
    .fit_gain_en   (),
    .*
  );

  // TIME
  // The bench works at the falling edge. It drives the inputs of the current cycle there, and since no output of the
  // unit depends on an input in the same cycle, it also sees every handshake of the edge that ends the cycle.
  int cycle = 0;
  int time_base = 0;                        // cycle r of a directed case, from which its request times count
  int now;
  bit pin_1 = 1'b0;                         // pin one and two cycles back
  bit pin_2 = 1'b0;
  bit running;                              // both reset stages high, from the pin history
  bit master_in_reset;

  // REQUESTS
  typedef struct {
    string       name;
    logic [17:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          address_from;              // earliest awvalid or arvalid
    int          data_from;                 // earliest wvalid
    bit          after_response;            // held back until the response of the request before of its kind
  } request_t;

  request_t queue [2][$];

  // MASTER
  bit address_on [2];                       // awvalid or arvalid raised for the head request
  bit data_on;
  int address_rise;                         // cycles in which awvalid and wvalid rose
  int data_rise;
  bit outstanding [2];
  int responded [2];                        // cycle of the latest response handshake
  int accepted [2];                         // cycle of the latest accept
  int accepted_hop = 0;
  int bready_percent = 100;
  int rready_percent = 100;

  // ENGINE ABOVE
  int  above_ready_percent = 100;
  int  above_delay_limit = STUB_DELAY;
  bit  above_fixed_delay = 1'b1;
  bit  above_address_taken;
  bit  above_data_taken;
  bit  above_write_pending;
  int  above_write_wait;
  bit  above_read_pending;
  int  above_read_wait;

  // RANDOM TRAFFIC
  bit random_mode = 1'b0;
  int request_percent [2];
  int hop_percent;
  int apart_percent;
  int after_response_percent;
  int reset_one_in;
  int reset_left = 0;
  int regime_left = 0;

  // CHECKER
  // A request first becomes valid in the first running cycle from which it is offered up to its accept, a write
  // counting as offered while awvalid and wvalid are both high.
  int from [2] = '{-1, -1};
  bit offered_early [2];                    // offered before the domain ran
  int out_of_order = 0;
  int other_errors = 0;
  int stalls = 0;
  int contests = 0;
  int case_contests;
  string case_accepts;
  int cases = 0;
  int cases_failed = 0;

  typedef struct {
    int older_write;
    int older_read;
    int ties;
    int after_forward;
    int back_to_back;
    int apart;
    int after_reset;
    int resets;
    int one_cycle_resets;
    int resets_with_waiting;
  } counts_t;

  counts_t counts = '{default: 0};

  function automatic bit chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic logic [17:0] address(input int hop, input logic [11:0] offset);
    return {6'(hop), offset};
  endfunction

  task automatic report(input string text);
    if (out_of_order + other_errors + stalls <= REPORT_LIMIT)
      $display("%s", text);
  endtask

  // MASTER STEP
  task automatic drive_master();
    if (master_in_reset) begin
      address_on = '{1'b0, 1'b0};
      data_on = 1'b0;
      outstanding = '{1'b0, 1'b0};
      if (random_mode) begin
        queue[WRITE].delete();
        queue[READ].delete();
      end
    end else begin
      for (int kind = 0; kind < 2; kind++)
        if (queue[kind].size() > 0)
          if (!queue[kind][0].after_response || (!outstanding[kind] && responded[kind] < cycle)) begin
            if (!address_on[kind] && now >= queue[kind][0].address_from) begin
              address_on[kind] = 1'b1;
              if (kind == WRITE)
                address_rise = cycle;
            end
            if (kind == WRITE && !data_on && now >= queue[kind][0].data_from) begin
              data_on = 1'b1;
              data_rise = cycle;
            end
          end
    end

    s_axi_awvalid = address_on[WRITE];
    s_axi_wvalid = data_on;
    s_axi_arvalid = address_on[READ];
    if (queue[WRITE].size() > 0) begin
      s_axi_awaddr = queue[WRITE][0].address;
      s_axi_wdata = queue[WRITE][0].data;
      s_axi_wstrb = queue[WRITE][0].strobe;
    end
    if (queue[READ].size() > 0)
      s_axi_araddr = queue[READ][0].address;
    s_axi_bready = !master_in_reset && chance(bready_percent);
    s_axi_rready = !master_in_reset && chance(rready_percent);
  endtask

  task automatic master_handshakes(input bit write_accept, input bit read_accept);
    for (int kind = 0; kind < 2; kind++)
      if (kind == WRITE ? write_accept : read_accept) begin
        if (!random_mode)
          case_accepts = {case_accepts, case_accepts == "" ? "" : " ", queue[kind][0].name};
        accepted_hop = queue[kind][0].address[17:12];
        void'(queue[kind].pop_front());
        address_on[kind] = 1'b0;
        if (kind == WRITE)
          data_on = 1'b0;
        outstanding[kind] = 1'b1;
        accepted[kind] = cycle;
      end

    if (s_axi_bvalid && s_axi_bready) begin
      if (!outstanding[WRITE]) begin
        other_errors++;
        report($sformatf("RESPONSE cycle %0d: write response without a write in flight", cycle));
      end
      outstanding[WRITE] = 1'b0;
      responded[WRITE] = cycle;
    end
    if (s_axi_rvalid && s_axi_rready) begin
      if (!outstanding[READ]) begin
        other_errors++;
        report($sformatf("RESPONSE cycle %0d: read response without a read in flight", cycle));
      end
      outstanding[READ] = 1'b0;
      responded[READ] = cycle;
    end
  endtask

  // ENGINE ABOVE STEP
  // The engine above shares the reset pin, so it runs exactly when this one does.
  function automatic int above_delay();
    return above_fixed_delay ? above_delay_limit : $urandom_range(above_delay_limit);
  endfunction

  task automatic drive_above();
    if (!running) begin
      above_address_taken = 1'b0;
      above_data_taken = 1'b0;
      above_write_pending = 1'b0;
      above_read_pending = 1'b0;
    end
    m_axi_awready = running && chance(above_ready_percent);
    m_axi_wready = running && chance(above_ready_percent);
    m_axi_arready = running && chance(above_ready_percent);
    m_axi_bvalid = above_write_pending && above_write_wait == 0;
    m_axi_rvalid = above_read_pending && above_read_wait == 0;
  endtask

  task automatic above_handshakes();
    if (above_write_pending && above_write_wait > 0)
      above_write_wait--;
    if (above_read_pending && above_read_wait > 0)
      above_read_wait--;

    if (m_axi_awvalid && m_axi_awready)
      above_address_taken = 1'b1;
    if (m_axi_wvalid && m_axi_wready)
      above_data_taken = 1'b1;
    if (above_address_taken && above_data_taken) begin
      above_address_taken = 1'b0;
      above_data_taken = 1'b0;
      above_write_pending = 1'b1;
      above_write_wait = above_delay();
      m_axi_bresp = 2'($urandom);
    end
    if (m_axi_bvalid && m_axi_bready)
      above_write_pending = 1'b0;

    if (m_axi_arvalid && m_axi_arready) begin
      above_read_pending = 1'b1;
      above_read_wait = above_delay();
      m_axi_rresp = 2'($urandom);
      m_axi_rdata = $urandom;
    end
    if (m_axi_rvalid && m_axi_rready)
      above_read_pending = 1'b0;
  endtask

  // ORDER CHECK
  task automatic contest(input int winner);
    int loser;
    loser = 1 - winner;
    contests++;
    case_contests++;
    if (from[loser] < from[winner] || (from[loser] == from[winner] && winner == READ)) begin
      out_of_order++;
      report($sformatf("ORDER cycle %0d: %s valid from cycle %0d accepted ahead of the %s valid from cycle %0d",
                       cycle, KIND_NAMES[winner], from[winner], KIND_NAMES[loser], from[loser]));
    end else if (from[loser] == from[winner]) begin
      counts.ties++;
    end else if (winner == WRITE) begin
      counts.older_write++;
    end else begin
      counts.older_read++;
    end

    if (accepted_hop != 0)
      counts.after_forward++;
    if (from[WRITE] == accepted[WRITE] + 1 || from[READ] == accepted[READ] + 1)
      counts.back_to_back++;
    if (address_rise != data_rise)
      counts.apart++;
    if (offered_early[WRITE] || offered_early[READ])
      counts.after_reset++;
  endtask

  task automatic check_order(output bit write_accept, output bit read_accept);
    bit offer [2];
    offer[WRITE] = s_axi_awvalid && s_axi_wvalid;
    offer[READ] = s_axi_arvalid;
    write_accept = offer[WRITE] && s_axi_awready && s_axi_wready;
    read_accept = offer[READ] && s_axi_arready;

    if (axi_run !== running) begin
      other_errors++;
      report($sformatf("RESET cycle %0d: run is %b where the pin history gives %b", cycle, axi_run, running));
    end

    for (int kind = 0; kind < 2; kind++) begin
      if (!offer[kind]) begin
        from[kind] = -1;
        offered_early[kind] = 1'b0;
      end else if (!running) begin
        from[kind] = -1;
        offered_early[kind] = 1'b1;
      end else if (from[kind] < 0) begin
        from[kind] = cycle;
      end
      if (from[kind] >= 0 && cycle - from[kind] == WAIT_LIMIT) begin
        stalls++;
        report($sformatf("STALL cycle %0d: %s valid from cycle %0d not accepted", cycle, KIND_NAMES[kind],
                         from[kind]));
      end
    end

    if ((write_accept || read_accept) && !running) begin
      other_errors++;
      report($sformatf("RESET cycle %0d: accept while the domain does not run", cycle));
    end
    if (write_accept && read_accept) begin
      other_errors++;
      report($sformatf("ACCEPT cycle %0d: a read and a write accepted together", cycle));
    end else if (write_accept && from[READ] >= 0) begin
      contest(WRITE);
    end else if (read_accept && from[WRITE] >= 0) begin
      contest(READ);
    end

    if (write_accept) begin
      from[WRITE] = -1;
      offered_early[WRITE] = 1'b0;
    end
    if (read_accept) begin
      from[READ] = -1;
      offered_early[READ] = 1'b0;
    end
  endtask

  // CYCLE
  task automatic step(input bit pin);
    bit write_accept;
    bit read_accept;
    @(negedge axi_clk);
    now = cycle - time_base;
    axi_rst_n = pin;
    running = pin_1 && pin_2;

    // The master shares the pin, and raises a valid no earlier than the cycle after the edge that sees it high.
    master_in_reset = !pin || !pin_1;
    if (!pin && pin_1) begin
      counts.resets++;
      if (from[WRITE] >= 0 || from[READ] >= 0)
        counts.resets_with_waiting++;
    end

    if (random_mode)
      add_random_requests();
    drive_master();
    drive_above();
    check_order(write_accept, read_accept);
    master_handshakes(write_accept, read_accept);
    above_handshakes();

    if (pin && !pin_1 && pin_2)
      counts.one_cycle_resets++;
    pin_2 = pin_1;
    pin_1 = pin;
    cycle++;
  endtask

  // DIRECTED CASES
  // Every case starts with a reset whose last low pin cycle is r, and its request times count from r, so the domain
  // runs from START. Reads go to ID and writes to DEMAP. The engine above answers STUB_DELAY cycles after each
  // forwarded request, and every ready of the master and of the engine above is high.
  task automatic add_write(input string name, input int hop, input int address_from, input int data_from,
                           input bit after_response = 1'b0);
    queue[WRITE].push_back('{name, address(hop, DEMAP_OFFSET), 32'h0006_0610, 4'hF, address_from, data_from,
                             after_response});
  endtask

  task automatic add_read(input string name, input int hop, input int address_from,
                          input bit after_response = 1'b0);
    queue[READ].push_back('{name, address(hop, ID_OFFSET), 32'd0, 4'h0, address_from, 0, after_response});
  endtask

  task automatic run_case(input string name, input string expected, input int reset_cycles = 2);
    bit timed_out;
    case_accepts = "";
    case_contests = 0;
    timed_out = 1'b0;
    time_base = cycle + reset_cycles - 1;
    for (int k = 0; k < reset_cycles; k++)
      step(1'b0);
    do begin
      step(1'b1);
      timed_out = now >= CASE_LIMIT;
    end while (!timed_out && (queue[WRITE].size() + queue[READ].size() > 0 || outstanding[WRITE] || outstanding[READ]));

    cases++;
    if (timed_out || case_accepts != expected || case_contests == 0) begin
      cases_failed++;
      $display("CASE %s: accepted %s, expected %s, contests %0d%s", name, case_accepts, expected, case_contests,
               timed_out ? ", timed out" : "");
    end
    queue[WRITE].delete();
    queue[READ].delete();
  endtask

  task automatic directed_cases();
    above_fixed_delay = 1'b1;
    above_delay_limit = STUB_DELAY;

    // write waiting behind a forwarded read, read valid later
    add_read("R1", 1, START);
    add_write("W1", 0, START + 3, START + 3);
    add_read("R2", 0, START + 5);
    run_case("write before a later read", "R1 W1 R2");

    // reads back to back, each offered in the cycle after the accept of the one before
    add_read("R1", 1, START);
    add_write("W1", 0, START + 1, START + 1);
    add_read("R2", 0, START);
    add_read("R3", 0, START);
    add_write("W2", 0, START, START);
    run_case("write before pipelined reads", "R1 W1 R2 W2 R3");

    // reads one at a time, each offered in the cycle after the response of the one before
    add_read("R1", 1, START);
    add_write("W1", 0, START + 2, START + 2);
    add_read("R2", 1, START, 1'b1);
    add_write("W2", 0, START, START);
    add_read("R3", 0, START, 1'b1);
    run_case("write before reads one at a time", "R1 W1 R2 W2 R3");

    // read waiting behind a forwarded write, write valid later
    add_write("W1", 1, START, START);
    add_read("R1", 0, START + 3);
    add_write("W2", 0, START + 5, START + 5);
    run_case("read before a later write", "W1 R1 W2");

    add_write("W1", 1, START, START);
    add_read("R1", 0, START + 1);
    add_write("W2", 0, START, START);
    add_read("R2", 0, START);
    add_write("W3", 0, START, START);
    run_case("read before pipelined writes", "W1 R1 W2 R2 W3");

    // ties
    add_write("W1", 0, START + 2, START + 2);
    add_read("R1", 0, START + 2);
    run_case("tie on an idle engine", "W1 R1");

    add_read("R0", 1, START);
    add_write("W1", 0, START + 3, START + 3);
    add_read("R1", 0, START + 3);
    run_case("tie behind a forwarded read", "R0 W1 R1");

    // awvalid and wvalid apart, the write valid from the later of the two
    add_read("R0", 1, START);
    add_write("W1", 0, START + 1, START + 5);
    add_read("R1", 0, START + 3);
    run_case("awvalid first, read valid before wvalid", "R0 R1 W1");

    add_read("R0", 1, START);
    add_write("W1", 0, START + 5, START + 1);
    add_read("R1", 0, START + 3);
    run_case("wvalid first, read valid before awvalid", "R0 R1 W1");

    add_read("R0", 1, START);
    add_write("W1", 0, START + 1, START + 3);
    add_read("R1", 0, START + 3);
    run_case("read valid with wvalid", "R0 W1 R1");

    add_read("R0", 1, START);
    add_write("W1", 0, START + 4, START + 1);
    add_read("R1", 0, START + 5);
    run_case("read valid after awvalid", "R0 W1 R1");

    // offered before the domain runs
    add_read("R1", 0, 2);
    add_write("W1", 0, 3, 3);
    run_case("read from r + 2 ties a write from r + 3", "W1 R1", 1);

    add_read("R1", 0, 2);
    add_write("W1", 0, 3, 3);
    run_case("read from r + 2 ties a write from r + 3 after a long reset", "W1 R1", 6);

    add_read("R1", 0, 3);
    add_write("W1", 0, 4, 4);
    run_case("read from r + 3 before a write from r + 4", "R1 W1");

    add_write("W1", 0, 2, 2);
    add_read("R1", 0, 3);
    run_case("write from r + 2 ties a read from r + 3", "W1 R1");

    add_write("W1", 0, 2, 3);
    add_read("R1", 0, 2);
    run_case("awvalid from r + 2 and wvalid from r + 3 tie a read from r + 2", "W1 R1");
  endtask

  // RANDOM PART
  // Traffic changes its regime every few thousand cycles: request rates, ready rates on both sides, the delay of the
  // engine above, the share of forwarded requests, and the rate of reset pulses of one to four cycles.
  task automatic new_regime();
    int rates [4] = '{100, 50, 15, 3};
    int readies [3] = '{100, 60, 25};
    int delays [3] = '{0, 4, 24};
    int hops [3] = '{0, 30, 100};
    int resets [3] = '{0, 300, 40};
    request_percent[WRITE] = rates[$urandom_range(3)];
    request_percent[READ] = rates[$urandom_range(3)];
    bready_percent = readies[$urandom_range(2)];
    rready_percent = readies[$urandom_range(2)];
    above_ready_percent = readies[$urandom_range(2)];
    above_delay_limit = delays[$urandom_range(2)];
    hop_percent = hops[$urandom_range(2)];
    apart_percent = $urandom_range(1) ? 50 : 0;
    after_response_percent = $urandom_range(1) ? 30 : 0;
    reset_one_in = resets[$urandom_range(2)];
    regime_left = $urandom_range(5000, 500);
  endtask

  function automatic int random_hop();
    if (!chance(hop_percent))
      return 0;
    return $urandom_range(7) == 0 ? 2 : 1;
  endfunction

  task automatic add_random_requests();
    if (master_in_reset)
      return;
    if (queue[WRITE].size() == 0 && chance(request_percent[WRITE])) begin
      int address_from;
      int data_from;
      address_from = now;
      data_from = now;
      if (chance(apart_percent)) begin
        if ($urandom_range(1))
          address_from += $urandom_range(4, 1);
        else
          data_from += $urandom_range(4, 1);
      end
      queue[WRITE].push_back('{"", address(random_hop(), WRITE_OFFSETS[$urandom_range(4)]), $urandom,
                               4'($urandom), address_from, data_from, chance(after_response_percent)});
    end
    if (queue[READ].size() == 0 && chance(request_percent[READ]))
      queue[READ].push_back('{"", address(random_hop(), READ_OFFSETS[$urandom_range(5)]), 32'd0, 4'h0, now, 0,
                              chance(after_response_percent)});
  endtask

  task automatic random_part(input int cycles);
    random_mode = 1'b1;
    above_fixed_delay = 1'b0;
    time_base = 0;
    for (int k = 0; k < cycles; k++) begin
      bit pin;
      if (regime_left == 0)
        new_regime();
      regime_left--;
      if (reset_left > 0) begin
        reset_left--;
        pin = 1'b0;
      end else if (reset_one_in > 0 && $urandom_range(reset_one_in - 1) == 0) begin
        reset_left = $urandom_range(3);
        pin = 1'b0;
      end else begin
        pin = 1'b1;
      end
      step(pin);
      if (out_of_order + other_errors + stalls > REPORT_LIMIT)
        break;
    end
  endtask

  // CORNERS
  int hits;
  int classes;

  task automatic corner(input string name, input int count);
    classes++;
    if (count > 0)
      hits++;
    $display("  %s: %0d%s", name, count, count > 0 ? "" : " (never reached)");
  endtask

  // RUN
  initial begin
    int cycles;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = DEFAULT_CYCLES;
    accepted = '{-2, -2};
    responded = '{-1, -1};

    directed_cases();
    random_part(cycles);

    hits = 0;
    classes = 0;
    $display("corners:");
    corner("contests won by the older write", counts.older_write);
    corner("contests won by the older read", counts.older_read);
    corner("ties won by the write", counts.ties);
    corner("contests after a forwarded request", counts.after_forward);
    corner("contests with a request offered back to back", counts.back_to_back);
    corner("contests with awvalid and wvalid rising apart", counts.apart);
    corner("contests with a request offered before the domain ran", counts.after_reset);
    corner("resets", counts.resets);
    corner("one-cycle reset pulses", counts.one_cycle_resets);
    corner("resets with a request waiting", counts.resets_with_waiting);

    if (out_of_order == 0 && other_errors == 0 && stalls == 0 && cases_failed == 0 && hits == classes) begin
      $display("axi order: PASS, %0d contests checked (%0d older write, %0d older read, %0d ties), %0d directed cases, %0d cycles",
               contests, counts.older_write, counts.older_read, counts.ties, cases, cycle);
    end else begin
      $display("axi order: FAIL, %0d accepts out of order, %0d of %0d directed cases failed, %0d stalls, %0d other errors, %0d of %0d corner classes hit, %0d contests checked",
               out_of_order, cases_failed, cases, stalls, other_errors, hits, classes, contests);
      $fatal(1, "axi order failed");
    end
    $finish;
  end

endmodule
