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
  "bench": null,
  "spec": "doc/interface.rst",
  "model": null,
  "macros": ["fakeram7_64x256", "fakeram7_256x256", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": null,
  "goal": {"figure": "bench_hit_lines_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
