// ============================================================================
// rx_framer.sv  Receive token decode and packet framing
// ============================================================================

module rx_framer
  import dll_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               rxm_valid,
  input  logic [2:0]         rxm_port,
  input  logic [255:0]       rxm_data,
  input  logic [7:0]         rx_stream_start,
  input  logic [7:0][1:0]    dl_state,
  input  logic [7:0][11:0]   next_rcv_seq,

  // beat at cycle 4, for the LCRC data terms
  output logic [255:0]       s4_data,

  // framed beat at cycle 5
  output logic               s5_valid,
  output logic [2:0]         s5_port,
  output logic [255:0]       s5_data,
  output logic               s5_tlp_enable,
  output logic [7:0]         s5_tail_mask,
  output logic               s5_tail_end,
  output logic               s5_tail_through,
  output logic [2:0]         s5_tail_lcrc,
  output logic [11:0]        s5_tail_seq,
  output logic               s5_tail_malformed,
  output logic               s5_whole,
  output logic [2:0]         s5_whole_stp,
  output logic [2:0]         s5_whole_lcrc,
  output logic [11:0]        s5_whole_seq,
  output logic               s5_whole_malformed,
  output logic               s5_head,
  output logic [2:0]         s5_head_stp,
  output logic [6:0]         s5_head_len,
  output logic [3:0]         s5_head_rows,
  output logic [7:0]         s5_seq_expected,
  output logic [3:0]         s5_dllp_valid,
  output logic [3:0][31:0]   s5_dllp_body,
  output logic [3:0][15:0]   s5_dllp_crc,
  output logic [7:0]         s5_framing_error
);

  // ==========================================================================
  // Cycle 3: token class of every DW
  // ==========================================================================

  logic        s3_valid;
  logic [2:0]  s3_port;
  logic [255:0] s3_data;
  logic [7:0]  s3_stp;
  logic [7:0]  s3_sdp;
  logic [7:0]  s3_single;
  logic [7:0]  s3_edb;
  logic [7:0][7:0] s3_header_len;

  logic [7:0]  class_stp;
  logic [7:0]  class_sdp;
  logic [7:0]  class_single;
  logic [7:0]  class_edb;
  logic [7:0][7:0] class_header_len;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [31:0] dw;
      logic [10:0] len;
      logic [3:0]  fcrc;
      logic        eds;
      logic [9:0]  length_field;
      logic [11:0] expected;

      dw = rxm_data[32*k +: 32];
      len = {dw[14:8], dw[7:4]};

      // framing CRC and parity of the STP length
      fcrc[0] = len[10] ^ len[7] ^ len[6] ^ len[4] ^ len[2] ^ len[1] ^ len[0];
      fcrc[1] = len[10] ^ len[9] ^ len[7] ^ len[5] ^ len[4] ^ len[3] ^ len[2];
      fcrc[2] = len[9] ^ len[8] ^ len[6] ^ len[4] ^ len[3] ^ len[2] ^ len[1];
      fcrc[3] = len[8] ^ len[7] ^ len[5] ^ len[3] ^ len[2] ^ len[1] ^ len[0];

      eds = (dw == TOKEN_EDS);
      class_stp[k] = (dw[3:0] == 4'hF)
                     && !eds
                     && (dw[23:20] == fcrc)
                     && (dw[15] == ^{len, fcrc})
                     && (len >= 11'd5)
                     && (len <= 11'd72);
      class_sdp[k] = (dw[15:0] == TOKEN_SDP);
      class_edb[k] = (dw == TOKEN_EDB);
      class_single[k] = (dw == 32'd0) || eds || class_edb[k];

      // link length implied by the DW if it is header DW0
      length_field = {dw[17:16], dw[31:24]};
      expected = 12'd5 + {11'd0, dw[5]} + {11'd0, dw[23]};
      if (dw[6]) begin
        expected = expected + {2'd0, length_field};
      end
      if ((dw[6] && length_field == 10'd0) || expected > 12'd255) begin
        class_header_len[k] = 8'd255;
      end else begin
        class_header_len[k] = expected[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= rxm_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_port       <= rxm_port;
    s3_data       <= rxm_data;
    s3_stp        <= class_stp;
    s3_sdp        <= class_sdp;
    s3_single     <= class_single;
    s3_edb        <= class_edb;
    s3_header_len <= class_header_len;
  end

  // ==========================================================================
  // Cycle 4: framing for every entry point
  // ==========================================================================

  // Entry e assumes that the first token of the beat is at DW e. The loop in
  // cycle 5 only selects one entry, so the token chain stays out of the loop.

  logic [7:0][6:0] stp_len;
  logic [7:0][3:0] stp_rows;

  // Hold-buffer rows of the TLP behind an STP in DW k, with its data placed
  // from the DW after the STP, or from column 0 after an STP in DW 7.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      stp_len[k] = {s3_data[32*k+8 +: 3], s3_data[32*k+4 +: 4]};
      stp_rows[k] = 4'((8'(stp_len[k]) + 8'((k + 1) % 8) + 8'd5) >> 3);
    end
  end

  logic [7:0]      chain_error;
  logic [7:0]      chain_whole;
  logic [7:0][2:0] chain_whole_stp;
  logic [7:0][2:0] chain_whole_lcrc;
  logic [7:0]      chain_head;
  logic [7:0][2:0] chain_head_stp;
  logic [7:0][7:0] chain_dllp_end;
  logic [7:0][6:0] chain_exit_rem;
  logic [7:0]      chain_exit_tlp;
  logic [7:0]      chain_exit_dllp;
  logic [7:0]      chain_exit_end7;
  logic [7:0]      stp_malformed;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      logic [8:0] start;
      logic [7:0] tlp_end;
      logic [7:0] dllp_end_chain;
      logic       alive;

      start = '0;
      start[e] = 1'b1;
      tlp_end = '0;
      dllp_end_chain = '0;
      alive = 1'b1;
      chain_error[e] = 1'b0;
      chain_whole[e] = 1'b0;
      chain_whole_stp[e] = '0;
      chain_whole_lcrc[e] = '0;
      chain_head[e] = 1'b0;
      chain_head_stp[e] = '0;
      chain_exit_rem[e] = '0;
      chain_exit_tlp[e] = 1'b0;
      chain_exit_dllp[e] = 1'b0;

      for (int p = 0; p < 8; p++) begin
        if (alive && start[p]) begin
          if (s3_stp[p]) begin
            if ({1'b0, stp_len[p]} + 8'(p) <= 8'd8) begin
              chain_whole[e] = 1'b1;
              chain_whole_stp[e] = 3'(p);
              chain_whole_lcrc[e] = 3'(stp_len[p] + 7'(p) - 7'd1);
              tlp_end[3'(stp_len[p] + 7'(p) - 7'd1)] = 1'b1;
              start[4'(stp_len[p] + 7'(p))] = 1'b1;
            end else begin
              chain_head[e] = 1'b1;
              chain_head_stp[e] = 3'(p);
              chain_exit_rem[e] = stp_len[p] + 7'(p) - 7'd8;
              chain_exit_tlp[e] = 1'b1;
            end
          end else if (s3_sdp[p]) begin
            if (p == 7) begin
              chain_exit_rem[e] = 7'd1;
              chain_exit_dllp[e] = 1'b1;
            end else begin
              dllp_end_chain[p+1] = 1'b1;
              start[p+2] = 1'b1;
            end
          end else if (s3_single[p] && !(s3_edb[p] && p != e && !tlp_end[(p+7)%8])) begin
            start[p+1] = 1'b1;
          end else begin
            chain_error[e] = 1'b1;
            alive = 1'b0;
          end
        end
      end

      chain_exit_end7[e] = tlp_end[7];
      chain_dllp_end[e] = dllp_end_chain;
    end
  end

  // length check of each STP against the header DW behind it
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      stp_malformed[p] = (stp_len[p] > 7'(MAX_TLP_DW));
      if (p < 7) begin
        if (s3_header_len[(p+1)%8] != {1'b0, stp_len[p]}) begin
          stp_malformed[p] = 1'b1;
        end
      end
    end
  end

  logic            s4_valid;
  logic [2:0]      s4_port;
  logic [7:0]      s4_edb;
  logic [7:0]      s4_header_len0;
  logic [7:0]      s4_error;
  logic [7:0]      s4_whole;
  logic [7:0][2:0] s4_whole_stp;
  logic [7:0][2:0] s4_whole_lcrc;
  logic [7:0]      s4_head;
  logic [7:0][2:0] s4_head_stp;
  logic [7:0][7:0] s4_dllp_end;
  logic [7:0][6:0] s4_exit_rem;
  logic [7:0]      s4_exit_tlp;
  logic [7:0]      s4_exit_dllp;
  logic [7:0]      s4_exit_end7;
  logic [7:0]      s4_malformed;
  logic [7:0][3:0] s4_stp_rows;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_port        <= s3_port;
    s4_data        <= s3_data;
    s4_edb         <= s3_edb;
    s4_header_len0 <= s3_header_len[0];
    s4_error       <= chain_error;
    s4_whole       <= chain_whole;
    s4_whole_stp   <= chain_whole_stp;
    s4_whole_lcrc  <= chain_whole_lcrc;
    s4_head        <= chain_head;
    s4_head_stp    <= chain_head_stp;
    s4_dllp_end    <= chain_dllp_end;
    s4_exit_rem    <= chain_exit_rem;
    s4_exit_tlp    <= chain_exit_tlp;
    s4_exit_dllp   <= chain_exit_dllp;
    s4_exit_end7   <= chain_exit_end7;
    s4_malformed   <= stp_malformed;
    s4_stp_rows    <= stp_rows;
  end

  // ==========================================================================
  // Cycle 5: per-port framing state
  // ==========================================================================

  // context after the beat for every entry point, decoded so that the loop
  // reads it directly
  logic [7:0]       exit_in_tlp;
  logic [7:0]       exit_through;
  logic [7:0]       exit_last8;
  logic [7:0][2:0]  exit_entry;
  logic [7:0]       exit_after_tlp;
  logic [7:0]       head_last;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      logic [6:0] r;

      r = s4_exit_rem[e];
      exit_in_tlp[e] = s4_exit_tlp[e] && (r != 7'd0);
      exit_through[e] = exit_in_tlp[e] && (r > 7'd8);
      exit_last8[e] = exit_in_tlp[e] && (r == 7'd8);
      exit_entry[e] = (r >= 7'd8) ? 3'd0 : r[2:0];
      exit_after_tlp[e] = (exit_in_tlp[e] && r <= 7'd7) || (r == 7'd0 && s4_exit_end7[e]);
      head_last[e] = (s4_head_stp[e] == 3'd7);
    end
  end

  logic [7:0]       ctx_ignore;
  logic [7:0][6:0]  ctx_rem;
  logic [7:0]       ctx_dllp;
  logic [7:0]       ctx_header_pending;
  logic [7:0]       ctx_in_tlp;
  logic [7:0]       ctx_through;
  logic [7:0]       ctx_last8;
  logic [7:0][2:0]  ctx_entry;
  logic [7:0]       ctx_after_tlp;
  logic [7:0][15:0] ctx_dllp_half;
  logic [7:0][11:0] ctx_seq;
  logic [7:0]       ctx_malformed;

  logic [6:0]  rem;
  logic        in_tlp;
  logic        in_dllp;
  logic        malformed_now;
  logic        header_mismatch;
  logic [2:0]  entry;
  logic        through;
  logic        entry_after_tlp;
  logic        error_now;
  logic        head_now;
  logic [2:0]  head_stp_now;
  logic [7:0]  dllp_end;

  logic        next_ignore;
  logic [6:0]  next_rem;
  logic        next_dllp;
  logic        next_header_pending;
  logic        next_in_tlp;
  logic        next_through;
  logic        next_last8;
  logic [2:0]  next_entry;
  logic        next_after_tlp;
  logic        last8;
  logic        s5_head_malformed;
  logic [11:0] s5_head_seq;
  logic        forward;
  logic [11:0] seq_now;

  // The sequence number and malformed flag of a TLP in progress are written
  // back from the cycle-5 registers to keep them out of the context loop. A
  // beat of the same port right behind takes them from those registers.
  always_comb begin
    forward = s5_valid && (s5_port == s4_port);
    if (forward) begin
      seq_now = s5_head ? s5_head_seq : s5_tail_seq;
      malformed_now = s5_head ? s5_head_malformed : s5_tail_malformed;
    end else begin
      seq_now = ctx_seq[s4_port];
      malformed_now = ctx_malformed[s4_port];
    end
  end

  always_comb begin
    rem = ctx_rem[s4_port];
    in_tlp = ctx_in_tlp[s4_port];
    in_dllp = ctx_dllp[s4_port];
    through = ctx_through[s4_port];
    last8 = ctx_last8[s4_port];
    entry = ctx_entry[s4_port];
    entry_after_tlp = ctx_after_tlp[s4_port];

    // header DW0 of a TLP whose STP closed the previous beat
    header_mismatch = ctx_header_pending[s4_port] && (s4_header_len0 != {1'b0, rem} + 8'd1);

    error_now = !through
                && !last8
                && (s4_error[entry] || (s4_edb[entry] && !entry_after_tlp));
    head_now = !through && !last8 && s4_head[entry];
    head_stp_now = s4_head_stp[entry];

    dllp_end = '0;
    if (!through && !last8 && !error_now) begin
      dllp_end = s4_dllp_end[entry];
    end
    if (in_dllp) begin
      dllp_end[0] = 1'b1;
    end

    // next state
    next_ignore = 1'b0;
    next_rem = '0;
    next_dllp = 1'b0;
    next_header_pending = 1'b0;
    next_in_tlp = 1'b0;
    next_through = 1'b0;
    next_last8 = 1'b0;
    next_entry = 3'd0;
    next_after_tlp = 1'b0;
    if (through) begin
      next_rem = rem - 7'd8;
      next_in_tlp = 1'b1;
      next_through = (rem > 7'd16);
      next_last8 = (rem == 7'd16);
      next_entry = (rem >= 7'd16) ? 3'd0 : rem[2:0];
      next_after_tlp = (rem <= 7'd15);
    end else if (last8) begin
      next_after_tlp = 1'b1;
    end else if (error_now) begin
      next_ignore = 1'b1;
    end else begin
      next_rem = s4_exit_rem[entry];
      next_dllp = s4_exit_dllp[entry];
      next_in_tlp = exit_in_tlp[entry];
      next_through = exit_through[entry];
      next_last8 = exit_last8[entry];
      next_entry = exit_entry[entry];
      next_after_tlp = exit_after_tlp[entry];
      if (head_now) begin
        next_header_pending = head_last[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (!rst_n) begin
        ctx_ignore[p] <= 1'b1;
        ctx_rem[p] <= '0;
        ctx_dllp[p] <= 1'b0;
        ctx_header_pending[p] <= 1'b0;
        ctx_in_tlp[p] <= 1'b0;
        ctx_through[p] <= 1'b0;
        ctx_last8[p] <= 1'b0;
        ctx_entry[p] <= 3'd0;
        ctx_after_tlp[p] <= 1'b0;
      end else if (rx_stream_start[p]) begin
        ctx_ignore[p] <= 1'b0;
        ctx_rem[p] <= '0;
        ctx_dllp[p] <= 1'b0;
        ctx_header_pending[p] <= 1'b0;
        ctx_in_tlp[p] <= 1'b0;
        ctx_through[p] <= 1'b0;
        ctx_last8[p] <= 1'b0;
        ctx_entry[p] <= 3'd0;
        ctx_after_tlp[p] <= 1'b0;
      end else if (s4_valid && s4_port == 3'(p) && !ctx_ignore[p]) begin
        ctx_ignore[p] <= next_ignore;
        ctx_rem[p] <= next_rem;
        ctx_dllp[p] <= next_dllp;
        ctx_header_pending[p] <= next_header_pending;
        ctx_in_tlp[p] <= next_in_tlp;
        ctx_through[p] <= next_through;
        ctx_last8[p] <= next_last8;
        ctx_entry[p] <= next_entry;
        ctx_after_tlp[p] <= next_after_tlp;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (s4_valid && s4_port == 3'(p)) begin
        ctx_dllp_half[p] <= s4_data[255:240];
      end
      if (s5_valid && s5_port == 3'(p)) begin
        ctx_seq[p] <= s5_head ? s5_head_seq : s5_tail_seq;
        ctx_malformed[p] <= s5_head ? s5_head_malformed : s5_tail_malformed;
      end
    end
  end

  // framed beat
  logic       active_now;
  logic       tlp_enable_now;
  logic [7:0] tail_mask_now;

  // TLPs are taken from FC_INIT2 on. A partner that is already DL_Active may
  // send a TLP right behind its UpdateFC, which moves dl_state to DL_Active
  // only several cycles after the TLP has passed this stage.
  always_comb begin
    active_now = s4_valid && !ctx_ignore[s4_port];
    tlp_enable_now = (dl_state[s4_port] == DL_FC_INIT2) || (dl_state[s4_port] == DL_ACTIVE);
    tail_mask_now = '0;
    if (in_tlp) begin
      tail_mask_now = through ? 8'hFF : 8'((9'd1 << rem) - 9'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s5_framing_error <= '0;
    end else begin
      s5_valid <= active_now;
      s5_framing_error <= '0;
      if (active_now && error_now) begin
        s5_framing_error[s4_port] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    s5_port            <= s4_port;
    s5_data            <= s4_data;
    s5_tlp_enable      <= tlp_enable_now;
    s5_tail_mask       <= tail_mask_now;
    s5_tail_end        <= in_tlp && !through;
    s5_tail_through    <= through;
    s5_tail_lcrc       <= 3'(rem - 7'd1);
    s5_tail_seq        <= seq_now;
    s5_tail_malformed  <= malformed_now || header_mismatch;
    s5_whole           <= !through && !last8 && !error_now && s4_whole[entry];
    s5_whole_stp       <= s4_whole_stp[entry];
    s5_whole_lcrc      <= s4_whole_lcrc[entry];
    s5_whole_seq       <= {s4_data[32*s4_whole_stp[entry]+16 +: 4], s4_data[32*s4_whole_stp[entry]+24 +: 8]};
    s5_whole_malformed <= s4_malformed[s4_whole_stp[entry]];
    s5_head            <= head_now && !error_now;
    s5_head_stp        <= head_stp_now;
    s5_head_len        <= {s4_data[32*head_stp_now+8 +: 3], s4_data[32*head_stp_now+4 +: 4]};
    s5_head_rows       <= s4_stp_rows[head_stp_now];
    s5_head_seq        <= {s4_data[32*head_stp_now+16 +: 4], s4_data[32*head_stp_now+24 +: 8]};
    s5_head_malformed  <= s4_malformed[head_stp_now];
  end

  // Bit k is set when an STP in DW k would carry NEXT_RCV_SEQ of the port.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      s5_seq_expected[k] <= ({s4_data[32*k+16 +: 4], s4_data[32*k+24 +: 8]} == next_rcv_seq[s4_port]);
    end
  end

  // DLLP slots: slot j holds the DLLP that ends at DW 2j or 2j+1
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      logic [15:0] first;
      logic [31:0] second;

      if (dllp_end[2*j+1]) begin
        first = s4_data[64*j+16 +: 16];
        second = s4_data[64*j+32 +: 32];
      end else begin
        first = (j == 0) ? ctx_dllp_half[s4_port] : s4_data[64*j-16 +: 16];
        second = s4_data[64*j +: 32];
      end
      s5_dllp_valid[j] <= active_now && (dllp_end[2*j] || dllp_end[2*j+1]) && (dl_state[s4_port] != DL_INACTIVE);
      s5_dllp_body[j] <= {second[15:0], first};
      s5_dllp_crc[j] <= second[31:16];
    end
  end

endmodule
