// ============================================================================
// xsim_case_pair.sv  Partition stand-in with quiet outputs
// ============================================================================

module xsim_case_pair (
  input  logic         core_rst_n,
  output logic [1:0]   lane_block_lock,
  output logic [1:0]   lane_err_sync,
  output logic [1:0]   lane_err_fifo,
  output logic [1:0]   lane_err_desk,
  output logic [1:0]   os_rx_valid,
  output logic [4:0]   desk_level_0,
  output logic [4:0]   desk_level_1,
  output logic [1:0]   desk_marker,
  output logic         rx_beat_valid,
  output logic [2:0]   rx_beat_port
);

  assign lane_block_lock = '0;
  assign lane_err_sync   = '0;
  assign lane_err_fifo   = '0;
  assign lane_err_desk   = '0;
  assign os_rx_valid     = '0;
  assign desk_level_0    = '0;
  assign desk_level_1    = '0;
  assign desk_marker     = '0;
  assign rx_beat_valid   = 1'b0;
  assign rx_beat_port    = '0;

endmodule
