// Syndrome ingest: assembles two-beat rounds, checks their tags and keeps each lane's round-buffer occupancy.
module scd_ingest (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         syn_valid,
  output logic         syn_ready,
  input  logic [31:0]  syn_data,
  input  logic [1:0]   syn_lane,
  input  logic [6:0]   syn_round,
  input  logic         syn_last,

  input  logic [3:0]   lane_on,
  input  logic [3:0]   lane_drop,
  input  logic [3:0]   round_free,     // the peeler took the lane's oldest round
  input  logic         hold,

  output logic         round_valid,    // ingest register, also the round-buffer write
  output logic [1:0]   round_lane,
  output logic [6:0]   round_tag,
  output logic [39:0]  round_data,
  output logic         round_first,    // first round of a fresh window

  output logic [3:0]   occupied_one,
  output logic [3:0]   occupied_two,
  output logic [3:0]   order_error,
  output logic         ingest_empty
);

  // FIRST BEAT
  logic         half_valid;
  logic         half_on;             // lane was on when the first beat came
  logic [1:0]   half_lane;
  logic [6:0]   half_round;
  logic [31:0]  half_data;
  logic [7:0]   last_data;

  // LANE STATE
  logic [6:0]   expected [4];
  logic [3:0]   fresh;
  logic [7:0]   occupancy [4];

  // BEAT DECODE
  logic         beat;
  logic         first_beat;
  logic         second_beat;
  logic         half_match;
  logic         tag_match;
  logic         lane_taking;
  logic         complete;
  logic [3:0]   syn_lane_hit;
  logic [3:0]   half_lane_hit;
  logic [3:0]   error_set;

  assign beat = syn_valid & syn_ready;
  assign first_beat = beat & ~syn_last;
  assign second_beat = beat & syn_last;

  assign half_match = half_valid & (half_lane == syn_lane) & (half_round == syn_round);
  assign tag_match = fresh[syn_lane] | (syn_round == expected[syn_lane]);
  assign lane_taking = half_on & lane_on[syn_lane];
  assign complete = second_beat & half_match & lane_taking & tag_match;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      syn_lane_hit[lane] = syn_lane == 2'(lane);
      half_lane_hit[lane] = half_lane == 2'(lane);
    end
  end

  // ORDER ERRORS
  // A broken round marks the lane of every beat that is lost: the held first
  // beat and, for an unmatched second beat, the second beat's own lane.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      error_set[lane] = lane_on[lane]
                      & ((second_beat & half_match & half_on & syn_lane_hit[lane] & ~tag_match)
                       | (second_beat & ~half_match & syn_lane_hit[lane])
                       | (beat & half_valid & ~half_match & half_on & half_lane_hit[lane])
                       | (first_beat & half_match & half_on & half_lane_hit[lane]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      order_error <= '0;
    else
      order_error <= lane_on & (order_error | error_set);
  end

  // BEAT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
      half_on <= 1'b0;
      round_valid <= 1'b0;
      round_first <= 1'b0;
    end else begin
      if (beat)
        half_valid <= ~syn_last;
      if (first_beat)
        half_on <= lane_on[syn_lane];
      else
        half_on <= half_on & lane_on[half_lane];
      round_valid <= complete;
      round_first <= complete & fresh[syn_lane];
    end
  end

  always_ff @(posedge clk) begin
    if (first_beat) begin
      half_lane <= syn_lane;
      half_round <= syn_round;
      half_data <= syn_data;
    end
    if (second_beat) begin
      round_lane <= syn_lane;
      round_tag <= syn_round;
      last_data <= syn_data[7:0];
    end
  end

  assign round_data = {last_data, half_data};

  // EXPECTED TAGS
  // Updated from the ingest register one cycle after the accepting edge, which
  // is safe because the next second beat cannot come earlier.
  logic [3:0]   round_hit;

  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      round_hit[lane] = round_valid & (round_lane == 2'(lane));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= '1;
      for (int lane = 0; lane < 4; lane++)
        expected[lane] <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (!lane_on[lane])
          fresh[lane] <= 1'b1;
        else if (round_hit[lane])
          fresh[lane] <= 1'b0;
        if (round_hit[lane])
          expected[lane] <= round_tag + 7'd1;
      end
    end
  end

  // OCCUPANCY
  logic [3:0]   at_limit;            // 128 slots in use
  logic [3:0]   below_limit;         // 127 slots in use
  logic [3:0]   lane_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++)
        occupancy[lane] <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_drop[lane])
          occupancy[lane] <= '0;
        else if (round_hit[lane] && !round_free[lane])
          occupancy[lane] <= occupancy[lane] + 8'd1;
        else if (!round_hit[lane] && round_free[lane])
          occupancy[lane] <= occupancy[lane] - 8'd1;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      at_limit[lane] = occupancy[lane][7];
      below_limit[lane] = occupancy[lane] == 8'd127;
      occupied_one[lane] = occupancy[lane] != 8'd0;
      occupied_two[lane] = occupancy[lane][7:1] != 7'd0;
      lane_full[lane] = lane_on[lane]
                      & (at_limit[lane]
                       | (below_limit[lane] & (round_hit[lane] | (complete & syn_lane_hit[lane]))));
    end
  end

  // READY
  // Registered, so it depends on nothing the receiver drives in the same cycle.
  // A free slot shows one cycle after the peeler takes the round.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      syn_ready <= 1'b0;
    else
      syn_ready <= ~hold & ~|lane_full;
  end

  always_comb begin
    ingest_empty = ~round_valid;
    for (int lane = 0; lane < 4; lane++)
      ingest_empty = ingest_empty & ~occupied_one[lane];
  end

endmodule
