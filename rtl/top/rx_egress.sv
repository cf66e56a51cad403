// ============================================================================
// rx_egress.sv  Transaction-layer receive stream from the hold buffer
// ============================================================================

module rx_egress
  import dll_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // descriptor queue heads
  input  logic [7:0]       queue_ready,
  input  logic [7:0][9:0]  queue_start,
  input  logic [7:0][6:0]  queue_len,
  output logic [7:0]       queue_pop,
  output logic             egress_busy,
  output logic [6:0]       egress_row,

  // hold buffer read
  output logic             read_enable,
  output logic [3:0][6:0]  read_row,
  input  logic [255:0]     read_data,

  // transaction layer
  output logic             tl_rx_valid,
  input  logic             tl_rx_ready,
  output logic [2:0]       tl_rx_port,
  output logic             tl_rx_sop,
  output logic             tl_rx_eop,
  output logic [2:0]       tl_rx_last_dw,
  output logic [255:0]     tl_rx_data,

  // credits of each TLP taken by the transaction layer
  output logic             used_valid,
  output logic [2:0]       used_port,
  output logic [1:0]       used_type,
  output logic [4:0]       used_data
);

  localparam int FIFO_DEPTH = 4;

  // ==========================================================================
  // Port selection
  // ==========================================================================

  logic [7:0][3:0] queue_beats;
  logic [7:0]      upper;
  logic [7:0]      upper_ready;
  logic [7:0]      grant;
  logic [2:0]      pick;
  logic            pick_valid;
  logic [9:0]      pick_start;
  logic [6:0]      pick_len;
  logic [3:0]      pick_beats;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      queue_beats[p] = 4'((queue_len[p] + 7'd7) >> 3);
    end
  end

  function automatic logic [7:0] lowest_one(input logic [7:0] request);
    logic [7:0] below;

    below = '0;
    for (int p = 1; p < 8; p++) begin
      below[p] = below[p-1] || request[p-1];
    end
    return request & ~below;
  endfunction

  // round robin, ports above the last one served first
  always_comb begin
    upper_ready = queue_ready & upper;
    if (upper_ready != 8'd0) begin
      grant = lowest_one(upper_ready);
    end else begin
      grant = lowest_one(queue_ready);
    end
    pick_valid = (queue_ready != 8'd0);

    pick = '0;
    pick_start = '0;
    pick_len = '0;
    pick_beats = '0;
    for (int p = 0; p < 8; p++) begin
      if (grant[p]) begin
        pick = pick | 3'(p);
        pick_start = pick_start | queue_start[p];
        pick_len = pick_len | queue_len[p];
        pick_beats = pick_beats | queue_beats[p];
      end
    end
  end

  // ==========================================================================
  // Row reads
  // ==========================================================================

  // Each macro has its own read row, so one read gives a whole beat of a TLP
  // that starts in column s: the macros left of column s read the next row.
  // With s odd the macro of columns s-1 and s is needed in both rows for a
  // full beat. It then reads the next row, and column s is taken from its
  // read of the step before, so such a TLP reads its first row once ahead of
  // its first beat.

  logic [2:0]  tlp_port;
  logic [6:0]  tlp_row;
  logic [3:0]  beats_left;
  logic [2:0]  tlp_shift;
  logic [2:0]  tlp_last_dw;
  logic        primed;
  logic        sop_due;
  logic        straddle;

  logic [2:0]  fifo_count;
  logic [2:0]  fifo_room;
  logic        step;
  logic        step_emit;
  logic        last_step;
  logic        load;

  logic        read_emit;
  logic        read_sop;
  logic        read_eop;
  logic        read_straddle;
  logic [2:0]  read_port;
  logic [2:0]  read_shift;
  logic [2:0]  read_last_dw;

  logic        data_valid;
  logic        data_emit;
  logic        data_sop;
  logic        data_eop;
  logic        data_straddle;
  logic [2:0]  data_port;
  logic [2:0]  data_shift;
  logic [2:0]  data_last_dw;

  // One read a step. Only a beat needs room in the output queue.
  always_comb begin
    step = egress_busy && (!primed || fifo_room != 3'd0);
    step_emit = step && primed;
    last_step = step_emit && (beats_left == 4'd1);
    load = pick_valid && (!egress_busy || last_step);
    straddle = tlp_shift[0] && (beats_left != 4'd1 || tlp_last_dw == 3'd7);
  end

  assign queue_pop = load ? grant : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_busy <= 1'b0;
      upper <= '0;
    end else if (load) begin
      egress_busy <= 1'b1;
      for (int p = 0; p < 8; p++) begin
        upper[p] <= (3'(p) > pick);
      end
    end else if (last_step) begin
      egress_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      tlp_port <= pick;
      tlp_row <= pick_start[9:3];
      tlp_shift <= pick_start[2:0];
      tlp_last_dw <= 3'(pick_len - 7'd1);
      beats_left <= pick_beats;
      primed <= !(pick_start[0] && pick_len >= 7'd8);
      sop_due <= 1'b1;
    end else if (step) begin
      primed <= 1'b1;
      if (primed) begin
        tlp_row <= tlp_row + 7'd1;
        beats_left <= beats_left - 4'd1;
        sop_due <= 1'b0;
      end
    end
  end

  assign egress_row = tlp_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_emit <= 1'b0;
      data_valid <= 1'b0;
      data_emit <= 1'b0;
    end else begin
      read_enable <= step;
      read_emit <= step_emit;
      data_valid <= read_enable;
      data_emit <= read_emit;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      logic next_row;

      next_row = primed && ((3'(2*m+1) < tlp_shift) || (3'(2*m+1) == tlp_shift && straddle));
      read_row[m] <= next_row ? tlp_row + 7'd1 : tlp_row;
    end
    read_sop      <= sop_due;
    read_eop      <= (beats_left == 4'd1);
    read_straddle <= straddle;
    read_port     <= tlp_port;
    read_shift    <= tlp_shift;
    read_last_dw  <= tlp_last_dw;

    data_sop      <= read_sop;
    data_eop      <= read_eop;
    data_straddle <= read_straddle;
    data_port     <= read_port;
    data_shift    <= read_shift;
    data_last_dw  <= read_last_dw;
  end

  // ==========================================================================
  // Realignment
  // ==========================================================================

  // A beat starts with column s of the read, rotated to DW 0. The DWs past
  // the last one of a TLP are cleared.

  logic [31:0]  previous_dw;
  logic [255:0] aligned;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [2:0] column;

      column = 3'(i) + data_shift;
      aligned[32*i +: 32] = read_data[32*column +: 32];
      if (i == 0 && data_straddle) begin
        aligned[31:0] = previous_dw;
      end
      if (data_eop && 3'(i) > data_last_dw) begin
        aligned[32*i +: 32] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      previous_dw <= read_data[32*data_shift +: 32];
    end
  end

  // ==========================================================================
  // Output queue
  // ==========================================================================

  logic [FIFO_DEPTH-1:0][255:0] fifo_data;
  logic [FIFO_DEPTH-1:0][2:0]   fifo_port;
  logic [FIFO_DEPTH-1:0]        fifo_sop;
  logic [FIFO_DEPTH-1:0]        fifo_eop;
  logic [FIFO_DEPTH-1:0][2:0]   fifo_last_dw;
  logic [1:0]                   fifo_write;
  logic [1:0]                   fifo_read;
  logic                         push;
  logic                         pop;

  assign push = data_emit;
  assign pop = tl_rx_valid && tl_rx_ready;

  // free entries less the beats in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_room <= 3'(FIFO_DEPTH);
    end else begin
      fifo_room <= fifo_room - 3'(step_emit) + 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else begin
      if (push) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + 3'(push) - 3'(pop);
    end
  end

  // Tag and frame bits are reset so that the idle stream is never unknown
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_port <= '0;
      fifo_sop <= '0;
      fifo_eop <= '0;
    end else if (push) begin
      fifo_port[fifo_write] <= data_port;
      fifo_sop[fifo_write] <= data_sop;
      fifo_eop[fifo_write] <= data_eop;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_data[fifo_write] <= aligned;
      fifo_last_dw[fifo_write] <= data_eop ? data_last_dw : 3'd7;
    end
  end

  assign tl_rx_valid   = (fifo_count != 3'd0);
  assign tl_rx_port    = fifo_port[fifo_read];
  assign tl_rx_sop     = fifo_sop[fifo_read];
  assign tl_rx_eop     = fifo_eop[fifo_read];
  assign tl_rx_last_dw = fifo_last_dw[fifo_read];
  assign tl_rx_data    = fifo_data[fifo_read];

  // ==========================================================================
  // Credits taken
  // ==========================================================================

  logic       head_has_data;
  logic [4:0] head_type_field;
  logic [9:0] head_length;
  logic [1:0] head_type;

  assign head_has_data   = tl_rx_data[6];
  assign head_type_field = tl_rx_data[4:0];
  assign head_length     = {tl_rx_data[17:16], tl_rx_data[31:24]};

  always_comb begin
    if (head_type_field == 5'b01010) begin
      head_type = FC_COMPLETION;
    end else if ((head_has_data && (head_type_field == 5'b00000)) || (head_type_field[4:3] == 2'b10)) begin
      head_type = FC_POSTED;
    end else begin
      head_type = FC_NONPOSTED;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_valid <= 1'b0;
    end else begin
      used_valid <= pop && tl_rx_sop;
    end
  end

  // one header credit, and a data credit per 4 DW
  always_ff @(posedge clk) begin
    used_port <= tl_rx_port;
    used_type <= head_type;
    used_data <= head_has_data ? 5'((head_length + 10'd3) >> 2) : 5'd0;
  end

endmodule
