// ============================================================================
// xsim_unreset_flop.sv  Top with two control flops left without reset
// ============================================================================

module murmanite_dll (
  // core clock and reset
  input  logic         core_clk,
  input  logic         core_rst_n,

  // AHB-Lite slave
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [28:0]  scan_in,
  output logic [28:0]  scan_out,

  // transaction layer, transmit
  input  logic         tl_tx_valid,
  output logic         tl_tx_ready,
  input  logic [2:0]   tl_tx_port,
  input  logic         tl_tx_sop,
  input  logic         tl_tx_eop,
  input  logic [2:0]   tl_tx_last_dw,
  input  logic [255:0] tl_tx_data,
  output logic [2:0]   tl_tx_port_next,

  // transmit credits
  output logic         tl_tx_fc_valid,
  output logic [2:0]   tl_tx_fc_port,
  output logic [1:0]   tl_tx_fc_type,
  output logic [7:0]   tl_tx_fc_hdr,
  output logic [11:0]  tl_tx_fc_data,

  // transaction layer, receive
  output logic         tl_rx_valid,
  input  logic         tl_rx_ready,
  output logic [2:0]   tl_rx_port,
  output logic         tl_rx_sop,
  output logic         tl_rx_eop,
  output logic [2:0]   tl_rx_last_dw,
  output logic [255:0] tl_rx_data,

  // receive credits
  input  logic         tl_rx_fc_valid,
  input  logic [2:0]   tl_rx_fc_port,
  input  logic [1:0]   tl_rx_fc_type,
  input  logic [7:0]   tl_rx_fc_hdr,
  input  logic [11:0]  tl_rx_fc_data,

  // lanes
  input  logic         rxclk_0,
  input  logic [31:0]  rx_data_0,
  output logic         txclk_0,
  output logic [31:0]  tx_data_0,
  input  logic         rxclk_1,
  input  logic [31:0]  rx_data_1,
  output logic         txclk_1,
  output logic [31:0]  tx_data_1,
  input  logic         rxclk_2,
  input  logic [31:0]  rx_data_2,
  output logic         txclk_2,
  output logic [31:0]  tx_data_2,
  input  logic         rxclk_3,
  input  logic [31:0]  rx_data_3,
  output logic         txclk_3,
  output logic [31:0]  tx_data_3,
  input  logic         rxclk_4,
  input  logic [31:0]  rx_data_4,
  output logic         txclk_4,
  output logic [31:0]  tx_data_4,
  input  logic         rxclk_5,
  input  logic [31:0]  rx_data_5,
  output logic         txclk_5,
  output logic [31:0]  tx_data_5,
  input  logic         rxclk_6,
  input  logic [31:0]  rx_data_6,
  output logic         txclk_6,
  output logic [31:0]  tx_data_6,
  input  logic         rxclk_7,
  input  logic [31:0]  rx_data_7,
  output logic         txclk_7,
  output logic [31:0]  tx_data_7
);

  // --------------------------------------------------------------------------
  // Faults
  // --------------------------------------------------------------------------

  // tl_tx_ready toggles on a valid beat and hresp latches a size error.
  // Neither flop is reset, so both hold X while the inputs stay idle.
  logic ready_q;
  logic error_q;

  always_ff @(posedge core_clk) begin
    if (tl_tx_valid) begin
      ready_q <= !ready_q;
    end
  end

  always_ff @(posedge hclk) begin
    if (hsel && hready && htrans[1]) begin
      error_q <= (hsize != 3'b010);
    end
  end

  assign tl_tx_ready = ready_q;
  assign hresp       = error_q;

  // --------------------------------------------------------------------------
  // Known outputs
  // --------------------------------------------------------------------------

  assign hreadyout       = 1'b1;
  assign hrdata          = '0;
  assign scan_out        = '0;
  assign tl_tx_port_next = '0;
  assign tl_tx_fc_valid  = 1'b0;
  assign tl_tx_fc_port   = '0;
  assign tl_tx_fc_type   = '0;
  assign tl_tx_fc_hdr    = '0;
  assign tl_tx_fc_data   = '0;
  assign tl_rx_valid     = 1'b0;
  assign tl_rx_port      = '0;
  assign tl_rx_sop       = 1'b0;
  assign tl_rx_eop       = 1'b0;
  assign tl_rx_last_dw   = '0;
  assign tl_rx_data      = '0;

  assign {txclk_7, txclk_6, txclk_5, txclk_4, txclk_3, txclk_2, txclk_1, txclk_0} = '0;
  assign {tx_data_7, tx_data_6, tx_data_5, tx_data_4}                             = '0;
  assign {tx_data_3, tx_data_2, tx_data_1, tx_data_0}                             = '0;

  // --------------------------------------------------------------------------
  // Partitions
  // --------------------------------------------------------------------------

  // XSIM_STUCK_RESET holds the partitions in reset for good.
  logic pair_rst_n;

`ifdef XSIM_STUCK_RESET
  assign pair_rst_n = 1'b0;
`else
  assign pair_rst_n = core_rst_n;
`endif

  xsim_case_pair u_pair0 (.core_rst_n (pair_rst_n));
  xsim_case_pair u_pair1 (.core_rst_n (pair_rst_n));
  xsim_case_pair u_pair2 (.core_rst_n (pair_rst_n));
  xsim_case_pair u_pair3 (.core_rst_n (pair_rst_n));

endmodule
