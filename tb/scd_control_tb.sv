`timescale 1ns / 1ps

module scd_control_tb;

  localparam real CLK_HALF_NS = 6.6665;
  localparam real PCLK_HALF_NS = 25.0;
  localparam real RESET_NS = 200.0;
  localparam int  BIST_MODEL_CYCLES = 300;

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_LANE_ENABLE  = 12'h004;
  localparam logic [11:0] ADDR_MAX_STEPS    = 12'h008;
  localparam logic [11:0] ADDR_BIST_CONTROL = 12'h010;
  localparam logic [11:0] ADDR_BIST_STATUS  = 12'h014;
  localparam logic [11:0] ADDR_ERROR_STATUS = 12'h018;
  localparam logic [11:0] ADDR_LANE_COUNT   = 12'h020;
  localparam logic [11:0] ADDR_UNRESOLVED   = 12'h030;
  localparam logic [31:0] ID_VALUE          = 32'h5CD0_0009;
  localparam logic [83:0] UNMAPPED          = {12'h00C, 12'h01C, 12'h034, 12'h040, 12'h100, 12'h800, 12'hFFC};

  // PINS
  logic         clk = 1'b0;
  logic         pclk_pin = 1'b0;
  logic         rst_n_pin = 1'b0;
  logic         presetn_pin = 1'b0;
  logic         test_mode = 1'b0;
  logic         apb_sel = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write = 1'b0;
  logic [11:0]  apb_addr = '0;
  logic [31:0]  apb_wdata = '0;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;

  // INTERNAL NETS
  logic         pclk;
  logic         rst_n;
  logic         presetn;
  logic         core_reset_pclk_n;
  logic [3:0]   reg_lane_enable;
  logic [2:0]   reg_max_steps;
  logic         reg_toggle;
  logic         reg_bist_req;
  logic         reg_snap_req;
  logic         ctl_bist_ack;
  logic         ctl_snap_ack;
  logic [223:0] ctl_status;
  logic [3:0]   lane_enable;
  logic [2:0]   max_steps;
  logic         bist_start;
  logic         bist_refused_pulse;

  // DATAPATH STIMULUS
  logic         datapath_idle = 1'b1;
  logic [3:0]   commit_pulse = '0;
  logic [3:0]   overrun_pulse = '0;
  logic [3:0]   order_error = '0;
  logic         unresolved_valid = 1'b0;
  logic [5:0]   unresolved_count = '0;
  logic         traffic = 1'b0;
  logic         traffic_full = 1'b0;

  // BIST MODEL
  logic         bist_busy;
  logic         bist_done;
  logic [5:0]   bist_fail;
  logic [5:0]   bist_fail_next = 6'b101001;
  int           bist_model_cycles = BIST_MODEL_CYCLES;
  int           bist_counter;

  int           errors = 0;
  int           bist_starts = 0;
  int           bist_refusals = 0;
  logic [15:0]  expected_commits [4];
  logic [15:0]  expected_overruns [4];
  logic [15:0]  expected_unresolved;
  int           seed = 1;
  real          pclk_offset_ns;

  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    pclk_offset_ns = real'($urandom_range(4900, 100)) / 100.0;
    #(pclk_offset_ns);
    forever #(PCLK_HALF_NS) pclk_pin = ~pclk_pin;
  end

  // CLOCK AND RESETS AS THE CORE WIRES THEM
  scd_clock_mux u_pclk_mux (
    .clk_func  (pclk_pin),
    .clk_test  (clk),
    .test_mode (test_mode),
    .clk_out   (pclk)
  );

  scd_reset_sync u_reset_core (
    .clk       (clk),
    .rst_in_n  (rst_n_pin),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  scd_reset_sync u_reset_apb (
    .clk       (pclk),
    .rst_in_n  (presetn_pin),
    .test_mode (test_mode),
    .rst_out_n (presetn)
  );

  scd_reset_sync u_reset_seen (
    .clk       (pclk),
    .rst_in_n  (rst_n_pin),
    .test_mode (test_mode),
    .rst_out_n (core_reset_pclk_n)
  );

  scd_regs u_regs (
    .pclk            (pclk),
    .presetn         (presetn),
    .core_reset_seen (~core_reset_pclk_n),
    .apb_sel         (apb_sel),
    .apb_enable      (apb_enable),
    .apb_write       (apb_write),
    .apb_addr        (apb_addr),
    .apb_wdata       (apb_wdata),
    .apb_rdata       (apb_rdata),
    .apb_ready       (apb_ready),
    .apb_slverr      (apb_slverr),
    .reg_lane_enable (reg_lane_enable),
    .reg_max_steps   (reg_max_steps),
    .reg_toggle      (reg_toggle),
    .reg_bist_req    (reg_bist_req),
    .reg_snap_req    (reg_snap_req),
    .ctl_bist_ack    (ctl_bist_ack),
    .ctl_snap_ack    (ctl_snap_ack),
    .ctl_status      (ctl_status)
  );

  scd_control u_control (
    .clk                (clk),
    .rst_n              (rst_n),
    .reg_lane_enable    (reg_lane_enable),
    .reg_max_steps      (reg_max_steps),
    .reg_toggle         (reg_toggle),
    .reg_bist_req       (reg_bist_req),
    .reg_snap_req       (reg_snap_req),
    .ctl_bist_ack       (ctl_bist_ack),
    .ctl_snap_ack       (ctl_snap_ack),
    .ctl_status         (ctl_status),
    .lane_enable        (lane_enable),
    .max_steps          (max_steps),
    .bist_start         (bist_start),
    .bist_refused_pulse (bist_refused_pulse),
    .datapath_idle      (datapath_idle),
    .commit_pulse       (commit_pulse),
    .overrun_pulse      (overrun_pulse),
    .order_error        (order_error),
    .unresolved_valid   (unresolved_valid),
    .unresolved_count   (unresolved_count),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail)
  );

  // BIST ENGINE MODEL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= '0;
      bist_counter <= 0;
    end else if (bist_start) begin
      bist_busy <= 1'b1;
      bist_done <= 1'b0;
      bist_fail <= '0;
      bist_counter <= bist_model_cycles;
    end else if (bist_busy) begin
      bist_counter <= bist_counter - 1;
      if (bist_counter == 1) begin
        bist_busy <= 1'b0;
        bist_done <= 1'b1;
        bist_fail <= bist_fail_next;
      end
    end
  end

  always @(posedge clk) begin
    if (bist_start) begin
      bist_starts++;
    end
    if (bist_refused_pulse) begin
      bist_refusals++;
    end
    if (bist_start && bist_refused_pulse) begin
      $display("BENCH FAIL: start and refusal in one cycle");
      errors++;
    end
  end

  // TRAFFIC AND EXPECTED COUNTS
  // The bench changes its inputs 1 ns after the rising edge and counts what
  // the design samples at the next one.
  always @(posedge clk) begin
    #1;
    if (traffic) begin
      commit_pulse = traffic_full ? 4'hF : 4'($urandom);
      overrun_pulse = traffic_full ? 4'hF : 4'($urandom) & 4'($urandom);
      unresolved_valid = traffic_full ? 1'b1 : 1'($urandom);
      unresolved_count = 6'($urandom_range(40, 0));
    end else begin
      commit_pulse = '0;
      overrun_pulse = '0;
      unresolved_valid = 1'b0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        expected_commits[lane] = '0;
        expected_overruns[lane] = '0;
      end
      expected_unresolved = '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        expected_commits[lane] += 16'(commit_pulse[lane]);
        expected_overruns[lane] += 16'(overrun_pulse[lane]);
      end
      if (unresolved_valid) begin
        expected_unresolved += 16'(unresolved_count);
      end
    end
  end

  // SNAPSHOT AGE
  // The clk side captures where ctl_snap_ack rises and the pclk side copies
  // where reg_snap_req falls. Just before a copy the held words are oldest.
  // A reset stops the handshake, so the measurement starts again after it.
  realtime      capture_time = 0.0;
  realtime      copied_capture_time = -1.0;
  real          worst_age_cycles = 0.0;

  always @(posedge ctl_snap_ack) begin
    capture_time = $realtime;
  end

  always @(negedge rst_n_pin or negedge presetn_pin) begin
    copied_capture_time = -1.0;
  end

  always @(negedge reg_snap_req) begin
    if (presetn && copied_capture_time >= 0.0) begin
      if (($realtime - copied_capture_time) / (2.0 * PCLK_HALF_NS) > worst_age_cycles) begin
        worst_age_cycles = ($realtime - copied_capture_time) / (2.0 * PCLK_HALF_NS);
      end
    end
    copied_capture_time = (presetn && rst_n_pin) ? capture_time : -1.0;
  end

  // APB READY DURING RESET
  always @(posedge pclk) begin
    if (!presetn_pin && apb_ready) begin
      $display("BENCH FAIL: apb_ready high while presetn is asserted");
      errors++;
    end
  end

  // CHECK AND ACCESS TASKS
  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $display("BENCH FAIL: %s (at %0t)", message, $time);
      errors++;
    end
  endtask

  task automatic apb_transfer(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic slverr);
    @(posedge pclk);
    #1;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = addr;
    apb_wdata = wdata;
    @(posedge pclk);
    #1;
    apb_enable = 1'b1;
    @(negedge pclk);
    while (!apb_ready) begin
      @(negedge pclk);
    end
    rdata = apb_rdata;
    slverr = apb_slverr;
    @(posedge pclk);
    #1;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data, input logic expected_error = 1'b0);
    logic [31:0] rdata;
    logic        slverr;
    apb_transfer(1'b1, addr, data, rdata, slverr);
    check(slverr == expected_error, $sformatf("write to 0x%03h: slverr %b", addr, slverr));
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] rdata, input logic expected_error = 1'b0);
    logic slverr;
    apb_transfer(1'b0, addr, '0, rdata, slverr);
    check(slverr == expected_error, $sformatf("read of 0x%03h: slverr %b", addr, slverr));
  endtask

  task automatic read_check(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    read_reg(addr, rdata);
    check(rdata == expected, $sformatf("%s: read 0x%08h, expected 0x%08h", what, rdata, expected));
  endtask

  function automatic logic [2:0] clamp(input logic [2:0] value);
    return (value == 3'd0 || value > 3'd4) ? 3'd4 : value;
  endfunction

  // The settings must reach the clk side within eight clk cycles of the
  // write's completing edge.
  task automatic check_settings(input logic [3:0] lanes, input logic [2:0] steps, input string what);
    int waited;
    waited = 0;
    while ((lane_enable != lanes || max_steps != clamp(steps)) && waited < 8) begin
      @(posedge clk);
      #1;
      waited++;
    end
    check(lane_enable == lanes && max_steps == clamp(steps),
          $sformatf("%s: clk side lanes %h steps %0d, expected %h %0d", what, lane_enable, max_steps, lanes, clamp(steps)));
  endtask

  task automatic pulse_rst_n();
    #($urandom_range(5000, 0) / 1000.0);
    rst_n_pin = 1'b0;
    #(RESET_NS);
    rst_n_pin = 1'b1;
  endtask

  task automatic pulse_presetn();
    #($urandom_range(5000, 0) / 1000.0);
    presetn_pin = 1'b0;
    #(RESET_NS);
    presetn_pin = 1'b1;
  endtask

  task automatic wait_snapshot();
    repeat (16) @(posedge pclk);
  endtask

  task automatic check_counters(input string what);
    for (int lane = 0; lane < 4; lane++) begin
      read_check(ADDR_LANE_COUNT + 12'(4 * lane), {expected_overruns[lane], expected_commits[lane]},
                 $sformatf("%s: LANE_COUNT_%0d", what, lane));
    end
    read_check(ADDR_UNRESOLVED, {16'd0, expected_unresolved}, {what, ": UNRESOLVED_COUNT"});
  endtask

  task automatic bist_request();
    write_reg(ADDR_BIST_CONTROL, 32'h1);
  endtask

  // Polls BIST_STATUS until the masked value matches or 1000 reads have passed.
  task automatic poll_bist_status(input logic [31:0] mask, input logic [31:0] expected, input string what,
                                  output logic busy_seen);
    logic [31:0] rdata;
    int          reads;
    busy_seen = 1'b0;
    reads = 0;
    do begin
      read_reg(ADDR_BIST_STATUS, rdata);
      busy_seen |= rdata[0];
      reads++;
    end while ((rdata & mask) != expected && reads < 1000);
    check((rdata & mask) == expected, $sformatf("%s: BIST_STATUS 0x%08h", what, rdata));
  endtask

  // TEST SEQUENCE
  initial begin
    logic [31:0] rdata;
    logic        slverr;
    logic        busy_seen;
    logic        toggle_before_rst [2];
    logic        toggle_before_preset [2];
    int          starts_before;
    int          refusals_before;
    int          edges;
    realtime     change_time;
    realtime     setup_time;
    real         age_cycles;

    // RESET VALUES
    #(RESET_NS);
    rst_n_pin = 1'b1;
    #37;
    presetn_pin = 1'b1;
    edges = 0;
    while (!apb_ready && edges < 10) begin
      @(posedge pclk);
      #1;
      edges++;
    end
    check(edges == 3, $sformatf("apb_ready rose %0d pclk edges after presetn, expected 3", edges));

    read_check(ADDR_ID, ID_VALUE, "ID");
    read_check(ADDR_LANE_ENABLE, 32'h0, "LANE_ENABLE reset");
    read_check(ADDR_MAX_STEPS, 32'h4, "MAX_STEPS reset");
    read_check(ADDR_BIST_CONTROL, 32'h0, "BIST_CONTROL reset");
    read_check(ADDR_BIST_STATUS, 32'h0, "BIST_STATUS reset");
    read_check(ADDR_ERROR_STATUS, 32'h0, "ERROR_STATUS reset");
    for (int lane = 0; lane < 4; lane++) begin
      read_check(ADDR_LANE_COUNT + 12'(4 * lane), 32'h0, "LANE_COUNT reset");
    end
    read_check(ADDR_UNRESOLVED, 32'h0, "UNRESOLVED_COUNT reset");
    check(lane_enable == 4'h0 && max_steps == 3'd4, "clk side settings after reset");

    // READ AND WRITE
    write_reg(ADDR_LANE_ENABLE, 32'hFFFF_FFF5);
    read_check(ADDR_LANE_ENABLE, 32'h5, "LANE_ENABLE write");
    check_settings(4'h5, 3'd4, "LANE_ENABLE write");
    for (int steps = 0; steps < 8; steps++) begin
      write_reg(ADDR_MAX_STEPS, 32'hFFFF_FFF8 | 32'(steps));
      read_check(ADDR_MAX_STEPS, 32'(steps), "MAX_STEPS write");
      check_settings(4'h5, 3'(steps), "MAX_STEPS write");
    end
    read_check(ADDR_LANE_ENABLE + 12'h3, 32'h5, "address bits 1:0 ignored");

    write_reg(ADDR_ID, 32'h0);
    write_reg(ADDR_BIST_STATUS, 32'hFFFF_FFFF);
    write_reg(ADDR_ERROR_STATUS, 32'hFFFF_FFFF);
    write_reg(ADDR_LANE_COUNT, 32'hFFFF_FFFF);
    write_reg(ADDR_UNRESOLVED, 32'hFFFF_FFFF);
    read_check(ADDR_ID, ID_VALUE, "ID after write");
    read_check(ADDR_BIST_STATUS, 32'h0, "BIST_STATUS after write");
    read_check(ADDR_LANE_COUNT, 32'h0, "LANE_COUNT_0 after write");
    check(bist_starts == 0 && bist_refusals == 0, "read-only writes started a BIST request");

    // UNMAPPED ADDRESSES
    for (int index = 0; index < 7; index++) begin
      read_reg(UNMAPPED[12 * index +: 12], rdata, 1'b1);
      check(rdata == 32'h0, $sformatf("unmapped read of 0x%03h returned 0x%08h", UNMAPPED[12 * index +: 12], rdata));
      write_reg(UNMAPPED[12 * index +: 12], 32'hFFFF_FFFF, 1'b1);
    end
    read_check(ADDR_LANE_ENABLE, 32'h5, "LANE_ENABLE after unmapped writes");
    read_check(ADDR_MAX_STEPS, 32'h7, "MAX_STEPS after unmapped writes");
    check_settings(4'h5, 3'd7, "settings after unmapped writes");
    check(bist_starts == 0 && bist_refusals == 0, "unmapped writes started a BIST request");

    // RST_N ALONE
    // Each reset follows one and then two updates after a presetn release,
    // so the toggle stands at both levels once.
    pulse_presetn();
    write_reg(ADDR_LANE_ENABLE, 32'h3);
    check_settings(4'h3, 3'd4, "update before rst_n");
    toggle_before_rst[0] = reg_toggle;
    pulse_rst_n();
    check(lane_enable == 4'h0, "clk side settings not cleared by rst_n");
    repeat (8) @(posedge clk);
    #1;
    check_settings(4'h3, 3'd4, "rst_n alone after one update");

    pulse_presetn();
    write_reg(ADDR_LANE_ENABLE, 32'h6);
    write_reg(ADDR_MAX_STEPS, 32'h2);
    check_settings(4'h6, 3'd2, "updates before rst_n");
    toggle_before_rst[1] = reg_toggle;
    pulse_rst_n();
    repeat (8) @(posedge clk);
    #1;
    check_settings(4'h6, 3'd2, "rst_n alone after two updates");
    check(toggle_before_rst[0] != toggle_before_rst[1], "rst_n tests did not cover both toggle levels");
    read_check(ADDR_LANE_ENABLE, 32'h6, "LANE_ENABLE kept by rst_n");
    read_check(ADDR_MAX_STEPS, 32'h2, "MAX_STEPS kept by rst_n");

    // PRESETN ALONE
    pulse_presetn();
    write_reg(ADDR_LANE_ENABLE, 32'hC);
    check_settings(4'hC, 3'd4, "update before presetn");
    toggle_before_preset[0] = reg_toggle;
    pulse_presetn();
    repeat (4) @(posedge pclk);
    #1;
    check_settings(4'h0, 3'd4, "presetn alone after one update");
    read_check(ADDR_LANE_ENABLE, 32'h0, "LANE_ENABLE after presetn");
    read_check(ADDR_MAX_STEPS, 32'h4, "MAX_STEPS after presetn");

    write_reg(ADDR_LANE_ENABLE, 32'hA);
    write_reg(ADDR_MAX_STEPS, 32'h1);
    check_settings(4'hA, 3'd1, "updates before presetn");
    toggle_before_preset[1] = reg_toggle;
    pulse_presetn();
    repeat (4) @(posedge pclk);
    #1;
    check_settings(4'h0, 3'd4, "presetn alone after two updates");
    check(toggle_before_preset[0] != toggle_before_preset[1], "presetn tests did not cover both toggle levels");

    // BOTH RESETS
    write_reg(ADDR_LANE_ENABLE, 32'h7);
    check_settings(4'h7, 3'd4, "update before both resets");
    fork
      pulse_rst_n();
      pulse_presetn();
    join
    repeat (4) @(posedge pclk);
    #1;
    check_settings(4'h0, 3'd4, "both resets together");

    write_reg(ADDR_LANE_ENABLE, 32'h9);
    presetn_pin = 1'b0;
    #100;
    rst_n_pin = 1'b0;
    #(RESET_NS);
    presetn_pin = 1'b1;
    #100;
    rst_n_pin = 1'b1;
    repeat (4) @(posedge pclk);
    #1;
    check_settings(4'h0, 3'd4, "presetn released before rst_n");

    // ACCESS IN THE FIRST CYCLE AFTER PRESETN
    write_reg(ADDR_LANE_ENABLE, 32'h2);
    check_settings(4'h2, 3'd4, "update before presetn");
    pulse_presetn();
    write_reg(ADDR_LANE_ENABLE, 32'hB);
    read_check(ADDR_LANE_ENABLE, 32'hB, "write in the first cycle after presetn");
    check_settings(4'hB, 3'd4, "write in the first cycle after presetn");
    pulse_presetn();
    read_check(ADDR_ID, ID_VALUE, "read in the first cycle after presetn");
    pulse_presetn();
    read_reg(12'h00C, rdata, 1'b1);
    check(rdata == 32'h0, "unmapped read in the first cycle after presetn");
    check_settings(4'h0, 3'd4, "settings after presetn");

    // BIST ACCEPTED
    check(bist_starts == 0 && bist_refusals == 0, "BIST request without a write");
    write_reg(ADDR_BIST_CONTROL, 32'h0);
    write_reg(ADDR_BIST_CONTROL, 32'hFFFF_FFFE);
    repeat (10) @(posedge pclk);
    check(bist_starts == 0 && bist_refusals == 0, "BIST_CONTROL write of bit 0 = 0 made a request");
    bist_request();
    poll_bist_status(32'h0000_3F07, 32'h0000_2902, "accepted run", busy_seen);
    check(busy_seen, "busy never seen during the run");
    check(bist_starts == 1 && bist_refusals == 0, "accepted run: start count");
    read_check(ADDR_BIST_CONTROL, 32'h0, "BIST_CONTROL reads zero");

    // BIST REFUSED
    write_reg(ADDR_LANE_ENABLE, 32'h4);
    check_settings(4'h4, 3'd4, "lane enabled for refusal");
    bist_request();
    poll_bist_status(32'h0000_3F07, 32'h0000_2906, "refused with a lane enabled", busy_seen);
    check(bist_starts == 1 && bist_refusals == 1, "refusal with a lane enabled: counts");

    write_reg(ADDR_LANE_ENABLE, 32'h0);
    check_settings(4'h0, 3'd4, "lanes disabled");
    datapath_idle = 1'b0;
    bist_request();
    repeat (20) @(posedge pclk);
    check(bist_starts == 1 && bist_refusals == 2, "refusal with the datapath busy: counts");

    datapath_idle = 1'b1;
    bist_fail_next = 6'b000000;
    bist_request();
    poll_bist_status(32'h0000_3F07, 32'h0000_0002, "accepted run clears refused", busy_seen);
    check(bist_starts == 2 && bist_refusals == 2, "second accepted run: counts");

    // Two writes in a row: the second waits as pending and is refused
    // because the first run is still busy.
    bist_model_cycles = 3000;
    bist_request();
    bist_request();
    repeat (40) @(posedge pclk);
    check(bist_starts == 3 && bist_refusals == 3, "request during a run: counts");
    poll_bist_status(32'h0000_0007, 32'h0000_0005, "request during a run", busy_seen);
    poll_bist_status(32'h0000_0007, 32'h0000_0006, "end of the run after a refusal", busy_seen);
    bist_model_cycles = BIST_MODEL_CYCLES;

    // Requests made while the core is in reset are dropped.
    starts_before = bist_starts;
    refusals_before = bist_refusals;
    rst_n_pin = 1'b0;
    #1;
    check(!bist_busy && !bist_done, "rst_n did not clear the BIST model");
    bist_request();
    check(!reg_bist_req, "BIST request raised while the core is in reset");
    #(RESET_NS);
    rst_n_pin = 1'b1;
    repeat (30) @(posedge pclk);
    check(bist_starts == starts_before && bist_refusals == refusals_before, "request in core reset not dropped");
    read_check(ADDR_BIST_STATUS, 32'h0, "BIST_STATUS after rst_n");

    // A request in flight when presetn is asserted must leave the handshake
    // able to serve the next one.
    bist_request();
    pulse_presetn();
    repeat (30) @(posedge pclk);
    starts_before = bist_starts;
    refusals_before = bist_refusals;
    bist_request();
    repeat (30) @(posedge pclk);
    check(bist_starts + bist_refusals == starts_before + refusals_before + 1, "request after presetn not served");

    // SNAPSHOT VALUES
    order_error = 4'b1010;
    traffic = 1'b1;
    repeat (3000) @(posedge clk);
    traffic = 1'b0;
    wait_snapshot();
    check_counters("random traffic");
    read_check(ADDR_ERROR_STATUS, 32'hA, "ERROR_STATUS");

    // Snapshot age: time from a status change to the setup edge of the
    // first read that shows it.
    @(posedge clk);
    #1;
    order_error = 4'b0101;
    change_time = $realtime;
    do begin
      @(posedge pclk);
      #1;
      setup_time = $realtime;
      apb_sel = 1'b1;
      apb_addr = ADDR_ERROR_STATUS;
      @(posedge pclk);
      #1;
      apb_enable = 1'b1;
      @(negedge pclk);
      rdata = apb_rdata;
      @(posedge pclk);
      #1;
      apb_sel = 1'b0;
      apb_enable = 1'b0;
    end while (rdata != 32'h5 && $realtime - change_time < 2000.0);
    age_cycles = (setup_time + 2.0 * PCLK_HALF_NS - change_time) / (2.0 * PCLK_HALF_NS);
    $display("status change seen by a read after %0.1f pclk cycles", age_cycles);
    check(rdata == 32'h5 && age_cycles <= 12.0, "status change not seen within 12 pclk cycles");

    // Counters wrap.
    traffic = 1'b1;
    traffic_full = 1'b1;
    repeat (66000) @(posedge clk);
    traffic = 1'b0;
    traffic_full = 1'b0;
    wait_snapshot();
    check(expected_commits[0] < 16'd3000, "bench counters did not wrap");
    check_counters("wrapped counters");

    // presetn alone keeps the counters, rst_n alone clears them.
    pulse_presetn();
    read_check(ADDR_LANE_COUNT, 32'h0, "LANE_COUNT_0 right after presetn");
    wait_snapshot();
    check_counters("counters after presetn");
    rst_n_pin = 1'b0;
    repeat (2) @(posedge pclk);
    read_check(ADDR_LANE_COUNT, 32'h0, "LANE_COUNT_0 during rst_n");
    rst_n_pin = 1'b1;
    read_check(ADDR_LANE_COUNT + 12'h4, 32'h0, "LANE_COUNT_1 in the first cycle after rst_n");
    wait_snapshot();
    check_counters("counters after rst_n");

    // TEST MODE
    // The APB domain runs on clk and the resets follow the pins.
    test_mode = 1'b1;
    #1;
    check(pclk == clk, "pclk does not follow clk in test mode");
    @(negedge clk);
    #1;
    check(pclk == clk, "pclk does not follow clk in test mode");
    rst_n_pin = 1'b0;
    presetn_pin = 1'b0;
    #1;
    check(!rst_n && !presetn && !core_reset_pclk_n, "resets do not follow the pins in test mode");
    rst_n_pin = 1'b1;
    presetn_pin = 1'b1;
    #1;
    check(rst_n && presetn && core_reset_pclk_n, "resets do not follow the pins in test mode");
    test_mode = 1'b0;

    $display("oldest snapshot held %0.1f pclk cycles", worst_age_cycles);
    check(worst_age_cycles > 0.0 && worst_age_cycles <= 12.0, "snapshot older than 12 pclk cycles");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
