// March C- engine that tests the six SRAM macros in parallel.
module scd_mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  output logic         busy,
  output logic         done,
  output logic [5:0]   fail,
  output logic         select,

  output logic         enable0,
  output logic         write0,
  output logic [8:0]   addr0,
  output logic [31:0]  wdata0,
  output logic         enable1,
  output logic [8:0]   addr1,
  output logic         enable_small0,
  output logic         enable_small1,

  input  logic [191:0] rdata0_q,
  input  logic [191:0] rdata1_q
);

  localparam int MACROS = 6;
  localparam int LARGE_MACROS = 2;  // round buffer halves come first
  localparam logic [8:0] TOP_ADDRESS = 9'd511;

  // Elements of March C-: w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, r0
  localparam logic [2:0] ELEMENT_FIRST = 3'd0;
  localparam logic [2:0] ELEMENT_LAST = 3'd5;

  function automatic logic [31:0] pattern(input logic [1:0] background, input logic invert);
    logic [31:0] value;
    case (background)
      2'd0:    value = 32'h0000_0000;
      2'd1:    value = 32'h5555_5555;
      2'd2:    value = 32'h3333_3333;
      default: value = 32'h0F0F_0F0F;
    endcase
    return value ^ {32{invert}};
  endfunction

  logic               launch;
  logic               running;
  logic [1:0]         background;
  logic [2:0]         element;
  logic [8:0]         address;
  logic               phase;
  logic               two_ops;
  logic               step_done;
  logic               descending;
  logic               element_end;
  logic               direction_turns;
  logic               last_op;
  logic               op_write;
  logic               op_invert;
  logic [1:0]         active_background;
  logic               active_invert;
  logic               active_last;
  logic [1:0]         check_read;
  logic [1:0]         check_small;
  logic [1:0]         check_background;
  logic               check_invert;
  logic [1:0]         check_last;
  logic [31:0]        expected [MACROS];
  logic [MACROS-1:0]  mismatch;

  assign launch = start & ~busy;

  // SEQUENCER
  assign two_ops = (element != ELEMENT_FIRST) & (element != ELEMENT_LAST);
  assign step_done = ~two_ops | phase;
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign element_end = descending ? (address == 9'd0) : (address == TOP_ADDRESS);
  assign direction_turns = (element == 3'd2) | (element == 3'd4);
  assign last_op = (background == 2'd3) & (element == ELEMENT_LAST) & element_end;
  assign op_write = (element == ELEMENT_FIRST) | phase;
  assign op_invert = phase ? ((element == 3'd1) | (element == 3'd3)) : ((element == 3'd2) | (element == 3'd4));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      background <= 2'd0;
      element <= ELEMENT_FIRST;
      address <= 9'd0;
      phase <= 1'b0;
    end else if (launch) begin
      running <= 1'b1;
      background <= 2'd0;
      element <= ELEMENT_FIRST;
      address <= 9'd0;
      phase <= 1'b0;
    end else if (running) begin
      phase <= two_ops & ~phase;
      if (step_done) begin
        // The next element starts where this one ended when it runs the other way.
        if (~element_end | ~direction_turns) begin
          address <= descending ? address - 9'd1 : address + 9'd1;
        end
        if (element_end) begin
          element <= (element == ELEMENT_LAST) ? ELEMENT_FIRST : element + 3'd1;
          if (element == ELEMENT_LAST) begin
            background <= background + 2'd1;
          end
          if (last_op) begin
            running <= 1'b0;
          end
        end
      end
    end
  end

  // OPERATION REGISTER
  // These flops drive the macro pins through the wrapper muxes. Port 1 reads
  // only with port 0, at its address, so it never meets a write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable0 <= 1'b0;
      write0 <= 1'b0;
      addr0 <= 9'd0;
      enable1 <= 1'b0;
      enable_small0 <= 1'b0;
      enable_small1 <= 1'b0;
      active_background <= 2'd0;
      active_invert <= 1'b0;
      active_last <= 1'b0;
    end else begin
      enable0 <= running;
      write0 <= running & op_write;
      addr0 <= address;
      enable1 <= running & ~op_write;
      enable_small0 <= running & ~address[8];
      enable_small1 <= running & ~op_write & ~address[8];
      active_background <= background;
      active_invert <= op_invert;
      active_last <= running & last_op;
    end
  end

  assign addr1 = addr0;
  assign wdata0 = pattern(active_background, active_invert);

  // READ CHECK
  // The macro registers an operation one edge after it is sent, reads at
  // the falling edge and the wrapper captures the word at the next edge, so
  // the compare runs two cycles behind the operation register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_read <= 2'b00;
      check_small <= 2'b00;
      check_background <= 2'd0;
      check_invert <= 1'b0;
      check_last <= 2'b00;
    end else begin
      check_read <= {check_read[0], enable1};
      check_small <= {check_small[0], enable_small1};
      check_background <= active_background;
      check_invert <= active_invert;
      check_last <= {check_last[0], active_last};
    end
  end

  // EXPECTED WORD
  // Each macro's comparison takes the background and invert bits from a copy
  // of its own, since one register driving all six across the core missed
  // setup. Synthesis merges equal registers unless they are kept.
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_expected
    logic [1:0] background_copy;
    logic       invert_copy;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        background_copy <= 2'd0;
        invert_copy <= 1'b0;
      end else begin
        background_copy <= check_background;
        invert_copy <= check_invert;
      end
    end

    assign expected[macro] = pattern(background_copy, invert_copy);
  end

  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      mismatch[macro] = check_read[1]
                      & ((macro < LARGE_MACROS) | check_small[1])
                      & ((rdata0_q[32 * macro +: 32] != expected[macro]) | (rdata1_q[32 * macro +: 32] != expected[macro]));
    end
  end

  // The comparisons sit beside the macros' capture registers all over the
  // core, so each result is registered there before it reaches the fail bits.
  logic [MACROS-1:0]  mismatch_q;
  logic               last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_q <= '0;
      last_q <= 1'b0;
    end else begin
      mismatch_q <= mismatch;
      last_q <= check_last[1];
    end
  end

  // RESULT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      fail <= '0;
      select <= 1'b0;
    end else if (launch) begin
      busy <= 1'b1;
      done <= 1'b0;
      fail <= '0;
      select <= 1'b1;
    end else begin
      fail <= fail | mismatch_q;
      select <= running | enable0;
      if (last_q) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
