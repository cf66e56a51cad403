// ============================================================================
// murmanite_tb_pkg.sv  Shared state and link formats of the testbench
// ============================================================================

package murmanite_tb_pkg;

  // ==========================================================================
  // Link formats
  // ==========================================================================

  localparam logic [22:0] LFSR_TAPS = 23'h210125;
  localparam logic [22:0] LFSR_SEED [8] = '{23'h1DBFBC, 23'h0607BB, 23'h1EC760, 23'h18C0DB,
                                             23'h010F12, 23'h19CFC9, 23'h0277CE, 23'h1BB807};

  localparam logic [31:0] TOKEN_IDL = 32'h0000_0000;
  localparam logic [31:0] TOKEN_EDB = 32'hC0C0_C0C0;
  localparam logic [31:0] TOKEN_EDS = 32'h0090_801F;

  // ordered-set codes
  localparam int OS_SKP   = 1;
  localparam int OS_TS1   = 2;
  localparam int OS_TS2   = 3;
  localparam int OS_SDS   = 4;
  localparam int OS_EIEOS = 5;
  localparam int OS_EIOS  = 6;
  localparam int OS_BAD   = 7;

  // flow-control types
  localparam int FC_P   = 0;
  localparam int FC_NP  = 1;
  localparam int FC_CPL = 2;

  // DLLP codes
  localparam logic [7:0] DLLP_ACK      = 8'h00;
  localparam logic [7:0] DLLP_NAK      = 8'h10;
  localparam logic [7:0] DLLP_INITFC1  = 8'h40;
  localparam logic [7:0] DLLP_INITFC2  = 8'hC0;
  localparam logic [7:0] DLLP_UPDATEFC = 8'h80;

  // registers
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_PORT_MODE      = 12'h004;
  localparam logic [11:0] REG_LINK_ENABLE    = 12'h008;
  localparam logic [11:0] REG_CAPABILITY     = 12'h00C;
  localparam logic [11:0] REG_REPLAY_TIMEOUT = 12'h010;
  localparam logic [11:0] REG_ACK_LATENCY    = 12'h014;
  localparam logic [11:0] REG_SKP_INTERVAL   = 12'h018;
  localparam logic [11:0] REG_FC_UPDATE      = 12'h01C;
  localparam logic [11:0] REG_PORT_STATUS    = 12'h020;
  localparam logic [11:0] REG_LANE_STATUS    = 12'h040;
  localparam logic [11:0] REG_PORT_COUNT     = 12'h100;
  localparam logic [11:0] REG_PORT_DISCARD   = 12'h200;

  // PORT_COUNT index
  localparam int CNT_BAD_LCRC  = 0;
  localparam int CNT_DUP       = 1;
  localparam int CNT_NAK_SENT  = 2;
  localparam int CNT_NAK_RCVD  = 3;
  localparam int CNT_REPLAY    = 4;
  localparam int CNT_ROLLOVER  = 5;
  localparam int CNT_BAD_DLLP  = 6;
  localparam int CNT_PROTOCOL  = 7;

  // A block before scrambling (sent) or after descrambling (received).
  // Symbol k sits in data[8k+7:8k], and SKP blocks may carry 12 or 20 symbols.
  typedef struct packed {
    logic         ordered;
    logic [4:0]   symbols;
    logic [159:0] data;
  } block_t;

  class tlp_c;
    logic [31:0] dw[$];
    int          id;
    int          seq;
    int          fc_type;
    int          data_credits;
    bit          nullify;
    bit          lossy;
    bit          cut;
    int          link;
    longint      taken_at;
  endclass

  // ==========================================================================
  // Shared state
  // ==========================================================================

  // configuration of the run
  int          port_mode;
  int          port_count;
  int          lane_width;
  real         rx_period_ps;
  real         rx_fast_period_ps [8];
  int          rx_skew_words [8];
  bit          rx_slip_on;
  int          rx_slip_base;
  int          skp_length_mode;
  int          partner_skp_interval;
  int          cfg_skp_spacing;
  bit          verbose;
  bit          trace_on;

  // lane queues between the partner ports and the lane models
  block_t      lane_tx_q [8][$];
  block_t      lane_rx_q [8][$];
  bit          lane_tx_started [8];
  int          lane_tx_generation [8];
  int          lane_rx_generation [8];
  int          lane_bad_headers [8];
  int          lane_bad_header_gap [8];
  bit          lane_realign [8];
  int          lane_realign_offset [8];
  bit          lane_sds_allowed [8];

  // partner controls, per port
  int          partner_restart [8];
  int          partner_cut [8];
  int          cfg_lcrc_error_every [8];
  int          cfg_nullify_every [8];
  int          cfg_dllp_error_every [8];
  int          cfg_nak_every [8];
  bit          cfg_ack_hold [8];
  bit          cfg_partial_ack [8];
  bit          cfg_drop_all [8];
  int          cfg_drop_acks [8];
  int          cfg_replay_timeout [8];
  bit          cfg_expect_retrain [8];
  int          cfg_adv_hdr [8][3];
  int          cfg_adv_data [8][3];
  bit          cfg_adv_update [8][3];
  int          cfg_partner_profile [8];
  int          cfg_sweep_start;
  int          cfg_sweep_repeat;
  bit          cfg_bad_stp [8];
  bit          cfg_fc2_withhold [8];
  bit          cfg_fc2_duplicate [8];
  int          cfg_tlp_allowance [8];
  int          cfg_train_hold [8];
  int          cfg_ts_lanes [8];
  bit          cfg_eieos_off [8];
  int          cfg_pad_ts_every [8];
  int          cfg_pad_after_run [8];
  int          cfg_eieos_every [8];
  bit          cfg_fc_check [8];
  bit          cfg_take_check [8];
  int          cfg_ack_bound [8];

  // partner status, per port
  bit          partner_link_up [8];
  bit          port_in_stream [8];
  bit          partner_dl_active [8];
  int          partner_retrains [8];
  int          partner_tlps_sent [8];
  int          partner_lcrc_errors [8];
  int          partner_nullified [8];
  int          partner_dllp_errors [8];
  int          partner_naks_sent [8];
  int          partner_naks_received [8];
  int          partner_acks_received [8];
  int          partner_dups_received [8];
  int          partner_replayed_tlps [8];
  int          partner_known_dups [8];
  int          partner_nullified_received [8];
  int          partner_bad_stps [8];
  longint      partner_adv_hdr [8][3];
  longint      partner_adv_data [8][3];
  int          partner_bad_after_good [8];
  int          partner_good_after_bad [8];
  int          partner_three_tlp_beats [8];
  int          partner_three_tlp_bad_beats [8];
  int          partner_fc2_tlps [8];
  int          partner_marks_after_dllp [8];
  int          partner_marks_after_tlp [8];
  int          partner_acks_timed [8];
  int          partner_ack_wait_most [8];
  int          partner_marks_judged [8];
  int          partner_replays_judged [8];
  int          partner_tlp_wait_least;

  // recovery and training order, per port
  int          cfg_recovery_request [8];
  bit          cfg_exit_eios [8];
  bit          cfg_dl_follow [8];
  bit          cfg_drop_to_retrain [8];
  bit          cfg_train_check [8];
  int          cfg_ts2_delay [8];
  bit          partner_in_l0 [8];
  bit          partner_holding [8];
  int          partner_dl_resets [8];
  int          partner_resume_expect [8];
  int          partner_resume_seq [8];
  int          partner_sds_seen [8];
  int          partner_ts1_returns [8];

  // framing error at the start of a stream, per port
  bit          cfg_sds_hold [8];
  int          cfg_sds_early [8];
  bit          cfg_bad_block [8];
  bit          partner_sds_held [8];
  int          partner_bad_blocks [8];
  int          partner_dups_outside [8];
  int          partner_skp_age [8];

  // sequence order at the partner and SKP spacing in a stream, per port
  int          partner_resumes_checked [8];
  int          partner_resume_ahead [8];
  int          partner_seq_ahead [8];
  int          partner_skps_in_stream [8];
  int          partner_skp_gap_most [8];
  int          cfg_skp_gap_limit [8];

  // transaction-layer controls and status, per port
  int          cfg_tl_profile [8];
  int          cfg_tl_gap_at [8];
  int          cfg_tl_cuts [8];
  bit          cfg_rx_withhold [8];
  int          cfg_rx_init_hdr;
  int          cfg_rx_init_data;
  bit          cfg_rx_stall;
  int          cfg_rx_stall_period;
  int          cfg_rx_pause;
  int          tl_port_restart [8];
  longint      tl_rx_released_hdr [8][3];
  longint      tl_rx_released_data [8][3];
  longint      tl_rx_taken_hdr [8][3];
  longint      tl_rx_taken_data [8][3];
  int          partner_link [8];
  longint      tl_rx_link_taken_hdr [8][3];
  longint      tl_rx_link_taken_data [8][3];
  bit          cfg_fc_room_check;
  int          fc_grants_checked [8];
  int          fc_grant_most_hdr;
  int          fc_grant_most_data;
  int          tl_tx_delivered [8][3];
  int          tl_rx_delivered [8];
  int          tl_gaps_made [8];
  int          tl_cuts_made [8];

  // scoreboards: TLPs in the order they must arrive
  tlp_c        tx_expect_q [8][$];
  tlp_c        rx_expect_q [8][$];

  // errors
  int          error_count;
  longint      now_cycle;

  // throughput windows (link beats carrying TLP or DLLP bytes)
  bit          measure_on;
  longint      measure_cycles;
  longint      tx_link_beats [8];
  longint      rx_link_beats [8];

  // receive path, counters and bursts
  int          cfg_digest_every [8];
  int          cfg_tl_digest_every [8];
  int          cfg_lcrc_error_run [8];
  int          cfg_nullify_run [8];
  int          cfg_dup_every [8];
  int          cfg_dup_run [8];
  int          cfg_fc_burst [8];
  int          cfg_ack_wait [8];
  bit          cfg_rx_tail_check;
  int          partner_digests_sent [8];
  int          partner_digests_received [8];
  int          partner_dups_sent [8];
  int          partner_timer_replays [8];
  int          partner_event_beats [8];
  int          tl_rx_digests [8];
  int          tl_rx_short_beats;

  // flow-control initialization, credit types and Ack timing
  bit          rx_fc_fixed [8];
  bit          rx_hdr_infinite [8][3];
  bit          rx_data_infinite [8][3];
  int          cfg_fc_update;
  int          cfg_ack_latency;
  int          cfg_fc1_delay [8];
  int          cfg_fc1_repeat_delay [8];
  int          cfg_burst [8];
  bit          cfg_corrupt_next [8];
  int          cfg_rx_release_delay;
  int          partner_updates [8][3];
  int          partner_update_gap_most [8][3];
  int          partner_release_wait_most [8];
  int          partner_ack_l0_most [8];
  int          partner_init2_sets [8];
  int          partner_initfc_received [8];
  int          partner_fc1_cut_sets [8];
  bit          partner_design_active [8];
  int          partner_unacked [8];
  int          tl_tx_beats [8];
  int          tl_rx_overruns;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 30)
      $display("cycle %0d: CHECK FAILED %s", now_cycle, text);
  endfunction

  function automatic int fc_grants_total();
    int total;
    total = 0;
    for (int p = 0; p < 8; p++)
      total += fc_grants_checked[p];
    return total;
  endfunction

  function automatic void note(string text);
    if (verbose)
      $display("cycle %0d: %s", now_cycle, text);
  endfunction

  // Every variable is set here, because netlist runs start the bench from
  // random or all-ones values.
  function automatic void init_state();
    port_mode            = 0;
    port_count           = 1;
    lane_width           = 8;
    rx_period_ps         = 999.7;
    skp_length_mode      = 0;
    rx_slip_on           = 0;
    rx_slip_base         = 0;
    partner_skp_interval = 370;
    cfg_skp_spacing      = 0;
    verbose              = 0;
    trace_on             = 0;
    error_count          = 0;
    now_cycle            = 0;
    measure_on           = 0;
    measure_cycles       = 0;
    cfg_rx_init_hdr      = 32;
    cfg_rx_init_data     = 512;
    cfg_rx_stall         = 0;
    cfg_rx_stall_period  = 0;
    cfg_rx_pause         = 0;
    cfg_sweep_start      = 0;
    cfg_sweep_repeat     = 1;
    cfg_fc_room_check    = 0;
    fc_grant_most_hdr    = 0;
    fc_grant_most_data   = 0;
    partner_tlp_wait_least = 1000000;
    for (int i = 0; i < 8; i++) begin
      rx_skew_words[i]               = 0;
      rx_fast_period_ps[i]           = 0.0;
      lane_tx_q[i]                   = {};
      lane_rx_q[i]                   = {};
      lane_tx_started[i]             = 0;
      lane_tx_generation[i]          = 0;
      lane_rx_generation[i]          = 0;
      lane_bad_headers[i]            = 0;
      lane_bad_header_gap[i]         = 0;
      lane_realign[i]                = 0;
      lane_realign_offset[i]         = 0;
      lane_sds_allowed[i]            = 0;
      tx_link_beats[i]               = 0;
      rx_link_beats[i]               = 0;
      partner_restart[i]             = 0;
      partner_cut[i]                 = 0;
      cfg_lcrc_error_every[i]        = 0;
      cfg_nullify_every[i]           = 0;
      cfg_dllp_error_every[i]        = 0;
      cfg_nak_every[i]               = 0;
      cfg_ack_hold[i]                = 0;
      cfg_partial_ack[i]             = 0;
      cfg_drop_all[i]                = 0;
      cfg_drop_acks[i]               = 0;
      cfg_replay_timeout[i]          = 1500;
      cfg_expect_retrain[i]          = 0;
      cfg_partner_profile[i]         = 0;
      cfg_bad_stp[i]                 = 0;
      cfg_fc2_withhold[i]            = 0;
      cfg_fc2_duplicate[i]           = 0;
      cfg_tlp_allowance[i]           = -1;
      cfg_train_hold[i]              = 0;
      cfg_ts_lanes[i]                = 8'hFF;
      cfg_eieos_off[i]               = 0;
      cfg_pad_ts_every[i]            = 0;
      cfg_pad_after_run[i]           = 0;
      cfg_eieos_every[i]             = 0;
      cfg_fc_check[i]                = 0;
      cfg_take_check[i]              = 0;
      cfg_ack_bound[i]               = 0;
      partner_marks_after_dllp[i]    = 0;
      partner_marks_after_tlp[i]     = 0;
      partner_acks_timed[i]          = 0;
      partner_ack_wait_most[i]       = 0;
      partner_marks_judged[i]        = 0;
      partner_replays_judged[i]      = 0;
      partner_link_up[i]             = 0;
      port_in_stream[i]              = 0;
      partner_dl_active[i]           = 0;
      partner_retrains[i]            = 0;
      partner_tlps_sent[i]           = 0;
      partner_lcrc_errors[i]         = 0;
      partner_nullified[i]           = 0;
      partner_dllp_errors[i]         = 0;
      partner_naks_sent[i]           = 0;
      partner_naks_received[i]       = 0;
      partner_acks_received[i]       = 0;
      partner_dups_received[i]       = 0;
      partner_replayed_tlps[i]       = 0;
      partner_known_dups[i]          = 0;
      partner_nullified_received[i]  = 0;
      partner_bad_stps[i]            = 0;
      partner_bad_after_good[i]      = 0;
      partner_good_after_bad[i]      = 0;
      partner_three_tlp_beats[i]     = 0;
      partner_three_tlp_bad_beats[i] = 0;
      partner_fc2_tlps[i]            = 0;
      cfg_recovery_request[i]        = 0;
      cfg_exit_eios[i]               = 0;
      cfg_dl_follow[i]               = 0;
      cfg_drop_to_retrain[i]         = 0;
      cfg_train_check[i]             = 0;
      cfg_ts2_delay[i]               = 0;
      partner_in_l0[i]               = 0;
      partner_holding[i]             = 0;
      partner_dl_resets[i]           = 0;
      partner_resume_expect[i]       = 0;
      partner_resume_seq[i]          = -1;
      partner_sds_seen[i]            = 0;
      partner_ts1_returns[i]         = 0;
      cfg_sds_hold[i]                = 0;
      cfg_sds_early[i]               = 0;
      cfg_bad_block[i]               = 0;
      partner_sds_held[i]            = 0;
      partner_bad_blocks[i]          = 0;
      partner_dups_outside[i]        = 0;
      partner_skp_age[i]             = 0;
      partner_resumes_checked[i]     = 0;
      partner_resume_ahead[i]        = 0;
      partner_seq_ahead[i]           = 0;
      partner_skps_in_stream[i]      = 0;
      partner_skp_gap_most[i]        = 0;
      cfg_skp_gap_limit[i]           = 0;
      cfg_tl_profile[i]              = 0;
      cfg_tl_gap_at[i]               = 0;
      cfg_tl_cuts[i]                 = 0;
      cfg_rx_withhold[i]             = 0;
      tl_port_restart[i]             = 0;
      tl_rx_delivered[i]             = 0;
      tl_gaps_made[i]                = 0;
      tl_cuts_made[i]                = 0;
      partner_link[i]                = 0;
      fc_grants_checked[i]           = 0;
      tx_expect_q[i]                 = {};
      rx_expect_q[i]                 = {};
      for (int t = 0; t < 3; t++) begin
        cfg_adv_hdr[i][t]         = 64;
        cfg_adv_data[i][t]        = 1024;
        cfg_adv_update[i][t]      = 1;
        tl_rx_released_hdr[i][t]  = 0;
        tl_rx_released_data[i][t] = 0;
        tl_rx_taken_hdr[i][t]     = 0;
        tl_rx_taken_data[i][t]    = 0;
        tl_rx_link_taken_hdr[i][t]  = 0;
        tl_rx_link_taken_data[i][t] = 0;
        tl_tx_delivered[i][t]     = 0;
        partner_adv_hdr[i][t]     = 0;
        partner_adv_data[i][t]    = 0;
      end
    end
  endfunction

  function automatic void init_receive_runs();
    cfg_rx_tail_check = 0;
    tl_rx_short_beats = 0;
    for (int i = 0; i < 8; i++) begin
      cfg_digest_every[i]      = 0;
      cfg_tl_digest_every[i]   = 0;
      cfg_lcrc_error_run[i]    = 0;
      cfg_nullify_run[i]       = 0;
      cfg_dup_every[i]         = 0;
      cfg_dup_run[i]           = 0;
      cfg_fc_burst[i]          = 0;
      cfg_ack_wait[i]          = 40;
      partner_digests_sent[i]  = 0;
      partner_digests_received[i] = 0;
      partner_dups_sent[i]     = 0;
      partner_timer_replays[i] = 0;
      partner_event_beats[i]   = 0;
      tl_rx_digests[i]         = 0;
    end
    cfg_fc_update        = 2000;
    cfg_ack_latency      = 100;
    cfg_rx_release_delay = 0;
    tl_rx_overruns       = 0;
    for (int i = 0; i < 8; i++) begin
      rx_fc_fixed[i]               = 0;
      cfg_fc1_delay[i]             = 0;
      cfg_fc1_repeat_delay[i]      = -1;
      cfg_burst[i]                 = 0;
      cfg_corrupt_next[i]          = 0;
      partner_release_wait_most[i] = 0;
      partner_ack_l0_most[i]       = 0;
      partner_init2_sets[i]        = 0;
      partner_initfc_received[i]   = 0;
      partner_fc1_cut_sets[i]      = 0;
      partner_design_active[i]     = 0;
      partner_unacked[i]           = 0;
      tl_tx_beats[i]               = 0;
      for (int t = 0; t < 3; t++) begin
        rx_hdr_infinite[i][t]         = 0;
        rx_data_infinite[i][t]        = 0;
        partner_updates[i][t]         = 0;
        partner_update_gap_most[i][t] = 0;
      end
    end
  endfunction

  // ==========================================================================
  // CRCs and tokens
  // ==========================================================================

  function automatic logic [31:0] crc32_byte(logic [31:0] state, logic [7:0] value);
    state ^= {24'd0, value};
    for (int i = 0; i < 8; i++)
      state = state[0] ? ((state >> 1) ^ 32'hEDB8_8320) : (state >> 1);
    return state;
  endfunction

  function automatic logic [31:0] crc32_dw(logic [31:0] state, logic [31:0] value);
    for (int b = 0; b < 4; b++)
      state = crc32_byte(state, value[8*b +: 8]);
    return state;
  endfunction

  // LCRC over the sequence number and the TLP DWs
  function automatic logic [31:0] lcrc(int seq, logic [31:0] tlp[$]);
    logic [31:0] state;
    state = 32'hFFFF_FFFF;
    state = crc32_byte(state, {4'd0, seq[11:8]});
    state = crc32_byte(state, seq[7:0]);
    foreach (tlp[i])
      state = crc32_dw(state, tlp[i]);
    return ~state;
  endfunction

  function automatic logic [15:0] crc16(logic [31:0] body);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int b = 0; b < 4; b++) begin
      crc ^= {8'd0, body[8*b +: 8]};
      for (int i = 0; i < 8; i++)
        crc = crc[0] ? ((crc >> 1) ^ 16'hD008) : (crc >> 1);
    end
    return ~crc;
  endfunction

  // Equations and field places as in the reference model (FCRC in byte 2
  // bits [7:4], SEQ[11:8] in byte 2 bits [3:0])
  function automatic logic [3:0] fcrc(logic [10:0] l);
    logic [3:0] f;
    f[0] = l[10] ^ l[7] ^ l[6] ^ l[4] ^ l[2] ^ l[1] ^ l[0];
    f[1] = l[10] ^ l[9] ^ l[7] ^ l[5] ^ l[4] ^ l[3] ^ l[2];
    f[2] = l[9]  ^ l[8] ^ l[6] ^ l[4] ^ l[3] ^ l[2] ^ l[1];
    f[3] = l[8]  ^ l[7] ^ l[5] ^ l[3] ^ l[2] ^ l[1] ^ l[0];
    return f;
  endfunction

  function automatic logic [31:0] stp_token(int length, int seq);
    logic [10:0] l;
    logic [3:0]  f;
    logic        parity;
    l      = length[10:0];
    f      = fcrc(l);
    parity = ^{l, f};
    return {seq[7:0], f, seq[11:8], parity, l[10:4], l[3:0], 4'hF};
  endfunction

  // Returns 1 for a well-formed STP and fills in length and seq either way
  function automatic bit stp_decode(logic [31:0] token, output int length, output int seq);
    logic [10:0] l;
    l      = {token[14:8], token[7:4]};
    length = int'(l);
    seq    = int'({token[19:16], token[31:24]});
    if (token[3:0] != 4'hF)
      return 0;
    if (token[23:20] != fcrc(l))
      return 0;
    if (token[15] != ^{l, token[23:20]})
      return 0;
    return length >= 5 && length <= 72;
  endfunction

  // DLLP on the link: {dw1, dw0}
  function automatic logic [63:0] dllp_link(logic [31:0] body);
    logic [15:0] crc;
    crc = crc16(body);
    return {crc, body[31:16], body[15:0], 16'hACF0};
  endfunction

  function automatic logic [31:0] acknak_body(bit nak, int seq);
    return {seq[7:0], 4'd0, seq[11:8], 8'd0, nak ? DLLP_NAK : DLLP_ACK};
  endfunction

  function automatic logic [31:0] fc_body(logic [7:0] code, int fc_type, int hdr, int data);
    logic [7:0]  type_code;
    logic [7:0]  h;
    logic [11:0] d;
    type_code = code | (8'(fc_type) << 4);
    h         = hdr[7:0];
    d         = data[11:0];
    return {d[7:0], h[1:0], 2'd0, d[11:8], 2'd0, h[7:2], type_code};
  endfunction

  // ==========================================================================
  // TLPs
  // ==========================================================================

  function automatic int header_dws(logic [31:0] dw0);
    return dw0[5] ? 4 : 3;
  endfunction

  function automatic int data_dws(logic [31:0] dw0);
    int length;
    if (!dw0[6])
      return 0;
    length = int'({dw0[17:16], dw0[31:24]});
    return length == 0 ? 1024 : length;
  endfunction

  function automatic int tlp_dws(logic [31:0] dw0);
    return header_dws(dw0) + data_dws(dw0) + int'(dw0[23]);
  endfunction

  function automatic int fc_class(logic [31:0] dw0);
    logic [2:0] fmt;
    logic [4:0] kind;
    fmt  = dw0[7:5];
    kind = dw0[4:0];
    if (kind == 5'b00000 && fmt[1])
      return FC_P;
    if (kind[4:3] == 2'b10)
      return FC_P;
    if (kind == 5'b01010)
      return FC_CPL;
    return FC_NP;
  endfunction

  // Tag DW: port in [31:28], id in [27:0]
  function automatic tlp_c make_tlp(int fc_type, int data_length, bit four_dw, int port, int id);
    tlp_c       packet;
    logic [2:0] fmt;
    logic [4:0] kind;
    logic [9:0] length;
    bit         with_data;
    bit         long_form;
    packet         = new();
    long_form      = four_dw;
    packet.id      = id;
    packet.fc_type = fc_type;
    case (fc_type)
      FC_P: begin
        kind      = 5'b00000;
        with_data = 1;
      end
      FC_NP: begin
        kind      = 5'b00000;
        with_data = 0;
      end
      default: begin
        kind      = 5'b01010;
        with_data = data_length > 0;
      end
    endcase
    if (fc_type == FC_P && data_length == 0) begin
      kind      = 5'b10000;
      with_data = 0;
      long_form = 1;
    end
    fmt    = {1'b0, with_data, long_form};
    length = (data_length == 0) ? 10'd1 : 10'(data_length);
    packet.dw.push_back({length[7:0], 6'd0, length[9:8], 8'd0, fmt, kind});
    packet.dw.push_back({4'(port), 28'(id)});
    packet.dw.push_back({16'hADD0, 4'(port), 12'(id)});
    if (long_form)
      packet.dw.push_back(32'h0000_0001);
    if (with_data)
      for (int i = 0; i < data_length; i++)
        packet.dw.push_back({8'(id), 4'(port), 4'(fc_type), 16'(i)} ^ 32'h5A5A_0000);
    packet.data_credits = with_data ? (data_length + 3) / 4 : 0;
    return packet;
  endfunction

  // 256-byte write with a 4-DW header and a digest (TD set), 69 DW. The
  // digest is not checked by the data link layer, so its value is a marker.
  function automatic tlp_c make_digest_tlp(int port, int id);
    tlp_c packet;
    packet            = make_tlp(FC_P, 64, 1, port, id);
    packet.dw[0][23]  = 1'b1;
    packet.dw.push_back({16'hEC0C, 4'(port), 12'(id)});
    return packet;
  endfunction

  function automatic int tag_id(logic [31:0] tag);
    return int'(tag[27:0]);
  endfunction

  // ==========================================================================
  // Striping
  // ==========================================================================

  // Physical lane of lane l of port p
  function automatic int physical_lane(int port, int lane);
    return port * lane_width + lane;
  endfunction

  // Lane within its port of a physical lane
  function automatic int lane_in_port(int lane);
    return lane % lane_width;
  endfunction

endpackage
