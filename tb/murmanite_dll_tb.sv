// ============================================================================
// murmanite_dll_tb.sv  Self-checking top-level testbench
// ============================================================================

module murmanite_dll_tb;

  timeunit 1ps;
  timeprecision 1fs;

  import murmanite_tb_pkg::*;

  // ==========================================================================
  // Clocks, resets and wiring
  // ==========================================================================

  real          core_period_ps;
  logic         core_clk;
  logic         core_rst_n;
  logic         hclk;
  logic         hresetn;

  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;

  logic [28:0]  scan_out;

  logic         tl_tx_valid;
  logic         tl_tx_ready;
  logic [2:0]   tl_tx_port;
  logic         tl_tx_sop;
  logic         tl_tx_eop;
  logic [2:0]   tl_tx_last_dw;
  logic [255:0] tl_tx_data;
  logic [2:0]   tl_tx_port_next;
  logic         tl_tx_fc_valid;
  logic [2:0]   tl_tx_fc_port;
  logic [1:0]   tl_tx_fc_type;
  logic [7:0]   tl_tx_fc_hdr;
  logic [11:0]  tl_tx_fc_data;
  logic         tl_rx_valid;
  logic         tl_rx_ready;
  logic [2:0]   tl_rx_port;
  logic         tl_rx_sop;
  logic         tl_rx_eop;
  logic [2:0]   tl_rx_last_dw;
  logic [255:0] tl_rx_data;
  logic         tl_rx_fc_valid;
  logic [2:0]   tl_rx_fc_port;
  logic [1:0]   tl_rx_fc_type;
  logic [7:0]   tl_rx_fc_hdr;
  logic [11:0]  tl_rx_fc_data;

  logic [7:0]   rxclk;
  logic [31:0]  rx_data [8];
  logic [7:0]   txclk;
  logic [31:0]  tx_data [8];

  logic         core_in_reset;
  int           cycle;
  logic [11:0]  unmapped_addresses [6] = '{12'h060, 12'h0FC, 12'h220, 12'h300, 12'h7F0, 12'hFFC};
  string        counter_names [8] = '{"bad LCRC", "duplicate TLP", "NAK sent", "NAK received", "replays started",
                                      "REPLAY_NUM rollover", "bad DLLP", "protocol error"};
  string        test_name;

  initial begin
    core_clk = 0;
    #(100.0);
    forever begin
      #(core_period_ps / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    hclk = 0;
    #(1234.0);
    forever begin
      #(2000.0);
      hclk = ~hclk;
    end
  end

  always @(posedge core_clk) begin
    cycle++;
    now_cycle = cycle;
    if (measure_on)
      measure_cycles++;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  murmanite_dll dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hreadyout),
    .hreadyout       (hreadyout),
    .hrdata          (hrdata),
    .hresp           (hresp),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (29'd0),
    .scan_out        (scan_out),
    .tl_tx_valid     (tl_tx_valid),
    .tl_tx_ready     (tl_tx_ready),
    .tl_tx_port      (tl_tx_port),
    .tl_tx_sop       (tl_tx_sop),
    .tl_tx_eop       (tl_tx_eop),
    .tl_tx_last_dw   (tl_tx_last_dw),
    .tl_tx_data      (tl_tx_data),
    .tl_tx_port_next (tl_tx_port_next),
    .tl_tx_fc_valid  (tl_tx_fc_valid),
    .tl_tx_fc_port   (tl_tx_fc_port),
    .tl_tx_fc_type   (tl_tx_fc_type),
    .tl_tx_fc_hdr    (tl_tx_fc_hdr),
    .tl_tx_fc_data   (tl_tx_fc_data),
    .tl_rx_valid     (tl_rx_valid),
    .tl_rx_ready     (tl_rx_ready),
    .tl_rx_port      (tl_rx_port),
    .tl_rx_sop       (tl_rx_sop),
    .tl_rx_eop       (tl_rx_eop),
    .tl_rx_last_dw   (tl_rx_last_dw),
    .tl_rx_data      (tl_rx_data),
    .tl_rx_fc_valid  (tl_rx_fc_valid),
    .tl_rx_fc_port   (tl_rx_fc_port),
    .tl_rx_fc_type   (tl_rx_fc_type),
    .tl_rx_fc_hdr    (tl_rx_fc_hdr),
    .tl_rx_fc_data   (tl_rx_fc_data),
    .rxclk_0         (rxclk[0]),
    .rx_data_0       (rx_data[0]),
    .txclk_0         (txclk[0]),
    .tx_data_0       (tx_data[0]),
    .rxclk_1         (rxclk[1]),
    .rx_data_1       (rx_data[1]),
    .txclk_1         (txclk[1]),
    .tx_data_1       (tx_data[1]),
    .rxclk_2         (rxclk[2]),
    .rx_data_2       (rx_data[2]),
    .txclk_2         (txclk[2]),
    .tx_data_2       (tx_data[2]),
    .rxclk_3         (rxclk[3]),
    .rx_data_3       (rx_data[3]),
    .txclk_3         (txclk[3]),
    .tx_data_3       (tx_data[3]),
    .rxclk_4         (rxclk[4]),
    .rx_data_4       (rx_data[4]),
    .txclk_4         (txclk[4]),
    .tx_data_4       (tx_data[4]),
    .rxclk_5         (rxclk[5]),
    .rx_data_5       (rx_data[5]),
    .txclk_5         (txclk[5]),
    .tx_data_5       (tx_data[5]),
    .rxclk_6         (rxclk[6]),
    .rx_data_6       (rx_data[6]),
    .txclk_6         (txclk[6]),
    .tx_data_6       (tx_data[6]),
    .rxclk_7         (rxclk[7]),
    .rx_data_7       (rx_data[7]),
    .txclk_7         (txclk[7]),
    .tx_data_7       (tx_data[7])
  );

  // ==========================================================================
  // Link partner and transaction layer
  // ==========================================================================

  for (genvar l = 0; l < 8; l++) begin : g_lane
    tb_lane_source #(.LANE(l)) u_source (
      .rxclk   (rxclk[l]),
      .rx_data (rx_data[l])
    );
    tb_lane_sink #(.LANE(l)) u_sink (
      .txclk   (txclk[l]),
      .tx_data (tx_data[l])
    );
  end

  for (genvar p = 0; p < 8; p++) begin : g_port
    tb_port_partner #(.PORT(p)) u_partner (
      .clk (core_clk)
    );
  end

  tb_transaction_layer u_tl (
    .clk             (core_clk),
    .core_in_reset   (core_in_reset),
    .tl_tx_valid     (tl_tx_valid),
    .tl_tx_ready     (tl_tx_ready),
    .tl_tx_port      (tl_tx_port),
    .tl_tx_sop       (tl_tx_sop),
    .tl_tx_eop       (tl_tx_eop),
    .tl_tx_last_dw   (tl_tx_last_dw),
    .tl_tx_data      (tl_tx_data),
    .tl_tx_port_next (tl_tx_port_next),
    .tl_tx_fc_valid  (tl_tx_fc_valid),
    .tl_tx_fc_port   (tl_tx_fc_port),
    .tl_tx_fc_type   (tl_tx_fc_type),
    .tl_tx_fc_hdr    (tl_tx_fc_hdr),
    .tl_tx_fc_data   (tl_tx_fc_data),
    .tl_rx_valid     (tl_rx_valid),
    .tl_rx_ready     (tl_rx_ready),
    .tl_rx_port      (tl_rx_port),
    .tl_rx_sop       (tl_rx_sop),
    .tl_rx_eop       (tl_rx_eop),
    .tl_rx_last_dw   (tl_rx_last_dw),
    .tl_rx_data      (tl_rx_data),
    .tl_rx_fc_valid  (tl_rx_fc_valid),
    .tl_rx_fc_port   (tl_rx_fc_port),
    .tl_rx_fc_type   (tl_rx_fc_type),
    .tl_rx_fc_hdr    (tl_rx_fc_hdr),
    .tl_rx_fc_data   (tl_rx_fc_data)
  );

  tb_ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp)
  );

  // ==========================================================================
  // Checks that run all the time
  // ==========================================================================

  // No port takes a transfer while the logic behind it is in reset. The first
  // cycles after the reset edge are left to the synchronizer.
  int reset_low_cycles  = 0;
  int reset_high_cycles = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_low_cycles++;
      reset_high_cycles = 0;
    end else begin
      reset_high_cycles++;
      reset_low_cycles = 0;
    end
    if (reset_low_cycles > 4) begin
      if (tl_tx_ready)
        fail("tl_tx_ready high during core reset");
      if (tl_rx_valid)
        fail("tl_rx_valid high during core reset");
    end
  end

  assign core_in_reset = !core_rst_n || reset_high_cycles < 4;

  // The calendar steps through the configured ports, one slot a cycle
  bit           calendar_check;
  logic [2:0]   previous_port_next;

  always @(posedge core_clk) begin
    if (calendar_check && !core_in_reset && tl_tx_port_next != 3'((previous_port_next + 1) % port_count))
      fail($sformatf("tl_tx_port_next went from %0d to %0d with %0d ports", previous_port_next, tl_tx_port_next,
                     port_count));
    previous_port_next = tl_tx_port_next;
    if (scan_out !== '0)
      fail($sformatf("scan_out is %h outside scan", scan_out));
  end

  // ==========================================================================
  // Run control
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic void configure(int mode);
    port_mode  = mode;
    port_count = 1 << mode;
    lane_width = 8 >> mode;
  endfunction

  function automatic void clear_scoreboards();
    cfg_fc_update   = 2000;
    cfg_ack_latency = 100;
    for (int p = 0; p < 8; p++) begin
      rx_fc_fixed[p]     = 0;
      tx_expect_q[p]     = {};
      rx_expect_q[p]     = {};
      tl_rx_delivered[p] = 0;
      for (int t = 0; t < 3; t++) begin
        tl_rx_released_hdr[p][t]  = 0;
        tl_rx_released_data[p][t] = 0;
        tl_rx_taken_hdr[p][t]     = 0;
        tl_rx_taken_data[p][t]    = 0;
        tl_rx_link_taken_hdr[p][t]  = 0;
        tl_rx_link_taken_data[p][t] = 0;
        tl_tx_delivered[p][t]     = 0;
      end
    end
  endfunction

  function automatic void mark_all_lossy();
    for (int p = 0; p < 8; p++) begin
      foreach (tx_expect_q[p][i])
        tx_expect_q[p][i].lossy = 1;
      foreach (rx_expect_q[p][i])
        rx_expect_q[p][i].lossy = 1;
    end
  endfunction

  // Release the initial receive credits, then enable the links
  task automatic enable_links();
    for (int p = 0; p < 8; p++)
      partner_restart[p]++;
    for (int p = 0; p < port_count; p++)
      for (int t = 0; t < 3; t++)
        u_tl.release_credits(p, t, cfg_rx_init_hdr, cfg_rx_init_data);
    while (u_tl.releases_waiting() > 0)
      @(posedge core_clk);
    wait_cycles(4);

    u_ahb.write(REG_PORT_MODE, 32'(port_mode));
    u_ahb.expect_read(REG_PORT_MODE, 32'h3, 32'(port_mode), "PORT_MODE");
    wait_cycles(4);
    calendar_check = 1;
    u_ahb.write(REG_LINK_ENABLE, (32'd1 << port_count) - 1);
  endtask

  task automatic bring_up(int timeout_cycles);
    logic [31:0] value;
    bit          done;
    int          waited;
    enable_links();

    waited = 0;
    do begin
      wait_cycles(50);
      waited += 50;
      done = 1;
      for (int p = 0; p < port_count; p++) begin
        if (!partner_link_up[p])
          done = 0;
        for (int t = 0; t < 3; t++)
          if (!u_tl.fc_known[p][t])
            done = 0;
      end
    end while (!done && waited < timeout_cycles);

    if (!done) begin
      for (int p = 0; p < port_count; p++) begin
        u_ahb.read(REG_PORT_STATUS + 12'(4 * p), value);
        fail($sformatf("port %0d not up after %0d cycles: PORT_STATUS %h, partner link %0d, DL active %0d",
                       p, waited, value, partner_link_up[p], partner_dl_active[p]));
      end
    end else begin
      note($sformatf("links up after %0d cycles", waited));
    end
  endtask

  // The partner may still wait in FC_INIT2 for a TLP or an UpdateFC, because
  // the design stops sending InitFC2 once it is DL_Active itself.
  task automatic wait_dl_active(int timeout_cycles);
    bit done;
    int waited;
    waited = 0;
    do begin
      done = 1;
      for (int p = 0; p < port_count; p++)
        if (!partner_dl_active[p])
          done = 0;
      if (!done) begin
        wait_cycles(10);
        waited += 10;
      end
    end while (!done && waited < timeout_cycles);
    if (!done)
      fail($sformatf("partner not DL_Active %0d cycles after traffic started", waited));
  endtask

  function automatic void start_traffic(int tl_profile, int partner_profile);
    for (int p = 0; p < port_count; p++) begin
      cfg_tl_profile[p]      = tl_profile;
      cfg_partner_profile[p] = partner_profile;
    end
  endfunction

  // Only TLPs lost to a reset or a retrain remain
  function automatic bit port_settled(int port);
    foreach (tx_expect_q[port][i])
      if (!tx_expect_q[port][i].lossy)
        return 0;
    foreach (rx_expect_q[port][i])
      if (!rx_expect_q[port][i].lossy)
        return 0;
    return 1;
  endfunction

  // Stop new TLPs and wait until every TLP in flight has arrived
  task automatic drain(int timeout_cycles);
    bit done;
    int waited;
    for (int p = 0; p < 8; p++) begin
      cfg_tl_profile[p]      = 0;
      cfg_partner_profile[p] = 0;
    end
    waited = 0;
    do begin
      wait_cycles(20);
      waited += 20;
      done = 1;
      for (int p = 0; p < 8; p++) begin
        if (!port_settled(p))
          done = 0;
        if (u_tl.current[p] != null)
          done = 0;
      end
    end while (!done && waited < timeout_cycles);
    for (int p = 0; p < 8; p++) begin
      if (port_settled(p))
        continue;
      foreach (tx_expect_q[p][i])
        if (!tx_expect_q[p][i].lossy) begin
          fail($sformatf("port %0d: TLPs from the transaction layer never reached the partner (first id %0d)",
                         p, tx_expect_q[p][i].id));
          break;
        end
      foreach (rx_expect_q[p][i])
        if (!rx_expect_q[p][i].lossy) begin
          fail($sformatf("port %0d: TLPs from the partner never reached tl_rx (first id %0d)", p,
                         rx_expect_q[p][i].id));
          break;
        end
    end
  endtask

  task automatic read_count(int port, int index, output int value);
    logic [31:0] data;
    u_ahb.read(REG_PORT_COUNT + 12'(32 * port + 4 * index), data);
    value = int'(data[15:0]);
  endtask

  task automatic read_discard(int port, output int hold_full, output int bad_form);
    logic [31:0] data;
    u_ahb.read(REG_PORT_DISCARD + 12'(4 * port), data);
    hold_full = int'(data[15:0]);
    bad_form  = int'(data[31:16]);
  endtask

  task automatic expect_count(int port, int index, int low, int high, string what);
    int value;
    read_count(port, index, value);
    if (value < low || value > high)
      fail($sformatf("port %0d %s counter is %0d, %0d..%0d expected", port, what, value, low, high));
    else
      note($sformatf("port %0d %s counter %0d", port, what, value));
  endtask

  task automatic report_traffic();
    for (int p = 0; p < port_count; p++)
      $display("port %0d: tx delivered P %0d NP %0d Cpl %0d, rx delivered %0d, partner sent %0d",
               p, tl_tx_delivered[p][0], tl_tx_delivered[p][1], tl_tx_delivered[p][2],
               tl_rx_delivered[p], partner_tlps_sent[p]);
  endtask

  function automatic int total_tx_delivered(int port);
    return tl_tx_delivered[port][0] + tl_tx_delivered[port][1] + tl_tx_delivered[port][2];
  endfunction

  // Every port moved traffic both ways
  function automatic void expect_flow(int minimum);
    for (int p = 0; p < port_count; p++) begin
      if (total_tx_delivered(p) < minimum)
        fail($sformatf("port %0d: only %0d TLPs reached the partner", p, total_tx_delivered(p)));
      if (tl_rx_delivered[p] < minimum)
        fail($sformatf("port %0d: only %0d TLPs reached tl_rx", p, tl_rx_delivered[p]));
    end
  endfunction

  // After a run without injected errors the error counters are zero and every
  // lane is locked without errors. The hold buffer may overflow, because
  // egress is TLP-aligned, and each overflow may cost one Nak and a replay.
  task automatic expect_clean_registers();
    logic [31:0] value;
    int          hold_full;
    int          bad_form;
    int          bad_lcrc;
    for (int p = 0; p < port_count; p++) begin
      if (partner_dups_received[p] != 0)
        fail($sformatf("port %0d: the design replayed %0d TLPs in a clean run", p, partner_dups_received[p]));
      read_discard(p, hold_full, bad_form);
      $display("port %0d: %0d TLPs discarded for a full hold buffer", p, hold_full);
      if (bad_form != 0)
        fail($sformatf("port %0d counts %0d malformed or nullified TLPs in a clean run", p, bad_form));
      read_count(p, CNT_BAD_LCRC, bad_lcrc);
      for (int k = 0; k < 8; k++)
        if (k == CNT_NAK_SENT)
          expect_count(p, k, 0, hold_full + bad_lcrc, counter_names[k]);
        else if (k != CNT_DUP)
          expect_count(p, k, 0, 0, counter_names[k]);
      u_ahb.read(REG_PORT_STATUS + 12'(4 * p), value);
      if (value[6:0] != 7'h74)
        fail($sformatf("port %0d PORT_STATUS %h is not L0, DL_Active and locked", p, value));
      if (int'(value[19:8]) != total_tx_delivered(p) % 4096)
        fail($sformatf("port %0d NEXT_TRANSMIT_SEQ %0d, %0d TLPs sent", p, value[19:8], total_tx_delivered(p)));
      if (int'(value[31:20]) != partner_tlps_sent[p] % 4096)
        fail($sformatf("port %0d NEXT_RCV_SEQ %0d, %0d TLPs received", p, value[31:20], partner_tlps_sent[p]));
    end
    for (int l = 0; l < 8; l++)
      u_ahb.expect_read(REG_LANE_STATUS + 12'(4 * l), 32'hFFFF_FFFF, 32'h1, "LANE_STATUS in a clean run");
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Ack bound in x1 at the reset ACK_LATENCY of 100 cycles, from the block
  // that carries the STP. The framer sends the Ack within 280 cycles of the
  // verdict (design specification, section 4.3). The rest covers a 70-DW TLP
  // on the link, the three blocks queued ahead of it and both lane paths.
  localparam int ACK_BOUND_CYCLES = 450;

  // Eight x1 ports saturated both ways, with the figures over a steady window,
  // then the DLLP order and Nak purge phases
  task automatic run_workload();
    longint tx_figure;
    longint rx_figure;
    longint tx_total;
    longint rx_total;
    configure(3);
    bring_up(6000);
    start_traffic(1, 1);
    wait_dl_active(3000);
    wait_cycles(1500);

    measure_cycles = 0;
    for (int p = 0; p < 8; p++) begin
      tx_link_beats[p] = 0;
      rx_link_beats[p] = 0;
    end
    measure_on = 1;
    wait_cycles(8000);
    measure_on = 0;

    tx_total = 0;
    rx_total = 0;
    for (int p = 0; p < 8; p++) begin
      tx_total += tx_link_beats[p];
      rx_total += rx_link_beats[p];
    end
    // figures are rounded down, so 969.9 is a shortfall
    tx_figure = 1000 * tx_total / measure_cycles;
    rx_figure = 1000 * rx_total / measure_cycles;
    $display("%0d transmit and %0d receive beats in %0d cycles", tx_total, rx_total, measure_cycles);
    $display("FIGURE tx_beats_per_kcycle %0d", tx_figure);
    $display("FIGURE rx_beats_per_kcycle %0d", rx_figure);
    if (tx_figure < 970)
      fail($sformatf("transmit figure %0d is below 970", tx_figure));
    if (rx_figure < 970)
      fail($sformatf("receive figure %0d is below 970", rx_figure));

    drain(6000);
    report_traffic();
    expect_flow(20);
    expect_clean_registers();
    check_dllp_order();
    check_nak_purges();
  endtask

  // Due DLLPs meet SKP marks every 30 blocks: the Acks and UpdateFCs of a
  // light receive load of short TLPs against saturated transmit traffic of
  // mixed lengths, first with new TLPs and then with timer replays while the
  // partner holds its Acks
  task automatic check_dllp_order();
    int marks_dllp;
    int marks_tlp;
    int judged;
    int replays;
    int timed;
    int waited_most;
    u_ahb.write(REG_SKP_INTERVAL, 32'd30);
    cfg_skp_spacing = 30;
    for (int p = 0; p < 8; p++) begin
      cfg_take_check[p]    = 1;
      cfg_ack_bound[p]     = ACK_BOUND_CYCLES;
      cfg_tlp_allowance[p] = 0;
    end
    start_traffic(1, 3);
    feed_partners(30, 100);

    u_ahb.write(REG_REPLAY_TIMEOUT, 32'd250);
    for (int p = 0; p < 8; p++)
      cfg_ack_hold[p] = 1;
    feed_partners(6, 100);
    for (int p = 0; p < 8; p++)
      cfg_ack_hold[p] = 0;
    feed_partners(5, 100);
    u_ahb.write(REG_REPLAY_TIMEOUT, 32'd1000);

    for (int p = 0; p < 8; p++)
      cfg_tlp_allowance[p] = -1;
    drain(6000);
    marks_dllp  = 0;
    marks_tlp   = 0;
    judged      = 0;
    replays     = 0;
    timed       = 0;
    waited_most = 0;
    for (int p = 0; p < 8; p++) begin
      cfg_take_check[p] = 0;
      cfg_ack_bound[p]  = 0;
      marks_dllp += partner_marks_after_dllp[p];
      marks_tlp  += partner_marks_after_tlp[p];
      judged     += partner_marks_judged[p];
      replays    += partner_replays_judged[p];
      timed      += partner_acks_timed[p];
      if (partner_ack_wait_most[p] > waited_most)
        waited_most = partner_ack_wait_most[p];
      if (partner_dups_received[p] == 0)
        fail($sformatf("port %0d replayed nothing while its partner held the Acks", p));
    end
    $display("EDS marks: %0d behind a DLLP, %0d behind a TLP, %0d judged (%0d replayed); %0d Acks timed, longest wait %0d cycles",
             marks_dllp, marks_tlp, judged, replays, timed, waited_most);
    $display("shortest wait of a new TLP from tl_tx to the link: %0d cycles", partner_tlp_wait_least);
    if (judged == replays || replays == 0 || marks_tlp == 0 || timed == 0)
      fail("the DLLP order phase judged no new or no replayed TLP after a mark, met no TLP before an EDS or timed no Ack");
    u_ahb.write(REG_SKP_INTERVAL, 32'd370);
    cfg_skp_spacing = 0;
  endtask

  // One partner TLP per port every period cycles
  task automatic feed_partners(int rounds, int period);
    repeat (rounds) begin
      for (int p = 0; p < 8; p++)
        if (cfg_tlp_allowance[p] == 0)
          cfg_tlp_allowance[p] = 1;
      wait_cycles(period);
    end
  endtask

  // Short TLPs on every port start in most cycles while each partner Naks
  // every fifth TLP. A Nak's purge must wait for a cycle without a start, and
  // its replay must begin after the last TLP that the Nak acknowledges.
  task automatic check_nak_purges();
    int dups_before [8];
    int naks_before [8];
    for (int p = 0; p < 8; p++) begin
      dups_before[p]   = partner_dups_received[p];
      naks_before[p]   = partner_naks_sent[p];
      cfg_nak_every[p] = 5;
    end
    start_traffic(3, 0);
    wait_cycles(2500);
    for (int p = 0; p < 8; p++)
      cfg_nak_every[p] = 0;
    drain(6000);
    for (int p = 0; p < 8; p++) begin
      if (partner_naks_sent[p] == naks_before[p])
        fail($sformatf("port %0d: the partner sent no Nak in the purge phase", p));
      if (partner_dups_received[p] != dups_before[p])
        fail($sformatf("port %0d resent %0d TLPs that a Nak had acknowledged", p,
                       partner_dups_received[p] - dups_before[p]));
    end
  endtask

  // One x8 port: lane skew across the four partitions, long TLPs and a short
  // SKP interval so that many ordered sets fall inside the traffic, and a
  // retry buffer filled by held Acks
  task automatic run_x8();
    int delivered;
    configure(0);
    rx_skew_words        = '{0, 3, 1, 5, 2, 6, 4, 1};
    partner_skp_interval = 24;
    bring_up(6000);
    u_ahb.write(REG_SKP_INTERVAL, 32'd24);
    start_traffic(2, 2);
    wait_dl_active(3000);
    wait_cycles(3000);

    // Acks held until the retry buffer is full, then one Ack frees part of it
    u_ahb.write(REG_REPLAY_TIMEOUT, 32'hFFFF);
    cfg_ack_hold[0] = 1;
    wait_tx_stall(0, 4000);
    delivered          = total_tx_delivered(0);
    cfg_partial_ack[0] = 1;
    wait_cycles(300);
    if (total_tx_delivered(0) <= delivered)
      fail("port 0 sent no new TLP after an Ack freed part of its retry buffer");
    cfg_ack_hold[0] = 0;
    wait_cycles(200);
    u_ahb.write(REG_REPLAY_TIMEOUT, 32'd1000);

    wait_cycles(1500);
    drain(6000);
    report_traffic();
    expect_flow(50);
    expect_clean_registers();
  endtask

  task automatic wait_tx_stall(int port, int timeout_cycles);
    int delivered;
    int waited;
    waited = 0;
    do begin
      delivered = total_tx_delivered(port);
      wait_cycles(200);
      waited += 200;
    end while (total_tx_delivered(port) != delivered && waited < timeout_cycles);
    if (total_tx_delivered(port) != delivered)
      fail($sformatf("port %0d kept sending for %0d cycles with its Acks held", port, waited));
  endtask

  // x4x4: port 1 runs out of non-posted credits and keeps moving the rest
  task automatic run_x4x4();
    int others_before;
    configure(1);
    cfg_adv_hdr[1][FC_NP]    = 2;
    cfg_adv_update[1][FC_NP] = 0;
    bring_up(6000);
    cfg_tl_profile[0]      = 1;
    cfg_tl_profile[1]      = 4;
    cfg_partner_profile[0] = 1;
    cfg_partner_profile[1] = 3;
    wait_dl_active(3000);
    wait_cycles(2000);
    others_before = tl_tx_delivered[1][FC_P] + tl_tx_delivered[1][FC_CPL];
    wait_cycles(2500);
    if (tl_tx_delivered[1][FC_NP] != 2)
      fail($sformatf("port 1 sent %0d non-posted TLPs against 2 credits", tl_tx_delivered[1][FC_NP]));
    if (tl_tx_delivered[1][FC_P] + tl_tx_delivered[1][FC_CPL] < others_before + 20)
      fail("port 1 posted and completion traffic stopped behind the non-posted requests");
    drain(6000);
    report_traffic();
    expect_flow(20);
    expect_clean_registers();
    check_ts_count_restart();
  endtask

  // Both ports wait in SDS while their partners hold in TS2, and then return
  // to TS1 on a TS1 that only their first lane carries, their other lanes
  // carrying EIEOS alone. TS2 received before the return must not count, so
  // the ports stay in TS1.
  task automatic check_ts_count_restart();
    logic [31:0] status;
    int          waited;
    bit          done;
    for (int p = 0; p < 2; p++) begin
      cfg_tl_profile[p]      = 0;
      cfg_partner_profile[p] = 0;
    end
    wait_cycles(300);
    for (int p = 0; p < 2; p++) begin
      cfg_expect_retrain[p] = 1;
      cfg_train_hold[p]     = 2;
    end
    waited = 0;
    do begin
      wait_cycles(50);
      waited += 50;
      done = 1;
      for (int p = 0; p < 2; p++) begin
        u_ahb.read(REG_PORT_STATUS + 12'(4 * p), status);
        if (status[2:0] != 3'd3)
          done = 0;
      end
    end while (!done && waited < 3000);
    if (!done)
      fail("a port did not reach SDS against a partner held in TS2");
    wait_cycles(200);

    for (int p = 0; p < 2; p++) begin
      cfg_ts_lanes[p]   = 1;
      cfg_train_hold[p] = 1;
    end
    wait_cycles(500);
    for (int p = 0; p < 2; p++)
      u_ahb.expect_read(REG_PORT_STATUS + 12'(4 * p), 32'h7, 32'h1, "training state with TS1 on one lane only");

    for (int p = 0; p < 2; p++) begin
      cfg_ts_lanes[p]   = 8'hFF;
      cfg_train_hold[p] = 0;
    end
    waited = 0;
    while (!(port_back(0) && port_back(1)) && waited < 3000) begin
      wait_cycles(10);
      waited += 10;
    end
    wait_cycles(200);
    for (int p = 0; p < 2; p++) begin
      if (!port_back(p))
        fail($sformatf("port %0d did not return to L0 after its partner trained again", p));
      u_ahb.expect_read(REG_PORT_STATUS + 12'(4 * p), 32'h7F, 32'h74, "PORT_STATUS after the partner trained again");
      cfg_expect_retrain[p] = 0;
    end
  endtask

  // x2x2x2x2: port 2 keeps its receive credits while the others flow, with
  // common tl_rx_ready stalls. Port 3 has infinite completion credits and
  // port 0 infinite posted data credits.
  task automatic run_x2x2x2x2();
    int start_count [4];
    configure(2);
    rx_skew_words           = '{2, 0, 0, 3, 1, 1, 4, 0};
    cfg_rx_init_hdr         = 8;
    cfg_rx_init_data        = 128;
    cfg_rx_stall            = 1;
    cfg_adv_hdr[3][FC_CPL]  = 0;
    cfg_adv_data[3][FC_CPL] = 0;
    cfg_adv_data[0][FC_P]   = 0;
    bring_up(6000);
    start_traffic(1, 1);
    wait_dl_active(3000);
    wait_cycles(1500);
    cfg_rx_withhold[2] = 1;
    wait_cycles(1000);
    for (int p = 0; p < 4; p++)
      start_count[p] = tl_rx_delivered[p];
    wait_cycles(2500);
    for (int p = 0; p < 4; p++) begin
      if (p == 2 && tl_rx_delivered[p] - start_count[p] > cfg_rx_init_hdr)
        fail($sformatf("port 2 delivered %0d TLPs with its credits withheld", tl_rx_delivered[p] - start_count[p]));
      if (p != 2 && tl_rx_delivered[p] - start_count[p] < 20)
        fail($sformatf("port %0d delivered only %0d TLPs while port 2 was held", p,
                       tl_rx_delivered[p] - start_count[p]));
    end
    start_count[2]     = tl_rx_delivered[2];
    cfg_rx_withhold[2] = 0;
    wait_cycles(2000);
    if (tl_rx_delivered[2] - start_count[2] < 10)
      fail("port 2 did not resume after its credits were released");
    drain(8000);
    report_traffic();
    expect_flow(20);
    if (tl_tx_delivered[3][FC_CPL] < 10)
      fail($sformatf("port 3 sent %0d completions on infinite credits", tl_tx_delivered[3][FC_CPL]));
    if (tl_tx_delivered[0][FC_P] < 10 || tl_tx_delivered[0][FC_P] < tl_tx_delivered[1][FC_P] / 2)
      fail($sformatf("port 0 sent %0d posted TLPs on infinite data credits, port 1 %0d on limited ones",
                     tl_tx_delivered[0][FC_P], tl_tx_delivered[1][FC_P]));
    expect_count(3, CNT_PROTOCOL, 0, 0, "protocol error");
  endtask

  // x8 with LCRC errors, nullified TLPs and a lost Ack, mixed TLP sizes so
  // that good and bad TLPs share beats in both orders
  task automatic run_lcrc();
    int hold_full;
    int bad_form;
    int acks_before;
    configure(0);
    bring_up(6000);
    cfg_lcrc_error_every[0] = 7;
    cfg_nullify_every[0]    = 11;
    cfg_replay_timeout[0]   = 500;
    start_traffic(1, 3);
    wait_dl_active(3000);
    wait_cycles(2000);

    // Acks lost for longer than the partner's replay timer, so the partner
    // replays TLPs that the design already holds. Errors and short TLPs pause
    // meanwhile, because a Nak acknowledges as well and short TLPs fill the
    // hold buffer.
    cfg_lcrc_error_every[0] = 0;
    cfg_nullify_every[0]    = 0;
    cfg_partner_profile[0]  = 1;
    acks_before             = partner_acks_received[0];
    for (int i = 0; i < 200 && partner_acks_received[0] < acks_before + 2; i++)
      wait_cycles(10);
    cfg_drop_acks[0] = 100000;
    wait_cycles(900);
    cfg_drop_acks[0]        = 0;
    cfg_lcrc_error_every[0] = 7;
    cfg_nullify_every[0]    = 11;
    cfg_partner_profile[0]  = 3;
    wait_cycles(1900);
    drain(6000);
    report_traffic();
    expect_flow(50);
    read_discard(0, hold_full, bad_form);
    $display("port 0: %0d TLPs discarded for a full hold buffer, %0d replayed, %0d of them already acknowledged",
             hold_full, partner_replayed_tlps[0], partner_known_dups[0]);
    expect_count(0, CNT_BAD_LCRC, hold_full > 0 ? 1 : partner_lcrc_errors[0], partner_lcrc_errors[0],
                 "bad LCRC");
    expect_count(0, CNT_DUP, partner_known_dups[0] > hold_full ? partner_known_dups[0] - hold_full : 1, 65535,
                 "duplicate");
    if (partner_known_dups[0] == 0)
      fail("the partner replayed no acknowledged TLP");
    expect_count(0, CNT_NAK_SENT, partner_naks_received[0], partner_naks_received[0], "NAK sent");
    if (bad_form != partner_nullified[0])
      fail($sformatf("port 0 counts %0d malformed or nullified TLPs, %0d nullified were sent", bad_form,
                     partner_nullified[0]));
    if (partner_lcrc_errors[0] == 0 || partner_nullified[0] == 0)
      fail("the partner injected no errors");
    $display("port 0: %0d bad TLPs after a good one in a beat, %0d good TLPs after a bad one",
             partner_bad_after_good[0], partner_good_after_bad[0]);
    if (partner_bad_after_good[0] == 0 || partner_good_after_bad[0] == 0)
      fail("no beat held a good and a bad TLP in both orders");
  endtask

  // x8 with back-to-back 3-DW TLPs without data, some corrupted: up to three
  // TLPs touch one beat
  task automatic run_short();
    int hold_full;
    int bad_form;
    configure(0);
    bring_up(6000);
    cfg_lcrc_error_every[0] = 5;
    cfg_replay_timeout[0]   = 800;
    // partner Naks
    cfg_nak_every[0]        = 9;
    start_traffic(3, 4);
    wait_dl_active(3000);
    wait_cycles(4000);
    drain(6000);
    report_traffic();
    expect_flow(100);
    read_discard(0, hold_full, bad_form);
    expect_count(0, CNT_BAD_LCRC, hold_full > 0 ? 1 : partner_lcrc_errors[0], partner_lcrc_errors[0],
                 "bad LCRC");
    expect_count(0, CNT_NAK_SENT, partner_naks_received[0], partner_naks_received[0], "NAK sent");
    if (bad_form != 0)
      fail($sformatf("port 0 counts %0d malformed TLPs, none were sent", bad_form));
    $display("port 0: %0d beats touched by three TLPs, %0d of them with a bad one", partner_three_tlp_beats[0],
             partner_three_tlp_bad_beats[0]);
    if (partner_three_tlp_bad_beats[0] == 0)
      fail("no beat held three TLPs with a bad one among them");
  endtask

  // x4x4 with NAK replay and DLLP CRC errors on port 0, and with a timer
  // replay, a REPLAY_NUM rollover and a framing error on port 1, each of the
  // last two retraining the port. A framing error retrains port 0 at the end.
  task automatic run_replay();
    int dllp_errors_before;
    int retrains_before;
    int tx_before;
    int rx_before;
    configure(1);
    bring_up(6000);
    u_ahb.write(REG_REPLAY_TIMEOUT, 32'd400);
    u_ahb.expect_read(REG_REPLAY_TIMEOUT, 32'hFFFF, 32'd400, "REPLAY_TIMEOUT");
    cfg_nak_every[0]        = 6;
    cfg_dllp_error_every[0] = 5;
    start_traffic(1, 1);
    wait_dl_active(3000);

    // timer replay on port 1, of short TLPs that take one chunk each
    wait_cycles(1000);
    cfg_tl_profile[1] = 3;
    cfg_ack_hold[1]   = 1;
    wait_cycles(700);
    cfg_ack_hold[1]   = 0;
    cfg_tl_profile[1] = 1;
    wait_cycles(1000);

    // rollover on port 1, with few TLPs in the retry buffer so that each
    // replay is short
    cfg_tl_profile[1] = 0;
    wait_cycles(300);
    cfg_expect_retrain[1] = 1;
    cfg_drop_all[1]       = 1;
    cfg_tl_profile[1]     = 1;
    wait_cycles(60);
    cfg_tl_profile[1]     = 0;
    wait_cycles(3000);
    cfg_drop_all[1]   = 0;
    cfg_tl_profile[1] = 1;
    wait_cycles(1500);
    if (partner_retrains[1] == 0)
      fail("port 1 did not retrain after REPLAY_NUM rolled over");
    if (!port_back(1))
      fail("port 1 did not return to L0 and DL_Active after the rollover");
    tx_before = total_tx_delivered(1);
    rx_before = tl_rx_delivered[1];
    wait_cycles(1000);
    if (total_tx_delivered(1) < tx_before + 5 || tl_rx_delivered[1] < rx_before + 5)
      fail($sformatf("port 1 moved %0d and %0d TLPs in the 1000 cycles after its retrain",
                     total_tx_delivered(1) - tx_before, tl_rx_delivered[1] - rx_before));
    dllp_errors_before      = partner_dllp_errors[0];
    cfg_dllp_error_every[0] = 0;
    cfg_nak_every[0]        = 0;
    wait_cycles(300);

    // a framing error retrains each port, port 1 once more
    retrains_before       = partner_retrains[1];
    cfg_expect_retrain[0] = 1;
    cfg_bad_stp[0]        = 1;
    cfg_bad_stp[1]        = 1;
    wait_cycles(2500);
    if (partner_bad_stps[1] != 1 || partner_retrains[1] != retrains_before + 1)
      fail($sformatf("port 1 retrained %0d times after %0d bad STP", partner_retrains[1] - retrains_before,
                     partner_bad_stps[1]));
    if (partner_bad_stps[0] != 1 || partner_retrains[0] != 1)
      fail($sformatf("port 0 retrained %0d times after %0d bad STP", partner_retrains[0], partner_bad_stps[0]));
    if (!port_back(0) || !port_back(1))
      fail("a port did not return to L0 and DL_Active after the framing error");
    cfg_expect_retrain[0] = 0;
    cfg_expect_retrain[1] = 0;

    drain(8000);
    report_traffic();
    expect_flow(20);
    expect_count(0, CNT_NAK_RCVD, partner_naks_sent[0], partner_naks_sent[0], "NAK received");
    expect_count(0, CNT_REPLAY, partner_naks_sent[0], 65535, "replays started");
    expect_count(0, CNT_BAD_DLLP, dllp_errors_before, dllp_errors_before, "bad DLLP");
    expect_count(1, CNT_REPLAY, 5, 65535, "replays started");
    expect_count(1, CNT_ROLLOVER, 1, 65535, "REPLAY_NUM rollover");
    if (partner_dups_received[1] == 0)
      fail("port 1 replayed nothing after its Acks were withheld");
    if (partner_naks_sent[0] == 0 || dllp_errors_before == 0)
      fail("the partner injected no errors on port 0");
  endtask

  // x2x2x2x2 at -300 ppm with lane skew, first with SKP of 16 symbols and
  // then of 12, 16 and 20 symbols
  task automatic run_ppm();
    configure(2);
    rx_period_ps         = 1000.3;
    partner_skp_interval = 40;
    rx_skew_words        = '{0, 2, 1, 0, 3, 0, 0, 2};
    bring_up(6000);
    start_traffic(1, 1);
    wait_dl_active(3000);
    wait_cycles(3000);
    note("SKP lengths vary from here on");
    skp_length_mode = 1;
    wait_cycles(3000);
    drain(6000);
    report_traffic();
    expect_flow(20);
    expect_clean_registers();
    sweep_block_offsets();
    sweep_training_returns();
  endtask

  // With every port held in training, every lane drops its lock and relocks
  // 32 times, on an EIEOS that starts at each bit of a word in turn. The
  // partner sends no EIEOS of its own, so a lane that fails to lock stays
  // unlocked through the next four bad headers, which each step otherwise
  // counts exactly.
  task automatic sweep_block_offsets();
    int waited;
    bit busy;
    skp_length_mode = 0;
    for (int p = 0; p < port_count; p++) begin
      cfg_expect_retrain[p] = 1;
      cfg_train_hold[p]     = 1;
      cfg_eieos_off[p]      = 1;
    end
    wait_cycles(300);
    for (int step = 0; step < 32; step++) begin
      for (int l = 0; l < 8; l++) begin
        lane_realign_offset[l] = step;
        lane_realign[l]        = 1;
      end
      waited = 0;
      do begin
        wait_cycles(1);
        waited++;
        busy = 0;
        for (int l = 0; l < 8; l++)
          busy |= lane_realign[l];
      end while (busy && waited < 200);
      wait_cycles(60);
    end
    for (int l = 0; l < 8; l++)
      u_ahb.expect_read(REG_LANE_STATUS + 12'(4 * l), 32'hFFFF_FFFF, 32'h0000_8001, "LANE_STATUS after 32 relocks");
  endtask

  // Every port is sent back from TS2 to TS1 by a lock loss on its lanes,
  // each time one block later into its training, so that the returns fall
  // at every TS count between two EIEOS, including right after one. The
  // partners keep holding in TS1 and check the order of the training sets.
  localparam int RETURN_STEPS        = 48;
  localparam int RETURN_FIRST_CYCLES = 40;

  task automatic sweep_training_returns();
    int returns_before [8];
    int waited;
    bit busy;
    for (int p = 0; p < port_count; p++) begin
      returns_before[p]  = partner_ts1_returns[p];
      cfg_train_check[p] = 1;
    end
    for (int step = 0; step < RETURN_STEPS; step++) begin
      wait_cycles(RETURN_FIRST_CYCLES + 4 * step);
      for (int l = 0; l < 8; l++) begin
        lane_realign_offset[l] = step % 32;
        lane_realign[l]        = 1;
      end
      waited = 0;
      do begin
        wait_cycles(1);
        waited++;
        busy = 0;
        for (int l = 0; l < 8; l++)
          busy |= lane_realign[l];
      end while (busy && waited < 200);
    end
    wait_cycles(200);
    for (int p = 0; p < port_count; p++)
      if (partner_ts1_returns[p] - returns_before[p] < RETURN_STEPS)
        fail($sformatf("port %0d returned from TS2 to TS1 %0d times in %0d lock losses", p,
                       partner_ts1_returns[p] - returns_before[p], RETURN_STEPS));
  endtask

  // Core reset alone in mid-traffic, with register accesses during it and in
  // the first hclk cycle after it ends
  task automatic reset_core_in_traffic();
    logic [31:0] value;
    bit          error;
    bit          write_error;
    calendar_check = 0;
    core_rst_n     = 0;
    wait_cycles(30);
    u_ahb.access(0, REG_ID, 32'd0, 3'd2, value, error);
    if (!error)
      fail("AHB read during core reset answered OKAY");
    if (u_ahb.last_wait_states > 3)
      fail($sformatf("AHB access during core reset waited %0d cycles", u_ahb.last_wait_states));

    // release the reset just ahead of an hclk edge and start a write on it
    mark_all_lossy();
    for (int p = 0; p < 8; p++) begin
      cfg_tl_profile[p]      = 0;
      cfg_partner_profile[p] = 0;
    end
    wait_cycles(40);
    @(posedge hclk);
    #(100.0);
    core_rst_n = 1;
    #(300.0);
    u_ahb.access(1, REG_ACK_LATENCY, 32'd77, 3'd2, value, write_error, 1);
    wait_cycles(40);
    u_ahb.access(0, REG_ACK_LATENCY, 32'd0, 3'd2, value, error);
    if (error)
      fail("AHB read after core reset answered ERROR");
    else if (value[15:0] != (write_error ? 16'd100 : 16'd77))
      fail($sformatf("ACK_LATENCY reads %0d after a write answered %s in the first cycle after core reset",
                     value[15:0], write_error ? "ERROR" : "OKAY"));
    else
      note($sformatf("write in the first cycle after core reset answered %s", write_error ? "ERROR" : "OKAY"));
    u_ahb.expect_read(REG_LINK_ENABLE, 32'hFF, 32'h00, "LINK_ENABLE after core reset");

    u_tl.restart_all();
    clear_scoreboards();
    wait_cycles(50);
    bring_up(6000);
    start_traffic(1, 1);
    wait_dl_active(3000);
    wait_cycles(2500);
    drain(6000);
    report_traffic();
    expect_flow(10);
  endtask

  event start_cut_write;

  initial begin
    logic [31:0] value;
    bit          error;
    forever begin
      @(start_cut_write);
      u_ahb.access(1, REG_FC_UPDATE, 32'd1111, 3'd2, value, error);
    end
  end

  // AHB reset alone in mid-traffic, which the traffic must not notice
  task automatic run_ahb_reset();
    logic [31:0] value;
    bit          error;
    configure(3);
    bring_up(6000);
    start_traffic(1, 1);
    wait_dl_active(3000);
    wait_cycles(1500);

    // a write cut off by hresetn must never be performed later
    -> start_cut_write;
    @(posedge hclk);
    @(posedge hclk);
    #(2100.0);
    hresetn = 0;
    wait_cycles(20);
    u_ahb.access(1, REG_REPLAY_TIMEOUT, 32'd555, 3'd2, value, error);
    wait_cycles(20);

    // release just after an edge and present the address phase in that cycle
    @(posedge hclk);
    #(100.0);
    hresetn = 1;
    #(300.0);
    u_ahb.access(1, REG_FC_UPDATE, 32'd2222, 3'd2, value, error, 1);
    if (error)
      fail("AHB write in the first cycle after hresetn answered ERROR");
    cfg_fc_update = 2222;
    wait_cycles(100);
    u_ahb.expect_read(REG_FC_UPDATE, 32'hFFFF, 32'd2222, "FC_UPDATE after hresetn");
    u_ahb.expect_read(REG_REPLAY_TIMEOUT, 32'hFFFF, 32'd1000, "REPLAY_TIMEOUT written during hresetn");
    u_ahb.expect_read(REG_LINK_ENABLE, 32'hFF, 32'hFF, "LINK_ENABLE after hresetn");

    wait_cycles(1500);
    drain(6000);
    report_traffic();
    expect_flow(20);
    expect_clean_registers();
  endtask

  // AHB reset, core reset and a cut of every port, each in mid-traffic
  task automatic run_resets();
    cfg_fc_room_check = 1;
    run_ahb_reset();
    start_traffic(1, 1);
    wait_cycles(2000);
    reset_core_in_traffic();
    cut_links_in_traffic(96, 1536);
    drain(6000);
    report_traffic();
  endtask

  // Every register field, read-only and write behaviour, unmapped addresses,
  // and duplicates counted on port 4
  task automatic run_registers();
    logic [31:0] value;
    bit          error;
    int          hold_full;
    int          bad_form;
    configure(1);

    // reset values
    u_ahb.expect_read(REG_ID, 32'hFFFF_FFFF, 32'h4D44_4C4C, "ID");
    u_ahb.expect_read(REG_PORT_MODE, 32'hFFFF_FFFF, 32'h0, "PORT_MODE reset");
    u_ahb.expect_read(REG_LINK_ENABLE, 32'hFFFF_FFFF, 32'h0, "LINK_ENABLE reset");
    u_ahb.expect_read(REG_CAPABILITY, 32'hFFFF_FFFF, 32'h0001_0100, "CAPABILITY in x8");
    u_ahb.expect_read(REG_REPLAY_TIMEOUT, 32'hFFFF_FFFF, 32'd1000, "REPLAY_TIMEOUT reset");
    u_ahb.expect_read(REG_ACK_LATENCY, 32'hFFFF_FFFF, 32'd100, "ACK_LATENCY reset");
    u_ahb.expect_read(REG_SKP_INTERVAL, 32'hFFFF_FFFF, 32'd370, "SKP_INTERVAL reset");
    u_ahb.expect_read(REG_FC_UPDATE, 32'hFFFF_FFFF, 32'd2000, "FC_UPDATE reset");
    for (int p = 0; p < 8; p++) begin
      u_ahb.expect_read(REG_PORT_STATUS + 12'(4 * p), 32'hFFFF_FFFF, 32'h0, "PORT_STATUS reset");
      for (int k = 0; k < 8; k++)
        u_ahb.expect_read(REG_PORT_COUNT + 12'(32 * p + 4 * k), 32'hFFFF_FFFF, 32'h0, "PORT_COUNT reset");
      u_ahb.expect_read(REG_PORT_DISCARD + 12'(4 * p), 32'hFFFF_FFFF, 32'h0, "PORT_DISCARD reset");
    end

    // read-write fields and their widths
    u_ahb.write(REG_REPLAY_TIMEOUT, 32'hFFFF_ABCD);
    u_ahb.expect_read(REG_REPLAY_TIMEOUT, 32'hFFFF_FFFF, 32'h0000_ABCD, "REPLAY_TIMEOUT width");
    u_ahb.write(REG_ACK_LATENCY, 32'hA5A5_1234);
    u_ahb.expect_read(REG_ACK_LATENCY, 32'hFFFF_FFFF, 32'h0000_1234, "ACK_LATENCY width");
    u_ahb.write(REG_SKP_INTERVAL, 32'hFFFF_FFFF);
    u_ahb.expect_read(REG_SKP_INTERVAL, 32'hFFFF_FFFF, 32'h0000_03FF, "SKP_INTERVAL width");
    u_ahb.write(REG_FC_UPDATE, 32'h1234_8765);
    u_ahb.expect_read(REG_FC_UPDATE, 32'hFFFF_FFFF, 32'h0000_8765, "FC_UPDATE width");
    u_ahb.write(REG_REPLAY_TIMEOUT, 32'd1000);
    u_ahb.write(REG_ACK_LATENCY, 32'd100);
    u_ahb.write(REG_SKP_INTERVAL, 32'd370);
    u_ahb.write(REG_FC_UPDATE, 32'd2000);

    // read-only registers ignore writes
    u_ahb.write(REG_ID, 32'h0);
    u_ahb.expect_read(REG_ID, 32'hFFFF_FFFF, 32'h4D44_4C4C, "ID after a write");
    u_ahb.write(REG_CAPABILITY, 32'hFFFF_FFFF);
    u_ahb.expect_read(REG_CAPABILITY, 32'hFFFF_FFFF, 32'h0001_0100, "CAPABILITY after a write");
    u_ahb.write(REG_PORT_STATUS, 32'hFFFF_FFFF);
    u_ahb.expect_read(REG_PORT_STATUS, 32'hFFFF_FFFF, 32'h0, "PORT_STATUS after a write");
    u_ahb.write(REG_LANE_STATUS + 12'd4, 32'hFFFF_FFFF);
    u_ahb.expect_read(REG_LANE_STATUS + 12'd4, 32'hFFFF_FFFF, 32'h0, "LANE_STATUS after a write");

    // port mode and the bits of link enable that exist
    for (int mode = 3; mode >= 0; mode--) begin
      u_ahb.write(REG_PORT_MODE, 32'hFFFF_FFFC | 32'(mode));
      u_ahb.expect_read(REG_PORT_MODE, 32'hFFFF_FFFF, 32'(mode), "PORT_MODE");
      u_ahb.expect_read(REG_CAPABILITY, 32'hFFFF_FFFF, 32'h0000_0100 | (32'd1 << (16 + mode)), "CAPABILITY");
      u_ahb.write(REG_LINK_ENABLE, 32'hFFFF_FFFF);
      u_ahb.expect_read(REG_LINK_ENABLE, 32'hFFFF_FFFF, (32'd1 << (1 << mode)) - 1, "LINK_ENABLE bits");
      u_ahb.write(REG_PORT_MODE, 32'(3 - mode));
      u_ahb.expect_read(REG_PORT_MODE, 32'hFFFF_FFFF, 32'(mode), "PORT_MODE write while enabled");
      u_ahb.write(REG_LINK_ENABLE, 32'h0);
      u_ahb.expect_read(REG_LINK_ENABLE, 32'hFFFF_FFFF, 32'h0, "LINK_ENABLE cleared");
    end

    // unmapped addresses read 0 with OKAY
    foreach (unmapped_addresses[i]) begin
      u_ahb.write(unmapped_addresses[i], 32'hFFFF_FFFF);
      u_ahb.access(0, unmapped_addresses[i], 32'd0, 3'd2, value, error);
      if (error || value != 0)
        fail($sformatf("unmapped %h reads %h (error %0d)", unmapped_addresses[i], value, error));
    end

    // non-word accesses get ERROR and do nothing
    u_ahb.access(1, REG_ACK_LATENCY, 32'd55, 3'd1, value, error);
    if (!error)
      fail("halfword write answered OKAY");
    u_ahb.access(0, REG_ID, 32'd0, 3'd0, value, error);
    if (!error)
      fail("byte read answered OKAY");
    u_ahb.expect_read(REG_ACK_LATENCY, 32'hFFFF_FFFF, 32'd100, "ACK_LATENCY after a halfword write");

    // partner streams on every lane while every link is disabled, where no
    // lane may lock or count sync header errors
    configure(3);
    for (int p = 0; p < 8; p++)
      partner_restart[p]++;
    wait_cycles(600);
    for (int l = 0; l < 8; l++)
      u_ahb.expect_read(REG_LANE_STATUS + 12'(4 * l), 32'hFFFF_FFFF, 32'h0, "LANE_STATUS of a disabled lane");

    // live status and counters on eight running x1 ports, with LCRC errors
    // and nullified TLPs on every port
    bring_up(6000);
    for (int p = 0; p < 8; p++) begin
      cfg_lcrc_error_every[p] = 3 + p % 3;
      cfg_nullify_every[p]    = 5;
    end
    start_traffic(3, 3);
    wait_dl_active(3000);
    u_ahb.expect_read(REG_CAPABILITY, 32'hFFFF_FFFF, 32'h0008_0100, "CAPABILITY in x1 x 8");
    for (int p = 0; p < 8; p++)
      u_ahb.expect_read(REG_PORT_STATUS + 12'(4 * p), 32'h0000_007F, 32'h0000_0074, "PORT_STATUS in L0");
    for (int l = 0; l < 8; l++)
      u_ahb.expect_read(REG_LANE_STATUS + 12'(4 * l), 32'hFFFF_FFFF, 32'h1, "LANE_STATUS locked");
    wait_cycles(1500);
    drain(6000);

    // exact counts, then any write clears each counter
    for (int p = 0; p < 8; p++) begin
      u_ahb.read(REG_PORT_STATUS + 12'(4 * p), value);
      if (int'(value[19:8]) != total_tx_delivered(p) % 4096)
        fail($sformatf("port %0d NEXT_TRANSMIT_SEQ %0d, %0d TLPs sent", p, value[19:8], total_tx_delivered(p)));
      if (int'(value[31:20]) != partner_tlps_sent[p] % 4096)
        fail($sformatf("port %0d NEXT_RCV_SEQ %0d, %0d TLPs received", p, value[31:20], partner_tlps_sent[p]));
      read_discard(p, hold_full, bad_form);
      expect_count(p, CNT_BAD_LCRC, hold_full > 0 ? 1 : partner_lcrc_errors[p], partner_lcrc_errors[p], "bad LCRC");
      if (bad_form != partner_nullified[p] || partner_nullified[p] == 0)
        fail($sformatf("port %0d counts %0d nullified TLPs, %0d were sent", p, bad_form, partner_nullified[p]));
      for (int k = 0; k < 8; k++) begin
        u_ahb.write(REG_PORT_COUNT + 12'(32 * p + 4 * k), 32'hFFFF_FFFF);
        expect_count(p, k, 0, 0, {counter_names[k], " after clearing"});
      end
      u_ahb.write(REG_PORT_DISCARD + 12'(4 * p), 32'h1234_5678);
      u_ahb.expect_read(REG_PORT_DISCARD + 12'(4 * p), 32'hFFFF_FFFF, 32'h0, "PORT_DISCARD after clearing");
    end

    // duplicates on port 4 from a partner replay after lost Acks
    cfg_lcrc_error_every[4] = 0;
    cfg_nullify_every[4]    = 0;
    cfg_replay_timeout[4]   = 300;
    cfg_drop_acks[4]        = 100000;
    cfg_partner_profile[4]  = 1;
    wait_cycles(100);
    cfg_partner_profile[4] = 0;
    wait_cycles(350);
    cfg_drop_acks[4] = 0;
    drain(3000);
    if (partner_known_dups[4] == 0)
      fail("the port 4 partner replayed no acknowledged TLP");
    expect_count(4, CNT_DUP, 1, 65535, "duplicate");
    report_traffic();
  endtask

  // TL gaps and wrong tags on eight x1 ports sending 256-byte TLPs, with
  // Naks on port 7, spaced bad sync headers on every lane and an overrun on
  // lane 2. Every port starts with four cut TLPs, one ahead of each of its
  // first whole TLPs. A whole TLP takes nine 8-DW chunks of the retry buffer
  // and a cut one none, so the cuts meet every value of the write pointer's
  // two low bits.
  task automatic run_gap();
    int          value;
    int          protocol_errors;
    int          cuts;
    logic [31:0] status;
    configure(3);
    bring_up(6000);
    cfg_nak_every[7] = 8;
    for (int p = 0; p < 8; p++)
      cfg_tl_cuts[p] = 4;
    start_traffic(2, 2);
    wait_dl_active(3000);
    cfg_tl_gap_at[5] = 4;
    wait_cycles(1500);
    u_tl.wrong_tag_request = 3;
    wait_cycles(2500);
    drain(6000);
    report_traffic();
    expect_flow(10);
    if (tl_gaps_made[5] != 1)
      fail($sformatf("port 5 made %0d gaps, 1 planned", tl_gaps_made[5]));
    cuts = 0;
    for (int p = 0; p < 8; p++) begin
      cuts += tl_cuts_made[p];
      if (tl_cuts_made[p] != 4 || partner_nullified_received[p] != 4 + (p == 5))
        fail($sformatf("port %0d made %0d cut TLPs and its partner saw %0d nullified, 4 planned", p,
                       tl_cuts_made[p], partner_nullified_received[p]));
    end
    $display("wrong tags offered %0d, with ready %0d", u_tl.wrong_tags_total, u_tl.wrong_tags_ready);

    // a wrong tag may count against the announced port or the tagged one
    protocol_errors = 0;
    for (int p = 0; p < 8; p++) begin
      read_count(p, CNT_PROTOCOL, value);
      protocol_errors += value;
    end
    if (protocol_errors != 1 + cuts + u_tl.wrong_tags_ready)
      fail($sformatf("%0d protocol errors counted, one gap, %0d cut TLPs and %0d wrong tags made",
                     protocol_errors, cuts, u_tl.wrong_tags_ready));
    if (u_tl.wrong_tags_ready == 0)
      fail("no wrong tag met tl_tx_ready");
    expect_count(7, CNT_NAK_RCVD, partner_naks_sent[7], partner_naks_sent[7], "NAK received");
    if (partner_naks_sent[7] == 0)
      fail("the partner sent no Nak on port 7");

    // Every Ack and Nak of port 7 arrives and its replay timer never expires,
    // so a replay that resends an acknowledged TLP has purged too little.
    if (partner_dups_received[7] != 0)
      fail($sformatf("port 7 resent %0d TLPs that its partner had acknowledged", partner_dups_received[7]));

    // four bad sync headers further apart than 64 blocks keep the lock
    for (int l = 0; l < 8; l++) begin
      lane_bad_header_gap[l] = 90;
      lane_bad_headers[l]    = 4;
    end
    wait_cycles(1600);
    for (int l = 0; l < 8; l++) begin
      if (lane_bad_headers[l] != 0)
        fail($sformatf("the partner did not send its bad sync headers on lane %0d", l));
      u_ahb.expect_read(REG_LANE_STATUS + 12'(4 * l), 32'hFFFF_FFFF, 32'h0000_0401, "LANE_STATUS after 4 bad headers");
      if (partner_retrains[l] != 0)
        fail($sformatf("port %0d retrained after bad sync headers 90 blocks apart", l));
    end

    // Lane 6 gets two patterns whose oldest header is more than 64 blocks
    // back: 0, 91, 102 and then 0, 131, 142, 153. An age that wraps instead
    // of holding at 64 drops the lock on either.
    send_bad_headers(6, 90, 1);
    send_bad_headers(6, 10, 2);
    send_bad_headers(6, 130, 1);
    send_bad_headers(6, 10, 3);
    wait_cycles(100);
    u_ahb.expect_read(REG_LANE_STATUS + 12'd24, 32'hFFFF_FFFF, 32'h0000_0B01, "LANE_STATUS after 11 bad headers");
    if (partner_retrains[6] != 0)
      fail("port 6 retrained after bad sync headers with at most three in 64 blocks");

    // Lane 2 at a 700 ps period overruns its crossing FIFO more than 255
    // times. The lost words break port 2's data stream, so it retrains.
    cfg_expect_retrain[2] = 1;
    rx_fast_period_ps[2]  = 700.0;
    wait_cycles(2500);
    rx_fast_period_ps[2] = 0.0;
    wait_cycles(20);
    u_ahb.read(REG_LANE_STATUS + 12'd8, status);
    if (status[23:16] != 8'hFF)
      fail($sformatf("lane 2 FIFO error count %0d after an overrun, 255 expected", status[23:16]));

    // The ports have been idle for longer than the replay timeout, and every
    // replay started answered a Nak. Port 2 is left out, because the
    // partner answers its broken TLPs with Naks of its own.
    for (int p = 0; p < 8; p++) begin
      if (p == 2)
        continue;
      expect_count(p, CNT_REPLAY, p == 7 ? 1 : 0, partner_naks_sent[p], "replays started");
      if (partner_dups_received[p] != 0)
        fail($sformatf("port %0d resent %0d acknowledged TLPs", p, partner_dups_received[p]));
    end
  endtask

  // The gap already counting down ends first, then the new gap applies
  task automatic send_bad_headers(int lane, int gap, int count);
    int waited;
    lane_bad_header_gap[lane] = gap;
    lane_bad_headers[lane]    = count;
    waited                    = 0;
    while (lane_bad_headers[lane] != 0 && waited < 4000) begin
      wait_cycles(1);
      waited++;
    end
    if (lane_bad_headers[lane] != 0)
      fail($sformatf("lane %0d partner did not send its bad sync headers", lane));
  endtask

  // Partners of ports 0 to 3 send no InitFC2 and no UpdateFC, so only a
  // received TLP can end the design's FC_INIT2 there. Port 0 gets a good TLP,
  // port 1 a bad LCRC and then its replay, port 2 a nullified TLP and then the
  // TLP itself, and port 3 a duplicate. Ports 4 to 7 train normally.
  task automatic run_fc_init2();
    int          hold_full;
    int          bad_form;
    logic [31:0] status;
    configure(3);
    for (int p = 0; p < 4; p++) begin
      cfg_fc2_withhold[p]  = 1;
      cfg_tlp_allowance[p] = 0;
    end
    cfg_replay_timeout[1] = 400;
    bring_up(6000);
    start_traffic(1, 1);

    // nothing received yet, so the withheld ports stay in FC_INIT2
    wait_cycles(800);
    for (int p = 0; p < 8; p++)
      u_ahb.expect_read(REG_PORT_STATUS + 12'(4 * p), 32'h7F, p < 4 ? 32'h64 : 32'h74,
                        "PORT_STATUS before any TLP");
    for (int p = 0; p < 4; p++)
      if (partner_fc2_tlps[p] != 0 || partner_dl_active[p])
        fail($sformatf("port %0d left FC_INIT2 before its partner sent a TLP", p));

    // one TLP each: good, bad LCRC, nullified, duplicate
    cfg_lcrc_error_every[1] = 1;
    cfg_nullify_every[2]    = 1;
    cfg_fc2_duplicate[3]    = 1;
    for (int p = 0; p < 4; p++)
      cfg_tlp_allowance[p] = 1;
    wait_cycles(300);
    for (int p = 0; p < 4; p++)
      if (cfg_tlp_allowance[p] != 0)
        fail($sformatf("the port %0d partner did not send its first TLP", p));
    u_ahb.expect_read(REG_PORT_STATUS, 32'h7F, 32'h74, "PORT_STATUS after a good TLP in FC_INIT2");
    u_ahb.expect_read(REG_PORT_STATUS + 12'd4, 32'h7F, 32'h64, "PORT_STATUS after a bad LCRC in FC_INIT2");
    u_ahb.expect_read(REG_PORT_STATUS + 12'd8, 32'h7F, 32'h64, "PORT_STATUS after a nullified TLP in FC_INIT2");
    u_ahb.expect_read(REG_PORT_STATUS + 12'd12, 32'h7F, 32'h74, "PORT_STATUS after a duplicate in FC_INIT2");
    expect_count(1, CNT_BAD_LCRC, 1, 1, "bad LCRC in FC_INIT2");
    read_discard(2, hold_full, bad_form);
    if (bad_form != 1)
      fail($sformatf("port 2 counts %0d nullified TLPs in FC_INIT2, 1 was sent", bad_form));
    expect_count(3, CNT_DUP, 1, 1, "duplicate in FC_INIT2");

    // the replay on port 1 and the TLP itself on port 2
    cfg_lcrc_error_every[1] = 0;
    cfg_nullify_every[2]    = 0;
    for (int p = 0; p < 4; p++)
      cfg_tlp_allowance[p] = -1;
    wait_cycles(600);
    for (int p = 0; p < 4; p++) begin
      u_ahb.read(REG_PORT_STATUS + 12'(4 * p), status);
      if (status[6:0] != 7'h74)
        fail($sformatf("port %0d PORT_STATUS %h, its partner sent TLPs and no InitFC2", p, status));
      if (partner_fc2_tlps[p] == 0)
        fail($sformatf("the port %0d partner sent no TLP in its own FC_INIT2", p));
    end

    // UpdateFC resumes and traffic runs both ways
    for (int p = 0; p < 4; p++)
      cfg_fc2_withhold[p] = 0;
    wait_dl_active(3000);
    wait_cycles(1500);
    drain(6000);
    report_traffic();
    expect_flow(10);
    expect_count(1, CNT_NAK_SENT, partner_naks_received[1], partner_naks_received[1], "NAK sent");
    expect_count(3, CNT_DUP, 1, 1, "duplicate");
    for (int p = 0; p < 8; p++) begin
      u_ahb.read(REG_PORT_STATUS + 12'(4 * p), status);
      if (int'(status[31:20]) != partner_tlps_sent[p] % 4096)
        fail($sformatf("port %0d NEXT_RCV_SEQ %0d, %0d TLPs received", p, status[31:20], partner_tlps_sent[p]));
    end
    check_credits_across_retrain();
    check_pad_ts_before_eieos();
  endtask

  // Each round disables the links one port at a time, with the transaction
  // layer releasing one header and one data credit of the round's type in
  // every cycle of the port's write, so that a release meets the cycle in
  // which the port leaves DL_Active. Once every link is back, each InitFC
  // must advertise all credits released less all taken, for every port and
  // type.
  //
  // Every round restarts eight x1 streams, one after another, under its own
  // SKP interval. At 20 blocks a SKP falls due within the first blocks of
  // each stream, and at 40 and 29 blocks the next SKP is often less than 28
  // blocks away when a stream could start. Every SKP in a stream must follow
  // an EDS, no data may follow an EDS, and above 28 blocks the SKP spacing
  // must be exact.
  localparam int RELEASE_CYCLES = 60;
  localparam int ROUND_SKP_INTERVAL [3] = '{20, 40, 29};

  task automatic check_credits_across_retrain();
    int waited;
    bit done;
    for (int p = 0; p < 8; p++) begin
      cfg_expect_retrain[p] = 1;
      cfg_fc_check[p]       = 1;
    end
    for (int t = 0; t < 3; t++) begin
      u_ahb.write(REG_SKP_INTERVAL, 32'(ROUND_SKP_INTERVAL[t]));
      cfg_skp_spacing = ROUND_SKP_INTERVAL[t];
      for (int p = 0; p < 8; p++) begin
        for (int k = 0; k < RELEASE_CYCLES; k++)
          u_tl.release_credits(p, t, 1, 1);
        u_ahb.write(REG_LINK_ENABLE, 32'hFF << (p + 1));
        partner_cut[p]++;
        waited = 0;
        while (u_tl.releases_waiting() > 0 && waited < 2 * RELEASE_CYCLES) begin
          wait_cycles(1);
          waited++;
        end
        wait_cycles(10);
      end

      // one port more with each write, so the streams start about seven
      // blocks apart
      for (int p = 0; p < 8; p++)
        u_ahb.write(REG_LINK_ENABLE, (32'd2 << p) - 1);
      waited = 0;
      do begin
        wait_cycles(50);
        waited += 50;
        done = 1;
        for (int p = 0; p < 8; p++)
          if (!partner_dl_active[p])
            done = 0;
      end while (!done && waited < 4000);
      if (!done)
        fail($sformatf("links not back %0d cycles after credit round %0d", waited, t));
    end
    for (int p = 0; p < 8; p++) begin
      cfg_expect_retrain[p] = 0;
      cfg_fc_check[p]       = 0;
    end
    wait_cycles(300);
    cfg_skp_spacing = 0;
    u_ahb.write(REG_SKP_INTERVAL, 32'd370);
  endtask

  // Every partner leaves its data stream and holds in TS1, with PAD link and
  // lane numbers in every eighth TS, so the TS just before each EIEOS is a
  // PAD one. No port ever receives eight consecutive TS1 with its numbers,
  // and every port must stay in TS1. Symbols 1 and 2 of an EIEOS are 00h,
  // which port 0 would take for its own link and lane numbers if it counted
  // the EIEOS as a TS1.
  task automatic check_pad_ts_before_eieos();
    logic [31:0] status;
    int          retrains_before [8];
    int          waited;
    bit          done;
    bit          left_ts1 [8];
    for (int p = 0; p < 8; p++) begin
      retrains_before[p]    = partner_retrains[p];
      left_ts1[p]           = 0;
      cfg_expect_retrain[p] = 1;
      cfg_train_hold[p]     = 1;
      cfg_pad_ts_every[p]   = 8;
    end

    // every port back in training
    waited = 0;
    do begin
      wait_cycles(10);
      waited += 10;
      done = 1;
      for (int p = 0; p < 8; p++)
        if (partner_retrains[p] == retrains_before[p])
          done = 0;
    end while (!done && waited < 1000);
    if (!done)
      fail($sformatf("a port kept its data stream %0d cycles after its partner sent TS1", waited));

    // four reads of every port, 200 cycles apart
    for (int round = 0; round < 4; round++) begin
      wait_cycles(200);
      for (int p = 0; p < 8; p++) begin
        u_ahb.read(REG_PORT_STATUS + 12'(4 * p), status);
        if (status[2:0] != 3'd1 && !left_ts1[p]) begin
          left_ts1[p] = 1;
          fail($sformatf("port %0d left TS1 (PORT_STATUS %h) with every eighth TS1 carrying PAD numbers",
                         p, status));
        end
      end
    end

    // normal training again
    for (int p = 0; p < 8; p++) begin
      cfg_pad_ts_every[p] = 0;
      cfg_train_hold[p]   = 0;
    end
    waited = 0;
    do begin
      wait_cycles(50);
      waited += 50;
      done = 1;
      for (int p = 0; p < 8; p++)
        if (!port_back(p))
          done = 0;
    end while (!done && waited < 4000);
    if (!done)
      fail($sformatf("links not back %0d cycles after the PAD TS sets ended", waited));
    wait_cycles(200);
    for (int p = 0; p < 8; p++) begin
      u_ahb.expect_read(REG_PORT_STATUS + 12'(4 * p), 32'h7F, 32'h74, "PORT_STATUS after the PAD TS sets");
      cfg_expect_retrain[p] = 0;
    end
  endtask

  // ==========================================================================
  // Training with an EIEOS after every TS1
  // ==========================================================================

  // Eight x1 ports train with an EIEOS after every TS1 of the partner, first
  // from LINK_ENABLE and then from L0. Each training starts with a hold in
  // which every eighth TS carries PAD link and lane numbers, so no port ever
  // receives more than seven TS1 in a row with its numbers and every port
  // must stay in TS1. Symbols 1 and 2 of an EIEOS are 00h, the link and lane
  // numbers of port 0, so a port 0 that counted the EIEOS would reach eight
  // after four TS1. Once the PAD sets end, every port must train to L0 and
  // its first TS2 must follow eight TS1 in a row, counted without EIEOS.
  task automatic run_eieos_count();
    int retrains_before [8];
    int waited;
    bit done;
    configure(3);
    for (int p = 0; p < 8; p++) begin
      cfg_eieos_every[p]   = 1;
      cfg_pad_after_run[p] = 7;
      cfg_train_hold[p]    = 1;
      cfg_train_check[p]   = 1;
    end
    enable_links();
    hold_in_ts1("from LINK_ENABLE");

    // retrain from L0
    for (int p = 0; p < 8; p++) begin
      retrains_before[p]    = partner_retrains[p];
      cfg_expect_retrain[p] = 1;
      cfg_pad_after_run[p]  = 7;
      cfg_train_hold[p]     = 1;
    end
    waited = 0;
    do begin
      wait_cycles(10);
      waited += 10;
      done = 1;
      for (int p = 0; p < 8; p++)
        if (partner_retrains[p] == retrains_before[p])
          done = 0;
    end while (!done && waited < 1000);
    if (!done)
      fail($sformatf("a port kept its data stream %0d cycles after its partner sent TS1", waited));
    hold_in_ts1("from L0");
    for (int p = 0; p < 8; p++)
      cfg_expect_retrain[p] = 0;
  endtask

  task automatic hold_in_ts1(string start);
    logic [31:0] status;
    bit          left_ts1 [8];
    int          waited;
    bit          done;

    // four reads of every port, 200 cycles apart
    for (int p = 0; p < 8; p++)
      left_ts1[p] = 0;
    for (int round = 0; round < 4; round++) begin
      wait_cycles(200);
      for (int p = 0; p < 8; p++) begin
        u_ahb.read(REG_PORT_STATUS + 12'(4 * p), status);
        if (status[2:0] != 3'd1 && !left_ts1[p]) begin
          left_ts1[p] = 1;
          fail($sformatf("port %0d left TS1 (PORT_STATUS %h) in a training %s with an EIEOS after every TS1 and PAD numbers in every eighth",
                         p, status, start));
        end
      end
    end

    // PAD sets end, EIEOS stays
    for (int p = 0; p < 8; p++) begin
      cfg_pad_after_run[p] = 0;
      cfg_train_hold[p]    = 0;
    end
    waited = 0;
    do begin
      wait_cycles(50);
      waited += 50;
      done = 1;
      for (int p = 0; p < 8; p++)
        if (!port_back(p))
          done = 0;
    end while (!done && waited < 6000);
    if (!done)
      fail($sformatf("links not up %0d cycles after the PAD sets of the training %s ended", waited, start));
    else
      note($sformatf("links up %0d cycles after the PAD sets of the training %s ended", waited, start));
    wait_cycles(200);
    for (int p = 0; p < 8; p++)
      u_ahb.expect_read(REG_PORT_STATUS + 12'(4 * p), 32'h7F, 32'h74, "PORT_STATUS after a training with EIEOS after every TS1");
  endtask

  // Eight x1 ports receive back-to-back writes of 256 bytes for 6,000 cycles
  // while tl_rx_ready stalls at random within the transaction layer's bound
  // of 32 cycles. No TLP may be discarded for a full hold buffer.
  task automatic run_x1_stall();
    int hold_full;
    int bad_form;
    configure(3);
    bring_up(6000);
    for (int p = 0; p < port_count; p++)
      for (int t = 0; t < 3; t++)
        u_tl.release_credits(p, t, 127 - cfg_rx_init_hdr, 2047 - cfg_rx_init_data);
    start_traffic(0, 2);
    cfg_rx_stall = 1;
    wait_cycles(6000);
    cfg_rx_stall = 0;
    drain(6000);
    report_traffic();
    for (int p = 0; p < port_count; p++) begin
      read_discard(p, hold_full, bad_form);
      if (hold_full != 0)
        fail($sformatf("port %0d discarded %0d TLPs for a full hold buffer", p, hold_full));
    end
  endtask

  // ==========================================================================
  // Packed receive stream
  // ==========================================================================

  localparam int TRAIN_CYCLES = 2100;

  int first_sent [8];
  int first_naks_sent [8];
  int first_naks_received [8];
  int first_replayed [8];
  int first_dups [8];

  // Partner traffic for TRAIN_CYCLES under one 32-cycle stall of tl_rx_ready
  // in every 700 cycles, at a phase drawn from the seed. The transaction
  // layer releases the largest room that a receiver may grant, so that only
  // the hold buffer limits the partners.
  task automatic receive_train(string phase, int profile [8], int minimum);
    cfg_rx_init_hdr  = 127;
    cfg_rx_init_data = 2047;
    bring_up(6000);
    wait_dl_active(3000);
    for (int p = 0; p < 8; p++) begin
      first_sent[p]          = partner_tlps_sent[p];
      first_naks_sent[p]     = partner_naks_sent[p];
      first_naks_received[p] = partner_naks_received[p];
      first_replayed[p]      = partner_replayed_tlps[p];
      first_dups[p]          = partner_dups_received[p];
    end
    u_tl.stall_clock    = $urandom_range(0, 699);
    cfg_rx_stall_period = 700;

    // every partner starts in the same cycle
    for (int p = 0; p < port_count; p++)
      cfg_partner_profile[p] = profile[p];
    wait_cycles(TRAIN_CYCLES);
    drain(6000);
    cfg_rx_stall_period = 0;
    report_traffic();
    expect_clean_receive(phase, minimum);
  endtask

  // No discard, Nak or replay either way, and every TLP that a partner sent
  // delivered once and in order
  task automatic expect_clean_receive(string phase, int minimum);
    int hold_full;
    int bad_form;
    int value;
    int sent;
    int counts [5] = '{CNT_BAD_LCRC, CNT_DUP, CNT_NAK_SENT, CNT_NAK_RCVD, CNT_REPLAY};
    for (int p = 0; p < port_count; p++) begin
      sent = partner_tlps_sent[p] - first_sent[p];
      read_discard(p, hold_full, bad_form);
      $display("%s port %0d: %0d TLPs sent, %0d delivered, %0d discarded for a full hold buffer", phase, p, sent,
               tl_rx_delivered[p], hold_full);
      if (hold_full != 0)
        fail($sformatf("%s port %0d discarded %0d TLPs for a full hold buffer", phase, p, hold_full));
      if (bad_form != 0)
        fail($sformatf("%s port %0d counts %0d malformed or nullified TLPs", phase, p, bad_form));
      foreach (counts[i]) begin
        read_count(p, counts[i], value);
        if (value != 0)
          fail($sformatf("%s port %0d %s counter is %0d", phase, p, counter_names[counts[i]], value));
      end
      if (partner_naks_sent[p] != first_naks_sent[p] || partner_naks_received[p] != first_naks_received[p])
        fail($sformatf("%s port %0d: the partner sent %0d Naks and received %0d", phase, p,
                       partner_naks_sent[p] - first_naks_sent[p], partner_naks_received[p] - first_naks_received[p]));
      if (partner_replayed_tlps[p] != first_replayed[p] || partner_dups_received[p] != first_dups[p])
        fail($sformatf("%s port %0d: the partner replayed %0d TLPs and received %0d again", phase, p,
                       partner_replayed_tlps[p] - first_replayed[p], partner_dups_received[p] - first_dups[p]));
      if (tl_rx_delivered[p] != sent)
        fail($sformatf("%s port %0d: %0d TLPs delivered, %0d sent", phase, p, tl_rx_delivered[p], sent));
      if (sent < minimum)
        fail($sformatf("%s port %0d: only %0d TLPs sent", phase, p, sent));
    end
  endtask

  // Core reset between two trains, with nothing in flight
  task automatic restart_core();
    calendar_check = 0;
    core_rst_n     = 0;
    wait_cycles(30);
    core_rst_n = 1;
    wait_cycles(20);
    u_tl.restart_all();
    clear_scoreboards();
    wait_cycles(50);
  endtask

  // Back-to-back TLPs of every length from 3 to 20 DW and of 68 DW, first on
  // one x8 port and then on eight x1 ports in step. A sweep takes about 320
  // cycles at x8 and 630 at x1.
  task automatic run_rx_pack();
    cfg_sweep_start = $urandom_range(0, 18);
    configure(0);
    cfg_sweep_repeat = 8;
    receive_train("x8", '{default: 5}, 200);

    restart_core();
    configure(3);
    cfg_sweep_repeat = 2;
    receive_train("x1", '{default: 5}, 50);
  endtask

  // x4x4: writes of 20 and 68 DW on port 0, 3-DW reads on port 1
  task automatic run_rx_mixed();
    configure(1);
    receive_train("x4x4", '{6, 7, 0, 0, 0, 0, 0, 0}, 50);
  endtask

  // Flow-control grants of every port against the transaction layer's room,
  // across an AHB reset, a core reset and a cut of every port, each in
  // mid-traffic. The phases report their own failures, because a grant
  // beyond the room stays wrong for the rest of the link.
  task automatic run_fc_limits();
    int failed;
    cfg_fc_room_check = 1;
    run_ahb_reset();
    $display("fc_limits: AHB reset in traffic, %0d checks failed", error_count);

    failed = error_count;
    start_traffic(1, 3);
    wait_cycles(500);
    reset_core_in_traffic();
    $display("fc_limits: core reset in traffic, %0d checks failed", error_count - failed);

    failed = error_count;
    cut_links_in_traffic(127, 2047);
    drain(6000);
    report_traffic();
    $display("fc_limits: a cut of every port in traffic, %0d checks failed", error_count - failed);
  endtask

  // Each port is disabled once while its own partner sends short TLPs and
  // the other partners pause, behind one tl_rx_ready stall of 20 cycles that
  // starts 6 to 20 cycles into the write. The port then leaves DL_Active
  // with its TLPs in the output stage and has TLPs taken in the cycles at and
  // after its exit. Its releases are withheld from just before the write and
  // paid while the link is down. Every grant is checked against the room,
  // and the first InitFC of each type after the cut must advertise exactly
  // the room (all released less all taken). The room of every port and type
  // is first raised to fill_hdr and fill_data. At 127 and 2,047 a TLP left
  // out of the free space also shows as a grant beyond the limit.
  //
  // The partners replay after 200 cycles here, because the hold buffer of
  // this line discards short TLPs under the stall and a paused partner would
  // otherwise idle through the cut of its own port.
  task automatic cut_links_in_traffic(int fill_hdr, int fill_data);
    int     waited;
    int     started;
    int     delivered;
    int     late;
    int     late_cuts;
    longint room_hdr;
    longint room_data;
    for (int p = 0; p < port_count; p++)
      for (int t = 0; t < 3; t++) begin
        room_hdr  = tl_rx_released_hdr[p][t] - tl_rx_taken_hdr[p][t];
        room_data = tl_rx_released_data[p][t] - tl_rx_taken_data[p][t];
        u_tl.release_credits(p, t, fill_hdr - int'(room_hdr), fill_data - int'(room_data));
      end
    for (int p = 0; p < port_count; p++)
      cfg_replay_timeout[p] = 200;
    start_traffic(1, 3);
    wait_cycles(300);

    late_cuts = 0;
    for (int port = 0; port < port_count; port++) begin
      for (int p = 0; p < port_count; p++)
        if (p != port)
          cfg_partner_profile[p] = 0;
      cfg_expect_retrain[port] = 1;
      cfg_fc_check[port]       = 1;
      wait_cycles(100);
      cfg_rx_withhold[port]    = 1;
      wait_cycles(50);
      started = cycle;
      fork
        u_ahb.write(REG_LINK_ENABLE, ((32'd1 << port_count) - 1) & ~(32'd1 << port));
        begin
          wait_cycles(6 + 2 * port);
          cfg_rx_pause = 20;
        end
      join
      partner_cut[port]++;
      delivered = tl_rx_delivered[port];
      wait_cycles(40);
      late = tl_rx_delivered[port] - delivered;
      if (late > 0)
        late_cuts++;
      $display("port %0d disabled by a write from cycle %0d to %0d, %0d of its TLPs taken after the write",
               port, started, cycle - 40, late);
      cfg_rx_withhold[port] = 0;
      start_traffic(1, 3);
      wait_cycles(40);
      u_ahb.write(REG_LINK_ENABLE, (32'd1 << port_count) - 1);
      waited = 0;
      while (!partner_dl_active[port] && waited < 4000) begin
        wait_cycles(10);
        waited += 10;
      end
      if (!partner_dl_active[port])
        fail($sformatf("port %0d not back %0d cycles after its cut", port, waited));
      cfg_expect_retrain[port] = 0;
      cfg_fc_check[port]       = 0;
      wait_cycles(100);
    end
    $display("%0d of %0d cuts with TLPs taken after the write", late_cuts, port_count);
  endtask

  // ==========================================================================
  // Training and Recovery
  // ==========================================================================

  localparam int RECOVERY_CYCLES = 3000;
  localparam int ROLLOVER_CYCLES = 6000;

  // Both sides in L0 with the partner's data link active and settled
  function automatic bit port_back(int port);
    return partner_in_l0[port] && partner_dl_active[port] && !partner_holding[port];
  endfunction

  // Polls PORT_STATUS until the partner has seen the port leave its data
  // stream and both sides are back in L0. The lowest data link state seen
  // on the way must be DL_Active, and traffic must resume both ways.
  task automatic recovery_round(int port, string cause, int timeout_cycles, output bit back);
    logic [31:0] status;
    logic [31:0] lowest;
    int          retrains;
    int          started;
    int          tx_before;
    int          rx_before;
    retrains = partner_retrains[port];
    started  = cycle;
    lowest   = 32'h30;
    do begin
      u_ahb.read(REG_PORT_STATUS + 12'(4 * port), status);
      if (status[5:4] < lowest[5:4])
        lowest = status;
      back = partner_retrains[port] != retrains && partner_in_l0[port] && status[2:0] == 3'd4;
    end while (!back && cycle - started < timeout_cycles);

    if (!back) begin
      fail($sformatf("port %0d not back in L0 %0d cycles after %s (PORT_STATUS %h, %0d retrains seen)", port,
                     cycle - started, cause, status, partner_retrains[port] - retrains));
      return;
    end
    $display("port %0d: %s, back in L0 after %0d cycles, lowest PORT_STATUS data link state %0d", port, cause,
             cycle - started, lowest[5:4]);
    if (lowest[5:4] != 2'd3) begin
      fail($sformatf("port %0d left DL_Active through Recovery after %s (PORT_STATUS %h)", port, cause, lowest));
      back = 0;
      return;
    end

    // The rollover round keeps the transaction layer idle until the port is
    // back, and its few replays may all arrive before the poll sees L0.
    cfg_tl_profile[port] = 1;
    tx_before = total_tx_delivered(port);
    rx_before = tl_rx_delivered[port];
    wait_cycles(1000);
    if (total_tx_delivered(port) < tx_before + 5 || tl_rx_delivered[port] < rx_before + 5) begin
      fail($sformatf("port %0d moved %0d and %0d TLPs in the 1000 cycles after %s", port,
                     total_tx_delivered(port) - tx_before, tl_rx_delivered[port] - rx_before, cause));
      back = 0;
    end
  endtask

  // x8 with traffic both ways returns to training three times: on a TS1
  // from its partner, on a framing error, and on a REPLAY_NUM rollover while
  // the partner drops every TLP. Each time the data link stays DL_Active,
  // and after the rollover the first TLP is the oldest one unacknowledged.
  // No TLP may be lost or repeated on either side.
  task automatic run_recovery();
    logic [31:0] status;
    int          link_before;
    bit          back;
    configure(0);
    bring_up(6000);
    start_traffic(1, 1);
    wait_dl_active(3000);
    wait_cycles(1000);
    link_before           = partner_link[0];
    cfg_expect_retrain[0] = 1;

    cfg_recovery_request[0] = 1;
    recovery_round(0, "a TS1 from the partner", RECOVERY_CYCLES, back);

    if (back) begin
      cfg_bad_stp[0] = 1;
      recovery_round(0, "a framing error", RECOVERY_CYCLES, back);
    end

    // few TLPs in the retry buffer, so that each replay is short
    if (back) begin
      u_ahb.write(REG_REPLAY_TIMEOUT, 32'd300);
      cfg_tl_profile[0] = 0;
      wait_cycles(300);
      cfg_drop_to_retrain[0] = 1;
      cfg_tl_profile[0]      = 1;
      wait_cycles(60);
      cfg_tl_profile[0] = 0;
      recovery_round(0, "a REPLAY_NUM rollover", ROLLOVER_CYCLES, back);
      u_ahb.write(REG_REPLAY_TIMEOUT, 32'd1000);
      if (partner_resume_seq[0] < 0)
        fail("port 0 sent no TLP after the rollover");
      else if (partner_resume_seq[0] != partner_resume_expect[0])
        fail($sformatf("port 0 sent seq %0d first after the rollover, the oldest unacknowledged is %0d",
                       partner_resume_seq[0], partner_resume_expect[0]));
      expect_count(0, CNT_ROLLOVER, 1, 1, "REPLAY_NUM rollover");
      expect_count(0, CNT_REPLAY, 4, 65535, "replays started");
    end
    if (!back)
      return;

    cfg_tl_profile[0] = 1;
    wait_cycles(500);
    drain(6000);
    cfg_expect_retrain[0] = 0;
    report_traffic();
    if (partner_link[0] != link_before)
      fail("the partner's data link went down");
    u_ahb.read(REG_PORT_STATUS, status);
    if (status[6:0] != 7'h74)
      fail($sformatf("port 0 PORT_STATUS %h is not L0, DL_Active and locked", status));
    if (int'(status[19:8]) != total_tx_delivered(0) % 4096)
      fail($sformatf("port 0 NEXT_TRANSMIT_SEQ %0d, %0d TLPs sent", status[19:8], total_tx_delivered(0)));
    if (int'(status[31:20]) != partner_tlps_sent[0] % 4096)
      fail($sformatf("port 0 NEXT_RCV_SEQ %0d, %0d TLPs received", status[31:20], partner_tlps_sent[0]));
  endtask

  // Ports in a return to training that has not ended are disabled and
  // enabled again, so that later rounds start from L0.
  task automatic restart_hung_ports(bit hung [8]);
    logic [31:0] enable;
    int          waited;
    bit          done;
    enable = (32'd1 << port_count) - 1;
    for (int p = 0; p < port_count; p++)
      if (hung[p])
        enable &= ~(32'd1 << p);
    if (enable == (32'd1 << port_count) - 1)
      return;
    u_ahb.write(REG_LINK_ENABLE, enable);
    for (int p = 0; p < port_count; p++)
      if (hung[p])
        partner_cut[p]++;
    wait_cycles(50);
    u_ahb.write(REG_LINK_ENABLE, (32'd1 << port_count) - 1);
    waited = 0;
    do begin
      wait_cycles(50);
      waited += 50;
      done = 1;
      for (int p = 0; p < port_count; p++)
        if (!port_back(p))
          done = 0;
    end while (!done && waited < 4000);
  endtask

  localparam int SDS_RACE_ROUNDS = 4;

  // Eight x1 ports return to training on a TS1 from their partners in each
  // round. Each partner moves to TS2 a few TS later than it could, by its
  // port number and the round, so that its SDS meets the design at every
  // point of the design's last TS2. Every port must reach L0 again.
  task automatic run_sds_race();
    logic [31:0] status;
    int          retrains [8];
    int          started;
    bit          done;
    bit          hung [8];
    int          hung_count;
    configure(3);
    bring_up(6000);
    start_traffic(3, 3);
    wait_dl_active(3000);
    for (int p = 0; p < 8; p++) begin
      cfg_expect_retrain[p] = 1;
      cfg_dl_follow[p]      = 1;
      cfg_train_check[p]    = 1;
    end
    hung_count = 0;
    for (int round = 0; round < SDS_RACE_ROUNDS; round++) begin
      wait_cycles(300);
      for (int p = 0; p < 8; p++) begin
        retrains[p]             = partner_retrains[p];
        cfg_ts2_delay[p]        = (p + 8 * round) % 20;
        cfg_recovery_request[p] = 1;
      end
      started = cycle;
      do begin
        wait_cycles(20);
        done = 1;
        for (int p = 0; p < 8; p++)
          if (partner_retrains[p] == retrains[p] || !port_back(p))
            done = 0;
      end while (!done && cycle - started < 2500);
      for (int p = 0; p < 8; p++) begin
        u_ahb.read(REG_PORT_STATUS + 12'(4 * p), status);
        hung[p] = status[2:0] != 3'd4;
        if (hung[p]) begin
          hung_count++;
          fail($sformatf("port %0d not back in L0 %0d cycles into round %0d, its partner moving to TS2 %0d TS late (PORT_STATUS %h)",
                         p, cycle - started, round, cfg_ts2_delay[p], status));
        end
      end
      restart_hung_ports(hung);
    end
    $display("%0d of %0d returns to training did not reach L0", hung_count, 8 * SDS_RACE_ROUNDS);
  endtask

  // Partners end their data streams, port p's with EIOS where exit_eios[p]
  // is set and otherwise with TS1. Each port must end its own stream within
  // 1000 cycles and be back in L0 within 3000 more.
  task automatic partner_exit_round(string phase, bit exit_eios [8]);
    logic [31:0] status;
    int          retrains [8];
    int          started;
    bit          done;
    string       exit_set [8];
    for (int p = 0; p < port_count; p++) begin
      exit_set[p]             = "TS1";
      if (exit_eios[p])
        exit_set[p] = "EIOS";
      retrains[p]             = partner_retrains[p];
      cfg_exit_eios[p]        = exit_eios[p];
      cfg_recovery_request[p] = 1;
    end
    started = cycle;
    do begin
      wait_cycles(10);
      done = 1;
      for (int p = 0; p < port_count; p++)
        if (partner_retrains[p] == retrains[p])
          done = 0;
    end while (!done && cycle - started < 1000);
    for (int p = 0; p < port_count; p++)
      if (partner_retrains[p] == retrains[p]) begin
        u_ahb.read(REG_PORT_STATUS + 12'(4 * p), status);
        fail($sformatf("%s port %0d kept its data stream %0d cycles after its partner sent %s (PORT_STATUS %h)",
                       phase, p, cycle - started, exit_set[p], status));
      end
    if (!done)
      return;

    started = cycle;
    do begin
      wait_cycles(50);
      done = 1;
      for (int p = 0; p < port_count; p++)
        if (!port_back(p))
          done = 0;
    end while (!done && cycle - started < 3000);
    for (int p = 0; p < port_count; p++) begin
      u_ahb.read(REG_PORT_STATUS + 12'(4 * p), status);
      if (!port_back(p) || status[2:0] != 3'd4)
        fail($sformatf("%s port %0d not back in L0 after its partner sent %s (PORT_STATUS %h)", phase, p,
                       exit_set[p], status));
    end
  endtask

  // SKP_INTERVAL of 11 with traffic both ways, first on x4x4, where port 0's
  // partner leaves with TS1 and port 1's with EIOS, then on x8 after a core
  // reset. Every SKP the port has marked ahead must still let its stream end.
  task automatic run_skp_exit();
    bit exit_eios [8];
    configure(1);
    bring_up(6000);
    u_ahb.write(REG_SKP_INTERVAL, 32'd11);
    cfg_skp_spacing = 11;
    start_traffic(1, 1);
    wait_dl_active(3000);
    wait_cycles(1000);
    for (int p = 0; p < 8; p++) begin
      cfg_expect_retrain[p] = 1;
      cfg_dl_follow[p]      = 1;
      cfg_train_check[p]    = 1;
      exit_eios[p]          = p == 1;
    end
    partner_exit_round("x4x4", exit_eios);

    restart_core();
    configure(0);
    bring_up(6000);
    u_ahb.write(REG_SKP_INTERVAL, 32'd11);
    start_traffic(1, 1);
    wait_dl_active(3000);
    wait_cycles(1000);
    exit_eios[0] = 0;
    partner_exit_round("x8", exit_eios);
  endtask

  // Polls PORT_STATUS until every configured port is in L0 and DL_Active
  // with its partner in L0, then reports each port that is not
  task automatic expect_ports_back(string phase, int timeout_cycles);
    logic [31:0] status [8];
    int          started;
    bit          done;
    started = cycle;
    do begin
      done = 1;
      for (int p = 0; p < port_count; p++) begin
        u_ahb.read(REG_PORT_STATUS + 12'(4 * p), status[p]);
        if (status[p][5:0] != 6'h34 || !partner_in_l0[p] || partner_holding[p])
          done = 0;
      end
    end while (!done && cycle - started < timeout_cycles);
    for (int p = 0; p < port_count; p++)
      if (status[p][5:0] != 6'h34 || !partner_in_l0[p] || partner_holding[p])
        fail($sformatf("%s: port %0d not in L0 and DL_Active %0d cycles after its enable (PORT_STATUS %h)", phase, p,
                       cycle - started, status[p]));
  endtask

  // From an idle link in mode from_mode, every link is disabled, PORT_MODE
  // is written with to_mode gap cycles after the disable, and every port of
  // the new configuration is enabled.
  task automatic change_mode(int from_mode, int to_mode, int gap);
    string phase;
    int    old_count;
    phase = $sformatf("x%0d to x%0d with %0d cycles between the writes", 8 >> from_mode, 8 >> to_mode, gap);
    restart_core();
    configure(from_mode);
    bring_up(6000);
    wait_cycles(200);

    old_count = port_count;
    u_ahb.write(REG_LINK_ENABLE, 32'd0);
    for (int p = 0; p < old_count; p++)
      partner_cut[p]++;
    calendar_check = 0;
    wait_cycles(gap);
    u_ahb.write(REG_PORT_MODE, 32'(to_mode));
    configure(to_mode);
    for (int p = 0; p < 8; p++)
      partner_restart[p]++;
    for (int p = old_count; p < port_count; p++)
      for (int t = 0; t < 3; t++)
        u_tl.release_credits(p, t, cfg_rx_init_hdr, cfg_rx_init_data);
    while (u_tl.releases_waiting() > 0)
      wait_cycles(1);
    calendar_check = 1;
    u_ahb.write(REG_LINK_ENABLE, (32'd1 << port_count) - 1);
    expect_ports_back(phase, 1500);
  endtask

  // Eight x1 ports are enabled, disabled once after delay cycles for gap
  // cycles more than the two writes take (at least 32 cycles in all), and
  // enabled again, so that they restart from points of TS1, TS2 and a
  // decided SDS.
  task automatic toggle_enable(int delay, int gap);
    int failed;
    int off_at;
    failed = error_count;
    u_ahb.write(REG_LINK_ENABLE, 32'd0);
    for (int p = 0; p < 8; p++)
      partner_cut[p]++;
    wait_cycles(100);
    u_ahb.write(REG_LINK_ENABLE, 32'hFF);
    wait_cycles(delay);
    u_ahb.write(REG_LINK_ENABLE, 32'd0);
    off_at = cycle;
    for (int p = 0; p < 8; p++)
      partner_cut[p]++;
    wait_cycles(gap);
    u_ahb.write(REG_LINK_ENABLE, 32'hFF);
    $display("disable %0d cycles into training, enable %0d cycles later", delay, cycle - off_at);
    expect_ports_back($sformatf("a disable %0d cycles into training", delay), 1500);
    $display("disable %0d cycles into training: %0d checks failed", delay, error_count - failed);
  endtask

  // Mode changes from idle links with the PORT_MODE write right behind the
  // disable or 30 cycles later, then short disables of eight x1 ports in
  // training. Every port must train afresh, and the partners check the
  // order of the training sets and the SDS distance to the next SKP.
  task automatic run_reenable();
    for (int p = 0; p < 8; p++) begin
      cfg_expect_retrain[p] = 1;
      cfg_train_check[p]    = 1;
    end
    change_mode(0, 3, 0);
    change_mode(0, 2, 30);
    change_mode(1, 2, 0);
    change_mode(1, 3, 30);

    restart_core();
    configure(3);
    bring_up(6000);
    wait_cycles(200);
    for (int delay = 100; delay <= 450; delay += 50)
      toggle_enable(delay, 4 * (delay % 16));
  endtask

  // ==========================================================================
  // Receive path, event counters, transmit pace and AHB under core reset
  // ==========================================================================

  // tl_rx beats of a burst and tl_tx beats of a window
  bit     rx_beat_watch = 0;
  longint rx_beat_first;
  longint rx_beat_last;
  int     rx_beats_seen;
  bit     tx_beat_watch = 0;
  longint tx_beats_seen;
  longint tx_watch_cycles;

  always @(posedge core_clk) begin
    if (rx_beat_watch && tl_rx_valid && tl_rx_ready) begin
      if (rx_beats_seen == 0)
        rx_beat_first = cycle;
      rx_beat_last = cycle;
      rx_beats_seen++;
    end
    if (tx_beat_watch) begin
      tx_watch_cycles++;
      if (tl_tx_valid && tl_tx_ready)
        tx_beats_seen++;
    end
  end

  // An ERROR response takes two cycles, the first with hreadyout low
  bit   ahb_shape_check = 0;
  logic previous_hreadyout;
  logic previous_hresp;

  always @(posedge hclk) begin
    if (ahb_shape_check && hresetn && hreadyout && hresp && !(previous_hresp && !previous_hreadyout))
      fail("AHB ERROR response without its first cycle (hreadyout low, hresp high)");
    previous_hreadyout = hreadyout;
    previous_hresp     = hresp;
  end

  function automatic int total_rx_delivered();
    int total;
    total = 0;
    for (int p = 0; p < 8; p++)
      total += tl_rx_delivered[p];
    return total;
  endfunction

  // Writes of 64 DW with a 4-DW header and a digest (69 DW, 71 on the link),
  // every second TLP among other 256-byte writes, back to back both ways on
  // one x8 port and then on eight x1 ports
  task automatic run_rx_digest();
    configure(0);
    digest_phase("x8", 20);
    restart_core();
    configure(3);
    digest_phase("x1", 4);
  endtask

  task automatic digest_phase(string phase, int minimum);
    int hold_full;
    int bad_form;
    for (int p = 0; p < 8; p++) begin
      partner_digests_sent[p]     = 0;
      partner_digests_received[p] = 0;
      tl_rx_digests[p]            = 0;
      cfg_digest_every[p]         = p < port_count ? 2 : 0;
      cfg_tl_digest_every[p]      = p < port_count ? 2 : 0;
    end
    bring_up(6000);
    start_traffic(2, 2);
    wait_dl_active(3000);
    wait_cycles(2000);
    drain(6000);
    report_traffic();
    for (int p = 0; p < port_count; p++) begin
      cfg_digest_every[p]    = 0;
      cfg_tl_digest_every[p] = 0;
      read_discard(p, hold_full, bad_form);
      $display("%s port %0d: %0d TLPs with a digest sent, %0d delivered, %0d reached the partner", phase, p,
               partner_digests_sent[p], tl_rx_digests[p], partner_digests_received[p]);
      $display("%s port %0d: %0d malformed, %0d discarded for a full hold buffer", phase, p, bad_form, hold_full);
      if (bad_form != 0)
        fail($sformatf("%s port %0d counts %0d malformed TLPs, every TLP sent was legal", phase, p, bad_form));
      if (tl_rx_digests[p] != partner_digests_sent[p])
        fail($sformatf("%s port %0d delivered %0d of %0d TLPs with a digest", phase, p, tl_rx_digests[p],
                       partner_digests_sent[p]));
      if (partner_digests_sent[p] < minimum)
        fail($sformatf("%s port %0d: only %0d TLPs with a digest sent", phase, p, partner_digests_sent[p]));
      if (partner_digests_received[p] < minimum)
        fail($sformatf("%s port %0d: only %0d TLPs with a digest reached the partner", phase, p,
                       partner_digests_received[p]));
    end
  endtask

  // Bursts of 3-DW reads, which arrive faster than one a cycle, with
  // tl_rx_ready high: 16 on one x8 port, then 12 on each of eight x1 ports.
  // Each read takes one beat, and while reads wait a beat must leave in
  // every cycle. An eighth of the burst is allowed in idle cycles.
  task automatic run_rx_burst();
    configure(0);
    burst_phase("x8", 16);
    restart_core();
    configure(3);
    burst_phase("x1", 12);
  endtask

  task automatic burst_phase(string phase, int per_port);
    int total;
    int target;
    int waited;
    int idle;
    bring_up(6000);
    for (int p = 0; p < port_count; p++)
      cfg_tlp_allowance[p] = 0;
    start_traffic(0, 7);
    wait_dl_active(3000);
    wait_cycles(200);
    total = per_port * port_count;
    for (int round = 0; round < 4; round++) begin
      target        = total_rx_delivered() + total;
      rx_beats_seen = 0;
      rx_beat_watch = 1;
      for (int p = 0; p < port_count; p++)
        cfg_tlp_allowance[p] = per_port;
      waited = 0;
      while (total_rx_delivered() < target && waited < 600) begin
        wait_cycles(1);
        waited++;
      end
      rx_beat_watch = 0;
      if (total_rx_delivered() < target) begin
        fail($sformatf("%s burst %0d: %0d of %0d reads delivered in %0d cycles", phase, round,
                       total - (target - total_rx_delivered()), total, waited));
        break;
      end
      idle = int'(rx_beat_last - rx_beat_first) + 1 - rx_beats_seen;
      $display("%s burst %0d: %0d reads left in %0d beats over %0d cycles, %0d idle", phase, round, total,
               rx_beats_seen, rx_beat_last - rx_beat_first + 1, idle);
      if (rx_beats_seen != total)
        fail($sformatf("%s burst %0d: %0d one-beat reads took %0d beats", phase, round, total, rx_beats_seen));
      if (idle > total / 8)
        fail($sformatf("%s burst %0d: tl_rx idle in %0d of %0d cycles while reads waited", phase, round, idle,
                       rx_beat_last - rx_beat_first + 1));
      wait_cycles(150);
    end
    for (int p = 0; p < 8; p++)
      cfg_tlp_allowance[p] = -1;
    drain(3000);
  endtask

  // tl_rx_ready stalls of 300 cycles, far beyond the bound, fill the hold
  // buffer with 256-byte writes, so TLPs are discarded and Naked and the
  // partner replays into a full buffer. The partner's replay timer is set
  // beyond the run, so every TLP must get through on the block's own Naks
  // once tl_rx_ready is high again. One x8 port, then four x2 ports.
  task automatic run_rx_refused();
    for (int p = 0; p < 8; p++)
      cfg_replay_timeout[p] = 100000;
    configure(0);
    refused_phase("x8");
    restart_core();
    configure(2);
    refused_phase("x2");
    for (int p = 0; p < 8; p++)
      cfg_replay_timeout[p] = 1500;
  endtask

  task automatic refused_phase(string phase);
    int hold_full;
    int bad_form;
    int naks_before [8];
    int target;
    int waited;
    for (int p = 0; p < 8; p++) begin
      naks_before[p]           = partner_naks_received[p];
      partner_timer_replays[p] = 0;
    end
    bring_up(6000);
    start_traffic(0, 2);
    wait_dl_active(3000);
    wait_cycles(500);
    for (int round = 0; round < 2; round++) begin
      cfg_rx_pause = 300;
      wait_cycles(300);
      target = total_rx_delivered() + 10 * port_count;
      waited = 0;
      while (total_rx_delivered() < target && waited < 1500) begin
        wait_cycles(10);
        waited += 10;
      end
      $display("%s stall %0d: %0d TLPs delivered in the %0d cycles after it", phase, round,
               total_rx_delivered() - target + 10 * port_count, waited);
    end
    drain(3000);
    report_traffic();
    for (int p = 0; p < port_count; p++) begin
      read_discard(p, hold_full, bad_form);
      $display("%s port %0d: %0d discarded for a full hold buffer, %0d Naks, %0d partner timer replays", phase, p,
               hold_full, partner_naks_received[p] - naks_before[p], partner_timer_replays[p]);
      if (partner_timer_replays[p] != 0)
        fail($sformatf("%s port %0d waited for its partner's replay timer", phase, p));
    end
    read_discard(0, hold_full, bad_form);
    if (hold_full == 0 || partner_naks_received[0] == naks_before[0])
      fail($sformatf("%s: the stalls discarded %0d TLPs on port 0 with %0d Naks", phase, hold_full,
                     partner_naks_received[0] - naks_before[0]));
  endtask

  // x8 with back-to-back 3-DW reads in bursts of eight, so that events of
  // one kind meet in a beat: runs of bad LCRCs, duplicates and nullified
  // TLPs, and bursts of three bad UpdateFC. Every event must count once.
  int count_bad_lcrc;
  int count_dup;
  int count_bad_dllp;
  int count_hold_full;
  int count_bad_form;

  task automatic read_event_counts();
    read_count(0, CNT_BAD_LCRC, count_bad_lcrc);
    read_count(0, CNT_DUP, count_dup);
    read_count(0, CNT_BAD_DLLP, count_bad_dllp);
    read_discard(0, count_hold_full, count_bad_form);
  endtask

  task automatic run_rx_counts();
    int lcrc_before;
    int dup_before;
    int dllp_before;
    int form_before;
    int full_before;
    int sent_before;
    int replays_before;
    int nullified_before;
    int beats_before;
    configure(0);
    bring_up(6000);
    cfg_tlp_allowance[0] = 0;
    start_traffic(0, 7);
    wait_dl_active(3000);

    // bad LCRC on three reads of every four
    read_event_counts();
    lcrc_before             = count_bad_lcrc;
    full_before             = count_hold_full;
    sent_before             = partner_lcrc_errors[0];
    beats_before            = partner_event_beats[0];
    cfg_lcrc_error_every[0] = 4;
    cfg_lcrc_error_run[0]   = 3;
    count_bursts();
    cfg_lcrc_error_every[0] = 0;
    cfg_lcrc_error_run[0]   = 0;
    settle_counts();
    check_event_count("bad LCRC", count_bad_lcrc - lcrc_before, partner_lcrc_errors[0] - sent_before,
                      full_before, partner_event_beats[0] - beats_before);

    // three reads sent again after every third
    full_before    = count_hold_full;
    dup_before     = count_dup;
    sent_before    = partner_dups_sent[0];
    replays_before = partner_replayed_tlps[0];
    beats_before   = partner_event_beats[0];
    cfg_dup_every[0] = 3;
    cfg_dup_run[0]   = 3;
    count_bursts();
    cfg_dup_every[0] = 0;
    settle_counts();
    if (partner_replayed_tlps[0] != replays_before)
      fail($sformatf("the partner replayed %0d TLPs in the duplicate phase",
                     partner_replayed_tlps[0] - replays_before));
    check_event_count("duplicate", count_dup - dup_before, partner_dups_sent[0] - sent_before, full_before,
                      partner_event_beats[0] - beats_before);

    // three nullified copies ahead of every fourth read
    full_before      = count_hold_full;
    form_before      = count_bad_form;
    nullified_before = partner_nullified[0];
    beats_before     = partner_event_beats[0];
    cfg_nullify_every[0] = 4;
    cfg_nullify_run[0]   = 3;
    count_bursts();
    cfg_nullify_every[0] = 0;
    cfg_nullify_run[0]   = 0;
    settle_counts();
    check_event_count("nullified", count_bad_form - form_before, partner_nullified[0] - nullified_before,
                      full_before, partner_event_beats[0] - beats_before);

    // bursts of three UpdateFC, each with a bad CRC
    full_before             = count_hold_full;
    dllp_before             = count_bad_dllp;
    sent_before             = partner_dllp_errors[0];
    beats_before            = partner_event_beats[0];
    cfg_dllp_error_every[0] = 1;
    cfg_fc_burst[0]         = 12;
    for (int i = 0; i < 100 && cfg_fc_burst[0] > 0; i++)
      wait_cycles(10);
    wait_cycles(100);
    cfg_dllp_error_every[0] = 0;
    settle_counts();
    check_event_count("bad DLLP", count_bad_dllp - dllp_before, partner_dllp_errors[0] - sent_before, full_before,
                      partner_event_beats[0] - beats_before);
    report_traffic();
  endtask

  // Eight TLPs a burst, every 150 cycles, replays and resent TLPs included
  task automatic count_bursts();
    cfg_partner_profile[0] = 7;
    for (int round = 0; round < 12; round++) begin
      cfg_tlp_allowance[0] = 8;
      wait_cycles(150);
    end
    cfg_tlp_allowance[0] = -1;
  endtask

  task automatic settle_counts();
    drain(3000);
    cfg_tlp_allowance[0] = 0;
    read_event_counts();
  endtask

  task automatic check_event_count(string what, int counted, int made, int full_before, int shared_beats);
    $display("%s: %0d made, %0d counted, %0d beats with two or more", what, made, counted, shared_beats);
    if (counted != made)
      fail($sformatf("%0d %s events counted, %0d made", counted, what, made));
    if (shared_beats == 0)
      fail($sformatf("no two %s events met in one beat", what));
    if (count_hold_full != full_before)
      fail($sformatf("%0d TLPs discarded for a full hold buffer in the %s phase", count_hold_full - full_before,
                     what));
  endtask

  // Back-to-back TLPs of 3 to 20 and 68 DW at x8 and then at x4x4: every
  // DW of tl_rx past tl_rx_last_dw must be 0
  task automatic run_rx_tail();
    cfg_rx_tail_check = 1;
    configure(0);
    bring_up(6000);
    start_traffic(0, 5);
    wait_dl_active(3000);
    wait_cycles(1500);
    drain(6000);
    restart_core();
    configure(1);
    bring_up(6000);
    start_traffic(0, 5);
    wait_dl_active(3000);
    wait_cycles(1500);
    drain(6000);
    report_traffic();
    $display("%0d tl_rx beats with a last DW below 7 checked", tl_rx_short_beats);
    if (tl_rx_short_beats < 100)
      fail($sformatf("only %0d tl_rx beats ended below DW 7", tl_rx_short_beats));
  endtask

  // Eight x1 ports present back-to-back 256-byte writes in every slot, on
  // infinite posted credits, and their partners send only DLLPs, with an
  // Ack at most 20 cycles after a TLP. tl_tx must carry at least 970 beats
  // per kilocycle over four SKP intervals.
  task automatic run_tx_x1();
    longint figure;
    configure(3);
    for (int p = 0; p < 8; p++) begin
      cfg_adv_hdr[p][FC_P]  = 0;
      cfg_adv_data[p][FC_P] = 0;
      cfg_ack_wait[p]       = 20;
    end
    bring_up(6000);
    start_traffic(2, 0);
    wait_dl_active(3000);
    wait_cycles(1500);
    tx_beats_seen   = 0;
    tx_watch_cycles = 0;
    tx_beat_watch   = 1;
    wait_cycles(6000);
    tx_beat_watch = 0;
    figure = 1000 * tx_beats_seen / tx_watch_cycles;
    $display("%0d tl_tx beats in %0d cycles, %0d per kilocycle", tx_beats_seen, tx_watch_cycles, figure);
    if (figure < 970)
      fail($sformatf("tl_tx carried %0d beats per kilocycle, 970 required", figure));
    drain(6000);
    report_traffic();
    for (int p = 0; p < 8; p++)
      if (tl_tx_delivered[p][FC_P] < 50)
        fail($sformatf("port %0d sent only %0d writes", p, tl_tx_delivered[p][FC_P]));
  endtask

  // AHB writes and reads, alternating, with core_rst_n falling at 64 points
  // spread over 8.5 hclk periods from before the address phase to after the
  // response. An access still open at the fall must end within four hclk
  // edges of it, or of its address phase if later, with ERROR unless it ends
  // within two. After the reset the register written holds its reset value
  // and the next accesses are served.
  localparam int  CUT_POINTS  = 64;
  localparam real CUT_STEP_PS = 530.0;
  localparam real HCLK_PS     = 4000.0;

  task automatic run_ahb_cut();
    logic [31:0] value;
    bit          error;
    bit          write;
    real         start;
    real         cut_at;
    real         address_at;
    real         answered;
    ahb_shape_check = 1;
    for (int point = 0; point < CUT_POINTS && error_count == 0; point++) begin
      write = point % 2 == 0;
      @(posedge hclk);
      start      = $realtime;
      cut_at     = start + point * CUT_STEP_PS;
      address_at = start + 2.0 * HCLK_PS;
      fork
        u_ahb.access(write, REG_REPLAY_TIMEOUT, 32'(2000 + point), 3'd2, value, error);
        begin
          #(point * CUT_STEP_PS);
          core_rst_n = 0;
        end
      join
      if (u_ahb.access_end > cut_at) begin
        answered = u_ahb.access_end - (cut_at > address_at ? cut_at : address_at);
        if (answered > 4.0 * HCLK_PS)
          fail($sformatf("point %0d: %s ended %0.0f ps after core reset fell", point, write ? "write" : "read",
                         answered));
        if (!error && u_ahb.access_end - cut_at > 2.0 * HCLK_PS)
          fail($sformatf("point %0d: %s answered OKAY %0.0f ps after core reset fell", point,
                         write ? "write" : "read", u_ahb.access_end - cut_at));
      end
      note($sformatf("point %0d: %s %s", point, write ? "write" : "read", error ? "ERROR" : "OKAY"));

      // during the reset
      wait_cycles(10);
      u_ahb.access(!write, REG_ID, 32'd0, 3'd2, value, error);
      if (!error || u_ahb.last_wait_states > 3)
        fail($sformatf("point %0d: access during core reset answered %s after %0d wait states", point,
                       error ? "ERROR" : "OKAY", u_ahb.last_wait_states));

      // after it
      core_rst_n = 1;
      wait_cycles(30);
      u_ahb.expect_read(REG_REPLAY_TIMEOUT, 32'hFFFF_FFFF, 32'd1000,
                        "REPLAY_TIMEOUT after a write cut by core reset");
      u_ahb.write(REG_REPLAY_TIMEOUT, 32'd3000 + 32'(point));
      u_ahb.expect_read(REG_REPLAY_TIMEOUT, 32'hFFFF_FFFF, 32'd3000 + 32'(point),
                        "REPLAY_TIMEOUT written after core reset");
      if (error_count != 0)
        $display("first failure at point %0d, core reset %0.0f ps after the access began", point,
                 point * CUT_STEP_PS);
    end
    ahb_shape_check = 0;
  endtask

  // ==========================================================================
  // Flow-control initialization, credit types and Acks
  // ==========================================================================

  // Longest waits of the design's Acks and UpdateFC, as the partners timed
  // them, in L0 cycles
  function automatic void report_timers();
    int ack_most;
    int release_most;
    int gap_most;
    ack_most     = 0;
    release_most = 0;
    gap_most     = 0;
    for (int p = 0; p < 8; p++) begin
      if (partner_ack_l0_most[p] > ack_most)
        ack_most = partner_ack_l0_most[p];
      if (partner_release_wait_most[p] > release_most)
        release_most = partner_release_wait_most[p];
      for (int t = 0; t < 3; t++)
        if (partner_update_gap_most[p][t] > gap_most)
          gap_most = partner_update_gap_most[p][t];
    end
    $display("design timers: Ack at most %0d cycles after its TLP, a release advertised within %0d, UpdateFC of a type at most %0d apart",
             ack_most, release_most, gap_most);
    $display("receive buffers: %0d TLPs taken beyond the credits released", tl_rx_overruns);
  endfunction

  // TLPs that reached a partner ahead of its NEXT_RCV_SEQ
  function automatic void report_sequence_order();
    int resumes;
    int resume_ahead;
    int seq_ahead;
    resumes      = 0;
    resume_ahead = 0;
    seq_ahead    = 0;
    for (int p = 0; p < 8; p++) begin
      resumes      += partner_resumes_checked[p];
      resume_ahead += partner_resume_ahead[p];
      seq_ahead    += partner_seq_ahead[p];
    end
    $display("sequence order: %0d new streams checked, %0d began ahead of NEXT_RCV_SEQ, %0d TLPs ahead with none lost",
             resumes, resume_ahead, seq_ahead);
  endfunction

  task automatic write_fc_update(int value);
    u_ahb.write(REG_FC_UPDATE, 32'(value));
    cfg_fc_update = value;
  endtask

  task automatic wait_partners_active(string phase, int timeout_cycles);
    int waited;
    bit done;
    waited = 0;
    do begin
      wait_cycles(10);
      waited += 10;
      done = 1;
      for (int p = 0; p < port_count; p++)
        if (!partner_dl_active[p])
          done = 0;
    end while (!done && waited < timeout_cycles);
    for (int p = 0; p < port_count; p++)
      if (!partner_dl_active[p])
        fail($sformatf("%s: port %0d partner still waits for the design's InitFC2 %0d cycles after link up (%0d InitFC2 sets received)",
                       phase, p, waited, partner_init2_sets[p]));
  endtask

  // FC_UPDATE is 0 and no receive credit is released, so every field is
  // infinite and the design has no UpdateFC to send. Each partner sends its
  // InitFC2 set as soon as it holds the port's three InitFC1, and its own
  // InitFC1 after a delay into L0: 6 to 62 cycles on the x1 ports, and on
  // the x8 port until the design's set is in. The design's set reaches an
  // x1 partner 40 to 55 cycles into L0, so the later x1 partners send both
  // sets back to back. The partners advertise infinite credits and send no
  // UpdateFC, so each side leaves FC_INIT2 only on the other's InitFC2.
  task automatic fc_init2_exit_phase(string phase, int mode);
    logic [31:0] status;
    configure(mode);
    cfg_rx_init_hdr  = 0;
    cfg_rx_init_data = 0;
    for (int p = 0; p < 8; p++) begin
      cfg_fc1_delay[p] = mode == 0 ? -1 : 6 + 8 * p;
      for (int t = 0; t < 3; t++) begin
        cfg_adv_hdr[p][t]  = 0;
        cfg_adv_data[p][t] = 0;
      end
    end
    write_fc_update(0);
    bring_up(6000);
    wait_partners_active(phase, 1000);
    wait_cycles(200);
    for (int p = 0; p < port_count; p++) begin
      u_ahb.read(REG_PORT_STATUS + 12'(4 * p), status);
      if (status[5:4] != 2'd3)
        fail($sformatf("%s: port %0d PORT_STATUS %h is not DL_Active", phase, p, status));
      $display("%s port %0d: %0d InitFC2 sets received", phase, p, partner_init2_sets[p]);
    end

    // infinite credits both ways carry traffic
    start_traffic(1, 3);
    wait_cycles(800);
    drain(4000);
    report_traffic();
    expect_flow(5);
  endtask

  task automatic run_fc_init2_exit();
    fc_init2_exit_phase("x1", 3);
    restart_core();
    fc_init2_exit_phase("x8", 0);
  endtask

  // The x8 link is disabled and enabled again once for every round of
  // tests/cases/fc_init2_order.hex. On each link the partner holds its
  // InitFC1 set until the design's second InitFC1-P is in, and then for the
  // round's delay. The design repeats its set every 64 cycles, so a delay
  // counted from a repeated set, and stepped by one cycle, moves the
  // design's entry to FC_INIT2 across the points of a later set. The
  // partner checks on every link that the design's InitFC2 start with P and
  // that P, NP and Cpl go out in that order before its first UpdateFC.
  // FC_UPDATE is cut to 20 cycles so that the first UpdateFC follows
  // DL_Active closely.
  logic [15:0] order_words [128];

  task automatic wait_design_active(string phase, int timeout_cycles);
    int waited;
    waited = 0;
    while (!partner_design_active[0] && waited < timeout_cycles) begin
      wait_cycles(5);
      waited += 5;
    end
    if (!partner_design_active[0])
      fail($sformatf("%s: no UpdateFC or TLP from the design %0d cycles after its enable", phase, waited));
  endtask

  task automatic run_fc_init2_order();
    string phase;
    int    rounds;
    int    delay;
    int    gap;
    int    failed;
    int    cut_sets;
    order_words = '{default: '1};
    $readmemh("tests/cases/fc_init2_order.hex", order_words);
    rounds = int'(order_words[0]);
    if (rounds == 0 || 1 + 2 * rounds > $size(order_words)) begin
      fail("tests/cases/fc_init2_order.hex holds no valid round count");
      return;
    end

    configure(0);
    cfg_expect_retrain[0] = 1;
    write_fc_update(20);
    bring_up(6000);
    wait_design_active("first link", 1000);

    for (int round = 0; round < rounds; round++) begin
      delay                   = int'(order_words[1 + 2 * round]);
      gap                     = int'(order_words[2 + 2 * round]);
      phase                   = $sformatf("partner InitFC1 %0d cycles after the second set", delay);
      failed                  = error_count;
      cut_sets                = partner_fc1_cut_sets[0];
      cfg_fc1_repeat_delay[0] = delay;
      u_ahb.write(REG_LINK_ENABLE, 32'd0);
      partner_cut[0]++;
      wait_cycles(gap);
      u_ahb.write(REG_LINK_ENABLE, 32'd1);
      wait_design_active(phase, 1500);
      expect_ports_back(phase, 100);
      $display("%s: design InitFC1 set %0s, %0d checks failed", phase,
               partner_fc1_cut_sets[0] > cut_sets ? "unfinished" : "whole", error_count - failed);
    end

    // coverage of the sweep
    if (partner_fc1_cut_sets[0] == 0)
      fail("no link entered FC_INIT2 with the design's InitFC1 set unfinished");
    $display("%0d of %0d links entered FC_INIT2 with the design's InitFC1 set unfinished", partner_fc1_cut_sets[0],
             rounds + 1);
  endtask

  // Posted credits are infinite and the others finite. The transaction
  // layer releases the credits of every TLP up to 1,500 cycles after taking
  // it, posted ones included, and the design must keep advertising 0 for
  // posted credits across a retrain by the partner and across a disable.
  task automatic infinite_phase();
    int sent [8];
    configure(1);
    cfg_rx_init_hdr  = 0;
    cfg_rx_init_data = 0;
    for (int p = 0; p < port_count; p++)
      for (int t = FC_NP; t <= FC_CPL; t++)
        u_tl.release_credits(p, t, 32, 512);
    cfg_rx_release_delay = 1500;
    write_fc_update(200);
    bring_up(6000);
    start_traffic(1, 8);
    wait_dl_active(3000);
    wait_cycles(1500);

    // retrain by the partner, which keeps the data link
    for (int p = 0; p < port_count; p++) begin
      cfg_expect_retrain[p]   = 1;
      cfg_recovery_request[p] = 1;
    end
    wait_cycles(1200);
    for (int p = 0; p < port_count; p++)
      if (!port_back(p))
        fail($sformatf("infinite: port %0d not back in L0 after its partner's retrain", p));

    // disable and enable again
    u_ahb.write(REG_LINK_ENABLE, 32'd0);
    for (int p = 0; p < port_count; p++)
      partner_cut[p]++;
    wait_cycles(100);
    u_ahb.write(REG_LINK_ENABLE, (32'd1 << port_count) - 1);
    wait_partners_active("infinite", 3000);
    for (int p = 0; p < port_count; p++) begin
      cfg_expect_retrain[p] = 0;
      sent[p]               = partner_tlps_sent[p];
    end
    wait_cycles(1200);
    for (int p = 0; p < port_count; p++)
      if (partner_tlps_sent[p] - sent[p] < 20)
        fail($sformatf("infinite: the port %0d partner sent only %0d TLPs in 1,200 cycles after the disable", p,
                       partner_tlps_sent[p] - sent[p]));
    drain(4000);
    report_traffic();
    cfg_rx_release_delay = 0;
  endtask

  // Four posted header credits are released and the partner fills them with
  // writes that the transaction layer keeps. After a disable the posted
  // header field is cut to 0, so the port must hold back every InitFC until
  // the transaction layer frees the four buffers. A short FC_UPDATE lets a
  // port that wrongly reached DL_Active tell its partner at once.
  task automatic full_phase();
    logic [31:0] status;
    int          initfc_before [8];
    configure(1);
    cfg_rx_init_hdr  = 0;
    cfg_rx_init_data = 0;
    write_fc_update(100);
    for (int p = 0; p < port_count; p++) begin
      u_tl.release_credits(p, FC_P, 4, 64);
      u_tl.release_credits(p, FC_NP, 32, 512);
      u_tl.release_credits(p, FC_CPL, 32, 512);
      cfg_rx_withhold[p]   = 1;
      cfg_tlp_allowance[p] = 4;
    end
    bring_up(6000);
    start_traffic(0, 8);
    wait_dl_active(3000);
    wait_cycles(300);
    for (int p = 0; p < port_count; p++)
      if (tl_rx_delivered[p] != 4)
        fail($sformatf("full: port %0d delivered %0d posted writes, 4 sent", p, tl_rx_delivered[p]));

    u_ahb.write(REG_LINK_ENABLE, 32'd0);
    for (int p = 0; p < port_count; p++) begin
      partner_cut[p]++;
      cfg_expect_retrain[p] = 1;
      cfg_fc_check[p]       = 1;
      cfg_tlp_allowance[p]  = -1;
    end
    wait_cycles(100);
    for (int p = 0; p < port_count; p++)
      initfc_before[p] = partner_initfc_received[p];
    u_ahb.write(REG_LINK_ENABLE, (32'd1 << port_count) - 1);
    wait_cycles(800);
    for (int p = 0; p < port_count; p++) begin
      u_ahb.read(REG_PORT_STATUS + 12'(4 * p), status);
      if (partner_initfc_received[p] != initfc_before[p] || status[5:4] == 2'd3)
        fail($sformatf("full: port %0d sent %0d InitFC with its posted header field at 0 (PORT_STATUS %h)", p,
                       partner_initfc_received[p] - initfc_before[p], status));
    end

    // the four buffers freed
    for (int p = 0; p < port_count; p++)
      cfg_rx_withhold[p] = 0;
    wait_partners_active("full", 2000);
    wait_cycles(1000);
    for (int p = 0; p < port_count; p++) begin
      cfg_expect_retrain[p] = 0;
      cfg_fc_check[p]       = 0;
      if (tl_rx_delivered[p] < 20)
        fail($sformatf("full: port %0d delivered %0d posted writes", p, tl_rx_delivered[p]));
    end
    drain(4000);
    report_traffic();
  endtask

  task automatic run_fc_infinite();
    int failed;
    full_phase();
    $display("fc_infinite: posted header field cut to 0, %0d checks failed", error_count);
    failed = error_count;
    restart_core();
    infinite_phase();
    $display("fc_infinite: posted credits infinite, %0d checks failed", error_count - failed);
  endtask

  // Eight x1 ports with finite credits of every type and a short FC_UPDATE,
  // while the partners send completions mostly and the transaction layer
  // releases at once. The partners check that every type repeats and that
  // every release is advertised in time; with FC_UPDATE at 0 only the
  // releases raise UpdateFC.
  task automatic update_window(string phase, int cycles);
    int sent [8];
    for (int p = 0; p < port_count; p++)
      sent[p] = partner_tlps_sent[p];
    for (int p = 0; p < port_count; p++)
      for (int t = 0; t < 3; t++) begin
        partner_updates[p][t]         = 0;
        partner_update_gap_most[p][t] = 0;
      end
    wait_cycles(cycles);
    for (int p = 0; p < port_count; p++) begin
      $display("%s port %0d: %0d TLPs from the partner, UpdateFC P %0d NP %0d Cpl %0d, longest gaps %0d %0d %0d, longest release wait %0d",
               phase, p, partner_tlps_sent[p] - sent[p], partner_updates[p][0], partner_updates[p][1],
               partner_updates[p][2], partner_update_gap_most[p][0], partner_update_gap_most[p][1],
               partner_update_gap_most[p][2], partner_release_wait_most[p]);
      if (partner_tlps_sent[p] - sent[p] < cycles / 100)
        fail($sformatf("%s port %0d: the partner sent only %0d TLPs in %0d cycles", phase, p,
                       partner_tlps_sent[p] - sent[p], cycles));
      for (int t = 0; t < 3; t++)
        if (cfg_fc_update > 0 && partner_updates[p][t] < cycles / (cfg_fc_update + 300))
          fail($sformatf("%s port %0d: %0d UpdateFC of type %0d in %0d cycles", phase, p, partner_updates[p][t],
                         t, cycles));
    end
  endtask

  task automatic run_fc_update_short();
    configure(3);
    cfg_rx_init_hdr  = 8;
    cfg_rx_init_data = 64;
    write_fc_update(16);
    bring_up(6000);
    start_traffic(0, 9);
    wait_dl_active(3000);
    update_window("FC_UPDATE 16", 4000);
    write_fc_update(0);
    update_window("FC_UPDATE 0", 2000);
    drain(4000);
    report_traffic();
  endtask

  // x8 with ACK_LATENCY at 100. After a Nak the partner replays two 3-DW
  // reads back to back and then sends nothing, and then bursts of 2 to 6
  // reads follow each other. The partners time every Ack (interface
  // specification, section 4) and the last TLP of each burst must be
  // acknowledged.
  task automatic wait_acked(string what, int timeout_cycles);
    int waited;
    waited = 0;
    while (partner_unacked[0] > 0 && waited < timeout_cycles) begin
      wait_cycles(1);
      waited++;
    end
    if (partner_unacked[0] > 0)
      fail($sformatf("%s: %0d TLPs unacknowledged %0d cycles later", what, partner_unacked[0], waited));
  endtask

  task automatic run_ack_burst();
    int count;
    configure(0);
    bring_up(6000);
    wait_dl_active(3000);
    wait_cycles(200);

    cfg_corrupt_next[0] = 1;
    cfg_burst[0]        = 2;
    wait_cycles(200);
    if (partner_naks_received[0] != 1)
      fail($sformatf("port 0 sent %0d Naks for a bad LCRC", partner_naks_received[0]));
    wait_acked("replay of seq 0 and 1", cfg_ack_latency + 600);

    for (int burst = 0; burst < 40; burst++) begin
      count        = $urandom_range(2, 6);
      cfg_burst[0] = count;
      wait_acked($sformatf("burst %0d of %0d reads", burst, count), cfg_ack_latency + 600);
      wait_cycles($urandom_range(0, 60));
    end
    report_traffic();
    expect_count(0, CNT_BAD_LCRC, 1, 1, "bad LCRC");
  endtask

  // Eight x1 ports present a 3-DW read in every slot against infinite
  // credits, and the partners acknowledge within 20 cycles. Every port must
  // take a beat in nearly each of its slots and never replay.
  localparam int FAIR_CYCLES = 8000;

  task automatic run_ack_fairness();
    int beats [8];
    int least;
    int most;
    configure(3);
    for (int p = 0; p < 8; p++) begin
      cfg_ack_wait[p] = 20;
      for (int t = 0; t < 3; t++) begin
        cfg_adv_hdr[p][t]  = 0;
        cfg_adv_data[p][t] = 0;
      end
    end
    bring_up(6000);
    u_ahb.write(REG_REPLAY_TIMEOUT, 32'd500);
    start_traffic(5, 0);
    wait_dl_active(3000);
    wait_cycles(500);
    for (int p = 0; p < 8; p++)
      beats[p] = tl_tx_beats[p];
    wait_cycles(FAIR_CYCLES);
    least = FAIR_CYCLES;
    most  = 0;
    for (int p = 0; p < 8; p++) begin
      beats[p] = tl_tx_beats[p] - beats[p];
      $display("port %0d: %0d beats in %0d cycles", p, beats[p], FAIR_CYCLES);
      if (beats[p] < least)
        least = beats[p];
      if (beats[p] > most)
        most = beats[p];
    end
    if (least < FAIR_CYCLES / 8 * 9 / 10)
      fail($sformatf("a port took only %0d beats in %0d cycles, %0d slots", least, FAIR_CYCLES, FAIR_CYCLES / 8));
    if (most - least > FAIR_CYCLES / 8 / 20)
      fail($sformatf("beats per port range from %0d to %0d", least, most));
    drain(4000);
    for (int p = 0; p < 8; p++) begin
      expect_count(p, CNT_REPLAY, 0, 0, "replays started");
      if (partner_dups_received[p] != 0)
        fail($sformatf("port %0d resent %0d TLPs", p, partner_dups_received[p]));
    end
  endtask

  // Design specification, section 4.4: with the partner holding its Acks
  // and the replay timer at FFFFh, a port takes exactly 256/N one-beat TLPs
  // and then waits, in every port mode
  task automatic seq_limit_phase(int mode);
    int start [8];
    int taken;
    int waited;
    configure(mode);
    for (int p = 0; p < 8; p++) begin
      cfg_ack_hold[p] = 1;
      for (int t = 0; t < 3; t++) begin
        cfg_adv_hdr[p][t]  = 0;
        cfg_adv_data[p][t] = 0;
      end
    end
    bring_up(6000);
    u_ahb.write(REG_REPLAY_TIMEOUT, 32'hFFFF);
    wait_partners_active($sformatf("%0d ports", port_count), 2000);
    for (int p = 0; p < port_count; p++)
      start[p] = tl_tx_beats[p];
    start_traffic(5, 0);
    waited = 0;
    do begin
      taken = 0;
      for (int p = 0; p < port_count; p++)
        taken += tl_tx_beats[p];
      wait_cycles(200);
      waited += 200;
      for (int p = 0; p < port_count; p++)
        taken -= tl_tx_beats[p];
    end while (taken != 0 && waited < 4000);
    for (int p = 0; p < port_count; p++) begin
      $display("%0d ports: port %0d took %0d TLPs with its Acks held", port_count, p, tl_tx_beats[p] - start[p]);
      if (tl_tx_beats[p] - start[p] != 256 / port_count)
        fail($sformatf("%0d ports: port %0d took %0d TLPs with none acknowledged, %0d allowed", port_count, p,
                       tl_tx_beats[p] - start[p], 256 / port_count));
    end
    for (int p = 0; p < 8; p++)
      cfg_ack_hold[p] = 0;
    wait_cycles(200);
    drain(4000);
    for (int p = 0; p < port_count; p++)
      if (partner_dups_received[p] != 0)
        fail($sformatf("%0d ports: port %0d resent %0d TLPs", port_count, p, partner_dups_received[p]));
  endtask

  task automatic run_seq_limit();
    for (int mode = 0; mode < 4; mode++) begin
      if (mode > 0)
        restart_core();
      seq_limit_phase(mode);
    end
  endtask

  // ==========================================================================
  // Long TLPs against short SKP intervals
  // ==========================================================================

  // A port in the middle of a TLP waits only for room in its own path to the
  // lanes. In x1 the longest such wait is the rest of a 72-DW TLP held for
  // the room after an ordered set, behind the ordered-set block and two
  // DLLPs, under 100 cycles. The limit allows four times that.
  localparam int TX_HOLD_LIMIT = 400;

  // At 28 blocks or less a SKP may wait for the end of a TLP (18 blocks in
  // x1 for the longest) and for its EDS. A gap of the interval and 28 blocks
  // more covers that and a change of interval in flight.
  localparam int SKP_STRETCH_BLOCKS = 28;

  // A working x1 port sends a 70-DW TLP in about 80 cycles. Each port must
  // average one in 200 cycles over a window, which leaves room for waiting
  // SKPs and DLLPs.
  localparam int SKP_TLP_PERIOD = 200;

  bit tx_hold_watch = 0;
  int tx_hold_cycles [8];
  int tx_hold_most [8];
  int tx_hold_beats [8];

  // Cycles of a port with a TLP open on tl_tx and no beat taken
  always @(posedge core_clk) begin
    for (int p = 0; p < 8; p++) begin
      if (!tx_hold_watch || tl_tx_beats[p] != tx_hold_beats[p] || u_tl.current[p] == null
          || u_tl.current_beat[p] == 0) begin
        tx_hold_cycles[p] = 0;
      end else begin
        tx_hold_cycles[p]++;
        if (tx_hold_cycles[p] > tx_hold_most[p])
          tx_hold_most[p] = tx_hold_cycles[p];
        if (tx_hold_cycles[p] == TX_HOLD_LIMIT + 1)
          fail($sformatf("port %0d: tl_tx took no beat of TLP id %0d for %0d cycles after its beat %0d", p,
                         u_tl.current[p].id, TX_HOLD_LIMIT, u_tl.current_beat[p] - 1));
      end
      tx_hold_beats[p] = tl_tx_beats[p];
    end
  end

  task automatic write_skp_interval(int interval, int previous);
    u_ahb.write(REG_SKP_INTERVAL, 32'(interval));
    cfg_skp_spacing = interval;
    for (int p = 0; p < 8; p++)
      cfg_skp_gap_limit[p] = (interval > previous ? interval : previous) + SKP_STRETCH_BLOCKS;
  endtask

  // The SKP already decided at the reset interval of 370 blocks may still
  // be ahead, so the gap limit is tightened after two more SKPs
  task automatic settle_skp_interval(int interval);
    int  skps [8];
    int  waited;
    bit  done;
    for (int p = 0; p < 8; p++)
      skps[p] = partner_skps_in_stream[p];
    waited = 0;
    do begin
      wait_cycles(10);
      waited += 10;
      done = 1;
      for (int p = 0; p < 8; p++)
        if (partner_skps_in_stream[p] < skps[p] + 2)
          done = 0;
    end while (!done && waited < 3500);
    for (int p = 0; p < 8; p++) begin
      if (partner_skps_in_stream[p] < skps[p] + 2)
        fail($sformatf("port %0d sent %0d SKPs in the %0d cycles after SKP_INTERVAL became %0d", p,
                       partner_skps_in_stream[p] - skps[p], waited, interval));
      cfg_skp_gap_limit[p] = interval + SKP_STRETCH_BLOCKS;
    end
  endtask

  // Every port sends its share of TLPs in the window, and the SKPs go on.
  // An x1 block takes 130 / 32 cycles.
  task automatic skp_window(string phase, int cycles);
    int sent [8];
    int skps [8];
    int least_sent;
    int least_skps;
    int most_gap;
    int most_hold;
    int skp_floor;
    for (int p = 0; p < 8; p++) begin
      sent[p]                 = total_tx_delivered(p);
      skps[p]                 = partner_skps_in_stream[p];
      tx_hold_most[p]         = 0;
      partner_skp_gap_most[p] = 0;
    end
    wait_cycles(cycles);

    skp_floor  = cycles * 32 / 130 / (cfg_skp_gap_limit[0] + 1);
    least_sent = 1000000;
    least_skps = 1000000;
    most_gap   = 0;
    most_hold  = 0;
    for (int p = 0; p < 8; p++) begin
      sent[p] = total_tx_delivered(p) - sent[p];
      skps[p] = partner_skps_in_stream[p] - skps[p];
      if (sent[p] < cycles / SKP_TLP_PERIOD)
        fail($sformatf("%s: port %0d sent %0d TLPs in %0d cycles, at least %0d expected", phase, p, sent[p], cycles,
                       cycles / SKP_TLP_PERIOD));
      if (skps[p] < skp_floor)
        fail($sformatf("%s: port %0d sent %0d SKPs in %0d cycles, at least %0d expected", phase, p, skps[p], cycles,
                       skp_floor));
      least_sent = sent[p] < least_sent ? sent[p] : least_sent;
      least_skps = skps[p] < least_skps ? skps[p] : least_skps;
      most_gap   = partner_skp_gap_most[p] > most_gap ? partner_skp_gap_most[p] : most_gap;
      most_hold  = tx_hold_most[p] > most_hold ? tx_hold_most[p] : most_hold;
    end
    $display("%s: in %0d cycles at least %0d TLPs and %0d SKPs a port, SKP gap at most %0d blocks, tl_tx hold in a TLP at most %0d cycles",
             phase, cycles, least_sent, least_skps, most_gap, most_hold);
  endtask

  // Eight x1 ports on infinite credits, the transaction layer presenting
  // one kind of 64-DW-payload TLP in every slot, at each SKP interval in
  // turn. The partners send only DLLPs.
  task automatic skp_phase(int intervals [$], int profile, bit before_training);
    string phase;
    int    failed;
    int    retrains [8];
    int    nullified [8];
    phase  = $sformatf("%s at SKP_INTERVAL %0d", profile == 6 ? "writes" : "completions", intervals[0]);
    failed = error_count;
    for (int p = 0; p < 8; p++) begin
      retrains[p]  = partner_retrains[p];
      nullified[p] = partner_nullified_received[p];
    end
    configure(3);
    for (int p = 0; p < 8; p++) begin
      cfg_skp_gap_limit[p] = 0;
      for (int t = 0; t < 3; t++) begin
        cfg_adv_hdr[p][t]  = 0;
        cfg_adv_data[p][t] = 0;
      end
    end
    if (before_training)
      write_skp_interval(intervals[0], 370);
    bring_up(6000);
    wait_dl_active(3000);
    if (!before_training)
      write_skp_interval(intervals[0], 370);
    settle_skp_interval(intervals[0]);

    tx_hold_watch = 1;
    start_traffic(profile, 0);
    skp_window(phase, intervals.size() > 1 ? 1600 : 2500);
    for (int i = 1; i < intervals.size(); i++) begin
      write_skp_interval(intervals[i], intervals[i - 1]);
      phase = $sformatf("%s, then %0d", phase, intervals[i]);
      skp_window(phase, i == intervals.size() - 1 ? 2500 : 1600);
    end
    drain(3000);
    tx_hold_watch = 0;
    report_traffic();
    for (int p = 0; p < 8; p++)
      if (partner_retrains[p] != retrains[p] || partner_nullified_received[p] != nullified[p])
        fail($sformatf("%s: port %0d retrained %0d times and sent %0d nullified TLPs", phase, p,
                       partner_retrains[p] - retrains[p], partner_nullified_received[p] - nullified[p]));
    expect_clean_registers();
    $display("%s: %0d checks failed", phase, error_count - failed);
  endtask

  // 256-byte writes with a 4-DW header (70 DW on the link) at intervals of
  // 18, 10 and 14, at 20 and then 19, and in a run of 9, 10, 14 and 19,
  // then completions of 64 DW with a 3-DW header at an interval of 10
  // written before training. Each phase starts from a core reset.
  task automatic run_skp_x1_tlp();
    int single [3] = '{18, 10, 14};
    int run [$]    = '{9, 10, 14, 19};
    watchdog_cycles = 80000;
    foreach (single[i]) begin
      if (i > 0)
        restart_core();
      skp_phase('{single[i]}, 6, 0);
    end
    restart_core();
    skp_phase('{20, 19}, 6, 0);
    restart_core();
    skp_phase(run, 6, 0);
    restart_core();
    skp_phase('{10}, 7, 1);
  endtask

  // ==========================================================================
  // Replay order after a return to L0
  // ==========================================================================

  localparam int RESUME_EXITS = 24;

  // Every partner leaves its data stream once, after its own delay drawn
  // from the seed, and both sides train back to L0
  task automatic exit_mid_stream(string phase, int round, output bit back);
    logic [31:0] status;
    int          delay [8];
    int          retrains [8];
    int          longest;
    int          started;
    bit          done;
    longest = 0;
    for (int p = 0; p < port_count; p++) begin
      delay[p]    = $urandom_range(100, 400);
      retrains[p] = partner_retrains[p];
      longest     = delay[p] > longest ? delay[p] : longest;
    end
    for (int c = 0; c <= longest; c++) begin
      for (int p = 0; p < port_count; p++)
        if (c == delay[p])
          cfg_recovery_request[p] = 1;
      wait_cycles(1);
    end

    started = cycle;
    do begin
      wait_cycles(10);
      done = 1;
      for (int p = 0; p < port_count; p++)
        if (partner_retrains[p] == retrains[p] || !port_back(p))
          done = 0;
    end while (!done && cycle - started < 4000);
    back = done;
    if (done)
      return;
    for (int p = 0; p < port_count; p++) begin
      u_ahb.read(REG_PORT_STATUS + 12'(4 * p), status);
      fail($sformatf("%s exit %0d: port %0d not back in L0 %0d cycles after its partner left (%0d retrains, %0d exits pending, partner in L0 %0d, PORT_STATUS %h)",
                     phase, round, p, cycle - started, partner_retrains[p] - retrains[p], cfg_recovery_request[p],
                     partner_in_l0[p], status));
    end
  endtask

  // Dense mixed traffic both ways, cut RESUME_EXITS times by the partners.
  // The partners check the first TLP of every new stream and every gap in
  // the sequence numbers. At the end every TLP has arrived once and in
  // order, and nothing is left to acknowledge either way.
  task automatic replay_order_phase(string phase, int mode, int skp_interval);
    logic [31:0] status;
    int          received [8];
    int          resumes [8];
    int          resume_ahead [8];
    int          seq_ahead [8];
    int          replayed [8];
    int          dups [8];
    int          exits;
    int          failed;
    bit          back;
    failed = error_count;
    configure(mode);
    for (int p = 0; p < port_count; p++)
      received[p] = partner_tlps_sent[p];
    bring_up(6000);
    if (skp_interval > 0) begin
      u_ahb.write(REG_SKP_INTERVAL, 32'(skp_interval));
      cfg_skp_spacing = skp_interval;
    end
    start_traffic(1, 3);
    wait_dl_active(3000);
    wait_cycles(500);
    for (int p = 0; p < port_count; p++) begin
      cfg_expect_retrain[p] = 1;
      resumes[p]            = partner_resumes_checked[p];
      resume_ahead[p]       = partner_resume_ahead[p];
      seq_ahead[p]          = partner_seq_ahead[p];
      replayed[p]           = partner_dups_received[p];
    end

    exits = 0;
    back  = 1;
    while (back && exits < RESUME_EXITS) begin
      exit_mid_stream(phase, exits, back);
      exits++;
    end

    // traffic after the last return
    wait_cycles(500);
    drain(6000);
    report_traffic();
    for (int p = 0; p < port_count; p++) begin
      resumes[p] = partner_resumes_checked[p] - resumes[p];
      $display("%s port %0d: %0d exits, %0d returns checked, %0d first TLPs ahead, %0d TLPs ahead with none lost, %0d replayed TLPs received",
               phase, p, exits, resumes[p], partner_resume_ahead[p] - resume_ahead[p],
               partner_seq_ahead[p] - seq_ahead[p], partner_dups_received[p] - replayed[p]);
      if (resumes[p] < RESUME_EXITS)
        fail($sformatf("%s: port %0d sent a TLP after only %0d of %0d returns to L0", phase, p, resumes[p],
                       RESUME_EXITS));
      u_ahb.read(REG_PORT_STATUS + 12'(4 * p), status);
      if (status[6:0] != 7'h74)
        fail($sformatf("%s: port %0d PORT_STATUS %h is not L0, DL_Active and locked", phase, p, status));
      if (int'(status[19:8]) != total_tx_delivered(p) % 4096)
        fail($sformatf("%s: port %0d NEXT_TRANSMIT_SEQ %0d, %0d TLPs delivered", phase, p, status[19:8],
                       total_tx_delivered(p)));
      received[p] = partner_tlps_sent[p] - received[p];
      if (int'(status[31:20]) != received[p] % 4096)
        fail($sformatf("%s: port %0d NEXT_RCV_SEQ %0d, %0d TLPs sent to it", phase, p, status[31:20], received[p]));
      dups[p] = partner_dups_received[p];
    end

    // Acknowledged both ways: the partners hold nothing, and no replay
    // timer of the design fires within REPLAY_TIMEOUT and its 300 cycles
    wait_cycles(1500);
    for (int p = 0; p < port_count; p++) begin
      if (partner_unacked[p] != 0)
        fail($sformatf("%s: the port %0d partner holds %0d TLPs that the design never acknowledged", phase, p,
                       partner_unacked[p]));
      if (partner_dups_received[p] != dups[p])
        fail($sformatf("%s: port %0d replayed %0d TLPs after its partner had acknowledged all", phase, p,
                       partner_dups_received[p] - dups[p]));
      cfg_expect_retrain[p] = 0;
    end
    $display("%s: %0d checks failed", phase, error_count - failed);
  endtask

  // One x8 port, then two x4 ports at a SKP interval of 2 blocks
  task automatic run_replay_order();
    watchdog_cycles = 120000;
    replay_order_phase("x8", 0, 0);
    restart_core();
    replay_order_phase("x4x4", 1, 2);
  endtask

  // ==========================================================================
  // Framing error before L0
  // ==========================================================================

  localparam int FRAMING_RETURN_CYCLES = 600;

  // Port blocks from the partner's release of TS1 to the end of the port's
  // TS2, with the lane paths both ways. The release places that end inside
  // the 28 blocks in which the port holds its SDS for the coming SKP.
  localparam int SDS_HOLD_LEAD = 46;

  // About 40% of each stream: the transaction layer presents TLPs in 40 of
  // every 100 cycles, and each partner sends at most 12 short TLPs in them
  bit pacing;

  task automatic pace_traffic();
    while (pacing) begin
      for (int p = 0; p < port_count; p++) begin
        cfg_tl_profile[p] = 3;
        if (cfg_tlp_allowance[p] <= 0)
          cfg_tlp_allowance[p] = 12;
      end
      wait_cycles(40);
      for (int p = 0; p < port_count; p++)
        cfg_tl_profile[p] = 0;
      wait_cycles(60);
    end
  endtask

  function automatic string training_name(logic [2:0] state);
    case (state)
      3'd0:    return "detect";
      3'd1:    return "TS1";
      3'd2:    return "TS2";
      3'd3:    return "SDS";
      3'd4:    return "L0";
      default: return "unknown";
    endcase
  endfunction

  // Port 0's partner leaves its data stream with EDS and TS1 and opens its
  // next stream, before the port is in L0, with a data block whose DW 0 is
  // no token. The round aimed at TS2 has the partner send its SDS a few TS2
  // early. The round aimed at the SDS state releases the partner from TS1
  // so that the port ends its TS2 just before its next SKP and must hold
  // its SDS, and the partner holds its own SDS until PORT_STATUS shows the
  // port past TS2. The port must return to TS1, train again to L0 with its
  // data link in DL_Active, and move traffic both ways.
  task automatic framing_round(int round, bit in_sds, output bit back);
    logic [31:0] status;
    logic [2:0]  met;
    logic [1:0]  lowest;
    int          retrains;
    int          bad_blocks;
    int          port_sds;
    int          started;
    int          sent_at;
    int          release_age;
    int          tx_before;
    int          rx_before;
    bit          port_sds_first;
    bit          entered_l0;
    string       aim;
    aim        = in_sds ? "SDS" : "TS2";
    back       = 0;
    bad_blocks = partner_bad_blocks[0];
    port_sds   = partner_sds_seen[0];

    cfg_ts2_delay[0] = $urandom_range(2, 6);
    cfg_bad_block[0] = 1;
    if (in_sds) begin
      cfg_sds_hold[0]   = 1;
      cfg_train_hold[0] = 1;
    end else begin
      cfg_sds_early[0]        = $urandom_range(5, 8);
      cfg_recovery_request[0] = 1;
    end
    started = cycle;

    // SDS round: the port waits in TS2 until the partner leaves TS1
    if (in_sds) begin
      release_age = 370 - SDS_HOLD_LEAD - $urandom_range(0, 3);
      wait_cycles(300);
      while (partner_skp_age[0] != release_age && cycle - started < 3000)
        wait_cycles(1);
      cfg_train_hold[0] = 0;
      u_ahb.read(REG_PORT_STATUS, status);
      $display("round %0d: partner leaves TS1 %0d blocks after the port's SKP, port in %s", round, release_age,
               training_name(status[2:0]));
    end

    // training up to the bad block
    met = 3'd0;
    do begin
      u_ahb.read(REG_PORT_STATUS, status);
      if (partner_bad_blocks[0] == bad_blocks)
        met = status[2:0];
      if (cfg_sds_hold[0] && partner_sds_held[0] && status[2:0] == 3'd3) begin
        $display("round %0d: port in SDS, partner SDS released %0d blocks after the port's SKP, port SDS %0s", round,
                 partner_skp_age[0], partner_sds_seen[0] != port_sds ? "already received" : "not yet received");
        cfg_sds_hold[0] = 0;
      end
    end while (partner_bad_blocks[0] == bad_blocks && cycle - started < 4000);
    port_sds_first = partner_sds_seen[0] != port_sds;
    retrains       = partner_retrains[0];
    sent_at        = cycle;
    if (partner_bad_blocks[0] == bad_blocks) begin
      fail($sformatf("round %0d: port 0's partner sent no SDS %0d cycles into its retrain (PORT_STATUS %h)", round,
                     cycle - started, status));
      cfg_sds_hold[0]   = 0;
      cfg_sds_early[0]  = 0;
      cfg_bad_block[0]  = 0;
      cfg_train_hold[0] = 0;
      return;
    end

    // the port meets the bad block and must go back to TS1
    entered_l0 = 0;
    do begin
      u_ahb.read(REG_PORT_STATUS, status);
      if (status[2:0] == 3'd4)
        entered_l0 = 1;
      else if (!entered_l0 && (status[2:0] == 3'd2 || status[2:0] == 3'd3))
        met = status[2:0];
    end while (partner_retrains[0] == retrains && cycle - sent_at < FRAMING_RETURN_CYCLES);
    $display("round %0d (aimed at %s): the bad block met port 0 in %s, port SDS %0s before the partner's", round, aim,
             training_name(met), port_sds_first ? "received" : "not received");
    if (partner_retrains[0] == retrains)
      fail($sformatf("round %0d: port 0 sent no TS1 within %0d cycles of a framing error in %s (PORT_STATUS %h)",
                     round, FRAMING_RETURN_CYCLES, training_name(met), status));
    else if (entered_l0 || port_sds_first)
      fail($sformatf("round %0d: port 0 reached L0 or sent its SDS before the framing error", round));
    else if (met != 3'(in_sds ? 3 : 2))
      fail($sformatf("round %0d: the framing error met port 0 in %s, %s intended", round, training_name(met), aim));
    else
      $display("round %0d: port 0 back in TS1 %0d cycles after the bad block", round, cycle - sent_at);

    // back to L0 with the data link kept
    lowest  = 2'd3;
    started = cycle;
    do begin
      u_ahb.read(REG_PORT_STATUS, status);
      if (status[5:4] < lowest)
        lowest = status[5:4];
    end while (!(port_back(0) && status[2:0] == 3'd4) && cycle - started < RECOVERY_CYCLES);
    if (!(port_back(0) && status[2:0] == 3'd4)) begin
      fail($sformatf("round %0d: port 0 not back in L0 %0d cycles after the framing error (PORT_STATUS %h)", round,
                     cycle - started, status));
      return;
    end
    if (lowest != 2'd3)
      fail($sformatf("round %0d: port 0 left DL_Active after the framing error (data link state %0d)", round,
                     lowest));

    // traffic both ways on the new streams
    tx_before = total_tx_delivered(0);
    rx_before = tl_rx_delivered[0];
    wait_cycles(1500);
    $display("round %0d: port 0 back in L0 after %0d cycles, then moved %0d and %0d TLPs in 1500 cycles", round,
             cycle - started - 1500, total_tx_delivered(0) - tx_before, tl_rx_delivered[0] - rx_before);
    if (total_tx_delivered(0) < tx_before + 20 || tl_rx_delivered[0] < rx_before + 20) begin
      fail($sformatf("round %0d: port 0 moved %0d and %0d TLPs in the 1500 cycles after its return", round,
                     total_tx_delivered(0) - tx_before, tl_rx_delivered[0] - rx_before));
      return;
    end
    back = 1;
  endtask

  // Four x2 ports with short TLPs both ways. Port 0 meets a framing error
  // in its partner's stream first in the SDS state and then in TS2, with
  // delays drawn from the seed. No TLP may be lost, repeated to the
  // transaction layer, or resent after the partner has acknowledged it.
  task automatic run_framing_pre_l0();
    logic [31:0] status;
    int          link_before;
    int          dups;
    bit          back;
    configure(2);
    bring_up(6000);
    start_traffic(3, 3);
    pacing = 1;
    fork
      pace_traffic();
    join_none
    wait_dl_active(3000);
    wait_cycles(1000);

    measure_cycles   = 0;
    tx_link_beats[0] = 0;
    rx_link_beats[0] = 0;
    measure_on       = 1;
    wait_cycles(1000);
    measure_on = 0;
    $display("port 0 load: %0d and %0d of %0d beats carry packets, transmit and receive", tx_link_beats[0],
             rx_link_beats[0], measure_cycles / 4);

    link_before           = partner_link[0];
    cfg_expect_retrain[0] = 1;
    cfg_train_check[0]    = 1;
    framing_round(0, 1, back);
    if (back)
      framing_round(1, 0, back);

    pacing = 0;
    wait_cycles(100);
    for (int p = 0; p < port_count; p++)
      cfg_tlp_allowance[p] = -1;
    drain(6000);
    report_traffic();
    expect_flow(20);
    expect_count(0, CNT_ROLLOVER, 0, 0, "REPLAY_NUM rollover");
    if (partner_link[0] != link_before)
      fail("the port 0 partner's data link went down");
    u_ahb.read(REG_PORT_STATUS, status);
    if (status[6:0] != 7'h74)
      fail($sformatf("port 0 PORT_STATUS %h is not L0, DL_Active and locked", status));
    if (int'(status[19:8]) != total_tx_delivered(0) % 4096)
      fail($sformatf("port 0 NEXT_TRANSMIT_SEQ %0d, %0d TLPs sent", status[19:8], total_tx_delivered(0)));
    if (int'(status[31:20]) != partner_tlps_sent[0] % 4096)
      fail($sformatf("port 0 NEXT_RCV_SEQ %0d, %0d TLPs received", status[31:20], partner_tlps_sent[0]));

    // Acknowledged both ways, and no replay timer fires afterwards
    dups = partner_dups_received[0];
    wait_cycles(1500);
    if (partner_unacked[0] != 0)
      fail($sformatf("the port 0 partner holds %0d TLPs that the design never acknowledged", partner_unacked[0]));
    if (partner_dups_received[0] != dups)
      fail($sformatf("port 0 replayed %0d TLPs after its partner had acknowledged all",
                     partner_dups_received[0] - dups));
    expect_count(0, CNT_ROLLOVER, 0, 0, "REPLAY_NUM rollover");
    $display("port 0: %0d replayed TLPs received by the partner, %0d outside the unacknowledged ones",
             partner_dups_received[0], partner_dups_outside[0]);
    cfg_expect_retrain[0] = 0;
  endtask

  // ==========================================================================
  // Link formats against the reference model's vectors
  // ==========================================================================

  logic [31:0] vector_words [4096];

  function automatic void check_vectors();
    int          index;
    int          count;
    int          length;
    int          seq;
    logic [31:0] tlp[$];

    // STP tokens: LEN, SEQ, token, accepted
    vector_words = '{default: '1};
    $readmemh("tests/cases/stp_vectors.hex", vector_words);
    count = int'(vector_words[0]);
    for (int r = 0; r < count; r++) begin
      index = 1 + 4 * r;
      if (stp_decode(vector_words[index + 2], length, seq) != vector_words[index + 3][0])
        fail($sformatf("STP %h judged against the model", vector_words[index + 2]));
      if (vector_words[index + 3][0] && stp_token(int'(vector_words[index]), int'(vector_words[index + 1]))
          != vector_words[index + 2])
        fail($sformatf("STP for LEN %0d differs from the model", vector_words[index]));
    end

    // LCRC: SEQ, DW count, DWs, LCRC
    vector_words = '{default: '1};
    $readmemh("tests/cases/lcrc_vectors.hex", vector_words);
    count = int'(vector_words[0]);
    index = 1;
    for (int r = 0; r < count; r++) begin
      tlp = {};
      for (int k = 0; k < int'(vector_words[index + 1]); k++)
        tlp.push_back(vector_words[index + 2 + k]);
      if (lcrc(int'(vector_words[index]), tlp) != vector_words[index + 2 + tlp.size()])
        fail($sformatf("LCRC of record %0d differs from the model", r));
      index += 3 + tlp.size();
    end

    // DLLPs: body, CRC-16, link DW0, link DW1
    vector_words = '{default: '1};
    $readmemh("tests/cases/dllp_vectors.hex", vector_words);
    count = int'(vector_words[0]);
    for (int r = 0; r < count; r++) begin
      index = 1 + 4 * r;
      if (dllp_link(vector_words[index]) != {vector_words[index + 3], vector_words[index + 2]})
        fail($sformatf("DLLP %h differs from the model", vector_words[index]));
    end
  endfunction

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  int watchdog_cycles = 40000;

  initial begin
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog: %s still running after %0d cycles", test_name, watchdog_cycles));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int  seed;
    real period_ns;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    init_state();
    init_receive_runs();

    // The workload keeps its blocks at even offsets, so that its figures
    // stay comparable with earlier runs.
    rx_slip_on = test_name != "workload";
    foreach (test_name[i])
      rx_slip_base += int'(test_name[i]);
    core_period_ps = 1000.0;
    if ($value$plusargs("period_ns=%f", period_ns))
      core_period_ps = 1000.0 * period_ns;

    check_vectors();
    calendar_check = 0;
    verbose        = $test$plusargs("verbose");
    trace_on       = $test$plusargs("trace");
    cycle          = 0;
    configure(0);

    core_rst_n = 0;
    hresetn    = 0;
    #(20000.0);
    hresetn = 1;
    #(3000.0);
    core_rst_n = 1;
    wait_cycles(20);

    case (test_name)
      "workload":     run_workload();
      "x8":           run_x8();
      "x4x4":         run_x4x4();
      "x2x2x2x2":     run_x2x2x2x2();
      "lcrc":         run_lcrc();
      "short":        run_short();
      "replay":       run_replay();
      "ppm":          run_ppm();
      "resets":       run_resets();
      "registers":    run_registers();
      "gap":          run_gap();
      "fc_init2":     run_fc_init2();
      "fc_limits":    run_fc_limits();
      "x1_stall":     run_x1_stall();
      "rx_pack":      run_rx_pack();
      "rx_mixed":     run_rx_mixed();
      "recovery":     run_recovery();
      "sds_race":     run_sds_race();
      "skp_exit":     run_skp_exit();
      "reenable":     run_reenable();
      "rx_digest":    run_rx_digest();
      "rx_burst":     run_rx_burst();
      "rx_refused":   run_rx_refused();
      "rx_counts":    run_rx_counts();
      "rx_tail":      run_rx_tail();
      "tx_x1":        run_tx_x1();
      "ahb_cut":      run_ahb_cut();
      "fc_init2_exit": run_fc_init2_exit();
      "fc_init2_order": run_fc_init2_order();
      "fc_infinite":  run_fc_infinite();
      "fc_update_short": run_fc_update_short();
      "ack_burst":    run_ack_burst();
      "ack_fairness": run_ack_fairness();
      "seq_limit":    run_seq_limit();
      "skp_x1_tlp":   run_skp_x1_tlp();
      "replay_order": run_replay_order();
      "eieos_count":  run_eieos_count();
      "framing_pre_l0": run_framing_pre_l0();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    $display("flow-control grants: %0d checked, at most %0d headers and %0d data credits, room %0s",
             fc_grants_total(), fc_grant_most_hdr, fc_grant_most_data, cfg_fc_room_check ? "checked" : "not checked");
    report_timers();
    report_sequence_order();
    $display("run %s: %0d cycles, %0d checks failed", test_name, cycle, error_count);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
