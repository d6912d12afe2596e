{
  "top": "lzs_top",
  "files": [
    "rtl/lzs_pkg.sv",
    "rtl/lzs_sync.sv",
    "rtl/lzs_reset_sync.sv",
    "rtl/lzs_clock_gate.sv",
    "rtl/lzs_sram_2p_256x32.sv",
    "rtl/lzs_sram_2p_512x16.sv",
    "rtl/lzs_ring_counter.sv",
    "rtl/lzs_ring_handshake.sv",
    "rtl/lzs_ring_node.sv",
    "rtl/lzs_part_control.sv",
    "rtl/lzs_mbist.sv",
    "rtl/lzs_engine_fifo.sv",
    "rtl/lzs_engine_input.sv",
    "rtl/lzs_engine_prefetch.sv",
    "rtl/lzs_engine_load.sv",
    "rtl/lzs_engine_packer.sv",
    "rtl/lzs_engine.sv",
    "rtl/lzs_part.sv",
    "rtl/lzs_axi_fifo.sv",
    "rtl/lzs_clock_mux.sv",
    "rtl/lzs_context_events.sv",
    "rtl/lzs_dispatch.sv",
    "rtl/lzs_in_reg.sv",
    "rtl/lzs_lockup.sv",
    "rtl/lzs_out_merge.sv",
    "rtl/lzs_park.sv",
    "rtl/lzs_sram_1p_256x64.sv",
    "rtl/lzs_sram_1p_512x64.sv",
    "rtl/lzs_sram_2p_512x32.sv",
    "rtl/lzs_swap.sv",
    "rtl/lzs_swap_writeback.sv",
    "rtl/lzs_top_control.sv",
    "rtl/lzs_tunnel_state.sv",
    "rtl/lzs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk_top",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk_p0",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk_p1",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk_p2",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk_p3",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lzs_tb",
    "files": [
      "model/lzs_ref_pkg.sv",
      "tb/lzs_tb_pkg.sv",
      "tb/lzs_tb_board.sv",
      "tb/lzs_tb_source.sv",
      "tb/lzs_tb_sink.sv",
      "tb/lzs_tb_axi.sv",
      "tb/lzs_tb_ring.sv",
      "tb/lzs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=swap",
      "+test=axi_errors",
      "+test=resets",
      "+test=sequence",
      "+test=ring_mbist",
      "+test=mbist_reset",
      "+test=shift",
      "+test=directed",
      "+test=disable"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lzs_ref_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "lzs_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lzs_top/settings.tcl",
    "sdc": [
      "constraints/lzs_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
