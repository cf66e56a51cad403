// ============================================================================
// link_control.sv  Per-port link training and data link states
// ============================================================================

module link_control
  import dll_pkg::*;
(
  input  logic             core_clk,
  input  logic             rst_n,

  input  logic [1:0]       port_mode,
  input  logic [7:0]       link_enable,

  // lanes
  input  logic [7:0]       lane_block_lock,
  input  logic [7:0]       os_rx_valid,
  input  logic [7:0][2:0]  os_rx_type,
  input  logic [7:0][7:0]  os_rx_link,
  input  logic [7:0][7:0]  os_rx_lane,

  // transmit side
  input  logic [7:0]       lt_ts_sent,
  input  logic [7:0]       lt_sds_sent,
  input  logic [7:0]       fc_init2_sent,

  // receive side
  input  logic             fc_init_valid,
  input  logic [2:0]       fc_init_port,
  input  logic [1:0]       fc_init_type,
  input  logic             fc_init_2,
  input  logic [7:0]       rx_err_framing,
  input  logic [7:0]       rx_tlp_received,
  input  logic [7:0]       ev_tx_replay_rollover,

  // deskew
  input  logic [7:0]       rx_stream_start,
  input  logic [7:0]       desk_overflow,
  output logic [7:0]       desk_enable,

  // state
  output logic [7:0][1:0]  dl_state,
  output logic [7:0]       lt_l0,
  output logic [7:0][2:0]  lt_tx_os,
  output logic [7:0]       lane_enable,
  output logic [7:0][2:0]  ltssm_state,
  output logic [7:0]       lanes_locked
);

  // --------------------------------------------------------------------------
  // Port mode copy
  // --------------------------------------------------------------------------

  // Registered here so that the mode register in csr drives one flop per
  // consumer. The mode only changes while every link is disabled.
  logic [1:0] registered_mode;

  always_ff @(posedge core_clk) begin
    registered_mode <= port_mode;
  end

  // training states, as reported in PORT_STATUS
  localparam logic [2:0] LT_DETECT = 3'd0;
  localparam logic [2:0] LT_TS1    = 3'd1;
  localparam logic [2:0] LT_TS2    = 3'd2;
  localparam logic [2:0] LT_SDS    = 3'd3;
  localparam logic [2:0] LT_L0     = 3'd4;

  localparam int TS_NEEDED       = 8;
  localparam int TS2_SENT_NEEDED = 16;

  // --------------------------------------------------------------------------
  // Lane and port mapping
  // --------------------------------------------------------------------------

  function automatic logic [7:0] port_all(input logic [7:0] lanes, input logic [1:0] mode);
    logic [7:0] ports;
    case (mode)
      MODE_X8:   ports = {7'd0, &lanes};
      MODE_X4X4: ports = {6'd0, &lanes[7:4], &lanes[3:0]};
      MODE_X2X4: ports = {4'd0, &lanes[7:6], &lanes[5:4], &lanes[3:2], &lanes[1:0]};
      default:   ports = lanes;
    endcase
    return ports;
  endfunction

  function automatic logic [7:0] port_any(input logic [7:0] lanes, input logic [1:0] mode);
    logic [7:0] ports;
    case (mode)
      MODE_X8:   ports = {7'd0, |lanes};
      MODE_X4X4: ports = {6'd0, |lanes[7:4], |lanes[3:0]};
      MODE_X2X4: ports = {4'd0, |lanes[7:6], |lanes[5:4], |lanes[3:2], |lanes[1:0]};
      default:   ports = lanes;
    endcase
    return ports;
  endfunction

  function automatic logic [7:0] lane_spread(input logic [7:0] ports, input logic [1:0] mode);
    logic [7:0] lanes;
    case (mode)
      MODE_X8:   lanes = {8{ports[0]}};
      MODE_X4X4: lanes = {{4{ports[1]}}, {4{ports[0]}}};
      MODE_X2X4: lanes = {{2{ports[3]}}, {2{ports[2]}}, {2{ports[1]}}, {2{ports[0]}}};
      default:   lanes = ports;
    endcase
    return lanes;
  endfunction

  logic [7:0][2:0] lane_port;
  logic [7:0][2:0] lane_index;
  logic [7:0]      port_active;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      lane_port[l]  = 3'(l >> (2'd3 - registered_mode));
      lane_index[l] = 3'(l) & (3'd7 >> registered_mode);
    end
    case (registered_mode)
      MODE_X8:   port_active = 8'h01;
      MODE_X4X4: port_active = 8'h03;
      MODE_X2X4: port_active = 8'h0F;
      default:   port_active = 8'hFF;
    endcase
  end

  // --------------------------------------------------------------------------
  // Received training sets per lane
  // --------------------------------------------------------------------------

  logic [7:0][2:0] state;
  logic [7:0][3:0] ts_count;
  logic [7:0]      lane_ts_done;
  logic [7:0]      lane_in_ts1;
  logic [7:0]      lane_in_ts2;
  logic [7:0]      lane_numbers_ok;
  logic [7:0]      lane_count_clear;
  logic [7:0]      lane_ts2_rcvd;
  logic [7:0]      lane_exit_os;
  logic [7:0]      port_count_clear;
  logic [7:0]      port_ts_done;
  logic [7:0]      port_locked;
  logic [7:0]      port_ts2_rcvd;
  logic [7:0]      port_exit_os;
  logic [7:0]      port_fault;
  logic [7:0]      port_ts2_exit;

  // Counts restart on the move from TS1 to TS2, where only TS2 counts, and
  // on a return from TS2 to TS1. The TS2 count is held at its end in TS2,
  // so without the clear a port sent back from TS2 would leave TS1 at once
  // on the TS2 received before.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      port_ts2_exit[p]    = (state[p] == LT_TS2) && (port_fault[p] || rx_err_framing[p]);
      port_count_clear[p] = ((state[p] != LT_TS1) && (state[p] != LT_TS2)) ||
                            ((state[p] == LT_TS1) && port_ts_done[p]) ||
                            port_ts2_exit[p];
    end
  end

  always_comb begin
    lane_count_clear = lane_spread(port_count_clear, registered_mode);
    for (int l = 0; l < 8; l++) begin
      lane_in_ts1[l]     = state[lane_port[l]] == LT_TS1;
      lane_in_ts2[l]     = state[lane_port[l]] == LT_TS2;
      lane_numbers_ok[l] = (os_rx_link[l] == {5'd0, lane_port[l]}) && (os_rx_lane[l] == {5'd0, lane_index[l]});
    end
  end

  // A TS1 or TS2 with the expected link and lane numbers counts in TS1, only
  // a TS2 counts in TS2. EIEOS is interleaved with the TS1 sets, so it
  // neither counts nor breaks the run. Once eight TS2 have been counted in
  // TS2 the count is held, because the partner may send its SDS before this
  // port has sent its sixteen TS2.
  always_ff @(posedge core_clk) begin
    for (int l = 0; l < 8; l++) begin
      logic is_ts1;
      logic is_ts2;
      logic good;

      is_ts1 = os_rx_type[l] == OS_TS1;
      is_ts2 = os_rx_type[l] == OS_TS2;
      good   = lane_numbers_ok[l] && (is_ts2 || (is_ts1 && lane_in_ts1[l]));

      if (!rst_n || lane_count_clear[l] || !lane_block_lock[l]) begin
        ts_count[l] <= 4'd0;
      end else if (lane_in_ts2[l] && (ts_count[l] == 4'(TS_NEEDED))) begin
        ts_count[l] <= ts_count[l];
      end else if (os_rx_valid[l]) begin
        if (good) begin
          if (ts_count[l] != 4'(TS_NEEDED)) begin
            ts_count[l] <= ts_count[l] + 4'd1;
          end
        end else if (os_rx_type[l] != OS_EIEOS) begin
          ts_count[l] <= 4'd0;
        end
      end
    end
  end

  // TS2 with the right numbers seen in TS2, for the sent count
  always_ff @(posedge core_clk) begin
    for (int l = 0; l < 8; l++) begin
      if (!rst_n) begin
        lane_ts2_rcvd[l] <= 1'b0;
        lane_exit_os[l]  <= 1'b0;
      end else begin
        lane_ts2_rcvd[l] <= os_rx_valid[l] && lane_in_ts2[l] && lane_numbers_ok[l] && (os_rx_type[l] == OS_TS2);
        lane_exit_os[l]  <= os_rx_valid[l] && ((os_rx_type[l] == OS_TS1) || (os_rx_type[l] == OS_EIOS));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int l = 0; l < 8; l++) begin
      if (!rst_n) begin
        lane_ts_done[l] <= 1'b0;
      end else begin
        lane_ts_done[l] <= (ts_count[l] == 4'(TS_NEEDED)) && lane_block_lock[l] && !lane_count_clear[l];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Port conditions
  // --------------------------------------------------------------------------

  always_comb begin
    port_ts_done  = port_all(lane_ts_done, registered_mode);
    port_locked   = port_all(lane_block_lock, registered_mode);
    port_ts2_rcvd = port_any(lane_ts2_rcvd, registered_mode);
    port_exit_os  = port_any(lane_exit_os, registered_mode);
    port_fault    = ~port_locked | desk_overflow;
  end

  // --------------------------------------------------------------------------
  // Training state machine
  // --------------------------------------------------------------------------

  logic [7:0]      ts2_seen;
  logic [7:0][4:0] ts2_sent;
  logic [7:0]      sds_sent;
  logic [7:0]      rx_started;

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 8; p++) begin
      if (!rst_n) begin
        state[p] <= LT_DETECT;
      end else if (!link_enable[p] || !port_active[p]) begin
        state[p] <= LT_DETECT;
      end else begin
        case (state[p])
          LT_DETECT: begin
            state[p] <= LT_TS1;
          end
          LT_TS1: begin
            if (port_ts_done[p]) begin
              state[p] <= LT_TS2;
            end
          end
          LT_TS2: begin
            if (port_ts2_exit[p]) begin
              state[p] <= LT_TS1;
            end else if (port_ts_done[p] && (ts2_sent[p] == 5'(TS2_SENT_NEEDED))) begin
              state[p] <= LT_SDS;
            end
          end
          LT_SDS: begin
            if (port_fault[p] || port_exit_os[p] || rx_err_framing[p]) begin
              state[p] <= LT_TS1;
            end else if (sds_sent[p] && rx_started[p]) begin
              state[p] <= LT_L0;
            end
          end
          LT_L0: begin
            if (port_fault[p] || port_exit_os[p] || rx_err_framing[p] || ev_tx_replay_rollover[p]) begin
              state[p] <= LT_TS1;
            end
          end
          default: begin
            state[p] <= LT_DETECT;
          end
        endcase
      end
    end
  end

  // TS2 sent after the first TS2 received
  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 8; p++) begin
      if (!rst_n || (state[p] != LT_TS2)) begin
        ts2_seen[p] <= 1'b0;
        ts2_sent[p] <= 5'd0;
      end else begin
        if (port_ts2_rcvd[p]) begin
          ts2_seen[p] <= 1'b1;
        end
        if (ts2_seen[p] && lt_ts_sent[p] && (ts2_sent[p] != 5'(TS2_SENT_NEEDED))) begin
          ts2_sent[p] <= ts2_sent[p] + 5'd1;
        end
      end
    end
  end

  // Both stream starts. The receive stream can start while the port is still
  // in TS2, because the partner may finish training first. A framing error
  // in that stream then returns the port to TS1 as it does in L0, since the
  // receive framer ignores the stream until the partner's next SDS.
  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 8; p++) begin
      if (!rst_n || (state[p] == LT_DETECT) || (state[p] == LT_TS1)) begin
        sds_sent[p]   <= 1'b0;
        rx_started[p] <= 1'b0;
      end else begin
        if (lt_sds_sent[p] && (state[p] == LT_SDS)) begin
          sds_sent[p] <= 1'b1;
        end
        if (rx_stream_start[p]) begin
          rx_started[p] <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Data link state machine
  // --------------------------------------------------------------------------

  logic [7:0][2:0] fc1_seen;
  logic [7:0]      fc2_seen;

  // FC_INIT2 ends on InitFC2, UpdateFC or a good TLP, and only once a whole
  // InitFC2 set has gone out. An InitFC2 received in FC_INIT1 still counts,
  // because the partner may send no more of them, and the set sent here is
  // then what ends the partner's FC_INIT2.
  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 8; p++) begin
      logic       fc_here;
      logic [2:0] fc1_next;
      logic       fc2_next;

      fc_here  = fc_init_valid && (fc_init_port == 3'(p));
      fc1_next = fc1_seen[p] | ({2'd0, fc_here} << fc_init_type);
      fc2_next = fc2_seen[p] | (fc_here && fc_init_2) | rx_tlp_received[p];

      if (!rst_n || (state[p] == LT_DETECT)) begin
        dl_state[p] <= DL_INACTIVE;
        fc1_seen[p] <= 3'd0;
        fc2_seen[p] <= 1'b0;
      end else begin
        fc1_seen[p] <= fc1_next;
        fc2_seen[p] <= fc2_next;
        case (dl_state[p])
          // Left at the first L0 after the link is enabled. A retrain keeps
          // the state, and only a disabled link returns here.
          DL_INACTIVE: begin
            if (state[p] == LT_L0) begin
              dl_state[p] <= DL_FC_INIT1;
            end
          end
          DL_FC_INIT1: begin
            if (fc1_next == 3'b111) begin
              dl_state[p] <= DL_FC_INIT2;
            end
          end
          DL_FC_INIT2: begin
            if (fc2_next && fc_init2_sent[p]) begin
              dl_state[p] <= DL_ACTIVE;
            end
          end
          default: begin
            dl_state[p] <= DL_ACTIVE;
          end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      ltssm_state[p] = state[p];
      lt_l0[p]       = state[p] == LT_L0;
      desk_enable[p] = (state[p] == LT_TS2) || (state[p] == LT_SDS) || (state[p] == LT_L0);
      case (state[p])
        LT_DETECT: lt_tx_os[p] = OS_EIOS;
        LT_TS1:    lt_tx_os[p] = OS_TS1;
        LT_TS2:    lt_tx_os[p] = OS_TS2;
        default:   lt_tx_os[p] = OS_NONE;
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lane_enable  <= 8'd0;
      lanes_locked <= 8'd0;
    end else begin
      lane_enable  <= lane_spread(link_enable, registered_mode);
      lanes_locked <= port_all(lane_block_lock, registered_mode);
    end
  end

endmodule
