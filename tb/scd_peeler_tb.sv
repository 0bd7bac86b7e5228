`timescale 1ns/1ps

module scd_peeler_tb;

  // CLOCK AND RESET
  real  period_ns = 13.333;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DUT
  logic         mask_valid = 1'b0;
  logic         mask_ready;
  logic [1:0]   mask_lane = '0;
  logic [6:0]   mask_round = '0;
  logic [127:0] mask_data = '0;
  logic [39:0]  mask_defects = '0;
  logic [39:0]  mask_next_defects = '0;
  logic [3:0]   lane_clear = '0;
  logic         cor_valid;
  logic         cor_ready = 1'b1;
  logic [31:0]  cor_data;
  logic [1:0]   cor_lane;
  logic [6:0]   cor_round;
  logic         cor_last;
  logic [3:0]   packet_active;
  logic         unresolved_valid;
  logic [5:0]   unresolved_count;

  scd_peeler dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .mask_valid        (mask_valid),
    .mask_ready        (mask_ready),
    .mask_lane         (mask_lane),
    .mask_round        (mask_round),
    .mask_data         (mask_data),
    .mask_defects      (mask_defects),
    .mask_next_defects (mask_next_defects),
    .lane_clear        (lane_clear),
    .cor_valid         (cor_valid),
    .cor_ready         (cor_ready),
    .cor_data          (cor_data),
    .cor_lane          (cor_lane),
    .cor_round         (cor_round),
    .cor_last          (cor_last),
    .packet_active     (packet_active),
    .unresolved_valid  (unresolved_valid),
    .unresolved_count  (unresolved_count)
  );

  // BOOKKEEPING
  int   errors = 0;
  int   cycle = 0;
  int   masks_taken = 0;
  int   beats_checked = 0;
  int   references_checked = 0;
  int   unresolved_seen = 0;
  int   packets_with_unresolved = 0;
  int   packets_with_push = 0;
  int   packets_with_flips = 0;
  int   stall_cycles = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (errors > 20) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endtask

  // REFERENCE PEEL
  // Written from the edge table, independent of the row modules of the design.
  int          edge_site [81];
  int          edge_other [81];      // -1 on a boundary
  logic [39:0] model_carry [4];

  function automatic void build_edges();
    int j;
    for (int c = 0; c < 4; c++) begin
      edge_site[2 * c] = c;
      edge_other[2 * c] = -1;
      edge_site[2 * c + 1] = c;
      edge_other[2 * c + 1] = -1;
    end
    edge_site[8] = 4;
    edge_other[8] = -1;
    for (int r = 0; r < 7; r++) begin
      for (int c = 0; c < 5; c++) begin
        j = 9 + 9 * r + 2 * c;
        edge_site[j] = 5 * r + c;
        edge_other[j] = 5 * (r + 1) + c;
      end
      for (int c = 0; c < 4; c++) begin
        j = 9 + 9 * r + 2 * c + 1;
        edge_site[j] = (r % 2 == 0) ? 5 * r + c : 5 * r + c + 1;
        edge_other[j] = (r % 2 == 0) ? 5 * (r + 1) + c + 1 : 5 * (r + 1) + c;
      end
    end
    edge_site[72] = 35;
    edge_other[72] = -1;
    for (int c = 1; c < 5; c++) begin
      edge_site[71 + 2 * c] = 35 + c;
      edge_other[71 + 2 * c] = -1;
      edge_site[72 + 2 * c] = 35 + c;
      edge_other[72 + 2 * c] = -1;
    end
  endfunction

  function automatic int far_end(int edge_index, int site);
    if (edge_site[edge_index] == site)
      return edge_other[edge_index];
    if (edge_other[edge_index] == site)
      return edge_site[edge_index];
    return -2;
  endfunction

  function automatic int grown_toward(logic [80:0] grown, int site, int row);
    int total = 0;
    int other;
    for (int j = 0; j < 81; j++) begin
      other = far_end(j, site);
      if (grown[j] && other >= 0 && other / 5 == row)
        total++;
    end
    return total;
  endfunction

  function automatic void sweep_row(input int row, input int direction, input logic [80:0] grown,
                                    inout logic [39:0] defects, inout logic [80:0] flips);
    logic [39:0] snapshot;
    int          choice [5];
    int          site;
    int          other;
    snapshot = defects;
    for (int c = 0; c < 5; c++) begin
      site = 5 * row + c;
      choice[c] = -1;
      if (snapshot[site]) begin
        for (int j = 0; j < 81 && choice[c] < 0; j++) begin
          other = far_end(j, site);
          if (grown[j] && other >= 0 && other / 5 == row + direction && snapshot[other])
            choice[c] = j;
        end
        for (int j = 0; j < 81 && choice[c] < 0; j++)
          if (grown[j] && edge_site[j] == site && edge_other[j] < 0)
            choice[c] = j;
        for (int j = 0; j < 81 && choice[c] < 0; j++) begin
          other = far_end(j, site);
          if (grown[j] && other >= 0 && other / 5 == row + direction && grown_toward(grown, other, row) >= 2)
            choice[c] = j;
        end
        for (int j = 0; j < 81 && choice[c] < 0; j++) begin
          other = far_end(j, site);
          if (grown[j] && other >= 0 && other / 5 == row + direction)
            choice[c] = j;
        end
      end
    end
    for (int c = 0; c < 5; c++) begin
      if (choice[c] >= 0) begin
        site = 5 * row + c;
        defects[site] = 1'b0;
        flips[choice[c]] = ~flips[choice[c]];
        other = far_end(choice[c], site);
        if (other >= 0)
          defects[other] = ~defects[other];
      end
    end
  endfunction

  function automatic int count_sites(logic [39:0] sites);
    int total = 0;
    for (int s = 0; s < 40; s++)
      total += int'(sites[s]);
    return total;
  endfunction

  // Returns the four beats of the packet and updates the lane's carry.
  function automatic logic [3:0][31:0] model_packet(input logic [1:0] lane, input logic [127:0] mask,
                                                    input logic [39:0] stored, input logic [39:0] next);
    logic [39:0]      round_defects;
    logic [39:0]      pushed;
    logic [39:0]      defects;
    logic [80:0]      flips;
    logic [3:0][31:0] beats;
    int               left;
    round_defects = stored & ~model_carry[lane];
    pushed = round_defects & mask[120:81] & next;
    model_carry[lane] = pushed;
    defects = round_defects & ~pushed;
    flips = '0;
    for (int r = 0; r < 8; r++)
      sweep_row(r, 1, mask[80:0], defects, flips);
    for (int r = 7; r >= 0; r--)
      sweep_row(r, -1, mask[80:0], defects, flips);
    left = count_sites(defects);
    beats[0] = {16'b0, 6'(count_sites(pushed)), 6'(count_sites(round_defects)), mask[124:122], mask[121]};
    beats[1] = flips[31:0];
    beats[2] = flips[63:32];
    beats[3] = {9'b0, 6'(left), flips[80:64]};
    return beats;
  endfunction

  // STIMULUS ITEMS
  typedef struct {
    logic [1:0]       lane;
    logic [6:0]       round;
    logic [127:0]     mask;
    logic [39:0]      defects;
    logic [39:0]      next;
    bit               has_reference;
    logic [3:0][31:0] reference;
    int               gap;
  } mask_item_t;

  typedef struct {
    logic [1:0]       lane;
    logic [6:0]       round;
    logic [3:0][31:0] beats;
    bit               started;
    int               sent;
  } packet_t;

  mask_item_t       driven;
  packet_t          expected [$];
  int               packets_dropped = 0;

  // MONITOR
  // One block keeps the order of events at an edge: the beat on cor_ before
  // the edge marks its packet started, a clear then drops the packets of its
  // lane that have not started, and a mask taken at the edge comes last.
  logic        stalled = 1'b0;
  logic [41:0] stalled_beat;
  int          ended_lane = -1;

  always @(posedge clk) begin
    logic [41:0]      beat;
    logic [41:0]      wanted;
    logic [3:0][31:0] beats;
    logic [3:0]       started_lanes;
    bit               new_last;
    packet_t          packet;

    beat = {cor_last, cor_lane, cor_round, cor_data};
    new_last = cor_valid && cor_last && !stalled;
    if (!rst_n && cor_valid)
      fail("cor_valid high in reset");
    if (stalled && (!cor_valid || beat != stalled_beat))
      fail($sformatf("beat changed while stalled: %h then %h (valid %b)", stalled_beat, beat, cor_valid));
    stalled <= cor_valid & ~cor_ready;
    stalled_beat <= beat;
    if (cor_valid && !cor_ready)
      stall_cycles++;

    // Beat on cor_
    if (rst_n && cor_valid) begin
      if (expected.size() == 0)
        fail($sformatf("unexpected beat %h", beat));
      else begin
        if (!expected[0].started && ended_lane == int'(expected[0].lane))
          fail($sformatf("lane %0d header right after the last beat of the lane", ended_lane));
        expected[0].started = 1'b1;
      end
    end
    ended_lane <= (cor_valid && cor_ready && cor_last) ? int'(cor_lane) : -1;

    // Packet active and unresolved pulse
    started_lanes = '0;
    if (expected.size() > 0 && expected[0].started)
      started_lanes[expected[0].lane] = 1'b1;
    if (rst_n && packet_active != started_lanes)
      fail($sformatf("packet_active is %b, expected %b", packet_active, started_lanes));
    if (rst_n && unresolved_valid != (new_last && cor_data[22:17] != 0))
      fail($sformatf("unresolved_valid is %b with last beat %h", unresolved_valid, beat));
    if (rst_n && unresolved_valid && unresolved_count != cor_data[22:17])
      fail($sformatf("unresolved_count %0d with last beat %h", unresolved_count, beat));
    if (rst_n && unresolved_valid)
      unresolved_seen++;

    // Transfer
    if (rst_n && cor_valid && cor_ready && expected.size() > 0) begin
      packet = expected[0];
      wanted = {packet.sent == 3, packet.lane, packet.round, packet.beats[packet.sent]};
      beats_checked++;
      if (beat != wanted)
        fail($sformatf("beat %h, expected %h (last, lane, round, data)", beat, wanted));
      expected[0].sent++;
      if (expected[0].sent == 4)
        void'(expected.pop_front());
    end

    // Clears
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_clear[lane]) begin
        model_carry[lane] = '0;
        for (int n = expected.size() - 1; n >= 0; n--) begin
          if (expected[n].lane == 2'(lane) && !expected[n].started) begin
            expected.delete(n);
            packets_dropped++;
          end
        end
      end
    end

    // Take
    if (rst_n && mask_valid && mask_ready) begin
      beats = model_packet(mask_lane, mask_data, mask_defects, mask_next_defects);
      if (driven.has_reference) begin
        references_checked++;
        if (beats != driven.reference)
          fail($sformatf("reference peel of lane %0d round %0d gives %h, expected %h",
                         mask_lane, mask_round, beats, driven.reference));
      end
      if (lane_clear[mask_lane]) begin
        model_carry[mask_lane] = '0;
        packets_dropped++;
      end else begin
        packet.lane = mask_lane;
        packet.round = mask_round;
        packet.beats = beats;
        packet.started = 1'b0;
        packet.sent = 0;
        expected.push_back(packet);
        if (beats[3][22:17] != 0)
          packets_with_unresolved++;
        if (beats[0][15:10] != 0)
          packets_with_push++;
        if ({beats[3][16:0], beats[2], beats[1]} != 0)
          packets_with_flips++;
      end
      masks_taken++;
    end
  end

  // DRIVER
  task automatic send_mask(input mask_item_t item);
    for (int g = 0; g < item.gap; g++) begin
      @(negedge clk);
      mask_valid = 1'b0;
    end
    @(negedge clk);
    driven = item;
    mask_valid = 1'b1;
    mask_lane = item.lane;
    mask_round = item.round;
    mask_data = item.mask;
    mask_defects = item.defects;
    mask_next_defects = item.next;
    while (!mask_ready)
      @(negedge clk);
    @(posedge clk);
  endtask

  task automatic stop_masks();
    @(negedge clk);
    mask_valid = 1'b0;
    driven.has_reference = 1'b0;
  endtask

  task automatic drain(input int limit);
    int waited = 0;
    while ((expected.size() != 0 || packet_active != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("not drained: %0d packets outstanding", expected.size()));
    @(negedge clk);
  endtask

  task automatic pulse_clear(input int lane);
    @(negedge clk);
    lane_clear[lane] = 1'b1;
    @(negedge clk);
    lane_clear = '0;
  endtask

  // BACKPRESSURE
  int ready_percent = 100;

  always @(negedge clk) begin
    if (ready_percent >= 100)
      cor_ready = 1'b1;
    else if (ready_percent <= 0)
      cor_ready = 1'b0;
    else
      cor_ready = ($urandom_range(99) < ready_percent);
  end

  // CLEARS
  // A disabled lane is cleared as the core does it, once no packet of the
  // lane is active.
  int         clear_per_mille = 0;
  int         clears_sent = 0;
  logic [3:0] disable_lane = '0;

  always @(negedge clk) begin
    if (disable_lane != 0)
      lane_clear = disable_lane & ~packet_active;
    else if (clear_per_mille > 0) begin
      for (int lane = 0; lane < 4; lane++)
        lane_clear[lane] = ($urandom_range(999) < clear_per_mille);
      if (lane_clear != 0)
        clears_sent++;
    end
  end

  // MASK BUILDERS
  function automatic logic [39:0] syndrome(logic [80:0] data_errors);
    logic [39:0] defects = '0;
    for (int j = 0; j < 81; j++) begin
      if (data_errors[j]) begin
        defects[edge_site[j]] = ~defects[edge_site[j]];
        if (edge_other[j] >= 0)
          defects[edge_other[j]] = ~defects[edge_other[j]];
      end
    end
    return defects;
  endfunction

  function automatic logic [80:0] random_edges(int percent);
    logic [80:0] edges = '0;
    for (int j = 0; j < 81; j++)
      edges[j] = ($urandom_range(99) < percent);
    return edges;
  endfunction

  function automatic logic [39:0] random_sites(int percent);
    logic [39:0] sites = '0;
    for (int s = 0; s < 40; s++)
      sites[s] = ($urandom_range(99) < percent);
    return sites;
  endfunction

  // Grows edges around the members of a set, as a decode of a few steps would.
  function automatic logic [80:0] grow_around(logic [80:0] grown, logic [39:0] seeds, int steps, int percent);
    logic [39:0] members;
    logic [80:0] result;
    result = grown;
    members = seeds;
    for (int j = 0; j < 81; j++)
      if (grown[j]) begin
        members[edge_site[j]] = 1'b1;
        if (edge_other[j] >= 0)
          members[edge_other[j]] = 1'b1;
      end
    for (int step = 0; step < steps; step++) begin
      for (int j = 0; j < 81; j++)
        if ((members[edge_site[j]] || (edge_other[j] >= 0 && members[edge_other[j]]))
            && $urandom_range(99) < percent)
          result[j] = 1'b1;
      for (int j = 0; j < 81; j++)
        if (result[j]) begin
          members[edge_site[j]] = 1'b1;
          if (edge_other[j] >= 0)
            members[edge_other[j]] = 1'b1;
        end
    end
    return result;
  endfunction

  logic [39:0] lane_next [4];

  function automatic mask_item_t random_item(input int lane, input int round, input int gap_limit);
    mask_item_t  item;
    logic [80:0] data_errors;
    logic [80:0] grown;
    logic [39:0] defects;
    logic [39:0] temporal;
    int          kind;
    kind = $urandom_range(5);
    case (kind)
      0: begin
        grown = random_edges($urandom_range(5, 60));
        defects = random_sites($urandom_range(3, 25));
      end
      1: begin
        data_errors = random_edges($urandom_range(1, 6));
        defects = syndrome(data_errors);
        grown = grow_around(data_errors, defects, $urandom_range(0, 3), 60);
      end
      2: begin
        grown = '1;
        defects = random_sites($urandom_range(5, 40));
      end
      3: begin
        data_errors = random_edges(3);
        defects = syndrome(data_errors) ^ random_sites(3);
        grown = grow_around(data_errors, defects, $urandom_range(1, 4), 90);
      end
      default: begin
        grown = random_edges($urandom_range(0, 15));
        defects = random_sites($urandom_range(0, 10));
      end
    endcase
    if ($urandom_range(2) != 0)
      defects = lane_next[lane];
    temporal = random_sites($urandom_range(0, 40)) | (defects & random_sites(30));
    item.lane = 2'(lane);
    item.round = 7'(round);
    item.next = random_sites($urandom_range(0, 20)) | (defects & random_sites(50));
    item.defects = defects;
    item.mask = '0;
    item.mask[80:0] = grown;
    item.mask[120:81] = temporal;
    item.mask[121] = ($urandom_range(7) == 0);
    item.mask[124:122] = 3'($urandom_range(4));
    item.has_reference = 1'b0;
    item.reference = '0;
    item.gap = (gap_limit > 0 && $urandom_range(3) == 0) ? $urandom_range(gap_limit) : 0;
    lane_next[lane] = item.next;
    return item;
  endfunction

  function automatic mask_item_t directed_item(input int lane, input int round, input logic [80:0] grown,
                                               input logic [39:0] temporal, input logic [39:0] defects,
                                               input logic [39:0] next, input logic [3:0][31:0] reference);
    mask_item_t item;
    item.lane = 2'(lane);
    item.round = 7'(round);
    item.mask = {7'b0, 1'b0, 1'b0, temporal, grown};
    item.mask[124:122] = 3'd2;
    item.defects = defects;
    item.next = next;
    item.has_reference = 1'b1;
    item.reference = reference;
    item.gap = 0;
    return item;
  endfunction

  function automatic logic [80:0] edge_set(input int first, input int second = -1, input int third = -1,
                                           input int fourth = -1, input int fifth = -1, input int sixth = -1,
                                           input int seventh = -1);
    logic [80:0] edges = '0;
    int          list [7] = '{first, second, third, fourth, fifth, sixth, seventh};
    foreach (list[k])
      if (list[k] >= 0)
        edges[list[k]] = 1'b1;
    return edges;
  endfunction

  function automatic logic [39:0] site_set(input int first, input int second = -1);
    logic [39:0] sites = '0;
    sites[first] = 1'b1;
    if (second >= 0)
      sites[second] = 1'b1;
    return sites;
  endfunction

  // HEADER LATENCY
  int latency_worst = 0;
  int latency_samples = 0;

  task automatic measure_latency(input mask_item_t item);
    int taken_at;
    int seen_at;
    drain(200);
    ready_percent = 100;
    send_mask(item);
    taken_at = cycle;
    stop_masks();
    seen_at = -1;
    while (seen_at < 0) begin
      @(posedge clk);
      if (cor_valid)
        seen_at = cycle;
      else if (cycle - taken_at > 20) begin
        fail("no header within 20 cycles");
        seen_at = cycle;
      end
    end
    // Both samples are taken before the edge, so the header edge is seen_at - 1.
    latency_samples++;
    if (seen_at - taken_at - 1 > latency_worst)
      latency_worst = seen_at - taken_at - 1;
  endtask

  // TESTS
  task automatic test_directed();
    mask_item_t item;
    logic [3:0][31:0] reference;
    ready_percent = 100;

    // Bulk pair on edge 40, each end grown one step
    reference = '{32'h0, 32'h0000_0100, 32'h0, 32'h0000_0024};
    item = directed_item(0, 5, edge_set(30, 31, 39, 40, 41, 49, 50), '0, site_set(17, 22), '0, reference);
    measure_latency(item);

    // Row-0 boundary defect at site 2, both boundary edges and both down edges grown
    reference = '{32'h0, 32'h0, 32'h0000_0010, 32'h0000_0014};
    item = directed_item(1, 9, edge_set(4, 5, 13, 14), '0, site_set(2), '0, reference);
    measure_latency(item);

    // Two errors on edges 4 and 13 leave one defect in row 1
    reference = '{32'h0, 32'h0, 32'h0000_2010, 32'h0000_0014};
    item = directed_item(2, 17, edge_set(4, 13), '0, site_set(7), '0, reference);
    measure_latency(item);

    // Same chain after two growth steps: down to row 3, back up and out at edge 2
    reference = '{32'h0, 32'h0, 32'h0000_1004, 32'h0000_0014};
    item = directed_item(2, 18, edge_set(2, 3, 4, 5, 11, 12, 13) | edge_set(14, 20, 21, 22, 23, 29, 30)
                         | edge_set(31, 32), '0, site_set(7), '0, reference);
    measure_latency(item);

    // Measurement error at site 12: pushed in round 10, carried into round 11
    reference = '{32'h0, 32'h0, 32'h0, 32'h0000_0414};
    item = directed_item(1, 10, '0, site_set(12), site_set(12), site_set(12), reference);
    send_mask(item);
    reference = '{32'h0, 32'h0, 32'h0, 32'h0000_0004};
    item = directed_item(3, 40, '0, '0, '0, '0, reference);
    send_mask(item);
    reference = '{32'h0, 32'h0, 32'h0, 32'h0000_0004};
    item = directed_item(1, 11, '0, '0, site_set(12), '0, reference);
    send_mask(item);

    // After a clear the carried site comes back and is left unresolved
    reference = '{32'h0, 32'h0, 32'h0, 32'h0000_0414};
    item = directed_item(1, 12, '0, site_set(12), site_set(12), site_set(12), reference);
    send_mask(item);
    stop_masks();
    drain(200);
    pulse_clear(1);
    reference = '{32'h0002_0000, 32'h0, 32'h0, 32'h0000_0014};
    item = directed_item(1, 13, '0, '0, site_set(12), '0, reference);
    send_mask(item);

    // Overrun and step count pass through, exit at the bottom boundary
    reference = '{32'h0000_0200, 32'h0, 32'h0, 32'h0000_0019};
    item = directed_item(0, 6, edge_set(73), '0, site_set(36), '0, reference);
    item.mask[121] = 1'b1;
    item.mask[124:122] = 3'd4;
    send_mask(item);
    stop_masks();
    drain(200);
  endtask

  task automatic test_random(input int count, input int percent_ready, input int gap_limit);
    int round [4] = '{0, 0, 0, 0};
    int lane;
    ready_percent = percent_ready;
    clear_per_mille = 2;
    for (int n = 0; n < count; n++) begin
      lane = $urandom_range(3);
      send_mask(random_item(lane, round[lane], gap_limit));
      round[lane] = (round[lane] + 1) % 128;
      if ($urandom_range(299) == 0) begin
        stop_masks();
        ready_percent = 0;
        repeat ($urandom_range(10, 60)) @(negedge clk);
        ready_percent = percent_ready;
      end
    end
    stop_masks();
    clear_per_mille = 0;
    @(negedge clk);
    lane_clear = '0;
    ready_percent = 100;
    drain(100000);
  endtask

  // A clear drops a packet that has not started and lets a started one finish.
  task automatic test_clear_level();
    mask_item_t       item;
    logic [3:0][31:0] reference;
    int               dropped;
    drain(200);
    ready_percent = 100;

    // Clear right after the take, before the header can leave
    dropped = packets_dropped;
    reference = '{32'h0, 32'h0, 32'h0, 32'h0000_0414};
    item = directed_item(2, 1, '0, site_set(5), site_set(5), site_set(5), reference);
    send_mask(item);
    stop_masks();
    lane_clear[2] = 1'b1;
    @(negedge clk);
    lane_clear = '0;
    drain(200);
    if (packets_dropped != dropped + 1)
      fail("packet not dropped by a clear before its header");

    // Clear held from the header on: the packet completes and its pushes are dropped
    dropped = packets_dropped;
    item = directed_item(2, 2, '0, site_set(5), site_set(5), site_set(5), reference);
    send_mask(item);
    stop_masks();
    while (!cor_valid)
      @(negedge clk);
    lane_clear[2] = 1'b1;
    drain(200);
    lane_clear = '0;
    if (packets_dropped != dropped)
      fail("started packet dropped by a clear");
    reference = '{32'h0002_0000, 32'h0, 32'h0, 32'h0000_0014};
    item = directed_item(2, 3, '0, '0, site_set(5), '0, reference);
    send_mask(item);

    // Disable as the core does it: clear once no packet of the lane is active
    stop_masks();
    drain(200);
    dropped = packets_dropped;
    ready_percent = 0;
    item = directed_item(1, 20, '0, '0, site_set(5), '0, reference);
    send_mask(item);
    item = directed_item(1, 21, '0, '0, site_set(5), '0, reference);
    send_mask(item);
    stop_masks();
    while (!cor_valid)
      @(negedge clk);
    repeat (20) @(negedge clk);
    disable_lane = 4'b0010;
    @(negedge clk);
    ready_percent = 100;
    drain(200);
    disable_lane = '0;
    @(negedge clk);
    lane_clear = '0;
    if (packets_dropped != dropped + 1)
      fail($sformatf("disable dropped %0d packets, expected 1", packets_dropped - dropped));

    // A mask taken while its lane is cleared gives no packet
    stop_masks();
    drain(200);
    dropped = packets_dropped;
    lane_clear[3] = 1'b1;
    item = directed_item(3, 9, '0, '0, site_set(5), '0, reference);
    send_mask(item);
    stop_masks();
    lane_clear = '0;
    drain(200);
    if (packets_dropped != dropped + 1)
      fail("mask of a cleared lane not dropped");
  endtask

  int throughput_cycles = 0;
  int throughput_masks = 0;

  task automatic test_throughput(input int count);
    int first_take;
    int lane;
    int round [4] = '{0, 0, 0, 0};
    drain(200);
    ready_percent = 100;
    for (int n = 0; n < count; n++) begin
      lane = n % 4;
      send_mask(random_item(lane, round[lane], 0));
      round[lane]++;
      if (n == 3)
        first_take = cycle;
    end
    throughput_cycles = cycle - first_take;
    throughput_masks = count - 4;
    stop_masks();
    drain(1000);
  endtask

  // VECTORS FROM THE MODEL
  // Line: 31:0 .. 127:96 beats, 255:128 mask, 295:256 defects, 335:296 next,
  // 342:336 round, 345:344 lane, 348 marker.
  logic [351:0] vectors [20000];

  task automatic test_vectors(input string path, input int percent_ready);
    mask_item_t item;
    int         loaded = 0;
    for (int n = 0; n < 20000; n++)
      vectors[n] = '0;
    $readmemh(path, vectors);
    ready_percent = percent_ready;
    for (int n = 0; n < 20000 && vectors[n][348]; n++) begin
      item.reference = vectors[n][127:0];
      item.mask = vectors[n][255:128];
      item.defects = vectors[n][295:256];
      item.next = vectors[n][335:296];
      item.round = vectors[n][342:336];
      item.lane = vectors[n][345:344];
      item.has_reference = 1'b1;
      item.gap = ($urandom_range(7) == 0) ? $urandom_range(20) : 0;
      send_mask(item);
      loaded++;
    end
    if (loaded == 0)
      fail($sformatf("no vectors read from %s", path));
    stop_masks();
    ready_percent = 100;
    drain(100000);
    $display("vectors: %0d masks from %s", loaded, path);
  endtask

  // SEQUENCE
  initial begin
    string test;
    string path;
    int    seed;
    build_edges();
    for (int lane = 0; lane < 4; lane++) begin
      model_carry[lane] = '0;
      lane_next[lane] = '0;
    end
    driven.has_reference = 1'b0;
    if (!$value$plusargs("test=%s", test))
      test = "all";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    if (test == "all" || test == "directed") begin
      test_directed();
      test_clear_level();
    end
    if (test == "all" || test == "random") begin
      test_random(2000, 70, 12);
      test_random(500, 100, 0);
      test_random(500, 15, 3);
    end
    if (test == "all" || test == "throughput")
      test_throughput(204);
    if (test == "vectors") begin
      if (!$value$plusargs("vectors=%s", path))
        fail("+vectors=FILE missing");
      else
        test_vectors(path, 80);
    end

    repeat (10) @(negedge clk);
    if (expected.size() != 0)
      fail($sformatf("%0d packets never sent", expected.size()));
    if (masks_taken == 0)
      fail("no mask taken");

    $display("masks %0d, beats %0d, references %0d, unresolved pulses %0d, stall cycles %0d",
             masks_taken, beats_checked, references_checked, unresolved_seen, stall_cycles);
    $display("packets with pushes %0d, with flips %0d, with unresolved defects %0d", packets_with_push,
             packets_with_flips, packets_with_unresolved);
    $display("clear cycles %0d, packets dropped %0d", clears_sent, packets_dropped);
    if (latency_samples > 0)
      $display("FIGURE header_latency_cycles %0d", latency_worst);
    if (throughput_masks > 0)
      $display("FIGURE cycles_per_mask %0.2f", real'(throughput_cycles) / real'(throughput_masks));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(50_000_000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
