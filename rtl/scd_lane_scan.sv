// Segmented scan along the rounds of one lattice column.
module scd_lane_scan #(
  parameter int LENGTH = 9,
  parameter bit PARITY = 1'b0
) (
  input  logic [LENGTH-1:0] value,
  input  logic [LENGTH-2:0] link,     // position w joined to w + 1
  output logic [LENGTH-1:0] earlier,  // over the earlier positions of the run
  output logic [LENGTH-1:0] total     // over the whole run
);

  localparam int LEVELS = $clog2(LENGTH);

  // Both directions are log-depth prefix trees. At level k a position covers up to 2**k positions of
  // its run, and its reach bit says that the run goes on past them.
  logic [LENGTH-1:0] forward [LEVELS+1];
  logic [LENGTH-1:0] forward_reach [LEVELS+1];
  logic [LENGTH-1:0] backward [LEVELS+1];
  logic [LENGTH-1:0] backward_reach [LEVELS+1];
  logic [LENGTH-1:0] later;

  assign forward[0] = value;
  assign backward[0] = value;
  assign forward_reach[0] = {link, 1'b0};
  assign backward_reach[0] = {1'b0, link};

  for (genvar k = 1; k <= LEVELS; k++) begin : g_level
    localparam int SPAN = 1 << (k - 1);

    for (genvar w = 0; w < LENGTH; w++) begin : g_position
      if (w >= SPAN) begin : g_forward
        assign forward[k][w] = PARITY ? forward[k-1][w] ^ (forward_reach[k-1][w] & forward[k-1][w-SPAN])
                                      : forward[k-1][w] | (forward_reach[k-1][w] & forward[k-1][w-SPAN]);
        assign forward_reach[k][w] = forward_reach[k-1][w] & forward_reach[k-1][w-SPAN];
      end else begin : g_forward_edge
        assign forward[k][w] = forward[k-1][w];
        assign forward_reach[k][w] = 1'b0;
      end

      if (w + SPAN < LENGTH) begin : g_backward
        assign backward[k][w] = PARITY ? backward[k-1][w] ^ (backward_reach[k-1][w] & backward[k-1][w+SPAN])
                                       : backward[k-1][w] | (backward_reach[k-1][w] & backward[k-1][w+SPAN]);
        assign backward_reach[k][w] = backward_reach[k-1][w] & backward_reach[k-1][w+SPAN];
      end else begin : g_backward_edge
        assign backward[k][w] = backward[k-1][w];
        assign backward_reach[k][w] = 1'b0;
      end
    end
  end

  assign earlier = {link & forward[LEVELS][LENGTH-2:0], 1'b0};
  assign later = {1'b0, link & backward[LEVELS][LENGTH-1:1]};
  assign total = PARITY ? forward[LEVELS] ^ later : forward[LEVELS] | later;

endmodule
