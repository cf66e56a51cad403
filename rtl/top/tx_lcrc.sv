// ============================================================================
// tx_lcrc.sv  LCRC generation and link-form chunks
// ============================================================================

module tx_lcrc (
  input  logic         core_clk,
  input  logic         rst_n,

  // beat data at the ingress register, for the data term
  input  logic [255:0] i_data,

  // item from the sequencer
  input  logic         s_valid,
  input  logic         s_tail,
  input  logic [2:0]   s_port,
  input  logic         s_sop,
  input  logic         s_eop,
  input  logic [3:0]   s_dw_count,
  input  logic [3:0]   s_data_dw,
  input  logic         s_nullify,
  input  logic [11:0]  s_seq,
  input  logic [31:0]  s_stp,
  input  logic [255:0] s_data,

  // item that reaches the chunk register next
  output logic         r_valid,
  output logic [2:0]   r_port,

  // link-form chunk
  output logic         c_valid,
  output logic [2:0]   c_port,
  output logic         c_sop,
  output logic         c_eop,
  output logic         c_nullify,
  output logic [3:0]   c_count,
  output logic [6:0]   c_len,
  output logic [11:0]  c_seq,
  output logic [255:0] c_data
);

  // ==========================================================================
  // CRC-32 matrices
  // ==========================================================================

  // Reflected CRC-32 as in zlib. Every matrix below is a constant, so each
  // product reduces to one XOR tree per output bit.
  localparam logic [31:0] POLY = 32'hEDB8_8320;
  localparam logic [31:0] TOKEN_EDB = 32'hC0C0_C0C0;

  // a matrix is 32 columns of 32 bits, column i being the image of input bit i
  typedef logic [1023:0] matrix_t;

  function automatic logic [31:0] step_zero(input logic [31:0] r);
    return r[0] ? ((r >> 1) ^ POLY) : (r >> 1);
  endfunction

  function automatic logic [31:0] step_back(input logic [31:0] r);
    logic [30:0] t;
    t = r[31] ? (r[30:0] ^ POLY[30:0]) : r[30:0];
    return {t, r[31]};
  endfunction

  function automatic logic [31:0] power_poly(input int n);
    logic [31:0] r;
    r = POLY;
    for (int s = 0; s < n; s++) begin
      r = step_zero(r);
    end
    return r;
  endfunction

  function automatic matrix_t fold_matrix(input int n);
    matrix_t m;
    logic [31:0] r;
    for (int i = 0; i < 32; i++) begin
      r = 32'd1 << i;
      for (int s = 0; s < n; s++) begin
        r = step_zero(r);
      end
      m[32*i +: 32] = r;
    end
    return m;
  endfunction

  function automatic matrix_t back_matrix(input int n);
    matrix_t m;
    logic [31:0] r;
    for (int i = 0; i < 32; i++) begin
      r = 32'd1 << i;
      for (int s = 0; s < n; s++) begin
        r = step_back(r);
      end
      m[32*i +: 32] = r;
    end
    return m;
  endfunction

  // data term of DW q of a 128-bit half
  function automatic matrix_t part_matrix(input int q);
    matrix_t m;
    for (int b = 0; b < 32; b++) begin
      m[32*b +: 32] = power_poly(127 - 32*q - b);
    end
    return m;
  endfunction

  // seed after 0xFFFFFFFF and the two sequence bytes, folded over a beat
  function automatic logic [31:0] seed_const(input int n);
    logic [31:0] r;
    r = 32'hFFFF_FFFF;
    for (int s = 0; s < 16 + n; s++) begin
      r = step_zero(r);
    end
    return r;
  endfunction

  function automatic matrix_t seed_matrix(input int n);
    matrix_t m;
    int bit_index;
    m = '0;
    for (int i = 0; i < 12; i++) begin
      // SEQ[11:8] is byte 0 bits 3:0, SEQ[7:0] is byte 1
      bit_index = (i >= 8) ? (i - 8) : (i + 8);
      m[32*i +: 32] = power_poly(15 - bit_index + n);
    end
    return m;
  endfunction

  function automatic logic [31:0] apply(input matrix_t m, input logic [31:0] v);
    logic [31:0] r;
    r = 32'd0;
    for (int i = 0; i < 32; i++) begin
      if (v[i]) begin
        r = r ^ m[32*i +: 32];
      end
    end
    return r;
  endfunction

  localparam matrix_t     FOLD_128  = fold_matrix(128);
  localparam matrix_t     FOLD_256  = fold_matrix(256);
  localparam matrix_t     BACK_32   = back_matrix(32);
  localparam matrix_t     BACK_64   = back_matrix(64);
  localparam matrix_t     BACK_96   = back_matrix(96);
  localparam matrix_t     PART_0    = part_matrix(0);
  localparam matrix_t     PART_1    = part_matrix(1);
  localparam matrix_t     PART_2    = part_matrix(2);
  localparam matrix_t     PART_3    = part_matrix(3);
  localparam matrix_t     SEED_128  = seed_matrix(128);
  localparam matrix_t     SEED_256  = seed_matrix(256);
  localparam logic [31:0] SEED_C128 = seed_const(128);
  localparam logic [31:0] SEED_C256 = seed_const(256);

  // ==========================================================================
  // Stage A: per-DW partial terms
  // ==========================================================================

  logic [7:0][31:0] a_part;

  always_ff @(posedge core_clk) begin
    a_part[0] <= apply(PART_0, i_data[31:0]);
    a_part[1] <= apply(PART_1, i_data[63:32]);
    a_part[2] <= apply(PART_2, i_data[95:64]);
    a_part[3] <= apply(PART_3, i_data[127:96]);
    a_part[4] <= apply(PART_0, i_data[159:128]);
    a_part[5] <= apply(PART_1, i_data[191:160]);
    a_part[6] <= apply(PART_2, i_data[223:192]);
    a_part[7] <= apply(PART_3, i_data[255:224]);
  end

  // ==========================================================================
  // Stage B: data term and seed
  // ==========================================================================

  // A last beat of at most four DWs is folded over 128 bits instead of 256,
  // which keeps the remaining correction within three DWs.
  logic        half;
  logic [31:0] half_low;
  logic [31:0] half_high;
  logic [1:0]  shift;

  assign half  = s_eop && (s_dw_count <= 4'd4);
  assign shift = half ? 2'(4'd4 - s_dw_count) : 2'(4'd8 - s_dw_count);

  always_comb begin
    half_low  = 32'd0;
    half_high = 32'd0;
    for (int d = 0; d < 4; d++) begin
      if (d < int'(s_data_dw)) begin
        half_low = half_low ^ a_part[d];
      end
      if (d + 4 < int'(s_data_dw)) begin
        half_high = half_high ^ a_part[d + 4];
      end
    end
  end

  logic         d_valid;
  logic         d_tail;
  logic [2:0]   d_port;
  logic         d_sop;
  logic         d_eop;
  logic         d_half;
  logic [1:0]   d_shift;
  logic [3:0]   d_dw_count;
  logic         d_nullify;
  logic [11:0]  d_seq;
  logic [31:0]  d_stp;
  logic [31:0]  d_term;
  logic [31:0]  d_seed;
  logic [255:0] d_data;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_tail  <= 1'b0;
      d_port  <= 3'd0;
    end else begin
      d_valid <= s_valid;
      d_tail  <= s_tail;
      d_port  <= s_port;
    end
  end

  always_ff @(posedge core_clk) begin
    d_sop      <= s_sop;
    d_eop      <= s_eop;
    d_half     <= half;
    d_shift    <= shift;
    d_dw_count <= s_dw_count;
    d_nullify  <= s_nullify;
    d_seq      <= s_seq;
    d_stp      <= s_stp;
    d_term     <= half ? half_low : (apply(FOLD_128, half_low) ^ half_high);
    d_seed     <= half ? (SEED_C128 ^ apply(SEED_128, {20'd0, s_seq}))
                       : (SEED_C256 ^ apply(SEED_256, {20'd0, s_seq}));
    d_data     <= s_data;
  end

  // ==========================================================================
  // Stage R: residue loop
  // ==========================================================================

  logic [31:0] residue [8];
  logic [31:0] residue_in;
  logic [31:0] residue_new;

  // The residue of the item's port is selected a cycle ahead, and a port
  // that repeats takes the residue formed now.
  always_ff @(posedge core_clk) begin
    if ((s_port == d_port) && d_valid && !d_tail) begin
      residue_in <= residue_new;
    end else begin
      residue_in <= residue[s_port];
    end
  end

  assign residue_new = (d_sop ? d_seed : (d_half ? apply(FOLD_128, residue_in) : apply(FOLD_256, residue_in)))
                     ^ d_term;

  always_ff @(posedge core_clk) begin
    if (d_valid && !d_tail) begin
      residue[d_port] <= residue_new;
    end
  end

  logic         q_valid;
  logic         q_tail;
  logic [2:0]   q_port;
  logic         q_sop;
  logic         q_eop;
  logic [1:0]   q_shift;
  logic [3:0]   q_dw_count;
  logic         q_nullify;
  logic [11:0]  q_seq;
  logic [31:0]  q_stp;
  logic [31:0]  q_residue;
  logic [255:0] q_data;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      q_valid <= 1'b0;
      q_tail  <= 1'b0;
      q_port  <= 3'd0;
    end else begin
      q_valid <= d_valid;
      q_tail  <= d_tail;
      q_port  <= d_port;
    end
  end

  always_ff @(posedge core_clk) begin
    q_sop      <= d_sop;
    q_eop      <= d_eop;
    q_shift    <= d_shift;
    q_dw_count <= d_dw_count;
    q_nullify  <= d_nullify;
    q_seq      <= d_seq;
    q_stp      <= d_stp;
    q_residue  <= d_tail ? residue_in : residue_new;
    q_data     <= d_data;
  end

  assign r_valid = q_valid;
  assign r_port  = q_port;

  // ==========================================================================
  // Stage C: correction and link form
  // ==========================================================================

  logic [31:0] held_dw   [8];
  logic [3:0]  end_count [8];
  logic        end_null  [8];
  logic [1:0]  end_shift [8];

  logic [1:0]  fix_shift;
  logic        fix_null;
  logic [3:0]  fix_count;
  logic [31:0] fix_dw;
  logic [31:0] lcrc;

  // The tail's end state and the held DW of the item's port are selected a
  // cycle ahead, with this stage's own write forwarded.
  logic [31:0] held_now;
  logic [3:0]  end_count_now;
  logic        end_null_now;
  logic [1:0]  end_shift_now;

  always_ff @(posedge core_clk) begin
    if ((d_port == q_port) && q_valid && !q_tail) begin
      held_now <= q_data[255:224];
    end else begin
      held_now <= held_dw[d_port];
    end
    if ((d_port == q_port) && q_valid && !q_tail && q_eop) begin
      end_count_now <= q_dw_count;
      end_null_now  <= q_nullify;
      end_shift_now <= q_shift;
    end else begin
      end_count_now <= end_count[d_port];
      end_null_now  <= end_null[d_port];
      end_shift_now <= end_shift[d_port];
    end
  end

  assign fix_shift = q_tail ? end_shift_now : q_shift;
  assign fix_null  = q_tail ? end_null_now  : q_nullify;
  assign fix_count = q_tail ? end_count_now : q_dw_count;

  // the residue is moved back by 0 to 3 DWs, each step from its own matrix
  always_comb begin
    case (fix_shift)
      2'd0:    fix_dw = q_residue;
      2'd1:    fix_dw = apply(BACK_32, q_residue);
      2'd2:    fix_dw = apply(BACK_64, q_residue);
      default: fix_dw = apply(BACK_96, q_residue);
    endcase
  end

  assign lcrc = fix_null ? fix_dw : ~fix_dw;

  // main chunk: STP or held DW, then up to seven beat DWs, LCRC and EDB
  logic [7:0][31:0] main_dw;
  logic [4:0]       link_dw;
  logic [3:0]       main_count;

  assign link_dw = {1'b0, fix_count} + 5'd2 + {4'd0, fix_null};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (i == 0) begin
        main_dw[i] = q_sop ? q_stp : held_now;
      end else if (i <= int'(q_dw_count)) begin
        main_dw[i] = q_data[32*(i-1) +: 32];
      end else if (q_eop && (i == int'(q_dw_count) + 1)) begin
        main_dw[i] = lcrc;
      end else if (q_eop && q_nullify && (i == int'(q_dw_count) + 2)) begin
        main_dw[i] = TOKEN_EDB;
      end else begin
        main_dw[i] = 32'd0;
      end
    end
    main_count = (q_eop && (link_dw < 5'd8)) ? link_dw[3:0] : 4'd8;
  end

  // tail chunk: what is left of the link form past eight DWs
  logic [7:0][31:0] tail_dw;

  always_comb begin
    tail_dw = '0;
    if (fix_count == 4'd8) begin
      tail_dw[0] = held_now;
      tail_dw[1] = lcrc;
      tail_dw[2] = fix_null ? TOKEN_EDB : 32'd0;
    end else if (fix_count == 4'd7) begin
      tail_dw[0] = lcrc;
      tail_dw[1] = fix_null ? TOKEN_EDB : 32'd0;
    end else begin
      tail_dw[0] = TOKEN_EDB;
    end
  end

  always_ff @(posedge core_clk) begin
    if (q_valid && !q_tail) begin
      held_dw[q_port] <= q_data[255:224];
    end
    if (q_valid && !q_tail && q_eop) begin
      end_count[q_port] <= q_dw_count;
      end_null[q_port]  <= q_nullify;
      end_shift[q_port] <= q_shift;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_port  <= 3'd0;
    end else begin
      c_valid <= q_valid;
      c_port  <= q_port;
    end
  end

  always_ff @(posedge core_clk) begin
    c_sop     <= q_sop && !q_tail;
    c_eop     <= q_tail || (q_eop && (link_dw <= 5'd8));
    c_nullify <= fix_null;
    c_count   <= q_tail ? 4'(link_dw - 5'd8) : main_count;
    c_len     <= 7'({q_stp[14:8], q_stp[7:4]}) + 7'd1;
    c_seq     <= q_seq;
    c_data    <= q_tail ? tail_dw : main_dw;
  end

endmodule
