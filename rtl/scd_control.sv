// Core-clock side of the register crossings, with the status counters.
module scd_control (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   reg_lane_enable,
  input  logic [2:0]   reg_max_steps,
  input  logic         reg_toggle,
  input  logic         reg_bist_req,
  input  logic         reg_snap_req,
  output logic         ctl_bist_ack,
  output logic         ctl_snap_ack,
  output logic [223:0] ctl_status,

  output logic [3:0]   lane_enable,
  output logic [2:0]   max_steps,
  output logic         settings_ready,
  output logic         bist_start,
  output logic         bist_refused_pulse,

  input  logic         datapath_idle,
  input  logic [3:0]   commit_pulse,
  input  logic [3:0]   overrun_pulse,
  input  logic [3:0]   order_error,
  input  logic         unresolved_valid,
  input  logic [5:0]   unresolved_count,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic [5:0]   bist_fail
);

  logic         toggle_sync;
  logic         toggle_seen;
  logic [2:0]   load_delay;
  logic         first_load;
  logic         settings_load;
  logic [2:0]   max_steps_raw;
  logic         bist_req_sync;
  logic         bist_decide;
  logic         bist_allowed;
  logic         bist_refused;
  logic         snap_req_sync;
  logic [15:0]  commit_count [4];
  logic [15:0]  overrun_count [4];
  logic [15:0]  unresolved_total;
  logic [223:0] status_live;

  // SETTINGS
  // The first load after reset waits until the toggle synchronizer holds a
  // sampled value, so that a write racing the reset release is followed by a
  // toggle change and a second load.
  scd_sync u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reg_toggle),
    .q     (toggle_sync)
  );

  assign first_load = load_delay[1] & ~load_delay[2];
  assign settings_load = first_load | (load_delay[2] & (toggle_sync ^ toggle_seen));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_delay <= 3'b000;
      toggle_seen <= 1'b0;
      lane_enable <= 4'h0;
      max_steps_raw <= 3'd4;
    end else begin
      load_delay <= {load_delay[1:0], 1'b1};
      if (settings_load) begin
        toggle_seen <= toggle_sync;
        lane_enable <= reg_lane_enable;
        max_steps_raw <= reg_max_steps;
      end
    end
  end

  assign settings_ready = load_delay[2];

  assign max_steps = ((max_steps_raw == 3'd0) | (max_steps_raw > 3'd4)) ? 3'd4 : max_steps_raw;

  // BIST REQUEST
  scd_sync u_bist_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reg_bist_req),
    .q     (bist_req_sync)
  );

  assign bist_decide = bist_req_sync & ~ctl_bist_ack;
  assign bist_allowed = datapath_idle & (lane_enable == 4'h0) & ~bist_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_bist_ack <= 1'b0;
      bist_start <= 1'b0;
      bist_refused_pulse <= 1'b0;
      bist_refused <= 1'b0;
    end else begin
      ctl_bist_ack <= bist_req_sync;
      bist_start <= bist_decide & bist_allowed;
      bist_refused_pulse <= bist_decide & ~bist_allowed;
      if (bist_decide) begin
        bist_refused <= ~bist_allowed;
      end
    end
  end

  // COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        commit_count[lane] <= '0;
        overrun_count[lane] <= '0;
      end
      unresolved_total <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (commit_pulse[lane]) begin
          commit_count[lane] <= commit_count[lane] + 16'd1;
        end
        if (overrun_pulse[lane]) begin
          overrun_count[lane] <= overrun_count[lane] + 16'd1;
        end
      end
      if (unresolved_valid) begin
        unresolved_total <= unresolved_total + 16'(unresolved_count);
      end
    end
  end

  // STATUS SNAPSHOT
  always_comb begin
    status_live = '0;
    status_live[31:0] = {18'd0, bist_fail, 5'd0, bist_refused, bist_done, bist_busy};
    status_live[63:32] = {28'd0, order_error};
    for (int lane = 0; lane < 4; lane++) begin
      status_live[64 + 32 * lane +: 32] = {overrun_count[lane], commit_count[lane]};
    end
    status_live[223:192] = {16'd0, unresolved_total};
  end

  scd_sync u_snap_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reg_snap_req),
    .q     (snap_req_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_snap_ack <= 1'b0;
      ctl_status <= '0;
    end else begin
      ctl_snap_ack <= snap_req_sync;
      if (snap_req_sync & ~ctl_snap_ack) begin
        ctl_status <= status_live;
      end
    end
  end

endmodule
