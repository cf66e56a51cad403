// ============================================================================
// tx_ingress.sv  Transaction-layer beat capture and slot grant
// ============================================================================

module tx_ingress
  import dll_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic [1:0]   port_mode,
  input  logic [2:0]   slot_port,
  input  logic [2:0]   next_port,

  // transaction layer
  input  logic         tl_tx_valid,
  input  logic [2:0]   tl_tx_port,
  input  logic         tl_tx_sop,
  input  logic         tl_tx_eop,
  input  logic [2:0]   tl_tx_last_dw,
  input  logic [255:0] tl_tx_data,
  output logic         tl_tx_ready,

  // hold-off from the sequencer and replay control
  input  logic [7:0]   port_block,
  input  logic [7:0]   slot_need,
  input  logic         start_block,
  input  logic [2:0]   start_limit,
  input  logic [7:0]   pad_block,
  input  logic         gap_taken,
  input  logic [7:0]   port_flush,

  // skid accounting
  input  logic         release_slot,
  input  logic         take_valid,
  input  logic [2:0]   take_port,
  input  logic         take_pair,
  output logic [7:0]   port_in_flight,

  // registered beat
  output logic         i_grant,
  output logic         i_ready,
  output logic         i_valid,
  output logic         i_tag_err,
  output logic         i_sop,
  output logic         i_eop,
  output logic [3:0]   i_beat_dw,
  output logic [2:0]   i_port,
  output logic [255:0] i_data,

  // header fields of the registered beat, valid with i_sop
  output logic [1:0]   i_class,
  output logic [4:0]   i_credits,
  output logic [16:1]  i_credits_reach,
  output logic         i_malformed,
  output logic [6:0]   i_tlp_dw,
  output logic         i_shape_err
);

  logic       grant_q;
  logic       transfer;
  logic       long_end;
  logic [7:0] in_tlp;
  logic [7:0] in_tlp_next;
  logic [7:0] tail_wait;
  logic [7:0] tail_wait_next;
  logic [7:0] void_wait;
  logic [7:0] void_wait_next;
  logic       gap_at_pins;
  logic [3:0] port_count [8];
  logic [3:0] port_budget;
  logic [3:0] pending;
  logic       budget_ok;
  logic       tl_allowed;
  logic       grant_next;
  logic       ready_next;

  // pins
  assign transfer = tl_tx_ready && tl_tx_valid && (tl_tx_port == slot_port);
  assign long_end = transfer && tl_tx_eop && (tl_tx_last_dw[2:1] == 2'b11);

  // A slot with ready high and no beat inside a TLP is a gap. The sequencer
  // pads that TLP in the following slots, so no new TLP may start until it
  // has seen the gap and taken over with its own padding flag.
  assign gap_at_pins = tl_tx_ready && !transfer && in_tlp[slot_port];

  // A last beat of seven or eight DWs leaves its LCRC for a tail chunk, which
  // takes the port's next granted slot, so the transaction layer waits for it.
  always_comb begin
    in_tlp_next    = in_tlp;
    tail_wait_next = tail_wait;
    void_wait_next = void_wait;
    if (gap_taken) begin
      void_wait_next[i_port] = 1'b0;
    end
    if (gap_at_pins) begin
      void_wait_next[slot_port] = 1'b1;
    end
    if (grant_q) begin
      tail_wait_next[slot_port] = 1'b0;
    end
    if (transfer) begin
      in_tlp_next[slot_port] = tl_tx_sop ? !tl_tx_eop : (in_tlp[slot_port] && !tl_tx_eop);
    end
    if (long_end) begin
      tail_wait_next[slot_port] = 1'b1;
    end
    in_tlp_next    = in_tlp_next & ~port_flush;
    tail_wait_next = tail_wait_next & ~port_flush;
    void_wait_next = void_wait_next & ~port_flush;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_tlp    <= 8'd0;
      tail_wait <= 8'd0;
      void_wait <= 8'd0;
    end else begin
      in_tlp    <= in_tlp_next;
      tail_wait <= tail_wait_next;
      void_wait <= void_wait_next;
    end
  end

  // Each port may hold 8/N chunks between this grant and the framer, and an
  // x1 port more, so that the framer's pairing can make up a stall at an
  // ordered set. A port is held off only by its own chunks, so a held-off
  // port always has a chunk ready for each of its framer slots until new
  // beats arrive.
  assign port_budget = (port_mode == MODE_X1X8) ? 4'(X1_CHUNK_BUDGET) : (4'd8 >> port_mode);
  assign pending     = ((port_mode == MODE_X8) && grant_q) ? 4'd1 : 4'd0;
  assign budget_ok   = ({1'b0, port_count[next_port]} + {1'b0, pending} + 5'd1 <= {1'b0, port_budget})
                    && !port_flush[next_port];

  // TLP starts of the next slot's port that replay control has not yet
  // counted: one at the pins and one in the beat register
  logic start_at_pins;
  logic start_in_register;
  logic table_full;

  assign start_at_pins     = transfer && tl_tx_sop && (slot_port == next_port);
  assign start_in_register = i_valid && i_sop && (i_port == next_port);
  assign table_full        = (start_at_pins && start_in_register) ? start_limit[2]
                           : (start_at_pins || start_in_register) ? start_limit[1]
                           : start_limit[0];

  // Slots are granted for beats and for the sequencer's own pad and tail
  // items, and only then, so an idle port drains to zero.
  assign tl_allowed = !port_block[next_port]
                   && !((start_block || table_full || pad_block[next_port] || void_wait_next[next_port])
                        && !in_tlp_next[next_port])
                   && !tail_wait_next[next_port];
  assign grant_next = budget_ok && (tl_allowed || slot_need[next_port] || tail_wait_next[next_port]);
  assign ready_next = budget_ok && tl_allowed;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      grant_q     <= 1'b0;
      tl_tx_ready <= 1'b0;
    end else begin
      grant_q     <= grant_next;
      tl_tx_ready <= ready_next;
    end
  end

  // beat register at the north edge
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      i_grant   <= 1'b0;
      i_ready   <= 1'b0;
      i_valid   <= 1'b0;
      i_tag_err <= 1'b0;
      i_sop     <= 1'b0;
      i_eop     <= 1'b0;
      i_port    <= 3'd0;
    end else begin
      i_grant   <= grant_q;
      i_ready   <= tl_tx_ready;
      i_valid   <= transfer;
      i_tag_err <= tl_tx_ready && tl_tx_valid && (tl_tx_port != slot_port);
      i_sop     <= tl_tx_sop;
      i_eop     <= tl_tx_eop;
      i_port    <= slot_port;
    end
  end

  always_ff @(posedge core_clk) begin
    i_data <= tl_tx_data;
  end

  // ==========================================================================
  // Header decode
  // ==========================================================================

  // The header is decoded ahead of the beat register, because the credit
  // guard in the sequencer has no room for it after the per-port select.
  logic [1:0] fmt;
  logic [4:0] tlp_type;
  logic       digest;
  logic [9:0] length;
  logic       malformed;
  logic [6:0] data_dw;
  logic [1:0] head_class;

  assign fmt       = tl_tx_data[6:5];
  assign tlp_type  = tl_tx_data[4:0];
  assign digest    = tl_tx_data[23];
  assign length    = {tl_tx_data[17:16], tl_tx_data[31:24]};
  assign malformed = fmt[1] && ((length == 10'd0) || (length > 10'd64));
  assign data_dw   = (fmt[1] && !malformed) ? length[6:0] : 7'd0;

  always_comb begin
    if ((fmt[1] && tlp_type == 5'b00000) || (tlp_type[4:3] == 2'b10)) begin
      head_class = FC_POSTED;
    end else if (tlp_type == 5'b01010) begin
      head_class = FC_COMPLETION;
    end else begin
      head_class = FC_NONPOSTED;
    end
  end

  // A first beat whose length disagrees with its header is found here, so
  // the sequencer sees it as a flag next to the credit check.
  logic [3:0] beat_dw;
  logic [6:0] tlp_dw;
  logic       shape_err;

  assign beat_dw   = tl_tx_eop ? ({1'b0, tl_tx_last_dw} + 4'd1) : 4'd8;
  assign tlp_dw    = 7'd3 + {6'd0, fmt[0]} + data_dw + {6'd0, digest};
  assign shape_err = (tlp_dw <= 7'd8) ? (!tl_tx_eop || ({3'd0, beat_dw} != tlp_dw)) : tl_tx_eop;

  // Bit k of the reach vector is set when the TLP needs at least k data
  // credits. The sequencer indexes it with its counter instead of comparing.
  logic [16:1] credits_reach;

  always_comb begin
    for (int k = 1; k <= 16; k++) begin
      credits_reach[k] = (data_dw >= 7'(4 * k - 3));
    end
  end

  always_ff @(posedge core_clk) begin
    i_class         <= head_class;
    i_credits       <= 5'((data_dw + 7'd3) >> 2);
    i_credits_reach <= credits_reach;
    i_malformed     <= malformed;
    i_tlp_dw        <= tlp_dw;
    i_beat_dw       <= beat_dw;
    i_shape_err     <= shape_err;
  end

  // chunks per port: one per granted slot, returned by the sequencer when the
  // slot carried nothing and by the framer when it takes the chunk, or two
  // when it pairs
  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 8; p++) begin
      if (!rst_n || port_flush[p]) begin
        port_count[p] <= 4'd0;
      end else begin
        logic [3:0] count_base;

        // The sequencer's return comes late, so it only selects.
        count_base = port_count[p]
                   + {3'd0, (grant_q && (int'(slot_port) == p))}
                   - {2'd0, (take_valid && take_pair && (int'(take_port) == p)),
                            (take_valid && !take_pair && (int'(take_port) == p))};
        port_count[p] <= (release_slot && (int'(i_port) == p)) ? (count_base - 4'd1) : count_base;
      end
    end
  end

  // A grant made in the cycle that a replay is requested reaches the count
  // a cycle late, so it is added here to keep the drain from missing it.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      port_in_flight[p] = (port_count[p] != 4'd0) || (grant_q && (int'(slot_port) == p));
    end
  end

endmodule
