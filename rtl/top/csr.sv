// ============================================================================
// csr.sv  Configuration, status and event counter registers
// ============================================================================

module csr
  import dll_pkg::*;
(
  input  logic              core_clk,
  input  logic              rst_n,

  // register access, word address
  input  logic              reg_valid,
  input  logic              reg_write,
  input  logic [9:0]        reg_addr,
  input  logic [15:0]       reg_wdata,
  output logic              reg_done,
  output logic [31:0]       reg_rdata,

  // configuration
  output logic [1:0]        port_mode,
  output logic [7:0]        link_enable,
  output logic [15:0]       cfg_replay_timeout,
  output logic [15:0]       cfg_ack_latency,
  output logic [9:0]        cfg_skp_interval,
  output logic [15:0]       cfg_fc_update,

  // status
  input  logic [7:0][2:0]   ltssm_state,
  input  logic [7:0][1:0]   dl_state,
  input  logic [7:0]        lanes_locked,
  input  logic [7:0][11:0]  next_transmit_seq,
  input  logic [7:0][11:0]  next_rcv_seq,
  input  logic [7:0]        lane_block_lock,
  input  logic [7:0]        lane_err_sync,
  input  logic [7:0]        lane_err_fifo,
  input  logic [7:0]        lane_err_desk,

  // events, a bit or a count per port
  input  logic [7:0][1:0]   ev_rx_bad_lcrc,
  input  logic [7:0][1:0]   ev_rx_dup,
  input  logic [7:0]        ev_rx_nak_sent,
  input  logic [7:0]        ev_tx_nak_rcvd,
  input  logic [7:0]        ev_tx_replay,
  input  logic [7:0]        ev_tx_replay_rollover,
  input  logic [7:0][2:0]   ev_rx_bad_dllp,
  input  logic [7:0]        ev_tx_proto_err,
  input  logic [7:0][1:0]   ev_rx_hold_full,
  input  logic [7:0][1:0]   ev_rx_malformed,
  input  logic [7:0][1:0]   ev_rx_nullified
);

  // --------------------------------------------------------------------------
  // Address map
  // --------------------------------------------------------------------------

  // word address groups, reg_addr[9:3]
  localparam logic [6:0] GROUP_CONFIG      = 7'h00;
  localparam logic [6:0] GROUP_PORT_STATUS = 7'h01;
  localparam logic [6:0] GROUP_LANE_STATUS = 7'h02;
  localparam logic [6:0] GROUP_DISCARD     = 7'h10;

  // counters, reg_addr[9:6]
  localparam logic [3:0] GROUP_COUNT       = 4'h1;

  // configuration words, reg_addr[2:0]
  localparam logic [2:0] WORD_ID             = 3'd0;
  localparam logic [2:0] WORD_PORT_MODE      = 3'd1;
  localparam logic [2:0] WORD_LINK_ENABLE    = 3'd2;
  localparam logic [2:0] WORD_CAPABILITY     = 3'd3;
  localparam logic [2:0] WORD_REPLAY_TIMEOUT = 3'd4;
  localparam logic [2:0] WORD_ACK_LATENCY    = 3'd5;
  localparam logic [2:0] WORD_SKP_INTERVAL   = 3'd6;
  localparam logic [2:0] WORD_FC_UPDATE      = 3'd7;

  localparam logic [31:0] ID_VALUE         = 32'h4D44_4C4C;
  localparam logic [15:0] MAX_PAYLOAD      = 16'd256;

  logic [2:0] word;
  logic       in_config;
  logic       in_port_status;
  logic       in_lane_status;
  logic       in_discard;
  logic       in_count;
  logic       write;

  always_comb begin
    word           = reg_addr[2:0];
    in_config      = reg_addr[9:3] == GROUP_CONFIG;
    in_port_status = reg_addr[9:3] == GROUP_PORT_STATUS;
    in_lane_status = reg_addr[9:3] == GROUP_LANE_STATUS;
    in_discard     = reg_addr[9:3] == GROUP_DISCARD;
    in_count       = reg_addr[9:6] == GROUP_COUNT;
    write          = reg_valid && reg_write;
  end

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  logic [7:0] port_active;
  logic [3:0] port_count;

  always_comb begin
    case (port_mode)
      MODE_X8:   port_active = 8'h01;
      MODE_X4X4: port_active = 8'h03;
      MODE_X2X4: port_active = 8'h0F;
      default:   port_active = 8'hFF;
    endcase
    port_count = 4'd1 << port_mode;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      port_mode          <= MODE_X8;
      link_enable        <= 8'd0;
      cfg_replay_timeout <= 16'd1000;
      cfg_ack_latency    <= 16'd100;
      cfg_skp_interval   <= 10'd370;
      cfg_fc_update      <= 16'd2000;
    end else if (write && in_config) begin
      case (word)
        WORD_PORT_MODE: begin
          if (link_enable == 8'd0) begin
            port_mode <= reg_wdata[1:0];
          end
        end
        WORD_LINK_ENABLE:    link_enable        <= reg_wdata[7:0] & port_active;
        WORD_REPLAY_TIMEOUT: cfg_replay_timeout <= reg_wdata[15:0];
        WORD_ACK_LATENCY:    cfg_ack_latency    <= reg_wdata[15:0];
        WORD_SKP_INTERVAL:   cfg_skp_interval   <= reg_wdata[9:0];
        WORD_FC_UPDATE:      cfg_fc_update      <= reg_wdata[15:0];
        default: ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------

  // The events come from across the spine, so they are registered first.
  // A receive beat can carry two TLP verdicts and four DLLPs, so those
  // events arrive as counts.
  logic [63:0][2:0] count_event;
  logic [7:0][1:0]  hold_full_event;
  logic [7:0][1:0]  malformed_event;
  logic [7:0][1:0]  nullified_event;
  logic [7:0]       sync_event;
  logic [7:0]       fifo_event;
  logic [7:0]       desk_event;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      count_event     <= '0;
      hold_full_event <= '0;
      malformed_event <= '0;
      nullified_event <= '0;
      sync_event      <= 8'd0;
      fifo_event      <= 8'd0;
      desk_event      <= 8'd0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        count_event[8*p+0] <= 3'(ev_rx_bad_lcrc[p]);
        count_event[8*p+1] <= 3'(ev_rx_dup[p]);
        count_event[8*p+2] <= 3'(ev_rx_nak_sent[p]);
        count_event[8*p+3] <= 3'(ev_tx_nak_rcvd[p]);
        count_event[8*p+4] <= 3'(ev_tx_replay[p]);
        count_event[8*p+5] <= 3'(ev_tx_replay_rollover[p]);
        count_event[8*p+6] <= ev_rx_bad_dllp[p];
        count_event[8*p+7] <= 3'(ev_tx_proto_err[p]);
      end
      hold_full_event <= ev_rx_hold_full;
      malformed_event <= ev_rx_malformed;
      nullified_event <= ev_rx_nullified;
      sync_event      <= lane_err_sync;
      fifo_event      <= lane_err_fifo;
      desk_event      <= lane_err_desk;
    end
  end

  // PORT_COUNT, counter 8p+k, cleared by a write to its own word. The clear
  // wins over an event in the same cycle.
  logic [64*16-1:0] port_counter;

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 64; i++) begin
      logic        clear;
      logic [16:0] sum;

      clear = write && in_count && (reg_addr[5:0] == 6'(i));
      sum = {1'b0, port_counter[16*i +: 16]} + 17'(count_event[i]);
      if (!rst_n || clear) begin
        port_counter[16*i +: 16] <= 16'd0;
      end else if (count_event[i] != 3'd0) begin
        port_counter[16*i +: 16] <= sum[16] ? 16'hFFFF : sum[15:0];
      end
    end
  end

  // PORT_DISCARD, both halves cleared by a write
  logic [7:0][15:0] hold_full_count;
  logic [7:0][15:0] bad_tlp_count;

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 8; p++) begin
      logic        clear;
      logic [16:0] full_sum;
      logic [16:0] bad_sum;

      clear    = write && in_discard && (word == 3'(p));
      full_sum = {1'b0, hold_full_count[p]} + 17'(hold_full_event[p]);
      bad_sum  = {1'b0, bad_tlp_count[p]} + 17'(malformed_event[p]) + 17'(nullified_event[p]);
      if (!rst_n || clear) begin
        hold_full_count[p] <= 16'd0;
        bad_tlp_count[p]   <= 16'd0;
      end else begin
        hold_full_count[p] <= full_sum[16] ? 16'hFFFF : full_sum[15:0];
        bad_tlp_count[p]   <= bad_sum[16] ? 16'hFFFF : bad_sum[15:0];
      end
    end
  end

  // lane error counts, cleared only by reset
  logic [7:0][7:0] sync_count;
  logic [7:0][7:0] fifo_count;
  logic [7:0][7:0] desk_count;

  always_ff @(posedge core_clk) begin
    for (int l = 0; l < 8; l++) begin
      if (!rst_n) begin
        sync_count[l] <= 8'd0;
        fifo_count[l] <= 8'd0;
        desk_count[l] <= 8'd0;
      end else begin
        if (sync_event[l] && (sync_count[l] != 8'hFF)) begin
          sync_count[l] <= sync_count[l] + 8'd1;
        end
        if (fifo_event[l] && (fifo_count[l] != 8'hFF)) begin
          fifo_count[l] <= fifo_count[l] + 8'd1;
        end
        if (desk_event[l] && (desk_count[l] != 8'hFF)) begin
          desk_count[l] <= desk_count[l] + 8'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read, two stages
  // --------------------------------------------------------------------------

  logic [31:0] small_word;
  logic [31:0] small_read;
  logic [15:0] count_read;
  logic        count_selected;
  logic        read_pending;

  always_comb begin
    small_word = 32'd0;
    if (in_config) begin
      case (word)
        WORD_ID:             small_word = ID_VALUE;
        WORD_PORT_MODE:      small_word = {30'd0, port_mode};
        WORD_LINK_ENABLE:    small_word = {24'd0, link_enable};
        WORD_CAPABILITY:     small_word = {12'd0, port_count, MAX_PAYLOAD};
        WORD_REPLAY_TIMEOUT: small_word = {16'd0, cfg_replay_timeout};
        WORD_ACK_LATENCY:    small_word = {16'd0, cfg_ack_latency};
        WORD_SKP_INTERVAL:   small_word = {22'd0, cfg_skp_interval};
        default:             small_word = {16'd0, cfg_fc_update};
      endcase
    end else if (in_port_status) begin
      small_word = {next_rcv_seq[word], next_transmit_seq[word], 1'b0, lanes_locked[word],
                    dl_state[word], 1'b0, ltssm_state[word]};
    end else if (in_lane_status) begin
      small_word = {desk_count[word], fifo_count[word], sync_count[word], 7'd0, lane_block_lock[word]};
    end else if (in_discard) begin
      small_word = {bad_tlp_count[word], hold_full_count[word]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_pending   <= 1'b0;
      count_selected <= 1'b0;
      small_read     <= 32'd0;
      count_read     <= 16'd0;
      reg_done       <= 1'b0;
      reg_rdata      <= 32'd0;
    end else begin
      read_pending <= reg_valid;
      if (reg_valid) begin
        count_selected <= in_count;
        small_read     <= small_word;
        count_read     <= port_counter[16*reg_addr[5:0] +: 16];
      end
      reg_done <= read_pending;
      if (read_pending) begin
        reg_rdata <= count_selected ? {16'd0, count_read} : small_read;
      end
    end
  end

endmodule
