// ============================================================================
// tx_framer_carry_check.sv  Carry storage properties of tx_framer
// ============================================================================

`ifndef PORT_MODE
`define PORT_MODE 0
`endif
`ifndef CHUNK_LIMIT
`define CHUNK_LIMIT 8
`endif

module tx_framer_carry_check
  import dll_pkg::*;
#(
  parameter int MODE        = 0,
  parameter int CHUNK_LIMIT = 8
) (
  input logic              core_clk,
  input logic              rst_n,
  input logic [7:0][1:0]   dl_state,
  input logic              c_valid,
  input logic [2:0]        c_port,
  input logic [3:0]        c_count,
  input logic [2:0]        next_port,
  input logic              new_take,
  input logic [2:0]        new_take_port,
  input logic              f_send,
  input logic              take_chunk,
  input logic [3:0]        source_count,

  input logic [2:0]        port,
  input logic [2:0]        carry_count [8],
  input logic [2:0]        carry_next_count,
  input logic [2:0]        held_ahead,
  input logic [3:0]        last_now,
  input logic [3:0]        replay_last [8],
  input logic [269:0]      entry [8],
  input logic [2:0]        entry_next [8],
  input logic [2:0]        entry_owner [8],
  input logic [7:0]        entry_free,
  input logic [2:0]        queue_head [8],
  input logic [2:0]        queue_tail [8],
  input logic [3:0]        queue_count [8],
  input logic [2:0]        head_ahead,
  input logic              pop,
  input logic              push,
  input logic [2:0]        alloc,
  input logic [3:0]        count_next,
  input logic              cand_valid,
  input logic [269:0]      cand
);

  // ports of the mode and chunks that the ingress lets each port hold
  localparam int PORTS = 1 << MODE;
  localparam int DEPTH = 8 >> MODE;

  // ==========================================================================
  // Environment history
  // ==========================================================================

  logic       started = 1'b0;
  logic       after_reset;
  logic [2:0] ahead_port;
  logic [3:0] backlog [8];

  always_ff @(posedge core_clk) begin
    started     <= 1'b1;
    after_reset <= !rst_n;
    ahead_port  <= next_port;
  end

  // chunks of each port accepted and not yet taken
  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 8; p++) begin
      if (!rst_n || (dl_state[p] == DL_INACTIVE)) begin
        backlog[p] <= 4'd0;
      end else begin
        backlog[p] <= backlog[p] + {3'd0, c_valid && (c_port == 3'(p))}
                                 - {3'd0, new_take && (new_take_port == 3'(p))};
      end
    end
  end

  // ==========================================================================
  // Assumptions
  // ==========================================================================

  always_comb begin
    // reset first
    if (!started) begin
      assume (!rst_n);
    end

    // chunk size from tx_lcrc
    if (c_valid) begin
      assume (c_count <= 4'(CHUNK_LIMIT));
    end

    // slot announced a cycle ahead
    if (started && !after_reset) begin
      assume (c_port == ahead_port);
    end

    // calendar ports of the mode
    assume (int'(c_port) < PORTS);
    assume (int'(next_port) < PORTS);

    // ingress budget per port
    if (c_valid && (dl_state[c_port] != DL_INACTIVE)) begin
      assume (int'(backlog[c_port]) < DEPTH);
    end
  end

  // ==========================================================================
  // Carry storage
  // ==========================================================================

  // Registers hold power-up values until the first reset cycle has passed.
  always_comb begin
    if (started) begin
      for (int p = 0; p < 8; p++) begin
        assert (carry_count[p] == 3'd0);
      end
      assert (held_ahead == 3'd0);
      if (rst_n && f_send) begin
        assert (carry_next_count == 3'd0);
      end
    end
  end

  // ==========================================================================
  // Invariants for the induction
  // ==========================================================================

  // replayed chunk sizes
  always_comb begin
    if (started) begin
      assert (last_now <= 4'd8);
      for (int p = 0; p < 8; p++) begin
        assert (replay_last[p] <= 4'd8);
      end
    end
  end

  // Pool entries are not reset. An entry counts as written once a chunk has
  // been stored in it, and only written entries may reach the candidate.
  logic [7:0] written = 8'd0;
  logic       all_written;

  assign all_written = (written == 8'hFF);

  always_ff @(posedge core_clk) begin
    if (c_valid) begin
      written[alloc] <= 1'b1;
    end
  end

  // holds from power-up, so it is checked before the first reset as well
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      if (written[e]) begin
        assert (entry[e][6:3] <= 4'd8);
      end
    end
  end

  // Shadow of the queues. Each held entry carries its rank, its place in
  // its owner's queue, and each queue lists its entries by rank.
  logic [2:0] rank [8];
  logic [2:0] slot [PORTS][DEPTH];

  always_ff @(posedge core_clk) begin
    for (int e = 0; e < 8; e++) begin
      if (push && (alloc == 3'(e))) begin
        rank[e] <= 3'(count_next - 4'd1);
      end else if (pop && (entry_owner[e] == port)) begin
        rank[e] <= rank[e] - 3'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      for (int r = 0; r < DEPTH; r++) begin
        if (port == 3'(p)) begin
          if (push && (count_next == 4'(r + 1))) begin
            slot[p][r] <= alloc;
          end else if (pop && (r < DEPTH - 1)) begin
            slot[p][r] <= slot[p][r + 1];
          end
        end
      end
    end
  end

  // The queues may only break down by an allocation from a full pool, and
  // every entry has been written by then, so they are checked only while
  // some entry is unwritten. The checks compare indices rather than select
  // by them, and no count of entries is formed, because both make the
  // induction step very hard for the solver.
  always_comb begin
    if (started && !all_written) begin
      for (int e = 0; e < 8; e++) begin
        if (!entry_free[e]) begin
          assert (int'(entry_owner[e]) < PORTS);
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        for (int e = 0; e < 8; e++) begin
          if ((queue_count[p] != 4'd0) && (queue_head[p] == 3'(e))) begin
            assert (slot[p][0] == 3'(e));
          end
          if ((queue_count[p] != 4'd0) && (queue_tail[p] == 3'(e))) begin
            assert (!entry_free[e]);
            assert (entry_owner[e] == 3'(p));
            assert ({1'b0, rank[e]} == queue_count[p] - 4'd1);
          end
          if (!entry_free[e] && (entry_owner[e] == 3'(p))) begin
            assert ({1'b0, rank[e]} < queue_count[p]);
          end
          for (int r = 0; r < DEPTH; r++) begin
            if ((4'(r) < queue_count[p]) && (slot[p][r] == 3'(e))) begin
              assert (!entry_free[e]);
              assert (entry_owner[e] == 3'(p));
              assert (rank[e] == 3'(r));
            end
            if ((r < DEPTH - 1) && (4'(r + 1) < queue_count[p]) && (slot[p][r] == 3'(e))) begin
              assert (entry_next[e] == slot[p][r + 1]);
            end
            if (!entry_free[e] && (entry_owner[e] == 3'(p)) && (rank[e] == 3'(r))) begin
              assert (slot[p][r] == 3'(e));
            end
          end
        end
      end
    end
  end

  always_comb begin
    if (started) begin
      for (int e = 0; e < 8; e++) begin
        if (!entry_free[e]) begin
          assert (written[e]);
        end
      end
      for (int p = 0; p < 8; p++) begin
        assert (backlog[p] == queue_count[p]);
        assert (int'(queue_count[p]) <= ((p < PORTS) ? DEPTH : 0));
      end
    end
  end

  // state selected a cycle ahead for the slot's port
  always_comb begin
    if (started) begin
      assert (head_ahead == queue_head[ahead_port]);
      assert (cand_valid == (queue_count[ahead_port] != 4'd0));
      if (cand_valid) begin
        assert (cand[6:3] <= 4'd8);
      end
      if (after_reset) begin
        assert (!cand_valid);
        assert (head_ahead == 3'd0);
        assert (entry_free == 8'hFF);
        for (int p = 0; p < 8; p++) begin
          assert (queue_count[p] == 4'd0);
          assert (queue_head[p] == 3'd0);
        end
      end
    end
  end

  // ==========================================================================
  // Reach
  // ==========================================================================

  // Each of these must be reached, or the assumptions leave out the traffic
  // that the proof is meant to cover.
  always_comb begin
    if (started && rst_n) begin
      cover (f_send && take_chunk && (source_count == 4'd8));
      cover (int'(queue_count[PORTS - 1]) == DEPTH);
      cover (all_written);
      if (DEPTH > 1) begin
        cover (pop && (queue_count[port] >= 4'd2));
      end
    end
  end

endmodule

bind tx_framer tx_framer_carry_check #(
  .MODE        (`PORT_MODE),
  .CHUNK_LIMIT (`CHUNK_LIMIT)
) u_carry_check (.*);
