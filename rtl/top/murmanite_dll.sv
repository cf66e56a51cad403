// ============================================================================
// murmanite_dll.sv  Data link layer of one x8 station, top level
// ============================================================================

module murmanite_dll
  import dll_pkg::*;
(
  // core clock and reset
  input  logic         core_clk,
  input  logic         core_rst_n,

  // AHB-Lite slave
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // scan_in[4:0] feed the top chains, which the scan flow stitches
  input  logic [28:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [28:0]  scan_out,

  // transaction layer, transmit
  input  logic         tl_tx_valid,
  output logic         tl_tx_ready,
  input  logic [2:0]   tl_tx_port,
  input  logic         tl_tx_sop,
  input  logic         tl_tx_eop,
  input  logic [2:0]   tl_tx_last_dw,
  input  logic [255:0] tl_tx_data,
  output logic [2:0]   tl_tx_port_next,

  // transmit credits
  output logic         tl_tx_fc_valid,
  output logic [2:0]   tl_tx_fc_port,
  output logic [1:0]   tl_tx_fc_type,
  output logic [7:0]   tl_tx_fc_hdr,
  output logic [11:0]  tl_tx_fc_data,

  // transaction layer, receive
  output logic         tl_rx_valid,
  input  logic         tl_rx_ready,
  output logic [2:0]   tl_rx_port,
  output logic         tl_rx_sop,
  output logic         tl_rx_eop,
  output logic [2:0]   tl_rx_last_dw,
  output logic [255:0] tl_rx_data,

  // receive credits
  input  logic         tl_rx_fc_valid,
  input  logic [2:0]   tl_rx_fc_port,
  input  logic [1:0]   tl_rx_fc_type,
  input  logic [7:0]   tl_rx_fc_hdr,
  input  logic [11:0]  tl_rx_fc_data,

  // lanes
  input  logic         rxclk_0,
  input  logic [31:0]  rx_data_0,
  output logic         txclk_0,
  output logic [31:0]  tx_data_0,
  input  logic         rxclk_1,
  input  logic [31:0]  rx_data_1,
  output logic         txclk_1,
  output logic [31:0]  tx_data_1,
  input  logic         rxclk_2,
  input  logic [31:0]  rx_data_2,
  output logic         txclk_2,
  output logic [31:0]  tx_data_2,
  input  logic         rxclk_3,
  input  logic [31:0]  rx_data_3,
  output logic         txclk_3,
  output logic [31:0]  tx_data_3,
  input  logic         rxclk_4,
  input  logic [31:0]  rx_data_4,
  output logic         txclk_4,
  output logic [31:0]  tx_data_4,
  input  logic         rxclk_5,
  input  logic [31:0]  rx_data_5,
  output logic         txclk_5,
  output logic [31:0]  tx_data_5,
  input  logic         rxclk_6,
  input  logic [31:0]  rx_data_6,
  output logic         txclk_6,
  output logic [31:0]  tx_data_6,
  input  logic         rxclk_7,
  input  logic [31:0]  rx_data_7,
  output logic         txclk_7,
  output logic [31:0]  tx_data_7
);

  // --------------------------------------------------------------------------
  // Internal signals
  // --------------------------------------------------------------------------

  // resets
  logic                 rst_n;
  logic                 hclk_core_rst_n;

  // configuration
  logic [1:0]           port_mode;
  logic [7:0]           link_enable;
  logic [15:0]          cfg_replay_timeout;
  logic [15:0]          cfg_ack_latency;
  logic [9:0]           cfg_skp_interval;
  logic [15:0]          cfg_fc_update;

  // register access
  logic                 reg_valid;
  logic                 reg_write;
  logic [9:0]           reg_addr;
  logic [15:0]          reg_wdata;
  logic                 reg_done;
  logic [31:0]          reg_rdata;

  // link state
  logic [7:0][1:0]      dl_state;
  logic [7:0]           lt_l0;
  logic [7:0][2:0]      lt_tx_os;
  logic [7:0][2:0]      ltssm_state;
  logic [7:0]           lanes_locked;
  logic [7:0]           lane_enable;
  logic [7:0]           desk_enable;
  logic [7:0]           desk_overflow;
  logic [7:0]           rx_stream_start;
  logic [7:0]           lt_ts_sent;
  logic [7:0]           lt_sds_sent;
  logic [7:0]           fc_init2_sent;

  // transmit broadcast
  logic                 txb_valid;
  logic [2:0]           txb_port;
  logic [255:0]         txb_data;
  logic                 txb_frame;
  logic [7:0][2:0]      os_tx_type;

  // lane side, one entry per physical lane, after the row registers
  logic [7:0][4:0]      desk_level;
  logic [7:0]           desk_marker;
  logic [7:0]           desk_read;
  logic [7:0]           desk_read_last;
  logic [7:0]           desk_flush;
  logic [7:0]           os_rx_valid;
  logic [7:0][2:0]      os_rx_type;
  logic [7:0][7:0]      os_rx_link;
  logic [7:0][7:0]      os_rx_lane;
  logic [7:0]           lane_block_lock;
  logic [7:0]           lane_err_sync;
  logic [7:0]           lane_err_fifo;
  logic [7:0]           lane_err_desk;

  // receive beat per bank and merged
  logic [3:0]           bank_rx_valid;
  logic [3:0][2:0]      bank_rx_port;
  logic [3:0][255:0]    bank_rx_data;
  logic                 rxm_valid;
  logic [2:0]           rxm_port;
  logic [255:0]         rxm_data;

  // receive to transmit
  logic                 rx_ack_valid;
  logic [2:0]           rx_ack_port;
  logic [11:0]          rx_ack_seq;
  logic                 rx_ack_nak;
  logic                 dl_acknak_valid;
  logic [2:0]           dl_acknak_port;
  logic [11:0]          dl_acknak_seq;
  logic                 dl_acknak_nak;
  logic                 fc_limit_valid;
  logic [2:0]           fc_limit_port;
  logic [1:0]           fc_limit_type;
  logic [7:0]           fc_limit_hdr;
  logic [11:0]          fc_limit_data;

  // receive to link control
  logic                 fc_init_valid;
  logic [2:0]           fc_init_port;
  logic [1:0]           fc_init_type;
  logic                 fc_init_2;
  logic [7:0]           rx_err_framing;
  logic [7:0]           rx_tlp_received;

  // events
  logic [7:0][1:0]      ev_rx_bad_lcrc;
  logic [7:0][1:0]      ev_rx_dup;
  logic [7:0][2:0]      ev_rx_bad_dllp;
  logic [7:0][1:0]      ev_rx_hold_full;
  logic [7:0][1:0]      ev_rx_malformed;
  logic [7:0][1:0]      ev_rx_nullified;
  logic [7:0]           ev_rx_nak_sent;
  logic [7:0]           ev_tx_nak_rcvd;
  logic [7:0]           ev_tx_replay;
  logic [7:0]           ev_tx_replay_rollover;
  logic [7:0]           ev_tx_proto_err;
  /* verilator lint_off UNUSEDSIGNAL */
  // no register counts timeouts apart from the replays they start
  logic [7:0]           ev_tx_timeout;
  /* verilator lint_on UNUSEDSIGNAL */

  // sequence numbers for PORT_STATUS
  logic [7:0][11:0]     next_transmit_seq;
  logic [7:0][11:0]     next_rcv_seq;
  logic                 rx_used_valid;
  logic [2:0]           rx_used_port;
  logic [1:0]           rx_used_type;
  logic [4:0]           rx_used_data;

  // partition pins
  logic [3:0]           pair_tx_beat_valid;
  logic [3:0][2:0]      pair_tx_beat_port;
  logic [3:0][255:0]    pair_tx_beat_data;
  logic [3:0]           pair_tx_beat_frame;
  logic [3:0][2:0]      pair_os_tx_type_0;
  logic [3:0][2:0]      pair_os_tx_type_1;
  logic [3:0][1:0]      pair_desk_read;
  logic [3:0][1:0]      pair_desk_read_last;
  logic [3:0][1:0]      pair_desk_flush;
  logic [3:0][1:0]      pair_port_mode;
  logic [3:0][1:0]      pair_lane_enable;
  logic [3:0]           pair_rx_beat_valid;
  logic [3:0][2:0]      pair_rx_beat_port;
  logic [3:0][255:0]    pair_rx_beat_data;
  logic [3:0][4:0]      pair_desk_level_0;
  logic [3:0][4:0]      pair_desk_level_1;
  logic [3:0][1:0]      pair_desk_marker;
  logic [3:0][1:0]      pair_os_rx_valid;
  logic [3:0][2:0]      pair_os_rx_type_0;
  logic [3:0][2:0]      pair_os_rx_type_1;
  logic [3:0][7:0]      pair_os_rx_link_0;
  logic [3:0][7:0]      pair_os_rx_link_1;
  logic [3:0][7:0]      pair_os_rx_lane_0;
  logic [3:0][7:0]      pair_os_rx_lane_1;
  logic [3:0][1:0]      pair_lane_block_lock;
  logic [3:0][1:0]      pair_lane_err_sync;
  logic [3:0][1:0]      pair_lane_err_fifo;
  logic [3:0][1:0]      pair_lane_err_desk;

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  core_reset u_core_reset (
    .core_clk        (core_clk),
    .hclk            (hclk),
    .core_rst_n      (core_rst_n),
    .scan_mode       (scan_mode),
    .rst_n           (rst_n),
    .hclk_core_rst_n (hclk_core_rst_n)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  ahb_slave u_ahb_slave (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hclk_core_rst_n (hclk_core_rst_n),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hrdata          (hrdata),
    .hresp           (hresp),
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_done        (reg_done),
    .reg_rdata       (reg_rdata)
  );

  // The datapaths do not export their sequence numbers yet, so these
  // PORT_STATUS fields read 0.

  csr u_csr (
    .core_clk              (core_clk),
    .rst_n                 (rst_n),
    .reg_valid             (reg_valid),
    .reg_write             (reg_write),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_done              (reg_done),
    .reg_rdata             (reg_rdata),
    .port_mode             (port_mode),
    .link_enable           (link_enable),
    .cfg_replay_timeout    (cfg_replay_timeout),
    .cfg_ack_latency       (cfg_ack_latency),
    .cfg_skp_interval      (cfg_skp_interval),
    .cfg_fc_update         (cfg_fc_update),
    .ltssm_state           (ltssm_state),
    .dl_state              (dl_state),
    .lanes_locked          (lanes_locked),
    .next_transmit_seq     (next_transmit_seq),
    .next_rcv_seq          (next_rcv_seq),
    .lane_block_lock       (lane_block_lock),
    .lane_err_sync         (lane_err_sync),
    .lane_err_fifo         (lane_err_fifo),
    .lane_err_desk         (lane_err_desk),
    .ev_rx_bad_lcrc        (ev_rx_bad_lcrc),
    .ev_rx_dup             (ev_rx_dup),
    .ev_rx_nak_sent        (ev_rx_nak_sent),
    .ev_tx_nak_rcvd        (ev_tx_nak_rcvd),
    .ev_tx_replay          (ev_tx_replay),
    .ev_tx_replay_rollover (ev_tx_replay_rollover),
    .ev_rx_bad_dllp        (ev_rx_bad_dllp),
    .ev_tx_proto_err       (ev_tx_proto_err),
    .ev_rx_hold_full       (ev_rx_hold_full),
    .ev_rx_malformed       (ev_rx_malformed),
    .ev_rx_nullified       (ev_rx_nullified)
  );

  // --------------------------------------------------------------------------
  // Link and deskew control
  // --------------------------------------------------------------------------

  link_control u_link_control (
    .core_clk              (core_clk),
    .rst_n                 (rst_n),
    .port_mode             (port_mode),
    .link_enable           (link_enable),
    .lane_block_lock       (lane_block_lock),
    .os_rx_valid           (os_rx_valid),
    .os_rx_type            (os_rx_type),
    .os_rx_link            (os_rx_link),
    .os_rx_lane            (os_rx_lane),
    .lt_ts_sent            (lt_ts_sent),
    .lt_sds_sent           (lt_sds_sent),
    .fc_init2_sent         (fc_init2_sent),
    .fc_init_valid         (fc_init_valid),
    .fc_init_port          (fc_init_port),
    .fc_init_type          (fc_init_type),
    .fc_init_2             (fc_init_2),
    .rx_err_framing        (rx_err_framing),
    .rx_tlp_received       (rx_tlp_received),
    .ev_tx_replay_rollover (ev_tx_replay_rollover),
    .rx_stream_start       (rx_stream_start),
    .desk_overflow         (desk_overflow),
    .desk_enable           (desk_enable),
    .dl_state              (dl_state),
    .lt_l0                 (lt_l0),
    .lt_tx_os              (lt_tx_os),
    .lane_enable           (lane_enable),
    .ltssm_state           (ltssm_state),
    .lanes_locked          (lanes_locked)
  );

  deskew_control u_deskew_control (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .port_mode       (port_mode),
    .desk_enable     (desk_enable),
    .desk_level      (desk_level),
    .desk_marker     (desk_marker),
    .lane_err_desk   (lane_err_desk),
    .desk_read       (desk_read),
    .desk_read_last  (desk_read_last),
    .desk_flush      (desk_flush),
    .rx_stream_start (rx_stream_start),
    .desk_overflow   (desk_overflow)
  );

  // --------------------------------------------------------------------------
  // Datapaths
  // --------------------------------------------------------------------------

  rx_merge u_rx_merge (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .beat_valid (bank_rx_valid),
    .beat_port  (bank_rx_port),
    .beat_data  (bank_rx_data),
    .rxm_valid  (rxm_valid),
    .rxm_port   (rxm_port),
    .rxm_data   (rxm_data)
  );

  rx_datapath u_rx_datapath (
    .core_clk           (core_clk),
    .rst_n              (rst_n),
    .rxm_valid          (rxm_valid),
    .rxm_port           (rxm_port),
    .rxm_data           (rxm_data),
    .rx_stream_start    (rx_stream_start),
    .port_mode          (port_mode),
    .dl_state           (dl_state),
    .lt_l0              (lt_l0),
    .lt_tx_os           (lt_tx_os),
    .cfg_replay_timeout (cfg_replay_timeout),
    .cfg_ack_latency    (cfg_ack_latency),
    .cfg_skp_interval   (cfg_skp_interval),
    .cfg_fc_update      (cfg_fc_update),
    .tl_rx_valid        (tl_rx_valid),
    .tl_rx_ready        (tl_rx_ready),
    .tl_rx_port         (tl_rx_port),
    .tl_rx_sop          (tl_rx_sop),
    .tl_rx_eop          (tl_rx_eop),
    .tl_rx_last_dw      (tl_rx_last_dw),
    .tl_rx_data         (tl_rx_data),
    .tl_tx_fc_valid     (tl_tx_fc_valid),
    .tl_tx_fc_port      (tl_tx_fc_port),
    .tl_tx_fc_type      (tl_tx_fc_type),
    .tl_tx_fc_hdr       (tl_tx_fc_hdr),
    .tl_tx_fc_data      (tl_tx_fc_data),
    .rx_ack_valid       (rx_ack_valid),
    .rx_ack_port        (rx_ack_port),
    .rx_ack_seq         (rx_ack_seq),
    .rx_ack_nak         (rx_ack_nak),
    .dl_acknak_valid    (dl_acknak_valid),
    .dl_acknak_port     (dl_acknak_port),
    .dl_acknak_seq      (dl_acknak_seq),
    .dl_acknak_nak      (dl_acknak_nak),
    .fc_limit_valid     (fc_limit_valid),
    .fc_limit_port      (fc_limit_port),
    .fc_limit_type      (fc_limit_type),
    .fc_limit_hdr       (fc_limit_hdr),
    .fc_limit_data      (fc_limit_data),
    .fc_init_valid      (fc_init_valid),
    .fc_init_port       (fc_init_port),
    .fc_init_type       (fc_init_type),
    .fc_init_2          (fc_init_2),
    .rx_err_framing     (rx_err_framing),
    .rx_tlp_received    (rx_tlp_received),
    .ev_rx_bad_lcrc     (ev_rx_bad_lcrc),
    .ev_rx_dup          (ev_rx_dup),
    .ev_rx_bad_dllp     (ev_rx_bad_dllp),
    .ev_rx_hold_full    (ev_rx_hold_full),
    .ev_rx_malformed    (ev_rx_malformed),
    .ev_rx_nullified    (ev_rx_nullified),
    .next_rcv_seq       (next_rcv_seq),
    .rx_used_valid      (rx_used_valid),
    .rx_used_port       (rx_used_port),
    .rx_used_type       (rx_used_type),
    .rx_used_data       (rx_used_data)
  );

  tx_datapath u_tx_datapath (
    .core_clk              (core_clk),
    .rst_n                 (rst_n),
    .tl_tx_valid           (tl_tx_valid),
    .tl_tx_ready           (tl_tx_ready),
    .tl_tx_port            (tl_tx_port),
    .tl_tx_sop             (tl_tx_sop),
    .tl_tx_eop             (tl_tx_eop),
    .tl_tx_last_dw         (tl_tx_last_dw),
    .tl_tx_data            (tl_tx_data),
    .tl_tx_port_next       (tl_tx_port_next),
    .tl_rx_fc_valid        (tl_rx_fc_valid),
    .tl_rx_fc_port         (tl_rx_fc_port),
    .tl_rx_fc_type         (tl_rx_fc_type),
    .tl_rx_fc_hdr          (tl_rx_fc_hdr),
    .tl_rx_fc_data         (tl_rx_fc_data),
    .rx_used_valid         (rx_used_valid),
    .rx_used_port          (rx_used_port),
    .rx_used_type          (rx_used_type),
    .rx_used_data          (rx_used_data),
    .rx_ack_valid          (rx_ack_valid),
    .rx_ack_port           (rx_ack_port),
    .rx_ack_seq            (rx_ack_seq),
    .rx_ack_nak            (rx_ack_nak),
    .dl_acknak_valid       (dl_acknak_valid),
    .dl_acknak_port        (dl_acknak_port),
    .dl_acknak_seq         (dl_acknak_seq),
    .dl_acknak_nak         (dl_acknak_nak),
    .fc_limit_valid        (fc_limit_valid),
    .fc_limit_port         (fc_limit_port),
    .fc_limit_type         (fc_limit_type),
    .fc_limit_hdr          (fc_limit_hdr),
    .fc_limit_data         (fc_limit_data),
    .port_mode             (port_mode),
    .dl_state              (dl_state),
    .lt_l0                 (lt_l0),
    .lt_tx_os              (lt_tx_os),
    .cfg_replay_timeout    (cfg_replay_timeout),
    .cfg_ack_latency       (cfg_ack_latency),
    .cfg_skp_interval      (cfg_skp_interval),
    .cfg_fc_update         (cfg_fc_update),
    .txb_valid             (txb_valid),
    .txb_port              (txb_port),
    .txb_data              (txb_data),
    .txb_frame             (txb_frame),
    .os_tx_type            (os_tx_type),
    .lt_ts_sent            (lt_ts_sent),
    .lt_sds_sent           (lt_sds_sent),
    .fc_init2_sent         (fc_init2_sent),
    .ev_tx_nak_rcvd        (ev_tx_nak_rcvd),
    .ev_tx_replay          (ev_tx_replay),
    .ev_tx_replay_rollover (ev_tx_replay_rollover),
    .ev_tx_proto_err       (ev_tx_proto_err),
    .ev_tx_timeout         (ev_tx_timeout),
    .ev_rx_nak_sent        (ev_rx_nak_sent),
    .next_transmit_seq     (next_transmit_seq)
  );

  // --------------------------------------------------------------------------
  // Lane-bus row and partitions
  // --------------------------------------------------------------------------

  for (genvar k = 0; k < 4; k++) begin : g_row
    lane_bus u_lane_bus (
      .core_clk             (core_clk),
      .rst_n                (rst_n),
      .txb_valid            (txb_valid),
      .txb_port             (txb_port),
      .txb_data             (txb_data),
      .txb_frame            (txb_frame),
      .os_tx_type           (os_tx_type[2*k+1:2*k]),
      .desk_read            (desk_read[2*k+1:2*k]),
      .desk_read_last       (desk_read_last[2*k+1:2*k]),
      .desk_flush           (desk_flush[2*k+1:2*k]),
      .port_mode            (port_mode),
      .lane_enable          (lane_enable[2*k+1:2*k]),
      .rx_beat_valid        (bank_rx_valid[k]),
      .rx_beat_port         (bank_rx_port[k]),
      .rx_beat_data         (bank_rx_data[k]),
      .desk_level           (desk_level[2*k+1:2*k]),
      .desk_marker          (desk_marker[2*k+1:2*k]),
      .os_rx_valid          (os_rx_valid[2*k+1:2*k]),
      .os_rx_type           (os_rx_type[2*k+1:2*k]),
      .os_rx_link           (os_rx_link[2*k+1:2*k]),
      .os_rx_lane           (os_rx_lane[2*k+1:2*k]),
      .lane_block_lock      (lane_block_lock[2*k+1:2*k]),
      .lane_err_sync        (lane_err_sync[2*k+1:2*k]),
      .lane_err_fifo        (lane_err_fifo[2*k+1:2*k]),
      .lane_err_desk        (lane_err_desk[2*k+1:2*k]),
      .pair_tx_beat_valid   (pair_tx_beat_valid[k]),
      .pair_tx_beat_port    (pair_tx_beat_port[k]),
      .pair_tx_beat_data    (pair_tx_beat_data[k]),
      .pair_tx_beat_frame   (pair_tx_beat_frame[k]),
      .pair_os_tx_type_0    (pair_os_tx_type_0[k]),
      .pair_os_tx_type_1    (pair_os_tx_type_1[k]),
      .pair_desk_read       (pair_desk_read[k]),
      .pair_desk_read_last  (pair_desk_read_last[k]),
      .pair_desk_flush      (pair_desk_flush[k]),
      .pair_port_mode       (pair_port_mode[k]),
      .pair_lane_enable     (pair_lane_enable[k]),
      .pair_rx_beat_valid   (pair_rx_beat_valid[k]),
      .pair_rx_beat_port    (pair_rx_beat_port[k]),
      .pair_rx_beat_data    (pair_rx_beat_data[k]),
      .pair_desk_level_0    (pair_desk_level_0[k]),
      .pair_desk_level_1    (pair_desk_level_1[k]),
      .pair_desk_marker     (pair_desk_marker[k]),
      .pair_os_rx_valid     (pair_os_rx_valid[k]),
      .pair_os_rx_type_0    (pair_os_rx_type_0[k]),
      .pair_os_rx_type_1    (pair_os_rx_type_1[k]),
      .pair_os_rx_link_0    (pair_os_rx_link_0[k]),
      .pair_os_rx_link_1    (pair_os_rx_link_1[k]),
      .pair_os_rx_lane_0    (pair_os_rx_lane_0[k]),
      .pair_os_rx_lane_1    (pair_os_rx_lane_1[k]),
      .pair_lane_block_lock (pair_lane_block_lock[k]),
      .pair_lane_err_sync   (pair_lane_err_sync[k]),
      .pair_lane_err_fifo   (pair_lane_err_fifo[k]),
      .pair_lane_err_desk   (pair_lane_err_desk[k])
    );
  end

  lane_pair u_pair0 (
    .core_clk        (core_clk),
    .core_rst_n      (rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[10:5]),
    .scan_out        (scan_out[10:5]),
    .rxclk_0         (rxclk_0),
    .rx_data_0       (rx_data_0),
    .rxclk_1         (rxclk_1),
    .rx_data_1       (rx_data_1),
    .txclk_0         (txclk_0),
    .tx_data_0       (tx_data_0),
    .txclk_1         (txclk_1),
    .tx_data_1       (tx_data_1),
    .lane_pair_id    (2'd0),
    .lane_port_mode  (pair_port_mode[0]),
    .lane_enable     (pair_lane_enable[0]),
    .lane_block_lock (pair_lane_block_lock[0]),
    .lane_err_sync   (pair_lane_err_sync[0]),
    .lane_err_fifo   (pair_lane_err_fifo[0]),
    .lane_err_desk   (pair_lane_err_desk[0]),
    .tx_beat_valid   (pair_tx_beat_valid[0]),
    .tx_beat_port    (pair_tx_beat_port[0]),
    .tx_beat_data    (pair_tx_beat_data[0]),
    .tx_beat_frame   (pair_tx_beat_frame[0]),
    .os_tx_type_0    (pair_os_tx_type_0[0]),
    .os_tx_type_1    (pair_os_tx_type_1[0]),
    .os_rx_valid     (pair_os_rx_valid[0]),
    .os_rx_type_0    (pair_os_rx_type_0[0]),
    .os_rx_type_1    (pair_os_rx_type_1[0]),
    .os_rx_link_0    (pair_os_rx_link_0[0]),
    .os_rx_link_1    (pair_os_rx_link_1[0]),
    .os_rx_lane_0    (pair_os_rx_lane_0[0]),
    .os_rx_lane_1    (pair_os_rx_lane_1[0]),
    .desk_level_0    (pair_desk_level_0[0]),
    .desk_level_1    (pair_desk_level_1[0]),
    .desk_marker     (pair_desk_marker[0]),
    .desk_read       (pair_desk_read[0]),
    .desk_read_last  (pair_desk_read_last[0]),
    .desk_flush      (pair_desk_flush[0]),
    .rx_beat_valid   (pair_rx_beat_valid[0]),
    .rx_beat_port    (pair_rx_beat_port[0]),
    .rx_beat_data    (pair_rx_beat_data[0])
  );

  lane_pair u_pair1 (
    .core_clk        (core_clk),
    .core_rst_n      (rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[16:11]),
    .scan_out        (scan_out[16:11]),
    .rxclk_0         (rxclk_2),
    .rx_data_0       (rx_data_2),
    .rxclk_1         (rxclk_3),
    .rx_data_1       (rx_data_3),
    .txclk_0         (txclk_2),
    .tx_data_0       (tx_data_2),
    .txclk_1         (txclk_3),
    .tx_data_1       (tx_data_3),
    .lane_pair_id    (2'd1),
    .lane_port_mode  (pair_port_mode[1]),
    .lane_enable     (pair_lane_enable[1]),
    .lane_block_lock (pair_lane_block_lock[1]),
    .lane_err_sync   (pair_lane_err_sync[1]),
    .lane_err_fifo   (pair_lane_err_fifo[1]),
    .lane_err_desk   (pair_lane_err_desk[1]),
    .tx_beat_valid   (pair_tx_beat_valid[1]),
    .tx_beat_port    (pair_tx_beat_port[1]),
    .tx_beat_data    (pair_tx_beat_data[1]),
    .tx_beat_frame   (pair_tx_beat_frame[1]),
    .os_tx_type_0    (pair_os_tx_type_0[1]),
    .os_tx_type_1    (pair_os_tx_type_1[1]),
    .os_rx_valid     (pair_os_rx_valid[1]),
    .os_rx_type_0    (pair_os_rx_type_0[1]),
    .os_rx_type_1    (pair_os_rx_type_1[1]),
    .os_rx_link_0    (pair_os_rx_link_0[1]),
    .os_rx_link_1    (pair_os_rx_link_1[1]),
    .os_rx_lane_0    (pair_os_rx_lane_0[1]),
    .os_rx_lane_1    (pair_os_rx_lane_1[1]),
    .desk_level_0    (pair_desk_level_0[1]),
    .desk_level_1    (pair_desk_level_1[1]),
    .desk_marker     (pair_desk_marker[1]),
    .desk_read       (pair_desk_read[1]),
    .desk_read_last  (pair_desk_read_last[1]),
    .desk_flush      (pair_desk_flush[1]),
    .rx_beat_valid   (pair_rx_beat_valid[1]),
    .rx_beat_port    (pair_rx_beat_port[1]),
    .rx_beat_data    (pair_rx_beat_data[1])
  );

  lane_pair u_pair2 (
    .core_clk        (core_clk),
    .core_rst_n      (rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[22:17]),
    .scan_out        (scan_out[22:17]),
    .rxclk_0         (rxclk_4),
    .rx_data_0       (rx_data_4),
    .rxclk_1         (rxclk_5),
    .rx_data_1       (rx_data_5),
    .txclk_0         (txclk_4),
    .tx_data_0       (tx_data_4),
    .txclk_1         (txclk_5),
    .tx_data_1       (tx_data_5),
    .lane_pair_id    (2'd2),
    .lane_port_mode  (pair_port_mode[2]),
    .lane_enable     (pair_lane_enable[2]),
    .lane_block_lock (pair_lane_block_lock[2]),
    .lane_err_sync   (pair_lane_err_sync[2]),
    .lane_err_fifo   (pair_lane_err_fifo[2]),
    .lane_err_desk   (pair_lane_err_desk[2]),
    .tx_beat_valid   (pair_tx_beat_valid[2]),
    .tx_beat_port    (pair_tx_beat_port[2]),
    .tx_beat_data    (pair_tx_beat_data[2]),
    .tx_beat_frame   (pair_tx_beat_frame[2]),
    .os_tx_type_0    (pair_os_tx_type_0[2]),
    .os_tx_type_1    (pair_os_tx_type_1[2]),
    .os_rx_valid     (pair_os_rx_valid[2]),
    .os_rx_type_0    (pair_os_rx_type_0[2]),
    .os_rx_type_1    (pair_os_rx_type_1[2]),
    .os_rx_link_0    (pair_os_rx_link_0[2]),
    .os_rx_link_1    (pair_os_rx_link_1[2]),
    .os_rx_lane_0    (pair_os_rx_lane_0[2]),
    .os_rx_lane_1    (pair_os_rx_lane_1[2]),
    .desk_level_0    (pair_desk_level_0[2]),
    .desk_level_1    (pair_desk_level_1[2]),
    .desk_marker     (pair_desk_marker[2]),
    .desk_read       (pair_desk_read[2]),
    .desk_read_last  (pair_desk_read_last[2]),
    .desk_flush      (pair_desk_flush[2]),
    .rx_beat_valid   (pair_rx_beat_valid[2]),
    .rx_beat_port    (pair_rx_beat_port[2]),
    .rx_beat_data    (pair_rx_beat_data[2])
  );

  lane_pair u_pair3 (
    .core_clk        (core_clk),
    .core_rst_n      (rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[28:23]),
    .scan_out        (scan_out[28:23]),
    .rxclk_0         (rxclk_6),
    .rx_data_0       (rx_data_6),
    .rxclk_1         (rxclk_7),
    .rx_data_1       (rx_data_7),
    .txclk_0         (txclk_6),
    .tx_data_0       (tx_data_6),
    .txclk_1         (txclk_7),
    .tx_data_1       (tx_data_7),
    .lane_pair_id    (2'd3),
    .lane_port_mode  (pair_port_mode[3]),
    .lane_enable     (pair_lane_enable[3]),
    .lane_block_lock (pair_lane_block_lock[3]),
    .lane_err_sync   (pair_lane_err_sync[3]),
    .lane_err_fifo   (pair_lane_err_fifo[3]),
    .lane_err_desk   (pair_lane_err_desk[3]),
    .tx_beat_valid   (pair_tx_beat_valid[3]),
    .tx_beat_port    (pair_tx_beat_port[3]),
    .tx_beat_data    (pair_tx_beat_data[3]),
    .tx_beat_frame   (pair_tx_beat_frame[3]),
    .os_tx_type_0    (pair_os_tx_type_0[3]),
    .os_tx_type_1    (pair_os_tx_type_1[3]),
    .os_rx_valid     (pair_os_rx_valid[3]),
    .os_rx_type_0    (pair_os_rx_type_0[3]),
    .os_rx_type_1    (pair_os_rx_type_1[3]),
    .os_rx_link_0    (pair_os_rx_link_0[3]),
    .os_rx_link_1    (pair_os_rx_link_1[3]),
    .os_rx_lane_0    (pair_os_rx_lane_0[3]),
    .os_rx_lane_1    (pair_os_rx_lane_1[3]),
    .desk_level_0    (pair_desk_level_0[3]),
    .desk_level_1    (pair_desk_level_1[3]),
    .desk_marker     (pair_desk_marker[3]),
    .desk_read       (pair_desk_read[3]),
    .desk_read_last  (pair_desk_read_last[3]),
    .desk_flush      (pair_desk_flush[3]),
    .rx_beat_valid   (pair_rx_beat_valid[3]),
    .rx_beat_port    (pair_rx_beat_port[3]),
    .rx_beat_data    (pair_rx_beat_data[3])
  );

  // top chains, stitched by the scan flow
  assign scan_out[4:0] = 5'd0;

endmodule
