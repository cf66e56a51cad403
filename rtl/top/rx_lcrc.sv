// ============================================================================
// rx_lcrc.sv  Receive LCRC check and sequence verdict
// ============================================================================

module rx_lcrc
  import dll_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0][1:0]  dl_state,

  // beat at cycle 4
  input  logic [255:0]     s4_data,

  // framed beat at cycle 5
  input  logic             s5_valid,
  input  logic [2:0]       s5_port,
  input  logic             s5_tlp_enable,
  input  logic [7:0]       s5_tail_mask,
  input  logic             s5_tail_end,
  input  logic             s5_tail_through,
  input  logic [2:0]       s5_tail_lcrc,
  input  logic [11:0]      s5_tail_seq,
  input  logic             s5_tail_malformed,
  input  logic             s5_whole,
  input  logic [2:0]       s5_whole_stp,
  input  logic [2:0]       s5_whole_lcrc,
  input  logic [11:0]      s5_whole_seq,
  input  logic             s5_whole_malformed,
  input  logic             s5_head,
  input  logic [2:0]       s5_head_stp,

  // hold-buffer space, registered with cycle 6
  input  logic             s6_tail_stored,
  input  logic             s6_whole_stored,

  // verdict, cycle 8 register
  output logic             rx_ack_valid,
  output logic [2:0]       rx_ack_port,
  output logic [11:0]      rx_ack_seq,
  output logic             rx_ack_nak,
  output logic             done_valid,
  output logic [2:0]       done_port,
  output logic [1:0]       done_count,
  output logic [1:0]       done_good,
  output logic [7:0][1:0]  ev_rx_bad_lcrc,
  output logic [7:0][1:0]  ev_rx_dup,
  output logic [7:0][1:0]  ev_rx_hold_full,
  output logic [7:0][1:0]  ev_rx_malformed,
  output logic [7:0][1:0]  ev_rx_nullified,
  output logic [7:0]       rx_tlp_received,
  output logic [7:0][11:0] next_rcv_seq
);

  // ==========================================================================
  // CRC-32 matrices
  // ==========================================================================

  // State s of the reflected CRC-32 before the final inversion. A DW x moves
  // it to F1 (s ^ x), F1 being 32 steps with zero data. Every DW term below is
  // folded to the end of the beat, so DW k enters as F(8-k) x.

  localparam logic [31:0] POLY = 32'hEDB8_8320;

  function automatic logic [31:0] zero_steps(input logic [31:0] state, input int steps);
    logic [31:0] s;
    s = state;
    for (int i = 0; i < steps; i++) begin
      s = (s >> 1) ^ ({32{s[0]}} & POLY);
    end
    return s;
  endfunction

  function automatic logic [1023:0] fold_matrix(input int dws);
    logic [1023:0] m;
    for (int j = 0; j < 32; j++) begin
      m[32*j +: 32] = zero_steps(32'd1 << j, 32 * dws);
    end
    return m;
  endfunction

  function automatic logic [31:0] apply(input logic [1023:0] m, input logic [31:0] x);
    logic [31:0] y;
    y = '0;
    for (int j = 0; j < 32; j++) begin
      y = y ^ ({32{x[j]}} & m[32*j +: 32]);
    end
    return y;
  endfunction

  // State that reaches all ones after two zero bytes. Starting from it, the
  // STP DW with everything but the sequence bytes cleared gives the seed.
  function automatic logic [31:0] seq_start_state();
    logic [31:0] s;
    s = 32'hFFFF_FFFF;
    for (int i = 0; i < 16; i++) begin
      s = ({s[30:0], 1'b0} ^ ({32{s[31]}} & {POLY[30:0], 1'b0})) | {31'd0, s[31]};
    end
    return s;
  endfunction

  function automatic logic [9215:0] fold_table();
    logic [9215:0] t;
    for (int k = 0; k < 9; k++) begin
      t[1024*k +: 1024] = fold_matrix(k);
    end
    return t;
  endfunction

  localparam logic [9215:0] FOLD  = fold_table();
  localparam logic [31:0]   START = seq_start_state();

  function automatic logic [1023:0] fold(input int dws);
    return FOLD[1024*dws +: 1024];
  endfunction

  // ==========================================================================
  // Cycle 5: DW terms
  // ==========================================================================

  logic [7:0][31:0] s5_body_term;
  logic [7:0][31:0] s5_stp_term;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      logic [31:0] dw;
      logic [31:0] seq_bytes;

      dw = s4_data[32*k +: 32];
      seq_bytes = {dw[31:24], 4'd0, dw[19:16], 16'd0};
      s5_body_term[k] <= apply(fold(8 - k), dw);
      s5_stp_term[k] <= apply(fold(8 - k), seq_bytes ^ START);
    end
  end

  // ==========================================================================
  // Cycle 6: data terms of the tail, whole and head TLPs
  // ==========================================================================

  logic [7:0] whole_mask;
  logic [7:0] head_mask;
  logic [31:0] tail_sum;
  logic [31:0] whole_sum;
  logic [31:0] head_sum;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      whole_mask[k] = (3'(k) > s5_whole_stp) && (3'(k) <= s5_whole_lcrc);
      head_mask[k] = (3'(k) > s5_head_stp);
    end

    tail_sum = '0;
    whole_sum = '0;
    head_sum = '0;
    for (int k = 0; k < 8; k++) begin
      tail_sum = tail_sum ^ ({32{s5_tail_mask[k]}} & s5_body_term[k]);
      whole_sum = whole_sum ^ ({32{whole_mask[k]}} & s5_body_term[k]);
      whole_sum = whole_sum ^ ({32{s5_whole_stp == 3'(k)}} & s5_stp_term[k]);
      head_sum = head_sum ^ ({32{head_mask[k]}} & s5_body_term[k]);
      head_sum = head_sum ^ ({32{s5_head_stp == 3'(k)}} & s5_stp_term[k]);
    end
  end

  logic        s6_valid;
  logic [2:0]  s6_port;
  logic        s6_tail_end;
  logic        s6_tail_through;
  logic [2:0]  s6_tail_lcrc;
  logic [11:0] s6_tail_seq;
  logic        s6_tail_malformed;
  logic        s6_whole;
  logic [2:0]  s6_whole_lcrc;
  logic [11:0] s6_whole_seq;
  logic        s6_whole_malformed;
  logic        s6_head;
  logic [31:0] s6_tail_sum;
  logic [31:0] s6_whole_sum;
  logic [31:0] s6_head_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid && s5_tlp_enable;
    end
  end

  always_ff @(posedge clk) begin
    s6_port            <= s5_port;
    s6_tail_end        <= s5_tail_end;
    s6_tail_through    <= s5_tail_through;
    s6_tail_lcrc       <= s5_tail_lcrc;
    s6_tail_seq        <= s5_tail_seq;
    s6_tail_malformed  <= s5_tail_malformed;
    s6_whole           <= s5_whole;
    s6_whole_lcrc      <= s5_whole_lcrc;
    s6_whole_seq       <= s5_whole_seq;
    s6_whole_malformed <= s5_whole_malformed;
    s6_head            <= s5_head;
    s6_tail_sum        <= tail_sum;
    s6_whole_sum       <= whole_sum;
    s6_head_sum        <= head_sum;
  end

  // ==========================================================================
  // Cycle 7: residue loop
  // ==========================================================================

  logic [7:0][31:0] residue;
  logic [31:0]      s6_residue;
  logic [31:0]      folded;
  logic             residue_write;
  logic [31:0]      residue_next;

  always_comb begin
    folded = apply(fold(8), s6_residue) ^ s6_tail_sum;
    residue_write = s6_valid && (s6_head || s6_tail_through);
    residue_next = s6_head ? s6_head_sum : folded;
  end

  // The port's residue is picked a cycle early. A write to the same port in
  // that cycle is forwarded, so the loop stays one cycle long.
  always_ff @(posedge clk) begin
    if (residue_write && s6_port == s5_port) begin
      s6_residue <= residue_next;
    end else begin
      s6_residue <= residue[s5_port];
    end
  end

  // no reset: a head TLP always writes the residue before a tail reads it
  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (residue_write && s6_port == 3'(p)) begin
        residue[p] <= residue_next;
      end
    end
  end

  // expected value of a good LCRC ending at DW n
  function automatic logic [31:0] good_residue(input logic [2:0] n);
    logic [31:0] c;
    c = '0;
    for (int k = 0; k < 8; k++) begin
      if (n == 3'(k)) begin
        c = apply(fold(8 - k), 32'hFFFF_FFFF);
      end
    end
    return c;
  endfunction

  logic        s7_valid;
  logic [2:0]  s7_port;
  logic        s7_tail;
  logic [11:0] s7_tail_seq;
  logic        s7_tail_malformed;
  logic        s7_tail_stored;
  logic        s7_tail_good;
  logic        s7_tail_inverted;
  logic        s7_whole;
  logic [11:0] s7_whole_seq;
  logic [11:0] s7_whole_seq_before;
  logic        s7_whole_malformed;
  logic        s7_whole_stored;
  logic        s7_whole_good;
  logic        s7_whole_inverted;
  logic [11:0] s7_rcv_seq;
  logic        s7_nak_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s7_valid <= 1'b0;
    end else begin
      s7_valid <= s6_valid && (s6_tail_end || s6_whole);
    end
  end

  always_ff @(posedge clk) begin
    s7_port            <= s6_port;
    s7_tail            <= s6_tail_end;
    s7_tail_seq        <= s6_tail_seq;
    s7_tail_malformed  <= s6_tail_malformed;
    s7_tail_stored     <= s6_tail_stored;
    s7_tail_good       <= (folded == good_residue(s6_tail_lcrc));
    s7_tail_inverted   <= (folded == 32'd0);
    s7_whole           <= s6_whole;
    s7_whole_seq       <= s6_whole_seq;
    s7_whole_seq_before <= s6_whole_seq - 12'd1;
    s7_whole_malformed <= s6_whole_malformed;
    s7_whole_stored    <= s6_whole_stored;
    s7_whole_good      <= (s6_whole_sum == good_residue(s6_whole_lcrc));
    s7_whole_inverted  <= (s6_whole_sum == 32'd0);
  end

  // ==========================================================================
  // Cycle 8: compare and verdict
  // ==========================================================================

  logic [7:0]       nak_scheduled;

  logic [1:0]  present;
  logic [1:0]  lcrc_good;
  logic [1:0]  lcrc_inverted;
  logic [1:0]  malformed;
  logic [1:0]  stored;

  logic [11:0] tail_behind;
  logic [11:0] whole_behind;
  logic [11:0] whole_behind_after;
  logic        tail_in_order;
  logic        tail_duplicate;
  logic        whole_in_order;
  logic        whole_duplicate;

  logic [11:0] rcv_seq;
  logic        nak_pending;
  logic        ack_due;
  logic        nak_new;
  logic [1:0]  accepted;
  logic [1:0]  good_for_egress;
  logic [1:0]  complete;
  logic [1:0]  bad_lcrc;
  logic [1:0]  duplicate;
  logic [1:0]  hold_full;
  logic [1:0]  malformed_seen;
  logic [1:0]  nullified;
  logic        received;

  // Sequence distances of both TLPs are formed in parallel. The whole TLP
  // has two, for the tail accepted or not.
  always_comb begin
    present = {s7_whole, s7_tail};
    lcrc_good = {s7_whole_good, s7_tail_good};
    lcrc_inverted = {s7_whole_inverted, s7_tail_inverted};
    malformed = {s7_whole_malformed, s7_tail_malformed};
    stored = {s7_whole_stored, s7_tail_stored};

    tail_behind = s7_rcv_seq - s7_tail_seq;
    whole_behind = s7_rcv_seq - s7_whole_seq;
    whole_behind_after = s7_rcv_seq - s7_whole_seq_before;

    tail_in_order = (tail_behind == 12'd0);
    tail_duplicate = (tail_behind <= 12'd2048);
  end

  always_comb begin
    nak_pending = s7_nak_pending;
    ack_due = 1'b0;
    nak_new = 1'b0;
    accepted = '0;
    bad_lcrc = '0;
    duplicate = '0;
    hold_full = '0;
    malformed_seen = '0;
    nullified = '0;

    // A TLP in order that found no room is answered with a Nak at once, and
    // with a Nak again when its replay finds no room either. Waiting for the
    // next TLP would leave a port whose partner has nothing more to send to
    // its replay timer.

    // tail first
    if (present[0]) begin
      if (lcrc_inverted[0]) begin
        nullified = 2'd1;
      end else if (!lcrc_good[0]) begin
        bad_lcrc = 2'd1;
        if (!nak_pending) begin
          nak_pending = 1'b1;
          nak_new = 1'b1;
        end
      end else if (tail_in_order) begin
        if (stored[0]) begin
          accepted[0] = 1'b1;
          nak_pending = 1'b0;
          ack_due = 1'b1;
          malformed_seen = 2'(malformed[0]);
        end else begin
          hold_full = 2'd1;
          nak_pending = 1'b1;
          nak_new = 1'b1;
        end
      end else if (tail_duplicate) begin
        duplicate = 2'd1;
        ack_due = 1'b1;
      end else if (!nak_pending) begin
        nak_pending = 1'b1;
        nak_new = 1'b1;
      end
    end

    // then the whole TLP
    whole_in_order = accepted[0] ? (whole_behind_after == 12'd0) : (whole_behind == 12'd0);
    whole_duplicate = accepted[0] ? (whole_behind_after <= 12'd2048) : (whole_behind <= 12'd2048);

    if (present[1]) begin
      if (lcrc_inverted[1]) begin
        nullified = nullified + 2'd1;
      end else if (!lcrc_good[1]) begin
        bad_lcrc = bad_lcrc + 2'd1;
        if (!nak_pending) begin
          nak_pending = 1'b1;
          nak_new = 1'b1;
        end
      end else if (whole_in_order) begin
        if (stored[1]) begin
          accepted[1] = 1'b1;
          nak_pending = 1'b0;
          ack_due = 1'b1;
          malformed_seen = malformed_seen + 2'(malformed[1]);
        end else begin
          hold_full = hold_full + 2'd1;
          nak_pending = 1'b1;
          nak_new = 1'b1;
        end
      end else if (whole_duplicate) begin
        duplicate = duplicate + 2'd1;
        ack_due = 1'b1;
      end else if (!nak_pending) begin
        nak_pending = 1'b1;
        nak_new = 1'b1;
      end
    end

    // A TLP with a good LCRC ends FC_INIT2 for its port, whatever its
    // sequence verdict. A nullified TLP is treated as never sent, and a bad
    // TLP's header cannot be trusted, so neither of them counts.
    received = (present & lcrc_good) != 2'b00;

    rcv_seq = s7_rcv_seq + 12'(accepted[0]) + 12'(accepted[1]);
    complete = present & stored;
    good_for_egress = accepted & ~malformed;
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (!rst_n || dl_state[p] == DL_INACTIVE) begin
        next_rcv_seq[p] <= '0;
        nak_scheduled[p] <= 1'b0;
      end else if (s7_valid && s7_port == 3'(p)) begin
        next_rcv_seq[p] <= rcv_seq;
        nak_scheduled[p] <= nak_pending;
      end
    end
  end

  // The port's sequence state is picked a cycle early, with the same
  // forwarding as the residue.
  always_ff @(posedge clk) begin
    if (!rst_n || dl_state[s6_port] == DL_INACTIVE) begin
      s7_rcv_seq <= '0;
      s7_nak_pending <= 1'b0;
    end else if (s7_valid && s7_port == s6_port) begin
      s7_rcv_seq <= rcv_seq;
      s7_nak_pending <= nak_pending;
    end else begin
      s7_rcv_seq <= next_rcv_seq[s6_port];
      s7_nak_pending <= nak_scheduled[s6_port];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_ack_valid <= 1'b0;
      done_valid <= 1'b0;
      ev_rx_bad_lcrc <= '0;
      ev_rx_dup <= '0;
      ev_rx_hold_full <= '0;
      ev_rx_malformed <= '0;
      ev_rx_nullified <= '0;
      rx_tlp_received <= '0;
    end else begin
      rx_ack_valid <= s7_valid && (ack_due || (nak_new && nak_pending));
      done_valid <= s7_valid && (complete != 2'b00);
      ev_rx_bad_lcrc <= '0;
      ev_rx_dup <= '0;
      ev_rx_hold_full <= '0;
      ev_rx_malformed <= '0;
      ev_rx_nullified <= '0;
      rx_tlp_received <= '0;
      if (s7_valid) begin
        ev_rx_bad_lcrc[s7_port] <= bad_lcrc;
        ev_rx_dup[s7_port] <= duplicate;
        ev_rx_hold_full[s7_port] <= hold_full;
        ev_rx_malformed[s7_port] <= malformed_seen;
        ev_rx_nullified[s7_port] <= nullified;
        rx_tlp_received[s7_port] <= received;
      end
    end
  end

  // completions are listed in queue order, so a whole TLP alone is entry 0
  always_ff @(posedge clk) begin
    rx_ack_port <= s7_port;
    rx_ack_seq  <= rcv_seq - 12'd1;
    rx_ack_nak  <= nak_new && nak_pending;
    done_port   <= s7_port;
    done_count  <= 2'(complete[0]) + 2'(complete[1]);
    done_good   <= complete[0] ? good_for_egress : {1'b0, good_for_egress[1]};
  end

endmodule
