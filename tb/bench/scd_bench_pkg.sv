package scd_bench_pkg;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_LANE_ENABLE = 12'h004;
  localparam logic [11:0] ADDR_MAX_STEPS = 12'h008;
  localparam logic [11:0] ADDR_BIST_CONTROL = 12'h010;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h014;
  localparam logic [11:0] ADDR_ERROR_STATUS = 12'h018;
  localparam logic [11:0] ADDR_LANE_COUNT = 12'h020;
  localparam logic [11:0] ADDR_UNRESOLVED_COUNT = 12'h030;

  localparam logic [23:0] ID_PREFIX = 24'h5CD000;   // ID bits 31:8, bits 7:0 are the window depth
  localparam logic [31:0] MAX_STEPS_RESET = 32'h4;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_DONE = 1;
  localparam int STATUS_REFUSED = 2;

  // STREAMS
  localparam int LANES = 4;
  localparam int SLOTS = 128;
  localparam int ROUND_PERIOD = 75;
  localparam int LATENCY_LIMIT = 74;
  localparam int BIST_OPERATIONS = 20480;
  localparam int BIST_LIMIT = 25000;

  // CLOCKS AND RESETS
  localparam real PCLK_PERIOD_NS = 50.0;
  localparam real PCLK_PHASE_NS = 7.31;
  localparam real RESET_NS = 200.0;

  // Margins for what the documents call a few cycles. They are generous because a miss should only mean a hang.
  localparam int SETTLE_CYCLES = 24;      // APB write completed to the core using the new settings
  localparam int RELEASE_CYCLES = 40;     // presetn released to the core using the reset settings
  localparam int READY_CYCLES = 10;       // rst_n released to syn_ready high
  localparam int APB_RELEASE_EDGES = 4;   // presetn released to apb_ready high
  localparam int SNAPSHOT_PCLKS = 16;     // status snapshot age, about 12 pclk cycles
  localparam int LAUNCH_PCLKS = 6;        // rst_n released to a BIST request held through it reaching the core

  // VECTOR FILES
  localparam int CASE_WORKLOAD = 0;
  localparam int CASE_DECODE = 1;
  localparam int CASE_LATENCY = 2;
  localparam int CASE_DENSE = 3;
  localparam int CASE_PAIRS = 4;
  localparam int ROUND_LINES = 8192;
  localparam int PACKET_LINES = 32768;

  typedef enum logic [1:0] {
    ITEM_ROUND,         // a round of the lane's window
    ITEM_DROPPED,       // a whole round that the lane must drop
    ITEM_FIRST_ONLY,    // a first beat with no second beat
    ITEM_SECOND_ONLY    // a second beat with no first beat
  } item_kind_t;

  typedef struct packed {
    item_kind_t  kind;
    logic [6:0]  tag;
    logic [39:0] defects;
    int          due;
  } send_item_t;

  typedef struct packed {
    logic [6:0]   tag;
    logic [127:0] beats;
    logic [127:0] care;
    bit           timed;    // the model gives the decode cycles
    logic [7:0]   cycles;
  } expect_t;

  // Bookkeeping without delays lives in this class. Verilator inlines every module task and function into its
  // caller, and class methods keep the main process small enough to compile in seconds.
  class scd_scoreboard;

    // REPORTING

    int    now = 0;
    int    errors = 0;
    int    shown = 40;
    bit    trace = 1'b0;
    string first_error = "";

    function void fail(string message);
      errors++;
      if (errors == 1)
        first_error = message;
      if (errors <= shown)
        $display("ERROR cycle %0d: %s", now, message);
    endfunction

    function void note(string message);
      $display("NOTE cycle %0d: %s", now, message);
    endfunction

    // RANDOM

    int unsigned random_state = 32'h2545_F491;

    function void seed(int value);
      random_state = 32'(value) * 32'h9E37_79B9 + 32'h7F4A_7C15;
    endfunction

    function int unsigned random_word();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function int random_below(int limit);
      return int'(random_word() % limit);
    endfunction

    // VECTORS

    int           window = 0;
    logic [31:0]  id_reset = '0;
    logic [51:0]  round_lines [ROUND_LINES];
    logic [55:0]  packet_lines [PACKET_LINES];
    logic [39:0]  probe_rounds [$];
    logic [127:0] probe_packets [1:4];   // by step limit
    // Arrays of queues are sized as powers of two, because Verilator 5.046 loses push_back on other sizes.
    logic [46:0]  case_rounds [8 * LANES][$];    // {tag, defects}
    logic [142:0] case_packets [8 * LANES][$];   // {decode cycles, tag, beats}

    // The window depth and the probe come from the model, which writes them beside the cases.
    function void load_model();
      logic [8:0] depth [2];

      depth = '{default: '0};
      $readmemh("tests/cases/vectors/window.hex", depth);
      if (!depth[0][8] || depth[0][7:0] < 2)
        fail($sformatf("window.hex: no window depth (%h)", depth[0]));
      window = int'(depth[0][7:0]);
      id_reset = {ID_PREFIX, depth[0][7:0]};

      foreach (round_lines[i])
        round_lines[i] = '0;
      foreach (packet_lines[i])
        packet_lines[i] = '0;
      $readmemh("tests/cases/vectors/probe_rounds.hex", round_lines);
      $readmemh("tests/cases/vectors/probe_packets.hex", packet_lines);
      for (int line = 0; line < ROUND_LINES && round_lines[line][50]; line++)
        probe_rounds.push_back(round_lines[line][39:0]);
      if (probe_rounds.size() != window + 1)
        fail($sformatf("probe_rounds.hex: %0d rounds for a window of %0d", probe_rounds.size(), window));
      for (int steps = 1; steps <= 4; steps++)
        for (int b = 0; b < 4; b++) begin
          if (!packet_lines[4 * (steps - 1) + b][47])
            fail($sformatf("probe_packets.hex: no packet for step limit %0d", steps));
          probe_packets[steps][32 * b +: 32] = packet_lines[4 * (steps - 1) + b][31:0];
        end
    endfunction

    function void load_case(int number, string name);
      int           line;
      int           lane;
      int           index;
      int           beat [LANES];
      logic [142:0] packet [LANES];

      foreach (round_lines[i])
        round_lines[i] = '0;
      foreach (packet_lines[i])
        packet_lines[i] = '0;
      $readmemh({"tests/cases/vectors/", name, "_rounds.hex"}, round_lines);
      $readmemh({"tests/cases/vectors/", name, "_packets.hex"}, packet_lines);

      for (line = 0; line < ROUND_LINES && round_lines[line][50]; line++) begin
        lane = int'(round_lines[line][49:48]);
        case_rounds[number * LANES + lane].push_back({round_lines[line][46:40], round_lines[line][39:0]});
      end
      if (line == 0 || line == ROUND_LINES)
        fail($sformatf("%s_rounds.hex: %0d rounds before the end marker", name, line));

      for (int l = 0; l < LANES; l++)
        beat[l] = 0;
      for (line = 0; line < PACKET_LINES && packet_lines[line][47]; line++) begin
        lane = int'(packet_lines[line][41:40]);
        if (beat[lane] == 0)
          packet[lane] = {packet_lines[line][55:48], packet_lines[line][38:32], 128'b0};
        else if (packet_lines[line][38:32] != packet[lane][134:128])
          fail($sformatf("%s_packets.hex line %0d: round tag changes inside a packet", name, line + 2));
        packet[lane][32 * beat[lane] +: 32] = packet_lines[line][31:0];
        if (packet_lines[line][42] != (beat[lane] == 3))
          fail($sformatf("%s_packets.hex line %0d: last flag on beat %0d", name, line + 2, beat[lane]));
        beat[lane]++;
        if (beat[lane] == 4) begin
          case_packets[number * LANES + lane].push_back(packet[lane]);
          beat[lane] = 0;
        end
      end
      if (line == 0 || line == PACKET_LINES)
        fail($sformatf("%s_packets.hex: %0d beats before the end marker", name, line));

      for (int l = 0; l < LANES; l++) begin
        index = number * LANES + l;
        if (case_rounds[index].size() == 0)
          continue;
        if (case_packets[index].size() != case_rounds[index].size() - (window - 1))
          fail($sformatf("%s lane %0d: %0d rounds but %0d packets", name, l, case_rounds[index].size(),
                         case_packets[index].size()));
        for (int i = 0; i < case_packets[index].size() && i < case_rounds[index].size(); i++)
          if (case_packets[index][i][134:128] != case_rounds[index][i][46:40])
            fail($sformatf("%s lane %0d: packet %0d is for round %0d, not %0d", name, l, i,
                           case_packets[index][i][134:128], case_rounds[index][i][46:40]));
      end
      note($sformatf("case %s: %0d, %0d, %0d and %0d rounds on lanes 0 to 3", name,
                     case_rounds[number * LANES].size(), case_rounds[number * LANES + 1].size(),
                     case_rounds[number * LANES + 2].size(), case_rounds[number * LANES + 3].size()));
    endfunction

    // REGISTER MODEL

    logic [31:0] reg_lane_enable = '0;
    int          updates = 0;
    int          core_steps = 4;

    function int effective_steps(logic [31:0] value);
      return (value[2:0] == 3'd0 || value[2:0] > 3'd4) ? 4 : int'(value[2:0]);
    endfunction

    // STREAMS

    send_item_t  send_queue [LANES][$];
    expect_t     expected [LANES][$];
    expect_t     pending [LANES][$];   // rounds queued but not yet committed
    bit          lane_on [LANES];
    bit          closing [LANES];
    bit          close_after_packet [LANES];
    logic [6:0]  next_tag [LANES];
    logic [39:0] last_defects [LANES];
    int          epoch_rounds [LANES];
    int          lane_pace [LANES];
    int          next_due [LANES];

    function new();
      for (int l = 0; l < LANES; l++) begin
        lane_on[l] = 1'b0;
        closing[l] = 1'b0;
        close_after_packet[l] = 1'b0;
        next_tag[l] = '0;
        last_defects[l] = '0;
        epoch_rounds[l] = 0;
        lane_pace[l] = 0;
        next_due[l] = 0;
        rounds_taken[l] = 0;
        worst_lateness[l] = 0;
        headers[l] = 0;
        received[l] = 0;
        overruns[l] = 0;
      end
    endfunction

    function expect_t quiet_outcome(logic [39:0] defects);
      expect_t outcome;
      outcome.tag = '0;
      outcome.beats = '0;
      outcome.care = (defects == '0) ? {{96{1'b1}}, 32'hFFFF_FFF0} : '0;
      outcome.timed = 1'b0;
      outcome.cycles = '0;
      return outcome;
    endfunction

    function void add_item(int lane, item_kind_t kind, logic [6:0] tag, logic [39:0] defects);
      send_item_t item;
      item.kind = kind;
      item.tag = tag;
      item.defects = defects;
      item.due = (lane_pace[lane] == 0) ? 0 : next_due[lane];
      if (kind == ITEM_ROUND && lane_pace[lane] != 0)
        next_due[lane] += lane_pace[lane];
      send_queue[lane].push_back(item);
    endfunction

    function void add_round(int lane, logic [39:0] defects, expect_t outcome);
      add_item(lane, ITEM_ROUND, next_tag[lane], defects);
      if (lane_on[lane]) begin
        outcome.tag = next_tag[lane];
        pending[lane].push_back(outcome);
        if (pending[lane].size() > window - 1)
          expected[lane].push_back(pending[lane].pop_front());
      end
      last_defects[lane] = defects;
      epoch_rounds[lane]++;
      next_tag[lane] = next_tag[lane] + 7'd1;
    endfunction

    // A round with defects just ahead of the case can push a defect out of its first round. That packet is then
    // checked by its tags alone.
    function void queue_case(int number, int source, int lane, int inject_at = -1,
                             item_kind_t inject_kind = ITEM_DROPPED);
      int          index;
      bit          carried;
      logic [39:0] defects;
      expect_t     outcome;

      index = number * LANES + source;
      carried = epoch_rounds[lane] > 0 && last_defects[lane] != '0;
      for (int i = 0; i < case_rounds[index].size(); i++) begin
        if (i == inject_at)
          add_item(lane, inject_kind, (inject_kind == ITEM_DROPPED) ? next_tag[lane] + 7'd64 : next_tag[lane],
                   {random_word(), random_word()});
        defects = case_rounds[index][i][39:0];
        if (i < case_packets[index].size()) begin
          outcome.beats = case_packets[index][i][127:0];
          outcome.care = (i == 0 && carried) ? '0 : '1;
          outcome.timed = !(i == 0 && carried);
          outcome.cycles = case_packets[index][i][142:135];
        end else
          outcome = quiet_outcome(defects);
        add_round(lane, defects, outcome);
      end
    endfunction

    function void queue_cases(int number, int copies);
      for (int copy = 0; copy < copies; copy++)
        for (int l = 0; l < LANES; l++)
          queue_case(number, l, l);
    endfunction

    // Round 1 of the probe holds its only defect, so round 0 is checked like a quiet round.
    function void queue_probe(int lane, int steps);
      expect_t outcome;
      for (int i = 0; i < probe_rounds.size(); i++) begin
        outcome = quiet_outcome(probe_rounds[i]);
        if (i == 1) begin
          outcome.beats = probe_packets[steps];
          outcome.care = '1;
        end
        add_round(lane, probe_rounds[i], outcome);
      end
    endfunction

    function void start_pacing(int lane, int pace, int delay);
      lane_pace[lane] = pace;
      next_due[lane] = now + delay;
    endfunction

    function void pace_lanes(int pace);
      for (int l = 0; l < LANES; l++)
        start_pacing(l, pace, 4 + 19 * l);
    endfunction

    // A packet of the old epoch that is still on cor_ keeps its expectation.
    function void new_epoch(int lane);
      expect_t in_flight;
      bit      keep;
      keep = close_after_packet[lane] && expected[lane].size() > 0;
      if (keep)
        in_flight = expected[lane][0];
      expected[lane].delete();
      if (keep)
        expected[lane].push_back(in_flight);
      pending[lane].delete();
      closing[lane] = 1'b0;
      close_after_packet[lane] = 1'b0;
      epoch_rounds[lane] = 0;
      last_defects[lane] = '0;
      accept_cycle[lane].delete();
      header_cycle[lane].delete();
      header_steps[lane].delete();
      headers[lane] = 0;
    endfunction

    // Packets already decided may still leave, in order, until the core drops the lane.
    function void cut_lane(int lane);
      expect_t outcome;
      while (pending[lane].size() > 0) begin
        outcome = pending[lane].pop_front();
        outcome.care = '0;
        expected[lane].push_back(outcome);
      end
      closing[lane] = lane_on[lane] || closing[lane];
      lane_on[lane] = 1'b0;
    endfunction

    function void close_lane(int lane);
      if ((beat_count > 0 || header_pending) && offer_lane == lane)
        close_after_packet[lane] = 1'b1;
      else
        expected[lane].delete();
      closing[lane] = 1'b0;
    endfunction

    function void core_reset();
      flush_driver();
      for (int l = 0; l < LANES; l++) begin
        new_epoch(l);
        lane_on[l] = reg_lane_enable[l];
        received[l] = 0;
        overruns[l] = 0;
      end
      unresolved_total = 0;
    endfunction

    // presetn clears the register file at once, while the core keeps its settings, written ones included, until
    // the release brings the reset settings.
    function void apb_reset();
      reg_lane_enable = '0;
      updates = 0;
    endfunction

    function void apb_release();
      for (int l = 0; l < LANES; l++)
        cut_lane(l);
    endfunction

    function void restart(int number);
      for (int l = 0; l < LANES; l++) begin
        next_tag[l] = 7'(random_word());
        start_pacing(l, ROUND_PERIOD, 0);
        if (number >= 0)
          queue_case(number, l, l);
        else
          queue_probe(l, core_steps);
      end
    endfunction

    function bit lane_sending(int lane);
      return send_queue[lane].size() > 0 || (holding && current_lane == lane);
    endfunction

    function bit driver_idle();
      bit idle;
      idle = !holding;
      for (int l = 0; l < LANES; l++)
        idle &= send_queue[l].size() == 0;
      return idle;
    endfunction

    function bit drained();
      bit done;
      done = driver_idle() && beat_count == 0 && !header_pending;
      for (int l = 0; l < LANES; l++)
        done &= expected[l].size() == 0 || closing[l];
      return done;
    endfunction

    function void give_up(string what, int limit);
      for (int l = 0; l < LANES; l++) begin
        if (expected[l].size() > 0 && !closing[l])
          fail($sformatf("%s: lane %0d still expects %0d packets (next round %0d) after %0d cycles; %0d rounds taken, %0d packets seen",
                         what, l, expected[l].size(), expected[l][0].tag, limit, rounds_taken[l], received[l]));
        expected[l].delete();
        if (send_queue[l].size() > 0 || (holding && current_lane == l))
          fail($sformatf("%s: lane %0d has %0d rounds not taken after %0d cycles", what, l, send_queue[l].size(),
                         limit));
      end
      flush_driver();
    endfunction

    // The mean is taken between the first and last packets after the warm-up whose decode ran no growth step.
    // Both ends then carry the same decode time.
    function real lane_interval(int lane, int skip);
      int first;
      int last;
      first = -1;
      last = -1;
      for (int i = skip; i < header_cycle[lane].size(); i++)
        if (header_steps[lane][i] == 0) begin
          if (first < 0)
            first = i;
          last = i;
        end
      if (first < 0 || last - first < 10) begin
        first = skip;
        last = header_cycle[lane].size() - 1;
      end
      if (last <= first)
        return 0.0;
      return real'(header_cycle[lane][last] - header_cycle[lane][first]) / real'(last - first);
    endfunction

    // SYNDROME DRIVER

    send_item_t  current;
    bit          holding = 1'b0;
    bit          offered = 1'b0;
    int          current_lane = 0;
    int          current_beat = 0;
    int          pick_pointer = 0;
    int          round_gap_percent = 0;
    int          beat_gap_percent = 0;
    int          beats_taken = 0;
    int          first_take_cycle = 0;
    int          rounds_taken [LANES];
    int          accept_cycle [LANES][$];
    int          lateness_from = 0;
    int          worst_lateness [LANES];
    bit          drive_valid = 1'b0;
    logic [1:0]  drive_lane = '0;
    logic [6:0]  drive_round = '0;
    bit          drive_last = 1'b0;
    logic [31:0] drive_data = '0;

    function bit pick_item();
      int lane;
      for (int step = 0; step < LANES; step++) begin
        lane = (pick_pointer + step) % LANES;
        if (send_queue[lane].size() > 0 && send_queue[lane][0].due <= now) begin
          current = send_queue[lane].pop_front();
          current_lane = lane;
          current_beat = (current.kind == ITEM_SECOND_ONLY) ? 1 : 0;
          pick_pointer = (lane + 1) % LANES;
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void drop_unsent(int lane);
      send_queue[lane].delete();
    endfunction

    function void flush_driver();
      for (int l = 0; l < LANES; l++)
        send_queue[l].delete();
      holding = 1'b0;
      offered = 1'b0;
      drive_valid = 1'b0;
    endfunction

    function void driver_edge(bit valid, bit ready, bit reset_n, bit judging);
      if (judging && !reset_n && ready)
        fail("syn_ready high while rst_n is asserted");
      if (valid && ready && holding) begin
        beats_taken++;
        if (first_take_cycle < 0)
          first_take_cycle = now;
        offered = 1'b0;
        if (current_beat == 0 && (current.kind == ITEM_ROUND || current.kind == ITEM_DROPPED))
          current_beat = 1;
        else begin
          if (trace)
            $display("TRACE cycle %0d: lane %0d round %0d taken, kind %s", now, current_lane, current.tag,
                     current.kind.name());
          if (current.kind == ITEM_ROUND) begin
            rounds_taken[current_lane]++;
            accept_cycle[current_lane].push_back(now);
            if (current.due != 0 && current.due >= lateness_from && now - current.due > worst_lateness[current_lane])
              worst_lateness[current_lane] = now - current.due;
          end
          holding = 1'b0;
        end
      end

      if (!holding && !(round_gap_percent > 0 && random_below(100) < round_gap_percent))
        holding = pick_item();
      if (holding && !offered && current_beat == 1 && current.kind != ITEM_SECOND_ONLY && beat_gap_percent > 0
          && random_below(100) < beat_gap_percent)
        drive_valid = 1'b0;
      else if (holding) begin
        offered = 1'b1;
        drive_valid = 1'b1;
        drive_lane = current_lane[1:0];
        drive_round = current.tag;
        drive_last = current_beat == 1;
        drive_data = (current_beat == 0) ? current.defects[31:0] : {24'b0, current.defects[39:32]};
      end else
        drive_valid = 1'b0;
    endfunction

    // CORRECTION MONITOR

    int           ready_percent = 100;
    bit           drive_ready = 1'b1;
    bit           held = 1'b0;
    logic [41:0]  held_beat = '0;   // {last, lane, round, data}
    int           beat_count = 0;
    bit           header_pending = 1'b0;
    int           offer_lane = 0;
    logic [1:0]   packet_lane = '0;
    logic [6:0]   packet_round = '0;
    logic [127:0] packet_beats = '0;
    bit           packet_unexpected = 1'b0;
    int           headers [LANES];
    int           header_cycle [LANES][$];
    int           header_steps [LANES][$];
    int           received [LANES];   // since the last rst_n
    int           overruns [LANES];
    int           unresolved_total = 0;
    bit           latency_on = 1'b0;
    int           latency_worst = 0;
    int           latency_long = 0;
    int           latency_offset = -1;   // latency less the model's decode cycles
    int           latency_timed = 0;
    int           offset_count [int];
    bit           record = 1'b0;
    logic [127:0] recorded [LANES][$];
    logic [127:0] reference [LANES][$];

    function void header_seen(int lane, logic [6:0] round, logic [31:0] header);
      int launch;
      int index;
      int latency;
      int offset;
      launch = now - 1;
      if (trace)
        $display("TRACE cycle %0d: lane %0d round %0d header %h valid", now, lane, round, header);
      header_cycle[lane].push_back(launch);
      header_steps[lane].push_back(int'(header[3:1]));
      if (latency_on) begin
        index = headers[lane] + window - 1;
        if (index < accept_cycle[lane].size()) begin
          latency = launch - accept_cycle[lane][index];
          latency_worst = (latency > latency_worst) ? latency : latency_worst;
          if (header[3:1] == 3'd4)
            latency_long = (latency > latency_long) ? latency : latency_long;
          if (latency > LATENCY_LIMIT)
            fail($sformatf("lane %0d round %0d: latency %0d cycles, limit %0d", lane, round, latency, LATENCY_LIMIT));

          // every packet must leave a fixed time after its decode
          if (expected[lane].size() == 0 || !expected[lane][0].timed)
            fail($sformatf("lane %0d round %0d: the model gives no decode cycles for this packet", lane, round));
          else begin
            offset = latency - int'(expected[lane][0].cycles);
            offset_count[offset] = offset_count.exists(offset) ? offset_count[offset] + 1 : 1;
            latency_timed++;
            if (latency_offset < 0)
              latency_offset = offset;
            else if (offset != latency_offset)
              fail($sformatf("lane %0d round %0d: latency %0d cycles with %0d decode cycles, so %0d more, not %0d",
                             lane, round, latency, expected[lane][0].cycles, offset, latency_offset));
          end
        end else
          fail($sformatf("lane %0d round %0d: header valid before the round that completes its window was taken",
                         lane, round));
      end
      headers[lane]++;
      offer_lane = lane;
      packet_unexpected = 1'b0;
      if (expected[lane].size() == 0 && !close_after_packet[lane]) begin
        fail($sformatf("unexpected packet on lane %0d, round %0d, header %h", lane, round, header));
        packet_unexpected = 1'b1;
      end
    endfunction

    function void packet_done();
      int           lane;
      int           unresolved;
      expect_t      outcome;
      logic [127:0] difference;

      lane = int'(packet_lane);
      unresolved = int'(packet_beats[118:113]);
      received[lane]++;
      if (record)
        recorded[lane].push_back(packet_beats);
      overruns[lane] += int'(packet_beats[0]);
      unresolved_total += unresolved;
      if (packet_beats[31:16] != '0 || packet_beats[3:1] > 3'd4 || packet_beats[9:4] > 6'd40
          || packet_beats[15:10] > packet_beats[9:4] || packet_beats[127:119] != '0 || unresolved > 40)
        fail($sformatf("lane %0d round %0d: field out of range, header %h, last beat %h", lane, packet_round,
                       packet_beats[31:0], packet_beats[127:96]));
      if (packet_unexpected)
        return;
      if (expected[lane].size() == 0) begin
        fail($sformatf("unexpected packet on lane %0d, round %0d", lane, packet_round));
        return;
      end
      outcome = expected[lane].pop_front();
      if (outcome.tag != packet_round)
        fail($sformatf("lane %0d: packet for round %0d, expected round %0d", lane, packet_round, outcome.tag));
      else begin
        difference = (packet_beats ^ outcome.beats) & outcome.care;
        for (int b = 0; b < 4; b++)
          if (difference[32 * b +: 32] != '0)
            fail($sformatf("lane %0d round %0d beat %0d: seen %h, expected %h (compared bits %h)", lane,
                           packet_round, b, packet_beats[32 * b +: 32], outcome.beats[32 * b +: 32],
                           outcome.care[32 * b +: 32]));
      end
      if (close_after_packet[lane]) begin
        expected[lane].delete();
        close_after_packet[lane] = 1'b0;
      end
    endfunction

    // RECORDED STREAMS
    // Packets of one stream are kept as the reference for the same stream run again in another mode.

    function void keep_reference();
      for (int l = 0; l < LANES; l++) begin
        reference[l] = recorded[l];
        recorded[l].delete();
      end
    endfunction

    function void compare_reference(string what);
      note($sformatf("%s: %0d, %0d, %0d and %0d packets on lanes 0 to 3, against %0d, %0d, %0d and %0d", what,
                     recorded[0].size(), recorded[1].size(), recorded[2].size(), recorded[3].size(),
                     reference[0].size(), reference[1].size(), reference[2].size(), reference[3].size()));
      for (int l = 0; l < LANES; l++) begin
        if (recorded[l].size() != reference[l].size())
          fail($sformatf("%s: lane %0d gave %0d packets, against %0d", what, l, recorded[l].size(),
                         reference[l].size()));
        for (int i = 0; i < recorded[l].size() && i < reference[l].size(); i++)
          if (recorded[l][i] != reference[l][i]) begin
            fail($sformatf("%s: lane %0d packet %0d is %h, against %h", what, l, i, recorded[l][i],
                           reference[l][i]));
            break;
          end
        recorded[l].delete();
      end
    endfunction

    function void take_beat(logic [41:0] beat);
      if (beat_count == 0) begin
        packet_lane = beat[40:39];
        packet_round = beat[38:32];
        packet_beats = '0;
        header_pending = 1'b0;
      end else if (beat[40:39] != packet_lane || beat[38:32] != packet_round)
        fail($sformatf("beat %0d of the packet of lane %0d round %0d carries lane %0d round %0d", beat_count,
                       packet_lane, packet_round, beat[40:39], beat[38:32]));
      packet_beats[32 * beat_count +: 32] = beat[31:0];
      if (beat[41] != (beat_count == 3))
        fail($sformatf("lane %0d round %0d: cor_last is %0d on beat %0d", packet_lane, packet_round, beat[41],
                       beat_count));
      beat_count++;
      if (beat_count == 4) begin
        packet_done();
        beat_count = 0;
      end
    endfunction

    function void monitor_edge(bit reset_n, bit judging, bit valid, bit ready, logic [41:0] beat);
      if (!reset_n) begin
        if (judging && valid)
          fail("cor_valid high while rst_n is asserted");
        held = 1'b0;
        beat_count = 0;
        header_pending = 1'b0;
      end else if (judging) begin
        if (held && (!valid || beat != held_beat))
          fail($sformatf("cor_ beat changed before it was taken: was %h, now %h with cor_valid %0d", held_beat, beat,
                         valid));
        if (valid && beat_count == 0 && !header_pending)
          header_seen(int'(beat[40:39]), beat[38:32], beat[31:0]);
        if (valid && ready)
          take_beat(beat);
        else if (valid && beat_count == 0)
          header_pending = 1'b1;
        held = valid && !ready;
        held_beat = beat;
      end
      if (ready_percent >= 100)
        drive_ready = 1'b1;
      else if (ready_percent <= 0)
        drive_ready = 1'b0;
      else
        drive_ready = random_below(100) < ready_percent;
    endfunction

  endclass

endpackage
