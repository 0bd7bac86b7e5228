// APB3 register file of the core, on pclk.
module scd_regs #(
  parameter int WINDOW = 9
) (
  input  logic         pclk,
  input  logic         presetn,
  input  logic         core_reset_seen,

  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [11:0]  apb_addr,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,

  output logic [3:0]   reg_lane_enable,
  output logic [2:0]   reg_max_steps,
  output logic         reg_toggle,
  output logic         reg_bist_req,
  output logic         reg_snap_req,
  input  logic         ctl_bist_ack,
  input  logic         ctl_snap_ack,
  input  logic [223:0] ctl_status
);

  // ADDRESS MAP
  localparam logic [9:0] WORD_ID           = 10'h000;
  localparam logic [9:0] WORD_LANE_ENABLE  = 10'h001;
  localparam logic [9:0] WORD_MAX_STEPS    = 10'h002;
  localparam logic [9:0] WORD_BIST_CONTROL = 10'h004;
  localparam logic [9:0] WORD_BIST_STATUS  = 10'h005;
  localparam logic [9:0] WORD_ERROR_STATUS = 10'h006;
  localparam logic [9:0] WORD_LANE_COUNT_0 = 10'h008;
  localparam logic [9:0] WORD_LANE_COUNT_1 = 10'h009;
  localparam logic [9:0] WORD_LANE_COUNT_2 = 10'h00A;
  localparam logic [9:0] WORD_LANE_COUNT_3 = 10'h00B;
  localparam logic [9:0] WORD_UNRESOLVED   = 10'h00C;

  localparam logic [31:0] ID_VALUE = {24'h5CD000, 8'(WINDOW)};

  // Only these status bits are driven by the core. Masking the rest lets
  // synthesis drop their copy flops.
  localparam logic [223:0] STATUS_LIVE = {
    32'h0000_FFFF,  // UNRESOLVED_COUNT
    32'hFFFF_FFFF,  // LANE_COUNT_3
    32'hFFFF_FFFF,  // LANE_COUNT_2
    32'hFFFF_FFFF,  // LANE_COUNT_1
    32'hFFFF_FFFF,  // LANE_COUNT_0
    32'h0000_000F,  // ERROR_STATUS
    32'h0000_3F07   // BIST_STATUS
  };

  logic         handshake_rst_n;
  logic         toggle_rst_n;
  logic         ready_q;
  logic         release_flip;
  logic [3:0]   read_lane_enable;    // readable copies, cleared by presetn
  logic [2:0]   read_max_steps;
  logic [9:0]   word;
  logic         setup_phase;
  logic         access_phase;
  logic         response_load;
  logic         write_access;
  logic         settings_write;
  logic         mapped;
  logic [31:0]  read_value;
  logic [31:0]  rdata_q;
  logic         slverr_q;
  logic         bist_write;
  logic         bist_pending;
  logic         bist_held;           // written while the core was in reset
  logic         bist_launch;
  logic         bist_ack_sync;
  logic         snap_ack_sync;
  logic         snap_copy;
  logic [223:0] status_copy;

  // The request and the status copy are also cleared while the core is in
  // reset, so a request is never left over and counters read zero.
  assign handshake_rst_n = presetn & ~core_reset_seen;

  // The core takes any change of the toggle as a write, so presetn alone
  // must leave it as it is. It is cleared only while both resets are
  // asserted, as at power-up, which gives it a known level.
  assign toggle_rst_n = presetn | ~core_reset_seen;

  // APB DECODE
  assign word = apb_addr[11:2];
  assign setup_phase = apb_sel & ~apb_enable;
  assign access_phase = apb_sel & apb_enable;
  assign write_access = access_phase & apb_write & ready_q;

  always_comb begin
    mapped = 1'b1;
    read_value = '0;
    case (word)
      WORD_ID:           read_value = ID_VALUE;
      WORD_LANE_ENABLE:  read_value = {28'd0, read_lane_enable};
      WORD_MAX_STEPS:    read_value = {29'd0, read_max_steps};
      WORD_BIST_CONTROL: read_value = '0;
      WORD_BIST_STATUS:  read_value = status_copy[31:0];
      WORD_ERROR_STATUS: read_value = status_copy[63:32];
      WORD_LANE_COUNT_0: read_value = status_copy[95:64];
      WORD_LANE_COUNT_1: read_value = status_copy[127:96];
      WORD_LANE_COUNT_2: read_value = status_copy[159:128];
      WORD_LANE_COUNT_3: read_value = status_copy[191:160];
      WORD_UNRESOLVED:   read_value = status_copy[223:192];
      default:           mapped = 1'b0;
    endcase
  end

  // APB RESPONSE
  // Read data is registered at the end of the setup phase, because the 27 ns
  // budgets on both sides leave no room for a combinational read. Ready rises
  // one cycle after the reset, so a transfer whose setup phase fell inside
  // the reset reloads its data in that cycle.
  assign response_load = setup_phase | (access_phase & ~ready_q);

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      ready_q <= 1'b0;
      rdata_q <= '0;
      slverr_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
      slverr_q <= response_load & ~mapped;
      if (response_load) begin
        rdata_q <= read_value;
      end
    end
  end

  assign apb_ready = ready_q;
  assign apb_rdata = rdata_q;
  assign apb_slverr = slverr_q;

  // SETTINGS
  // The core loads reg_lane_enable and reg_max_steps a few clk cycles after
  // the toggle changes, so presetn alone must not change them either. They
  // are cleared with the toggle and take the reset values on the release
  // edge, while the readable copies are cleared by presetn. The release
  // flips the toggle on the edge on which ready_q rises, where no write can
  // complete, so the core sees the reset settings and the first write as
  // two changes.
  assign settings_write = write_access & ((word == WORD_LANE_ENABLE) | (word == WORD_MAX_STEPS));
  assign release_flip = presetn & ~ready_q;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      read_lane_enable <= 4'h0;
      read_max_steps <= 3'd4;
    end else begin
      if (write_access & (word == WORD_LANE_ENABLE)) begin
        read_lane_enable <= apb_wdata[3:0];
      end
      if (write_access & (word == WORD_MAX_STEPS)) begin
        read_max_steps <= apb_wdata[2:0];
      end
    end
  end

  always_ff @(posedge pclk or negedge toggle_rst_n) begin
    if (!toggle_rst_n) begin
      reg_lane_enable <= 4'h0;
      reg_max_steps <= 3'd4;
    end else if (release_flip) begin
      reg_lane_enable <= 4'h0;
      reg_max_steps <= 3'd4;
    end else begin
      if (write_access & (word == WORD_LANE_ENABLE)) begin
        reg_lane_enable <= apb_wdata[3:0];
      end
      if (write_access & (word == WORD_MAX_STEPS)) begin
        reg_max_steps <= apb_wdata[2:0];
      end
    end
  end

  always_ff @(posedge pclk or negedge toggle_rst_n) begin
    if (!toggle_rst_n) begin
      reg_toggle <= 1'b0;
    end else if (settings_write | release_flip) begin
      reg_toggle <= ~reg_toggle;
    end
  end

  // BIST REQUEST
  // A write that finds the handshake busy waits as pending until the request
  // can start, and further writes merge into it. A write made while the core
  // is in reset is held until the core is out of it. Either reset drops a
  // pending or raised request, while only presetn drops a held one.
  scd_sync u_bist_ack_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (ctl_bist_ack),
    .q     (bist_ack_sync)
  );

  assign bist_write = write_access & (word == WORD_BIST_CONTROL) & apb_wdata[0];
  assign bist_launch = (bist_write | bist_pending | bist_held) & ~reg_bist_req & ~bist_ack_sync & ~core_reset_seen;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      bist_held <= 1'b0;
    end else begin
      bist_held <= (bist_held | (bist_write & core_reset_seen)) & ~bist_launch;
    end
  end

  always_ff @(posedge pclk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      bist_pending <= 1'b0;
      reg_bist_req <= 1'b0;
    end else begin
      bist_pending <= (bist_pending | bist_write) & ~bist_launch;
      if (bist_launch) begin
        reg_bist_req <= 1'b1;
      end else if (bist_ack_sync) begin
        reg_bist_req <= 1'b0;
      end
    end
  end

  // STATUS SNAPSHOT
  // The request is the inverse of the synchronized acknowledge, so the
  // four-phase cycle repeats for as long as both sides are out of reset.
  scd_sync u_snap_ack_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (ctl_snap_ack),
    .q     (snap_ack_sync)
  );

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      reg_snap_req <= 1'b0;
    end else begin
      reg_snap_req <= ~snap_ack_sync;
    end
  end

  assign snap_copy = reg_snap_req & snap_ack_sync;

  always_ff @(posedge pclk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      status_copy <= '0;
    end else if (snap_copy) begin
      status_copy <= ctl_status & STATUS_LIVE;
    end
  end

endmodule
