// ============================================================================
// rx_hold_buffer.sv  Receive hold buffer and descriptor queues
// ============================================================================

module rx_hold_buffer
  import dll_pkg::*;
#(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [7:0][1:0]       dl_state,
  input  logic [7:0][2:0]       lt_tx_os,

  // framed beat at cycle 5
  input  logic                  s5_valid,
  input  logic [2:0]            s5_port,
  input  logic [255:0]          s5_data,
  input  logic                  s5_tlp_enable,
  input  logic [7:0]            s5_tail_mask,
  input  logic                  s5_tail_end,
  input  logic                  s5_tail_through,
  input  logic [2:0]            s5_tail_lcrc,
  input  logic                  s5_whole,
  input  logic [2:0]            s5_whole_stp,
  input  logic [2:0]            s5_whole_lcrc,
  input  logic                  s5_head,
  input  logic [2:0]            s5_head_stp,
  input  logic [6:0]            s5_head_len,
  input  logic [3:0]            s5_head_rows,
  input  logic [7:0]            s5_seq_expected,

  // space granted, registered with cycle 6
  output logic                  s6_tail_stored,
  output logic                  s6_whole_stored,

  // verdicts in queue order
  input  logic                  done_valid,
  input  logic [2:0]            done_port,
  input  logic [1:0]            done_count,
  input  logic [1:0]            done_good,

  // in-order TLPs refused for room, from the verdict
  input  logic [7:0][1:0]       hold_refused,

  // egress
  output logic [7:0]            queue_ready,
  output logic [7:0][9:0]       queue_start,
  output logic [7:0][6:0]       queue_len,
  input  logic [7:0]            queue_pop,
  input  logic                  egress_busy,
  input  logic [6:0]            egress_row,
  input  logic                  read_enable,
  input  logic [3:0][6:0]       read_row,
  output logic [255:0]          read_data
);

  localparam int QW = $clog2(QUEUE_DEPTH);

  // A head claims at most 10 rows, for an STP LEN of 72 (the framing limit,
  // malformed TLPs included) starting in DW 0 of the next row.
  localparam int MAX_ROWS = 10;

  // ==========================================================================
  // Cycle 6: row allocation
  // ==========================================================================

  // A DW is stored in the column of its beat position, so DWs of different
  // TLPs in one beat never share a macro: two tokens (LCRC and STP) always
  // separate them. Each TLP therefore writes one row per beat at most.

  logic [6:0]       alloc_row;
  logic [6:0]       free_row;
  logic [7:0][6:0]  ctx_row;
  logic [7:0]       ctx_stored;

  logic [QW:0]      write_ptr [8];
  logic [QW:0]      verdict_ptr [8];
  logic [QW:0]      read_ptr [8];

  logic             beat_valid;
  logic [7:0]       tail_columns;
  logic [7:0]       new_columns;
  logic [9:0]       base_dw;
  logic [9:0]       whole_start;
  logic [6:0]       whole_len;
  logic [3:0]       head_offset;
  logic [9:0]       head_start;
  logic [6:0]       head_len;
  logic [6:0]       head_rows;
  logic [6:0]       rows_needed;
  logic [6:0]       rows_free;
  logic [1:0]       entries_needed;
  logic             claim;
  logic [6:0]       rows_claimed;
  logic             rows_ok;
  logic             rows_ok_reserved;
  logic [7:0]       reserved;
  logic [6:0]       reserved_rows;
  logic             expected;
  logic [7:0]       room_one;
  logic [7:0]       room_two;
  logic [7:0]       advance;
  logic             alloc_ok;
  logic [7:0]       port_alloc;

  always_comb begin
    beat_valid = s5_valid && s5_tlp_enable;

    for (int k = 0; k < 8; k++) begin
      tail_columns[k] = s5_tail_mask[k] && !(s5_tail_end && s5_tail_lcrc == 3'(k));
      new_columns[k] = (s5_whole && 3'(k) > s5_whole_stp && 3'(k) < s5_whole_lcrc)
                       || (s5_head && 3'(k) > s5_head_stp);
    end

    base_dw = {alloc_row, 3'd0};
    whole_start = base_dw + 10'(s5_whole_stp) + 10'd1;
    whole_len = 7'(s5_whole_lcrc - s5_whole_stp) - 7'd1;

    // an STP in DW 7 without a whole TLP starts its TLP at the base row
    if (s5_head_stp == 3'd7 && !s5_whole) begin
      head_offset = 4'd0;
    end else begin
      head_offset = 4'(s5_head_stp) + 4'd1;
    end
    head_start = base_dw + 10'(head_offset);
    head_len = s5_head_len - 7'd2;

    // A head behind a whole TLP with its STP in DW 7 starts a row later.
    head_rows = 7'(s5_head_rows) + 7'(s5_head_stp == 3'd7 && s5_whole);

    rows_needed = '0;
    if (s5_head) begin
      rows_needed = head_rows;
    end else if (s5_whole) begin
      rows_needed = 7'd1;
    end
    rows_free = 7'd127 - (alloc_row - free_row);
    entries_needed = 2'(s5_whole) + 2'(s5_head);

    claim = beat_valid && (s5_whole || s5_head);
    rows_claimed = claim ? rows_needed : 7'd0;
    expected = (s5_whole && s5_seq_expected[s5_whole_stp]) || (s5_head && s5_seq_expected[s5_head_stp]);
    for (int p = 0; p < 8; p++) begin
      port_alloc[p] = claim
                      && (reserved[p] ? rows_ok_reserved && expected : rows_ok)
                      && (entries_needed[1] ? room_two[p] : room_one[p])
                      && s5_port == 3'(p);
    end
    alloc_ok = (port_alloc != 8'd0);
  end

  // A port whose TLP in order was refused keeps MAX_ROWS rows for its
  // replay. The other ports claim rows only while the kept rows stay free,
  // and the waiting ports share them. Until its replay is stored a waiting
  // port claims rows for the TLP in order alone, because every TLP behind
  // it is dropped at its verdict.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (!rst_n || dl_state[p] == DL_INACTIVE) begin
        reserved[p] <= 1'b0;
      end else if (hold_refused[p] != 2'd0) begin
        reserved[p] <= 1'b1;
      end else if (port_alloc[p]) begin
        reserved[p] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [3:0] ports;

    ports = '0;
    for (int p = 0; p < 8; p++) begin
      ports = ports + 4'(reserved[p]);
    end
    if (!rst_n) begin
      reserved_rows <= '0;
    end else begin
      reserved_rows <= 7'(ports) * 7'(MAX_ROWS);
    end
  end

  // Space is checked against flags computed a cycle ahead, which assume that
  // the claim of the current beat is granted. The row flag asks for room for
  // the largest claim behind it, so a TLP can be refused while a few rows are
  // still free.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_ok <= 1'b1;
      rows_ok_reserved <= 1'b1;
    end else begin
      rows_ok <= ({1'b0, rows_free} >= {1'b0, rows_claimed} + {1'b0, reserved_rows} + 8'(MAX_ROWS));
      rows_ok_reserved <= ({1'b0, rows_free} >= {1'b0, rows_claimed} + 8'(MAX_ROWS));
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      logic [QW:0] used;

      used = write_ptr[p] - read_ptr[p];
      if (beat_valid && s5_port == 3'(p)) begin
        used = used + (QW+1)'(entries_needed);
      end
      if (!rst_n || dl_state[p] == DL_INACTIVE) begin
        room_one[p] <= 1'b1;
        room_two[p] <= 1'b1;
      end else if (advance[p]) begin
        room_one[p] <= (used <= (QW+1)'(QUEUE_DEPTH));
        room_two[p] <= (used <= (QW+1)'(QUEUE_DEPTH - 1));
      end else begin
        room_one[p] <= (used <= (QW+1)'(QUEUE_DEPTH - 1));
        room_two[p] <= (used <= (QW+1)'(QUEUE_DEPTH - 2));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_row <= '0;
    end else if (alloc_ok) begin
      alloc_row <= alloc_row + rows_needed;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (!rst_n || dl_state[p] == DL_INACTIVE) begin
        ctx_row[p] <= '0;
        ctx_stored[p] <= 1'b0;
      end else if (beat_valid && s5_port == 3'(p)) begin
        if (s5_head) begin
          ctx_row[p] <= (s5_head_stp == 3'd7) ? head_start[9:3] : head_start[9:3] + 7'd1;
          ctx_stored[p] <= alloc_ok;
        end else if (s5_tail_through) begin
          ctx_row[p] <= ctx_row[p] + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    s6_tail_stored <= ctx_stored[s5_port];
    s6_whole_stored <= alloc_ok && s5_whole;
  end

  // ==========================================================================
  // Cycle 7: macro write
  // ==========================================================================

  logic [3:0]        write_enable;
  logic [3:0][6:0]   write_row;
  logic [7:0]        write_columns;
  logic [255:0]      write_data;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      logic [1:0] tail_pair;
      logic [1:0] new_pair;

      tail_pair = tail_columns[2*m +: 2] & {2{ctx_stored[s5_port] && beat_valid}};
      new_pair = new_columns[2*m +: 2] & {2{alloc_ok}};
      if (!rst_n) begin
        write_enable[m] <= 1'b0;
      end else begin
        write_enable[m] <= (tail_pair != 2'b00) || (new_pair != 2'b00);
      end
      write_row[m] <= (tail_pair != 2'b00) ? ctx_row[s5_port] : alloc_row;
      write_columns[2*m +: 2] <= tail_pair | new_pair;
    end
    write_data <= s5_data;
  end

  logic [3:0][63:0] read_slice;

  mem_rx_hold u_rx_hold0 (
    .clk          (clk),
    .write_enable (write_enable[0]),
    .write_row    (write_row[0]),
    .write_data   (write_data[63:0]),
    .write_mask   ({{32{write_columns[1]}}, {32{write_columns[0]}}}),
    .read_enable  (read_enable),
    .read_row     (read_row[0]),
    .read_data    (read_slice[0])
  );

  mem_rx_hold u_rx_hold1 (
    .clk          (clk),
    .write_enable (write_enable[1]),
    .write_row    (write_row[1]),
    .write_data   (write_data[127:64]),
    .write_mask   ({{32{write_columns[3]}}, {32{write_columns[2]}}}),
    .read_enable  (read_enable),
    .read_row     (read_row[1]),
    .read_data    (read_slice[1])
  );

  mem_rx_hold u_rx_hold2 (
    .clk          (clk),
    .write_enable (write_enable[2]),
    .write_row    (write_row[2]),
    .write_data   (write_data[191:128]),
    .write_mask   ({{32{write_columns[5]}}, {32{write_columns[4]}}}),
    .read_enable  (read_enable),
    .read_row     (read_row[2]),
    .read_data    (read_slice[2])
  );

  mem_rx_hold u_rx_hold3 (
    .clk          (clk),
    .write_enable (write_enable[3]),
    .write_row    (write_row[3]),
    .write_data   (write_data[255:192]),
    .write_mask   ({{32{write_columns[7]}}, {32{write_columns[6]}}}),
    .read_enable  (read_enable),
    .read_row     (read_row[3]),
    .read_data    (read_slice[3])
  );

  assign read_data = read_slice;

  // ==========================================================================
  // Descriptor queues
  // ==========================================================================

  logic [9:0]                       desc_start [8][QUEUE_DEPTH];
  logic [6:0]                       desc_len [8][QUEUE_DEPTH];
  logic                             desc_good [8][QUEUE_DEPTH];
  logic [7:0]                       queue_drop;
  logic [7:0][9:0]                  oldest_start;

  // Queue heads are registered. The entry behind the head is prepared as
  // well, so a port can be popped in consecutive cycles. Verdict state is
  // seen a cycle late, which only delays a pop.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      logic [QW-1:0] head;
      logic [QW-1:0] behind;
      logic          head_done;
      logic          behind_done;

      head = read_ptr[p][QW-1:0];
      behind = head + 1'b1;
      head_done = (read_ptr[p] != verdict_ptr[p]);
      behind_done = (read_ptr[p] + 1'b1 != verdict_ptr[p]) && head_done;

      if (!rst_n || dl_state[p] == DL_INACTIVE) begin
        queue_ready[p] <= 1'b0;
        queue_drop[p] <= 1'b0;
      end else if (advance[p]) begin
        queue_ready[p] <= behind_done && desc_good[p][behind];
        queue_drop[p] <= behind_done && !desc_good[p][behind];
      end else begin
        queue_ready[p] <= head_done && desc_good[p][head];
        queue_drop[p] <= head_done && !desc_good[p][head];
      end

      if (advance[p]) begin
        queue_start[p] <= desc_start[p][behind];
        queue_len[p] <= desc_len[p][behind];
      end else begin
        queue_start[p] <= desc_start[p][head];
        queue_len[p] <= desc_len[p][head];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      advance[p] = queue_pop[p] || queue_drop[p];
      oldest_start[p] = desc_start[p][read_ptr[p][QW-1:0]];
    end
  end

  // Receive stream cut
  // A port in TS1 has stopped its deskew reads. Once its last beats have
  // passed the verdict, a TLP still without one was cut short, and it is
  // dropped so that its rows do not hold the buffer through the retrain.
  localparam int CUT_WAIT = 31;

  logic [4:0] halt_age [8];
  logic [7:0] abandon;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (!rst_n || ((lt_tx_os[p] != OS_TS1) && (lt_tx_os[p] != OS_EIOS))) begin
        halt_age[p] <= '0;
      end else if (halt_age[p] != 5'(CUT_WAIT)) begin
        halt_age[p] <= halt_age[p] + 5'd1;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      abandon[p] = (halt_age[p] == 5'(CUT_WAIT)) && (verdict_ptr[p] != write_ptr[p]);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      logic [QW:0] next_write;
      logic [QW:0] next_verdict;

      next_write = write_ptr[p];
      if (port_alloc[p]) begin
        next_write = write_ptr[p] + (QW+1)'(entries_needed);
      end
      next_verdict = verdict_ptr[p];
      if (done_valid && done_port == 3'(p)) begin
        next_verdict = verdict_ptr[p] + (QW+1)'(done_count);
      end else if (abandon[p]) begin
        next_verdict = verdict_ptr[p] + 1'b1;
      end

      if (!rst_n || dl_state[p] == DL_INACTIVE) begin
        write_ptr[p] <= '0;
        verdict_ptr[p] <= '0;
        read_ptr[p] <= '0;
      end else begin
        write_ptr[p] <= next_write;
        verdict_ptr[p] <= next_verdict;
        if (advance[p]) begin
          read_ptr[p] <= read_ptr[p] + 1'b1;
        end
      end
    end
  end

  // entries: whole TLP first, then head TLP
  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        logic [QW-1:0] slot;
        logic [QW-1:0] first;

        slot = QW'(i);
        first = write_ptr[p][QW-1:0];
        if (port_alloc[p]) begin
          if (s5_whole && slot == first) begin
            desc_start[p][i] <= whole_start;
            desc_len[p][i] <= whole_len;
          end
          if (s5_head && slot == first + QW'(s5_whole)) begin
            desc_start[p][i] <= head_start;
            desc_len[p][i] <= head_len;
          end
        end
        if (done_valid && done_port == 3'(p)) begin
          if (slot == verdict_ptr[p][QW-1:0]) begin
            desc_good[p][i] <= done_good[0];
          end
          if (done_count == 2'd2 && slot == verdict_ptr[p][QW-1:0] + 1'b1) begin
            desc_good[p][i] <= done_good[1];
          end
        end else if (abandon[p] && slot == verdict_ptr[p][QW-1:0]) begin
          desc_good[p][i] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Free row pointer
  // ==========================================================================

  // Rows below the oldest live TLP are free. The oldest live TLP is a queue
  // head or the one egress is reading, found over four cycles. Distances are
  // taken from the free pointer of the first cycle, so the result stays valid
  // while newer rows are allocated.

  logic [8:0][6:0] distance;
  logic [6:0]      distance_base;
  logic [2:0][6:0] group_min;
  logic [6:0]      group_base;
  logic [6:0]      oldest_distance;
  logic [6:0]      oldest_base;

  function automatic logic [6:0] min3(input logic [6:0] a, input logic [6:0] b, input logic [6:0] c);
    logic [6:0] m;
    m = (a < b) ? a : b;
    return (c < m) ? c : m;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      distance <= '0;
      distance_base <= '0;
      group_min <= '0;
      group_base <= '0;
      oldest_distance <= '0;
      oldest_base <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        logic [6:0] oldest_row;

        oldest_row = 7'(oldest_start[p] >> 3);
        if (read_ptr[p] != write_ptr[p]) begin
          distance[p] <= oldest_row - free_row;
        end else begin
          distance[p] <= alloc_row - free_row;
        end
      end
      distance[8] <= egress_busy ? egress_row - free_row : alloc_row - free_row;
      distance_base <= free_row;

      for (int g = 0; g < 3; g++) begin
        group_min[g] <= min3(distance[3*g], distance[3*g+1], distance[3*g+2]);
      end
      group_base <= distance_base;

      oldest_distance <= min3(group_min[0], group_min[1], group_min[2]);
      oldest_base <= group_base;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_row <= '0;
    end else begin
      free_row <= oldest_base + oldest_distance;
    end
  end

endmodule
