// ============================================================================
// dllp_tx.sv  Ack, Nak and flow-control DLLP requests
// ============================================================================

module dllp_tx
  import dll_pkg::*;
(
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic [7:0][1:0]   dl_state,
  input  logic [15:0]       cfg_ack_latency,
  input  logic [15:0]       cfg_fc_update,

  // acknowledge requests from the receive side
  input  logic              rx_ack_valid,
  input  logic [2:0]        rx_ack_port,
  input  logic [11:0]       rx_ack_seq,
  input  logic              rx_ack_nak,

  // receive credits released by the transaction layer
  input  logic              tl_rx_fc_valid,
  input  logic [2:0]        tl_rx_fc_port,
  input  logic [1:0]        tl_rx_fc_type,
  input  logic [7:0]        tl_rx_fc_hdr,
  input  logic [11:0]       tl_rx_fc_data,
  input  logic              rx_used_valid,
  input  logic [2:0]        rx_used_port,
  input  logic [1:0]        rx_used_type,
  input  logic [4:0]        rx_used_data,

  // candidate for the framer slot of next_port
  input  logic [2:0]        next_port,
  output logic              dllp_valid,
  output logic              dllp_early,
  output logic [2:0]        dllp_port,
  output logic [2:0]        dllp_kind,
  output logic [63:0]       dllp_data,

  // DLLP placed on the link
  input  logic              take_valid,
  input  logic [2:0]        take_port,
  input  logic [2:0]        take_kind,

  output logic [7:0]        fc_init2_sent,
  output logic [7:0]        ev_rx_nak_sent
);

  localparam logic [2:0] KIND_NAK    = 3'd0;
  localparam logic [2:0] KIND_ACK    = 3'd1;
  localparam logic [2:0] KIND_INIT   = 3'd2;
  localparam logic [2:0] KIND_UPDATE = 3'd5;

  // DLLP CRC-16 over the four body bytes
  function automatic logic [15:0] dllp_crc(input logic [31:0] body);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int b = 0; b < 4; b++) begin
      crc = crc ^ {8'd0, body[8*b +: 8]};
      for (int s = 0; s < 8; s++) begin
        crc = crc[0] ? ((crc >> 1) ^ 16'hD008) : (crc >> 1);
      end
    end
    return ~crc;
  endfunction

  // ==========================================================================
  // Per-port requests
  // ==========================================================================

  logic [7:0]  nak_pending;
  logic [7:0]  ack_pending;
  logic [7:0]  ack_wait;
  logic [15:0] ack_count   [8];
  logic [11:0] acknak_seq  [8];
  logic [1:0]  state_seen  [8];
  logic [2:0]  init_pending [8];
  logic [2:0]  init2_taken [8];
  logic [2:0]  update_pending [8];
  logic [1:0]  update_last [8];
  logic [7:0]  alloc_hdr   [8][3];
  logic [11:0] alloc_data  [8][3];
  logic [2:0]  hdr_finite  [8];
  logic [2:0]  data_finite [8];
  logic [7:0]  credits_fixed;

  // released credits
  // The transaction layer drives these late in the cycle, so the amounts are
  // registered before they are added. The request is raised at once, and
  // the candidate adds a release that is still in the register.
  logic        release_valid;
  logic [2:0]  release_port;
  logic [1:0]  release_type;
  logic [7:0]  release_hdr;
  logic [11:0] release_data;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= tl_rx_fc_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    release_port <= tl_rx_fc_port;
    release_type <= tl_rx_fc_type;
    release_hdr  <= tl_rx_fc_hdr;
    release_data <= tl_rx_fc_data;
  end

  // Ack and Nak requests of the previous cycle
  // A DLLP taken now was formed in that cycle, so its body misses them.
  logic        request_valid;
  logic [2:0]  request_port;
  logic        request_nak;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= rx_ack_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    request_port <= rx_ack_port;
    request_nak  <= rx_ack_nak;
  end

  logic [5:0]  init_tick;
  logic [15:0] update_count;
  logic        update_tick;

  // InitFC repeat and UpdateFC refresh timers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      init_tick    <= 6'd0;
      update_count <= 16'd0;
    end else begin
      init_tick    <= init_tick + 6'd1;
      update_count <= update_tick ? 16'd0 : update_count + 16'd1;
    end
  end

  assign update_tick = (cfg_fc_update != 16'd0) && (update_count >= cfg_fc_update - 16'd1);

  logic [31:0] body;

  logic [7:0] take_nak;
  logic [7:0] take_ack;
  logic [2:0] take_init   [8];
  logic [2:0] take_update [8];
  logic       take_second;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      take_nak[p]    = take_valid && (int'(take_port) == p) && (take_kind == KIND_NAK);
      take_ack[p]    = take_valid && (int'(take_port) == p) && (take_kind == KIND_ACK);
      take_init[p]   = 3'd0;
      take_update[p] = 3'd0;
      for (int t = 0; t < 3; t++) begin
        take_init[p][t]   = take_valid && (int'(take_port) == p) && (take_kind == KIND_INIT + 3'(t));
        take_update[p][t] = take_valid && (int'(take_port) == p) && (take_kind == KIND_UPDATE + 3'(t));
      end
    end
  end

  // an InitFC2 body in the register of the taken DLLP
  assign take_second = body[7:6] == 2'b11;

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 8; p++) begin
      logic ack_here;
      logic late_ack;
      logic late_nak;

      ack_here = rx_ack_valid && (int'(rx_ack_port) == p) && !rx_ack_nak;
      late_ack = request_valid && (int'(request_port) == p) && !request_nak;
      late_nak = request_valid && (int'(request_port) == p) && request_nak;

      if (!rst_n || (dl_state[p] == DL_INACTIVE)) begin
        nak_pending[p]    <= 1'b0;
        ack_pending[p]    <= 1'b0;
        ack_wait[p]       <= 1'b0;
        ack_count[p]      <= 16'd0;
        acknak_seq[p]     <= 12'd0;
        state_seen[p]     <= DL_INACTIVE;
        init_pending[p]   <= 3'd0;
        init2_taken[p]    <= 3'd0;
        update_pending[p] <= 3'd0;
        update_last[p]    <= 2'd2;
      end else begin

        // Nak at once, Ack after the latency of the first unacknowledged TLP,
        // or earlier when the framer has nothing else for the slot. A request
        // that came with the pick of the DLLP now taken is served again.
        if (rx_ack_valid && (int'(rx_ack_port) == p)) begin
          acknak_seq[p] <= rx_ack_seq;
        end
        if (rx_ack_valid && (int'(rx_ack_port) == p) && rx_ack_nak) begin
          nak_pending[p] <= 1'b1;
        end else if (take_nak[p] && !late_nak) begin
          nak_pending[p] <= 1'b0;
        end

        if (take_nak[p] || take_ack[p]) begin
          ack_pending[p] <= 1'b0;
          ack_wait[p]    <= 1'b0;
        end else if (ack_wait[p] && (ack_count[p] == 16'd0)) begin
          ack_pending[p] <= 1'b1;
          ack_wait[p]    <= 1'b0;
        end else if (ack_wait[p]) begin
          ack_count[p] <= ack_count[p] - 16'd1;
        end
        if ((ack_here && (take_ack[p] || take_nak[p] || (!ack_pending[p] && !ack_wait[p])))
            || (late_ack && (take_ack[p] || take_nak[p]))) begin
          ack_wait[p]  <= 1'b1;
          ack_count[p] <= cfg_ack_latency;
        end

        // InitFC sets
        // A set starts on entry to FC_INIT1 and FC_INIT2, and again every 64
        // cycles once the previous set is out, so that its order holds.
        state_seen[p] <= dl_state[p];
        if (dl_state[p] == DL_ACTIVE) begin
          init_pending[p] <= 3'd0;
        end else if (dl_state[p] != state_seen[p]) begin
          init_pending[p] <= 3'b111;
        end else if ((init_tick == 6'd0) && (init_pending[p] == 3'd0)) begin
          init_pending[p] <= 3'b111;
        end else begin
          init_pending[p] <= init_pending[p] & ~take_init[p];
        end
        if (dl_state[p] != DL_FC_INIT2) begin
          init2_taken[p] <= 3'd0;
        end else if (take_second) begin
          init2_taken[p] <= init2_taken[p] | take_init[p];
        end

        // UpdateFC requests
        // A release raises its type from FC_INIT1 on, because the partner
        // may have recorded an InitFC formed before it. The release still in
        // the register at a take came after the body was formed, so its type
        // stays raised.
        for (int t = 0; t < 3; t++) begin
          logic release_open;
          logic release_late;

          release_open = hdr_finite[p][t] || data_finite[p][t] || !credits_fixed[p];
          release_late = release_valid && (int'(release_port) == p) && (int'(release_type) == t);
          if (((dl_state[p] == DL_ACTIVE) && update_tick)
              || (tl_rx_fc_valid && (int'(tl_rx_fc_port) == p) && (int'(tl_rx_fc_type) == t) && release_open)) begin
            update_pending[p][t] <= 1'b1;
          end else if (take_update[p][t] && !release_late) begin
            update_pending[p][t] <= 1'b0;
          end
          if (take_update[p][t]) begin
            update_last[p] <= 2'(t);
          end
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      fc_init2_sent[p] = &init2_taken[p];
    end
  end

  // infinite and finite fields
  // A field with nothing released before the port first leaves DL_Inactive
  // is infinite until core reset. Its releases are then ignored, so that it
  // is advertised as 0 in every InitFC and UpdateFC.
  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 8; p++) begin
      if (!rst_n) begin
        credits_fixed[p] <= 1'b0;
      end else if (dl_state[p] != DL_INACTIVE) begin
        credits_fixed[p] <= 1'b1;
      end
    end
  end

  // credits taken and the cut
  // The used counters hold the credits of the TLPs taken on this link. The
  // partner counts afresh from the next InitFC, so a finite allocation is
  // cut to the free space in every cycle outside DL_Active and the counters
  // are cleared. A TLP that tl_rx hands over after the exit is then taken off
  // the allocation, and a release in the same cycle still adds.
  logic [7:0][2:0][7:0]  used_hdr;
  logic [7:0][2:0][11:0] used_data;
  logic [2:0]            hdr_empty  [8];
  logic [2:0]            data_empty [8];

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 8; p++) begin
      for (int t = 0; t < 3; t++) begin
        logic        use_here;
        logic        release_here;
        logic        cut;
        logic        hdr_open;
        logic        data_open;
        logic        hdr_marked;
        logic        data_marked;
        logic [7:0]  hdr_used;
        logic [11:0] data_used;
        logic [7:0]  hdr_kept;
        logic [11:0] data_kept;

        use_here     = rx_used_valid && (int'(rx_used_port) == p) && (int'(rx_used_type) == t);
        release_here = release_valid && (int'(release_port) == p) && (int'(release_type) == t);
        cut          = (dl_state[p] != DL_ACTIVE);
        hdr_open     = hdr_finite[p][t] || !credits_fixed[p];
        data_open    = data_finite[p][t] || !credits_fixed[p];
        hdr_marked   = hdr_finite[p][t] || (!credits_fixed[p] && release_here && (release_hdr != 8'd0));
        data_marked  = data_finite[p][t] || (!credits_fixed[p] && release_here && (release_data != 12'd0));
        hdr_used     = used_hdr[p][t] + {7'd0, use_here};
        data_used    = used_data[p][t] + (use_here ? 12'(rx_used_data) : 12'd0);
        hdr_kept     = alloc_hdr[p][t] + ((release_here && hdr_open) ? release_hdr : 8'd0);
        data_kept    = alloc_data[p][t] + ((release_here && data_open) ? release_data : 12'd0);

        // Both sums are ready before the state flag, which arrives late,
        // picks one. An empty finite field holds back the port's InitFC,
        // because 0 would advertise it as infinite.
        if (!rst_n) begin
          used_hdr[p][t]   <= 8'd0;
          used_data[p][t]  <= 12'd0;
          alloc_hdr[p][t]  <= 8'd0;
          alloc_data[p][t] <= 12'd0;
          hdr_finite[p][t]  <= 1'b0;
          data_finite[p][t] <= 1'b0;
          hdr_empty[p][t]   <= 1'b0;
          data_empty[p][t]  <= 1'b0;
        end else begin
          hdr_finite[p][t]  <= hdr_marked;
          data_finite[p][t] <= data_marked;
          if (cut) begin
            used_hdr[p][t]  <= 8'd0;
            used_data[p][t] <= 12'd0;
            if (hdr_open) begin
              alloc_hdr[p][t] <= hdr_kept - hdr_used;
            end
            if (data_open) begin
              alloc_data[p][t] <= data_kept - data_used;
            end
            hdr_empty[p][t]  <= hdr_marked && (hdr_kept == hdr_used);
            data_empty[p][t] <= data_marked && (data_kept == data_used);
          end else begin
            used_hdr[p][t]  <= hdr_used;
            used_data[p][t] <= data_used;
            if (hdr_open) begin
              alloc_hdr[p][t] <= hdr_kept;
            end
            if (data_open) begin
              alloc_data[p][t] <= data_kept;
            end
            hdr_empty[p][t]  <= hdr_marked && (hdr_kept == 8'd0);
            data_empty[p][t] <= data_marked && (data_kept == 12'd0);
          end
        end
      end
    end
  end

  // InitFC hold
  // A TLP taken in the cycle of the pick is not yet off the allocation, so
  // the port's InitFC waits a cycle.
  logic [7:0] init_hold;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      init_hold[p] = (hdr_empty[p] != 3'd0) || (data_empty[p] != 3'd0)
                  || (rx_used_valid && (int'(rx_used_port) == p));
    end
  end

  // ==========================================================================
  // Candidate for the next slot
  // ==========================================================================

  // UpdateFC types in turn, from the one after the last taken
  logic [1:0] update_choice [8];

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      logic [2:0] pending;
      pending = update_pending[p];
      case (update_last[p])
        2'd0:    update_choice[p] = pending[1] ? 2'd1 : (pending[2] ? 2'd2 : 2'd0);
        2'd1:    update_choice[p] = pending[2] ? 2'd2 : (pending[0] ? 2'd0 : 2'd1);
        default: update_choice[p] = pending[0] ? 2'd0 : (pending[1] ? 2'd1 : 2'd2);
      endcase
    end
  end

  logic        pick_valid;
  logic        pick_early;
  logic [2:0]  pick_kind;
  logic [1:0]  pick_type;
  logic [1:0]  pick_state;
  logic [7:0]  body0;
  logic [7:0]  body1;
  logic [7:0]  body2;
  logic [7:0]  body3;
  logic [7:0]  fc_hdr;
  logic [11:0] fc_data;
  logic [11:0] pick_seq;

  assign pick_state = dl_state[next_port];

  // InitFC only outside DL_Active and UpdateFC only in it, so that the
  // partner never sees an InitFC after an UpdateFC. In the cycle of a state
  // change the pending set still belongs to the old state, so no InitFC is
  // picked until it has been reloaded.
  always_comb begin
    pick_valid = 1'b1;
    pick_early = 1'b0;
    pick_kind  = KIND_NAK;
    pick_type  = 2'd0;
    if (nak_pending[next_port]) begin
      pick_kind = KIND_NAK;
    end else if (ack_pending[next_port]) begin
      pick_kind = KIND_ACK;
    end else if ((init_pending[next_port] != 3'd0) && !init_hold[next_port] && (pick_state != DL_ACTIVE)
                 && (pick_state == state_seen[next_port])) begin
      pick_type = init_pending[next_port][0] ? 2'd0 : (init_pending[next_port][1] ? 2'd1 : 2'd2);
      pick_kind = KIND_INIT + {1'b0, pick_type};
    end else if ((update_pending[next_port] != 3'd0) && (pick_state == DL_ACTIVE)) begin
      pick_type = update_choice[next_port];
      pick_kind = KIND_UPDATE + {1'b0, pick_type};
    end else if (ack_wait[next_port]) begin
      pick_kind  = KIND_ACK;
      pick_early = 1'b1;
    end else begin
      pick_valid = 1'b0;
    end
  end

  assign pick_seq = acknak_seq[next_port];

  // credit limit of the candidate
  // A release in the register adds only to a field that takes releases.
  logic        release_pick;
  logic        release_hdr_open;
  logic        release_data_open;
  logic [7:0]  release_sum_hdr;
  logic [11:0] release_sum_data;

  assign release_hdr_open  = hdr_finite[release_port][release_type] || !credits_fixed[release_port];
  assign release_data_open = data_finite[release_port][release_type] || !credits_fixed[release_port];
  assign release_sum_hdr   = alloc_hdr[release_port][release_type] + (release_hdr_open ? release_hdr : 8'd0);
  assign release_sum_data  = alloc_data[release_port][release_type] + (release_data_open ? release_data : 12'd0);
  assign release_pick      = release_valid && (release_port == next_port) && (release_type == pick_type);
  assign fc_hdr            = release_pick ? release_sum_hdr : alloc_hdr[next_port][pick_type];
  assign fc_data           = release_pick ? release_sum_data : alloc_data[next_port][pick_type];

  always_comb begin
    if (pick_kind == KIND_NAK || pick_kind == KIND_ACK) begin
      body0 = (pick_kind == KIND_NAK) ? 8'h10 : 8'h00;
      body1 = 8'h00;
      body2 = {4'd0, pick_seq[11:8]};
      body3 = pick_seq[7:0];
    end else begin
      if (pick_kind >= KIND_UPDATE) begin
        body0 = 8'h80 + {2'd0, pick_type, 4'd0};
      end else if (pick_state == DL_FC_INIT1) begin
        body0 = 8'h40 + {2'd0, pick_type, 4'd0};
      end else begin
        body0 = 8'hC0 + {2'd0, pick_type, 4'd0};
      end
      body1 = {2'd0, fc_hdr[7:2]};
      body2 = {fc_hdr[1:0], 2'd0, fc_data[11:8]};
      body3 = fc_data[7:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      dllp_valid <= 1'b0;
      dllp_early <= 1'b0;
      dllp_port  <= 3'd0;
      dllp_kind  <= 3'd0;
    end else begin
      dllp_valid <= pick_valid && (dl_state[next_port] != DL_INACTIVE);
      dllp_early <= pick_early;
      dllp_port  <= next_port;
      dllp_kind  <= pick_kind;
    end
  end

  // The CRC is formed after the body register, where the framer has time
  // for it, because the pick leaves no room for it in this cycle.
  logic [15:0] crc;

  always_ff @(posedge core_clk) begin
    body <= {body3, body2, body1, body0};
  end

  assign crc       = dllp_crc(body);
  assign dllp_data = {crc[15:8], crc[7:0], body, 8'hAC, 8'hF0};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ev_rx_nak_sent <= 8'd0;
    end else begin
      ev_rx_nak_sent <= take_nak;
    end
  end

endmodule
