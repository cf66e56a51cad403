// ============================================================================
// tx_datapath.sv  Transmit datapath of the data link layer
// ============================================================================

module tx_datapath
  import dll_pkg::*;
(
  input  logic             core_clk,
  input  logic             rst_n,

  // transaction layer, transmit
  input  logic             tl_tx_valid,
  output logic             tl_tx_ready,
  input  logic [2:0]       tl_tx_port,
  input  logic             tl_tx_sop,
  input  logic             tl_tx_eop,
  input  logic [2:0]       tl_tx_last_dw,
  input  logic [255:0]     tl_tx_data,
  output logic [2:0]       tl_tx_port_next,

  // receive credits released by the transaction layer
  input  logic             tl_rx_fc_valid,
  input  logic [2:0]       tl_rx_fc_port,
  input  logic [1:0]       tl_rx_fc_type,
  input  logic [7:0]       tl_rx_fc_hdr,
  input  logic [11:0]      tl_rx_fc_data,
  input  logic             rx_used_valid,
  input  logic [2:0]       rx_used_port,
  input  logic [1:0]       rx_used_type,
  input  logic [4:0]       rx_used_data,

  // from the receive datapath
  input  logic             rx_ack_valid,
  input  logic [2:0]       rx_ack_port,
  input  logic [11:0]      rx_ack_seq,
  input  logic             rx_ack_nak,
  input  logic             dl_acknak_valid,
  input  logic [2:0]       dl_acknak_port,
  input  logic [11:0]      dl_acknak_seq,
  input  logic             dl_acknak_nak,
  input  logic             fc_limit_valid,
  input  logic [2:0]       fc_limit_port,
  input  logic [1:0]       fc_limit_type,
  input  logic [7:0]       fc_limit_hdr,
  input  logic [11:0]      fc_limit_data,

  // link state and configuration
  input  logic [1:0]       port_mode,
  input  logic [7:0][1:0]  dl_state,
  input  logic [7:0]       lt_l0,
  input  logic [7:0][2:0]  lt_tx_os,
  input  logic [15:0]      cfg_replay_timeout,
  input  logic [15:0]      cfg_ack_latency,
  input  logic [9:0]       cfg_skp_interval,
  input  logic [15:0]      cfg_fc_update,

  // transmit beat broadcast
  output logic             txb_valid,
  output logic [2:0]       txb_port,
  output logic [255:0]     txb_data,
  output logic             txb_frame,
  output logic [7:0][2:0]  os_tx_type,

  // training handshake
  output logic [7:0]       lt_ts_sent,
  output logic [7:0]       lt_sds_sent,
  output logic [7:0]       fc_init2_sent,

  // events, one bit per port
  output logic [7:0]       ev_tx_nak_rcvd,
  output logic [7:0]       ev_tx_replay,
  output logic [7:0]       ev_tx_replay_rollover,
  output logic [7:0]       ev_tx_proto_err,
  output logic [7:0]       ev_tx_timeout,
  output logic [7:0]       ev_rx_nak_sent,
  output logic [7:0][11:0] next_transmit_seq
);

  // ==========================================================================
  // Calendar and ingress
  // ==========================================================================

  logic [2:0]   slot_port;
  logic [7:0]   port_flush;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      port_flush[p] = (dl_state[p] == DL_INACTIVE);
    end
  end

  tdm_calendar u_tdm_calendar (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .port_mode       (port_mode),
    .slot_port       (slot_port),
    .tl_tx_port_next (tl_tx_port_next)
  );

  logic         i_grant;
  logic         i_ready;
  logic         i_valid;
  logic         i_tag_err;
  logic         i_sop;
  logic         i_eop;
  logic [3:0]   i_beat_dw;
  logic [2:0]   i_port;
  logic [255:0] i_data;
  logic [1:0]   i_class;
  logic [4:0]   i_credits;
  logic         i_malformed;
  logic [6:0]   i_tlp_dw;
  logic         i_shape_err;
  logic [16:1]  i_credits_reach;

  logic [7:0]   port_block;
  logic [7:0]   pad_block;
  logic         gap_taken;
  logic [7:0]   slot_need;
  logic         start_block;
  logic [2:0]   start_limit;
  logic         release_slot;
  logic [7:0]   port_in_flight;
  logic [7:0]   sequencer_idle;

  logic         new_take;
  logic [2:0]   new_take_port;
  logic         new_take_sop;
  logic         new_take_eop;
  logic         new_take_nullify;
  logic         new_take_pair;

  tx_ingress u_tx_ingress (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .port_mode       (port_mode),
    .slot_port       (slot_port),
    .next_port       (tl_tx_port_next),
    .tl_tx_valid     (tl_tx_valid),
    .tl_tx_port      (tl_tx_port),
    .tl_tx_sop       (tl_tx_sop),
    .tl_tx_eop       (tl_tx_eop),
    .tl_tx_last_dw   (tl_tx_last_dw),
    .tl_tx_data      (tl_tx_data),
    .tl_tx_ready     (tl_tx_ready),
    .port_block      (port_block),
    .slot_need       (slot_need),
    .pad_block       (pad_block),
    .gap_taken       (gap_taken),
    .start_block     (start_block),
    .start_limit     (start_limit),
    .port_flush      (port_flush),
    .release_slot    (release_slot),
    .take_valid      (new_take),
    .take_port       (new_take_port),
    .take_pair       (new_take_pair),
    .port_in_flight  (port_in_flight),
    .i_grant         (i_grant),
    .i_ready         (i_ready),
    .i_valid         (i_valid),
    .i_tag_err       (i_tag_err),
    .i_sop           (i_sop),
    .i_eop           (i_eop),
    .i_beat_dw       (i_beat_dw),
    .i_port          (i_port),
    .i_data          (i_data),
    .i_class         (i_class),
    .i_credits       (i_credits),
    .i_credits_reach (i_credits_reach),
    .i_malformed     (i_malformed),
    .i_tlp_dw        (i_tlp_dw),
    .i_shape_err     (i_shape_err)
  );

  // ==========================================================================
  // Sequencer and LCRC pipeline
  // ==========================================================================

  logic         s_valid;
  logic         s_tail;
  logic [2:0]   s_port;
  logic         s_sop;
  logic         s_eop;
  logic [3:0]   s_dw_count;
  logic [3:0]   s_data_dw;
  logic         s_nullify;
  logic [11:0]  s_seq;
  logic [31:0]  s_stp;
  logic [255:0] s_data;

  tx_sequencer u_tx_sequencer (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .dl_state          (dl_state),
    .i_grant           (i_grant),
    .i_ready           (i_ready),
    .i_valid           (i_valid),
    .i_tag_err         (i_tag_err),
    .i_sop             (i_sop),
    .i_eop             (i_eop),
    .i_beat_dw         (i_beat_dw),
    .i_port            (i_port),
    .ahead_port        (slot_port),
    .i_data            (i_data),
    .i_class           (i_class),
    .i_credits         (i_credits),
    .i_credits_reach   (i_credits_reach),
    .i_malformed       (i_malformed),
    .i_tlp_dw          (i_tlp_dw),
    .i_shape_err       (i_shape_err),
    .fc_limit_valid    (fc_limit_valid),
    .fc_limit_port     (fc_limit_port),
    .fc_limit_type     (fc_limit_type),
    .fc_limit_hdr      (fc_limit_hdr),
    .fc_limit_data     (fc_limit_data),
    .port_block        (port_block),
    .pad_block         (pad_block),
    .gap_taken         (gap_taken),
    .slot_need         (slot_need),
    .release_slot      (release_slot),
    .sequencer_idle    (sequencer_idle),
    .next_transmit_seq (next_transmit_seq),
    .s_valid           (s_valid),
    .s_tail            (s_tail),
    .s_port            (s_port),
    .s_sop             (s_sop),
    .s_eop             (s_eop),
    .s_dw_count        (s_dw_count),
    .s_data_dw         (s_data_dw),
    .s_nullify         (s_nullify),
    .s_seq             (s_seq),
    .s_stp             (s_stp),
    .s_data            (s_data),
    .ev_tx_proto_err   (ev_tx_proto_err)
  );

  logic         r_valid;
  logic [2:0]   r_port;
  logic         c_valid;
  logic [2:0]   c_port;
  logic         c_sop;
  logic         c_eop;
  logic         c_nullify;
  logic [3:0]   c_count;
  logic [6:0]   c_len;
  logic [11:0]  c_seq;
  logic [255:0] c_data;

  tx_lcrc u_tx_lcrc (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .i_data     (i_data),
    .s_valid    (s_valid),
    .s_tail     (s_tail),
    .s_port     (s_port),
    .s_sop      (s_sop),
    .s_eop      (s_eop),
    .s_dw_count (s_dw_count),
    .s_data_dw  (s_data_dw),
    .s_nullify  (s_nullify),
    .s_seq      (s_seq),
    .s_stp      (s_stp),
    .s_data     (s_data),
    .r_valid    (r_valid),
    .r_port     (r_port),
    .c_valid    (c_valid),
    .c_port     (c_port),
    .c_sop      (c_sop),
    .c_eop      (c_eop),
    .c_nullify  (c_nullify),
    .c_count    (c_count),
    .c_len      (c_len),
    .c_seq      (c_seq),
    .c_data     (c_data)
  );

  // ==========================================================================
  // Retry buffer, sequence table and replay
  // ==========================================================================

  logic         send_ahead;
  logic         send_next;
  logic [255:0] wr_data;
  logic         rd_en;
  logic [9:0]   rd_addr;
  logic [2:0]   rd_port;
  logic         wr_en_next;
  logic [9:0]   wr_addr_next;
  logic         rd_en_next;
  logic [9:0]   rd_addr_next;
  logic         rd_valid;
  logic [2:0]   rd_tag_port;
  logic [9:0]   rd_tag_addr;
  logic [255:0] rd_data;

  logic         start_valid;
  logic [2:0]   start_port;
  logic [11:0]  start_seq;
  logic [9:0]   start_ptr;
  logic         lookup_valid;
  logic [2:0]   lookup_port;
  logic [7:0]   lookup_seq;
  logic         lookup_grant;
  logic         result_valid;
  logic [2:0]   result_port;
  logic [11:0]  result_seq;
  logic [9:0]   result_ptr;

  logic [7:0]   replay_active;
  logic [7:0]   replay_drain;
  logic [7:0][9:0] replay_expect;
  logic [7:0]   framer_closed;
  logic [7:0]   room_wait;
  logic         replay_take;
  logic         replay_restart;

  replay_control u_replay_control (
    .core_clk              (core_clk),
    .rst_n                 (rst_n),
    .port_mode             (port_mode),
    .dl_state              (dl_state),
    .lt_l0                 (lt_l0),
    .cfg_replay_timeout    (cfg_replay_timeout),
    .c_valid               (c_valid),
    .c_port                (c_port),
    .c_valid_ahead         (r_valid),
    .c_port_ahead          (r_port),
    .c_sop                 (c_sop),
    .c_eop                 (c_eop),
    .c_nullify             (c_nullify),
    .c_seq                 (c_seq),
    .c_data                (c_data),
    .dl_acknak_valid       (dl_acknak_valid),
    .dl_acknak_port        (dl_acknak_port),
    .dl_acknak_seq         (dl_acknak_seq),
    .dl_acknak_nak         (dl_acknak_nak),
    .next_transmit_seq     (next_transmit_seq),
    .port_in_flight        (port_in_flight),
    .sequencer_idle        (sequencer_idle),
    .framer_closed         (framer_closed),
    .new_take              (new_take),
    .new_take_port         (new_take_port),
    .new_take_sop          (new_take_sop),
    .new_take_eop          (new_take_eop),
    .new_take_nullify      (new_take_nullify),
    .new_take_pair         (new_take_pair),
    .replay_take           (replay_take),
    .replay_take_port      (c_port),
    .replay_restart        (replay_restart),
    .replay_restart_port   (c_port),
    .send_ahead            (send_ahead),
    .send_ahead_port       (s_port),
    .send_next             (send_next),
    .send_next_port        (i_port),
    .wr_data               (wr_data),
    .rd_en                 (rd_en),
    .rd_addr               (rd_addr),
    .rd_port               (rd_port),
    .wr_en_next            (wr_en_next),
    .wr_addr_next          (wr_addr_next),
    .rd_en_next            (rd_en_next),
    .rd_addr_next          (rd_addr_next),
    .start_valid           (start_valid),
    .start_port            (start_port),
    .start_seq             (start_seq),
    .start_ptr             (start_ptr),
    .lookup_valid          (lookup_valid),
    .lookup_port           (lookup_port),
    .lookup_seq            (lookup_seq),
    .lookup_grant          (lookup_grant),
    .result_valid          (result_valid),
    .result_port           (result_port),
    .result_seq            (result_seq),
    .result_ptr            (result_ptr),
    .replay_active         (replay_active),
    .replay_drain          (replay_drain),
    .replay_expect         (replay_expect),
    .query_port            (tl_tx_port_next),
    .start_block           (start_block),
    .start_limit           (start_limit),
    .ev_tx_nak_rcvd        (ev_tx_nak_rcvd),
    .ev_tx_replay          (ev_tx_replay),
    .ev_tx_replay_rollover (ev_tx_replay_rollover),
    .ev_tx_timeout         (ev_tx_timeout)
  );

  retry_buffer u_retry_buffer (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .wr_en_next   (wr_en_next),
    .wr_addr_next (wr_addr_next),
    .rd_en_next   (rd_en_next),
    .rd_addr_next (rd_addr_next),
    .wr_data      (wr_data),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_port      (rd_port),
    .rd_valid     (rd_valid),
    .rd_tag_port  (rd_tag_port),
    .rd_tag_addr  (rd_tag_addr),
    .rd_data      (rd_data)
  );

  seq_table u_seq_table_unit (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .port_mode    (port_mode),
    .start_valid  (start_valid),
    .start_port   (start_port),
    .start_seq    (start_seq),
    .start_ptr    (start_ptr),
    .lookup_valid (lookup_valid),
    .lookup_port  (lookup_port),
    .lookup_seq   (lookup_seq),
    .lookup_grant (lookup_grant),
    .result_valid (result_valid),
    .result_port  (result_port),
    .result_seq   (result_seq),
    .result_ptr   (result_ptr)
  );

  // ==========================================================================
  // DLLPs, block schedule and framer
  // ==========================================================================

  logic         dllp_valid;
  logic         dllp_early;
  logic [2:0]   dllp_port;
  logic [2:0]   dllp_kind;
  logic [63:0]  dllp_data;
  logic         dllp_take;
  logic [2:0]   dllp_take_kind;

  dllp_tx u_dllp_tx (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .dl_state        (dl_state),
    .cfg_ack_latency (cfg_ack_latency),
    .cfg_fc_update   (cfg_fc_update),
    .rx_ack_valid    (rx_ack_valid),
    .rx_ack_port     (rx_ack_port),
    .rx_ack_seq      (rx_ack_seq),
    .rx_ack_nak      (rx_ack_nak),
    .tl_rx_fc_valid  (tl_rx_fc_valid),
    .tl_rx_fc_port   (tl_rx_fc_port),
    .tl_rx_fc_type   (tl_rx_fc_type),
    .tl_rx_fc_hdr    (tl_rx_fc_hdr),
    .tl_rx_fc_data   (tl_rx_fc_data),
    .rx_used_valid   (rx_used_valid),
    .rx_used_port    (rx_used_port),
    .rx_used_type    (rx_used_type),
    .rx_used_data    (rx_used_data),
    .next_port       (r_port),
    .dllp_valid      (dllp_valid),
    .dllp_early      (dllp_early),
    .dllp_port       (dllp_port),
    .dllp_kind       (dllp_kind),
    .dllp_data       (dllp_data),
    .take_valid      (dllp_take),
    .take_port       (c_port),
    .take_kind       (dllp_take_kind),
    .fc_init2_sent   (fc_init2_sent),
    .ev_rx_nak_sent  (ev_rx_nak_sent)
  );

  logic         f_send;
  logic         f_mark_here;
  logic [6:0]   f_room;
  logic [6:0]   f_room_ahead;
  logic         f_stream;

  tx_block_schedule u_tx_block_schedule (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .port_mode        (port_mode),
    .lt_l0            (lt_l0),
    .lt_tx_os         (lt_tx_os),
    .cfg_skp_interval (cfg_skp_interval),
    .room_wait        (room_wait),
    .ahead_port       (s_port),
    .send_ahead       (send_ahead),
    .next_port        (i_port),
    .send_next        (send_next),
    .f_send           (f_send),
    .f_mark_here      (f_mark_here),
    .f_room           (f_room),
    .f_room_ahead     (f_room_ahead),
    .f_stream         (f_stream),
    .txb_frame        (txb_frame),
    .os_tx_type       (os_tx_type),
    .lt_ts_sent       (lt_ts_sent),
    .lt_sds_sent      (lt_sds_sent)
  );

  tx_framer u_tx_framer (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .port_mode        (port_mode),
    .dl_state         (dl_state),
    .lt_l0            (lt_l0),
    .c_valid          (c_valid),
    .c_port           (c_port),
    .c_sop            (c_sop),
    .c_eop            (c_eop),
    .c_nullify        (c_nullify),
    .c_count          (c_count),
    .c_len            (c_len),
    .c_data           (c_data),
    .next_port        (r_port),
    .f_send           (f_send),
    .f_mark_here      (f_mark_here),
    .f_room           (f_room),
    .f_room_ahead     (f_room_ahead),
    .f_stream         (f_stream),
    .replay_active    (replay_active),
    .replay_drain     (replay_drain),
    .replay_expect    (replay_expect),
    .rd_valid         (rd_valid),
    .rd_tag_port      (rd_tag_port),
    .rd_tag_addr      (rd_tag_addr),
    .rd_data          (rd_data),
    .dllp_valid       (dllp_valid),
    .dllp_early       (dllp_early),
    .dllp_port        (dllp_port),
    .dllp_kind        (dllp_kind),
    .dllp_data        (dllp_data),
    .new_take         (new_take),
    .new_take_port    (new_take_port),
    .new_take_sop     (new_take_sop),
    .new_take_eop     (new_take_eop),
    .new_take_nullify (new_take_nullify),
    .new_take_pair    (new_take_pair),
    .replay_take      (replay_take),
    .replay_restart   (replay_restart),
    .dllp_take        (dllp_take),
    .dllp_take_kind   (dllp_take_kind),
    .framer_closed    (framer_closed),
    .room_wait        (room_wait),
    .txb_valid        (txb_valid),
    .txb_port         (txb_port),
    .txb_data         (txb_data)
  );

endmodule
