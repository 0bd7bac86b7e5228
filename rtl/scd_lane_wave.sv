// Merge wave engine that resolves one lattice row per cycle.
module scd_lane_wave #(
  parameter int WINDOW = 9
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 clear,
  input  logic                 step,
  input  logic [7:0]           wave_down,      // row of the down pass, one-hot
  input  logic [6:0]           wave_up,        // row of the up pass, one-hot
  input  logic                 down,           // any row of the down pass
  input  logic [7:0]           select_row,     // row written in this cycle
  input  logic [6:0]           select_parent,  // row whose designated edges are resolved for the next cycle
  input  logic                 parent_up,      // next cycle belongs to the up pass
  input  logic                 parent_even,    // parent row even, its diagonals lead to column c + 1
  input  logic [WINDOW*40-1:0] defect,
  input  logic [WINDOW*40-1:0] odd,
  input  logic [WINDOW*40-1:0] boundary,
  input  logic [WINDOW*81-1:0] grown_spatial,
  input  logic [WINDOW*40-1:0] grown_temporal,
  output logic [WINDOW*5-1:0]  row_odd,
  output logic [WINDOW*5-1:0]  row_boundary,
  output logic [WINDOW*5-1:0]  row_write
);

  localparam int POSITIONS = WINDOW * 5;
  localparam int LINKS = (WINDOW - 1) * 5;

  // ROW MULTIPLEXERS
  logic [POSITIONS-1:0] row_defect;
  logic [POSITIONS-1:0] row_own;       // grown boundary or future edge at the site
  logic [POSITIONS-1:0] row_odd_now;
  logic [POSITIONS-1:0] row_boundary_now;
  logic [LINKS-1:0]     row_link;

  always_comb begin
    row_defect = '0;
    row_own = '0;
    row_odd_now = '0;
    row_boundary_now = '0;
    row_link = '0;
    for (int r = 0; r < 8; r++) begin
      for (int w = 0; w < WINDOW; w++) begin
        for (int c = 0; c < 5; c++) begin
          row_defect[w*5 + c] |= wave_down[r] & defect[w*40 + 5*r + c];
          if (w < WINDOW - 1) begin
            row_link[w*5 + c] |= select_row[r] & grown_temporal[w*40 + 5*r + c];
          end else begin
            row_own[w*5 + c] |= wave_down[r] & grown_temporal[w*40 + 5*r + c];
          end
          if (r < 7) begin
            row_odd_now[w*5 + c] |= wave_up[r] & odd[w*40 + 5*r + c];
            row_boundary_now[w*5 + c] |= wave_up[r] & boundary[w*40 + 5*r + c];
          end
        end
      end
    end

    for (int w = 0; w < WINDOW; w++) begin
      for (int c = 0; c < 5; c++) begin
        row_own[w*5 + c] |= wave_down[0] & grown_spatial[w*81 + 2*c];
        if (c < 4) begin
          row_own[w*5 + c] |= wave_down[0] & grown_spatial[w*81 + 2*c + 1];
        end
        row_own[w*5 + c] |= wave_down[7] & grown_spatial[w*81 + 72 + 2*c];
        if (c > 0) begin
          row_own[w*5 + c] |= wave_down[7] & grown_spatial[w*81 + 71 + 2*c];
        end
      end
    end
  end

  logic [POSITIONS-1:0] down_vertical;
  logic [POSITIONS-1:0] down_even;     // to column c + 1, parent row even
  logic [POSITIONS-1:0] down_odd;      // to column c - 1, parent row odd
  logic [LINKS-1:0]     parent_link;

  always_comb begin
    down_vertical = '0;
    down_even = '0;
    down_odd = '0;
    parent_link = '0;
    for (int r = 0; r < 7; r++) begin
      for (int w = 0; w < WINDOW; w++) begin
        for (int c = 0; c < 5; c++) begin
          if (w < WINDOW - 1) begin
            parent_link[w*5 + c] |= select_parent[r] & grown_temporal[w*40 + 5*r + c];
          end
          down_vertical[w*5 + c] |= select_parent[r] & grown_spatial[w*81 + 9 + 9*r + 2*c];
          if (r % 2 == 0 && c < 4) begin
            down_even[w*5 + c] |= select_parent[r] & grown_spatial[w*81 + 9 + 9*r + 2*c + 1];
          end
          if (r % 2 == 1 && c > 0) begin
            down_odd[w*5 + c] |= select_parent[r] & grown_spatial[w*81 + 9 + 9*r + 2*c - 1];
          end
        end
      end
    end
  end

  // JOIN SITES
  logic [POSITIONS-1:0] join_site;
  logic [POSITIONS-1:0] join_vertical;
  logic [POSITIONS-1:0] join_diagonal;
  logic [POSITIONS-1:0] any_join;
  logic [POSITIONS-1:0] any_down;

  always_comb begin
    join_site = '0;
    join_diagonal = '0;
    for (int w = 0; w < WINDOW; w++) begin
      for (int c = 0; c < 5; c++) begin
        if (c > 0) begin
          join_site[w*5 + c] |= down_vertical[w*5 + c] & down_even[w*5 + c - 1];
        end
        if (c < 4) begin
          join_site[w*5 + c] |= down_vertical[w*5 + c] & down_odd[w*5 + c + 1];
        end
      end
    end
    for (int w = 0; w < WINDOW; w++) begin
      for (int c = 0; c < 5; c++) begin
        if (c < 4) begin
          join_diagonal[w*5 + c] |= down_even[w*5 + c] & join_site[w*5 + c + 1];
        end
        if (c > 0) begin
          join_diagonal[w*5 + c] |= down_odd[w*5 + c] & join_site[w*5 + c - 1];
        end
      end
    end
  end

  assign join_vertical = down_vertical & join_site;
  assign any_join = join_vertical | join_diagonal;
  assign any_down = down_vertical | down_even | down_odd;

  // COLUMN SCANS
  logic [POSITIONS-1:0] before_join;
  logic [POSITIONS-1:0] total_join;
  logic [POSITIONS-1:0] before_down;
  logic [POSITIONS-1:0] total_down;
  logic [POSITIONS-1:0] fold_odd;
  logic [POSITIONS-1:0] fold_boundary;
  logic [POSITIONS-1:0] new_odd;
  logic [POSITIONS-1:0] new_boundary;

  for (genvar c = 0; c < 5; c++) begin : g_column
    logic [WINDOW-2:0] parent_run;
    logic [WINDOW-2:0] row_run;
    logic [WINDOW-1:0] join_in;
    logic [WINDOW-1:0] join_before;
    logic [WINDOW-1:0] join_total;
    logic [WINDOW-1:0] down_in;
    logic [WINDOW-1:0] down_before;
    logic [WINDOW-1:0] down_total;
    logic [WINDOW-1:0] odd_in;
    logic [WINDOW-1:0] odd_total;
    logic [WINDOW-1:0] boundary_in;
    logic [WINDOW-1:0] boundary_total;

    for (genvar w = 0; w < WINDOW; w++) begin : g_round
      if (w < WINDOW - 1) begin : g_link
        assign parent_run[w] = parent_link[w*5 + c];
        assign row_run[w] = row_link[w*5 + c];
      end
      assign join_in[w] = any_join[w*5 + c];
      assign down_in[w] = any_down[w*5 + c];
      assign odd_in[w] = fold_odd[w*5 + c];
      assign boundary_in[w] = fold_boundary[w*5 + c];
      assign before_join[w*5 + c] = join_before[w];
      assign total_join[w*5 + c] = join_total[w];
      assign before_down[w*5 + c] = down_before[w];
      assign total_down[w*5 + c] = down_total[w];
      assign new_odd[w*5 + c] = odd_total[w];
      assign new_boundary[w*5 + c] = boundary_total[w];
    end

    scd_lane_scan #(.LENGTH(WINDOW), .PARITY(1'b0)) u_join (
      .value  (join_in),
      .link   (parent_run),
      .earlier(join_before),
      .total  (join_total)
    );

    scd_lane_scan #(.LENGTH(WINDOW), .PARITY(1'b0)) u_down (
      .value  (down_in),
      .link   (parent_run),
      .earlier(down_before),
      .total  (down_total)
    );

    scd_lane_scan #(.LENGTH(WINDOW), .PARITY(1'b1)) u_odd (
      .value  (odd_in),
      .link   (row_run),
      .earlier(),
      .total  (odd_total)
    );

    scd_lane_scan #(.LENGTH(WINDOW), .PARITY(1'b0)) u_boundary (
      .value  (boundary_in),
      .link   (row_run),
      .earlier(),
      .total  (boundary_total)
    );
  end

  // DESIGNATED EDGES
  // Edges into a join site come first, then the lowest round, then the vertical edge.
  logic [POSITIONS-1:0] first_down;
  logic [POSITIONS-1:0] pick_vertical;
  logic [POSITIONS-1:0] pick_diagonal;

  assign first_down = ~total_join & ~before_down;
  assign pick_vertical = (join_vertical & ~before_join) | (down_vertical & first_down);
  assign pick_diagonal = (join_diagonal & ~join_vertical & ~before_join)
                       | ((down_even | down_odd) & ~down_vertical & first_down);

  // ROUTING
  // Each designated diagonal is stored at the position that gathers through it: at the child while
  // descending, at the parent while climbing. The gather below then has one form for both passes.
  logic [POSITIONS-1:0] from_left;
  logic [POSITIONS-1:0] from_right;

  always_comb begin
    for (int w = 0; w < WINDOW; w++) begin
      for (int c = 0; c < 5; c++) begin
        from_left[w*5 + c] = 1'b0;
        from_right[w*5 + c] = 1'b0;
        if (parent_up) begin
          if (c > 0) begin
            from_left[w*5 + c] = pick_diagonal[w*5 + c] & ~parent_even;
          end
          if (c < 4) begin
            from_right[w*5 + c] = pick_diagonal[w*5 + c] & parent_even;
          end
        end else begin
          if (c > 0) begin
            from_left[w*5 + c] = pick_diagonal[w*5 + c - 1] & parent_even;
          end
          if (c < 4) begin
            from_right[w*5 + c] = pick_diagonal[w*5 + c + 1] & ~parent_even;
          end
        end
      end
    end
  end

  // PIPELINE REGISTERS
  // The parent row is resolved one cycle ahead of its use, and the row written last is kept for its
  // neighbour. Shift and step cycles select no parent, so the first down row finds both cleared.
  logic [POSITIONS-1:0] held_vertical;
  logic [POSITIONS-1:0] held_left;
  logic [POSITIONS-1:0] held_right;
  logic [POSITIONS-1:0] held_child;     // fragment has a designated child
  logic [POSITIONS-1:0] prior_odd;
  logic [POSITIONS-1:0] prior_boundary;
  logic [POSITIONS-1:0] final_odd;
  logic [POSITIONS-1:0] final_boundary;
  logic                 held_clk;
  logic                 prior_clk;

  scd_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (clear | step | down | (|wave_up)),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  scd_clock_gate u_prior_gate (
    .clk         (clk),
    .enable      (down | (|wave_up)),
    .test_enable (scan_en),
    .gated_clk   (prior_clk)
  );

  always_ff @(posedge held_clk) begin
    held_vertical <= pick_vertical;
    held_left <= from_left;
    held_right <= from_right;
    held_child <= total_down;
  end

  always_ff @(posedge prior_clk) begin
    prior_odd <= final_odd;
    prior_boundary <= final_boundary;
  end

  // Down, a site gathers every parent whose designated edge ends on it. Up, the terms of one position
  // exclude each other, so the parity form serves both passes.
  logic [POSITIONS-1:0] gather_odd;
  logic [POSITIONS-1:0] gather_boundary;

  always_comb begin
    for (int w = 0; w < WINDOW; w++) begin
      for (int c = 0; c < 5; c++) begin
        gather_odd[w*5 + c] = held_vertical[w*5 + c] & prior_odd[w*5 + c];
        gather_boundary[w*5 + c] = held_vertical[w*5 + c] & prior_boundary[w*5 + c];
        if (c > 0) begin
          gather_odd[w*5 + c] ^= held_left[w*5 + c] & prior_odd[w*5 + c - 1];
          gather_boundary[w*5 + c] |= held_left[w*5 + c] & prior_boundary[w*5 + c - 1];
        end
        if (c < 4) begin
          gather_odd[w*5 + c] ^= held_right[w*5 + c] & prior_odd[w*5 + c + 1];
          gather_boundary[w*5 + c] |= held_right[w*5 + c] & prior_boundary[w*5 + c + 1];
        end
      end
    end
  end

  // ROW RESULT
  // Up, a fragment holds one designated edge at most, so the parity scan passes the child's flag on.
  // A root keeps what the down pass wrote.
  assign fold_odd = row_defect ^ gather_odd;
  assign fold_boundary = row_own | gather_boundary;
  assign row_odd = new_odd;
  assign row_boundary = new_boundary;
  assign row_write = {POSITIONS{down}} | held_child;
  assign final_odd = (row_write & new_odd) | (~row_write & row_odd_now);
  assign final_boundary = (row_write & new_boundary) | (~row_write & row_boundary_now);

endmodule
