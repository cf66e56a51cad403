// ============================================================================
// tb_transaction_layer.sv  Transaction-layer model on the north edge
// ============================================================================

module tb_transaction_layer (
  input  logic         clk,
  input  logic         core_in_reset,

  // transmit stream
  output logic         tl_tx_valid,
  input  logic         tl_tx_ready,
  output logic [2:0]   tl_tx_port,
  output logic         tl_tx_sop,
  output logic         tl_tx_eop,
  output logic [2:0]   tl_tx_last_dw,
  output logic [255:0] tl_tx_data,
  input  logic [2:0]   tl_tx_port_next,

  // partner credit limits
  input  logic         tl_tx_fc_valid,
  input  logic [2:0]   tl_tx_fc_port,
  input  logic [1:0]   tl_tx_fc_type,
  input  logic [7:0]   tl_tx_fc_hdr,
  input  logic [11:0]  tl_tx_fc_data,

  // receive stream
  input  logic         tl_rx_valid,
  output logic         tl_rx_ready,
  input  logic [2:0]   tl_rx_port,
  input  logic         tl_rx_sop,
  input  logic         tl_rx_eop,
  input  logic [2:0]   tl_rx_last_dw,
  input  logic [255:0] tl_rx_data,

  // receive credit release
  output logic         tl_rx_fc_valid,
  output logic [2:0]   tl_rx_fc_port,
  output logic [1:0]   tl_rx_fc_type,
  output logic [7:0]   tl_rx_fc_hdr,
  output logic [11:0]  tl_rx_fc_data
);

  timeunit 1ps;
  timeprecision 1fs;

  import murmanite_tb_pkg::*;

  // Outputs change this long after the clock edge, so netlists with a clock
  // tree of zero-delay buffers still see them as set up for the next edge.
  localparam real DRIVE_DELAY = 100.0;

  // longest tl_rx_ready stall
  localparam int RX_STALL_CYCLES = 32;

  typedef struct packed {
    logic [2:0]  port;
    logic [1:0]  fc_type;
    logic [7:0]  hdr;
    logic [11:0] data;
  } release_t;

  // ==========================================================================
  // State
  // ==========================================================================

  // transmit
  tlp_c        pending [8][3];
  tlp_c        current [8];
  int          current_beat [8];
  int          next_tx_id [8];
  int          tlps_started [8];
  bit          cut_last [8];
  bit          fc_known [8][3];
  int          fc_hdr_limit [8][3];
  int          fc_data_limit [8][3];
  bit          fc_hdr_inf [8][3];
  bit          fc_data_inf [8][3];
  int          fc_hdr_used [8][3];
  int          fc_data_used [8][3];
  int          restart_seen [8];
  int          driven_port;
  bit          driven_valid;
  bit          driven_gap;
  bit          driven_wrong_tag;
  int          wrong_tags_ready;
  int          wrong_tags_total;
  int          wrong_tag_request;

  // receive
  logic [31:0] assembly [8][$];
  bit          assembling [8];
  release_t    release_q[$];
  int          owed_hdr [8][3];
  int          owed_data [8][3];
  int          stall_left;
  int          ready_gap;
  int          stall_clock;
  release_t    late_q[$];
  longint      late_due_q[$];

  // ==========================================================================
  // Credit release
  // ==========================================================================

  function automatic void release_credits(int port, int fc_type, int hdr, int data);
    release_t entry;
    while (hdr > 0 || data > 0) begin
      entry.port    = 3'(port);
      entry.fc_type = 2'(fc_type);
      entry.hdr     = 8'(hdr > 255 ? 255 : hdr);
      entry.data    = 12'(data > 4095 ? 4095 : data);
      hdr  -= int'(entry.hdr);
      data -= int'(entry.data);
      release_q.push_back(entry);
    end
  endfunction

  function automatic void pay_owed(int port);
    for (int t = 0; t < 3; t++) begin
      release_credits(port, t, owed_hdr[port][t], owed_data[port][t]);
      owed_hdr[port][t]  = 0;
      owed_data[port][t] = 0;
    end
  endfunction

  function automatic int releases_waiting();
    return release_q.size() + late_q.size();
  endfunction

  function automatic void drop_releases();
    release_q  = {};
    late_q     = {};
    late_due_q = {};
    for (int p = 0; p < 8; p++)
      for (int t = 0; t < 3; t++) begin
        owed_hdr[p][t]  = 0;
        owed_data[p][t] = 0;
      end
  endfunction

  // Forget everything in flight, as after a core reset
  function automatic void restart_all();
    release_q  = {};
    late_q     = {};
    late_due_q = {};
    for (int p = 0; p < 8; p++) begin
      restart_port(p);
      assembly[p]   = {};
      assembling[p] = 0;
      for (int t = 0; t < 3; t++) begin
        owed_hdr[p][t]  = 0;
        owed_data[p][t] = 0;
      end
    end
  endfunction

  function automatic void restart_port(int port);
    restart_seen[port] = tl_port_restart[port];
    current[port]      = null;
    current_beat[port] = 0;
    cut_last[port]     = 0;
    for (int t = 0; t < 3; t++) begin
      fc_known[port][t]     = 0;
      fc_hdr_used[port][t]  = 0;
      fc_data_used[port][t] = 0;
    end
  endfunction

  // ==========================================================================
  // Transmit: TLP choice
  // ==========================================================================

  function automatic int type_weight(int profile, int fc_type);
    case (profile)
      1: return fc_type == FC_P ? 80 : 10;
      2: return fc_type == FC_P ? 100 : 0;
      3: return fc_type == FC_P ? 20 : 40;
      4: return fc_type == FC_NP ? 50 : 25;
      5: return fc_type == FC_NP ? 100 : 0;
      6: return fc_type == FC_P ? 100 : 0;
      7: return fc_type == FC_CPL ? 100 : 0;
      default: return 0;
    endcase
  endfunction

  function automatic tlp_c generate_tlp(int port, int fc_type);
    int profile;
    int pick;
    profile = cfg_tl_profile[port];
    pick    = $urandom_range(0, 99);
    case (fc_type)
      FC_P: begin
        if (profile == 6)
          return make_tlp(FC_P, 64, 1, port, 0);
        if (profile == 2 || (profile == 1 && pick < 75))
          return make_tlp(FC_P, 64, pick < 40, port, 0);
        if (profile == 3)
          return make_tlp(FC_P, pick < 50 ? 1 : 0, 0, port, 0);
        return make_tlp(FC_P, $urandom_range(1, 64), pick < 50, port, 0);
      end
      FC_NP: return make_tlp(FC_NP, 0, profile != 5 && pick < 30, port, 0);
      default: begin
        if (profile == 3)
          return make_tlp(FC_CPL, 0, 0, port, 0);
        if (profile == 7)
          return make_tlp(FC_CPL, 64, 0, port, 0);
        return make_tlp(FC_CPL, $urandom_range(0, 64), 0, port, 0);
      end
    endcase
  endfunction

  function automatic bit fits(int port, tlp_c packet);
    int t;
    t = packet.fc_type;
    if (!fc_known[port][t])
      return 0;
    if (!fc_hdr_inf[port][t] && (((fc_hdr_limit[port][t] - (fc_hdr_used[port][t] + 1)) & 8'hFF) > 128))
      return 0;
    if (!fc_data_inf[port][t] &&
        (((fc_data_limit[port][t] - (fc_data_used[port][t] + packet.data_credits)) & 12'hFFF) > 2048))
      return 0;
    return 1;
  endfunction

  // Posted requests and completions may pass a blocked non-posted request
  function automatic tlp_c choose_tlp(int port);
    int   profile;
    int   total;
    int   pick;
    int   t;
    tlp_c packet;
    bit   ok [3];
    profile = cfg_tl_profile[port];
    if (profile == 0)
      return null;
    total = 0;
    for (t = 0; t < 3; t++) begin
      ok[t] = 0;
      if (type_weight(profile, t) == 0)
        continue;
      if (pending[port][t] == null)
        pending[port][t] = generate_tlp(port, t);
      ok[t] = fits(port, pending[port][t]);
      if (ok[t])
        total += type_weight(profile, t);
    end
    if (total == 0)
      return null;
    pick = $urandom_range(0, total - 1);
    for (t = 0; t < 3; t++) begin
      if (!ok[t])
        continue;
      if (pick < type_weight(profile, t))
        break;
      pick -= type_weight(profile, t);
    end
    packet           = pending[port][t];
    pending[port][t] = null;
    if (cfg_tl_digest_every[port] > 0 && next_tx_id[port] % cfg_tl_digest_every[port] == 0
        && packet.fc_type == FC_P && packet.data_credits == 16)
      packet = make_digest_tlp(port, 0);
    packet.id        = next_tx_id[port];
    packet.dw[1]     = {4'(port), 28'(packet.id)};
    next_tx_id[port]++;
    return packet;
  endfunction

  // A cut TLP is a 3-DW read whose only beat ends one DW before the length
  // in its header. The block pads it and sends it nullified, as after a gap.
  function automatic tlp_c choose_cut(int port);
    tlp_c packet;
    packet = make_tlp(FC_NP, 0, 0, port, 0);
    if (cfg_tl_profile[port] == 0 || !fits(port, packet))
      return null;
    packet.id      = next_tx_id[port];
    packet.dw[1]   = {4'(port), 28'(packet.id)};
    packet.nullify = 1;
    packet.cut     = 1;
    next_tx_id[port]++;
    return packet;
  endfunction

  function automatic logic [255:0] beat_data(tlp_c packet, int beat, output bit eop,
                                             output logic [2:0] last_dw);
    logic [255:0] data;
    int           size;
    data = '0;
    size = packet.cut ? packet.dw.size() - 1 : packet.dw.size();
    for (int k = 0; k < 8; k++)
      if (8 * beat + k < size)
        data[32*k +: 32] = packet.dw[8 * beat + k];
    eop     = (8 * beat + 8 >= size);
    last_dw = 3'((size - 1) % 8);
    return data;
  endfunction

  // ==========================================================================
  // Transmit: slot handling
  // ==========================================================================

  always @(posedge clk) begin
    int           port;
    int           kind;
    bit           eop;
    logic [2:0]   last_dw;
    logic [255:0] data;
    bit           valid;
    bit           gap;
    bit           wrong;
    tlp_c         packet;

    for (int p = 0; p < 8; p++)
      if (restart_seen[p] != tl_port_restart[p])
        restart_port(p);

    // partner credit limits, never ahead of what the partner advertised
    if (tl_tx_fc_valid && !core_in_reset) begin
      port = int'(tl_tx_fc_port);
      kind = int'(tl_tx_fc_type);
      if (port >= port_count || kind > 2) begin
        fail($sformatf("tl_tx_fc for port %0d type %0d", port, kind));
      end else begin
        if (((partner_adv_hdr[port][kind] - tl_tx_fc_hdr) & 8'hFF) >= 128
            || ((partner_adv_data[port][kind] - tl_tx_fc_data) & 12'hFFF) >= 2048)
          fail($sformatf("tl_tx_fc port %0d type %0d reports %0d/%0d, the partner advertised %0d/%0d", port,
                         kind, tl_tx_fc_hdr, tl_tx_fc_data, partner_adv_hdr[port][kind],
                         partner_adv_data[port][kind]));
        if (!fc_known[port][kind]) begin
          fc_known[port][kind]    = 1;
          fc_hdr_inf[port][kind]  = (tl_tx_fc_hdr == 0);
          fc_data_inf[port][kind] = (tl_tx_fc_data == 0);
        end
        fc_hdr_limit[port][kind]  = int'(tl_tx_fc_hdr);
        fc_data_limit[port][kind] = int'(tl_tx_fc_data);
      end
    end

    // outcome of the slot that ends now
    port = driven_port;
    if (driven_wrong_tag) begin
      wrong_tags_total++;
      if (tl_tx_ready)
        wrong_tags_ready++;
    end else if (driven_gap && tl_tx_ready && current[port] != null) begin
      current[port].nullify = 1;
      cfg_tl_gap_at[port]   = 0;
      tl_gaps_made[port]++;
      note($sformatf("gap made in TLP id %0d of port %0d", current[port].id, port));
    end else if (driven_valid && tl_tx_ready && current[port] != null && !core_in_reset) begin
      tl_tx_beats[port]++;
      if (current_beat[port] == 0) begin
        current[port].taken_at = now_cycle;
        tx_expect_q[port].push_back(current[port]);
        fc_hdr_used[port][current[port].fc_type]  = (fc_hdr_used[port][current[port].fc_type] + 1) & 8'hFF;
        fc_data_used[port][current[port].fc_type] =
          (fc_data_used[port][current[port].fc_type] + current[port].data_credits) & 12'hFFF;
      end
      if (current[port].cut) begin
        tl_cuts_made[port]++;
        if (cfg_tl_cuts[port] > 0)
          cfg_tl_cuts[port]--;
        note($sformatf("cut TLP id %0d sent on port %0d", current[port].id, port));
      end
      data = beat_data(current[port], current_beat[port], eop, last_dw);
      current_beat[port]++;
      if (eop) begin
        current[port]      = null;
        current_beat[port] = 0;
      end
    end

    // the slot that follows
    port  = int'(tl_tx_port_next);
    valid = 0;
    gap   = 0;
    wrong = 0;
    eop   = 0;
    last_dw = '0;
    data  = '0;
    if (!core_in_reset && port < port_count) begin
      if (current[port] == null && wrong_tag_request > 0) begin
        wrong_tag_request--;
        wrong = 1;
        valid = 1;
      end else begin
        if (current[port] == null) begin
          // cut and whole TLPs alternate while cuts are asked for
          if (cfg_tl_cuts[port] > 0 && !cut_last[port])
            current[port] = choose_cut(port);
          if (current[port] == null)
            current[port] = choose_tlp(port);
          current_beat[port] = 0;
          if (current[port] != null) begin
            tlps_started[port]++;
            cut_last[port] = current[port].cut;
          end
        end
        packet = current[port];
        if (packet != null) begin
          if (current_beat[port] == 1 && !packet.nullify && cfg_tl_gap_at[port] != 0
              && tlps_started[port] >= cfg_tl_gap_at[port] && packet.dw.size() > 16) begin
            gap = 1;
          end else begin
            valid = 1;
            data  = beat_data(packet, current_beat[port], eop, last_dw);
          end
        end
      end
    end

    driven_port      = port;
    driven_valid     = valid;
    driven_gap       = gap;
    driven_wrong_tag = wrong;

    #(DRIVE_DELAY);
    tl_tx_valid   = valid;
    tl_tx_port    = wrong ? 3'(port + 1) : 3'(port);
    tl_tx_sop     = valid && (wrong || current_beat[port] == 0);
    tl_tx_eop     = valid && (wrong || eop);
    tl_tx_last_dw = wrong ? 3'd2 : last_dw;
    tl_tx_data    = wrong ? {160'd0, 32'h0000_0001, 32'hBAD0_0000, 32'h0000_0000} : data;
  end

  // ==========================================================================
  // Receive: scoreboard
  // ==========================================================================

  // A finite field never lets in more than was released for it
  function automatic void check_room(int port, int t);
    bit    header;
    bit    data;
    string field;
    if (!rx_fc_fixed[port])
      return;
    header = !rx_hdr_infinite[port][t] && tl_rx_taken_hdr[port][t] > tl_rx_released_hdr[port][t];
    data   = !rx_data_infinite[port][t] && tl_rx_taken_data[port][t] > tl_rx_released_data[port][t];
    if (!header && !data)
      return;
    tl_rx_overruns++;
    field = header ? "header" : "data";
    fail($sformatf("tl_rx port %0d type %0d TLP with no %s buffer free: %0d/%0d taken, %0d/%0d released", port, t,
                   field, tl_rx_taken_hdr[port][t], tl_rx_taken_data[port][t],
                   tl_rx_released_hdr[port][t], tl_rx_released_data[port][t]));
  endfunction

  // Release of a TLP's credits up to cfg_rx_release_delay cycles after it
  // was taken
  function automatic void release_late(int port, int t, int hdr, int data);
    release_t entry;
    int       place;
    longint   due;
    entry.port    = 3'(port);
    entry.fc_type = 2'(t);
    entry.hdr     = 8'(hdr);
    entry.data    = 12'(data);
    due           = now_cycle + $urandom_range(0, cfg_rx_release_delay);
    place         = 0;
    while (place < late_due_q.size() && late_due_q[place] <= due)
      place++;
    late_q.insert(place, entry);
    late_due_q.insert(place, due);
  endfunction

  function automatic void check_rx_tlp(int port);
    tlp_c expected;
    int   id;
    int   t;
    if (assembly[port].size() < 3) begin
      fail($sformatf("tl_rx port %0d TLP of %0d DW", port, assembly[port].size()));
      return;
    end
    if (tlp_dws(assembly[port][0]) != assembly[port].size()) begin
      fail($sformatf("tl_rx port %0d TLP of %0d DW, its header says %0d", port, assembly[port].size(),
                     tlp_dws(assembly[port][0])));
      return;
    end
    id = tag_id(assembly[port][1]);
    if (int'(assembly[port][1][31:28]) != port)
      fail($sformatf("tl_rx port %0d delivered a TLP of port %0d", port, assembly[port][1][31:28]));
    while (rx_expect_q[port].size() > 0 && rx_expect_q[port][0].id != id && rx_expect_q[port][0].lossy)
      void'(rx_expect_q[port].pop_front());
    if (rx_expect_q[port].size() == 0) begin
      fail($sformatf("tl_rx port %0d TLP id %0d was never sent or arrived twice", port, id));
      return;
    end
    expected = rx_expect_q[port][0];
    if (expected.id != id) begin
      fail($sformatf("tl_rx port %0d TLP id %0d arrived, id %0d expected next", port, id, expected.id));
      return;
    end
    foreach (expected.dw[i])
      if (assembly[port][i] !== expected.dw[i]) begin
        fail($sformatf("tl_rx port %0d TLP id %0d DW %0d is %h, %h sent", port, id, i, assembly[port][i],
                       expected.dw[i]));
        break;
      end
    void'(rx_expect_q[port].pop_front());
    tl_rx_delivered[port]++;
    if (assembly[port][0][23])
      tl_rx_digests[port]++;

    t = fc_class(assembly[port][0]);
    tl_rx_taken_hdr[port][t]  += 1;
    tl_rx_taken_data[port][t] += (data_dws(assembly[port][0]) + 3) / 4;
    check_room(port, t);
    if (cfg_rx_release_delay > 0) begin
      release_late(port, t, 1, (data_dws(assembly[port][0]) + 3) / 4);
    end else begin
      owed_hdr[port][t]  += 1;
      owed_data[port][t] += (data_dws(assembly[port][0]) + 3) / 4;
    end
    if (expected.link == partner_link[port]) begin
      tl_rx_link_taken_hdr[port][t]  += 1;
      tl_rx_link_taken_data[port][t] += (data_dws(assembly[port][0]) + 3) / 4;
    end
    if (!cfg_rx_withhold[port])
      pay_owed(port);
  endfunction

  always @(posedge clk) begin
    int       port;
    bit       ready;
    release_t entry;

    // the top checks that no beat comes out during core reset
    if (tl_rx_valid && tl_rx_ready && !core_in_reset) begin
      port = int'(tl_rx_port);
      if (port >= port_count)
        fail($sformatf("tl_rx beat of port %0d, which does not exist", port));
      if (tl_rx_sop) begin
        if (assembling[port])
          fail($sformatf("tl_rx port %0d start of a TLP inside a TLP", port));
        assembly[port]   = {};
        assembling[port] = 1;
      end
      if (cfg_rx_tail_check && tl_rx_last_dw != 3'd7) begin
        tl_rx_short_beats++;
        for (int k = int'(tl_rx_last_dw) + 1; k < 8; k++)
          if (tl_rx_data[32*k +: 32] != 32'd0) begin
            fail($sformatf("tl_rx port %0d DW %0d is %h past tl_rx_last_dw %0d", port, k, tl_rx_data[32*k +: 32],
                           tl_rx_last_dw));
            break;
          end
      end
      if (!assembling[port]) begin
        fail($sformatf("tl_rx port %0d beat outside a TLP", port));
      end else begin
        for (int k = 0; k < 8; k++)
          if (!tl_rx_eop || k <= int'(tl_rx_last_dw))
            assembly[port].push_back(tl_rx_data[32*k +: 32]);
        if (tl_rx_eop) begin
          assembling[port] = 0;
          check_rx_tlp(port);
        end
      end
    end

    // stalls common to every port, at most 32 cycles
    ready = 1;
    if (cfg_rx_pause > 0) begin
      cfg_rx_pause--;
      ready = 0;
    end else if (cfg_rx_stall_period > 0) begin
      ready       = stall_clock >= RX_STALL_CYCLES;
      stall_clock = (stall_clock + 1) % cfg_rx_stall_period;
    end else if (cfg_rx_stall) begin
      if (stall_left > 0) begin
        stall_left--;
        ready = 0;
      end else if (ready_gap > 0) begin
        ready_gap--;
      end else begin
        stall_left = $urandom_range(1, RX_STALL_CYCLES) - 1;
        ready_gap  = $urandom_range(20, 300);
        ready      = 0;
      end
    end

    for (int p = 0; p < 8; p++)
      if (!cfg_rx_withhold[p] && (owed_hdr[p][0] + owed_hdr[p][1] + owed_hdr[p][2]) > 0)
        pay_owed(p);
    while (late_q.size() > 0 && late_due_q[0] <= now_cycle) begin
      release_q.push_back(late_q.pop_front());
      void'(late_due_q.pop_front());
    end

    // The transaction layer is reset with the block. A credit still owed
    // would otherwise reach the cleared allocation once the reset ends, and
    // a TLP completed in the cycle in which the reset input falls adds one.
    if (core_in_reset)
      drop_releases();

    entry = '0;
    if (release_q.size() > 0 && !core_in_reset) begin
      entry = release_q.pop_front();
      tl_rx_released_hdr[entry.port][entry.fc_type]  += entry.hdr;
      tl_rx_released_data[entry.port][entry.fc_type] += entry.data;
    end

    #(DRIVE_DELAY);
    tl_rx_ready    = ready;
    tl_rx_fc_valid = (entry.hdr != 0 || entry.data != 0);
    tl_rx_fc_port  = entry.port;
    tl_rx_fc_type  = entry.fc_type;
    tl_rx_fc_hdr   = entry.hdr;
    tl_rx_fc_data  = entry.data;
  end

  initial begin
    tl_tx_valid    = 0;
    tl_tx_port     = '0;
    tl_tx_sop      = 0;
    tl_tx_eop      = 0;
    tl_tx_last_dw  = '0;
    tl_tx_data     = '0;
    tl_rx_ready    = 0;
    tl_rx_fc_valid = 0;
    tl_rx_fc_port  = '0;
    tl_rx_fc_type  = '0;
    tl_rx_fc_hdr   = '0;
    tl_rx_fc_data  = '0;
    driven_port       = 0;
    driven_valid      = 0;
    driven_gap        = 0;
    driven_wrong_tag  = 0;
    wrong_tags_ready  = 0;
    wrong_tags_total  = 0;
    wrong_tag_request = 0;
    stall_left        = 0;
    ready_gap         = 0;
    stall_clock       = 0;
    release_q         = {};
    late_q            = {};
    late_due_q        = {};
    for (int p = 0; p < 8; p++) begin
      next_tx_id[p]   = 1;
      tlps_started[p] = 0;
      restart_seen[p] = 0;
      current[p]      = null;
      current_beat[p] = 0;
      cut_last[p]     = 0;
      assembly[p]     = {};
      assembling[p]   = 0;
      for (int t = 0; t < 3; t++) begin
        pending[p][t]       = null;
        fc_known[p][t]      = 0;
        fc_hdr_limit[p][t]  = 0;
        fc_data_limit[p][t] = 0;
        fc_hdr_inf[p][t]    = 0;
        fc_data_inf[p][t]   = 0;
        fc_hdr_used[p][t]   = 0;
        fc_data_used[p][t]  = 0;
        owed_hdr[p][t]      = 0;
        owed_data[p][t]     = 0;
      end
    end
  end

endmodule
