`timescale 1ns/1ps

module scd_core_tb;
  import scd_bench_pkg::*;

  // CLOCKS

  real  clk_period = 13.333;
  real  clk_rise = 0.0;
  real  pclk_rise = 0.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  bit   pclk_idle = 1'b0;   // pclk held low
  bit   clk_held = 1'b0;    // clk held low from its next falling edge
  int   cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      clk = ~clk & ~clk_held;
      if (clk)
        clk_rise = $realtime;
    end
  end

  initial begin
    #(PCLK_PHASE_NS);
    forever begin
      if (!pclk_idle) begin
        pclk = 1'b1;
        pclk_rise = $realtime;
      end
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  // DESIGN

  logic        syn_valid = 1'b0;
  logic        syn_ready;
  logic [31:0] syn_data = '0;
  logic [1:0]  syn_lane = '0;
  logic [6:0]  syn_round = '0;
  logic        syn_last = 1'b0;
  logic        cor_valid;
  logic        cor_ready = 1'b1;
  logic [31:0] cor_data;
  logic [1:0]  cor_lane;
  logic [6:0]  cor_round;
  logic        cor_last;
  logic        apb_sel = 1'b0;
  // The register file sees pclk through the test clock mux, one cell later
  // than this bench. Inputs change shortly after the edge, as a real master's
  // would, so a zero-delay simulation cannot race the muxed clock.
  localparam realtime APB_DRIVE_NS = 1.0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  scd_core dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .syn_valid  (syn_valid),
    .syn_ready  (syn_ready),
    .syn_data   (syn_data),
    .syn_lane   (syn_lane),
    .syn_round  (syn_round),
    .syn_last   (syn_last),
    .cor_valid  (cor_valid),
    .cor_ready  (cor_ready),
    .cor_data   (cor_data),
    .cor_lane   (cor_lane),
    .cor_round  (cor_round),
    .cor_last   (cor_last),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // REPORTING

  scd_scoreboard book = new();
  string         test_name = "workload";
  real           watchdog_ns = 2.0e6;
  bit            finished = 1'b0;
  bit            judging = 1'b0;

  function automatic void fail(string message);
    book.fail(message);
  endfunction

  task automatic finish_run();
    finished = 1'b1;
    if (book.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors, first: %s", test_name, book.errors, book.first_error);
    $finish;
  endtask

  initial begin
    forever begin
      #5000;
      if (!finished && $realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run %s still going at %0.0f ns", test_name, $realtime));
        finish_run();
      end
    end
  end

  // SYNDROME DRIVER AND CORRECTION MONITOR

  always @(posedge clk) begin
    cycle <= cycle + 1;
    book.now = cycle;
    book.driver_edge(syn_valid, syn_ready, rst_n, judging);
    book.monitor_edge(rst_n, judging, cor_valid, cor_ready, {cor_last, cor_lane, cor_round, cor_data});
    syn_valid <= book.drive_valid;
    syn_lane <= book.drive_lane;
    syn_round <= book.drive_round;
    syn_last <= book.drive_last;
    syn_data <= book.drive_data;
    cor_ready <= book.drive_ready;
  end

  // The syn_ inputs are inverted for half a nanosecond after each falling edge. syn_ready must not follow them,
  // since it may depend on nothing the receiver drives in the same cycle.
  always @(negedge clk) begin
    logic previous;
    logic [42:0] saved;
    if (judging && rst_n) begin
      previous = syn_ready;
      saved = {syn_valid, syn_last, syn_lane, syn_round, syn_data};
      {syn_valid, syn_last, syn_lane, syn_round, syn_data} <= ~saved;
      #0.5;
      if (rst_n && syn_ready !== previous)
        fail($sformatf("syn_ready went from %0d to %0d when syn_ inputs changed in the middle of a cycle", previous,
                       syn_ready));
      {syn_valid, syn_last, syn_lane, syn_round, syn_data} <= saved;
    end
  end

  // APB MASTER

  typedef enum logic [2:0] {
    APB_WRITE,
    APB_READ,
    APB_CHECK,
    APB_UNMAPPED_READ,
    APB_UNMAPPED_WRITE,
    APB_ANY_WRITE       // may be cut short by presetn
  } apb_kind_t;

  typedef struct packed {
    apb_kind_t   kind;
    logic [11:0] address;
    logic [31:0] data;   // write data or the value expected
    logic [31:0] mask;
  } apb_request_t;

  apb_request_t apb_queue [$];
  string        apb_labels [$];
  int           apb_posted = 0;
  int           apb_served = 0;
  logic [31:0]  apb_result = '0;
  bit           apb_done = 1'b0;
  int           apb_waits = 0;
  realtime      apb_done_time = 0.0;
  int           apb_done_cycle = 0;
  event         apb_setup;
  bit           apb_judging = 1'b0;
  int           pclk_since_release = 0;

  always @(posedge pclk) begin
    if (!presetn) begin
      pclk_since_release = 0;
      if (apb_judging && apb_ready)
        fail("apb_ready high while presetn is asserted");
    end else if (pclk_since_release < 1000000)
      pclk_since_release++;
  end

  // RESET PROBE
  // While presetn is asserted and the master is idle, a read of an unmapped word is held in its setup phase and
  // withdrawn at the release. A response register that missed its reset then still shows the error response.
  bit probe_driving = 1'b0;
  int setups_seen = 0;

  initial begin
    forever begin
      @(posedge pclk);
      #(APB_DRIVE_NS + 0.5);
      if (!presetn && apb_served == apb_posted && !probe_driving && !test_mode) begin
        apb_sel = 1'b1;
        apb_enable = 1'b0;
        apb_write = 1'b0;
        apb_addr = 12'h0FC;
        probe_driving = 1'b1;
      end
    end
  end

  always @(posedge pclk) begin
    if (presetn && apb_sel && !apb_enable)
      setups_seen++;
  end

  // From the presetn release until the first setup phase, read data and error must be zero.
  task automatic check_apb_quiet();
    int seen;
    seen = setups_seen;
    #0.5;
    for (int i = 0; i < 16 && presetn && setups_seen == seen; i++) begin
      if (apb_rdata !== '0 || apb_slverr !== 1'b0)
        fail($sformatf("%0d pclk cycles after presetn release and before any access, apb_rdata %h, apb_slverr %0d", i,
                       apb_rdata, apb_slverr));
      @(negedge pclk);
    end
  endtask

  // REGISTER EDGES
  // Outputs of the register file may change only on a rising edge of the clock that runs it (1: pclk, 2: clk).
  int apb_edge_check = 0;

  always @(apb_rdata or apb_slverr or apb_ready) begin
    if (apb_edge_check == 2 && $realtime != clk_rise)
      fail($sformatf("test mode: APB outputs changed %0.3f ns after a rising edge of clk", $realtime - clk_rise));
    else if (apb_edge_check == 1 && presetn && $realtime != pclk_rise)
      fail($sformatf("APB outputs changed %0.3f ns after a rising edge of pclk", $realtime - pclk_rise));
  end

  // Requests queued together go out back to back, with the next setup phase in the cycle after the access phase.
  initial begin
    apb_request_t request;
    string        label;
    bit           write;
    bit           done;
    bit           slverr;
    logic [31:0]  data;
    int           waits;
    int           since;
    forever begin
      @(posedge pclk);
      while (apb_queue.size() > 0) begin
        request = apb_queue.pop_front();
        label = apb_labels.pop_front();
        probe_driving = 1'b0;
        write = request.kind inside {APB_WRITE, APB_UNMAPPED_WRITE, APB_ANY_WRITE};
        apb_sel <= #(APB_DRIVE_NS) 1'b1;
        apb_enable <= #(APB_DRIVE_NS) 1'b0;
        apb_write <= #(APB_DRIVE_NS) write;
        apb_addr <= #(APB_DRIVE_NS) request.address;
        apb_wdata <= #(APB_DRIVE_NS) write ? request.data : book.random_word();
        -> apb_setup;
        @(posedge pclk);
        done = 1'b0;
        slverr = 1'b0;
        data = '0;
        waits = 0;
        since = 0;
        if (presetn) begin
          apb_enable <= #(APB_DRIVE_NS) 1'b1;
          forever begin
            @(posedge pclk);
            if (!presetn)
              break;
            if (waits == 0)
              since = pclk_since_release;
            if (apb_ready) begin
              data = apb_rdata;
              slverr = apb_slverr;
              done = 1'b1;
              apb_done_time = $realtime;
              apb_done_cycle = cycle;
              break;
            end
            waits++;
            if (waits > 64) begin
              fail($sformatf("APB access to %h still waiting after 64 pclk cycles", request.address));
              break;
            end
          end
        end
        apb_sel <= #(APB_DRIVE_NS) 1'b0;
        apb_enable <= #(APB_DRIVE_NS) 1'b0;

        if (done && waits > 0 && since > APB_RELEASE_EDGES)
          fail($sformatf("APB access to %h took %0d wait states, %0d pclk cycles after presetn", request.address,
                         waits, since));
        case (request.kind)
          APB_UNMAPPED_READ:
            if (!done || !slverr || data != '0)
              fail($sformatf("read of unmapped %h: done %0d, apb_slverr %0d, data %h", request.address, done, slverr,
                             data));
          APB_UNMAPPED_WRITE:
            if (!done || !slverr)
              fail($sformatf("write to unmapped %h: done %0d, apb_slverr %0d", request.address, done, slverr));
          APB_ANY_WRITE: ;
          default:
            if (!done)
              fail($sformatf("APB %s %h did not complete", write ? "write to" : "read of", request.address));
            else if (slverr)
              fail($sformatf("APB %s %h answered apb_slverr", write ? "write to" : "read of", request.address));
            else if (request.kind == APB_CHECK && ((data ^ request.data) & request.mask) != '0)
              fail($sformatf("%s: %h reads %h, expected %h under mask %h", label, request.address, data,
                             request.data, request.mask));
        endcase
        if (done && write && !slverr && request.address[11:2] inside {ADDR_LANE_ENABLE[11:2], ADDR_MAX_STEPS[11:2]})
          book.updates++;
        apb_result = data;
        apb_done = done;
        apb_waits = waits;
        apb_served++;
      end
    end
  end

  task automatic apb_post(apb_kind_t kind, logic [11:0] address, logic [31:0] data, string label = "");
    apb_queue.push_back({kind, address, data, 32'hFFFF_FFFF});
    apb_labels.push_back(label);
    apb_posted++;
  endtask

  task automatic apb_wait_all();
    while (apb_served < apb_posted)
      @(posedge pclk);
  endtask

  task automatic apb_call(apb_kind_t kind, logic [11:0] address, logic [31:0] data, logic [31:0] mask, string label);
    int ticket;
    apb_queue.push_back({kind, address, data, mask});
    apb_labels.push_back(label);
    apb_posted++;
    ticket = apb_posted;
    while (apb_served < ticket)
      @(posedge pclk);
  endtask

  task automatic apb_write_word(logic [11:0] address, logic [31:0] data);
    apb_call(APB_WRITE, address, data, '1, "");
  endtask

  task automatic apb_read_word(logic [11:0] address);
    apb_call(APB_READ, address, '0, '1, "");
  endtask

  task automatic apb_check(logic [11:0] address, logic [31:0] value, logic [31:0] mask, string label);
    apb_call(APB_CHECK, address, value, mask, label);
  endtask

  // An access set up in the first pclk cycle after presetn is released gets exactly one wait state.
  task automatic apb_first_check(logic [11:0] address, logic [31:0] value, string label);
    apb_check(address, value, '1, label);
    if (apb_done && apb_waits != 1)
      fail($sformatf("%s: %0d wait states, expected one", label, apb_waits));
  endtask

  task automatic apb_unmapped(logic [11:0] address);
    apb_call(APB_UNMAPPED_READ, address, '0, '1, "");
    apb_call(APB_UNMAPPED_WRITE, address, '1, '1, "");
  endtask

  // WAITS

  task automatic wait_pclk(int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_lane_quiet(int lane);
    int start;
    start = cycle;
    while (book.lane_sending(lane) && cycle - start <= 20000)
      @(posedge clk);
    if (book.lane_sending(lane))
      fail($sformatf("lane %0d rounds still waiting to be sent after 20000 cycles", lane));
  endtask

  task automatic wait_drain(int limit, string what);
    int start;
    start = cycle;
    while (!book.drained() && cycle - start <= limit)
      @(posedge clk);
    if (!book.drained())
      book.give_up(what, limit);
    wait_clk(40);
  endtask

  task automatic wait_packets(int count);
    int start;
    start = cycle;
    while (cycle - start < 20000 && !(book.received[0] >= count && book.received[1] >= count
                                      && book.received[2] >= count && book.received[3] >= count))
      @(posedge clk);
  endtask

  task automatic wait_syn_ready(bit level, int limit, string what);
    int start;
    start = cycle;
    while (syn_ready !== level && cycle - start <= limit)
      @(posedge clk);
    if (syn_ready !== level)
      fail($sformatf("%s: syn_ready not %0d after %0d cycles", what, level, limit));
  endtask

  // SETTINGS

  // A lane is enabled only when none of its rounds is in flight, because the first round after the change must
  // start the window. With a step limit given, MAX_STEPS and LANE_ENABLE are written back to back, and the second
  // write crosses while the first is still in flight.
  task automatic set_lanes(logic [3:0] enables, int steps = -1);
    logic [3:0] was;
    was = book.reg_lane_enable[3:0];
    for (int l = 0; l < LANES; l++)
      if (enables[l] && !was[l])
        wait_lane_quiet(l);
    for (int l = 0; l < LANES; l++)
      if (was[l] && !enables[l])
        book.cut_lane(l);
    if (steps >= 0) begin
      apb_post(APB_WRITE, ADDR_MAX_STEPS, steps);
      apb_post(APB_WRITE, ADDR_LANE_ENABLE, {28'b0, enables});
      apb_wait_all();
      apb_check(ADDR_MAX_STEPS, steps, '1, "MAX_STEPS written back to back");
      apb_check(ADDR_LANE_ENABLE, {28'b0, enables}, '1, "LANE_ENABLE written back to back");
    end else
      apb_write_word(ADDR_LANE_ENABLE, {28'b0, enables});
    book.reg_lane_enable = {28'b0, enables};
    wait_clk(SETTLE_CYCLES);
    if (steps >= 0)
      book.core_steps = book.effective_steps(steps);
    for (int l = 0; l < LANES; l++) begin
      if (was[l] && !enables[l])
        book.close_lane(l);
      if (enables[l] && !was[l]) begin
        book.new_epoch(l);
        book.lane_on[l] = 1'b1;
        book.next_tag[l] = 7'(book.random_word());
      end
    end
  endtask

  task automatic set_steps(int value);
    apb_write_word(ADDR_MAX_STEPS, value);
    wait_clk(SETTLE_CYCLES);
    book.core_steps = book.effective_steps(value);
  endtask

  task automatic check_counters(string what);
    wait_pclk(SNAPSHOT_PCLKS);
    for (int l = 0; l < LANES; l++)
      apb_check(ADDR_LANE_COUNT + 12'(4 * l), {16'(book.overruns[l]), 16'(book.received[l])}, '1,
                $sformatf("%s, LANE_COUNT_%0d", what, l));
    apb_check(ADDR_UNRESOLVED_COUNT, {16'b0, 16'(book.unresolved_total)}, '1, {what, ", UNRESOLVED_COUNT"});
  endtask

  task automatic check_errors(logic [3:0] value, string what);
    wait_pclk(SNAPSHOT_PCLKS);
    apb_check(ADDR_ERROR_STATUS, {28'b0, value}, '1, what);
  endtask

  task automatic check_id();
    apb_read_word(ADDR_ID);
    if (apb_result != book.id_reset)
      fail($sformatf("ID reads %h, expected %h for the model's window of %0d", apb_result, book.id_reset,
                     book.window));
  endtask

  // RESETS

  bit release_settling = 1'b0;
  int core_release_cycle = 0;
  int core_releases = 0;
  realtime core_assert_time = 0.0;
  realtime core_release_time = 0.0;
  bit bist_quiet = 1'b1;   // no BIST request from the bench or a random start can reach the core

  // Reset edges keep 0.5 ns away from every rising clock edge to avoid a race within one time step.
  task automatic safe_moment();
    while ((!clk_held && ($realtime - clk_rise < 0.5 || clk_rise + clk_period - $realtime < 0.5))
           || (!pclk_idle && ($realtime - pclk_rise < 0.5 || pclk_rise + PCLK_PERIOD_NS - $realtime < 0.5)))
      #0.7;
  endtask

  task automatic settle_after_release();
    wait_clk(RELEASE_CYCLES);
    for (int l = 0; l < LANES; l++)
      if (book.closing[l])
        book.close_lane(l);
    book.core_steps = 4;
    release_settling = 1'b0;
  endtask

  task automatic assert_resets(bit core, bit apb);
    safe_moment();
    if (core) begin
      rst_n = 1'b0;
      core_assert_time = $realtime;
      book.core_reset();
    end
    if (apb) begin
      presetn = 1'b0;
      book.apb_reset();

      // Until the register file has seen the rst_n release, the core may take the reset settings at once, so the
      // lanes are cut at the assertion.
      if (!rst_n || $realtime - core_release_time < 3.0 * PCLK_PERIOD_NS)
        book.apb_release();
    end
    #1;
    if (core && judging && (syn_ready || cor_valid))
      fail($sformatf("1 ns after rst_n fell: syn_ready %0d, cor_valid %0d", syn_ready, cor_valid));
    if (apb && apb_judging && apb_ready)
      fail("1 ns after presetn fell: apb_ready high");
  endtask

  task automatic release_resets(bit core, bit apb);
    safe_moment();
    if (core) begin
      rst_n = 1'b1;
      core_release_time = $realtime;
      core_release_cycle = cycle;
      core_releases++;
      book.first_take_cycle = -1;
      if (bist_quiet)
        fork
          watch_no_bist();
        join_none
    end
    if (apb) begin
      if (probe_driving) begin
        apb_sel = 1'b0;
        probe_driving = 1'b0;
      end
      presetn = 1'b1;
      book.apb_release();
      release_settling = 1'b1;
      fork
        settle_after_release();
        check_apb_quiet();
      join_none
    end
  endtask

  // With no BIST request about, syn_ready must come up after rst_n and stay up.
  task automatic watch_no_bist();
    int start;
    int release_number;
    release_number = core_releases;
    start = cycle;
    while (syn_ready !== 1'b1 && cycle - start <= READY_CYCLES && rst_n && core_releases == release_number)
      @(posedge clk);
    for (int i = 0; i < 256 && rst_n && core_releases == release_number; i++) begin
      if (syn_ready !== 1'b1) begin
        fail($sformatf("syn_ready low %0d cycles after rst_n release, with no BIST requested", cycle - start));
        break;
      end
      @(posedge clk);
    end
  endtask

  task automatic check_bist_idle(string what);
    wait_pclk(SNAPSHOT_PCLKS);
    apb_check(ADDR_BIST_STATUS, 32'h0, '1, {what, ", BIST_STATUS with no BIST requested"});
  endtask

  task automatic reset_pulse(bit core, bit apb);
    assert_resets(core, apb);
    #(RESET_NS - 1.0);
    release_resets(core, apb);
  endtask

  // A beat waits on syn_ through the reset and must be taken in the first cycle that syn_ready is high.
  task automatic check_first_take();
    int start;
    start = cycle;
    while (book.first_take_cycle < 0 && cycle - start < READY_CYCLES + 2)
      @(posedge clk);
    if (book.first_take_cycle < 0)
      fail($sformatf("no syndrome beat taken within %0d cycles of rst_n release", READY_CYCLES + 2));
    else if (book.first_take_cycle == core_release_cycle)
      fail("a syndrome beat was taken on the first clk edge after rst_n release");
    else
      book.note($sformatf("rst_n released in cycle %0d, first beat taken %0d cycles later", core_release_cycle,
                          book.first_take_cycle - core_release_cycle));
  endtask

  task automatic wait_settled();
    while (release_settling)
      @(posedge clk);
  endtask

  // Order 1 resets the APB side first and order 2 the core first, each leaving the other side in its random state.
  task automatic power_up(int order);
    bit quiet;
    #1;
    if (order == 1) begin
      presetn = 1'b0;
      #(RESET_NS);
      release_resets(1'b0, 1'b1);
      apb_judging = 1'b1;
      apb_first_check(ADDR_ID, book.id_reset, "first access after presetn");
      wait_clk(3);
      reset_pulse(1'b1, 1'b0);
    end else if (order == 2) begin
      quiet = bist_quiet;
      bist_quiet = 1'b0;
      rst_n = 1'b0;
      #(RESET_NS);
      release_resets(1'b1, 1'b0);
      bist_quiet = quiet;
      judging = 1'b1;
      wait_clk(5);
      reset_pulse(1'b0, 1'b1);
    end else begin
      rst_n = 1'b0;
      presetn = 1'b0;
      #(RESET_NS);
      release_resets(1'b1, 1'b1);
    end
    judging = 1'b1;
    if (order != 1) begin
      apb_judging = 1'b1;
      apb_first_check(ADDR_ID, book.id_reset, "first access after presetn");
    end
    wait_settled();
    for (int l = 0; l < LANES; l++)
      book.lane_on[l] = 1'b0;
    if (!syn_ready) begin
      book.note("syn_ready low after power-up, waiting as for a BIST run left by the random start");
      wait_syn_ready(1'b1, BIST_LIMIT + 1000, "after power-up");
    end
  endtask

  // RUNS

  task automatic run_workload();
    real interval;
    real worst;
    int  copies;

    copies = 3;
    void'($value$plusargs("copies=%d", copies));
    power_up(0);
    check_id();
    book.load_case(CASE_WORKLOAD, "workload");
    set_lanes(4'hF);
    book.pace_lanes(ROUND_PERIOD);
    book.queue_cases(CASE_WORKLOAD, copies);
    while (!book.driver_idle()) begin
      wait_pclk(40);
      apb_read_word(ADDR_LANE_COUNT + 12'(4 * book.random_below(4)));
    end
    wait_drain(4000, "workload");

    worst = 0.0;
    for (int l = 0; l < LANES; l++) begin
      interval = book.lane_interval(l, 2);
      book.note($sformatf("lane %0d: %0d packets, mean interval %0.2f cycles", l, book.header_cycle[l].size(),
                          interval));
      worst = (interval > worst) ? interval : worst;
      if (book.header_cycle[l].size() < 20)
        fail($sformatf("lane %0d: only %0d packets, too few for a throughput figure", l,
                       book.header_cycle[l].size()));
    end
    $display("FIGURE cycles_per_round %0.1f", worst);
    if (worst > real'(ROUND_PERIOD) + 0.05)
      fail($sformatf("mean interval between packets %0.2f cycles, over %0d", worst, ROUND_PERIOD));
    check_counters("workload");
    check_errors(4'h0, "workload");
  endtask

  // Lanes run one at a time, so nothing contends and every packet's latency is its decode plus a constant.
  task automatic run_latency();
    power_up(0);
    check_id();
    book.load_case(CASE_LATENCY, "latency");
    set_lanes(4'hF);
    book.latency_on = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      book.start_pacing(l, ROUND_PERIOD, 3);
      book.queue_case(CASE_LATENCY, l, l);
      wait_drain(40000, $sformatf("latency, lane %0d", l));
    end
    book.latency_on = 1'b0;
    book.note($sformatf("worst latency of a window with four growth steps: %0d cycles", book.latency_long));
    foreach (book.offset_count[offset])
      book.note($sformatf("%0d packets with latency %0d cycles over their decode", book.offset_count[offset], offset));
    book.note($sformatf("%0d packets timed", book.latency_timed));
    if (book.latency_long == 0)
      fail("no window with four growth steps was decoded");
    if (book.latency_timed < book.case_packets[CASE_LATENCY * LANES].size())
      fail($sformatf("only %0d packets timed", book.latency_timed));
    $display("FIGURE latency_cycles %0d", book.latency_worst);
    check_counters("latency");
    check_errors(4'h0, "latency");
  endtask

  task automatic run_bist();
    int  start;
    int  finish;
    int  fall;
    int  rise;
    int  taken;
    int  stretches;
    bit  busy_seen;
    bit  watching;

    power_up(0);
    check_id();

    // a clean run from reset
    wait_syn_ready(1'b1, 100, "before BIST");
    apb_write_word(ADDR_BIST_CONTROL, 32'h1);
    start = cycle;
    fall = -1;
    rise = -1;
    busy_seen = 1'b0;
    fork
      begin
        while (syn_ready && cycle - start < 200)
          @(posedge clk);
        fall = cycle;
        for (int l = 0; l < LANES; l++)
          book.add_round(l, 40'(book.random_word()), book.quiet_outcome('1));
        taken = book.beats_taken;
        while (!syn_ready && cycle - start < BIST_LIMIT + 2000)
          @(posedge clk);
        rise = cycle;
        if (book.beats_taken != taken)
          fail("a syndrome beat was taken during the BIST run");
      end
    join_none
    do begin
      apb_read_word(ADDR_BIST_STATUS);
      busy_seen |= apb_result[STATUS_BUSY];
      if (apb_result[STATUS_REFUSED])
        fail($sformatf("BIST request from reset refused, BIST_STATUS %h", apb_result));
    end while (!apb_result[STATUS_DONE] && cycle - start < BIST_LIMIT + 2000);
    finish = cycle;
    if (apb_result != 32'h2)
      fail($sformatf("BIST_STATUS %h at the end of the run, expected done and no fail bit", apb_result));
    if (!busy_seen)
      fail("BIST_STATUS never showed busy during the run");
    wait_clk(4);
    book.note($sformatf("syn_ready low for %0d cycles during the run", rise - fall));
    if (fall < 0 || rise < 0 || rise - fall < BIST_OPERATIONS || rise - fall > finish - start)
      fail($sformatf("syn_ready low for %0d cycles, expected %0d to %0d", rise - fall, BIST_OPERATIONS,
                     finish - start));
    $display("FIGURE bist_cycles %0d", finish - start);
    if (finish - start >= BIST_LIMIT)
      fail($sformatf("BIST took %0d cycles, limit %0d", finish - start, BIST_LIMIT));
    apb_check(ADDR_BIST_STATUS, 32'h2, '1, "BIST_STATUS after the run");
    wait_drain(200, "beats for disabled lanes after BIST");

    // traffic after the run, and a request under traffic
    book.load_case(CASE_LATENCY, "latency");
    set_lanes(4'hF);
    book.pace_lanes(ROUND_PERIOD);
    for (int l = 0; l < LANES; l++)
      book.queue_case(CASE_LATENCY, 0, l);
    wait_clk(10 * ROUND_PERIOD);
    apb_write_word(ADDR_BIST_CONTROL, 32'h1);
    start = cycle;
    do
      apb_read_word(ADDR_BIST_STATUS);
    while (!apb_result[STATUS_REFUSED] && cycle - start < 400);
    if (apb_result != 32'h6)
      fail($sformatf("BIST_STATUS %h after a request under traffic, expected done and refused (6)", apb_result));
    wait_drain(12000, "traffic around a refused BIST request");
    check_errors(4'h0, "after BIST");

    // an accepted request clears refused and done, and rst_n aborts the run
    set_lanes(4'h0);
    wait_clk(100);
    apb_write_word(ADDR_BIST_CONTROL, 32'h1);
    start = cycle;
    do
      apb_read_word(ADDR_BIST_STATUS);
    while (!apb_result[STATUS_BUSY] && cycle - start < 400);
    if (apb_result != 32'h1)
      fail($sformatf("BIST_STATUS %h after an accepted request, expected busy alone (1)", apb_result));
    apb_write_word(ADDR_BIST_CONTROL, 32'h1);
    start = cycle;
    do
      apb_read_word(ADDR_BIST_STATUS);
    while (!apb_result[STATUS_REFUSED] && cycle - start < 400);
    if (apb_result != 32'h5)
      fail($sformatf("BIST_STATUS %h after a request during a run, expected busy and refused (5)", apb_result));
    reset_pulse(1'b1, 1'b0);
    wait_syn_ready(1'b1, READY_CYCLES, "after rst_n aborted a BIST run");
    wait_pclk(SNAPSHOT_PCLKS);
    apb_check(ADDR_BIST_STATUS, 32'h0, '1, "BIST_STATUS after rst_n aborted the run");
    wait_clk(200);
    if (!syn_ready)
      fail("syn_ready fell again after the aborted BIST run");

    // two requests back to back from idle
    // The second write follows the first by two pclk cycles, while the first request may still be crossing to clk.
    // It must get its own decision, which is a refusal because the first run is then in progress.
    fall = -1;
    rise = -1;
    stretches = 0;
    watching = 1'b1;
    start = cycle;
    fork
      begin
        bit ready_before;
        ready_before = syn_ready;
        while (watching) begin
          @(posedge clk);
          if (ready_before && !syn_ready) begin
            stretches++;
            fall = (fall < 0) ? cycle : fall;
          end
          if (!ready_before && syn_ready && rise < 0)
            rise = cycle;
          ready_before = syn_ready;
        end
      end
    join_none
    apb_post(APB_WRITE, ADDR_BIST_CONTROL, 32'h1);
    apb_post(APB_WRITE, ADDR_BIST_CONTROL, 32'h1);
    apb_wait_all();
    busy_seen = 1'b0;
    do begin
      apb_read_word(ADDR_BIST_STATUS);
      busy_seen |= apb_result[STATUS_BUSY];
    end while (!apb_result[STATUS_DONE] && cycle - start < BIST_LIMIT + 2000);
    if (apb_result != 32'h6)
      fail($sformatf("BIST_STATUS %h after two requests back to back, expected done and refused (6)", apb_result));
    if (!busy_seen)
      fail("BIST_STATUS never showed busy after two requests back to back");

    // one run only
    wait_clk(200);
    wait_pclk(SNAPSHOT_PCLKS);
    apb_check(ADDR_BIST_STATUS, 32'h6, '1, "BIST_STATUS well after two requests back to back");
    watching = 1'b0;
    if (stretches != 1)
      fail($sformatf("syn_ready fell %0d times after two requests back to back, expected once", stretches));
    else if (rise < 0)
      fail($sformatf("syn_ready still low %0d cycles after two requests back to back", cycle - start));
    else if (rise - fall < BIST_OPERATIONS || rise - fall >= BIST_LIMIT)
      fail($sformatf("syn_ready low for %0d cycles after two requests back to back, expected %0d to %0d", rise - fall,
                     BIST_OPERATIONS, BIST_LIMIT));
    else
      book.note($sformatf("two requests back to back: one run, syn_ready low for %0d cycles", rise - fall));

    // a stuck cell in each macro in turn
    check_stuck_cell(0, "u_low", 0, 0, 1'b1);
    check_stuck_cell(1, "u_high", 511, 31, 1'b0);
    check_stuck_cell(2, "u_bank0", 255, 8, 1'b1);
    check_stuck_cell(3, "u_bank1", 128, 16, 1'b0);
    check_stuck_cell(4, "u_bank2", 1, 23, 1'b1);
    check_stuck_cell(5, "u_bank3", 200, 30, 1'b0);
  endtask

  // One full run with a cell of one macro stuck, planted through the SRAM
  // models. It must end with that macro's fail bit (8 + macro) and no other.
  task automatic check_stuck_cell(int macro, string instance_name, int word, int bit_index, bit value);
    int start;
    logic [31:0] expected;
    string stuck;

    stuck = $sformatf("%s word %0d bit %0d stuck at %0d", instance_name, word, bit_index, value);
    sky130_sram_fault_pkg::instance_name = instance_name;
    sky130_sram_fault_pkg::word = word;
    sky130_sram_fault_pkg::bit_index = bit_index;
    sky130_sram_fault_pkg::value = value;
    sky130_sram_fault_pkg::armed = 1'b1;
    wait_syn_ready(1'b1, 100, {"before BIST with ", stuck});
    apb_write_word(ADDR_BIST_CONTROL, 32'h1);
    start = cycle;
    do
      apb_read_word(ADDR_BIST_STATUS);
    while (!apb_result[STATUS_BUSY] && cycle - start < 400);
    if (!apb_result[STATUS_BUSY])
      fail($sformatf("BIST_STATUS %h after a request with %s, expected busy", apb_result, stuck));
    do
      apb_read_word(ADDR_BIST_STATUS);
    while (!apb_result[STATUS_DONE] && cycle - start < BIST_LIMIT + 2000);
    sky130_sram_fault_pkg::armed = 1'b0;
    expected = 32'h2 | (32'h1 << (8 + macro));
    if (apb_result != expected)
      fail($sformatf("BIST_STATUS %h after a run with %s, expected %h", apb_result, stuck, expected));
    else
      book.note($sformatf("%s: BIST_STATUS %h", stuck, apb_result));
  endtask

  task automatic run_decode();
    power_up(0);
    check_id();
    book.load_case(CASE_DECODE, "decode");
    set_lanes(4'hF);
    book.round_gap_percent = 5;
    book.ready_percent = 90;
    book.queue_cases(CASE_DECODE, 1);
    wait_drain(60000, "decode");

    // dense errors on every lane with cor_ready at random
    book.load_case(CASE_DENSE, "dense");
    book.ready_percent = 50;
    book.queue_cases(CASE_DENSE, 1);
    wait_drain(60000, "dense");

    // every pair of sites in one round, on every lane
    book.load_case(CASE_PAIRS, "pairs");
    book.ready_percent = 90;
    for (int l = 0; l < LANES; l++)
      book.queue_case(CASE_PAIRS, 0, l);
    wait_drain(200000, "pairs");
    book.ready_percent = 100;
    check_counters("decode");
    check_errors(4'h0, "decode");
  endtask

  task automatic run_registers();
    logic [11:0] address;

    power_up(0);
    check_id();
    apb_edge_check = 1;

    // reset values
    apb_check(ADDR_LANE_ENABLE, 32'h0, '1, "LANE_ENABLE reset value");
    apb_check(ADDR_MAX_STEPS, MAX_STEPS_RESET, '1, "MAX_STEPS reset value");
    apb_check(ADDR_BIST_CONTROL, 32'h0, '1, "BIST_CONTROL reads zero");
    wait_pclk(SNAPSHOT_PCLKS);
    apb_check(ADDR_BIST_STATUS, 32'h0, '1, "BIST_STATUS reset value");
    apb_check(ADDR_ERROR_STATUS, 32'h0, '1, "ERROR_STATUS reset value");
    for (int l = 0; l < LANES; l++)
      apb_check(ADDR_LANE_COUNT + 12'(4 * l), 32'h0, '1, "LANE_COUNT reset value");
    apb_check(ADDR_UNRESOLVED_COUNT, 32'h0, '1, "UNRESOLVED_COUNT reset value");

    // map
    for (int word = 0; word < 64; word++) begin
      address = 12'(4 * word);
      if (address inside {ADDR_ID, ADDR_LANE_ENABLE, ADDR_MAX_STEPS, ADDR_BIST_CONTROL, ADDR_BIST_STATUS,
                          ADDR_ERROR_STATUS, ADDR_UNRESOLVED_COUNT} || (address >= ADDR_LANE_COUNT && address < 12'h030))
        continue;
      apb_unmapped(address + 12'(word % 4));
    end
    apb_unmapped(12'h100);
    apb_unmapped(12'h400);
    apb_unmapped(12'h800);
    apb_unmapped(12'hFFC);
    apb_check(ADDR_LANE_ENABLE, 32'h0, '1, "LANE_ENABLE after writes to unmapped addresses");
    apb_check(ADDR_MAX_STEPS, MAX_STEPS_RESET, '1, "MAX_STEPS after writes to unmapped addresses");

    // read-write fields
    apb_write_word(ADDR_LANE_ENABLE, 32'hFFFF_FFF0);
    apb_check(ADDR_LANE_ENABLE, 32'h0, '1, "LANE_ENABLE holds bits 3:0 only");
    for (int value = 0; value < 8; value++) begin
      apb_write_word(ADDR_MAX_STEPS, 32'hFFFF_FFF8 | value);
      apb_check(ADDR_MAX_STEPS, value, '1, "MAX_STEPS holds bits 2:0 as written");
    end
    apb_write_word(ADDR_LANE_ENABLE + 12'h1, 32'h3);
    apb_check(ADDR_LANE_ENABLE + 12'h2, 32'h3, '1, "LANE_ENABLE with address bits 1:0 set");
    apb_write_word(ADDR_MAX_STEPS + 12'h3, 32'h2);
    apb_check(ADDR_MAX_STEPS, 32'h2, '1, "MAX_STEPS written with address bits 1:0 set");
    apb_write_word(ADDR_LANE_ENABLE, 32'h0);
    apb_write_word(ADDR_MAX_STEPS, MAX_STEPS_RESET);

    // back-to-back transfers
    apb_post(APB_WRITE, ADDR_MAX_STEPS, 32'h3);
    apb_post(APB_CHECK, ADDR_MAX_STEPS, 32'h3, "read right after a write");
    apb_post(APB_CHECK, ADDR_ID, book.id_reset, "second of two reads back to back");
    apb_post(APB_WRITE, ADDR_MAX_STEPS, 32'h1);
    apb_post(APB_WRITE, ADDR_LANE_ENABLE, 32'h0);
    apb_post(APB_CHECK, ADDR_MAX_STEPS, 32'h1, "first of two writes back to back");
    apb_post(APB_CHECK, ADDR_LANE_ENABLE, 32'h0, "second of two writes back to back");
    apb_post(APB_WRITE, ADDR_LANE_ENABLE, 32'h5);
    apb_post(APB_CHECK, ADDR_LANE_ENABLE, 32'h5, "LANE_ENABLE read right after a write");
    apb_post(APB_WRITE, ADDR_LANE_ENABLE, 32'h0);
    apb_post(APB_CHECK, ADDR_LANE_ENABLE, 32'h0, "LANE_ENABLE read right after a write");
    apb_wait_all();
    apb_write_word(ADDR_MAX_STEPS, MAX_STEPS_RESET);

    // read-only registers ignore writes
    apb_write_word(ADDR_ID, 32'h0);
    apb_write_word(ADDR_BIST_CONTROL, 32'h0);
    apb_write_word(ADDR_BIST_STATUS, 32'hFFFF_FFFF);
    apb_write_word(ADDR_ERROR_STATUS, 32'hFFFF_FFFF);
    for (int l = 0; l < LANES; l++)
      apb_write_word(ADDR_LANE_COUNT + 12'(4 * l), 32'hFFFF_FFFF);
    apb_write_word(ADDR_UNRESOLVED_COUNT, 32'hFFFF_FFFF);
    wait_pclk(SNAPSHOT_PCLKS);
    apb_check(ADDR_ID, book.id_reset, '1, "ID after a write");
    apb_check(ADDR_BIST_STATUS, 32'h0, '1, "BIST_STATUS after writes");
    apb_check(ADDR_ERROR_STATUS, 32'h0, '1, "ERROR_STATUS after a write");
    for (int l = 0; l < LANES; l++)
      apb_check(ADDR_LANE_COUNT + 12'(4 * l), 32'h0, '1, "LANE_COUNT after a write");
    apb_check(ADDR_UNRESOLVED_COUNT, 32'h0, '1, "UNRESOLVED_COUNT after a write");
    if (!syn_ready)
      fail("syn_ready low after BIST_CONTROL was written with 0");

    // enables and step limits as seen at the ports
    set_lanes(4'h5);
    for (int l = 0; l < LANES; l++) begin
      book.start_pacing(l, 0, 0);
      book.queue_probe(l, book.core_steps);
    end
    wait_drain(3000, "probe with lanes 0 and 2 enabled");
    set_lanes(4'hF);
    for (int value = 1; value <= 8; value++) begin
      set_steps(value % 8);
      for (int l = 0; l < LANES; l++)
        book.queue_probe(l, book.core_steps);
      wait_drain(3000, $sformatf("probe with MAX_STEPS %0d", value % 8));
    end
    set_lanes(4'h3, 2);
    for (int l = 0; l < LANES; l++)
      book.queue_probe(l, book.core_steps);
    wait_drain(3000, "probe after MAX_STEPS 2 and LANE_ENABLE 3 back to back");
    set_lanes(4'hF, 3);
    for (int l = 0; l < LANES; l++)
      book.queue_probe(l, book.core_steps);
    wait_drain(3000, "probe after MAX_STEPS 3 and LANE_ENABLE F back to back");
    check_counters("probes");
    check_errors(4'h0, "probes");
    apb_edge_check = 0;
    test_mode_registers();
    steps_lowered();
    test_mode_decode();
  endtask

  // APB transfer driven in step with clk, for test mode. Zero wait states are expected.
  task automatic clk_transfer(bit write, logic [11:0] address, logic [31:0] data, logic [31:0] expected,
                              string label);
    @(posedge clk);
    #(APB_DRIVE_NS);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    @(posedge clk);
    #(APB_DRIVE_NS);
    apb_enable = 1'b1;
    @(negedge clk);
    if (apb_ready !== 1'b1 || apb_slverr !== 1'b0)
      fail($sformatf("test mode: %s, apb_ready %0d and apb_slverr %0d in the access phase", label, apb_ready,
                     apb_slverr));
    else if (!write && apb_rdata !== expected)
      fail($sformatf("test mode: %s reads %h, expected %h", label, apb_rdata, expected));
    @(posedge clk);
    #(APB_DRIVE_NS);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  // With test_mode high the register file runs on clk. Rounds and resets are quiet meanwhile.
  task automatic test_mode_registers();
    logic [31:0] enables;
    enables = book.reg_lane_enable;
    apb_wait_all();
    wait_pclk(2);
    @(posedge clk);
    #(APB_DRIVE_NS);
    test_mode = 1'b1;
    wait_clk(4);
    apb_edge_check = 2;
    clk_transfer(1'b1, ADDR_LANE_ENABLE, 32'hA, '0, "LANE_ENABLE write");
    clk_transfer(1'b0, ADDR_LANE_ENABLE, '0, 32'hA, "LANE_ENABLE");
    clk_transfer(1'b0, ADDR_ID, '0, book.id_reset, "ID");
    clk_transfer(1'b1, ADDR_LANE_ENABLE, enables, '0, "LANE_ENABLE write back");
    clk_transfer(1'b0, ADDR_LANE_ENABLE, '0, enables, "LANE_ENABLE written back");
    apb_edge_check = 0;
    wait_clk(4);
    @(posedge clk);
    #(APB_DRIVE_NS);
    test_mode = 1'b0;
    wait_pclk(4);
    apb_check(ADDR_LANE_ENABLE, enables, '1, "LANE_ENABLE after test mode");
  endtask

  // STEP LIMIT LOWERED DURING A DECODE
  // These rounds, repeated, leave sites active after four growth steps, so every window decodes to its limit.
  localparam logic [39:0] ACTIVE_ROUNDS [5] = '{40'h00_0224_0000, 40'h00_0080_0800, 40'h00_1000_0201,
                                               40'h02_0000_0410, 40'h41_0000_0C04};

  // MAX_STEPS 3 is lowered to 1 while a window decodes, one cycle later in each trial, and set back to 3 before
  // the next trial's window. A change during a decode applies from its next growth step, so no decode may run
  // more than 3 steps or past the latency limit, and one that has already run two steps must stop there.
  task automatic steps_lowered();
    int      trials;
    int      rounds;
    int      completing;
    int      offset;
    int      first_offset;
    int      last_offset;
    int      start;
    int      steps;
    int      latency;
    int      worst;
    int      seen [8];
    expect_t unchecked;

    trials = 40;
    void'($value$plusargs("trials=%d", trials));
    wait_drain(4000, "before the step limit trials");
    set_lanes(4'h0);
    set_lanes(4'h1, 3);
    unchecked = book.quiet_outcome('1);
    book.start_pacing(0, ROUND_PERIOD, 0);
    rounds = book.window + 2 * trials;
    for (int i = 0; i < rounds; i++)
      book.add_round(0, ACTIVE_ROUNDS[i % 5], unchecked);

    seen = '{default: 0};
    first_offset = 1000;
    last_offset = 0;
    for (int trial = 0; trial < trials; trial++) begin
      completing = book.window - 1 + 2 * trial;
      while (book.accept_cycle[0].size() <= completing)
        @(posedge clk);
      wait_clk(5 + trial);
      apb_write_word(ADDR_MAX_STEPS, 32'h1);
      offset = apb_done_cycle - book.accept_cycle[0][completing];
      first_offset = (offset < first_offset) ? offset : first_offset;
      last_offset = (offset > last_offset) ? offset : last_offset;
      start = cycle;
      while (book.header_steps[0].size() <= 2 * trial && cycle - start < 400)
        @(posedge clk);
      if (book.header_steps[0].size() <= 2 * trial) begin
        fail($sformatf("no packet for the window of trial %0d", trial));
        break;
      end
      steps = book.header_steps[0][2 * trial];
      seen[steps]++;
      if (book.trace)
        book.note($sformatf("MAX_STEPS 1 written %0d cycles after the completing beat: %0d steps", offset, steps));
      apb_write_word(ADDR_MAX_STEPS, 32'h3);
    end
    wait_drain(4000, "step limit trials");

    // every packet, trial or not
    worst = 0;
    for (int k = 0; k < book.header_steps[0].size() && k + book.window - 1 < book.accept_cycle[0].size(); k++) begin
      latency = book.header_cycle[0][k] - book.accept_cycle[0][k + book.window - 1];
      worst = (latency > worst) ? latency : worst;
      if (book.header_steps[0][k] > 3)
        fail($sformatf("packet %0d of the step limit trials: %0d growth steps, over both limits 3 and 1", k,
                       book.header_steps[0][k]));
      if (latency > LATENCY_LIMIT)
        fail($sformatf("packet %0d of the step limit trials: latency %0d cycles, limit %0d", k, latency,
                       LATENCY_LIMIT));
    end
    book.note($sformatf("MAX_STEPS 3 lowered to 1 from %0d to %0d cycles after the completing beat: %0d, %0d and %0d decodes of 1, 2 and 3 steps, worst latency %0d cycles",
                        first_offset, last_offset, seen[1], seen[2], seen[3], worst));
    if (seen[2] == 0)
      fail("no trial stopped after two steps, so the lowered limit never took effect during a decode");
    set_steps(4);
  endtask

  // TEST MODE DECODE
  // The two defects of a single data error on edge 40, between quiet rounds, give the correction of edge 40 alone.
  localparam logic [39:0] EDGE_40_DEFECTS = 40'h00_0042_0000;   // sites (3,2) and (4,2)

  task automatic queue_edge_pair(int lane);
    expect_t pair;
    pair.tag = '0;
    pair.beats = {32'h0, 32'h0000_0100, 32'h0, 32'h0000_0020};
    pair.care = {{96{1'b1}}, 32'hFFFF_FFF1};
    pair.timed = 1'b0;
    pair.cycles = '0;
    book.start_pacing(lane, ROUND_PERIOD, 0);
    for (int i = 0; i < 2; i++)
      book.add_round(lane, '0, book.quiet_outcome('0));
    book.add_round(lane, EDGE_40_DEFECTS, pair);
    for (int i = 0; i < book.window - 1; i++)
      book.add_round(lane, '0, book.quiet_outcome('0));
  endtask

  // Lanes enabled over APB on clk, in test mode.
  task automatic clk_lanes(logic [3:0] enables);
    logic [3:0] was;
    was = book.reg_lane_enable[3:0];
    for (int l = 0; l < LANES; l++)
      if (enables[l] && !was[l])
        wait_lane_quiet(l);
    clk_transfer(1'b1, ADDR_LANE_ENABLE, {28'b0, enables}, '0, "LANE_ENABLE write");
    clk_transfer(1'b0, ADDR_LANE_ENABLE, '0, {28'b0, enables}, "LANE_ENABLE");
    book.reg_lane_enable = {28'b0, enables};
    wait_clk(SETTLE_CYCLES);
    for (int l = 0; l < LANES; l++)
      if (enables[l] && !was[l]) begin
        book.new_epoch(l);
        book.lane_on[l] = 1'b1;
        book.next_tag[l] = 7'(book.random_word());
      end
  endtask

  // The same streams run in functional mode and then in test mode with scan_en low, pclk idle and both resets
  // pulsed from their pins. Packets must match one for one.
  task automatic test_mode_decode();
    wait_drain(4000, "before the test mode decode");
    set_lanes(4'h0);
    set_steps(4);
    book.load_case(CASE_WORKLOAD, "workload");

    // functional mode
    book.record = 1'b1;
    set_lanes(4'h1);
    queue_edge_pair(0);
    wait_drain(3000, "edge 40 pair in functional mode");
    set_lanes(4'hF);
    book.pace_lanes(ROUND_PERIOD);
    book.queue_cases(CASE_WORKLOAD, 1);
    wait_drain(8000, "workload in functional mode");
    book.keep_reference();

    // test mode
    apb_wait_all();
    pclk_idle = 1'b1;
    wait_clk(8);
    @(posedge clk);
    #(APB_DRIVE_NS);
    test_mode = 1'b1;
    wait_clk(4);
    reset_pulse(1'b1, 1'b1);
    wait_settled();
    wait_syn_ready(1'b1, READY_CYCLES, "test mode, after both resets");
    apb_edge_check = 2;
    clk_lanes(4'h1);
    queue_edge_pair(0);
    wait_drain(3000, "edge 40 pair in test mode");
    clk_lanes(4'hF);
    book.pace_lanes(ROUND_PERIOD);
    book.queue_cases(CASE_WORKLOAD, 1);
    wait_drain(8000, "workload in test mode");
    book.compare_reference("test mode against functional mode");
    book.record = 1'b0;
    apb_edge_check = 0;

    // a BIST request dropped by rst_n from its pin while clk is held
    // The request is written with every lane disabled and reaches the core's synchronizer three cycles later.
    // The reset acts at once in test mode, so nothing of the request may survive to start a run.
    for (int l = 0; l < LANES; l++)
      book.cut_lane(l);
    clk_transfer(1'b1, ADDR_LANE_ENABLE, 32'h0, '0, "LANE_ENABLE write");
    book.reg_lane_enable = '0;
    wait_clk(SETTLE_CYCLES);
    for (int l = 0; l < LANES; l++)
      book.close_lane(l);
    clk_transfer(1'b1, ADDR_BIST_CONTROL, 32'h1, '0, "BIST_CONTROL write");
    wait_clk(3);
    @(negedge clk);
    clk_held = 1'b1;
    #(clk_period);
    assert_resets(1'b1, 1'b0);
    #(RESET_NS - 1.0);
    release_resets(1'b1, 1'b0);
    #(clk_period);
    clk_held = 1'b0;
    wait_syn_ready(1'b1, READY_CYCLES, "test mode, after rst_n with clk held");
    wait_clk(300);
    clk_transfer(1'b0, ADDR_BIST_STATUS, '0, 32'h0, "BIST_STATUS after rst_n dropped a request with clk held");

    // functional mode again
    @(posedge clk);
    #(APB_DRIVE_NS);
    test_mode = 1'b0;
    assert_resets(1'b1, 1'b1);
    pclk_idle = 1'b0;
    #(RESET_NS - 1.0);
    release_resets(1'b1, 1'b1);
    apb_first_check(ADDR_LANE_ENABLE, 32'h0, "first access after test mode");
    wait_settled();
  endtask

  task automatic run_backpressure();
    int start;
    int low;
    int most;
    int taken;

    power_up(0);
    check_id();
    book.load_case(CASE_WORKLOAD, "workload");
    set_lanes(4'hF);
    book.round_gap_percent = 5;
    book.beat_gap_percent = 10;
    book.ready_percent = 0;
    book.queue_cases(CASE_WORKLOAD, 3);

    // fill until syn_ready stays low
    start = cycle;
    low = 0;
    while (low < 200 && cycle - start < 20000) begin
      @(posedge clk);
      low = syn_ready ? 0 : low + 1;
      for (int l = 0; l < LANES; l++)
        if (book.rounds_taken[l] > SLOTS + book.headers[l] + 1)
          fail($sformatf("lane %0d took %0d rounds with %0d packets offered, over %0d slots", l,
                         book.rounds_taken[l], book.headers[l], SLOTS));
    end
    most = 0;
    for (int l = 0; l < LANES; l++)
      most = (book.rounds_taken[l] > most) ? book.rounds_taken[l] : most;
    book.note($sformatf("syn_ready held low with %0d, %0d, %0d and %0d rounds taken, %0d packets offered",
                        book.rounds_taken[0], book.rounds_taken[1], book.rounds_taken[2], book.rounds_taken[3],
                        book.headers[0] + book.headers[1] + book.headers[2] + book.headers[3]));
    if (low < 200)
      fail("syn_ready never stayed low while cor_ready was held low");
    if (most < SLOTS - 2)
      fail($sformatf("syn_ready fell with at most %0d rounds in a lane, before the %0d slots were full", most, SLOTS));

    // hold, then release
    taken = book.beats_taken;
    wait_clk(300);
    if (book.beats_taken != taken)
      fail("syndrome beats taken while every buffer was full");
    book.ready_percent = 60;
    wait_clk(2000);
    book.ready_percent = 100;
    wait_drain(40000, "backpressure");
    check_counters("backpressure");
    check_errors(4'h0, "backpressure");
  endtask

  task automatic run_lanes();
    int  start;
    int  low;
    real interval;

    power_up(0);
    check_id();
    book.load_case(CASE_WORKLOAD, "workload");
    set_lanes(4'hF);

    // tags that break the order
    book.pace_lanes(ROUND_PERIOD);
    book.queue_case(CASE_WORKLOAD, 0, 0, 5, ITEM_DROPPED);
    book.queue_case(CASE_WORKLOAD, 1, 1, 6, ITEM_SECOND_ONLY);
    book.queue_case(CASE_WORKLOAD, 2, 2, 7, ITEM_FIRST_ONLY);
    book.queue_case(CASE_WORKLOAD, 3, 3);
    wait_drain(6000, "rounds around broken tags");
    check_errors(4'h7, "order errors of lanes 0 to 2");

    // disable clears the order error, enable starts a fresh window
    set_lanes(4'h8);
    check_errors(4'h0, "order errors after disable");
    set_lanes(4'hF);

    // lane 3 fills every slot while cor_ready is low
    book.ready_percent = 0;
    for (int l = 0; l < 3; l++) begin
      book.start_pacing(l, ROUND_PERIOD, 4 + 19 * l);
      book.queue_case(CASE_WORKLOAD, l, l);
      book.queue_case(CASE_WORKLOAD, l, l);
    end
    book.start_pacing(3, 0, 0);
    for (int copy = 0; copy < 3; copy++)
      book.queue_case(CASE_WORKLOAD, 3, 3);
    start = cycle;
    low = 0;
    while (low < 50 && cycle - start < 8000) begin
      @(posedge clk);
      low = syn_ready ? 0 : low + 1;
    end
    book.note($sformatf("syn_ready low with %0d, %0d, %0d and %0d rounds taken", book.rounds_taken[0],
                        book.rounds_taken[1], book.rounds_taken[2], book.rounds_taken[3]));
    if (low < 50 || book.rounds_taken[3] < SLOTS - 2)
      fail($sformatf("lane 3 did not fill its slots: %0d rounds taken, syn_ready low for %0d cycles",
                     book.rounds_taken[3], low));

    // disable lane 3 under backpressure
    set_lanes(4'h7);
    if (!syn_ready)
      fail($sformatf("syn_ready still low %0d cycles after lane 3 was disabled", SETTLE_CYCLES));
    book.lateness_from = cycle + 300;
    for (int l = 0; l < 3; l++)
      book.worst_lateness[l] = 0;
    wait_clk(600);
    book.ready_percent = 100;
    for (int l = 0; l < LANES; l++)
      wait_lane_quiet(l);
    wait_drain(8000, "lanes 0 to 2 after lane 3 was disabled");
    for (int l = 0; l < 3; l++) begin
      interval = book.lane_interval(l, book.headers[l] > 40 ? book.headers[l] - 30 : 2);
      book.note($sformatf("lane %0d: rounds at most %0d cycles late, packet interval %0.2f cycles", l,
                          book.worst_lateness[l], interval));
      if (book.worst_lateness[l] > 16)
        fail($sformatf("lane %0d rounds up to %0d cycles late after lane 3 was disabled", l, book.worst_lateness[l]));
      if (interval > real'(ROUND_PERIOD) + 0.05)
        fail($sformatf("lane %0d packet interval %0.2f cycles after lane 3 was disabled", l, interval));
    end
    book.note($sformatf("%0d lane 3 packets seen in all", book.received[3]));

    // lane 3 back with a fresh window
    set_lanes(4'hF);
    book.pace_lanes(ROUND_PERIOD);
    book.queue_cases(CASE_WORKLOAD, 1);
    wait_drain(6000, "lane 3 enabled again");
    check_errors(4'h0, "after lane 3 was enabled again");

    // lane 1 disabled while packets are part sent
    book.ready_percent = 50;
    book.pace_lanes(ROUND_PERIOD);
    book.queue_cases(CASE_WORKLOAD, 1);
    start = cycle;
    low = book.received[1] + 12;
    while (cycle - start < 4000 && !(book.received[1] >= low && book.beat_count > 0 && book.offer_lane == 1))
      @(posedge clk);
    if (cycle - start >= 4000)
      fail("lane 1 sent no packet to disable it in the middle of");
    set_lanes(4'hD);
    wait_lane_quiet(1);
    wait_drain(8000, "lanes 0, 2 and 3 after lane 1 was disabled");
    book.ready_percent = 100;
    set_lanes(4'hF);
    book.pace_lanes(ROUND_PERIOD);
    book.queue_cases(CASE_WORKLOAD, 1);
    wait_drain(6000, "lane 1 enabled again");
    check_errors(4'h0, "after lane 1 was enabled again");
    disable_sweep();
    check_errors(4'h0, "after the disable sweep");
    carry_after_disable();
    same_stream();
  endtask

  // A measurement error at the probe's site leaves that site in every lane's carry. Lanes 1 and 3 are then disabled
  // and enabled again, and their first new round holds a lone defect at the same site, which must be counted and
  // peeled as in the probe. Lanes 0 and 2 stay enabled, and their next round's pushed defect must stay consumed.
  task automatic carry_after_disable();
    logic [39:0] site;
    expect_t     measured;
    expect_t     consumed;
    expect_t     outcome;
    logic [5:0]  counted;

    wait_drain(8000, "before the carry check");
    site = book.probe_rounds[1];
    measured.tag = '0;
    measured.beats = {96'b0, 16'b0, 6'd1, 6'd1, 3'd1, 1'b0};   // one defect, pushed, after one growth step
    measured.care = '1;
    measured.timed = 1'b0;
    measured.cycles = '0;
    consumed = measured;
    consumed.beats = '0;

    // push on every lane
    for (int l = 0; l < LANES; l++) begin
      book.start_pacing(l, 0, 0);
      book.add_round(l, site, measured);
      book.add_round(l, site, consumed);
      for (int i = 2; i < book.window; i++)
        book.add_round(l, '0, book.quiet_outcome('0));
    end
    wait_drain(4000, "measurement error on every lane");

    set_lanes(4'h5);
    set_lanes(4'hF);

    // fresh windows on lanes 1 and 3, the old ones go on
    book.record = 1'b1;
    for (int l = 0; l < LANES; l++)
      book.recorded[l].delete();
    for (int l = 1; l < LANES; l += 2)
      for (int i = 1; i < book.probe_rounds.size(); i++) begin
        outcome = book.quiet_outcome(book.probe_rounds[i]);
        if (i == 1) begin
          outcome.beats = book.probe_packets[book.core_steps];
          outcome.care = '1;
        end
        book.add_round(l, book.probe_rounds[i], outcome);
      end
    for (int l = 0; l < LANES; l += 2)
      for (int i = 1; i < book.window; i++)
        book.add_round(l, '0, book.quiet_outcome('0));
    wait_drain(4000, "lanes 1 and 3 enabled again after a push");
    book.record = 1'b0;

    for (int l = 0; l < LANES; l++) begin
      if (book.recorded[l].size() == 0) begin
        fail($sformatf("carry: no packet from lane %0d", l));
        continue;
      end
      counted = book.recorded[l][0][9:4];
      if (l % 2 == 1 && counted != 6'd1)
        fail($sformatf("carry: lane %0d counts %0d defects in its first round after the disable, not 1, %s", l,
                       counted, "so the carry from before the disable was kept"));
      if (l % 2 == 0 && counted != 6'd0)
        fail($sformatf("carry: lane %0d counts %0d defects in the round after its push, not 0, %s", l, counted,
                       "so its carry was lost when lanes 1 and 3 were disabled"));
      book.recorded[l].delete();
    end
  endtask

  // The four lanes are identical, so one random stream sent to all of them must give the same packets, each the
  // same number of cycles after its completing beat. The lanes take their rounds in turn, 75 cycles apart, so a
  // packet has left before the next lane's round arrives and nothing contends. The densities run from sparse to
  // overrun.
  task automatic same_stream();
    localparam int PACE = 4 * ROUND_PERIOD;
    int          permille [4];
    logic [39:0] defects;
    int          latency;
    int          reference;
    int          mismatches;

    permille = '{20, 50, 100, 160};
    wait_drain(8000, "before the same stream on every lane");
    set_lanes(4'h0);
    set_lanes(4'hF);
    book.record = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      book.recorded[l].delete();
      book.start_pacing(l, PACE, ROUND_PERIOD * l);
    end
    for (int block = 0; block < 4; block++)
      for (int i = 0; i < 20; i++) begin
        defects = '0;
        for (int s = 0; s < 40; s++)
          defects[s] = book.random_below(1000) < permille[block];
        for (int l = 0; l < LANES; l++)
          book.add_round(l, defects, book.quiet_outcome('1));
      end
    wait_drain(4 * 20 * PACE + 2000, "same stream on every lane");
    book.record = 1'b0;

    // packets and their timing against lane 0
    mismatches = 0;
    for (int l = 1; l < LANES; l++) begin
      if (book.recorded[l].size() != book.recorded[0].size() || book.header_cycle[l].size() != book.header_cycle[0].size())
        fail($sformatf("same stream: lane %0d gave %0d packets, lane 0 %0d", l, book.recorded[l].size(),
                       book.recorded[0].size()));
      for (int k = 0; k < book.recorded[l].size() && k < book.recorded[0].size(); k++)
        if (book.recorded[l][k] != book.recorded[0][k]) begin
          mismatches++;
          if (mismatches <= 4)
            fail($sformatf("same stream: packet %0d of lane %0d is %h, lane 0 gave %h", k, l, book.recorded[l][k],
                           book.recorded[0][k]));
        end
      for (int k = 0; k < book.header_cycle[l].size() && k < book.header_cycle[0].size()
                      && k + book.window - 1 < book.accept_cycle[0].size(); k++) begin
        latency = book.header_cycle[l][k] - book.accept_cycle[l][k + book.window - 1];
        reference = book.header_cycle[0][k] - book.accept_cycle[0][k + book.window - 1];
        if (latency != reference) begin
          mismatches++;
          if (mismatches <= 4)
            fail($sformatf("same stream: packet %0d of lane %0d left %0d cycles after its completing beat, lane 0 %0d",
                           k, l, latency, reference));
        end
      end
    end
    book.note($sformatf("same stream: %0d packets on each lane, %0d differences from lane 0",
                        book.recorded[0].size(), mismatches));
    for (int l = 0; l < LANES; l++)
      book.recorded[l].delete();
  endtask

  // A lane is disabled and enabled again at moments spread over its commits, with cor_ready held low from the
  // start, so that its masks wait in the peeler, the offer register and the mask store. On odd moments two rounds
  // of a busy lane come first and commit the two oldest rounds of its window into both peeler stages, which leaves
  // the lane's first mask in the offer register. A packet of the lane already on cor_ must complete, and nothing
  // else of its old window may follow. cor_ready is random afterwards, so the last beat of that packet is
  // sometimes held while the lane's next mask waits behind it.
  task automatic disable_sweep();
    int lane;
    int busy;
    int hold;
    int moments;
    moments = 48;
    void'($value$plusargs("moments=%d", moments));
    for (int moment = 0; moment < moments; moment++) begin
      lane = (moment / 2) % LANES;
      busy = (lane + 1) % LANES;
      hold = 30 + 8 * moment;
      book.ready_percent = 0;
      book.start_pacing(lane, 1, moment % 2 == 0 ? 0 : 100);
      book.start_pacing(busy, 1, moment % 2 == 0 ? 100 : 0);
      book.queue_probe(lane, book.core_steps);
      book.queue_probe(lane, book.core_steps);
      for (int i = 0; i < 2; i++)
        book.add_round(busy, '0, book.quiet_outcome('0));
      wait_clk(hold);

      // rounds not yet sent are dropped, one half sent is finished
      book.drop_unsent(lane);
      while (book.lane_sending(lane))
        @(posedge clk);
      book.cut_lane(lane);
      apb_post(APB_WRITE, ADDR_LANE_ENABLE, {28'b0, 4'hF & ~(4'b1 << lane)});
      apb_post(APB_WRITE, ADDR_LANE_ENABLE, 32'hF);
      apb_wait_all();
      wait_clk(SETTLE_CYCLES);
      book.close_lane(lane);
      book.new_epoch(lane);
      book.lane_on[lane] = 1'b1;
      book.next_tag[lane] = 7'(book.random_word());

      book.ready_percent = 50;
      wait_drain(6000, $sformatf("lane %0d disabled %0d cycles into its rounds", lane, hold));
      book.ready_percent = 100;
      book.queue_probe(lane, book.core_steps);
      wait_drain(4000, $sformatf("lane %0d enabled again after %0d cycles", lane, hold));
    end
  endtask

  // Every stream restarts with a new tag after rst_n, since every enabled lane starts a fresh window.
  task automatic run_reset_core();
    power_up(1);
    check_id();
    book.load_case(CASE_WORKLOAD, "workload");

    // one earlier update
    set_lanes(4'hF);
    book.pace_lanes(ROUND_PERIOD);
    book.queue_cases(CASE_WORKLOAD, 1);
    wait_packets(15);
    assert_resets(1'b1, 1'b0);
    book.restart(CASE_WORKLOAD);
    #(RESET_NS - 1.0);
    release_resets(1'b1, 1'b0);
    check_first_take();
    wait_drain(6000, "after rst_n with one earlier update");
    check_counters("after rst_n");
    check_errors(4'h0, "after rst_n");
    check_bist_idle("after rst_n");

    // two earlier updates
    set_steps(2);
    for (int probe = 0; probe < 4; probe++)
      for (int l = 0; l < LANES; l++)
        book.queue_probe(l, book.core_steps);
    wait_packets(12);
    assert_resets(1'b1, 1'b0);
    book.restart(-1);
    #(RESET_NS - 1.0);
    release_resets(1'b1, 1'b0);
    check_first_take();
    wait_drain(4000, "after rst_n with two earlier updates");

    // four earlier updates, idle
    set_lanes(4'h5);
    set_steps(3);
    reset_pulse(1'b1, 1'b0);
    wait_syn_ready(1'b1, READY_CYCLES, "after rst_n");
    book.restart(-1);
    wait_drain(4000, "after rst_n with four earlier updates");
    book.note($sformatf("%0d register updates before the last rst_n", book.updates));
    check_counters("after the last rst_n");
    check_errors(4'h0, "after the last rst_n");
    check_bist_idle("after the last rst_n");

    // status during a long rst_n
    assert_resets(1'b1, 1'b0);
    wait_pclk(4);
    apb_check(ADDR_LANE_COUNT, 32'h0, '1, "LANE_COUNT_0 during rst_n");
    apb_check(ADDR_UNRESOLVED_COUNT, 32'h0, '1, "UNRESOLVED_COUNT during rst_n");
    release_resets(1'b1, 1'b0);
    wait_syn_ready(1'b1, READY_CYCLES, "after a long rst_n");
  endtask

  task automatic presetn_mid_traffic();
    real asserted;
    assert_resets(1'b0, 1'b1);
    asserted = $realtime - 1.0;
    apb_call(APB_ANY_WRITE, ADDR_LANE_ENABLE, 32'hF, '1, "");
    if (apb_done)
      fail("an APB transfer completed while presetn was asserted");
    #(RESET_NS - ($realtime - asserted));
    release_resets(1'b0, 1'b1);
    apb_first_check(ADDR_LANE_ENABLE, 32'h0, "first access after presetn");
    apb_check(ADDR_MAX_STEPS, MAX_STEPS_RESET, '1, "MAX_STEPS after presetn");
    wait_settled();
  endtask

  // Rounds sent after presetn must be dropped, because every lane is disabled.
  task automatic probe_disabled(string what);
    int packets_before [LANES];
    for (int l = 0; l < LANES; l++) begin
      packets_before[l] = book.received[l];
      book.start_pacing(l, 0, 0);
      book.queue_probe(l, 4);
    end
    for (int l = 0; l < LANES; l++)
      wait_lane_quiet(l);
    wait_clk(300);
    for (int l = 0; l < LANES; l++)
      if (book.received[l] != packets_before[l])
        fail($sformatf("%s: lane %0d sent %0d packets though presetn disabled it", what, l,
                       book.received[l] - packets_before[l]));
  endtask

  task automatic run_reset_apb();
    int packets_before [LANES];

    power_up(2);
    check_id();
    book.load_case(CASE_WORKLOAD, "workload");

    // one earlier update
    set_lanes(4'hF);
    book.pace_lanes(ROUND_PERIOD);
    book.queue_cases(CASE_WORKLOAD, 1);
    wait_packets(12);
    presetn_mid_traffic();
    for (int l = 0; l < LANES; l++)
      packets_before[l] = book.received[l];
    for (int l = 0; l < LANES; l++)
      wait_lane_quiet(l);
    wait_clk(300);
    for (int l = 0; l < LANES; l++) begin
      if (book.received[l] != packets_before[l])
        fail($sformatf("lane %0d sent %0d packets after presetn disabled it", l,
                       book.received[l] - packets_before[l]));
      apb_read_word(ADDR_LANE_COUNT + 12'(4 * l));
      if (int'(apb_result[15:0]) < book.received[l] % 65536)
        fail($sformatf("LANE_COUNT_%0d reads %0d after presetn alone, below the %0d packets seen", l,
                       apb_result[15:0], book.received[l]));
    end
    probe_disabled("after presetn with one earlier update");
    check_errors(4'h0, "after presetn");

    // two earlier updates
    set_lanes(4'hF);
    book.queue_cases(CASE_WORKLOAD, 1);
    wait_drain(6000, "lanes enabled after presetn");
    set_steps(1);
    for (int probe = 0; probe < 3; probe++)
      for (int l = 0; l < LANES; l++)
        book.queue_probe(l, book.core_steps);
    wait_packets(book.received[0] + 3);
    presetn_mid_traffic();
    for (int l = 0; l < LANES; l++)
      wait_lane_quiet(l);
    wait_clk(300);
    probe_disabled("after presetn with two earlier updates");
    set_lanes(4'hF);
    for (int l = 0; l < LANES; l++)
      book.queue_probe(l, book.core_steps);
    wait_drain(4000, "step limit after presetn with two earlier updates");
    check_errors(4'h0, "after the second presetn");
    check_bist_idle("after the second presetn");

    // presetn held while windows complete, after two writes and after one
    assert_resets(1'b1, 1'b1);
    #(RESET_NS - 1.0);
    release_resets(1'b1, 1'b1);
    apb_first_check(ADDR_LANE_ENABLE, 32'h0, "first access after both resets");
    wait_settled();
    presetn_hold(2, "presetn after LANE_ENABLE and MAX_STEPS writes");
    presetn_hold(1, "presetn after a LANE_ENABLE write alone");
    check_errors(4'h0, "after presetn held");
    check_bist_idle("after presetn held");
    presetn_first_write();
    presetn_after_write();
  endtask

  // Lane 0 is enabled before presetn and again by a write that completes on the first pclk edge with apb_ready
  // high. The release must still disable it first, so the write starts a fresh window: two packets for the first
  // two new rounds and no order error, whether the new rounds follow the old tags or not. Trials cross the toggle's
  // level at the assertion (counted in flips from the first trial), the tag, and the write alone or with MAX_STEPS
  // right behind it. The reset length and its phase to pclk are drawn in each trial.
  task automatic presetn_first_write();
    int          flips;
    bit          level;
    bit          following;
    bit          with_steps;
    int          steps;
    int          rounds;
    int          ticket;
    int          edges;
    int          packets;
    realtime     asserted;
    realtime     released;
    realtime     length;
    logic [39:0] defects;
    string       tag_kind;
    string       write_kind;
    string       what;

    flips = 0;
    for (int trial = 0; trial < 8; trial++) begin
      level = trial[0];
      following = trial[1];
      with_steps = trial[2];
      tag_kind = following ? "following" : "new";
      write_kind = with_steps ? "then MAX_STEPS" : "alone";
      what = $sformatf("presetn trial %0d (toggle level %0d, %s tag, LANE_ENABLE %s)", trial, level, tag_kind,
                       write_kind);

      // lane 0 enabled, toggle at the trial's level
      if ((flips + 1) % 2 == int'(level)) begin
        set_lanes(4'h1);
        flips += 1;
      end else begin
        set_lanes(4'h1, 1 + book.random_below(4));
        flips += 2;
      end

      // rounds in tag order, every packet taken
      book.start_pacing(0, 0, 0);
      rounds = book.window + 2 + book.random_below(5);
      for (int i = 0; i < rounds; i++) begin
        defects = '0;
        for (int s = 0; s < 40; s++)
          defects[s] = book.random_below(1000) < 50;
        book.add_round(0, defects, book.quiet_outcome('1));
      end
      wait_drain(4000, {what, ", rounds before presetn"});

      // presetn alone
      #(real'(book.random_below(5000)) / 100.0);
      assert_resets(1'b0, 1'b1);
      asserted = $realtime - 1.0;
      length = RESET_NS + real'(book.random_below(4800)) / 100.0;
      #(length - ($realtime - asserted));
      release_resets(1'b0, 1'b1);
      released = $realtime;
      flips += 1;

      // first write set up after the first pclk edge
      apb_post(APB_WRITE, ADDR_LANE_ENABLE, 32'h1);
      ticket = apb_posted;
      steps = 1 + book.random_below(4);
      if (with_steps)
        apb_post(APB_WRITE, ADDR_MAX_STEPS, steps);
      wait (apb_served >= ticket);
      edges = int'($floor((apb_done_time - PCLK_PHASE_NS) / PCLK_PERIOD_NS + 1.0e-6))
              - int'($floor((released - PCLK_PHASE_NS) / PCLK_PERIOD_NS + 1.0e-6));
      if (!apb_done)
        fail($sformatf("%s: LANE_ENABLE write did not complete", what));
      else if (apb_waits != 1 || edges != APB_RELEASE_EDGES)
        fail($sformatf("%s: LANE_ENABLE write completed on pclk edge %0d after the release with %0d wait states, expected edge %0d and one",
                       what, edges, apb_waits, APB_RELEASE_EDGES));
      apb_wait_all();
      flips += with_steps ? 2 : 1;
      book.reg_lane_enable = 32'h1;
      wait_settled();
      wait_clk(SETTLE_CYCLES);
      if (with_steps)
        book.core_steps = book.effective_steps(steps);
      book.new_epoch(0);
      book.lane_on[0] = 1'b1;
      if (!following)
        book.next_tag[0] = book.next_tag[0] + 7'(8 + book.random_below(64));

      // a fresh window from the next round
      packets = book.received[0];
      book.queue_probe(0, book.core_steps);
      wait_drain(3000, {what, ", rounds after the write"});

      // packets of a kept window trail the expected two
      wait_clk(ROUND_PERIOD * (book.window + 1));
      packets = book.received[0] - packets;
      if (packets != 2)
        fail($sformatf("%s: lane 0 sent %0d packets for %0d rounds after the write, expected 2", what, packets,
                       book.window + 1));
      else
        book.note($sformatf("%s: presetn %0.1f ns, 2 packets", what, released - asserted));
      check_errors(4'h0, {what, ", ERROR_STATUS"});

      // lane 0 off between trials
      set_lanes(4'h0);
      flips += 1;
    end
  endtask

  // A settings write completes on pclk edge E, and presetn alone is asserted while the write still crosses to clk,
  // after 0, 1 or 2 clk edges and a drawn fraction of the next cycle. The write has completed, so lane 0 must decode
  // with it until the release, and a probe and two quiet rounds sent during the reset must give four packets.
  // Trials cross the write (MAX_STEPS of 1 to 4, or LANE_ENABLE 3, which keeps lane 0 on) with the count of edges.
  task automatic presetn_after_write();
    bit      lanes_write;
    int      edges;
    int      seen;
    int      steps;
    int      ticket;
    int      start;
    int      packets;
    int      taken;
    real     fraction;
    realtime written;
    realtime rise;
    realtime early;
    realtime late;
    realtime asserted;
    string   what;

    set_steps(4);
    for (int trial = 0; trial < 6; trial++) begin
      lanes_write = trial[0];
      edges = trial / 2;
      steps = 1 + book.random_below(4);
      what = $sformatf("presetn %0d clk edges after %s", edges,
                       lanes_write ? "LANE_ENABLE 3" : $sformatf("MAX_STEPS %0d", steps));

      // lane 0 alone at MAX_STEPS 4
      set_lanes(4'h1);

      // the write, complete on edge E
      // E is taken as the pclk edge on which the access phase meets apb_ready, because under Verilator the master
      // counts the transfer as served 2 ns later, which can be past the first clk edge. An E less than 1.5 ns ahead
      // of a clk edge leaves no room for presetn before that edge, so the write is then made again. It completes
      // three pclk cycles later, 3.3 ns further on in the clk cycle.
      forever begin
        if (lanes_write)
          apb_post(APB_WRITE, ADDR_LANE_ENABLE, 32'h3);
        else
          apb_post(APB_WRITE, ADDR_MAX_STEPS, steps);
        ticket = apb_posted;
        do
          @(posedge pclk);
        while (!(apb_sel && apb_enable && apb_ready));
        written = $realtime;
        rise = clk_rise;
        if (edges > 0 || rise + clk_period - written >= 1.5)
          break;
        wait (apb_served >= ticket);
      end
      if (lanes_write) begin
        book.reg_lane_enable = 32'h3;
        book.new_epoch(1);
        book.lane_on[1] = 1'b1;
      end else
        book.core_steps = book.effective_steps(steps);

      // presetn alone, inside the cycle after the chosen clk edge and 0.6 ns clear of both ends
      early = (edges == 0) ? written : rise + real'(edges) * clk_period;
      late = rise + real'(edges + 1) * clk_period;
      fraction = real'(book.random_below(1000)) / 1000.0;
      #(early + 0.6 + fraction * (late - early - 1.2) - $realtime);
      assert_resets(1'b0, 1'b1);
      asserted = $realtime - 1.0;
      seen = int'($floor((asserted - rise) / clk_period));
      if (seen != edges)
        fail($sformatf("%s: presetn came %0.2f ns after the write, after %0d clk edges", what, asserted - written,
                       seen));
      wait (apb_served >= ticket);
      if (!apb_done || apb_done_time != written)
        fail($sformatf("%s: the write completed %0.2f ns after the edge taken as E", what, apb_done_time - written));

      // a probe and two quiet rounds, all during the reset
      packets = book.received[0];
      taken = book.rounds_taken[0];
      book.start_pacing(0, 0, 0);
      book.queue_probe(0, book.core_steps);
      for (int i = 0; i < 2; i++)
        book.add_round(0, '0, book.quiet_outcome('0));
      start = cycle;
      while ((book.received[0] - packets < 4 || $realtime - asserted < RESET_NS) && cycle - start < 1000)
        @(posedge clk);
      packets = book.received[0] - packets;
      taken = book.rounds_taken[0] - taken;
      if (taken != book.window + 3)
        fail($sformatf("%s: %0d of %0d rounds taken while presetn was asserted", what, taken, book.window + 3));
      if (packets != 4)
        fail($sformatf("%s: %0d packets while presetn was asserted, expected 4", what, packets));
      else
        book.note($sformatf("%s: presetn %0.2f ns after the write, held %0.0f ns, 4 packets", what,
                            asserted - written, $realtime - asserted));

      // release to the reset settings
      release_resets(1'b0, 1'b1);
      apb_first_check(ADDR_LANE_ENABLE, 32'h0, {what, ", first access after the release"});
      apb_check(ADDR_MAX_STEPS, MAX_STEPS_RESET, '1, {what, ", MAX_STEPS after the release"});
      wait_settled();
      probe_disabled({what, ", after the release"});
      check_errors(4'h0, {what, ", ERROR_STATUS"});
    end
  endtask

  // The clk side keeps its settings until presetn is released, so lane 0 must give a packet for every window that
  // completes while presetn is asserted. The count of writes before the reset sets the toggle's level, so the
  // reset is run after an odd and after an even count.
  localparam realtime PRESETN_HOLD_NS = 3000.0;

  task automatic presetn_hold(int writes, string what);
    realtime asserted;
    int      packets;
    int      taken;

    set_lanes(4'h1);
    if (writes > 1)
      set_steps(4);
    book.start_pacing(0, 0, 0);
    for (int i = 0; i < book.window - 1; i++)
      book.add_round(0, '0, book.quiet_outcome('0));
    wait_lane_quiet(0);
    wait_clk(40);

    // four windows complete during the reset
    assert_resets(1'b0, 1'b1);
    asserted = $realtime - 1.0;
    packets = book.received[0];
    taken = book.rounds_taken[0];
    book.start_pacing(0, 30, 10);
    for (int i = 0; i < 4; i++)
      book.add_round(0, '0, book.quiet_outcome('0));
    #(PRESETN_HOLD_NS - ($realtime - asserted));
    packets = book.received[0] - packets;
    taken = book.rounds_taken[0] - taken;
    if (taken != 4)
      fail($sformatf("%s: %0d of 4 rounds taken while presetn was asserted", what, taken));
    if (packets != 4)
      fail($sformatf("%s: %0d packets while presetn was asserted, expected 4", what, packets));
    else
      book.note($sformatf("%s: 4 packets while presetn was asserted", what));

    // release to the reset settings
    release_resets(1'b0, 1'b1);
    apb_first_check(ADDR_LANE_ENABLE, 32'h0, {what, ", first access after the release"});
    apb_check(ADDR_MAX_STEPS, MAX_STEPS_RESET, '1, {what, ", MAX_STEPS after the release"});
    wait_settled();
    probe_disabled({what, ", after the release"});
  endtask

  task automatic run_reset_both();
    power_up(0);
    check_id();
    wait_pclk(SNAPSHOT_PCLKS);
    apb_check(ADDR_LANE_ENABLE, 32'h0, '1, "LANE_ENABLE after power-up");
    apb_check(ADDR_MAX_STEPS, MAX_STEPS_RESET, '1, "MAX_STEPS after power-up");
    apb_check(ADDR_BIST_STATUS, 32'h0, '1, "BIST_STATUS after power-up");
    apb_check(ADDR_ERROR_STATUS, 32'h0, '1, "ERROR_STATUS after power-up");
    book.load_case(CASE_WORKLOAD, "workload");

    // together, mid-traffic
    set_lanes(4'hF);
    book.pace_lanes(ROUND_PERIOD);
    book.queue_cases(CASE_WORKLOAD, 1);
    wait_packets(12);
    assert_resets(1'b1, 1'b1);
    book.restart(CASE_WORKLOAD);
    #(RESET_NS - 1.0);
    release_resets(1'b1, 1'b1);
    fork
      check_first_take();
      apb_first_check(ADDR_LANE_ENABLE, 32'h0, "first access after both resets");
    join
    wait_settled();
    wait_drain(8000, "rounds dropped after both resets");
    set_lanes(4'hF);
    book.queue_cases(CASE_WORKLOAD, 1);
    wait_drain(6000, "after both resets");

    // rst_n first, presetn released last
    book.pace_lanes(ROUND_PERIOD);
    book.queue_cases(CASE_WORKLOAD, 1);
    wait_packets(book.received[0] + 8);
    assert_resets(1'b1, 1'b0);
    book.restart(-1);
    fork
      begin
        #60;
        assert_resets(1'b0, 1'b1);
        #(RESET_NS - 1.0);
        release_resets(1'b0, 1'b1);
        apb_first_check(ADDR_LANE_ENABLE, 32'h0, "first access after presetn released last");
      end
      begin
        #(RESET_NS - 1.0);
        release_resets(1'b1, 1'b0);
        check_first_take();
      end
    join
    wait_settled();
    wait_drain(4000, "rounds around overlapping resets");
    set_lanes(4'hF);
    book.restart(-1);
    wait_drain(4000, "probe after overlapping resets");

    // presetn first, rst_n released last
    book.pace_lanes(ROUND_PERIOD);
    book.queue_cases(CASE_WORKLOAD, 1);
    wait_packets(book.received[0] + 8);
    assert_resets(1'b0, 1'b1);
    fork
      begin
        #(RESET_NS - 1.0);
        release_resets(1'b0, 1'b1);
        apb_first_check(ADDR_LANE_ENABLE, 32'h0, "first access after presetn released first");
      end
      begin
        #60;
        assert_resets(1'b1, 1'b0);
        book.restart(-1);
        #(RESET_NS - 1.0);
        release_resets(1'b1, 1'b0);
        check_first_take();
      end
    join
    wait_settled();
    wait_drain(4000, "rounds around overlapping resets");
    set_lanes(4'hF);
    book.restart(-1);
    wait_drain(4000, "probe after overlapping resets");
    check_errors(4'h0, "after overlapping resets");
    check_bist_idle("after overlapping resets");
  endtask

  // One reset per clk cycle of a LANE_ENABLE write as it crosses to clk, then a probe shows which lanes decode.
  task automatic run_sweep_settings();
    int         last;
    logic [3:0] target;
    string      name;

    last = 24;
    void'($value$plusargs("sweep=%d", last));
    power_up(0);
    check_id();
    for (int kind = 0; kind < 3; kind++)
      for (int delay = 0; delay <= last; delay++) begin
        name = (kind == 0) ? "rst_n" : (kind == 1) ? "presetn" : "both resets";
        if (book.reg_lane_enable[3:0] != 4'hF)
          set_lanes(4'hF);
        target = (delay % 2 == 0) ? 4'h5 : 4'hA;
        fork
          apb_call(APB_ANY_WRITE, ADDR_LANE_ENABLE, {28'b0, target}, '1, "");
          begin
            @(apb_setup);
            repeat (delay) @(posedge clk);
            #(clk_period * 0.3);
            reset_pulse(kind != 1, kind != 0);
          end
        join
        if (kind == 0 && !apb_done)
          fail($sformatf("LANE_ENABLE write did not complete around rst_n %0d cycles in", delay));
        if (kind == 0)
          book.reg_lane_enable = {28'b0, target};
        for (int l = 0; l < LANES; l++)
          book.lane_on[l] = book.reg_lane_enable[l];
        wait_settled();
        wait_clk(SETTLE_CYCLES);
        apb_check(ADDR_LANE_ENABLE, book.reg_lane_enable, '1,
                  $sformatf("LANE_ENABLE after %s %0d cycles into the write", name, delay));
        for (int l = 0; l < LANES; l++) begin
          book.start_pacing(l, 0, 0);
          book.queue_probe(l, book.core_steps);
        end
        wait_drain(3000, $sformatf("probe after %s %0d cycles into the write", name, delay));
        check_bist_idle($sformatf("%s %0d cycles into the write", name, delay));
      end
  endtask

  // One reset per clk cycle of a BIST request as it crosses to clk and is acknowledged. A write that completes
  // while rst_n is asserted is held until the core is out of reset and must give a run. A request that completed
  // before the assertion is in flight and must be dropped, and a run already started is aborted.
  task automatic run_sweep_bist();
    int last;
    int outcome;
    int runs;
    int held;
    int start;
    bit during;

    last = 40;
    void'($value$plusargs("sweep=%d", last));
    power_up(0);
    check_id();
    for (int kind = 0; kind < 2; kind++) begin
      runs = 0;
      held = 0;
      for (int delay = 0; delay <= last; delay++) begin
        wait_syn_ready(1'b1, 100, "before a BIST request");
        fork
          apb_call(APB_ANY_WRITE, ADDR_BIST_CONTROL, 32'h1, '1, "");
          begin
            @(apb_setup);
            repeat (delay) @(posedge clk);
            #(clk_period * 0.3);
            reset_pulse(kind == 0, kind == 1);
          end
        join
        during = kind == 0 && apb_done && apb_done_time > core_assert_time;
        held += during;
        wait_settled();
        wait_clk(READY_CYCLES);
        wait_pclk(LAUNCH_PCLKS);
        outcome = syn_ready ? 0 : 1;
        for (int i = 0; i < 100; i++) begin
          @(posedge clk);
          if (syn_ready != (outcome == 0))
            fail($sformatf("syn_ready changed %0d cycles after a reset %0d cycles into a BIST request", i, delay));
        end
        wait_pclk(SNAPSHOT_PCLKS);
        apb_read_word(ADDR_BIST_STATUS);
        if (apb_result[13:0] != 14'(outcome))
          fail($sformatf("BIST_STATUS %h after %s %0d cycles into the request, expected busy %0d alone", apb_result,
                         kind == 0 ? "rst_n" : "presetn", delay, outcome));
        if (kind == 0 && outcome != 0 && !during)
          fail($sformatf("BIST ran after rst_n %0d cycles into a request that completed before it", delay));
        if (kind == 0 && outcome == 0 && during)
          fail($sformatf("no BIST run after rst_n %0d cycles into a request that completed while it was asserted",
                         delay));
        if (kind == 1 && outcome == 0 && runs > 0)
          fail($sformatf("no BIST run after presetn %0d cycles into the request, though earlier resets left one",
                         delay));
        if (kind == 1 && delay == 0 && outcome != 0)
          fail("BIST ran though presetn came before its request completed");
        runs += outcome;

        if (kind == 1 && outcome != 0 && delay == last) begin
          start = cycle;
          do
            apb_read_word(ADDR_BIST_STATUS);
          while (!apb_result[STATUS_DONE] && cycle - start < BIST_LIMIT + 2000);
          if (apb_result != 32'h2)
            fail($sformatf("BIST_STATUS %h after a run that went on through presetn", apb_result));
        end else if (outcome != 0)
          reset_pulse(1'b1, 1'b0);
        else begin
          apb_write_word(ADDR_BIST_CONTROL, 32'h1);
          wait_syn_ready(1'b0, 60, "a BIST request after the reset");
          reset_pulse(1'b1, 1'b0);
        end
        wait_syn_ready(1'b1, READY_CYCLES + 2, "after a BIST run was aborted");
      end
      book.note($sformatf("%s: %0d of %0d delays left a BIST run going", kind == 0 ? "rst_n" : "presetn", runs,
                          last + 1));
      if (kind == 0)
        book.note($sformatf("rst_n: %0d of %0d writes completed while it was asserted", held, last + 1));
      if (kind == 0 && (held == 0 || held > last))
        fail($sformatf("rst_n: %0d of %0d writes completed while it was asserted, so one case was not reached", held,
                       last + 1));
      if (kind == 1 && runs == 0)
        fail("no presetn in the sweep came late enough to leave the BIST run going");
    end

    // writes completing while rst_n is asserted and on the first three pclk edges after its release
    for (int edges = 0; edges <= 3; edges++)
      bist_around_release(edges);

    // two requests back to back, rst_n right after the second write
    // The second write waits behind the first request, so both are in flight at the assertion and neither may
    // start a run after the release.
    wait_syn_ready(1'b1, 100, "before two requests and rst_n");
    apb_post(APB_WRITE, ADDR_BIST_CONTROL, 32'h1);
    apb_post(APB_WRITE, ADDR_BIST_CONTROL, 32'h1);
    while (apb_served < apb_posted)
      @(posedge clk);
    reset_pulse(1'b1, 1'b0);
    wait_syn_ready(1'b1, READY_CYCLES, "after rst_n dropped two requests");
    start = cycle;
    while (syn_ready && cycle - start < 400)
      @(posedge clk);
    wait_pclk(SNAPSHOT_PCLKS);
    apb_read_word(ADDR_BIST_STATUS);
    if (!syn_ready || apb_result != 32'h0) begin
      fail($sformatf("BIST_STATUS %h and syn_ready %0d, %0d cycles after rst_n dropped two requests back to back, expected no run",
                     apb_result, syn_ready, cycle - start));
      reset_pulse(1'b1, 1'b0);
      wait_syn_ready(1'b1, READY_CYCLES, "after rst_n aborted the run");
    end
  endtask

  // rst_n is asserted half a pclk cycle after edge 0 and released between edges 4 and 5. The master sets a
  // transfer up on the first edge after it is posted and completes it two edges later, so a write posted after
  // edge n + 1 completes on edge n + 4: while rst_n is asserted for n = 0, else on the n-th edge after the release.
  task automatic bist_around_release(int edges);
    realtime start;
    int      after;
    int      begun;
    string   what;

    what = (edges == 0) ? "BIST_CONTROL write completed while rst_n was asserted"
                        : $sformatf("BIST_CONTROL write completed on pclk edge %0d after the rst_n release", edges);
    wait_syn_ready(1'b1, 100, {what, ", before the reset"});
    @(posedge pclk);
    start = $realtime;
    #(PCLK_PERIOD_NS / 2.0);
    assert_resets(1'b1, 1'b0);
    fork
      begin
        #(RESET_NS - 1.0);
        release_resets(1'b1, 1'b0);
      end
      begin
        #(real'(edges + 1) * PCLK_PERIOD_NS + PCLK_PERIOD_NS / 2.0 - ($realtime - start));
        apb_call(APB_WRITE, ADDR_BIST_CONTROL, 32'h1, '1, what);
      end
    join
    after = 0;
    if (apb_done_time > core_release_time)
      after = int'($floor((apb_done_time - PCLK_PHASE_NS) / PCLK_PERIOD_NS + 1.0e-6))
              - int'($floor((core_release_time - PCLK_PHASE_NS) / PCLK_PERIOD_NS + 1.0e-6));
    if (after != edges || (edges == 0 && apb_done_time < core_assert_time))
      fail($sformatf("%s: the write completed %0d pclk edges after the release", what, after));

    // a run, busy and then done
    begun = cycle;
    wait_clk(300);
    apb_read_word(ADDR_BIST_STATUS);
    if (apb_result != 32'h1) begin
      fail($sformatf("%s: BIST_STATUS %h 300 cycles later, expected busy (1)", what, apb_result));
      if (apb_result == 32'h0)
        return;
    end
    do
      apb_read_word(ADDR_BIST_STATUS);
    while (!apb_result[STATUS_DONE] && cycle - begun < BIST_LIMIT + 2000);
    if (apb_result != 32'h2)
      fail($sformatf("%s: BIST_STATUS %h at the end of the run, expected done (2)", what, apb_result));
    else
      book.note($sformatf("%s: BIST_STATUS busy, then done %0d cycles after the write", what, cycle - begun));
  endtask

  // MAIN

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("show=%d", book.shown));
    book.trace = $test$plusargs("trace");
    book.seed(seed);
    book.load_model();
    case (test_name)
      "workload":       begin watchdog_ns = 1.0e6; run_workload(); end
      "latency":        begin watchdog_ns = 1.0e6; run_latency(); end
      "bist":           begin watchdog_ns = 3.5e6; bist_quiet = 1'b0; run_bist(); end
      "decode":         begin watchdog_ns = 4.0e6; run_decode(); end
      "registers":      begin watchdog_ns = 1.0e6; run_registers(); end
      "steps_lowered":  begin watchdog_ns = 1.0e6; power_up(0); check_id(); steps_lowered(); end
      "test_mode":      begin watchdog_ns = 1.0e6; power_up(0); check_id(); test_mode_decode(); end
      "backpressure":   begin watchdog_ns = 1.5e6; run_backpressure(); end
      "lanes":          begin watchdog_ns = 1.5e6; run_lanes(); end
      "reset_core":     begin watchdog_ns = 1.0e6; run_reset_core(); end
      "reset_apb":      begin watchdog_ns = 1.5e6; run_reset_apb(); end
      "reset_both":     begin watchdog_ns = 1.0e6; run_reset_both(); end
      "sweep_settings": begin watchdog_ns = 2.0e6; run_sweep_settings(); end
      "sweep_bist":     begin watchdog_ns = 3.0e6; bist_quiet = 1'b0; run_sweep_bist(); end
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
