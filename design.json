{
  "top": "msc_top",
  "files": ["rtl/msc_pkg.sv", "rtl/common/*.sv", "rtl/port/*.sv", "rtl/mem/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "cclk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "mclk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "hclk0", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_c_n", "active": "low", "sync": false},
  "bench": {
    "top": "msc_tb",
    "files": ["model/msc_model.sv", "tb/msc_tb_pkg.sv", "tb/msc_tb_head.sv", "tb/msc_tb_axi.sv",
              "tb/msc_tb_ft.sv", "tb/msc_tb_seq.sv", "tb/msc_tb_progress.sv", "tb/msc_tb_order.sv",
              "tb/msc_tb_edge.sv", "tb/msc_tb_queued.sv", "tb/msc_tb_held.sv",
              "tb/msc_tb_completion.sv", "tb/msc_tb_after_wb.sv", "tb/msc_tb_entries.sv", "tb/msc_tb_enable.sv",
              "tb/msc_tb_held_writes.sv", "tb/msc_tb_test.sv", "tb/msc_tb.sv",
              "models/*.sv"],
    "inc": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=random_bank +seed=2", "+test=evict +seed=3", "+test=full +seed=4",
                 "+test=coherence_protocol +seed=5", "+test=errors +seed=6", "+test=config +seed=7",
                 "+test=resets +seed=8", "+test=ordering +seed=12", "+test=write_completion +seed=13",
                 "+test=entries_timeout +seed=14", "+test=held_writes +seed=15"]
  },
  "spec": "doc/interface.rst",
  "model": "model/msc_model.sv",
  "macros": ["msc_port", "fakeram7_64x256", "fakeram7_256x256", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": null,
  "goal": {"figure": "bench_hit_lines_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
