// ============================================================================
// retry_buffer.sv  Four-bank retry buffer with registered read path
// ============================================================================

module retry_buffer (
  input  logic         core_clk,
  input  logic         rst_n,

  // write and read of the next cycle, for the bank registers
  input  logic         wr_en_next,
  input  logic [9:0]   wr_addr_next,
  input  logic         rd_en_next,
  input  logic [9:0]   rd_addr_next,

  // write data of a new chunk
  input  logic [255:0] wr_data,

  // read for replay, in the cycle of the bank access
  input  logic         rd_en,
  input  logic [9:0]   rd_addr,
  input  logic [2:0]   rd_port,

  // read data at the framing mux, three cycles after rd_en
  output logic         rd_valid,
  output logic [2:0]   rd_tag_port,
  output logic [9:0]   rd_tag_addr,
  output logic [255:0] rd_data
);

  // ==========================================================================
  // Banks
  // ==========================================================================

  // Banks 0 and 1 form pair 0, banks 2 and 3 pair 1. Each pair shares one
  // write data bus and one registered read mux in its channel.
  logic [3:0]        bank_ce_next;
  logic [3:0]        bank_we_next;
  logic [3:0][7:0]   bank_addr_next;
  logic [3:0]        bank_ce;
  logic [3:0]        bank_we;
  logic [3:0][7:0]   bank_addr;
  logic [3:0][255:0] bank_rdata;
  logic [1:0][255:0] pair_wdata;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_we_next[b]   = wr_en_next && (wr_addr_next[9:8] == 2'(b));
      bank_ce_next[b]   = bank_we_next[b] || (rd_en_next && (rd_addr_next[9:8] == 2'(b)));
      bank_addr_next[b] = bank_we_next[b] ? wr_addr_next[7:0] : rd_addr_next[7:0];
    end
    pair_wdata[0] = wr_data;
    pair_wdata[1] = wr_data;
  end

  // bank registers
  // Each bank has its own copy of its enables and address, decoded a cycle
  // early, so the wire across the top band ends at a register and only a
  // short wire is left in front of the macro, which is clocked early.
  always_ff @(posedge core_clk) begin
    bank_ce   <= bank_ce_next;
    bank_we   <= bank_we_next;
    bank_addr <= bank_addr_next;
  end

  mem_retry_bank u_retry_bank0 (
    .clk   (core_clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (pair_wdata[0]),
    .rdata (bank_rdata[0])
  );

  mem_retry_bank u_retry_bank1 (
    .clk   (core_clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (pair_wdata[0]),
    .rdata (bank_rdata[1])
  );

  mem_retry_bank u_retry_bank2 (
    .clk   (core_clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (pair_wdata[1]),
    .rdata (bank_rdata[2])
  );

  mem_retry_bank u_retry_bank3 (
    .clk   (core_clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (pair_wdata[1]),
    .rdata (bank_rdata[3])
  );

  // ==========================================================================
  // Read path
  // ==========================================================================

  logic [2:0]   tag_valid;
  logic [2:0]   tag_port  [3];
  logic [9:0]   tag_addr  [3];
  logic [1:0][255:0] pair_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tag_valid <= 3'd0;
    end else begin
      tag_valid <= {tag_valid[1:0], rd_en};
    end
  end

  always_ff @(posedge core_clk) begin
    tag_port[0] <= rd_port;
    tag_addr[0] <= rd_addr;
    for (int s = 1; s < 3; s++) begin
      tag_port[s] <= tag_port[s-1];
      tag_addr[s] <= tag_addr[s-1];
    end
  end

  // pair output registers
  always_ff @(posedge core_clk) begin
    if (tag_valid[0] && !tag_addr[0][9]) begin
      pair_q[0] <= tag_addr[0][8] ? bank_rdata[1] : bank_rdata[0];
    end
    if (tag_valid[0] && tag_addr[0][9]) begin
      pair_q[1] <= tag_addr[0][8] ? bank_rdata[3] : bank_rdata[2];
    end
  end

  // framing mux register
  always_ff @(posedge core_clk) begin
    if (tag_valid[1]) begin
      rd_data <= tag_addr[1][9] ? pair_q[1] : pair_q[0];
    end
  end

  assign rd_valid    = tag_valid[2];
  assign rd_tag_port = tag_port[2];
  assign rd_tag_addr = tag_addr[2];

endmodule
