// ============================================================================
// tb_port_partner.sv  Link partner of one port, physical and link layer
// ============================================================================

module tb_port_partner #(
  parameter int PORT = 0
) (
  input  logic clk
);

  timeunit 1ps;
  timeprecision 1fs;

  import murmanite_tb_pkg::*;

  typedef struct {
    int     fc_type;
    longint hdr;
    longint data;
    longint at;
  } release_t;

  typedef enum int {
    T_OFF,
    T_TS1,
    T_TS2,
    T_SDS,
    T_DATA
  } train_e;

  // Shortest wait of a new TLP from tl_tx to its STP at the partner in x1 is
  // 18 cycles. One x1 slot is added for the block the partner waits for.
  localparam int TAKE_TO_LINK_CYCLES = 26;

  // ==========================================================================
  // State
  // ==========================================================================

  // training
  train_e      tx_state;
  int          restart_seen;
  int          cut_seen;
  int          blocks_since_skp;
  int          ts_since_eieos;
  bit          eieos_due;
  int          ts_run = 0;
  int          ts_run_best;
  int          ts2_sent_after_rx;
  int          ts_sent_count;
  int          rx_ts_count;
  int          rx_ts2_count;
  bit          rx_ts2_seen;
  bit          rx_stream;
  bit          leave_request;
  int          skp_rotation;
  bit          first_link;
  int          rx_skp_gap;
  int          skp_spacing_seen;
  int          stream_skp_gap;
  bit          eios_due;
  bit          own_recovery;

  // recovery
  bit          recovery_hold;
  int          recovery_hold_cycles;
  bit          resume_pending;

  // training order of the design
  int          train_rx_ts2;
  bit          train_rx_eieos;
  bit          train_open_due;
  int          train_last_set;
  bit          train_ts2_last;
  int          train_tx_ts2;
  int          sds_gap;

  // transmit framing
  logic [31:0] cur_dws[$];
  int          tx_group_dw;
  bit          tx_group_busy;
  longint      tx_stream_dw;
  longint      good_end_beat;
  longint      bad_end_beat;
  longint      touch_beat;
  int          touch_count;
  bit          touch_bad;

  // receive framing
  logic [31:0] pkt_dws[$];
  int          pkt_remaining;
  int          pkt_kind;
  bit          tlp_pending;
  bit          eds_seen;
  int          rx_group_dw;
  bit          rx_group_busy;

  // packet order at the EDS marks
  longint      rx_stream_pos;
  bit          last_was_dllp;
  longint      last_dllp_pos;
  longint      last_dllp_cycle;
  longint      stp_cycle;
  int          last_tlp_seq;
  bit          last_tlp_dup;
  int          mark_room;
  longint      mark_dllp_cycle;
  int          mark_seq;
  bit          mark_dup;
  bit          first_pending;
  int          first_room;
  longint      first_dllp_cycle;
  int          first_length;
  int          first_prev_seq;
  bit          first_prev_dup;

  // data link, transmit side
  int          dl_state;
  int          next_tx_seq;
  tlp_c        retry_q[$];
  tlp_c        replay_q[$];
  int          replay_timer;
  bit          replay_on_return;
  int          new_tlp_count;
  int          sweep_count;
  int          next_id;
  tlp_c        staged;
  bit          fc_seen [3];
  bit          fc2_seen;
  int          dut_hdr_limit [3];
  int          dut_data_limit [3];
  bit          dut_hdr_inf [3];
  bit          dut_data_inf [3];
  int          dut_hdr_used [3];
  int          dut_data_used [3];
  longint      link_sent_hdr [3];
  longint      link_sent_data [3];
  logic [31:0] dllp_q[$];
  int          init_timer;
  int          update_timer;
  bit          fc_dirty [3];
  int          dllp_count;
  int          acknak_newest;
  bit          acknak_queued;
  int          acknak_sent_seq;
  bit          acknak_sent;

  // data link, receive side
  int          next_rcv_seq;
  bit          nak_scheduled;
  int          last_nak_seq;
  int          ack_timer;
  int          unacked;
  bit          ack_due;
  longint      adv_hdr [3];
  longint      adv_data [3];
  longint      rcv_hdr [3];
  longint      rcv_data [3];
  int          dut_tlp_count;
  bit          dropped_ack_valid;
  bit          lost_since_good;
  bit          resume_check;
  bit          dut_init2_seen;
  bit          dut_active_seen;
  int          dropped_ack_seq;
  longint      sent_at [int];
  longint      sent_in_l0 [int];
  longint      l0_cycles;

  // flow-control initialization and credit releases of the design
  int          init_wait;
  bit          repeat_hold;
  int          init1_p_count;
  bit          fc1_queued;
  bit          fc2_queued;
  bit          init_due;
  bit          active_due;
  bit [2:0]    init2_types;
  int          init2_in_order;
  int          init1_last;
  bit          init_retrained;
  longint      active_cycles;
  int          fc_update_seen;
  longint      last_update [3];
  longint      release_seen_hdr [3];
  longint      release_seen_data [3];
  release_t    release_q[$];

  // event runs and resent TLPs
  tlp_c        sent_history[$];
  tlp_c        dup_q[$];
  int          nullified_copies;
  longint      event_beat;

  initial begin
    restart_seen     = 0;
    cut_seen         = 0;
    rx_skp_gap       = -3;
    skp_spacing_seen = 0;
    stream_skp_gap   = -1;
    tx_state         = T_OFF;
    next_id          = 1;
    eios_due         = 0;
    own_recovery     = 0;
    recovery_hold    = 0;
    resume_pending   = 0;
    sds_gap          = -1;
    event_beat       = -1;
    l0_cycles        = 0;
    fc_update_seen   = 2000;
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic string tag();
    return $sformatf("port %0d:", PORT);
  endfunction

  function automatic int lanes_low();
    int lowest;
    lowest = 1000;
    for (int l = 0; l < lane_width; l++)
      if (lane_tx_q[physical_lane(PORT, l)].size() < lowest)
        lowest = lane_tx_q[physical_lane(PORT, l)].size();
    return lowest;
  endfunction

  // true when sequence number a is at or before b
  function automatic bit seq_at_or_before(int a, int b);
    return ((b - a) & 12'hFFF) < 2048;
  endfunction

  function automatic void clear_marks();
    last_was_dllp = 0;
    last_tlp_seq  = -1;
    last_tlp_dup  = 0;
    mark_room     = -1;
    first_pending = 0;
  endfunction

  function automatic void mark_lossy();
    foreach (rx_expect_q[PORT][i])
      rx_expect_q[PORT][i].lossy = 1;
    foreach (tx_expect_q[PORT][i])
      tx_expect_q[PORT][i].lossy = 1;
  endfunction

  // ==========================================================================
  // Restart and link-down handling
  // ==========================================================================

  function automatic void reset_link_layer();
    dl_state          = 0;
    next_tx_seq       = 0;
    retry_q           = {};
    replay_q          = {};
    replay_timer      = 0;
    replay_on_return  = 0;
    dllp_q            = {};
    acknak_queued     = 0;
    acknak_newest     = 0;
    acknak_sent       = 0;
    acknak_sent_seq   = 0;
    fc2_seen          = 0;
    init_timer        = 0;
    update_timer      = 0;
    next_rcv_seq      = 0;
    nak_scheduled     = 0;
    last_nak_seq      = -1;
    ack_timer         = 0;
    unacked           = 0;
    ack_due           = 0;
    staged            = null;
    sent_history      = {};
    dup_q             = {};
    dropped_ack_valid = 0;
    dropped_ack_seq   = 0;
    lost_since_good   = 0;
    resume_check      = 0;
    dut_init2_seen    = 0;
    dut_active_seen   = 0;
    recovery_hold     = 0;
    resume_pending    = 0;
    init_wait         = 0;
    repeat_hold       = 0;
    init1_p_count     = 0;
    fc1_queued        = 0;
    fc2_queued        = 0;
    init_due          = 0;
    active_due        = 0;
    init2_types       = '0;
    init2_in_order    = 0;
    init1_last        = -1;
    init_retrained    = 0;
    active_cycles     = 0;
    sent_at.delete();
    sent_in_l0.delete();
    release_q = {};
    for (int t = 0; t < 3; t++) begin
      last_update[t]       = -1;
      release_seen_hdr[t]  = tl_rx_released_hdr[PORT][t];
      release_seen_data[t] = tl_rx_released_data[PORT][t];
      fc_seen[t]        = 0;
      dut_hdr_limit[t]  = 0;
      dut_data_limit[t] = 0;
      dut_hdr_inf[t]    = 0;
      dut_data_inf[t]   = 0;
      dut_hdr_used[t]   = 0;
      dut_data_used[t]  = 0;
      link_sent_hdr[t]  = 0;
      link_sent_data[t] = 0;
      tl_rx_link_taken_hdr[PORT][t]  = 0;
      tl_rx_link_taken_data[PORT][t] = 0;
      fc_dirty[t]       = 0;
      adv_hdr[t]        = cfg_adv_hdr[PORT][t];
      adv_data[t]       = cfg_adv_data[PORT][t];
      rcv_hdr[t]        = 0;
      rcv_data[t]       = 0;
    end
    mark_lossy();
    partner_link[PORT]++;
    partner_link_up[PORT]       = 0;
    partner_dl_active[PORT]     = 0;
    partner_design_active[PORT] = 0;
    tl_port_restart[PORT]++;
  endfunction

  function automatic void reset_rx_training();
    for (int l = 0; l < lane_width; l++)
      lane_sds_allowed[physical_lane(PORT, l)] = 0;
    if (tlp_pending || (pkt_remaining > 0 && pkt_kind == 1))
      lost_since_good = 1;
    stream_skp_gap = -1;
    rx_ts_count   = 0;
    rx_ts2_count  = 0;
    rx_ts2_seen   = 0;
    rx_stream     = 0;
    pkt_dws       = {};
    pkt_remaining = 0;
    pkt_kind      = 0;
    tlp_pending   = 0;
    eds_seen      = 0;
    clear_marks();
    train_rx_ts2   = 0;
    train_rx_eieos = 0;
    train_tx_ts2   = 0;
    train_open_due = 0;
    sds_gap        = -1;
    ts_run_best    = ts_run;
  endfunction

  function automatic void full_restart();
    restart_seen = partner_restart[PORT];
    rx_skp_gap   = -3;
    cut_seen     = partner_cut[PORT];
    for (int l = 0; l < lane_width; l++) begin
      lane_tx_q[physical_lane(PORT, l)]       = {};
      lane_rx_q[physical_lane(PORT, l)]       = {};
      lane_tx_started[physical_lane(PORT, l)] = 0;
      lane_tx_generation[physical_lane(PORT, l)]++;
      lane_rx_generation[physical_lane(PORT, l)]++;
    end
    tx_state          = (PORT < port_count) ? T_TS1 : T_OFF;
    train_last_set    = OS_EIEOS;
    train_ts2_last    = 0;
    blocks_since_skp  = 0;
    ts_since_eieos    = 0;
    eieos_due         = 1;
    ts2_sent_after_rx = 0;
    ts_sent_count     = 0;
    leave_request     = 0;
    eios_due          = 0;
    own_recovery      = 0;
    skp_rotation      = 0;
    first_link        = 1;
    cur_dws           = {};
    tx_group_dw       = 0;
    tx_group_busy     = 0;
    tx_stream_dw      = 0;
    good_end_beat     = -1;
    bad_end_beat      = -1;
    touch_beat        = -1;
    touch_count       = 0;
    touch_bad         = 0;
    rx_group_dw       = 0;
    rx_group_busy     = 0;
    new_tlp_count     = 0;
    sweep_count       = 0;
    dut_tlp_count     = 0;
    dllp_count        = 0;
    reset_rx_training();
    reset_link_layer();
  endfunction

  // The partner starts training again. One that began Recovery itself, or is
  // held, keeps its own progress.
  function automatic void leave_stream(string reason);
    if (!cfg_expect_retrain[PORT])
      fail($sformatf("%s design left the data stream (%s)", tag(), reason));
    else
      note($sformatf("%s design retrained (%s)", tag(), reason));
    partner_retrains[PORT]++;
    if (!dut_active_seen)
      init_retrained = 1;
    sent_in_l0.delete();
    reset_rx_training();

    if (tx_state == T_DATA) begin
      leave_request = 1;
    end else if (cfg_train_hold[PORT] == 0 && !own_recovery) begin
      tx_state  = T_TS1;
      eieos_due = 1;
    end
    if (cfg_train_hold[PORT] == 0 && !own_recovery) begin
      ts2_sent_after_rx = 0;
      ts_sent_count     = 0;
    end
    own_recovery = 0;
  endfunction

  // Recovery keeps the data link with its sequence numbers, retry buffer and
  // credits, as LinkUp stays set. In follow mode the partner holds its
  // packets until the design shows whether it kept its own data link.
  function automatic void enter_recovery(string reason);
    leave_stream(reason);
    cfg_drop_to_retrain[PORT] = 0;
    replay_on_return          = 1;
    if (dl_state != 3)
      return;
    resume_pending              = 1;
    partner_resume_expect[PORT] = next_rcv_seq;
    partner_resume_seq[PORT]    = -1;
    if (cfg_dl_follow[PORT]) begin
      recovery_hold        = 1;
      recovery_hold_cycles = 0;
    end
  endfunction

  // The tail of the old stream may be lost in Recovery, and with it a replay
  // that a Nak or the replay timer had started. The retry buffer is kept, so
  // the partner replays it from the oldest TLP when its next stream opens.
  function automatic void replay_after_recovery();
    if (!replay_on_return)
      return;
    replay_on_return = 0;
    if (retry_q.size() == 0)
      return;
    replay_q     = retry_q;
    replay_timer = 0;
    note($sformatf("%s partner replays seq %0d to %0d after Recovery", tag(), retry_q[0].seq,
                   retry_q[retry_q.size() - 1].seq));
  endfunction

  // A design that reset its data link through Recovery sends InitFC1, and a
  // partner in follow mode resets its own to match.
  function automatic void follow_design(bit init_fc);
    if (!recovery_hold)
      return;
    recovery_hold = 0;
    if (!init_fc)
      return;
    note($sformatf("%s design reset its data link in Recovery, partner follows", tag()));
    partner_dl_resets[PORT]++;
    first_link = 0;
    reset_link_layer();
  endfunction

  // The design's lanes stop when its LINK_ENABLE bit is cleared, possibly in
  // the middle of a block. The receivers then drop what they hold and wait
  // for an EIEOS, and the partner trains again with its data link down.
  function automatic void link_cut();
    cut_seen   = partner_cut[PORT];
    rx_skp_gap = -3;
    for (int l = 0; l < lane_width; l++) begin
      lane_rx_q[physical_lane(PORT, l)] = {};
      lane_rx_generation[physical_lane(PORT, l)]++;
    end
    first_link     = 0;
    own_recovery   = 0;
    train_last_set = OS_EIEOS;
    train_ts2_last = 0;
    reset_link_layer();
    leave_stream("link disabled");
    // Nothing of the next link is on the wire yet, so none of its InitFC2
    // can have been cut
    init_retrained = 0;
  endfunction

  // ==========================================================================
  // Transmit: ordered sets
  // ==========================================================================

  function automatic void push_all(block_t block);
    for (int l = 0; l < lane_width; l++) begin
      lane_tx_q[physical_lane(PORT, l)].push_back(block);
      lane_tx_started[physical_lane(PORT, l)] = 1;
    end
  endfunction

  function automatic block_t os_block(int os_type, int lane);
    block_t block;
    block.ordered = 1;
    block.symbols = 5'd16;
    block.data    = '0;
    case (os_type)
      OS_TS1, OS_TS2: begin
        block.data[7:0]   = (os_type == OS_TS1) ? 8'h1E : 8'h2D;
        block.data[15:8]  = 8'(PORT);
        block.data[23:16] = 8'(lane);
        block.data[31:24] = 8'h80;
        block.data[39:32] = 8'h1F;
        for (int k = 6; k < 16; k++)
          block.data[8*k +: 8] = (os_type == OS_TS1) ? 8'h4A : 8'h45;
      end
      OS_SDS: begin
        block.data[7:0] = 8'hE1;
        for (int k = 1; k < 16; k++)
          block.data[8*k +: 8] = 8'h55;
      end
      OS_EIEOS: begin
        for (int k = 4; k < 8; k++)
          block.data[8*k +: 8] = 8'hFF;
        for (int k = 12; k < 16; k++)
          block.data[8*k +: 8] = 8'hFF;
      end
      default: begin
        for (int k = 0; k < 16; k++)
          block.data[8*k +: 8] = 8'h66;
      end
    endcase
    return block;
  endfunction

  // SKP of 12, 16 or 20 symbols when the run asks for varied lengths
  function automatic block_t skp_block();
    block_t block;
    int     fill;
    fill = 12;
    if (skp_length_mode != 0) begin
      case (skp_rotation % 3)
        0: fill = 8;
        1: fill = 12;
        default: fill = 16;
      endcase
      skp_rotation++;
    end
    block.ordered = 1;
    block.symbols = 5'(fill + 4);
    block.data    = '0;
    for (int k = 0; k < fill; k++)
      block.data[8*k +: 8] = 8'hAA;
    block.data[8*fill +: 8] = 8'hE1;
    return block;
  endfunction

  // Lanes left out of cfg_ts_lanes carry EIEOS in place of each TS. With
  // cfg_pad_ts_every at N, the Nth TS after each EIEOS and every Nth one
  // after it carry PAD (F7h) link and lane numbers. With cfg_pad_after_run
  // at N, a TS carries PAD numbers once N in a row have carried good ones.
  //
  // ts_run counts the TS sent in a row with good numbers on every lane. A
  // TS that leaves out some lanes is taken as neither part of the run nor a
  // break of it, so the run never falls below what the design can count.
  function automatic void send_os(int os_type);
    bit     ts;
    bit     pad;
    bit     every_lane;
    block_t block;
    if (os_type == OS_SKP) begin
      push_all(skp_block());
      return;
    end
    ts  = (os_type == OS_TS1) || (os_type == OS_TS2);
    pad = ts && cfg_pad_ts_every[PORT] > 0 && (ts_since_eieos + 1) % cfg_pad_ts_every[PORT] == 0;
    pad |= ts && cfg_pad_after_run[PORT] > 0 && ts_run >= cfg_pad_after_run[PORT];
    every_lane = 1;
    for (int l = 0; l < lane_width; l++)
      every_lane &= cfg_ts_lanes[PORT][l];
    if (ts && every_lane) begin
      ts_run      = pad ? 0 : ts_run + 1;
      ts_run_best = (ts_run > ts_run_best) ? ts_run : ts_run_best;
    end
    for (int l = 0; l < lane_width; l++) begin
      if (ts && !cfg_ts_lanes[PORT][l]) begin
        block = os_block(OS_EIEOS, l);
      end else begin
        block = os_block(os_type, l);
        if (pad)
          block.data[23:8] = 16'hF7F7;
      end
      lane_tx_q[physical_lane(PORT, l)].push_back(block);
      lane_tx_started[physical_lane(PORT, l)] = 1;
    end
  endfunction

  // ==========================================================================
  // Transmit: packets
  // ==========================================================================

  // Lengths of 3 to 20 DW and then 68 DW, each repeated in a row. Every
  // port steps through the same list, so ports started together stay in step.
  localparam int SWEEP_STEPS = 19;

  function automatic tlp_c sweep_tlp();
    int step;
    int length;
    step   = (cfg_sweep_start + sweep_count / cfg_sweep_repeat) % SWEEP_STEPS;
    length = step < SWEEP_STEPS - 1 ? 3 + step : 68;
    sweep_count++;
    if (length == 3)
      return make_tlp(FC_NP, 0, 0, PORT, next_id);
    if (length == 68)
      return make_tlp(FC_P, 64, 1, PORT, next_id);
    return make_tlp(FC_P, length - 3, 0, PORT, next_id);
  endfunction

  function automatic tlp_c next_partner_tlp();
    tlp_c packet;
    int   pick;
    pick = $urandom_range(0, 99);
    case (cfg_partner_profile[PORT])
      2: packet = make_tlp(FC_P, 64, pick < 50, PORT, next_id);
      3: begin
        // short mostly, with a few small writes
        if (pick < 40)
          packet = make_tlp(FC_NP, 0, 0, PORT, next_id);
        else if (pick < 70)
          packet = make_tlp(FC_CPL, 0, 0, PORT, next_id);
        else
          packet = make_tlp(FC_P, $urandom_range(1, 6), 0, PORT, next_id);
      end
      4: packet = make_tlp(pick < 60 ? FC_NP : FC_CPL, 0, 0, PORT, next_id);
      5: packet = sweep_tlp();
      // writes of 20 and 68 DW
      6: packet = pick < 50 ? make_tlp(FC_P, 17, 0, PORT, next_id) : make_tlp(FC_P, 64, 1, PORT, next_id);
      7: packet = make_tlp(FC_NP, 0, 0, PORT, next_id);
      // short writes
      8: packet = make_tlp(FC_P, $urandom_range(1, 8), 0, PORT, next_id);
      // completions mostly
      9: begin
        if (pick < 80)
          packet = make_tlp(FC_CPL, $urandom_range(1, 16), 0, PORT, next_id);
        else if (pick < 90)
          packet = make_tlp(FC_P, $urandom_range(1, 8), 0, PORT, next_id);
        else
          packet = make_tlp(FC_NP, 0, 0, PORT, next_id);
      end
      default: begin
        // workload: mostly large writes
        if (pick < 70)
          packet = make_tlp(FC_P, 64, pick < 35, PORT, next_id);
        else if (pick < 80)
          packet = make_tlp(FC_P, $urandom_range(1, 63), 1, PORT, next_id);
        else if (pick < 90)
          packet = make_tlp(FC_CPL, $urandom_range(1, 64), 0, PORT, next_id);
        else
          packet = make_tlp(FC_NP, 0, pick < 95, PORT, next_id);
      end
    endcase
    if (cfg_digest_every[PORT] > 0 && next_id % cfg_digest_every[PORT] == 0)
      packet = make_digest_tlp(PORT, next_id);
    next_id++;
    return packet;
  endfunction

  function automatic bit dut_credit_fits(tlp_c packet);
    int t;
    t = packet.fc_type;
    if (!fc_seen[t])
      return 0;
    if (!dut_hdr_inf[t] && (((dut_hdr_limit[t] - (dut_hdr_used[t] + 1)) & 8'hFF) > 128))
      return 0;
    if (!dut_data_inf[t] &&
        (((dut_data_limit[t] - (dut_data_used[t] + packet.data_credits)) & 12'hFFF) > 2048))
      return 0;
    return 1;
  endfunction

  function automatic void load_tlp(tlp_c packet, int seq, bit corrupt, bit nullify);
    logic [31:0] crc;
    if (cfg_tlp_allowance[PORT] > 0)
      cfg_tlp_allowance[PORT]--;
    if (dl_state == 2)
      partner_fc2_tlps[PORT]++;
    crc = lcrc(seq, packet.dw);
    if (cfg_ack_bound[PORT] > 0 && !corrupt && !nullify)
      sent_at[seq] = now_cycle;
    if (!corrupt && !nullify)
      sent_in_l0[seq] = l0_cycles;
    if (corrupt)
      crc ^= 32'h0000_0100;
    if (nullify)
      crc = ~crc;
    cur_dws = {};
    cur_dws.push_back(stp_token(packet.dw.size() + 2, seq));
    foreach (packet.dw[i])
      cur_dws.push_back(packet.dw[i]);
    cur_dws.push_back(crc);
    if (nullify)
      cur_dws.push_back(TOKEN_EDB);
  endfunction

  function automatic void load_dllp(logic [31:0] body);
    logic [63:0] link;
    bit          checked;
    int          seq;
    if (body[7:0] == DLLP_ACK || body[7:0] == DLLP_NAK) begin
      seq = int'({body[19:16], body[31:24]});
      if (acknak_sent && !seq_at_or_before(acknak_sent_seq, seq))
        fail($sformatf("%s partner sends Ack/Nak %0d after %0d", tag(), seq, acknak_sent_seq));
      acknak_sent_seq = seq;
      acknak_sent     = 1;
    end
    link    = dllp_link(body);
    checked = (body[7:0] == DLLP_ACK) || (body[7:4] inside {4'h8, 4'h9, 4'hA});
    if (checked && cfg_dllp_error_every[PORT] > 0) begin
      dllp_count++;
      if (dllp_count % cfg_dllp_error_every[PORT] == 0) begin
        link[48] = ~link[48];
        partner_dllp_errors[PORT]++;
        note_event(2);
      end
    end
    cur_dws = {link[31:0], link[63:32]};
  endfunction

  // Ack and Nak go ahead of the flow-control DLLPs but behind every Ack and
  // Nak already waiting. The design acts on the last of a beat, so one queued
  // ahead of an older one would leave the newer sequence number unacknowledged.
  function automatic void queue_acknak(bit nak, int seq);
    int place;
    place = 0;
    while (place < dllp_q.size() && dllp_q[place][7:0] inside {DLLP_ACK, DLLP_NAK})
      place++;
    dllp_q.insert(place, acknak_body(nak, seq));
    acknak_newest = seq;
    acknak_queued = 1;
  endfunction

  // Next packet that fits in room DWs, or none
  function automatic void pick_packet(int room);
    tlp_c packet;
    bit   corrupt;

    if (recovery_hold)
      return;

    if (dllp_q.size() > 0) begin
      if (room >= 2)
        load_dllp(dllp_q.pop_front());
      return;
    end

    // With InitFC2 withheld the partner starts sending TLPs in FC_INIT2
    if (dl_state < 2 || (dl_state == 2 && !cfg_fc2_withhold[PORT]))
      return;
    if (cfg_tlp_allowance[PORT] == 0)
      return;

    if (replay_q.size() > 0) begin
      packet = replay_q[0];
      if (room >= packet.dw.size() + 2) begin
        void'(replay_q.pop_front());
        partner_replayed_tlps[PORT]++;
        if (dropped_ack_valid && seq_at_or_before(packet.seq, dropped_ack_seq))
          partner_known_dups[PORT]++;
        note_beats(packet.dw.size() + 2, 0);
        load_tlp(packet, packet.seq, 0, 0);
      end
      return;
    end

    // TLPs already sent go again with their own sequence numbers
    if (dup_q.size() > 0) begin
      packet = dup_q[0];
      if (room >= packet.dw.size() + 2) begin
        void'(dup_q.pop_front());
        partner_dups_sent[PORT]++;
        note_event(packet.dw.size() + 2);
        load_tlp(packet, packet.seq, 0, 0);
      end
      return;
    end

    // a burst of 3-DW reads, the first one with a bad LCRC if asked
    if (cfg_burst[PORT] > 0) begin
      packet = make_tlp(FC_NP, 0, 0, PORT, next_id);
      if (room < packet.dw.size() + 2 || !dut_credit_fits(packet))
        return;
      next_id++;
      cfg_burst[PORT]--;
      corrupt                = cfg_corrupt_next[PORT];
      cfg_corrupt_next[PORT] = 0;
      send_new_tlp(packet, corrupt);
      return;
    end

    if (cfg_partner_profile[PORT] == 0)
      return;

    // A TLP numbered one before NEXT_RCV_SEQ is a duplicate to the design,
    // which drops it. It is neither kept for replay nor expected on tl_rx.
    if (cfg_fc2_duplicate[PORT]) begin
      packet = make_tlp(FC_NP, 0, 0, PORT, next_id);
      if (room < packet.dw.size() + 2)
        return;
      next_id++;
      cfg_fc2_duplicate[PORT] = 0;
      note_beats(packet.dw.size() + 2, 0);
      load_tlp(packet, (next_tx_seq - 1) & 12'hFFF, 0, 0);
      return;
    end

    if (staged == null) begin
      staged           = next_partner_tlp();
      nullified_copies = 0;
    end
    if (!dut_credit_fits(staged))
      return;

    // A smaller write fills the room left before an ordered set, so that the
    // partner keeps the receive direction saturated.
    if (room < staged.dw.size() + 2 && room >= 6 && cfg_nullify_every[PORT] == 0
        && cfg_lcrc_error_every[PORT] == 0) begin
      packet = make_tlp(FC_P, room - 5 > 64 ? 64 : room - 5, 0, PORT, next_id);
      next_id++;
      if (dut_credit_fits(packet)) begin
        send_new_tlp(packet, 0);
        return;
      end
    end

    // nullified copies ahead of every Nth new TLP, one unless a run is set
    if (cfg_nullify_every[PORT] > 0 && (new_tlp_count + 1) % cfg_nullify_every[PORT] == 0
        && nullified_copies < (cfg_nullify_run[PORT] > 1 ? cfg_nullify_run[PORT] : 1)) begin
      if (room < staged.dw.size() + 3)
        return;
      staged.nullify = 1;
      nullified_copies++;
      note_event(staged.dw.size() + 3);
      note_beats(staged.dw.size() + 3, 1);
      load_tlp(staged, next_tx_seq, 0, 1);
      partner_nullified[PORT]++;
      return;
    end

    if (room < staged.dw.size() + 2)
      return;
    packet = staged;
    staged = null;
    new_tlp_count++;
    corrupt = cfg_lcrc_error_every[PORT] > 0 && new_tlp_count % cfg_lcrc_error_every[PORT] == 0;
    if (cfg_lcrc_error_run[PORT] > 1 && cfg_lcrc_error_every[PORT] > 0
        && new_tlp_count % cfg_lcrc_error_every[PORT] < cfg_lcrc_error_run[PORT])
      corrupt = 1;
    if (corrupt)
      note_event(packet.dw.size() + 2);
    send_new_tlp(packet, corrupt);
    queue_duplicates();
  endfunction

  // Beats that carry two or more counted events (bad LCRC, nullified,
  // duplicate, bad DLLP), from the start of each event in the stream
  function automatic void note_event(int length);
    longint first_beat;
    first_beat = tx_stream_dw / 8;
    if (first_beat == event_beat)
      partner_event_beats[PORT]++;
    event_beat = (tx_stream_dw + length - 1) / 8;
  endfunction

  // Every Nth new TLP is followed by the last cfg_dup_run TLPs sent
  function automatic void queue_duplicates();
    int first;
    if (cfg_dup_every[PORT] == 0 || new_tlp_count % cfg_dup_every[PORT] != 0)
      return;
    first = sent_history.size() - cfg_dup_run[PORT];
    if (first < 0)
      first = 0;
    for (int i = first; i < sent_history.size(); i++)
      dup_q.push_back(sent_history[i]);
  endfunction

  // Beat sharing of new TLPs: a good and a bad TLP in one beat, either way
  // round, and three TLPs touching one beat
  function automatic void note_beats(int length, bit bad);
    longint first_beat;
    longint last_beat;
    first_beat = tx_stream_dw / 8;
    last_beat  = (tx_stream_dw + length - 1) / 8;
    if (bad && good_end_beat == first_beat)
      partner_bad_after_good[PORT]++;
    if (!bad && bad_end_beat == first_beat)
      partner_good_after_bad[PORT]++;
    if (bad)
      bad_end_beat = last_beat;
    else
      good_end_beat = last_beat;

    if (touch_beat == first_beat) begin
      touch_count++;
      touch_bad |= bad;
    end else begin
      touch_beat  = first_beat;
      touch_count = 1;
      touch_bad   = bad;
    end
    if (touch_count == 3) begin
      partner_three_tlp_beats[PORT]++;
      if (touch_bad)
        partner_three_tlp_bad_beats[PORT]++;
    end
    if (last_beat != first_beat) begin
      touch_beat  = last_beat;
      touch_count = 1;
      touch_bad   = bad;
    end
  endfunction

  function automatic void send_new_tlp(tlp_c packet, bit corrupt);
    packet.nullify = 0;
    packet.seq     = next_tx_seq;
    next_tx_seq    = (next_tx_seq + 1) & 12'hFFF;
    if (corrupt)
      partner_lcrc_errors[PORT]++;
    if (packet.dw[0][23])
      partner_digests_sent[PORT]++;
    if (cfg_dup_every[PORT] > 0 && !corrupt) begin
      sent_history.push_back(packet);
      if (sent_history.size() > 8)
        void'(sent_history.pop_front());
    end
    dut_hdr_used[packet.fc_type]  = (dut_hdr_used[packet.fc_type] + 1) & 8'hFF;
    dut_data_used[packet.fc_type] = (dut_data_used[packet.fc_type] + packet.data_credits) & 12'hFFF;
    link_sent_hdr[packet.fc_type]  += 1;
    link_sent_data[packet.fc_type] += packet.data_credits;
    packet.link = partner_link[PORT];
    retry_q.push_back(packet);
    rx_expect_q[PORT].push_back(packet);
    partner_tlps_sent[PORT]++;
    note_beats(packet.dw.size() + 2, corrupt);
    load_tlp(packet, packet.seq, corrupt, 0);

    // a bad FCRC makes this STP a framing error, and the design retrains
    if (cfg_bad_stp[PORT]) begin
      cfg_bad_stp[PORT] = 0;
      cur_dws[0][20]    = ~cur_dws[0][20];
      partner_bad_stps[PORT]++;
    end
  endfunction

  function automatic void count_tx_dw(bit busy);
    tx_stream_dw++;
    tx_group_busy |= busy;
    tx_group_dw++;
    if (tx_group_dw == 8) begin
      if (measure_on && tx_group_busy)
        rx_link_beats[PORT]++;
      tx_group_dw   = 0;
      tx_group_busy = 0;
    end
  endfunction

  // A packet may start only if it ends before the EDS of the next ordered set
  function automatic void send_data_block(bit next_is_os, int blocks_after);
    logic [31:0] dws [32];
    int          total;
    int          index;
    block_t      block;
    bit          busy;
    total = 4 * lane_width;
    for (int i = 0; i < total; i++) begin
      busy = 0;
      if (next_is_os && i == total - 1) begin
        dws[i] = TOKEN_EDS;
      end else begin
        if (cur_dws.size() == 0)
          pick_packet(total - 1 - i + (next_is_os ? 0 : blocks_after * total));
        if (cur_dws.size() > 0) begin
          dws[i] = cur_dws.pop_front();
          busy   = 1;
        end else begin
          dws[i] = TOKEN_IDL;
        end
      end
      count_tx_dw(busy);
    end

    // stripe: lane l carries port bytes l, l+W, l+2W, ...
    for (int l = 0; l < lane_width; l++) begin
      block.ordered = 0;
      block.symbols = 5'd16;
      block.data    = '0;
      for (int j = 0; j < 16; j++) begin
        index = j * lane_width + l;
        block.data[8*j +: 8] = dws[index / 4][8 * (index % 4) +: 8];
      end
      lane_tx_q[physical_lane(PORT, l)].push_back(block);
    end
  endfunction

  // ==========================================================================
  // Transmit: block schedule
  // ==========================================================================

  function automatic void produce_block();
    bit skp_now;
    bit next_is_os;
    bit closing;
    skp_now = blocks_since_skp >= partner_skp_interval;

    if (skp_now) begin
      send_os(OS_SKP);
      blocks_since_skp = 0;
      return;
    end
    blocks_since_skp++;

    // held in TS1, or in TS2 without SDS; a data stream is left first
    if (cfg_train_hold[PORT] == 1 && tx_state == T_TS2)
      tx_state = T_TS1;
    if (cfg_train_hold[PORT] != 0 && tx_state == T_DATA)
      leave_request = 1;

    // Recovery started by the partner
    if (cfg_recovery_request[PORT] > 0 && tx_state == T_DATA && !leave_request) begin
      cfg_recovery_request[PORT]--;
      leave_request     = 1;
      own_recovery      = 1;
      ts_sent_count     = 0;
      ts2_sent_after_rx = 0;
      // TS counts of the last training must not carry the partner on to
      // TS2 before the design has answered with TS1 of its own
      rx_ts_count       = 0;
      rx_ts2_count      = 0;
      rx_ts2_seen       = 0;
      note($sformatf("%s partner leaves its data stream", tag()));
    end

    case (tx_state)
      T_TS1, T_TS2: begin
        if (eios_due) begin
          send_os(OS_EIOS);
          eios_due = 0;
        end else if (eieos_due) begin
          send_os(OS_EIEOS);
          eieos_due      = 0;
          ts_since_eieos = 0;
        end else begin
          send_os(tx_state == T_TS1 ? OS_TS1 : OS_TS2);
          ts_sent_count++;
          if (tx_state == T_TS2)
            train_tx_ts2++;
          if (tx_state == T_TS2 && rx_ts2_seen)
            ts2_sent_after_rx++;
          ts_since_eieos++;
          if (ts_since_eieos == 32 && !cfg_eieos_off[PORT])
            eieos_due = 1;
          if (tx_state == T_TS1 && cfg_eieos_every[PORT] > 0 && ts_since_eieos >= cfg_eieos_every[PORT])
            eieos_due = 1;
        end
      end
      T_SDS: begin
        send_os(OS_SDS);
        tx_state    = T_DATA;
        tx_group_dw = 0;
        replay_after_recovery();
      end
      T_DATA: begin
        // a packet in progress ends before the EDS that closes the stream
        closing    = leave_request && cur_dws.size() < 4 * lane_width;
        next_is_os = closing || (blocks_since_skp >= partner_skp_interval);
        send_data_block(next_is_os, leave_request ? 0 : partner_skp_interval - blocks_since_skp);
        if (closing) begin
          leave_request = 0;
          tx_state      = T_TS1;
          eieos_due     = 1;
          eios_due      = cfg_exit_eios[PORT];
        end
      end
      default: ;
    endcase
  endfunction

  // ==========================================================================
  // Receive: ordered sets and training
  // ==========================================================================

  function automatic int os_type_of(block_t block);
    case (block.data[7:0])
      8'hAA:   return OS_SKP;
      8'h1E:   return OS_TS1;
      8'h2D:   return OS_TS2;
      8'hE1:   return OS_SDS;
      8'h00:   return OS_EIEOS;
      8'h66:   return OS_EIOS;
      default: return OS_BAD;
    endcase
  endfunction

  function automatic bit ts_good(block_t block, int lane);
    logic [7:0] fill;
    fill = (block.data[7:0] == 8'h1E) ? 8'h4A : 8'h45;
    if (block.data[15:8] != 8'(PORT) || block.data[23:16] != 8'(lane))
      return 0;
    if (block.data[31:24] != 8'h80 || block.data[39:32] != 8'h1F || block.data[47:40] != 8'h00)
      return 0;
    for (int k = 6; k < 16; k++)
      if (block.data[8*k +: 8] != fill)
        return 0;
    return 1;
  endfunction

  function automatic void finish_stream_at_os(int os_type);
    if (pkt_remaining > 0) begin
      fail($sformatf("%s packet interrupted by an ordered set (type %0d)", tag(), os_type));
      if (pkt_kind == 1)
        lost_since_good = 1;
    end
    if (tlp_pending)
      finish_tlp(0);
    if (!eds_seen && !(os_type != OS_SKP && cfg_expect_retrain[PORT]))
      fail($sformatf("%s ordered set (type %0d) without EDS before it", tag(), os_type));
    pkt_remaining = 0;
    pkt_dws       = {};
    eds_seen      = 0;
  endfunction

  function automatic void receive_os(block_t blocks [8]);
    int  os_type;
    bit  all_good;
    os_type  = os_type_of(blocks[0]);
    all_good = 1;
    for (int l = 1; l < lane_width; l++)
      if (os_type_of(blocks[l]) != os_type)
        fail($sformatf("%s lanes disagree on the ordered set (%0d, %0d)", tag(), os_type,
                       os_type_of(blocks[l])));

    if (rx_stream) begin
      finish_stream_at_os(os_type);
      if (os_type != OS_SKP) begin
        rx_stream      = 0;
        train_open_due = 1;
        enter_recovery($sformatf("ordered set type %0d", os_type));
      end
    end else if (tx_state == T_DATA && !leave_request && (os_type == OS_TS1 || os_type == OS_EIOS)) begin
      enter_recovery($sformatf("ordered set type %0d before the design's SDS", os_type));
    end

    case (os_type)
      OS_SKP: begin
        for (int l = 0; l < lane_width; l++)
          if (blocks[l].data[103:96] != 8'hE1 || blocks[l].data[127:104] != 24'd0)
            fail($sformatf("%s malformed SKP", tag()));
      end
      OS_TS1, OS_TS2: begin
        for (int l = 0; l < lane_width; l++)
          all_good &= ts_good(blocks[l], l);
        if (!all_good)
          fail($sformatf("%s TS%0d with wrong link, lane or fields", tag(), os_type - 1));
        rx_ts_count = all_good ? rx_ts_count + 1 : 0;
        // a training that follows a data stream opens with an EIEOS
        if (cfg_train_check[PORT] && train_open_due)
          fail($sformatf("%s TS%0d opened a training after the data stream, with no EIEOS first", tag(), os_type - 1));
        train_open_due = 0;
        // a return to TS1 opens with an EIEOS, unless one was the last set
        if (cfg_train_check[PORT] && all_good && os_type == OS_TS1 && train_last_set != OS_EIEOS &&
            train_last_set != OS_TS1)
          fail($sformatf("%s TS1 followed the design's %s with no EIEOS between", tag(),
                         train_last_set == OS_TS2 ? "TS2" : "SDS"));
        if (all_good && os_type == OS_TS1 && train_ts2_last)
          partner_ts1_returns[PORT]++;
        if (all_good) begin
          train_last_set = os_type;
          train_ts2_last = os_type == OS_TS2;
        end
        // the design needs eight of our TS sets before its first TS2
        if (os_type == OS_TS2 && all_good && !rx_ts2_seen && ts_sent_count < 8)
          fail($sformatf("%s TS2 from the design after only %0d TS sets of this training", tag(),
                         ts_sent_count));
        if (all_good)
          train_rx_eieos = 0;
        // the first TS2 needs eight TS in a row with good numbers, EIEOS not counted
        if (cfg_eieos_every[PORT] > 0 && os_type == OS_TS2 && all_good && !rx_ts2_seen && ts_run_best < 8)
          fail($sformatf("%s TS2 from the design, but at most %0d TS in a row with its numbers were sent",
                         tag(), ts_run_best));
        if (os_type == OS_TS2 && all_good) begin
          train_rx_ts2++;
          rx_ts2_count++;
          rx_ts2_seen = 1;
          for (int l = 0; l < lane_width; l++)
            lane_sds_allowed[physical_lane(PORT, l)] = 1;
        end else begin
          rx_ts2_count = 0;
        end
      end
      OS_EIEOS: begin
        for (int l = 0; l < lane_width; l++)
          if (blocks[l].data[127:0] != {32'hFFFF_FFFF, 32'd0, 32'hFFFF_FFFF, 32'd0})
            fail($sformatf("%s malformed EIEOS", tag()));
        if (cfg_train_check[PORT] && train_rx_eieos)
          fail($sformatf("%s two EIEOS from the design without a TS between", tag()));
        train_rx_eieos = 1;
        train_open_due = 0;
        train_last_set = OS_EIEOS;
      end
      OS_SDS: begin
        // sixteen TS2 sent by the design and eight received from the partner
        if (cfg_train_check[PORT] && (train_rx_ts2 < 16 || train_tx_ts2 < 8))
          fail($sformatf("%s SDS from the design after %0d of its TS2 and %0d from the partner in this training",
                         tag(), train_rx_ts2, train_tx_ts2));
        partner_sds_seen[PORT]++;
        resume_check   = 1;
        train_last_set = OS_SDS;
        train_ts2_last = 0;
        sds_gap        = 0;
        rx_stream      = 1;
        pkt_dws        = {};
        pkt_remaining  = 0;
        tlp_pending    = 0;
        eds_seen       = 0;
        rx_group_dw    = 0;
        rx_group_busy  = 0;
        clear_marks();
      end
      OS_EIOS: ;
      default: fail($sformatf("%s unknown ordered set %h", tag(), blocks[0].data[7:0]));
    endcase

    // training steps
    if (tx_state == T_TS1 && rx_ts_count >= 8 + cfg_ts2_delay[PORT] && cfg_train_hold[PORT] != 1) begin
      tx_state          = T_TS2;
      ts2_sent_after_rx = 0;
    end
    if (tx_state == T_TS2 && rx_ts2_count >= 8 && ts2_sent_after_rx >= 16 && cfg_train_hold[PORT] != 2)
      tx_state = T_SDS;
  endfunction

  // ==========================================================================
  // Receive: data stream
  // ==========================================================================

  function automatic void count_rx_dw(bit busy);
    rx_group_busy |= busy;
    rx_group_dw++;
    if (rx_group_dw == 8) begin
      if (measure_on && rx_group_busy)
        tx_link_beats[PORT]++;
      rx_group_dw   = 0;
      rx_group_busy = 0;
    end
  endfunction

  function automatic void check_tx_tlp(logic [31:0] body[$], bit nullified);
    tlp_c expected;
    int   id;
    id = tag_id(body[1]);
    while (tx_expect_q[PORT].size() > 0 && tx_expect_q[PORT][0].id != id && tx_expect_q[PORT][0].lossy)
      void'(tx_expect_q[PORT].pop_front());
    if (tx_expect_q[PORT].size() == 0) begin
      fail($sformatf("%s TLP id %0d arrived but was not sent or already arrived", tag(), id));
      return;
    end
    expected = tx_expect_q[PORT][0];
    if (expected.id != id) begin
      fail($sformatf("%s TLP id %0d arrived, id %0d expected next", tag(), id, expected.id));
      return;
    end
    if (nullified) begin
      if (!expected.nullify)
        fail($sformatf("%s TLP id %0d nullified but sent whole", tag(), id));
      else if (body[0] != expected.dw[0])
        fail($sformatf("%s nullified TLP id %0d header differs", tag(), id));
      void'(tx_expect_q[PORT].pop_front());
      return;
    end
    if (expected.nullify) begin
      fail($sformatf("%s TLP id %0d arrived whole after a gap", tag(), id));
      void'(tx_expect_q[PORT].pop_front());
      return;
    end
    if (body.size() != expected.dw.size()) begin
      fail($sformatf("%s TLP id %0d has %0d DW, %0d sent", tag(), id, body.size(), expected.dw.size()));
    end else begin
      foreach (body[i])
        if (body[i] !== expected.dw[i]) begin
          fail($sformatf("%s TLP id %0d DW %0d is %h, %h sent", tag(), id, i, body[i], expected.dw[i]));
          break;
        end
    end
    void'(tx_expect_q[PORT].pop_front());
    tl_tx_delivered[PORT][expected.fc_type]++;
    if (body[0][23])
      partner_digests_received[PORT]++;
  endfunction

  // Where a damaged TLP departs from what the transaction layer sent. A zero
  // DW there is IDL from a lane buffer that ran dry.
  function automatic string difference(logic [31:0] body[$]);
    int id;
    id = tag_id(body[1]);
    foreach (tx_expect_q[PORT][k]) begin
      if (tx_expect_q[PORT][k].id != id)
        continue;
      foreach (body[i])
        if (i < tx_expect_q[PORT][k].dw.size() && body[i] !== tx_expect_q[PORT][k].dw[i])
          return $sformatf(" (id %0d DW %0d is %h, %h sent%s)", id, i, body[i], tx_expect_q[PORT][k].dw[i],
                           body[i] == 0 ? ", IDL inside the TLP" : "");
      return $sformatf(" (id %0d content intact)", id);
    end
    return " (id not found)";
  endfunction

  function automatic void consume_credits(logic [31:0] dw0);
    int t;
    int data;
    t    = fc_class(dw0);
    data = (data_dws(dw0) + 3) / 4;
    rcv_hdr[t]  += 1;
    rcv_data[t] += data;
    if (cfg_adv_hdr[PORT][t] != 0 && rcv_hdr[t] > adv_hdr[t])
      fail($sformatf("%s design exceeded the partner's header credits (type %0d)", tag(), t));
    if (cfg_adv_data[PORT][t] != 0 && rcv_data[t] > adv_data[t])
      fail($sformatf("%s design exceeded the partner's data credits (type %0d)", tag(), t));
    // an infinite field stays at zero in every UpdateFC
    if (cfg_adv_update[PORT][t]) begin
      if (cfg_adv_hdr[PORT][t] != 0)
        adv_hdr[t] += 1;
      if (cfg_adv_data[PORT][t] != 0)
        adv_data[t] += data;
      fc_dirty[t] = 1;
    end
  endfunction

  // DLLPs followed by IDL up to the EDS took a slot in which the next TLP of
  // the same stream would have fitted before the EDS, so that TLP had to go
  // first. The room is counted from the first of these DLLPs, because an
  // early Ack may fill the slots behind a due DLLP. Only the successor of the
  // last TLP before the mark is judged. A new one must have been taken from
  // tl_tx early enough to wait in the framer when the first DLLP left, and a
  // replayed one follows a TLP of the same replay. A new TLP needs one DW
  // more than its length, because the framer keeps room for the EDB that
  // ends it if it is nullified later.
  function automatic void check_first_after_mark(int seq, logic [31:0] dw1);
    bit     dup;
    bit     waiting;
    string  kind;
    longint taken;
    dup   = seq_at_or_before(seq, (next_rcv_seq - 1) & 12'hFFF);
    kind  = dup ? "replayed" : "new";
    taken = -1;
    foreach (tx_expect_q[PORT][i])
      if (tx_expect_q[PORT][i].id == tag_id(dw1)) begin
        taken = tx_expect_q[PORT][i].taken_at;
        break;
      end
    if (!dup && taken >= 0 && stp_cycle - taken < partner_tlp_wait_least)
      partner_tlp_wait_least = int'(stp_cycle - taken);
    waiting = dup || (taken >= 0 && taken + TAKE_TO_LINK_CYCLES <= first_dllp_cycle);
    if (first_pending && cfg_take_check[PORT] && dup == first_prev_dup
        && seq == ((first_prev_seq + 1) & 12'hFFF) && waiting) begin
      partner_marks_judged[PORT]++;
      if (dup)
        partner_replays_judged[PORT]++;
      if (first_length + (dup ? 0 : 1) <= first_room)
        fail($sformatf("%s %s TLP seq %0d (%0d DW) went after the ordered set, with %0d DW of DLLPs and IDL before the EDS",
                       tag(), kind, seq, first_length, first_room));
    end
    first_pending = 0;
    last_tlp_seq  = seq;
    last_tlp_dup  = dup;
  endfunction

  function automatic void finish_tlp(bit nullified);
    logic [31:0] body[$];
    logic [31:0] crc;
    int          length;
    int          seq;
    void'(stp_decode(pkt_dws[0], length, seq));
    body = pkt_dws[1:pkt_dws.size() - 2];
    crc  = lcrc(seq, body);
    tlp_pending = 0;

    if (body.size() < 3 || tlp_dws(body[0]) != body.size()) begin
      fail($sformatf("%s TLP seq %0d length %0d disagrees with its header", tag(), seq, body.size()));
      return;
    end

    if (nullified || pkt_dws[pkt_dws.size() - 1] != crc) begin
      first_pending = 0;
      last_tlp_seq  = -1;
    end

    if (nullified) begin
      if (pkt_dws[pkt_dws.size() - 1] != ~crc)
        fail($sformatf("%s nullified TLP seq %0d without an inverted LCRC", tag(), seq));
      if (seq != next_rcv_seq && !nak_scheduled)
        fail($sformatf("%s nullified TLP carries seq %0d, %0d expected", tag(), seq, next_rcv_seq));
      partner_nullified_received[PORT]++;
      check_tx_tlp(body, 1);
      return;
    end

    // A retrain may cut the TLP on the wire short, which the Nak covers if
    // the link stays up.
    if (pkt_dws[pkt_dws.size() - 1] != crc) begin
      if (!cfg_expect_retrain[PORT])
        fail($sformatf("%s TLP seq %0d with a bad LCRC from the design%s", tag(), seq, difference(body)));
      else
        note($sformatf("%s TLP seq %0d cut short by a retrain", tag(), seq));
      lost_since_good = 1;
      if (!nak_scheduled) begin
        nak_scheduled = 1;
        queue_acknak(1, (next_rcv_seq - 1) & 12'hFFF);
      end
      return;
    end

    follow_design(0);
    design_active(1);
    if (dl_state == 2)
      try_dl_active();

    check_first_after_mark(seq, body[1]);
    check_resume(seq);

    if (cfg_drop_all[PORT] || cfg_drop_to_retrain[PORT]) begin
      lost_since_good = 1;
      return;
    end

    if (resume_pending) begin
      resume_pending           = 0;
      partner_resume_seq[PORT] = seq;
    end

    if (seq == next_rcv_seq) begin
      dut_tlp_count++;
      if (cfg_nak_every[PORT] > 0 && dut_tlp_count % cfg_nak_every[PORT] == 0 && seq != last_nak_seq
          && !nak_scheduled) begin
        nak_scheduled   = 1;
        last_nak_seq    = seq;
        lost_since_good = 1;
        queue_acknak(1, (next_rcv_seq - 1) & 12'hFFF);
        partner_naks_sent[PORT]++;
        return;
      end
      nak_scheduled   = 0;
      lost_since_good = 0;
      next_rcv_seq    = (next_rcv_seq + 1) & 12'hFFF;
      unacked++;
      consume_credits(body[0]);
      check_tx_tlp(body, 0);
    end else if (seq_at_or_before(seq, (next_rcv_seq - 1) & 12'hFFF)) begin
      partner_dups_received[PORT]++;
      ack_due = 1;
    end else begin
      // A gap is expected only behind a TLP that the partner itself cut,
      // corrupted, dropped or refused since its last in-order TLP. This one
      // is dropped too, so the gaps behind it count once.
      if (!lost_since_good) begin
        partner_seq_ahead[PORT]++;
        fail($sformatf("%s TLP seq %0d is ahead of NEXT_RCV_SEQ %0d with none lost since the last in-order TLP",
                       tag(), seq, next_rcv_seq));
      end
      lost_since_good = 1;
      if (!nak_scheduled) begin
        nak_scheduled = 1;
        queue_acknak(1, (next_rcv_seq - 1) & 12'hFFF);
        partner_naks_sent[PORT]++;
      end
    end
  endfunction

  // Back in L0, a port with unacknowledged TLPs replays them from the oldest
  // before any new TLP, so its first good TLP of the new stream is never
  // ahead of NEXT_RCV_SEQ. A duplicate is allowed.
  function automatic void check_resume(int seq);
    if (!resume_check)
      return;
    resume_check = 0;
    partner_resumes_checked[PORT]++;
    if (seq_at_or_before(seq, next_rcv_seq))
      return;
    partner_resume_ahead[PORT]++;
    fail($sformatf("%s first TLP after the return to L0 carries seq %0d, ahead of NEXT_RCV_SEQ %0d", tag(), seq,
                   next_rcv_seq));
  endfunction

  // The partner's own FC_INIT2 ends only once its InitFC2 set is queued
  function automatic void try_dl_active();
    if (fc2_queued || cfg_fc2_withhold[PORT])
      enter_dl_active();
    else
      active_due = 1;
  endfunction

  // An UpdateFC for every type goes out at once, so that a design still in
  // FC_INIT2 can leave it without waiting for a TLP.
  function automatic void enter_dl_active();
    dl_state                = 3;
    partner_dl_active[PORT] = 1;
    for (int t = 0; t < 3; t++)
      fc_dirty[t] = 1;
  endfunction

  // Releases of the transaction layer wait here, oldest first, until an
  // InitFC or UpdateFC of the first link carries them. Infinite fields are
  // left out.
  function automatic void note_releases();
    bit       grew;
    longint   hdr;
    longint   data;
    release_t entry;
    for (int t = 0; t < 3; t++) begin
      hdr  = tl_rx_released_hdr[PORT][t];
      data = tl_rx_released_data[PORT][t];
      if (hdr < release_seen_hdr[t] || data < release_seen_data[t])
        release_q = {};
      grew = (hdr > release_seen_hdr[t] && !rx_hdr_infinite[PORT][t])
             || (data > release_seen_data[t] && !rx_data_infinite[PORT][t]);
      release_seen_hdr[t]  = hdr;
      release_seen_data[t] = data;
      if (grew && first_link && rx_fc_fixed[PORT]) begin
        entry.fc_type = t;
        entry.hdr     = hdr;
        entry.data    = data;
        entry.at      = active_cycles;
        release_q.push_back(entry);
      end
    end
  endfunction

  // Cumulative values, so the releases of a type are covered in order
  function automatic void cover_releases(int t, int hdr, int data);
    int index;
    index = 0;
    while (index < release_q.size()) begin
      if (release_q[index].fc_type != t) begin
        index++;
        continue;
      end
      if (!rx_hdr_infinite[PORT][t] && ((hdr - int'(release_q[index].hdr)) & 8'hFF) >= 128)
        break;
      if (!rx_data_infinite[PORT][t] && ((data - int'(release_q[index].data)) & 12'hFFF) >= 2048)
        break;
      if (active_cycles - release_q[index].at > partner_release_wait_most[PORT])
        partner_release_wait_most[PORT] = int'(active_cycles - release_q[index].at);
      release_q.delete(index);
    end
  endfunction

  // A release is advertised by the next UpdateFC of its type that is formed
  // after it, so within FC_UPDATE + 300 cycles. With FC_UPDATE at 0 the
  // release raises that UpdateFC itself and is given the same 300 cycles.
  function automatic void check_updates();
    longint limit;
    limit = cfg_fc_update + 300;
    while (release_q.size() > 0 && active_cycles - release_q[0].at > limit) begin
      fail($sformatf("%s release of type %0d up to %0d/%0d not advertised %0d cycles later", tag(),
                     release_q[0].fc_type, release_q[0].hdr, release_q[0].data, limit));
      void'(release_q.pop_front());
    end
    for (int t = 0; t < 3; t++) begin
      if (cfg_fc_update > 0 && last_update[t] >= 0 && active_cycles - last_update[t] == limit + 1)
        fail($sformatf("%s no UpdateFC of type %0d for %0d cycles, FC_UPDATE is %0d", tag(), t, limit,
                       cfg_fc_update));
    end
  endfunction

  function automatic string field_kind(bit infinite);
    string kind;
    kind = infinite ? "infinite" : "finite";
    return kind;
  endfunction

  function automatic void record_fc(int t, logic [31:0] body, bit initial_value);
    int hdr;
    int data;
    hdr  = int'({body[13:8], body[23:22]});
    data = int'({body[19:16], body[31:24]});
    if (initial_value) begin
      if (hdr > 127 || data > 2047)
        fail($sformatf("%s InitFC type %0d advertises %0d/%0d, beyond 127 headers and 2047 data credits", tag(),
                       t, hdr, data));
      // 0 is infinite, for a field with nothing released before the link
      // first came up, and for no other
      if ((hdr == 0) != rx_hdr_infinite[PORT][t] || (data == 0) != rx_data_infinite[PORT][t])
        fail($sformatf("%s InitFC type %0d advertises %0d/%0d, header field %0s, data field %0s", tag(), t, hdr,
                       data, field_kind(rx_hdr_infinite[PORT][t]), field_kind(rx_data_infinite[PORT][t])));
      dut_hdr_limit[t]  = hdr;
      dut_data_limit[t] = data;
      dut_hdr_inf[t]    = hdr == 0;
      dut_data_inf[t]   = data == 0;
      fc_seen[t]        = 1;
      if (first_link) begin
        cover_releases(t, hdr, data);
        if ((!rx_hdr_infinite[PORT][t] && hdr != (tl_rx_released_hdr[PORT][t] & 8'hFF))
            || (!rx_data_infinite[PORT][t] && data != (tl_rx_released_data[PORT][t] & 12'hFFF)))
          fail($sformatf("%s InitFC type %0d advertises %0d/%0d, %0d/%0d released", tag(), t, hdr, data,
                         tl_rx_released_hdr[PORT][t], tl_rx_released_data[PORT][t]));
      end
      // After a retrain with nothing in flight, the free space: everything
      // released less everything the transaction layer has taken
      if (cfg_fc_check[PORT]) begin
        if ((!rx_hdr_infinite[PORT][t] && hdr != ((tl_rx_released_hdr[PORT][t] - tl_rx_taken_hdr[PORT][t]) & 8'hFF))
            || (!rx_data_infinite[PORT][t]
                && data != ((tl_rx_released_data[PORT][t] - tl_rx_taken_data[PORT][t]) & 12'hFFF)))
          fail($sformatf("%s InitFC type %0d advertises %0d/%0d after a retrain, %0d/%0d released, %0d/%0d taken",
                         tag(), t, hdr, data, tl_rx_released_hdr[PORT][t], tl_rx_released_data[PORT][t],
                         tl_rx_taken_hdr[PORT][t], tl_rx_taken_data[PORT][t]));
        else
          note($sformatf("%s InitFC type %0d advertises %0d/%0d after a retrain", tag(), t, hdr, data));
      end
      return;
    end
    // an UpdateFC after an infinite InitFC carries 0 in that field
    if (((dut_hdr_inf[t] || rx_hdr_infinite[PORT][t]) && hdr != 0)
        || ((dut_data_inf[t] || rx_data_infinite[PORT][t]) && data != 0))
      fail($sformatf("%s UpdateFC type %0d carries %0d/%0d, its InitFC was %0d/%0d", tag(), t, hdr, data,
                     dut_hdr_inf[t] ? 0 : dut_hdr_limit[t], dut_data_inf[t] ? 0 : dut_data_limit[t]));
    if (!dut_hdr_inf[t])
      dut_hdr_limit[t] = hdr;
    if (!dut_data_inf[t])
      dut_data_limit[t] = data;
    // The design's count restarts with a retrain, so only the first link is
    // compared with what the transaction layer released.
    if (!first_link)
      return;
    cover_releases(t, hdr, data);
    if (!dut_hdr_inf[t] && (((tl_rx_released_hdr[PORT][t] - hdr) & 8'hFF) >= 128))
      fail($sformatf("%s UpdateFC type %0d header %0d is ahead of the %0d released", tag(), t, hdr,
                     tl_rx_released_hdr[PORT][t]));
    if (!dut_data_inf[t] && (((tl_rx_released_data[PORT][t] - data) & 12'hFFF) >= 2048))
      fail($sformatf("%s UpdateFC type %0d data %0d is ahead of the %0d released", tag(), t, data,
                     tl_rx_released_data[PORT][t]));
  endfunction

  // Every InitFC1, InitFC2 and UpdateFC grants the limit less what this link
  // has consumed. No receiver without scaling may grant more than 127 header
  // or 2,047 data credits. Where the run asks for it, the grant together with
  // the TLPs of this link not yet taken must also fit in the room that the
  // transaction layer has released and not used. A release after the design
  // formed the DLLP only widens that room, so the check never fails on its
  // own lag.
  function automatic void check_fc_grant(string kind, int t, logic [31:0] body);
    int     hdr;
    int     data;
    int     hdr_grant;
    int     data_grant;
    longint hdr_room;
    longint data_room;
    longint hdr_flight;
    longint data_flight;
    hdr  = int'({body[13:8], body[23:22]});
    data = int'({body[19:16], body[31:24]});
    if ((kind != "UpdateFC" && (hdr == 0 || data == 0)) || dut_hdr_inf[t] || dut_data_inf[t])
      return;
    fc_grants_checked[PORT]++;
    hdr_grant   = (hdr - int'(link_sent_hdr[t])) & 8'hFF;
    data_grant  = (data - int'(link_sent_data[t])) & 12'hFFF;
    hdr_flight  = link_sent_hdr[t] - tl_rx_link_taken_hdr[PORT][t];
    data_flight = link_sent_data[t] - tl_rx_link_taken_data[PORT][t];
    hdr_room    = tl_rx_released_hdr[PORT][t] - tl_rx_taken_hdr[PORT][t];
    data_room   = tl_rx_released_data[PORT][t] - tl_rx_taken_data[PORT][t];
    if (hdr_grant > fc_grant_most_hdr)
      fc_grant_most_hdr = hdr_grant;
    if (data_grant > fc_grant_most_data)
      fc_grant_most_data = data_grant;
    if (hdr_grant > 127 || data_grant > 2047)
      fail($sformatf("%s %s type %0d (%0d/%0d) grants %0d headers and %0d data credits, beyond 127 and 2047",
                     tag(), kind, t, hdr, data, hdr_grant, data_grant));
    if (cfg_fc_room_check && (hdr_grant + hdr_flight > hdr_room || data_grant + data_flight > data_room))
      fail($sformatf("%s %s type %0d (%0d/%0d) grants %0d/%0d with %0d/%0d of this link in flight, room for %0d/%0d",
                     tag(), kind, t, hdr, data, hdr_grant, data_grant, hdr_flight, data_flight, hdr_room,
                     data_room));
  endfunction

  // Wait of every TLP that an Ack or Nak answers, from the block that
  // carried its STP. TLPs after a Nak are timed again when they are resent.
  function automatic void time_acks(int seq, bit nak);
    int     covered[$];
    longint waited;
    foreach (sent_at[k])
      if (seq_at_or_before(k, seq))
        covered.push_back(k);
    foreach (covered[i]) begin
      waited = now_cycle - sent_at[covered[i]];
      partner_acks_timed[PORT]++;
      if (waited > partner_ack_wait_most[PORT])
        partner_ack_wait_most[PORT] = int'(waited);
      if (cfg_ack_bound[PORT] > 0 && waited > cfg_ack_bound[PORT])
        fail($sformatf("%s %s for seq %0d came %0d cycles after the TLP, %0d allowed", tag(), nak ? "Nak" : "Ack",
                       covered[i], waited, cfg_ack_bound[PORT]));
      sent_at.delete(covered[i]);
    end
    if (nak)
      sent_at.delete();
  endfunction

  // Ack bound of the interface specification (section 4), counted in the
  // partner's L0 cycles, because the design's timers hold outside L0. The
  // allowance covers a 72-DW TLP on an x1 link and the lane paths both ways.
  localparam int ACK_TRANSIT_CYCLES = 150;

  function automatic int ack_limit();
    return cfg_ack_latency + 400 + ACK_TRANSIT_CYCLES;
  endfunction

  function automatic void find_late_acks();
    int late_seqs[$];
    foreach (sent_in_l0[k])
      if (l0_cycles - sent_in_l0[k] > ack_limit())
        late_seqs.push_back(k);
    foreach (late_seqs[i]) begin
      fail($sformatf("%s no Ack or Nak for seq %0d within %0d L0 cycles of the TLP", tag(), late_seqs[i],
                     ack_limit()));
      sent_in_l0.delete(late_seqs[i]);
    end
  endfunction

  function automatic void time_acks_in_l0(int seq, bit nak);
    int covered[$];
    foreach (sent_in_l0[k])
      if (seq_at_or_before(k, seq))
        covered.push_back(k);
    foreach (covered[i]) begin
      if (l0_cycles - sent_in_l0[covered[i]] > partner_ack_l0_most[PORT])
        partner_ack_l0_most[PORT] = int'(l0_cycles - sent_in_l0[covered[i]]);
      if (l0_cycles - sent_in_l0[covered[i]] > ack_limit())
        fail($sformatf("%s %s for seq %0d came %0d L0 cycles after the TLP, %0d allowed", tag(),
                       nak ? "Nak" : "Ack", covered[i], l0_cycles - sent_in_l0[covered[i]], ack_limit()));
      sent_in_l0.delete(covered[i]);
    end
    if (nak)
      sent_in_l0.delete();
  endfunction

  // The design is DL_Active once it sends an UpdateFC or a TLP, which it
  // may do only after a whole InitFC2 set, sent as P, NP and Cpl in that
  // order
  function automatic void design_active(bit by_tlp);
    string what;
    if (dut_active_seen)
      return;
    dut_active_seen             = 1;
    partner_design_active[PORT] = 1;
    for (int t = 0; t < 3; t++)
      last_update[t] = active_cycles;
    what = by_tlp ? "a TLP" : "an UpdateFC";
    if (init2_types != 3'b111 && !init_retrained)
      fail($sformatf("%s design sent %s with InitFC2 of types %b only (P at bit 0)", tag(), what, init2_types));
    else if (init2_in_order < 3 && !init_retrained)
      fail($sformatf("%s design sent %s before InitFC2 P, NP and Cpl in that order (%0d of them in order)", tag(),
                     what, init2_in_order));
  endfunction

  // InitFC2 of the design, in the order of the link. A set starts on entry
  // to FC_INIT2, so the first InitFC2 of a link is InitFC2-P. A retrain
  // before DL_Active may cut any of them on the wire.
  function automatic void order_init2(int t);
    if (!dut_init2_seen) begin
      if (init1_last == 0 || init1_last == 1)
        partner_fc1_cut_sets[PORT]++;
      if (t != 0 && !init_retrained)
        fail($sformatf("%s first InitFC2 of the link is of type %0d, InitFC2-P expected", tag(), t));
    end
    if (t == init2_in_order)
      init2_in_order++;
  endfunction

  // Interface specification, section 4: UpdateFC of every type repeat within
  // FC_UPDATE + 300 cycles, counted in the partner's L0 cycles while the
  // design is DL_Active
  function automatic void time_update(int t);
    longint gap;
    partner_updates[PORT][t]++;
    if (last_update[t] >= 0) begin
      gap = active_cycles - last_update[t];
      if (gap > partner_update_gap_most[PORT][t])
        partner_update_gap_most[PORT][t] = int'(gap);
    end
    last_update[t] = active_cycles;
  endfunction

  function automatic void receive_dllp(logic [31:0] dw0, logic [31:0] dw1);
    logic [31:0] body;
    logic [7:0]  code;
    int          seq;
    int          t;
    body = {dw1[15:0], dw0[31:16]};
    if (dw1[31:16] != crc16(body)) begin
      fail($sformatf("%s DLLP with a bad CRC from the design", tag()));
      return;
    end
    code = body[7:0];
    t    = int'(code[5:4]);
    seq  = int'({body[19:16], body[31:24]});
    follow_design(code[6]);

    if (code == DLLP_ACK || code == DLLP_NAK) begin
      if (code == DLLP_ACK)
        partner_acks_received[PORT]++;
      time_acks_in_l0(seq, code == DLLP_NAK);
      if (code == DLLP_ACK && cfg_drop_acks[PORT] > 0) begin
        cfg_drop_acks[PORT]--;
        if (!dropped_ack_valid || seq_at_or_before(dropped_ack_seq, seq))
          dropped_ack_seq = seq;
        dropped_ack_valid = 1;
        return;
      end
      if (!seq_at_or_before(seq, (next_tx_seq - 1) & 12'hFFF))
        fail($sformatf("%s %s for seq %0d, last sent %0d", tag(), code == DLLP_NAK ? "Nak" : "Ack", seq,
                       (next_tx_seq - 1) & 12'hFFF));
      time_acks(seq, code == DLLP_NAK);
      while (retry_q.size() > 0 && seq_at_or_before(retry_q[0].seq, seq)) begin
        void'(retry_q.pop_front());
        replay_timer = 0;
      end
      if (code == DLLP_NAK) begin
        partner_naks_received[PORT]++;
        replay_q     = retry_q;
        replay_timer = 0;
      end
      return;
    end

    if (code[3:0] != 4'd0 || t == 3) begin
      fail($sformatf("%s unknown DLLP %h from the design", tag(), code));
      return;
    end

    // the design never goes back to an earlier flow-control state
    if (code[6] && (dut_active_seen || (!code[7] && dut_init2_seen)))
      fail($sformatf("%s InitFC %h after the design sent %s", tag(), code,
                     dut_active_seen ? "an UpdateFC or a TLP" : "InitFC2"));
    if (code[6]) begin
      partner_initfc_received[PORT]++;
      note($sformatf("%s InitFC%0d type %0d from the design", tag(), code[7] ? 2 : 1, t));
    end
    if (code[7:6] == 2'b01) begin
      init1_last = t;
      if (t == 0)
        init1_p_count++;
    end
    if (code[7:6] == 2'b11) begin
      order_init2(t);
      dut_init2_seen = 1;
      init2_types[t] = 1'b1;
      if (t == 2)
        partner_init2_sets[PORT]++;
    end
    if (code[7:6] == 2'b10) begin
      design_active(0);
      time_update(t);
    end

    case (code[7:6])
      2'b01: begin
        if (dl_state == 1 && !fc_seen[t])
          record_fc(t, body, 1);
        if (dl_state >= 1)
          check_fc_grant("InitFC1", t, body);
      end
      2'b11: begin
        if (dl_state == 1 && !fc_seen[t])
          record_fc(t, body, 1);
        if (dl_state >= 1)
          check_fc_grant("InitFC2", t, body);
        // Withheld InitFC2 stand for InitFC2 lost both ways, so the partner
        // stays in FC_INIT2 until the design sends an UpdateFC or a TLP.
        if (!cfg_fc2_withhold[PORT]) begin
          fc2_seen = 1;
          if (dl_state == 2)
            try_dl_active();
        end
      end
      2'b10: begin
        if (dl_state >= 2 && fc_seen[t]) begin
          record_fc(t, body, 0);
          check_fc_grant("UpdateFC", t, body);
        end
        if (dl_state == 2)
          try_dl_active();
      end
      default: fail($sformatf("%s unknown DLLP %h from the design", tag(), code));
    endcase
  endfunction

  function automatic void receive_dw(logic [31:0] dw, bit last);
    int length;
    int seq;
    bit busy;
    busy = 1;

    if (eds_seen) begin
      fail($sformatf("%s data after EDS", tag()));
      eds_seen = 0;
    end

    if (tlp_pending) begin
      if (dw == TOKEN_EDB) begin
        finish_tlp(1);
        rx_stream_pos++;
        count_rx_dw(1);
        return;
      end
      finish_tlp(0);
    end

    if (pkt_remaining > 0) begin
      pkt_dws.push_back(dw);
      pkt_remaining--;
      if (pkt_remaining == 0) begin
        if (pkt_kind == 1)
          tlp_pending = 1;
        else
          receive_dllp(pkt_dws[0], pkt_dws[1]);
      end
    end else if (dw == TOKEN_IDL) begin
      busy = 0;
    end else if (dw[15:0] == 16'hACF0) begin
      if (!last_was_dllp) begin
        last_dllp_pos   = rx_stream_pos;
        last_dllp_cycle = now_cycle;
      end
      last_was_dllp = 1;
      pkt_dws       = {dw};
      pkt_kind      = 2;
      pkt_remaining = 1;
    end else if (dw == TOKEN_EDS) begin
      busy = 0;
      if (!last)
        fail($sformatf("%s EDS before the last DW of a block", tag()));
      eds_seen        = 1;
      mark_room       = last_was_dllp ? int'(rx_stream_pos - last_dllp_pos) : -1;
      mark_dllp_cycle = last_dllp_cycle;
      mark_seq        = last_tlp_seq;
      mark_dup        = last_tlp_dup;
      if (cfg_take_check[PORT]) begin
        if (last_was_dllp)
          partner_marks_after_dllp[PORT]++;
        else
          partner_marks_after_tlp[PORT]++;
      end
    end else if (dw[3:0] == 4'hF) begin
      if (!stp_decode(dw, length, seq)) begin
        fail($sformatf("%s bad STP %h", tag(), dw));
      end else begin
        pkt_dws       = {dw};
        pkt_kind      = 1;
        pkt_remaining = length - 1;
        stp_cycle     = now_cycle;
        if (mark_room >= 0 && mark_seq >= 0) begin
          first_pending    = 1;
          first_dllp_cycle = mark_dllp_cycle;
          first_room       = mark_room;
          first_length     = length;
          first_prev_seq   = mark_seq;
          first_prev_dup   = mark_dup;
        end
        mark_room     = -1;
        last_was_dllp = 0;
      end
    end else begin
      busy = 0;
      fail($sformatf("%s unknown token %h", tag(), dw));
    end
    rx_stream_pos++;
    count_rx_dw(busy);
  endfunction

  function automatic void receive_data(block_t blocks [8]);
    int          total;
    int          index;
    logic [31:0] dw;
    if (!rx_stream) begin
      fail($sformatf("%s data block outside a data stream", tag()));
      return;
    end
    total = 4 * lane_width;
    for (int i = 0; i < total; i++) begin
      for (int b = 0; b < 4; b++) begin
        index = 4 * i + b;
        dw[8*b +: 8] = blocks[index % lane_width].data[8 * (index / lane_width) +: 8];
      end
      if (trace_on)
        $display("cycle %0d: %s received DW %0d %h", now_cycle, tag(), i, dw);
      receive_dw(dw, i == total - 1);
    end
  endfunction

  function automatic void consume_rx_blocks();
    block_t blocks [8];
    bit     ready;
    bit     mixed;
    forever begin
      ready = 1;
      for (int l = 0; l < lane_width; l++)
        if (lane_rx_q[physical_lane(PORT, l)].size() == 0)
          ready = 0;
      if (!ready)
        return;
      mixed = 0;
      for (int l = 0; l < lane_width; l++) begin
        blocks[l] = lane_rx_q[physical_lane(PORT, l)].pop_front();
        if (blocks[l].ordered != blocks[0].ordered)
          mixed = 1;
      end
      // an SDS stands at least 28 blocks before the next SKP
      if (sds_gap >= 0) begin
        sds_gap++;
        if (!mixed && blocks[0].ordered && os_type_of(blocks[0]) == OS_SKP) begin
          if (cfg_train_check[PORT] && (cfg_skp_spacing == 0 || cfg_skp_spacing > 28) && sds_gap < 28)
            fail($sformatf("%s SDS from the design only %0d blocks before a SKP", tag(), sds_gap));
          sds_gap = -1;
        end else if (sds_gap >= 28) begin
          sds_gap = -1;
        end
      end

      // SKP spacing, from the fourth SKP after a change of interval, because
      // SKPs scheduled under the old interval are still on their way. A SKP
      // that falls due at an x1 stream start may wait for its EDS, which is
      // allowed only at an interval of 28 blocks or less.
      if (skp_spacing_seen != cfg_skp_spacing) begin
        skp_spacing_seen = cfg_skp_spacing;
        rx_skp_gap       = -3;
      end
      if (!mixed && blocks[0].ordered && os_type_of(blocks[0]) == OS_SKP) begin
        if (cfg_skp_spacing > 28 && rx_skp_gap >= 0 && rx_skp_gap != cfg_skp_spacing - 1)
          fail($sformatf("%s SKP after %0d blocks, SKP_INTERVAL is %0d", tag(), rx_skp_gap + 1, cfg_skp_spacing));
        rx_skp_gap = rx_skp_gap < -1 ? rx_skp_gap + 1 : 0;
      end else if (rx_skp_gap >= 0) begin
        rx_skp_gap++;
      end

      // SKP spacing inside a data stream, where a short interval may stretch
      // while a SKP waits for the end of a TLP, but the SKPs must go on
      if (rx_stream && !mixed && blocks[0].ordered && os_type_of(blocks[0]) == OS_SKP) begin
        partner_skps_in_stream[PORT]++;
        stream_skp_gap = 0;
      end else if (rx_stream && stream_skp_gap >= 0) begin
        stream_skp_gap++;
        if (stream_skp_gap > partner_skp_gap_most[PORT])
          partner_skp_gap_most[PORT] = stream_skp_gap;
        if (cfg_skp_gap_limit[PORT] > 0 && stream_skp_gap == cfg_skp_gap_limit[PORT] + 1)
          fail($sformatf("%s no SKP for %0d blocks of the data stream, %0d allowed", tag(), stream_skp_gap,
                         cfg_skp_gap_limit[PORT]));
      end
      if (trace_on && blocks[0].ordered)
        $display("cycle %0d: %s received ordered set %h", now_cycle, tag(), blocks[0].data[127:0]);
      if (mixed)
        fail($sformatf("%s lanes disagree on the block type", tag()));
      else if (blocks[0].ordered)
        receive_os(blocks);
      else
        receive_data(blocks);
    end
  endfunction

  // ==========================================================================
  // Timers: flow-control init, updates, Acks, replay
  // ==========================================================================

  // The design sends its first InitFC1 well within this time of L0
  localparam int RECOVERY_HOLD_CYCLES = 300;

  function automatic void run_timers();
    int partial_seq;
    partner_in_l0[PORT]   = tx_state == T_DATA && rx_stream;
    partner_unacked[PORT] = retry_q.size();
    if (recovery_hold && partner_in_l0[PORT]) begin
      recovery_hold_cycles++;
      if (recovery_hold_cycles >= RECOVERY_HOLD_CYCLES)
        recovery_hold = 0;
    end
    partner_holding[PORT] = recovery_hold;

    // The design fixes each receive credit field as finite or infinite when
    // it first leaves DL_Inactive after core reset
    if (dl_state == 0 && tx_state == T_DATA && rx_stream) begin
      dl_state              = 1;
      init_timer            = 0;
      repeat_hold           = cfg_fc1_repeat_delay[PORT] >= 0;
      init_wait             = repeat_hold ? -1 : cfg_fc1_delay[PORT];
      partner_link_up[PORT] = 1;
      note($sformatf("%s partner in L0, FC_INIT1", tag()));
      if (!rx_fc_fixed[PORT]) begin
        rx_fc_fixed[PORT] = 1;
        for (int t = 0; t < 3; t++) begin
          rx_hdr_infinite[PORT][t]  = tl_rx_released_hdr[PORT][t] == 0;
          rx_data_infinite[PORT][t] = tl_rx_released_data[PORT][t] == 0;
        end
      end
    end

    // timers of the design's Acks and UpdateFC
    if (fc_update_seen != cfg_fc_update) begin
      fc_update_seen = cfg_fc_update;
      for (int t = 0; t < 3; t++)
        if (last_update[t] >= 0)
          last_update[t] = active_cycles;
    end
    note_releases();
    if (partner_in_l0[PORT]) begin
      l0_cycles++;
      // scanned every 16 cycles to keep the runs fast
      if (l0_cycles % 16 == 0 && sent_in_l0.size() > 0)
        find_late_acks();
      if (dut_active_seen) begin
        active_cycles++;
        check_updates();
      end
    end

    // A negative delay holds the partner's InitFC1 until the design's set
    // is in, so that the partner's two sets leave back to back. A repeat
    // delay counts from the design's second InitFC1-P instead, which is
    // timed by the design's 64-cycle repeat and not by its entry to L0.
    if (repeat_hold && init1_p_count >= 2) begin
      repeat_hold = 0;
      init_wait   = cfg_fc1_repeat_delay[PORT];
    end
    if (init_wait < 0 && !repeat_hold && fc_seen[0] && fc_seen[1] && fc_seen[2])
      init_wait = 0;
    if (init_wait > 0) begin
      init_wait--;
    end else if (dl_state == 1 && fc_seen[0] && fc_seen[1] && fc_seen[2] && fc1_queued) begin
      dl_state   = 2;
      init_timer = 0;
      active_due = fc2_seen;
    end

    // A set starts on entry to each state and every 160 cycles, once the
    // DLLPs ahead of it have left
    if ((dl_state == 1 || dl_state == 2) && init_wait == 0) begin
      if (init_timer == 0)
        init_due = 1;
      if (init_due && dllp_q.size() == 0 && !(dl_state == 2 && cfg_fc2_withhold[PORT])) begin
        init_due    = 0;
        fc1_queued |= dl_state == 1;
        fc2_queued |= dl_state == 2;
        note($sformatf("%s partner InitFC%0d set queued", tag(), dl_state));
        for (int t = 0; t < 3; t++) begin
          dllp_q.push_back(fc_body(dl_state == 1 ? DLLP_INITFC1 : DLLP_INITFC2, t,
                                   int'(adv_hdr[t]), int'(adv_data[t])));
          partner_adv_hdr[PORT][t]  = adv_hdr[t];
          partner_adv_data[PORT][t] = adv_data[t];
        end
      end
      init_timer = (init_timer + 1) % 160;
    end
    if (dl_state == 2 && active_due)
      try_dl_active();

    // A PCI Express port holds its data link timers while it trains
    if (dl_state == 3 && partner_in_l0[PORT]) begin
      // a burst of UpdateFC, one of each type, repeating the current values
      if (cfg_fc_burst[PORT] > 0 && dllp_q.size() == 0) begin
        cfg_fc_burst[PORT]--;
        for (int t = 0; t < 3; t++)
          fc_dirty[t] = 1;
      end
      update_timer++;
      for (int t = 0; t < 3; t++)
        if (!cfg_fc2_withhold[PORT] && (fc_dirty[t] || update_timer >= 1500)) begin
          fc_dirty[t] = 0;
          if (cfg_adv_hdr[PORT][t] != 0 || cfg_adv_data[PORT][t] != 0) begin
            dllp_q.push_back(fc_body(DLLP_UPDATEFC, t, int'(adv_hdr[t] & 255), int'(adv_data[t] & 4095)));
            partner_adv_hdr[PORT][t]  = adv_hdr[t];
            partner_adv_data[PORT][t] = adv_data[t];
          end
        end
      if (update_timer >= 1500)
        update_timer = 0;

      if (unacked > 0 || ack_due)
        ack_timer++;
      // One Ack for an odd sequence number half way into the held ones, so
      // the design frees its retry buffer up to a TLP that is not the last.
      if (cfg_partial_ack[PORT] && unacked >= 8) begin
        partial_seq = ((next_rcv_seq - 1 - unacked / 2) | 1) & 12'hFFF;
        if (!acknak_queued || seq_at_or_before(acknak_newest, partial_seq)) begin
          queue_acknak(0, partial_seq);
          cfg_partial_ack[PORT] = 0;
        end
      end
      if (!cfg_ack_hold[PORT] && !cfg_drop_all[PORT]
          && (unacked >= 4 || ack_timer >= cfg_ack_wait[PORT] || ack_due)) begin
        queue_acknak(0, (next_rcv_seq - 1) & 12'hFFF);
        unacked   = 0;
        ack_timer = 0;
        ack_due   = 0;
      end

      // Ack bound
      if (cfg_ack_bound[PORT] == 0)
        sent_at.delete();
      foreach (sent_at[k])
        if (now_cycle - sent_at[k] == cfg_ack_bound[PORT] + 1)
          fail($sformatf("%s no Ack or Nak for seq %0d within %0d cycles of the TLP", tag(), k, cfg_ack_bound[PORT]));

      if (retry_q.size() > 0 && replay_q.size() == 0) begin
        replay_timer++;
        if (replay_timer >= cfg_replay_timeout[PORT]) begin
          replay_q     = retry_q;
          replay_timer = 0;
          partner_timer_replays[PORT]++;
          note($sformatf("%s partner replay timer expired", tag()));
        end
      end
    end
  endfunction

  // ==========================================================================
  // Main loop
  // ==========================================================================

  always @(posedge clk) begin
    if (restart_seen != partner_restart[PORT])
      full_restart();
    if (cut_seen != partner_cut[PORT] && tx_state != T_OFF)
      link_cut();
    if (tx_state != T_OFF) begin
      port_in_stream[PORT] = rx_stream;
      consume_rx_blocks();
      run_timers();
      while (lanes_low() < 3)
        produce_block();
    end
  end

endmodule
