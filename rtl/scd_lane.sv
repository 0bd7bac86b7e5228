// Window lattice lane that decodes one syndrome round per load and commits the oldest round's mask.
module scd_lane #(
  parameter int WINDOW = scd_pkg::WINDOW
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rnd_valid,
  output logic         rnd_ready,
  input  logic [39:0]  rnd_data,
  output logic         msk_valid,
  input  logic         msk_ready,
  output logic [127:0] msk_data,
  input  logic         cfg_enable,
  input  logic [2:0]   cfg_max_steps,
  output logic         sts_busy,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int SITES = WINDOW * 40;
  localparam int FILL_BITS = $clog2(WINDOW + 1);

  // Chains are stitched by the flow.
  assign scan_out = 4'b0000;

  // CONTROL STATE
  logic                 shift;        // window shifts in the loaded round
  logic                 step;         // growth step after a shift or a wave, if any site is active
  logic [7:0]           wave_down;    // row 0 is entered after every growth and kept only on contact
  logic [6:0]           wave_up;
  logic                 down;         // copies of the wave rows for the wave engine's multiplexers
  logic [7:0]           select_down;
  logic [6:0]           select_up;
  logic [7:0]           select_row;
  logic [6:0]           select_parent;
  logic                 parent_up;
  logic                 parent_even;
  logic [WINDOW-1:0]    contact_q;    // contact test of the last growth step, by round
  logic                 finish;       // mask register loads, pushes applied
  logic                 msk_valid_q;
  logic                 ready_q;
  logic                 busy_q;
  logic [FILL_BITS-1:0] fill;         // rounds loaded since the window started, saturating
  logic [2:0]           steps;

  logic              accept;
  logic              idle;
  logic              window_full;
  logic              any_active;
  logic [WINDOW-1:0] contact;
  logic              at_limit;
  logic              wave_end;
  logic [2:0]        step_limit;

  assign accept = rnd_valid & ready_q & cfg_enable;
  assign idle = ~(shift | step | (|wave_down) | (|wave_up) | finish | msk_valid_q);
  assign window_full = fill >= FILL_BITS'(WINDOW - 1);

  // The limit feeds the growth gating of every site, so the setting is registered first.
  always_ff @(posedge clk) begin
    step_limit <= (cfg_max_steps == 3'd0 || cfg_max_steps > 3'd4) ? 3'd4 : cfg_max_steps;
  end

  // A limit lowered during a decode below the steps already run stops it at the next check.
  assign at_limit = steps >= step_limit;
  assign wave_end = wave_up[0];

  // FIRST WAVE ROW
  // The contact test is registered, so the cycle after a growth step starts as wave row 0 and is
  // settled by contact_q. Without contact it runs the next growth step, or finishes at the limit.
  // A growth step without contact leaves every active site active, so that step needs no check.
  logic touched;
  logic wave_live;
  logic grow_again;
  logic growing;
  logic grew;
  logic finishing;

  assign touched = |contact_q;
  assign wave_live = ~wave_down[0] | touched;
  assign grow_again = wave_down[0] & ~touched & ~at_limit;
  assign growing = step | grow_again;
  assign grew = (step & any_active) | grow_again;
  assign finishing = finish | (wave_down[0] & ~touched & at_limit);

  logic [7:0] wave_down_next;
  logic [6:0] wave_up_next;
  logic       step_next;
  logic       finish_next;
  logic       msk_valid_next;
  logic       ready_next;

  assign wave_down_next = {wave_down[6:1], wave_down[0] & touched, grew};
  assign wave_up_next = {wave_down[7], wave_up[6:1]};
  assign step_next = (shift & window_full) | (wave_end & ~at_limit);
  assign finish_next = (step & ~any_active) | (wave_end & at_limit);
  assign msk_valid_next = finishing | (msk_valid_q & ~msk_ready);
  assign ready_next = (idle & ~accept) | (shift & ~window_full) | (msk_valid_q & msk_ready);

  // Dropping cfg_enable abandons the decode and any held commit. The window restarts with the fill count.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= 1'b0;
      step <= 1'b0;
      wave_down <= '0;
      wave_up <= '0;
      contact_q <= '0;
      finish <= 1'b0;
      msk_valid_q <= 1'b0;
      ready_q <= 1'b0;
      busy_q <= 1'b0;
      fill <= '0;
      steps <= '0;
    end else if (!cfg_enable) begin
      shift <= 1'b0;
      step <= 1'b0;
      wave_down <= '0;
      wave_up <= '0;
      contact_q <= '0;
      finish <= 1'b0;
      msk_valid_q <= 1'b0;
      ready_q <= 1'b0;
      busy_q <= 1'b0;
      fill <= '0;
      steps <= '0;
    end else begin
      shift <= accept;
      step <= step_next;
      wave_down <= wave_down_next;
      wave_up <= wave_up_next;
      contact_q <= contact;
      finish <= finish_next;
      msk_valid_q <= msk_valid_next;
      ready_q <= ready_next;
      busy_q <= ~ready_next;
      if (shift && fill != FILL_BITS'(WINDOW)) begin
        fill <= fill + 1'b1;
      end
      if (shift) begin
        steps <= '0;
      end else if (grew) begin
        steps <= steps + 3'd1;
      end
    end
  end

  logic [6:0] parent_next;

  assign parent_next = wave_down_next[6:0] | {wave_down_next[7], 6'b0} | {1'b0, wave_up_next[6:1]};

  // The wave engine's selects drive wide multiplexers, so they come from flops without reset, which
  // have the faster clock-to-output. After a reset or a disable they are stale for one cycle, in which
  // only the engine's pipeline registers can load, and held is cleared by the next shift or step.
  always_ff @(posedge clk) begin
    down <= |wave_down_next;
    select_down <= wave_down_next;
    select_up <= wave_up_next;
    select_row <= wave_down_next | {1'b0, wave_up_next};
    select_parent <= parent_next;
    parent_up <= wave_down_next[7] | (|wave_up_next);
    parent_even <= |(parent_next & 7'b1010101);
  end

  assign rnd_ready = ready_q;
  assign msk_valid = msk_valid_q;
  assign sts_busy = busy_q;

  // LATTICE STATE
  logic [39:0]           defect_first;
  logic [39:0]           defect_second;
  logic [SITES-81:0]     defect_rest;
  logic [SITES-1:0]      defect;
  logic [SITES-1:0]      odd;
  logic [SITES-1:0]      boundary;
  logic [WINDOW*81-1:0]  grown_spatial;
  logic [SITES-1:0]      grown_temporal;  // round w to w + 1, future edge in the newest round
  logic [39:0]           round_q;

  logic [WINDOW*81-1:0]  next_spatial;
  logic [SITES-1:0]      next_temporal;
  logic [SITES-1:0]      next_odd;
  logic [SITES-1:0]      next_boundary;
  logic [SITES-1:0]      active;
  logic [SITES-1:0]      shifted;
  logic [39:0]           pushed;
  logic [WINDOW*5-1:0]   row_odd;
  logic [WINDOW*5-1:0]   row_boundary;
  logic [WINDOW*5-1:0]   row_write;

  assign defect = {defect_rest, defect_second, defect_first};
  assign shifted = {round_q, defect[SITES-1:40]};
  assign pushed = defect[39:0] & grown_temporal[39:0] & defect[79:40];
  assign any_active = |active;

  // CLOCK GATES
  logic       load_clk;
  logic       defect_clk;
  logic       second_clk;
  logic       edge_clk;
  logic       mask_clk;
  logic [7:0] row_clk;

  scd_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  scd_clock_gate u_defect_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (defect_clk)
  );

  scd_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (shift | finishing),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  scd_clock_gate u_edge_gate (
    .clk         (clk),
    .enable      (shift | growing),
    .test_enable (scan_en),
    .gated_clk   (edge_clk)
  );

  scd_clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (finishing),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  for (genvar r = 0; r < 8; r++) begin : g_row_gate
    logic row_enable;

    if (r == 0) begin : g_first
      assign row_enable = shift | growing | (wave_down[r] & wave_live) | wave_up[r];
    end else if (r < 7) begin : g_both
      assign row_enable = shift | growing | wave_down[r] | wave_up[r];
    end else begin : g_down
      assign row_enable = shift | growing | wave_down[r];
    end

    scd_clock_gate u_gate (
      .clk         (clk),
      .enable      (row_enable),
      .test_enable (scan_en),
      .gated_clk   (row_clk[r])
    );
  end

  // LOAD REGISTER
  always_ff @(posedge load_clk) begin
    round_q <= rnd_data;
  end

  // DEFECTS
  // Round 1 also clocks in the finish cycle, which clears the pushed defects before the next shift.
  always_ff @(posedge defect_clk) begin
    defect_first <= shifted[39:0];
    defect_rest <= shifted[SITES-1:80];
  end

  always_ff @(posedge second_clk) begin
    if (shift) begin
      defect_second <= shifted[79:40];
    end else begin
      defect_second <= defect_second & ~pushed;
    end
  end

  // GROWN EDGES
  always_ff @(posedge edge_clk) begin
    if (shift) begin
      grown_spatial <= '0;
      grown_temporal <= '0;
    end else begin
      grown_spatial <= next_spatial;
      grown_temporal <= next_temporal;
    end
  end

  // CLUSTER FLAGS
  for (genvar r = 0; r < 8; r++) begin : g_row
    logic [WINDOW*5-1:0] row_shifted;
    logic [WINDOW*5-1:0] row_next_odd;
    logic [WINDOW*5-1:0] row_next_boundary;
    logic [WINDOW*5-1:0] odd_q;
    logic [WINDOW*5-1:0] boundary_q;

    for (genvar w = 0; w < WINDOW; w++) begin : g_round
      for (genvar c = 0; c < 5; c++) begin : g_site
        assign row_shifted[w*5 + c] = shifted[w*40 + 5*r + c];
        assign row_next_odd[w*5 + c] = next_odd[w*40 + 5*r + c];
        assign row_next_boundary[w*5 + c] = next_boundary[w*40 + 5*r + c];
        assign odd[w*40 + 5*r + c] = odd_q[w*5 + c];
        assign boundary[w*40 + 5*r + c] = boundary_q[w*5 + c];
      end
    end

    always_ff @(posedge row_clk[r]) begin
      if (shift) begin
        odd_q <= row_shifted;
        boundary_q <= '0;
      end else begin
        odd_q <= (row_write & row_odd) | (~row_write & row_next_odd);
        boundary_q <= (row_write & row_boundary) | (~row_write & row_next_boundary);
      end
    end
  end

  // MASK REGISTER
  always_ff @(posedge mask_clk) begin
    msk_data <= {3'b000, steps, any_active, grown_temporal[39:0], grown_spatial[80:0]};
  end

  // DECODE
  scd_lane_grow #(.WINDOW(WINDOW)) u_grow (
    .step           (growing),
    .defect         (defect),
    .odd            (odd),
    .boundary       (boundary),
    .grown_spatial  (grown_spatial),
    .grown_temporal (grown_temporal),
    .next_spatial   (next_spatial),
    .next_temporal  (next_temporal),
    .next_odd       (next_odd),
    .next_boundary  (next_boundary),
    .active         (active),
    .contact        (contact)
  );

  scd_lane_wave #(.WINDOW(WINDOW)) u_wave (
    .clk            (clk),
    .scan_en        (scan_en),
    .clear          (shift),
    .step           (step),
    .wave_down      (select_down),
    .wave_up        (select_up),
    .down           (down & wave_live),
    .select_row     (select_row),
    .select_parent  (select_parent),
    .parent_up      (parent_up),
    .parent_even    (parent_even),
    .defect         (defect),
    .odd            (odd),
    .boundary       (boundary),
    .grown_spatial  (grown_spatial),
    .grown_temporal (grown_temporal),
    .row_odd        (row_odd),
    .row_boundary   (row_boundary),
    .row_write      (row_write)
  );

endmodule
