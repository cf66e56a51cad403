// ============================================================================
// rx_datapath.sv  Receive datapath of the data link layer
// ============================================================================

module rx_datapath (
  input  logic             core_clk,
  input  logic             rst_n,

  // merged receive beat
  input  logic             rxm_valid,
  input  logic [2:0]       rxm_port,
  input  logic [255:0]     rxm_data,
  input  logic [7:0]       rx_stream_start,

  // link state and configuration
  input  logic [7:0][1:0]  dl_state,
  input  logic [7:0][2:0]  lt_tx_os,
  // Common signals that only the transmit side uses. They are ports so that
  // both datapaths take the same connections.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]       port_mode,
  input  logic [7:0]       lt_l0,
  input  logic [15:0]      cfg_replay_timeout,
  input  logic [15:0]      cfg_ack_latency,
  input  logic [9:0]       cfg_skp_interval,
  input  logic [15:0]      cfg_fc_update,
  /* verilator lint_on UNUSEDSIGNAL */

  // transaction layer, receive
  output logic             tl_rx_valid,
  input  logic             tl_rx_ready,
  output logic [2:0]       tl_rx_port,
  output logic             tl_rx_sop,
  output logic             tl_rx_eop,
  output logic [2:0]       tl_rx_last_dw,
  output logic [255:0]     tl_rx_data,

  // partner credit limits, transaction layer
  output logic             tl_tx_fc_valid,
  output logic [2:0]       tl_tx_fc_port,
  output logic [1:0]       tl_tx_fc_type,
  output logic [7:0]       tl_tx_fc_hdr,
  output logic [11:0]      tl_tx_fc_data,

  // to the transmit datapath
  output logic             rx_ack_valid,
  output logic [2:0]       rx_ack_port,
  output logic [11:0]      rx_ack_seq,
  output logic             rx_ack_nak,
  output logic             dl_acknak_valid,
  output logic [2:0]       dl_acknak_port,
  output logic [11:0]      dl_acknak_seq,
  output logic             dl_acknak_nak,
  output logic             fc_limit_valid,
  output logic [2:0]       fc_limit_port,
  output logic [1:0]       fc_limit_type,
  output logic [7:0]       fc_limit_hdr,
  output logic [11:0]      fc_limit_data,

  // to link control
  output logic             fc_init_valid,
  output logic [2:0]       fc_init_port,
  output logic [1:0]       fc_init_type,
  output logic             fc_init_2,
  output logic [7:0]       rx_err_framing,
  output logic [7:0]       rx_tlp_received,

  // events, a count per port
  output logic [7:0][1:0]  ev_rx_bad_lcrc,
  output logic [7:0][1:0]  ev_rx_dup,
  output logic [7:0][2:0]  ev_rx_bad_dllp,
  output logic [7:0][1:0]  ev_rx_hold_full,
  output logic [7:0][1:0]  ev_rx_malformed,
  output logic [7:0][1:0]  ev_rx_nullified,
  output logic [7:0][11:0] next_rcv_seq,
  output logic             rx_used_valid,
  output logic [2:0]       rx_used_port,
  output logic [1:0]       rx_used_type,
  output logic [4:0]       rx_used_data
);

  // ==========================================================================
  // Framing, cycles 3 to 5
  // ==========================================================================

  logic [255:0]     s4_data;
  logic             s5_valid;
  logic [2:0]       s5_port;
  logic [255:0]     s5_data;
  logic             s5_tlp_enable;
  logic [7:0]       s5_tail_mask;
  logic             s5_tail_end;
  logic             s5_tail_through;
  logic [2:0]       s5_tail_lcrc;
  logic [11:0]      s5_tail_seq;
  logic             s5_tail_malformed;
  logic             s5_whole;
  logic [2:0]       s5_whole_stp;
  logic [2:0]       s5_whole_lcrc;
  logic [11:0]      s5_whole_seq;
  logic             s5_whole_malformed;
  logic             s5_head;
  logic [2:0]       s5_head_stp;
  logic [6:0]       s5_head_len;
  logic [3:0]       s5_head_rows;
  logic [7:0]       s5_seq_expected;
  logic [3:0]       s5_dllp_valid;
  logic [3:0][31:0] s5_dllp_body;
  logic [3:0][15:0] s5_dllp_crc;

  rx_framer u_rx_framer (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .rxm_valid          (rxm_valid),
    .rxm_port           (rxm_port),
    .rxm_data           (rxm_data),
    .rx_stream_start    (rx_stream_start),
    .dl_state           (dl_state),
    .next_rcv_seq       (next_rcv_seq),
    .s4_data            (s4_data),
    .s5_valid           (s5_valid),
    .s5_port            (s5_port),
    .s5_data            (s5_data),
    .s5_tlp_enable      (s5_tlp_enable),
    .s5_tail_mask       (s5_tail_mask),
    .s5_tail_end        (s5_tail_end),
    .s5_tail_through    (s5_tail_through),
    .s5_tail_lcrc       (s5_tail_lcrc),
    .s5_tail_seq        (s5_tail_seq),
    .s5_tail_malformed  (s5_tail_malformed),
    .s5_whole           (s5_whole),
    .s5_whole_stp       (s5_whole_stp),
    .s5_whole_lcrc      (s5_whole_lcrc),
    .s5_whole_seq       (s5_whole_seq),
    .s5_whole_malformed (s5_whole_malformed),
    .s5_head            (s5_head),
    .s5_head_stp        (s5_head_stp),
    .s5_head_len        (s5_head_len),
    .s5_head_rows       (s5_head_rows),
    .s5_seq_expected    (s5_seq_expected),
    .s5_dllp_valid      (s5_dllp_valid),
    .s5_dllp_body       (s5_dllp_body),
    .s5_dllp_crc        (s5_dllp_crc),
    .s5_framing_error   (rx_err_framing)
  );

  // ==========================================================================
  // LCRC and verdict, cycles 5 to 8
  // ==========================================================================

  logic        s6_tail_stored;
  logic        s6_whole_stored;
  logic        done_valid;
  logic [2:0]  done_port;
  logic [1:0]  done_count;
  logic [1:0]  done_good;

  rx_lcrc u_rx_lcrc (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .dl_state           (dl_state),
    .s4_data            (s4_data),
    .s5_valid           (s5_valid),
    .s5_port            (s5_port),
    .s5_tlp_enable      (s5_tlp_enable),
    .s5_tail_mask       (s5_tail_mask),
    .s5_tail_end        (s5_tail_end),
    .s5_tail_through    (s5_tail_through),
    .s5_tail_lcrc       (s5_tail_lcrc),
    .s5_tail_seq        (s5_tail_seq),
    .s5_tail_malformed  (s5_tail_malformed),
    .s5_whole           (s5_whole),
    .s5_whole_stp       (s5_whole_stp),
    .s5_whole_lcrc      (s5_whole_lcrc),
    .s5_whole_seq       (s5_whole_seq),
    .s5_whole_malformed (s5_whole_malformed),
    .s5_head            (s5_head),
    .s5_head_stp        (s5_head_stp),
    .s6_tail_stored     (s6_tail_stored),
    .s6_whole_stored    (s6_whole_stored),
    .rx_ack_valid       (rx_ack_valid),
    .rx_ack_port        (rx_ack_port),
    .rx_ack_seq         (rx_ack_seq),
    .rx_ack_nak         (rx_ack_nak),
    .done_valid         (done_valid),
    .done_port          (done_port),
    .done_count         (done_count),
    .done_good          (done_good),
    .ev_rx_bad_lcrc     (ev_rx_bad_lcrc),
    .ev_rx_dup          (ev_rx_dup),
    .ev_rx_hold_full    (ev_rx_hold_full),
    .ev_rx_malformed    (ev_rx_malformed),
    .ev_rx_nullified    (ev_rx_nullified),
    .rx_tlp_received    (rx_tlp_received),
    .next_rcv_seq       (next_rcv_seq)
  );

  // ==========================================================================
  // Hold buffer and egress
  // ==========================================================================

  logic [7:0]       queue_ready;
  logic [7:0][9:0]  queue_start;
  logic [7:0][6:0]  queue_len;
  logic [7:0]       queue_pop;
  logic             egress_busy;
  logic [6:0]       egress_row;
  logic             read_enable;
  logic [3:0][6:0]  read_row;
  logic [255:0]     read_data;

  rx_hold_buffer u_rx_hold_buffer (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .dl_state        (dl_state),
    .lt_tx_os        (lt_tx_os),
    .s5_valid        (s5_valid),
    .s5_port         (s5_port),
    .s5_data         (s5_data),
    .s5_tlp_enable   (s5_tlp_enable),
    .s5_tail_mask    (s5_tail_mask),
    .s5_tail_end     (s5_tail_end),
    .s5_tail_through (s5_tail_through),
    .s5_tail_lcrc    (s5_tail_lcrc),
    .s5_whole        (s5_whole),
    .s5_whole_stp    (s5_whole_stp),
    .s5_whole_lcrc   (s5_whole_lcrc),
    .s5_head         (s5_head),
    .s5_head_stp     (s5_head_stp),
    .s5_head_len     (s5_head_len),
    .s5_head_rows    (s5_head_rows),
    .s5_seq_expected (s5_seq_expected),
    .s6_tail_stored  (s6_tail_stored),
    .s6_whole_stored (s6_whole_stored),
    .done_valid      (done_valid),
    .done_port       (done_port),
    .done_count      (done_count),
    .done_good       (done_good),
    .hold_refused    (ev_rx_hold_full),
    .queue_ready     (queue_ready),
    .queue_start     (queue_start),
    .queue_len       (queue_len),
    .queue_pop       (queue_pop),
    .egress_busy     (egress_busy),
    .egress_row      (egress_row),
    .read_enable     (read_enable),
    .read_row        (read_row),
    .read_data       (read_data)
  );

  rx_egress u_rx_egress (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .queue_ready   (queue_ready),
    .queue_start   (queue_start),
    .queue_len     (queue_len),
    .queue_pop     (queue_pop),
    .egress_busy   (egress_busy),
    .egress_row    (egress_row),
    .read_enable   (read_enable),
    .read_row      (read_row),
    .read_data     (read_data),
    .tl_rx_valid   (tl_rx_valid),
    .tl_rx_ready   (tl_rx_ready),
    .tl_rx_port    (tl_rx_port),
    .tl_rx_sop     (tl_rx_sop),
    .tl_rx_eop     (tl_rx_eop),
    .tl_rx_last_dw (tl_rx_last_dw),
    .tl_rx_data    (tl_rx_data),
    .used_valid    (rx_used_valid),
    .used_port     (rx_used_port),
    .used_type     (rx_used_type),
    .used_data     (rx_used_data)
  );

  // ==========================================================================
  // DLLPs, cycles 6 and 7
  // ==========================================================================

  dllp_rx u_dllp_rx (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .dl_state        (dl_state),
    .s5_port         (s5_port),
    .s5_dllp_valid   (s5_dllp_valid),
    .s5_dllp_body    (s5_dllp_body),
    .s5_dllp_crc     (s5_dllp_crc),
    .dl_acknak_valid (dl_acknak_valid),
    .dl_acknak_port  (dl_acknak_port),
    .dl_acknak_seq   (dl_acknak_seq),
    .dl_acknak_nak   (dl_acknak_nak),
    .fc_limit_valid  (fc_limit_valid),
    .fc_limit_port   (fc_limit_port),
    .fc_limit_type   (fc_limit_type),
    .fc_limit_hdr    (fc_limit_hdr),
    .fc_limit_data   (fc_limit_data),
    .fc_init_valid   (fc_init_valid),
    .fc_init_port    (fc_init_port),
    .fc_init_type    (fc_init_type),
    .fc_init_2       (fc_init_2),
    .tl_tx_fc_valid  (tl_tx_fc_valid),
    .tl_tx_fc_port   (tl_tx_fc_port),
    .tl_tx_fc_type   (tl_tx_fc_type),
    .tl_tx_fc_hdr    (tl_tx_fc_hdr),
    .tl_tx_fc_data   (tl_tx_fc_data),
    .ev_rx_bad_dllp  (ev_rx_bad_dllp)
  );

endmodule
