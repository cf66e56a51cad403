// ============================================================================
// dll_pkg.sv  Shared constants of the data link layer
// ============================================================================

package dll_pkg;

  // sizes
  localparam int NUM_PORTS = 8;
  localparam int NUM_LANES = 8;
  localparam int BEAT_DW   = 8;
  localparam int BEAT_W    = 256;

  // port modes
  localparam logic [1:0] MODE_X8   = 2'd0;
  localparam logic [1:0] MODE_X4X4 = 2'd1;
  localparam logic [1:0] MODE_X2X4 = 2'd2;
  localparam logic [1:0] MODE_X1X8 = 2'd3;

  // ordered-set codes
  localparam logic [2:0] OS_NONE  = 3'd0;
  localparam logic [2:0] OS_SKP   = 3'd1;
  localparam logic [2:0] OS_TS1   = 3'd2;
  localparam logic [2:0] OS_TS2   = 3'd3;
  localparam logic [2:0] OS_SDS   = 3'd4;
  localparam logic [2:0] OS_EIEOS = 3'd5;
  localparam logic [2:0] OS_EIOS  = 3'd6;

  // data link states
  localparam logic [1:0] DL_INACTIVE = 2'd0;
  localparam logic [1:0] DL_FC_INIT1 = 2'd1;
  localparam logic [1:0] DL_FC_INIT2 = 2'd2;
  localparam logic [1:0] DL_ACTIVE   = 2'd3;

  // flow-control types
  localparam logic [1:0] FC_POSTED     = 2'd0;
  localparam logic [1:0] FC_NONPOSTED  = 2'd1;
  localparam logic [1:0] FC_COMPLETION = 2'd2;

  // framing tokens
  localparam logic [31:0] TOKEN_EDB = 32'hC0C0_C0C0;
  localparam logic [31:0] TOKEN_EDS = 32'h0090_801F;
  localparam logic [15:0] TOKEN_SDP = 16'hACF0;

  // largest TLP on the link: STP, 4-DW header, 64 DW of data, digest, LCRC
  localparam int MAX_TLP_DW = 71;

  // transmit chunks an x1 port may hold between its grant and the framer
  localparam int X1_CHUNK_BUDGET = 4;

  // ports in a mode
  function automatic int unsigned ports_in_mode(input logic [1:0] mode);
    return 32'd1 << mode;
  endfunction

endpackage
