// Growth step of the window lattice and its contact test.
module scd_lane_grow #(
  parameter int WINDOW = 9
) (
  input  logic                 step,
  input  logic [WINDOW*40-1:0] defect,
  input  logic [WINDOW*40-1:0] odd,
  input  logic [WINDOW*40-1:0] boundary,
  input  logic [WINDOW*81-1:0] grown_spatial,
  input  logic [WINDOW*40-1:0] grown_temporal,  // round w to w + 1, future edge in the newest round
  output logic [WINDOW*81-1:0] next_spatial,
  output logic [WINDOW*40-1:0] next_temporal,
  output logic [WINDOW*40-1:0] next_odd,
  output logic [WINDOW*40-1:0] next_boundary,
  output logic [WINDOW*40-1:0] active,
  output logic [WINDOW-1:0]    contact      // contact test, one term per round
);

  // EDGE ENDS
  // Site of a boundary edge, upper site of an inner edge.
  function automatic int upper_site(input int edge_index);
    int row;
    int slot;
    if (edge_index < 9) begin
      return edge_index / 2;
    end
    if (edge_index >= 72) begin
      return 35 + (edge_index - 71) / 2;
    end
    row = (edge_index - 9) / 9;
    slot = (edge_index - 9) % 9;
    if (slot % 2 == 1 && row % 2 == 1) begin
      return 5 * row + slot / 2 + 1;
    end
    return 5 * row + slot / 2;
  endfunction

  // Lower site of an inner edge, -1 for a boundary edge.
  function automatic int lower_site(input int edge_index);
    int row;
    int slot;
    if (edge_index < 9 || edge_index >= 72) begin
      return -1;
    end
    row = (edge_index - 9) / 9;
    slot = (edge_index - 9) % 9;
    if (slot % 2 == 1 && row % 2 == 0) begin
      return 5 * (row + 1) + slot / 2 + 1;
    end
    return 5 * (row + 1) + slot / 2;
  endfunction

  // Spatial edge k of a site: 0 and 1 upward, 2 and 3 downward, vertical first. -1 where none.
  function automatic int site_edge(input int site, input int k);
    int row;
    int column;
    row = site / 5;
    column = site % 5;
    if (k == 0) begin
      return row == 0 ? 2 * column : 9 * row + 2 * column;
    end
    if (k == 1) begin
      if (row == 0) begin
        return column < 4 ? 2 * column + 1 : -1;
      end
      if (row % 2 == 1) begin
        return column > 0 ? 9 * row + 2 * column - 1 : -1;
      end
      return column < 4 ? 9 * row + 2 * column + 1 : -1;
    end
    if (k == 2) begin
      return row == 7 ? (column == 0 ? 72 : 71 + 2 * column) : 9 + 9 * row + 2 * column;
    end
    if (row == 7) begin
      return column > 0 ? 72 + 2 * column : -1;
    end
    if (row % 2 == 0) begin
      return column < 4 ? 9 + 9 * row + 2 * column + 1 : -1;
    end
    return column > 0 ? 9 + 9 * row + 2 * column - 1 : -1;
  endfunction

  // Site at the far end of an inner edge.
  function automatic int far_site(input int site, input int edge_index);
    return upper_site(edge_index) == site ? lower_site(edge_index) : upper_site(edge_index);
  endfunction

  function automatic logic two_or_more(input logic [5:0] bits);
    logic seen;
    logic again;
    seen = 1'b0;
    again = 1'b0;
    for (int k = 0; k < 6; k++) begin
      again = again | (seen & bits[k]);
      seen = seen | bits[k];
    end
    return again;
  endfunction

  assign active = odd & ~boundary;

  // EDGES
  for (genvar w = 0; w < WINDOW; w++) begin : g_round
    for (genvar j = 0; j < 81; j++) begin : g_spatial
      localparam int UPPER = upper_site(j);
      localparam int LOWER = lower_site(j);

      if (LOWER < 0) begin : g_boundary
        assign next_spatial[w*81 + j] = grown_spatial[w*81 + j] | active[w*40 + UPPER];
      end else begin : g_inner
        assign next_spatial[w*81 + j] = grown_spatial[w*81 + j] | active[w*40 + UPPER] | active[w*40 + LOWER];
      end
    end

    for (genvar s = 0; s < 40; s++) begin : g_temporal
      if (w < WINDOW - 1) begin : g_inner
        assign next_temporal[w*40 + s] = grown_temporal[w*40 + s] | active[w*40 + s] | active[(w+1)*40 + s];
      end else begin : g_future
        assign next_temporal[w*40 + s] = grown_temporal[w*40 + s] | active[w*40 + s];
      end
    end
  end

  // SITES
  logic [WINDOW*40-1:0] member;
  logic [WINDOW*40-1:0] reach_once;
  logic [WINDOW*40-1:0] reach_twice;
  logic [WINDOW*40-1:0] open_boundary;  // an ungrown boundary or future edge at the site

  for (genvar w = 0; w < WINDOW; w++) begin : g_window
    for (genvar s = 0; s < 40; s++) begin : g_site
      localparam int SITE = w * 40 + s;

      logic [5:0] grown;     // four spatial edges, then the temporal edges to w - 1 and w + 1
      logic [5:0] incoming;  // ungrown edge with an active far end
      logic [5:0] outward;   // ungrown boundary or future edge

      for (genvar k = 0; k < 4; k++) begin : g_spatial
        localparam int EDGE = site_edge(s, k);

        if (EDGE < 0) begin : g_none
          assign grown[k] = 1'b0;
          assign incoming[k] = 1'b0;
          assign outward[k] = 1'b0;
        end else if (lower_site(EDGE) < 0) begin : g_boundary
          assign grown[k] = grown_spatial[w*81 + EDGE];
          assign incoming[k] = 1'b0;
          assign outward[k] = ~grown_spatial[w*81 + EDGE];
        end else begin : g_inner
          assign grown[k] = grown_spatial[w*81 + EDGE];
          assign incoming[k] = ~grown_spatial[w*81 + EDGE] & active[w*40 + far_site(s, EDGE)];
          assign outward[k] = 1'b0;
        end
      end

      if (w > 0) begin : g_past
        assign grown[4] = grown_temporal[(w-1)*40 + s];
        assign incoming[4] = ~grown_temporal[(w-1)*40 + s] & active[(w-1)*40 + s];
      end else begin : g_first
        assign grown[4] = 1'b0;
        assign incoming[4] = 1'b0;
      end
      assign outward[4] = 1'b0;

      assign grown[5] = grown_temporal[SITE];
      if (w < WINDOW - 1) begin : g_next
        assign incoming[5] = ~grown_temporal[SITE] & active[SITE + 40];
        assign outward[5] = 1'b0;
      end else begin : g_future
        assign incoming[5] = 1'b0;
        assign outward[5] = ~grown_temporal[SITE];
      end

      assign member[SITE] = defect[SITE] | (|grown);
      assign reach_once[SITE] = |incoming;
      assign reach_twice[SITE] = two_or_more(incoming);
      assign open_boundary[SITE] = |outward;
    end
  end

  // SITE FLAGS
  // The step input keeps both flags when the lattice is clocked for the wave.
  assign next_odd = odd | ({WINDOW*40{step}} & reach_once & ~member);
  assign next_boundary = boundary | ({WINDOW*40{step}} & active & open_boundary);

  // CONTACT TEST
  // A member reached through a new edge covers every new inner edge between two members.
  logic [WINDOW*40-1:0] touch;

  assign touch = reach_twice | (member & reach_once) | (active & open_boundary);

  for (genvar w = 0; w < WINDOW; w++) begin : g_contact
    assign contact[w] = |touch[w*40 +: 40];
  end

endmodule
