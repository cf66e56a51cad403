// ============================================================================
// dllp_rx.sv  Received DLLP check and decode
// ============================================================================

module dllp_rx
  import dll_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0][1:0]  dl_state,

  // DLLP slots at cycle 5
  input  logic [2:0]       s5_port,
  input  logic [3:0]       s5_dllp_valid,
  input  logic [3:0][31:0] s5_dllp_body,
  input  logic [3:0][15:0] s5_dllp_crc,

  // Ack and Nak
  output logic             dl_acknak_valid,
  output logic [2:0]       dl_acknak_port,
  output logic [11:0]      dl_acknak_seq,
  output logic             dl_acknak_nak,

  // partner credit limits
  output logic             fc_limit_valid,
  output logic [2:0]       fc_limit_port,
  output logic [1:0]       fc_limit_type,
  output logic [7:0]       fc_limit_hdr,
  output logic [11:0]      fc_limit_data,
  output logic             fc_init_valid,
  output logic [2:0]       fc_init_port,
  output logic [1:0]       fc_init_type,
  output logic             fc_init_2,
  output logic             tl_tx_fc_valid,
  output logic [2:0]       tl_tx_fc_port,
  output logic [1:0]       tl_tx_fc_type,
  output logic [7:0]       tl_tx_fc_hdr,
  output logic [11:0]      tl_tx_fc_data,

  output logic [7:0][2:0]  ev_rx_bad_dllp
);

  // ==========================================================================
  // Cycle 6: CRC-16
  // ==========================================================================

  function automatic logic [15:0] crc16(input logic [31:0] body);
    logic [15:0] c;
    c = 16'hFFFF;
    for (int b = 0; b < 4; b++) begin
      c[7:0] = c[7:0] ^ body[8*b +: 8];
      for (int i = 0; i < 8; i++) begin
        c = (c >> 1) ^ ({16{c[0]}} & 16'hD008);
      end
    end
    return ~c;
  endfunction

  logic [2:0]       s6_port;
  logic [3:0]       s6_good;
  logic [3:0]       s6_bad;
  logic [3:0][31:0] s6_body;
  logic [3:0]       s6_ack;
  logic [3:0]       s6_nak;
  logic [3:0][2:0]  s6_fc;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (!rst_n) begin
        s6_good[j] <= 1'b0;
        s6_bad[j] <= 1'b0;
      end else begin
        s6_good[j] <= s5_dllp_valid[j] && (crc16(s5_dllp_body[j]) == s5_dllp_crc[j]);
        s6_bad[j] <= s5_dllp_valid[j] && (crc16(s5_dllp_body[j]) != s5_dllp_crc[j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    s6_port <= s5_port;
    s6_body <= s5_dllp_body;
    for (int j = 0; j < 4; j++) begin
      logic [7:0] kind;

      kind = s5_dllp_body[j][7:0];
      s6_ack[j] <= (kind == 8'h00);
      s6_nak[j] <= (kind == 8'h10);
      for (int t = 0; t < 3; t++) begin
        s6_fc[j][t] <= kind[3:0] == 4'h0 && kind[7:6] != 2'b00 && kind[5:4] == 2'(t);
      end
    end
  end

  // ==========================================================================
  // Cycle 7: Ack and Nak, credit table
  // ==========================================================================

  logic       acknak_seen;
  logic       acknak_nak;
  logic [11:0] acknak_seq;

  always_comb begin
    acknak_seen = 1'b0;
    acknak_nak = 1'b0;
    acknak_seq = '0;
    for (int j = 0; j < 4; j++) begin
      logic [11:0] seq_field;

      seq_field = {4'(s6_body[j] >> 16), 8'(s6_body[j] >> 24)};

      // An Ack behind a Nak in the same beat is not reported, because it
      // would hide the Nak. The partner cannot acknowledge anything newer
      // before the replay reaches it.
      if (s6_good[j] && (s6_nak[j] || (s6_ack[j] && !acknak_nak))) begin
        acknak_seen = 1'b1;
        acknak_nak = s6_nak[j];
        acknak_seq = seq_field;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dl_acknak_valid <= 1'b0;
      ev_rx_bad_dllp <= '0;
    end else begin
      dl_acknak_valid <= acknak_seen;
      ev_rx_bad_dllp <= '0;
      ev_rx_bad_dllp[s6_port] <= 3'(s6_bad[0]) + 3'(s6_bad[1]) + 3'(s6_bad[2]) + 3'(s6_bad[3]);
    end
  end

  always_ff @(posedge clk) begin
    dl_acknak_port <= s6_port;
    dl_acknak_seq  <= acknak_seq;
    dl_acknak_nak  <= acknak_nak;
  end

  // Credit limits are cumulative, so updates to one port and type that are
  // not yet reported are merged: the table keeps the latest value and a flag,
  // and one flagged entry leaves per cycle. No limit is lost at any DLLP rate.

  logic [23:0]       fc_known;
  logic [23:0]       fc_second;
  logic [23:0]       fc_pending;
  logic [23:0][7:0]  fc_hdr;
  logic [23:0][11:0] fc_data;

  logic [2:0]        fc_hit;
  logic [2:0]        fc_hit_second;
  logic [2:0][7:0]   fc_new_hdr;
  logic [2:0][11:0]  fc_new_data;

  always_comb begin
    fc_hit = '0;
    fc_hit_second = '0;
    fc_new_hdr = '0;
    fc_new_data = '0;
    for (int j = 0; j < 4; j++) begin
      logic [7:0]  hdr_field;
      logic [11:0] data_field;

      hdr_field = {6'(s6_body[j] >> 8), 2'(s6_body[j] >> 22)};
      data_field = {4'(s6_body[j] >> 16), 8'(s6_body[j] >> 24)};
      for (int t = 0; t < 3; t++) begin
        if (s6_good[j] && s6_fc[j][t]) begin
          fc_hit[t] = 1'b1;
          fc_hit_second[t] = fc_hit_second[t] || s6_body[j][7];
          fc_new_hdr[t] = hdr_field;
          fc_new_data[t] = data_field;
        end
      end
    end
  end

  // Round robin over the 24 entries. The mask holds the entries above the
  // last one sent, and the lowest pending entry is taken from the masked set
  // or, if that is empty, from all of them.
  logic [23:0] emit_mask;
  logic [23:0] masked_pending;
  logic [23:0] candidates;
  logic [23:0] grant;
  logic [23:0] grant_mask;
  logic        emit_valid;
  logic [4:0]  emit_index;

  always_comb begin
    logic seen;
    logic passed;

    masked_pending = fc_pending & emit_mask;
    candidates = (masked_pending != '0) ? masked_pending : fc_pending;
    emit_valid = (fc_pending != '0);

    seen = 1'b0;
    for (int e = 0; e < 24; e++) begin
      grant[e] = candidates[e] && !seen;
      seen = seen || candidates[e];
    end

    emit_index = '0;
    for (int e = 0; e < 24; e++) begin
      emit_index = emit_index | ({5{grant[e]}} & 5'(e));
    end

    passed = 1'b0;
    for (int e = 0; e < 24; e++) begin
      grant_mask[e] = passed;
      passed = passed || grant[e];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 24; e++) begin
      logic        updated;
      logic [2:0]  port;
      logic [1:0]  kind;

      port = 3'(e / 3);
      kind = 2'(e % 3);
      updated = fc_hit[kind]
                && s6_port == port
                && (!fc_known[e]
                    || (fc_hit_second[kind] && !fc_second[e])
                    || fc_new_hdr[kind] != fc_hdr[e]
                    || fc_new_data[kind] != fc_data[e]);

      if (!rst_n || dl_state[port] == DL_INACTIVE) begin
        fc_known[e] <= 1'b0;
        fc_second[e] <= 1'b0;
        fc_pending[e] <= 1'b0;
      end else if (updated) begin
        fc_known[e] <= 1'b1;
        fc_second[e] <= fc_second[e] || fc_hit_second[kind];
        fc_pending[e] <= 1'b1;
      end else if (grant[e]) begin
        fc_pending[e] <= 1'b0;
      end

      if (updated) begin
        fc_hdr[e] <= fc_new_hdr[kind];
        fc_data[e] <= fc_new_data[kind];
      end
    end
  end

  // The granted entry is read in the next cycle. An update landing in
  // between is sent then and again later, which is harmless because limits
  // are cumulative.
  logic       emit_taken;
  logic [4:0] emit_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_mask <= '0;
      emit_taken <= 1'b0;
      fc_limit_valid <= 1'b0;
    end else begin
      if (emit_valid) begin
        emit_mask <= grant_mask;
      end
      emit_taken <= emit_valid;
      fc_limit_valid <= emit_taken;
    end
  end

  always_ff @(posedge clk) begin
    emit_entry    <= emit_index;
    fc_limit_port <= 3'(emit_entry / 5'd3);
    fc_limit_type <= 2'(emit_entry % 5'd3);
    fc_limit_hdr  <= fc_hdr[emit_entry];
    fc_limit_data <= fc_data[emit_entry];
    fc_init_2     <= fc_second[emit_entry];
  end

  assign fc_init_valid  = fc_limit_valid;
  assign fc_init_port   = fc_limit_port;
  assign fc_init_type   = fc_limit_type;
  assign tl_tx_fc_valid = fc_limit_valid;
  assign tl_tx_fc_port  = fc_limit_port;
  assign tl_tx_fc_type  = fc_limit_type;
  assign tl_tx_fc_hdr   = fc_limit_hdr;
  assign tl_tx_fc_data  = fc_limit_data;

endmodule
