{
  "top": "kourou_udc",
  "files": [
    "build/eco/src/rtl/udc_pkg.sv",
    "build/eco/src/rtl/emmc_pkg.sv",
    "build/eco/src/rtl/bist_ctrl.sv",
    "build/eco/src/rtl/bist_march.sv",
    "build/eco/src/rtl/buf_alloc.sv",
    "build/eco/src/rtl/buf_port.sv",
    "build/eco/src/rtl/buf_sector.sv",
    "build/eco/src/rtl/cdc_bridge.sv",
    "build/eco/src/rtl/cdc_fifo.sv",
    "build/eco/src/rtl/cdc_flush.sv",
    "build/eco/src/rtl/cdc_tx_fifo.sv",
    "build/eco/src/rtl/cfg_regs.sv",
    "build/eco/src/rtl/chk_emmc_capture.sv",
    "build/eco/src/rtl/chk_oldest_pick.sv",
    "build/eco/src/rtl/chk_status_latency.sv",
    "build/eco/src/rtl/clk_gate.sv",
    "build/eco/src/rtl/clk_mux.sv",
    "build/eco/src/rtl/emmc_cmd_phy.sv",
    "build/eco/src/rtl/emmc_dat_crc.sv",
    "build/eco/src/rtl/emmc_dat_phy.sv",
    "build/eco/src/rtl/emmc_host.sv",
    "build/eco/src/rtl/emmc_init.sv",
    "build/eco/src/rtl/emmc_queue.sv",
    "build/eco/src/rtl/emmc_task_map.sv",
    "build/eco/src/rtl/emmc_timing.sv",
    "build/eco/src/rtl/emmc_xfer.sv",
    "build/eco/src/rtl/kourou_udc.sv",
    "build/eco/src/rtl/mem_512x32.sv",
    "build/eco/src/rtl/mem_64x64.sv",
    "build/eco/src/rtl/msc_bot.sv",
    "build/eco/src/rtl/msc_dout.sv",
    "build/eco/src/rtl/msc_events.sv",
    "build/eco/src/rtl/msc_parser.sv",
    "build/eco/src/rtl/msc_rx_demux.sv",
    "build/eco/src/rtl/msc_transport.sv",
    "build/eco/src/rtl/msc_tx_seq.sv",
    "build/eco/src/rtl/pad_ring.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/revision_id.sv",
    "build/eco/src/rtl/stat_builder.sv",
    "build/eco/src/rtl/sync_bit.sv",
    "build/eco/src/rtl/tap_boundary.sv",
    "build/eco/src/rtl/tap_ctrl.sv",
    "build/eco/src/rtl/task_age_matrix.sv",
    "build/eco/src/rtl/task_ctx_arbiter.sv",
    "build/eco/src/rtl/task_din.sv",
    "build/eco/src/rtl/task_dout.sv",
    "build/eco/src/rtl/task_front.sv",
    "build/eco/src/rtl/task_imm_queue.sv",
    "build/eco/src/rtl/task_issue.sv",
    "build/eco/src/rtl/task_slots.sv",
    "build/eco/src/rtl/task_table.sv",
    "build/eco/src/rtl/task_tags.sv",
    "build/eco/src/rtl/udc_core.sv",
    "build/eco/src/rtl/udc_reset.sv",
    "build/eco/src/rtl/usb_descriptors.sv",
    "build/eco/src/rtl/usb_engine.sv",
    "build/eco/src/rtl/usb_ep0.sv",
    "build/eco/src/rtl/usb_linemon.sv",
    "build/eco/src/rtl/usb_linestate.sv",
    "build/eco/src/rtl/usb_protocol.sv",
    "build/eco/src/rtl/usb_rx.sv",
    "build/eco/src/rtl/usb_tx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "utmi_clk",
      "period_ns": 33.333,
      "target_ns": 33.333
    },
    {
      "port": "jtag_tck",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kourou_udc_tb",
    "files": [
      "build/eco/src/tb/udc_tb_pkg.sv",
      "build/eco/src/tb/udc_ref_model.sv",
      "build/eco/src/tb/utmi_phy.sv",
      "build/eco/src/tb/usb_host.sv",
      "build/eco/src/tb/jtag_driver.sv",
      "build/eco/src/tb/emmc_monitor.sv",
      "build/eco/src/tb/emmc_device.sv",
      "build/eco/src/tb/kourou_udc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=enum +emmc_refuse_switch=1 +emmc_status_error_switch=2 +emmc_status_error_bit=20",
      "+test=bot",
      "+test=uas",
      "+test=errors +emmc_refuse_switch=3",
      "+test=resets",
      "+test=suspend",
      "+test=jtag",
      "+test=mbist +emmc_refuse_switch=2 +emmc_status_error_switch=1 +emmc_status_error_bit=19",
      "+test=longread",
      "+test=cmdq16 +cmdq_depth=16 +emmc_refuse_switch=4 +emmc_status_error_switch=3 +emmc_status_error_bit=6",
      "+test=emmcerr +emmc_bad_read_crc=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/udc_ref_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
