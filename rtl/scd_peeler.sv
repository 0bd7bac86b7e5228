// Shared row-wise peeler that turns committed masks into correction packets.
module scd_peeler (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         mask_valid,
  output logic         mask_ready,
  input  logic [1:0]   mask_lane,
  input  logic [6:0]   mask_round,
  input  logic [127:0] mask_data,
  input  logic [39:0]  mask_defects,
  input  logic [39:0]  mask_next_defects,
  input  logic [3:0]   lane_clear,

  output logic         cor_valid,
  input  logic         cor_ready,
  output logic [31:0]  cor_data,
  output logic [1:0]   cor_lane,
  output logic [6:0]   cor_round,
  output logic         cor_last,

  output logic [3:0]   packet_active,
  output logic         unresolved_valid,
  output logic [5:0]   unresolved_count
);

  localparam int COUNT_STEP = 8;
  localparam int LAST_STEP = 9;     // a finished sweep waits here for the result stage

  // SWEEP STAGE
  logic         sweep_valid;
  logic [9:0]   sweep_step;         // one-hot: pairs of rows, count, done
  logic [1:0]   sweep_lane;
  logic [6:0]   sweep_round;
  logic [3:0]   sweep_fields;       // steps and overrun from the mask
  logic [39:0]  sweep_pushed;
  logic [15:0]  sweep_defect_parts; // defect count per pair of rows
  logic [15:0]  sweep_push_parts;   // push count per pair of rows
  logic [15:0]  sweep_left_parts;   // unresolved count per pair of rows
  logic [15:0]  sweep_header;
  logic         sweep_header_sent;
  logic [39:0]  sweep_defects;
  logic [80:0]  sweep_grown;
  logic [80:0]  sweep_flips;
  logic         sweep_leave;

  // RESULT STAGE
  logic         result_valid;
  logic [1:0]   result_lane;
  logic [6:0]   result_round;
  logic [15:0]  result_header;
  logic         result_header_sent;
  logic [1:0]   result_beat;        // next data beat
  logic [80:0]  result_flips;
  logic [5:0]   result_unresolved;

  // POPCOUNTS
  // Each count is summed in two cycles, first per pair of rows and then over
  // the pairs, to keep a 40-bit popcount out of any one cycle. The header
  // counts start in the cycle after the take, so only the carry mux and the
  // push rule lie between the mask inputs and a register.
  function automatic logic [3:0] count_pair(logic [9:0] sites);
    logic [2:0] upper;
    logic [2:0] lower;
    upper = 3'(sites[0]) + 3'(sites[1]) + 3'(sites[2]) + 3'(sites[3]) + 3'(sites[4]);
    lower = 3'(sites[5]) + 3'(sites[6]) + 3'(sites[7]) + 3'(sites[8]) + 3'(sites[9]);
    return 4'(upper) + 4'(lower);
  endfunction

  function automatic logic [15:0] count_parts(logic [39:0] sites);
    return {count_pair(sites[39:30]), count_pair(sites[29:20]),
            count_pair(sites[19:10]), count_pair(sites[9:0])};
  endfunction

  function automatic logic [5:0] add_parts(logic [15:0] parts);
    logic [4:0] upper;
    logic [4:0] lower;
    upper = 5'(parts[15:12]) + 5'(parts[11:8]);
    lower = 5'(parts[7:4]) + 5'(parts[3:0]);
    return 6'(upper) + 6'(lower);
  endfunction

  // TAKE AND PUSH RULE
  // mask_ready is built from registers only, so cor_ready never reaches it.
  logic         take;
  logic         take_kept;          // masks of a cleared lane are taken and dropped
  logic [39:0]  carry [4];          // pushes of the last mask of each lane
  logic [39:0]  carry_in;
  logic [39:0]  round_defects;      // after the carry
  logic [39:0]  pushed;

  assign mask_ready = ~sweep_valid | sweep_leave;
  assign take = mask_valid & mask_ready;
  assign take_kept = take & ~lane_clear[mask_lane];

  assign carry_in = carry[mask_lane];
  assign round_defects = mask_defects & ~carry_in;
  assign pushed = round_defects & mask_data[120:81] & mask_next_defects;

  // A mask taken while its lane is cleared is dropped, pushes included, so
  // the lane always restarts with no carry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++)
        carry[lane] <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_clear[lane])
          carry[lane] <= '0;
        else if (take && mask_lane == 2'(lane))
          carry[lane] <= pushed;
      end
    end
  end

  // ROW MOVES
  // Rows are swept two per cycle: down as (0,1) (2,3) (4,5) (6,7), up as
  // (7,6) (5,4) (3,2) (1,0). Toggles cross combinationally only inside a pair.
  logic [7:0]   down_enable;
  logic [7:0]   up_enable;
  logic [4:0]   down_in [8];
  logic [4:0]   up_in [8];
  logic [4:0]   down_left [8];
  logic [4:0]   up_left [8];
  logic [4:0]   down_toggles [8];   // into row r + 1
  logic [4:0]   up_toggles [8];     // into row r - 1
  logic [80:0]  down_flips [8];
  logic [80:0]  up_flips [8];
  logic [4:0]   down_into [8];
  logic [4:0]   up_into [8];
  logic [4:0]   below [8];
  logic [4:0]   above [8];
  logic [39:0]  step_defects;
  logic [80:0]  step_flips;

  for (genvar row = 0; row < 8; row++) begin : g_row
    localparam int ROW_DOWN_STEP = row / 2;
    localparam int ROW_UP_STEP = 4 + (7 - row) / 2;

    assign down_enable[row] = sweep_step[ROW_DOWN_STEP];
    assign up_enable[row] = sweep_step[ROW_UP_STEP];

    if (row == 0) begin : g_top
      assign down_into[row] = '0;
      assign above[row] = '0;
    end else begin : g_inner_top
      assign down_into[row] = down_toggles[row - 1];
      assign above[row] = sweep_defects[5 * (row - 1) +: 5];
    end

    if (row == 7) begin : g_bottom
      assign up_into[row] = '0;
      assign below[row] = '0;
    end else begin : g_inner_bottom
      assign up_into[row] = up_toggles[row + 1];
      assign below[row] = sweep_defects[5 * (row + 1) +: 5];
    end

    if (row % 2 == 1) begin : g_odd
      assign down_in[row] = sweep_defects[5 * row +: 5] ^ down_into[row];
      assign up_in[row] = sweep_defects[5 * row +: 5];
    end else begin : g_even
      assign down_in[row] = sweep_defects[5 * row +: 5];
      assign up_in[row] = sweep_defects[5 * row +: 5] ^ up_into[row];
    end

    scd_peeler_row #(.ROW(row), .UP(1'b0)) u_down (
      .enable    (down_enable[row]),
      .defects   (down_in[row]),
      .targets   (below[row]),
      .grown     (sweep_grown),
      .remaining (down_left[row]),
      .toggles   (down_toggles[row]),
      .flips     (down_flips[row])
    );

    scd_peeler_row #(.ROW(row), .UP(1'b1)) u_up (
      .enable    (up_enable[row]),
      .defects   (up_in[row]),
      .targets   (above[row]),
      .grown     (sweep_grown),
      .remaining (up_left[row]),
      .toggles   (up_toggles[row]),
      .flips     (up_flips[row])
    );

    // A row outside the active pair only takes toggles from its neighbour.
    always_comb begin
      if (down_enable[row])
        step_defects[5 * row +: 5] = down_left[row];
      else if (up_enable[row])
        step_defects[5 * row +: 5] = up_left[row];
      else
        step_defects[5 * row +: 5] = sweep_defects[5 * row +: 5] ^ down_into[row] ^ up_into[row];
    end
  end

  always_comb begin
    step_flips = sweep_flips;
    for (int row = 0; row < 8; row++)
      step_flips = step_flips ^ down_flips[row] ^ up_flips[row];
  end

  // SWEEP REGISTER
  // A clear drops every packet of its lane that has not started on cor_.
  // Started packets always complete, and packet_active covers only those, so
  // the lane is cleared once its packet on cor_ has ended.
  logic         header_from_sweep;
  logic         header_from_result;
  logic         data_from_result;
  logic         beat_load;
  logic         sweep_drop;

  assign sweep_leave = sweep_valid & sweep_step[LAST_STEP] & ~result_valid;
  assign sweep_drop = sweep_valid & ~sweep_header_sent & lane_clear[sweep_lane];
  assign sweep_header = {add_parts(sweep_push_parts), add_parts(sweep_defect_parts), sweep_fields};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_valid <= 1'b0;
      sweep_step <= '0;
      sweep_header_sent <= 1'b0;
    end else begin
      if (take) begin
        sweep_valid <= take_kept;
        sweep_step <= 10'b1;
        sweep_header_sent <= 1'b0;
      end else begin
        if (sweep_leave || sweep_drop)
          sweep_valid <= 1'b0;
        if (sweep_valid && !sweep_step[LAST_STEP])
          sweep_step <= sweep_step << 1;
        if (beat_load && header_from_sweep)
          sweep_header_sent <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      sweep_lane <= mask_lane;
      sweep_round <= mask_round;
      sweep_fields <= mask_data[124:121];
      sweep_pushed <= pushed;
      sweep_defects <= round_defects & ~pushed;
      sweep_grown <= mask_data[80:0];
      sweep_flips <= '0;
    end else if (sweep_valid && !sweep_step[LAST_STEP]) begin
      sweep_defects <= step_defects;
      sweep_flips <= step_flips;
    end
    if (sweep_step[0]) begin
      sweep_defect_parts <= count_parts(sweep_defects | sweep_pushed);
      sweep_push_parts <= count_parts(sweep_pushed);
    end
    if (sweep_step[COUNT_STEP])
      sweep_left_parts <= count_parts(sweep_defects);
  end

  // RESULT REGISTER
  logic         result_leave;
  logic         result_drop;
  logic [5:0]   left_count;

  assign left_count = add_parts(sweep_left_parts);
  assign result_leave = beat_load & data_from_result & (result_beat == 2'd2);
  assign result_drop = result_valid & ~result_header_sent & lane_clear[result_lane];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_header_sent <= 1'b0;
      result_beat <= '0;
      unresolved_valid <= 1'b0;
      unresolved_count <= '0;
    end else begin
      unresolved_valid <= result_leave & (result_unresolved != '0);
      if (result_leave)
        unresolved_count <= result_unresolved;
      if (sweep_leave) begin
        result_valid <= ~sweep_drop;
        result_header_sent <= sweep_header_sent | (beat_load & header_from_sweep);
        result_beat <= '0;
      end else begin
        if (result_leave || result_drop)
          result_valid <= 1'b0;
        if (beat_load && header_from_result)
          result_header_sent <= 1'b1;
        if (beat_load && data_from_result)
          result_beat <= result_beat + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_leave) begin
      result_lane <= sweep_lane;
      result_round <= sweep_round;
      result_header <= sweep_header;
      result_flips <= sweep_flips;
      result_unresolved <= left_count;
    end
  end

  // BEAT SELECT
  // The result stage holds the older packet, so the sweep stage may send only
  // its header, and only while the result stage is empty.
  // A header never follows the last beat of its own lane in the next cycle.
  // The gap drops packet_active for a cycle, so a clear from a disable can
  // still drop the next packet before it starts.
  logic [31:0]  next_data;
  logic         beat_ready;
  logic         same_lane_result;
  logic         same_lane_sweep;

  assign beat_load = ~cor_valid | cor_ready;
  assign beat_ready = header_from_result | data_from_result | header_from_sweep;
  assign same_lane_result = cor_valid & (cor_lane == result_lane);
  assign same_lane_sweep = cor_valid & (cor_lane == sweep_lane);
  assign header_from_result = result_valid & ~result_header_sent & ~lane_clear[result_lane]
                            & ~same_lane_result;
  assign data_from_result = result_valid & result_header_sent;
  assign header_from_sweep = ~result_valid & sweep_valid & ~sweep_header_sent & ~sweep_step[0]
                           & ~lane_clear[sweep_lane] & ~same_lane_sweep;

  always_comb begin
    next_data = '0;
    if (header_from_result)
      next_data[15:0] = result_header;
    else if (data_from_result && result_beat == 2'd0)
      next_data = result_flips[31:0];
    else if (data_from_result && result_beat == 2'd1)
      next_data = result_flips[63:32];
    else if (data_from_result)
      next_data = {9'b0, result_unresolved, result_flips[80:64]};
    else
      next_data[15:0] = sweep_header;
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cor_valid <= 1'b0;
      cor_data <= '0;
      cor_lane <= '0;
      cor_round <= '0;
      cor_last <= 1'b0;
    end else if (beat_load) begin
      cor_valid <= beat_ready;
      if (beat_ready) begin
        cor_data <= next_data;
        cor_lane <= result_valid ? result_lane : sweep_lane;
        cor_round <= result_valid ? result_round : sweep_round;
        cor_last <= data_from_result & (result_beat == 2'd2);
      end
    end
  end

  // LANE STATUS
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      packet_active[lane] = (sweep_valid & sweep_header_sent & (sweep_lane == 2'(lane)))
                          | (result_valid & result_header_sent & (result_lane == 2'(lane)))
                          | (cor_valid & (cor_lane == 2'(lane)));
    end
  end

endmodule
