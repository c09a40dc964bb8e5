{
  "top": "zae_top",
  "files": [
    "rtl/zae_pkg.sv",
    "rtl/zae_sync.sv",
    "rtl/zae_clock_gate.sv",
    "rtl/zae_sram_256x128.sv",
    "rtl/zae_ingress.sv",
    "rtl/zae_aligner.sv",
    "rtl/zae_zone_state.sv",
    "rtl/zae_page_bank.sv",
    "rtl/zae_flush_reader.sv",
    "rtl/zae_mbist.sv",
    "rtl/zae_commit_tracker.sv",
    "rtl/zae_ring_node.sv",
    "rtl/zae_channel.sv",
    "rtl/zae_reset_sync.sv",
    "rtl/zae_zone_map.sv",
    "rtl/zae_host_ingress.sv",
    "rtl/zae_broadcast_stage.sv",
    "rtl/zae_flush_arbiter.sv",
    "rtl/zae_dram_writer.sv",
    "rtl/zae_event_dist.sv",
    "rtl/zae_cpl_merge.sv",
    "rtl/zae_ring_root.sv",
    "rtl/zae_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "zae_tb",
    "files": ["tb/zae_tb_pkg.sv", "tb/zae_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=sustained",
      "+test=virus",
      "+test=splits",
      "+test=zones",
      "+test=tracker_full",
      "+test=dram",
      "+test=errors",
      "+test=resets",
      "+test=ring",
      "+test=events",
      "+test=mbist"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/zae_ref.py",
  "macros": ["fakeram_256x128", "zae_channel"],
  "platform": "asap7",
  "flow": {"config": "flow/top/config.mk", "sdc": ["constraints/zae_top_func.sdc"]},
  "goal": {"figure": "bench_host_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
