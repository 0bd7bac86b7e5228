`timescale 1ns/1ps

module scd_lane_tb;

  // CLOCK AND RESET
  real period_ns = 13.333;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // DUT
  logic         rnd_valid = 1'b0;
  logic         rnd_ready;
  logic [39:0]  rnd_data = '0;
  logic         msk_valid;
  logic         msk_ready = 1'b0;
  logic [127:0] msk_data;
  logic         cfg_enable = 1'b0;
  logic [2:0]   cfg_max_steps = 3'd4;
  logic         sts_busy;
  logic [3:0]   scan_out;

  scd_lane dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .rnd_valid     (rnd_valid),
    .rnd_ready     (rnd_ready),
    .rnd_data      (rnd_data),
    .msk_valid     (msk_valid),
    .msk_ready     (msk_ready),
    .msk_data      (msk_data),
    .cfg_enable    (cfg_enable),
    .cfg_max_steps (cfg_max_steps),
    .sts_busy      (sts_busy),
    .scan_en       (1'b0),
    .scan_in       (4'b0000),
    .scan_out      (scan_out)
  );

  // LATTICE TABLES
  int edge_upper[81];
  int edge_lower[81];  // -1 for a boundary edge
  bit edge_vertical[81];

  function automatic void build_tables();
    for (int c = 0; c < 4; c++) begin
      edge_upper[2*c] = c;
      edge_upper[2*c + 1] = c;
      edge_lower[2*c] = -1;
      edge_lower[2*c + 1] = -1;
    end
    edge_upper[8] = 4;
    edge_lower[8] = -1;
    for (int r = 0; r < 7; r++) begin
      for (int c = 0; c < 5; c++) begin
        edge_upper[9 + 9*r + 2*c] = 5*r + c;
        edge_lower[9 + 9*r + 2*c] = 5*(r + 1) + c;
        edge_vertical[9 + 9*r + 2*c] = 1'b1;
      end
      for (int c = 0; c < 4; c++) begin
        edge_upper[9 + 9*r + 2*c + 1] = (r % 2 == 0) ? 5*r + c : 5*r + c + 1;
        edge_lower[9 + 9*r + 2*c + 1] = (r % 2 == 0) ? 5*(r + 1) + c + 1 : 5*(r + 1) + c;
      end
    end
    edge_upper[72] = 35;
    edge_lower[72] = -1;
    for (int c = 1; c < 5; c++) begin
      edge_upper[71 + 2*c] = 35 + c;
      edge_upper[72 + 2*c] = 35 + c;
      edge_lower[71 + 2*c] = -1;
      edge_lower[72 + 2*c] = -1;
    end
  endfunction

  function automatic bit [39:0] site_bit(input int site);
    return 40'(1) << site;
  endfunction

  function automatic bit [80:0] edge_bit(input int edge_index);
    return 81'(1) << edge_index;
  endfunction

  function automatic bit [39:0] syndrome(input bit [80:0] edges);
    bit [39:0] defects = '0;
    for (int j = 0; j < 81; j++) begin
      if (edges[j]) begin
        defects ^= site_bit(edge_upper[j]);
        if (edge_lower[j] >= 0) begin
          defects ^= site_bit(edge_lower[j]);
        end
      end
    end
    return defects;
  endfunction

  // REFERENCE DECODE
  // Written from the decode rules in the plain order of the text: growth, contact, fragments, wave.
  int window = 0;
  bit [39:0] ref_defect[];
  bit [39:0] ref_odd[];
  bit [39:0] ref_bound[];
  bit [39:0] ref_member[];
  bit [80:0] ref_spatial[];
  bit [39:0] ref_temporal[];

  function automatic bit [39:0] ref_active(input int w);
    return ref_member[w] & ref_odd[w] & ~ref_bound[w];
  endfunction

  function automatic bit ref_any_active();
    for (int w = 0; w < window; w++) begin
      if (ref_active(w) != 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit ref_grow();
    bit [39:0] active[] = new[window];
    bit [39:0] once[] = new[window];
    bit [39:0] twice[] = new[window];
    bit [39:0] touched[] = new[window];
    bit [80:0] new_spatial[] = new[window];
    bit [39:0] new_temporal[] = new[window];
    bit [39:0] new_bound[] = new[window];
    bit contact = 1'b0;

    for (int w = 0; w < window; w++) begin
      active[w] = ref_active(w);
    end

    for (int w = 0; w < window; w++) begin
      for (int j = 0; j < 81; j++) begin
        int a = edge_upper[j];
        int b = edge_lower[j];
        if (ref_spatial[w][j]) begin
          continue;
        end
        if (b < 0) begin
          if (active[w][a]) begin
            new_spatial[w] |= edge_bit(j);
            new_bound[w] |= site_bit(a);
            touched[w] |= site_bit(a);
            contact = 1'b1;
          end
          continue;
        end
        if (!(active[w][a] || active[w][b])) begin
          continue;
        end
        new_spatial[w] |= edge_bit(j);
        touched[w] |= site_bit(a);
        touched[w] |= site_bit(b);
        if (ref_member[w][a] && ref_member[w][b]) begin
          contact = 1'b1;
        end
        if (active[w][a]) begin
          twice[w] |= once[w] & site_bit(b);
          once[w] |= site_bit(b);
        end
        if (active[w][b]) begin
          twice[w] |= once[w] & site_bit(a);
          once[w] |= site_bit(a);
        end
      end
    end

    for (int w = 0; w < window; w++) begin
      for (int s = 0; s < 40; s++) begin
        if (ref_temporal[w][s]) begin
          continue;
        end
        if (w == window - 1) begin
          if (active[w][s]) begin
            new_temporal[w] |= site_bit(s);
            new_bound[w] |= site_bit(s);
            touched[w] |= site_bit(s);
            contact = 1'b1;
          end
          continue;
        end
        if (!(active[w][s] || active[w+1][s])) begin
          continue;
        end
        new_temporal[w] |= site_bit(s);
        touched[w] |= site_bit(s);
        touched[w+1] |= site_bit(s);
        if (ref_member[w][s] && ref_member[w+1][s]) begin
          contact = 1'b1;
        end
        if (active[w][s]) begin
          twice[w+1] |= once[w+1] & site_bit(s);
          once[w+1] |= site_bit(s);
        end
        if (active[w+1][s]) begin
          twice[w] |= once[w] & site_bit(s);
          once[w] |= site_bit(s);
        end
      end
    end

    for (int w = 0; w < window; w++) begin
      if (twice[w] != 0) begin
        contact = 1'b1;
      end
      ref_odd[w] |= once[w] & ~ref_member[w];
      ref_bound[w] |= new_bound[w];
      ref_spatial[w] |= new_spatial[w];
      ref_temporal[w] |= new_temporal[w];
    end
    for (int w = 0; w < window; w++) begin
      ref_member[w] |= touched[w];
    end
    return contact;
  endfunction

  function automatic bit ref_join(input int w, input int site);
    int count = 0;
    for (int j = 9; j < 72; j++) begin
      if (edge_lower[j] == site && ref_spatial[w][j]) begin
        count++;
      end
    end
    return count >= 2;
  endfunction

  function automatic void ref_wave();
    int fragment[][40];
    int count = 0;
    int parity[$];
    int bound[$];
    int child[$];
    int best[$];
    int row[$];

    fragment = new[window];
    for (int s = 0; s < 40; s++) begin
      for (int w = 0; w < window; w++) begin
        fragment[w][s] = -1;
        if (!ref_member[w][s]) begin
          continue;
        end
        if (w > 0 && ref_temporal[w-1][s]) begin
          fragment[w][s] = fragment[w-1][s];
        end else begin
          fragment[w][s] = count;
          count++;
          parity.push_back(0);
          bound.push_back(0);
          child.push_back(-1);
          best.push_back(1 << 30);
          row.push_back(s / 5);
        end
      end
    end

    // own flags and designated children
    for (int w = 0; w < window; w++) begin
      for (int s = 0; s < 40; s++) begin
        int f = fragment[w][s];
        if (f < 0) begin
          continue;
        end
        parity[f] ^= ref_defect[w][s];
        if (w == window - 1 && ref_temporal[w][s]) begin
          bound[f] = 1;
        end
        for (int j = 0; j < 81; j++) begin
          int key;
          if (edge_upper[j] != s || !ref_spatial[w][j]) begin
            continue;
          end
          if (edge_lower[j] < 0) begin
            bound[f] = 1;
            continue;
          end
          key = (ref_join(w, edge_lower[j]) ? 0 : 1000) + 2 * w + (edge_vertical[j] ? 0 : 1);
          if (key < best[f]) begin
            best[f] = key;
            child[f] = fragment[w][edge_lower[j]];
          end
        end
        // bottom boundary edges have the site as upper end too, handled above
      end
    end

    for (int r = 0; r < 7; r++) begin
      for (int f = 0; f < count; f++) begin
        if (row[f] == r && child[f] >= 0) begin
          parity[child[f]] ^= parity[f];
          bound[child[f]] |= bound[f];
        end
      end
    end
    for (int r = 6; r >= 0; r--) begin
      for (int f = 0; f < count; f++) begin
        if (row[f] == r && child[f] >= 0) begin
          parity[f] = parity[child[f]];
          bound[f] = bound[child[f]];
        end
      end
    end

    for (int w = 0; w < window; w++) begin
      ref_odd[w] = '0;
      ref_bound[w] = '0;
      for (int s = 0; s < 40; s++) begin
        if (fragment[w][s] >= 0) begin
          if (parity[fragment[w][s]] != 0) begin
            ref_odd[w] |= site_bit(s);
          end
          if (bound[fragment[w][s]] != 0) begin
            ref_bound[w] |= site_bit(s);
          end
        end
      end
    end
  endfunction

  // Decodes a window, oldest round first. Returns the mask word, the pushed sites and the decode cycles.
  function automatic bit [127:0] ref_decode(input bit [39:0] rounds[$], input int limit, output bit [39:0] pushed,
                                            output int cycles);
    int steps = 0;
    int waves = 0;
    bit overrun;
    ref_defect = new[window];
    ref_odd = new[window];
    ref_bound = new[window];
    ref_member = new[window];
    ref_spatial = new[window];
    ref_temporal = new[window];
    for (int w = 0; w < window; w++) begin
      ref_defect[w] = rounds[w];
      ref_odd[w] = rounds[w];
      ref_bound[w] = '0;
      ref_member[w] = rounds[w];
      ref_spatial[w] = '0;
      ref_temporal[w] = '0;
    end
    while (steps < limit) begin
      if (!ref_any_active()) begin
        break;
      end
      steps++;
      if (ref_grow()) begin
        ref_wave();
        waves++;
      end
    end
    overrun = ref_any_active();
    pushed = ref_defect[0] & ref_temporal[0] & ref_defect[1];
    cycles = steps + 15 * waves + (steps < limit ? 1 : 0);
    return {3'b000, 3'(steps), overrun, ref_temporal[0], ref_spatial[0]};
  endfunction

  // REFERENCE LANE
  bit [39:0]  lane_rounds[$];
  int         lane_loaded = 0;
  bit [39:0]  lane_pushes = '0;
  bit [127:0] expected[$];
  bit         expected_known[$];  // vector runs also hold the model's word
  bit [127:0] expected_model[$];
  int         expected_cycles[$];

  function automatic int step_limit(input logic [2:0] setting);
    return (setting == 3'd0 || setting > 3'd4) ? 4 : int'(setting);
  endfunction

  function automatic void lane_restart();
    lane_rounds.delete();
    for (int w = 0; w < window; w++) begin
      lane_rounds.push_back('0);
    end
    lane_loaded = 0;
    lane_pushes = '0;
    expected.delete();
    expected_known.delete();
    expected_model.delete();
    expected_cycles.delete();
  endfunction

  function automatic void lane_load(input bit [39:0] data);
    bit [39:0] pushed;
    int cycles;
    void'(lane_rounds.pop_front());
    lane_rounds.push_back(data);
    lane_rounds[0] &= ~lane_pushes;
    lane_pushes = '0;
    lane_loaded++;
    if (lane_loaded >= window) begin
      expected.push_back(ref_decode(lane_rounds, step_limit(cfg_max_steps), pushed, cycles));
      expected_cycles.push_back(cycles);
      lane_pushes = pushed;
    end
  endfunction

  // CHECKS
  int errors = 0;
  int masks_checked = 0;
  int cycles_checked = 0;
  bit [127:0] last_mask;
  int model_checked = 0;
  int model_agreed = 0;
  int longest_commit = 0;
  int longest_round = 0;
  int step_counts[5] = '{0, 0, 0, 0, 0};
  int overruns = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) begin
      $display("BENCH FAIL %s at %0t", text, $time);
    end
  endtask

  // STIMULUS
  bit [39:0]  stimulus[$];
  bit [127:0] model_masks[$];
  int         gap_percent = 0;     // chance of holding back a ready round
  int         stall_percent = 0;   // chance of msk_ready low
  bit         running = 1'b0;
  bit         hold_ready = 1'b0;   // msk_ready held low by a directed check
  int         accept_cycle = 0;
  int         cycle = 0;
  int         enabled_cycles = 0;
  bit         stalled = 1'b0;     // a held commit or a restart since the last load
  logic       ready_before = 1'b0;
  logic       ready_seen = 1'b0;
  logic       valid_before = 1'b0;
  logic [127:0] data_before;

  // Inputs change on the falling edge. Everything seen between a falling edge and the next rising edge
  // is what the DUT samples, so transfers are booked here.
  always @(negedge clk) begin : book
    bit [127:0] want;
    bit [127:0] model;
    bit         known;
    int         queued;
    cycle++;
    enabled_cycles = (cfg_enable && rst_n) ? enabled_cycles + 1 : 0;
    if (running) begin
      msk_ready = !hold_ready && ($urandom_range(99) >= stall_percent);
      if ((msk_valid && !msk_ready) || !cfg_enable || !rst_n) begin
        stalled = 1'b1;
      end
      // The booking edge comes one falling edge before the edge that takes the round.
      if (msk_valid && !valid_before && cycle - accept_cycle - 1 > longest_commit) begin
        longest_commit = cycle - accept_cycle - 1;
      end

      // commit cycle: shift, decode, mask register
      if (msk_valid && !valid_before && expected_cycles.size() > 0) begin
        cycles_checked++;
        if (cycle - accept_cycle - 1 != expected_cycles[0] + 2) begin
          fail($sformatf("commit %0d cycles after its load, reference decode %0d cycles plus shift and mask register",
                         cycle - accept_cycle - 1, expected_cycles[0]));
        end
      end

      if (valid_before && !ready_before && msk_valid && msk_data != data_before) begin
        fail("mask word changed while held");
      end
      if (cfg_enable && rnd_ready && msk_valid) begin
        fail("rnd_ready high with a commit held");
      end
      if (enabled_cycles >= 2 && rst_n && sts_busy == rnd_ready) begin
        fail("sts_busy does not match rnd_ready");
      end

      if (msk_valid && msk_ready) begin
        if (expected.size() == 0) begin
          fail("unexpected commit");
        end else begin
          want = expected.pop_front();
          known = expected_known.pop_front();
          model = expected_model.pop_front();
          void'(expected_cycles.pop_front());
          masks_checked++;
          last_mask = msk_data;
          if (msk_data != want) begin
            fail($sformatf("mask %0d is %h, reference %h", masks_checked, msk_data, want));
          end
          if (known) begin
            model_checked++;
            if (msk_data == model) begin
              model_agreed++;
            end else begin
              fail($sformatf("mask %0d is %h, model %h", masks_checked, msk_data, model));
            end
          end
          step_counts[msk_data[124:122] > 4 ? 4 : msk_data[124:122]]++;
          overruns += msk_data[121];
        end
      end

      if (rnd_valid && rnd_ready) begin
        rnd_valid = 1'b0;
      end
      if (rnd_ready && !ready_seen && !stalled && accept_cycle > 0 && cycle - accept_cycle > longest_round) begin
        longest_round = cycle - accept_cycle;
      end
      if (rnd_valid && stimulus.size() == 0) begin
        rnd_valid = 1'b0;
      end
      if (!rnd_valid && stimulus.size() > 0 && $urandom_range(99) >= gap_percent) begin
        rnd_valid = 1'b1;
        rnd_data = stimulus[0];
      end
      if (rnd_valid && rnd_ready && cfg_enable) begin
        queued = expected.size();
        void'(stimulus.pop_front());
        lane_load(rnd_data);
        accept_cycle = cycle;
        stalled = 1'b0;
        if (expected.size() > queued) begin
          known = model_masks.size() > 0;
          model = '0;
          if (known) begin
            model = model_masks.pop_front();
          end
          expected_known.push_back(known);
          expected_model.push_back(model);
        end
      end

      if (!cfg_enable || !rst_n) begin
        lane_restart();
      end
    end
    ready_seen = rnd_ready;
    ready_before = msk_ready;
    valid_before = msk_valid;
    data_before = msk_data;
  end

  task automatic drain(input int limit);
    int waited = 0;
    while ((stimulus.size() > 0 || expected.size() > 0 || rnd_valid) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail("lane stalled");
    end
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Settings and held handshakes change a quarter period after a rising edge, away from both edges.
  task automatic after_edge();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic set_enable(input bit value);
    after_edge();
    cfg_enable = value;
  endtask

  task automatic set_hold(input bit value);
    after_edge();
    hold_ready = value;
  endtask

  // Quiet rounds are loaded until the first commit, which gives the window depth.
  task automatic find_window();
    int loads = 0;
    msk_ready = 1'b0;
    while (!msk_valid && loads < 20) begin
      @(negedge clk);
      if (rnd_ready && !msk_valid) begin
        rnd_valid = 1'b1;
        rnd_data = '0;
        loads++;
        @(negedge clk);
        rnd_valid = 1'b0;
      end
    end
    repeat (70) @(negedge clk);
    if (!msk_valid || msk_data != '0) begin
      fail("no quiet commit while finding the window");
    end
    window = loads;
    $display("window depth %0d rounds", window);
    msk_ready = 1'b1;
    @(negedge clk);
    msk_ready = 1'b0;
    cfg_enable = 1'b0;
    @(negedge clk);
    cfg_enable = 1'b1;
    lane_restart();
  endtask

  // VECTORS
  bit [40:0]  file_rounds[4096];
  bit [128:0] file_masks[4096];

  task automatic run_vectors(input string prefix);
    int rounds = 0;
    int masks = 0;
    for (int i = 0; i < 4096; i++) begin
      file_rounds[i] = '0;
      file_masks[i] = '0;
    end
    $readmemh({prefix, "_lane_rounds.hex"}, file_rounds);
    $readmemh({prefix, "_masks.hex"}, file_masks);
    while (rounds < 4096 && file_rounds[rounds][40]) begin
      stimulus.push_back(file_rounds[rounds][39:0]);
      rounds++;
    end
    while (masks < 4096 && file_masks[masks][128]) begin
      model_masks.push_back(file_masks[masks][127:0]);
      masks++;
    end
    if (rounds == 0 || masks == 0) begin
      fail($sformatf("no vectors read from %s", prefix));
    end
    $display("%s: %0d rounds, %0d masks", prefix, rounds, masks);
    cfg_max_steps = 3'd4;
    drain(rounds * 400);
    if (model_masks.size() != 0) begin
      fail($sformatf("%0d model masks never committed", model_masks.size()));
    end
  endtask

  // RANDOM ROUNDS
  bit [39:0] misread_before = '0;

  function automatic bit [39:0] noisy_round(input int data_permille, input int misread_permille);
    bit [80:0] edges = '0;
    bit [39:0] misread = '0;
    bit [39:0] defects;
    for (int j = 0; j < 81; j++) begin
      edges[j] = $urandom_range(999) < data_permille;
    end
    for (int s = 0; s < 40; s++) begin
      misread[s] = $urandom_range(999) < misread_permille;
    end
    defects = syndrome(edges) ^ misread ^ misread_before;
    misread_before = misread;
    return defects;
  endfunction

  task automatic queue_noise(input int count, input int data_permille, input int misread_permille);
    repeat (count) stimulus.push_back(noisy_round(data_permille, misread_permille));
    misread_before = '0;
  endtask

  task automatic queue_quiet(input int count);
    repeat (count) stimulus.push_back('0);
  endtask

  task automatic run_random();
    for (int block = 0; block < 24; block++) begin
      gap_percent = $urandom_range(60);
      stall_percent = $urandom_range(70);
      if (block % 3 == 0) begin
        // settings change only while the lane is disabled
        drain(200000);
        set_enable(1'b0);
        idle_cycles($urandom_range(3) + 1);
        cfg_max_steps = 3'($urandom_range(7));
        set_enable(1'b1);
      end
      case (block % 4)
        0: queue_noise(30, 10, 10);
        1: queue_noise(20, 40, 20);
        2: queue_noise(10, 120, 60);
        default: begin
          for (int i = 0; i < 8; i++) begin
            stimulus.push_back(40'($urandom()) << $urandom_range(39) & 40'($urandom()) & 40'($urandom()));
          end
        end
      endcase
      if (block % 5 == 4) begin
        // disable part-way through a decode or a held commit
        idle_cycles($urandom_range(300) + 20);
        set_enable(1'b0);
        idle_cycles($urandom_range(2));
        set_enable(1'b1);
      end
    end
    queue_quiet(window);
    drain(400000);
  endtask

  // DIRECTED CASES
  function automatic int edge_between(input int first, input int second);
    for (int j = 9; j < 72; j++) begin
      if ((edge_upper[j] == first && edge_lower[j] == second) || (edge_upper[j] == second && edge_lower[j] == first)) begin
        return j;
      end
    end
    return -1;
  endfunction

  // Checks the next commit taken after the call.
  task automatic expect_commit(input bit [127:0] want, input bit [127:0] care, input string text);
    int waited = 0;
    int start = masks_checked;
    while (masks_checked == start && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 2000) begin
      fail({text, ": no commit"});
    end else if ((last_mask & care) != (want & care)) begin
      fail($sformatf("%s: mask %h, wanted %h under %h", text, last_mask, want, care));
    end
  endtask

  task automatic run_directed();
    bit [127:0] want;
    bit [127:0] care;
    bit [39:0] pair;
    bit [39:0] lone;
    int upper;
    int lower;

    // Two adjacent defects from one bulk data error stop after one step.
    upper = 5*3 + 2;
    lower = 5*4 + 2;
    pair = '0;
    pair[upper] = 1'b1;
    pair[lower] = 1'b1;
    gap_percent = 0;
    stall_percent = 0;
    stimulus.push_back(pair);
    queue_quiet(window - 2);
    drain(20000);
    want = '0;
    care = '0;
    care[127:121] = '1;
    want[124:122] = 3'd1;
    for (int j = 0; j < 81; j++) begin
      if (edge_upper[j] == upper || edge_upper[j] == lower || edge_lower[j] == upper || edge_lower[j] == lower) begin
        want[j] = 1'b1;
      end
      care[j] = 1'b1;
    end
    want[81 + upper] = 1'b1;
    want[81 + lower] = 1'b1;
    care[120:81] = '1;
    stimulus.push_back('0);
    fork
      expect_commit(want, care, "adjacent pair");
      drain(20000);
    join

    // A lone row-0 defect touches the top boundary in its first step.
    lone = '0;
    lone[2] = 1'b1;
    stimulus.push_back(lone);
    queue_quiet(window - 2);
    drain(20000);
    want = '0;
    care = '0;
    care[127:121] = '1;
    want[124:122] = 3'd1;
    want[4] = 1'b1;
    want[5] = 1'b1;
    care[5:4] = '1;
    stimulus.push_back('0);
    fork
      expect_commit(want, care, "lone row-0 defect");
      drain(20000);
    join

    // Under each step limit, 0 and 5 to 7 acting as 4: a lone bulk defect, and defects (4,3) and (3,0)
    // in consecutive rounds, whose wave ends in two roots and is still active after four steps.
    for (int setting = 0; setting < 8; setting++) begin
      set_enable(1'b0);
      cfg_max_steps = 3'(setting);
      set_enable(1'b1);
      stimulus.push_back(site_bit(5*4 + 3));
      stimulus.push_back(site_bit(5*3 + 0));
      queue_quiet(window - 1);
      lone = '0;
      lone[5*4 + 1] = 1'b1;
      stimulus.push_back(lone);
      queue_quiet(window);
      drain(20000);
    end
    cfg_max_steps = 3'd4;

    // A measurement error is pushed out, so the window after it holds no defect.
    set_enable(1'b0);
    set_enable(1'b1);
    stimulus.push_back(site_bit(5*3 + 2));
    stimulus.push_back(site_bit(5*3 + 2));
    queue_quiet(window - 2);
    drain(20000);
    stimulus.push_back('0);
    fork
      expect_commit('0, '1, "round after a pushed measurement error");
      drain(20000);
    join

    // A held commit keeps its word and blocks the next load.
    set_hold(1'b1);
    stimulus.push_back(pair);
    queue_quiet(window);
    idle_cycles(window * 80);
    if (!msk_valid || rnd_ready) begin
      fail("commit not held under msk_ready low");
    end
    set_hold(1'b0);
    drain(20000);

    // Disable with a held commit drops it and restarts the window count.
    set_hold(1'b1);
    queue_quiet(window);
    idle_cycles(window * 80);
    after_edge();
    stimulus.delete();
    rnd_valid = 1'b0;
    cfg_enable = 1'b0;
    @(negedge clk);
    @(negedge clk);
    if (msk_valid || rnd_ready || sts_busy) begin
      fail("disable left the lane active");
    end
    set_enable(1'b1);
    set_hold(1'b0);
    queue_quiet(window - 1);
    drain(20000);
    idle_cycles(100);
    if (msk_valid) begin
      fail("commit before the window refilled");
    end
    queue_quiet(1);
    drain(20000);

    // A reset in the middle of a decode drops it, and the window starts again.
    for (int i = 0; i < 4; i++) begin
      stimulus.push_back(noisy_round(60, 40));
    end
    queue_quiet(window);
    idle_cycles(window * 30 + 17);
    after_edge();
    stimulus.delete();
    rnd_valid = 1'b0;
    rst_n = 1'b0;
    @(negedge clk);
    if (msk_valid || rnd_ready || sts_busy) begin
      fail("lane active in reset");
    end
    idle_cycles(3);
    after_edge();
    rst_n = 1'b1;
    idle_cycles(2);
    if (!rnd_ready) begin
      fail("lane not ready after reset");
    end
    stimulus.push_back(noisy_round(60, 40));
    queue_quiet(window - 2);
    drain(20000);
    idle_cycles(100);
    if (msk_valid) begin
      fail("commit before the window refilled after reset");
    end
    queue_quiet(2);
    drain(20000);
  endtask

  // LONE DEFECTS
  // A lone defect at every site under each step limit. The six quiet rounds after it bring it alone
  // through every round of the window.
  task automatic run_sites();
    gap_percent = 0;
    stall_percent = 0;
    for (int limit = 4; limit >= 1; limit--) begin
      drain(20000);
      set_enable(1'b0);
      cfg_max_steps = 3'(limit);
      set_enable(1'b1);
      queue_quiet(window - 1);
      for (int s = 0; s < 40; s++) begin
        stimulus.push_back(site_bit(s));
        queue_quiet(window - 1);
      end
      drain(200000);
    end
    cfg_max_steps = 3'd4;
  endtask

  // LATE PARTNERS
  // A defect at one end of each inner edge and its partner at the other end one round later, in both
  // orders. The lone defect at (1,0) in the round before keeps the decode going after the pair's first
  // wave, while the pair is even and inactive.
  task automatic run_late_partner();
    gap_percent = 0;
    stall_percent = 0;
    queue_quiet(window - 1);
    for (int j = 9; j < 72; j++) begin
      for (int order = 0; order < 2; order++) begin
        stimulus.push_back(site_bit(5*1 + 0));
        stimulus.push_back(site_bit(order == 0 ? edge_upper[j] : edge_lower[j]));
        stimulus.push_back(site_bit(order == 0 ? edge_lower[j] : edge_upper[j]));
        queue_quiet(window - 1);
      end
    end
    drain(400000);
  endtask

  // COLUMN PAIRS
  // A data error on each vertical edge and a lone defect at its lower end, 1 to 6 rounds apart, in
  // both orders. Until their fronts meet they are separate fragments of one column, each with a join
  // site under the upper row, and the wave's scans over the rounds must keep them apart.
  task automatic run_column_pairs();
    bit [39:0] pair;
    bit [39:0] lone;
    gap_percent = 0;
    stall_percent = 0;
    queue_quiet(window - 1);
    for (int j = 9; j < 72; j++) begin
      if (!edge_vertical[j]) begin
        continue;
      end
      lone = site_bit(edge_lower[j]);
      pair = site_bit(edge_upper[j]) | lone;
      for (int apart = 1; apart < window; apart++) begin
        for (int order = 0; order < 2; order++) begin
          stimulus.push_back(order == 0 ? lone : pair);
          queue_quiet(apart - 1);
          stimulus.push_back(order == 0 ? pair : lone);
          queue_quiet(window - 1);
        end
      end
    end
    drain(2000000);
  endtask

  // MAIN
  string test_name = "decode";
  string vector_prefix;

  initial begin
    int seed = 1;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    build_tables();

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    cfg_enable = 1'b1;
    idle_cycles(3);
    if (!rnd_ready || msk_valid || sts_busy) begin
      fail("lane not idle after reset");
    end
    find_window();
    running = 1'b1;

    case (test_name)
      "decode", "workload": begin
        if (!$value$plusargs("vectors=%s", vector_prefix)) begin
          vector_prefix = {"tests/cases/vectors/", test_name};
        end
        run_vectors(vector_prefix);
      end
      "random": run_random();
      "directed": run_directed();
      "sites": run_sites();
      "late_partner": run_late_partner();
      "column_pairs": run_column_pairs();
      default: fail({"unknown test ", test_name});
    endcase

    idle_cycles(10);
    $display("masks compared %0d, against the model %0d (%0d equal), commit cycles compared %0d", masks_checked,
             model_checked, model_agreed, cycles_checked);
    $display("steps used 0..4: %0d %0d %0d %0d %0d, overruns %0d", step_counts[0], step_counts[1], step_counts[2],
             step_counts[3], step_counts[4], overruns);
    $display("longest load to commit %0d cycles, longest load to next load %0d cycles", longest_commit, longest_round);
    if (longest_round > 68) begin
      fail("lane busy for more than 68 cycles");
    end
    if (masks_checked == 0) begin
      fail("no mask compared");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(50_000_000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
