{
  "top": "murmanite_dll",
  "files": [
    "rtl/common/dll_pkg.sv",
    "rtl/lane/lane_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_bit.sv",
    "rtl/common/sync_bus.sv",
    "rtl/lane/lane_pair.sv",
    "rtl/lane/lane_pulse_sync.sv",
    "rtl/lane/rx_block_align.sv",
    "rtl/lane/rx_capture.sv",
    "rtl/lane/rx_cdc_fifo.sv",
    "rtl/lane/rx_descramble.sv",
    "rtl/lane/rx_deskew.sv",
    "rtl/lane/rx_lane.sv",
    "rtl/lane/rx_lane_pack.sv",
    "rtl/lane/rx_os_detect.sv",
    "rtl/lane/tx_gearbox.sv",
    "rtl/lane/tx_lane.sv",
    "rtl/lane/tx_lane_unpack.sv",
    "rtl/lane/tx_launch.sv",
    "rtl/lane/tx_os_insert.sv",
    "rtl/lane/tx_scramble.sv",
    "rtl/top/ahb_slave.sv",
    "rtl/top/core_reset.sv",
    "rtl/top/csr.sv",
    "rtl/top/deskew_control.sv",
    "rtl/top/dllp_rx.sv",
    "rtl/top/dllp_tx.sv",
    "rtl/top/lane_bus.sv",
    "rtl/top/link_control.sv",
    "rtl/top/mem_retry_bank.sv",
    "rtl/top/mem_rx_hold.sv",
    "rtl/top/mem_seq_table.sv",
    "rtl/top/murmanite_dll.sv",
    "rtl/top/replay_control.sv",
    "rtl/top/retry_buffer.sv",
    "rtl/top/rx_datapath.sv",
    "rtl/top/rx_egress.sv",
    "rtl/top/rx_framer.sv",
    "rtl/top/rx_hold_buffer.sv",
    "rtl/top/rx_lcrc.sv",
    "rtl/top/rx_merge.sv",
    "rtl/top/seq_table.sv",
    "rtl/top/tdm_calendar.sv",
    "rtl/top/tx_block_schedule.sv",
    "rtl/top/tx_datapath.sv",
    "rtl/top/tx_framer.sv",
    "rtl/top/tx_ingress.sv",
    "rtl/top/tx_lcrc.sv",
    "rtl/top/tx_sequencer.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "hclk", "period_ns": 4.0, "target_ns": 4.0},
    {"port": "rxclk_0", "period_ns": 0.9997, "target_ns": 0.9997},
    {"port": "rxclk_1", "period_ns": 0.9997, "target_ns": 0.9997},
    {"port": "rxclk_2", "period_ns": 0.9997, "target_ns": 0.9997},
    {"port": "rxclk_3", "period_ns": 0.9997, "target_ns": 0.9997},
    {"port": "rxclk_4", "period_ns": 0.9997, "target_ns": 0.9997},
    {"port": "rxclk_5", "period_ns": 0.9997, "target_ns": 0.9997},
    {"port": "rxclk_6", "period_ns": 0.9997, "target_ns": 0.9997},
    {"port": "rxclk_7", "period_ns": 0.9997, "target_ns": 0.9997}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "murmanite_dll_tb",
    "files": [
      "tb/murmanite_tb_pkg.sv",
      "tb/murmanite_dll_tb.sv",
      "tb/tb_ahb_master.sv",
      "tb/tb_lane_sink.sv",
      "tb/tb_lane_source.sv",
      "tb/tb_port_partner.sv",
      "tb/tb_transaction_layer.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=x8",
      "+test=x4x4",
      "+test=x2x2x2x2",
      "+test=lcrc",
      "+test=short",
      "+test=replay",
      "+test=ppm",
      "+test=resets",
      "+test=registers",
      "+test=gap",
      "+test=fc_init2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/",
  "macros": ["fakeram7_256x256", "fakeram7_256x32", "fakeregfile_128x64", "lane_pair"],
  "platform": "asap7",
  "flow": {"config": "flow/murmanite_dll/setup.tcl", "sdc": ["constraints/murmanite_dll_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
