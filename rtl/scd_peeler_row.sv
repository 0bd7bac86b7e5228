// Moves of one lattice row in the peeler's down or up sweep.
module scd_peeler_row #(
  parameter int ROW = 0,
  parameter bit UP = 1'b0
) (
  input  logic        enable,
  input  logic [4:0]  defects,     // this row, toggles from the row before included
  input  logic [4:0]  targets,     // next row in the sweep direction
  input  logic [80:0] grown,
  output logic [4:0]  remaining,
  output logic [4:0]  toggles,     // into the next row
  output logic [80:0] flips
);

  // EDGE GEOMETRY
  // Edge k = 0 of a site has the lower index of its two, and -1 marks a
  // missing edge.
  function automatic int down_edge(int row, int column, int k);
    int base;
    base = 9 + 9 * row + 2 * column;
    if (row < 0 || row > 6)
      return -1;
    if (row % 2 == 0)
      return (k == 0) ? base : ((column < 4) ? base + 1 : -1);
    if (column == 0)
      return (k == 0) ? base : -1;
    return (k == 0) ? base - 1 : base;
  endfunction

  function automatic int down_target(int row, int column, int k);
    if (row % 2 == 0)
      return (k == 0) ? column : column + 1;
    if (column == 0)
      return column;
    return (k == 0) ? column - 1 : column;
  endfunction

  function automatic int up_edge(int row, int column, int k);
    int base;
    base = 9 * row + 2 * column;
    if (row < 1 || row > 7)
      return -1;
    if ((row - 1) % 2 == 0) begin
      if (column == 0)
        return (k == 0) ? base : -1;
      return (k == 0) ? base - 1 : base;
    end
    return (k == 0) ? base : ((column < 4) ? base + 1 : -1);
  endfunction

  function automatic int up_target(int row, int column, int k);
    if ((row - 1) % 2 == 0) begin
      if (column == 0)
        return column;
      return (k == 0) ? column - 1 : column;
    end
    return (k == 0) ? column : column + 1;
  endfunction

  function automatic int boundary_edge(int row, int column, int k);
    if (row == 0 && column < 4)
      return 2 * column + k;
    if (row == 0)
      return (k == 0) ? 8 : -1;
    if (row == 7 && column == 0)
      return (k == 0) ? 72 : -1;
    if (row == 7)
      return 71 + 2 * column + k;
    return -1;
  endfunction

  // Edge k from a site to the row above or below it
  function automatic int neighbour_edge(int row, int column, bit toward_up, int k);
    if (toward_up)
      return up_edge(row, column, k);
    return down_edge(row, column, k);
  endfunction

  // Bit indices that stay in range where an edge or target is missing
  function automatic int edge_bit(int edge_index);
    return (edge_index < 0) ? 0 : edge_index;
  endfunction

  function automatic int site_bit(int column);
    return (column < 0 || column > 4) ? 0 : column;
  endfunction

  localparam int NEXT_ROW = UP ? ROW - 1 : ROW + 1;

  // SITES
  logic [4:0]        site_move;
  logic [4:0][4:0]   site_toggles;
  logic [4:0][80:0]  site_flips;

  for (genvar column = 0; column < 5; column++) begin : g_site
    localparam int E0 = UP ? up_edge(ROW, column, 0) : down_edge(ROW, column, 0);
    localparam int E1 = UP ? up_edge(ROW, column, 1) : down_edge(ROW, column, 1);
    localparam int T0 = UP ? up_target(ROW, column, 0) : down_target(ROW, column, 0);
    localparam int T1 = UP ? up_target(ROW, column, 1) : down_target(ROW, column, 1);
    localparam int B0 = boundary_edge(ROW, column, 0);
    localparam int B1 = boundary_edge(ROW, column, 1);

    // Edges from each target back to this row, for the join preference
    localparam int R00 = neighbour_edge(NEXT_ROW, T0, !UP, 0);
    localparam int R01 = neighbour_edge(NEXT_ROW, T0, !UP, 1);
    localparam int R10 = neighbour_edge(NEXT_ROW, T1, !UP, 0);
    localparam int R11 = neighbour_edge(NEXT_ROW, T1, !UP, 1);

    logic        grown0;
    logic        grown1;
    logic        grown_boundary0;
    logic        grown_boundary1;
    logic        defect0;
    logic        defect1;
    logic        joined0;
    logic        joined1;
    logic        pick0;
    logic        pick1;
    logic        pick_boundary0;
    logic        pick_boundary1;
    logic        move;
    logic [80:0] flips_here;
    logic [4:0]  toggles_here;

    assign grown0 = (E0 >= 0) & grown[edge_bit(E0)];
    assign grown1 = (E1 >= 0) & grown[edge_bit(E1)];
    assign grown_boundary0 = (B0 >= 0) & grown[edge_bit(B0)];
    assign grown_boundary1 = (B1 >= 0) & grown[edge_bit(B1)];
    assign defect0 = grown0 & targets[site_bit(T0)];
    assign defect1 = grown1 & targets[site_bit(T1)];
    assign joined0 = grown0 & (R00 >= 0) & (R01 >= 0) & grown[edge_bit(R00)] & grown[edge_bit(R01)];
    assign joined1 = grown1 & (R10 >= 0) & (R11 >= 0) & grown[edge_bit(R10)] & grown[edge_bit(R11)];

    // MOVE PRIORITY
    // A defect at the far end wins, then the boundary, then a join site, then
    // any grown edge. Within each class the lower edge index wins.
    always_comb begin
      pick0 = 1'b0;
      pick1 = 1'b0;
      pick_boundary0 = 1'b0;
      pick_boundary1 = 1'b0;
      if (defect0)
        pick0 = 1'b1;
      else if (defect1)
        pick1 = 1'b1;
      else if (grown_boundary0)
        pick_boundary0 = 1'b1;
      else if (grown_boundary1)
        pick_boundary1 = 1'b1;
      else if (joined0)
        pick0 = 1'b1;
      else if (joined1)
        pick1 = 1'b1;
      else if (grown0)
        pick0 = 1'b1;
      else if (grown1)
        pick1 = 1'b1;
    end

    assign move = enable & defects[column] & (pick0 | pick1 | pick_boundary0 | pick_boundary1);
    assign site_move[column] = move;

    always_comb begin
      flips_here = '0;
      toggles_here = '0;
      if (E0 >= 0) begin
        flips_here[edge_bit(E0)] = move & pick0;
        toggles_here[site_bit(T0)] = move & pick0;
      end
      if (E1 >= 0) begin
        flips_here[edge_bit(E1)] = move & pick1;
        toggles_here[site_bit(T1)] = move & pick1;
      end
      if (B0 >= 0)
        flips_here[edge_bit(B0)] = move & pick_boundary0;
      if (B1 >= 0)
        flips_here[edge_bit(B1)] = move & pick_boundary1;
    end

    assign site_flips[column] = flips_here;
    assign site_toggles[column] = toggles_here;
  end

  // ROW OUTPUTS
  // Each edge used here has exactly one end in this row, so the site flips
  // never overlap. Two sites can move into one target, which then toggles twice.
  assign remaining = defects & ~site_move;
  assign toggles = site_toggles[0] ^ site_toggles[1] ^ site_toggles[2] ^ site_toggles[3] ^ site_toggles[4];
  assign flips = site_flips[0] | site_flips[1] | site_flips[2] | site_flips[3] | site_flips[4];

endmodule
