// Decoder core: four lattice lanes with the common ingest, buffers, peeler, registers and memory BIST.
module scd_core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         syn_valid,
  output logic         syn_ready,
  input  logic [31:0]  syn_data,
  input  logic [1:0]   syn_lane,
  input  logic [6:0]   syn_round,
  input  logic         syn_last,

  output logic         cor_valid,
  input  logic         cor_ready,
  output logic [31:0]  cor_data,
  output logic [1:0]   cor_lane,
  output logic [6:0]   cor_round,
  output logic         cor_last,

  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [11:0]  apb_addr,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  localparam int WINDOW = scd_pkg::WINDOW;

  // CLOCKS AND RESETS
  logic         core_rst_n;
  logic         apb_clk;
  logic         apb_rst_n;
  logic         core_rst_apb_n;      // core reset seen in the APB domain
  logic         core_reset_seen;

  scd_reset_sync u_reset_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  scd_clock_mux u_pclk_mux (
    .clk_func  (pclk),
    .clk_test  (clk),
    .test_mode (test_mode),
    .clk_out   (apb_clk)
  );

  scd_reset_sync u_reset_apb (
    .clk       (apb_clk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  scd_reset_sync u_reset_core_apb (
    .clk       (apb_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_apb_n)
  );

  assign core_reset_seen = ~core_rst_apb_n;

  // REGISTERS AND CONTROL
  logic [3:0]   reg_lane_enable;
  logic [2:0]   reg_max_steps;
  logic         reg_toggle;
  logic         reg_bist_req;
  logic         reg_snap_req;
  logic         ctl_bist_ack;
  logic         ctl_snap_ack;
  logic [223:0] ctl_status;
  logic [3:0]   lane_enable;
  logic [2:0]   max_steps;
  logic         settings_ready;
  logic         bist_start;
  logic         bist_refused_pulse;  // counted inside scd_control
  logic         datapath_idle;
  logic [3:0]   commit_pulse;
  logic [3:0]   overrun_pulse;
  logic [3:0]   order_error;
  logic         unresolved_valid;
  logic [5:0]   unresolved_count;
  logic         bist_busy;
  logic         bist_done;
  logic [5:0]   bist_fail;

  scd_regs #(
    .WINDOW (WINDOW)
  ) u_regs (
    .pclk            (apb_clk),
    .presetn         (apb_rst_n),
    .core_reset_seen (core_reset_seen),
    .apb_sel         (apb_sel),
    .apb_enable      (apb_enable),
    .apb_write       (apb_write),
    .apb_addr        (apb_addr),
    .apb_wdata       (apb_wdata),
    .apb_rdata       (apb_rdata),
    .apb_ready       (apb_ready),
    .apb_slverr      (apb_slverr),
    .reg_lane_enable (reg_lane_enable),
    .reg_max_steps   (reg_max_steps),
    .reg_toggle      (reg_toggle),
    .reg_bist_req    (reg_bist_req),
    .reg_snap_req    (reg_snap_req),
    .ctl_bist_ack    (ctl_bist_ack),
    .ctl_snap_ack    (ctl_snap_ack),
    .ctl_status      (ctl_status)
  );

  scd_control u_control (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .reg_lane_enable    (reg_lane_enable),
    .reg_max_steps      (reg_max_steps),
    .reg_toggle         (reg_toggle),
    .reg_bist_req       (reg_bist_req),
    .reg_snap_req       (reg_snap_req),
    .ctl_bist_ack       (ctl_bist_ack),
    .ctl_snap_ack       (ctl_snap_ack),
    .ctl_status         (ctl_status),
    .lane_enable        (lane_enable),
    .max_steps          (max_steps),
    .settings_ready     (settings_ready),
    .bist_start         (bist_start),
    .bist_refused_pulse (bist_refused_pulse),
    .datapath_idle      (datapath_idle),
    .commit_pulse       (commit_pulse),
    .overrun_pulse      (overrun_pulse),
    .order_error        (order_error),
    .unresolved_valid   (unresolved_valid),
    .unresolved_count   (unresolved_count),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail)
  );

  // MEMORY BIST
  logic         bist_select;
  logic         bist_enable0;
  logic         bist_write0;
  logic [8:0]   bist_addr0;
  logic [31:0]  bist_wdata0;
  logic         bist_enable1;
  logic [8:0]   bist_addr1;
  logic         bist_enable_small0;
  logic         bist_enable_small1;
  logic [63:0]  buffer_rdata0;
  logic [63:0]  buffer_rdata1;
  logic [127:0] store_rdata0;
  logic [127:0] store_rdata1;

  scd_mbist u_mbist (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .start         (bist_start),
    .busy          (bist_busy),
    .done          (bist_done),
    .fail          (bist_fail),
    .select        (bist_select),
    .enable0       (bist_enable0),
    .write0        (bist_write0),
    .addr0         (bist_addr0),
    .wdata0        (bist_wdata0),
    .enable1       (bist_enable1),
    .addr1         (bist_addr1),
    .enable_small0 (bist_enable_small0),
    .enable_small1 (bist_enable_small1),
    .rdata0_q      ({store_rdata0, buffer_rdata0}),
    .rdata1_q      ({store_rdata1, buffer_rdata1})
  );

  // INGEST
  logic [3:0]   lane_on;
  logic [3:0]   lane_drop;
  logic [3:0]   round_free;
  logic         round_valid;
  logic [1:0]   round_lane;
  logic [6:0]   round_tag;
  logic [39:0]  round_data;
  logic         round_first;
  logic [3:0]   occupied_one;
  logic [3:0]   occupied_two;
  logic         ingest_empty;
  logic         ingest_hold;

  // Ingest waits for the settings' first load after reset, so no round is
  // taken while the lanes still read as disabled.
  assign ingest_hold = bist_busy | bist_start | ~settings_ready;

  scd_ingest u_ingest (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .syn_valid    (syn_valid),
    .syn_ready    (syn_ready),
    .syn_data     (syn_data),
    .syn_lane     (syn_lane),
    .syn_round    (syn_round),
    .syn_last     (syn_last),
    .lane_on      (lane_on),
    .lane_drop    (lane_drop),
    .round_free   (round_free),
    .hold         (ingest_hold),
    .round_valid  (round_valid),
    .round_lane   (round_lane),
    .round_tag    (round_tag),
    .round_data   (round_data),
    .round_first  (round_first),
    .occupied_one (occupied_one),
    .occupied_two (occupied_two),
    .order_error  (order_error),
    .ingest_empty (ingest_empty)
  );

  // ROUND BUFFER
  logic         buffer_read;
  logic [8:0]   buffer_addr;
  logic [39:0]  buffer_data;

  scd_round_buffer u_round_buffer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .write_enable (round_valid),
    .write_addr   ({round_lane, round_tag}),
    .write_data   (round_data),
    .read_enable  (buffer_read),
    .read_addr    (buffer_addr),
    .read_data    (buffer_data),
    .bist_select  (bist_select),
    .bist_enable0 (bist_enable0),
    .bist_write0  (bist_write0),
    .bist_addr0   (bist_addr0),
    .bist_wdata0  (bist_wdata0),
    .bist_enable1 (bist_enable1),
    .bist_addr1   (bist_addr1),
    .bist_rdata0  (buffer_rdata0),
    .bist_rdata1  (buffer_rdata1)
  );

  // LANES
  logic [3:0]   rnd_valid;
  logic [3:0]   rnd_ready;
  logic [39:0]  rnd_data;
  logic [3:0]   msk_valid;
  logic [3:0]   msk_ready;
  logic [511:0] msk_data;
  logic [3:0]   sts_busy;

  scd_lane u_lane0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .rnd_valid     (rnd_valid[0]),
    .rnd_ready     (rnd_ready[0]),
    .rnd_data      (rnd_data),
    .msk_valid     (msk_valid[0]),
    .msk_ready     (msk_ready[0]),
    .msk_data      (msk_data[127:0]),
    .cfg_enable    (lane_on[0]),
    .cfg_max_steps (max_steps),
    .sts_busy      (sts_busy[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  scd_lane u_lane1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .rnd_valid     (rnd_valid[1]),
    .rnd_ready     (rnd_ready[1]),
    .rnd_data      (rnd_data),
    .msk_valid     (msk_valid[1]),
    .msk_ready     (msk_ready[1]),
    .msk_data      (msk_data[255:128]),
    .cfg_enable    (lane_on[1]),
    .cfg_max_steps (max_steps),
    .sts_busy      (sts_busy[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  scd_lane u_lane2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .rnd_valid     (rnd_valid[2]),
    .rnd_ready     (rnd_ready[2]),
    .rnd_data      (rnd_data),
    .msk_valid     (msk_valid[2]),
    .msk_ready     (msk_ready[2]),
    .msk_data      (msk_data[383:256]),
    .cfg_enable    (lane_on[2]),
    .cfg_max_steps (max_steps),
    .sts_busy      (sts_busy[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  scd_lane u_lane3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .rnd_valid     (rnd_valid[3]),
    .rnd_ready     (rnd_ready[3]),
    .rnd_data      (rnd_data),
    .msk_valid     (msk_valid[3]),
    .msk_ready     (msk_ready[3]),
    .msk_data      (msk_data[511:384]),
    .cfg_enable    (lane_on[3]),
    .cfg_max_steps (max_steps),
    .sts_busy      (sts_busy[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16])
  );

  // The flow stitches the core's own four chains after placement.
  assign scan_out[3:0] = '0;

  // COMMIT AND PEELER FEED
  logic         store_write;
  logic [7:0]   store_write_addr;
  logic [127:0] store_write_data;
  logic         store_read;
  logic [7:0]   store_read_addr;
  logic [127:0] store_data;
  logic         mask_valid;
  logic         mask_ready;
  logic [1:0]   mask_lane;
  logic [6:0]   mask_round;
  logic [127:0] mask_data;
  logic [39:0]  mask_defects;
  logic [39:0]  mask_next_defects;
  logic [3:0]   lane_clear;
  logic [3:0]   packet_active;

  scd_commit u_commit (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .lane_enable       (lane_enable),
    .bist_busy         (bist_busy),
    .lane_on           (lane_on),
    .lane_drop         (lane_drop),
    .round_valid       (round_valid),
    .round_lane        (round_lane),
    .round_tag         (round_tag),
    .round_data        (round_data),
    .round_first       (round_first),
    .occupied_one      (occupied_one),
    .occupied_two      (occupied_two),
    .ingest_empty      (ingest_empty),
    .round_free        (round_free),
    .rnd_valid         (rnd_valid),
    .rnd_ready         (rnd_ready),
    .rnd_data          (rnd_data),
    .msk_valid         (msk_valid),
    .msk_ready         (msk_ready),
    .msk_data          (msk_data),
    .sts_busy          (sts_busy),
    .buffer_read       (buffer_read),
    .buffer_addr       (buffer_addr),
    .buffer_data       (buffer_data),
    .store_write       (store_write),
    .store_write_addr  (store_write_addr),
    .store_write_data  (store_write_data),
    .store_read        (store_read),
    .store_read_addr   (store_read_addr),
    .store_data        (store_data),
    .mask_valid        (mask_valid),
    .mask_ready        (mask_ready),
    .mask_lane         (mask_lane),
    .mask_round        (mask_round),
    .mask_data         (mask_data),
    .mask_defects      (mask_defects),
    .mask_next_defects (mask_next_defects),
    .lane_clear        (lane_clear),
    .packet_active     (packet_active),
    .commit_pulse      (commit_pulse),
    .overrun_pulse     (overrun_pulse),
    .datapath_idle     (datapath_idle)
  );

  // MASK STORE
  scd_mask_store u_mask_store (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .write_enable (store_write),
    .write_addr   (store_write_addr),
    .write_data   (store_write_data),
    .read_enable  (store_read),
    .read_addr    (store_read_addr),
    .read_data    (store_data),
    .bist_select  (bist_select),
    .bist_enable0 (bist_enable_small0),
    .bist_write0  (bist_write0),
    .bist_addr0   (bist_addr0[7:0]),
    .bist_wdata0  (bist_wdata0),
    .bist_enable1 (bist_enable_small1),
    .bist_addr1   (bist_addr1[7:0]),
    .bist_rdata0  (store_rdata0),
    .bist_rdata1  (store_rdata1)
  );

  // PEELER
  scd_peeler u_peeler (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .mask_valid        (mask_valid),
    .mask_ready        (mask_ready),
    .mask_lane         (mask_lane),
    .mask_round        (mask_round),
    .mask_data         (mask_data),
    .mask_defects      (mask_defects),
    .mask_next_defects (mask_next_defects),
    .lane_clear        (lane_clear),
    .cor_valid         (cor_valid),
    .cor_ready         (cor_ready),
    .cor_data          (cor_data),
    .cor_lane          (cor_lane),
    .cor_round         (cor_round),
    .cor_last          (cor_last),
    .packet_active     (packet_active),
    .unresolved_valid  (unresolved_valid),
    .unresolved_count  (unresolved_count)
  );

endmodule
