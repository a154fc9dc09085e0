{
  "top": "vmem",
  "files": [
    "rtl/vmem_pkg.sv",
    "rtl/vmem.sv",
    "rtl/vmem_bank_controller.sv",
    "rtl/vmem_bank_queue.sv",
    "rtl/vmem_bank_ram.sv",
    "rtl/vmem_broadcast_register.sv",
    "rtl/vmem_clock_gate.sv",
    "rtl/vmem_conflict_counter.sv",
    "rtl/vmem_control_slave.sv",
    "rtl/vmem_half_crossbar.sv",
    "rtl/vmem_launch_unit.sv",
    "rtl/vmem_load_data_registers.sv",
    "rtl/vmem_merge.sv",
    "rtl/vmem_register_file.sv",
    "rtl/vmem_request_stage.sv",
    "rtl/vmem_reset_pipeline.sv",
    "rtl/vmem_reset_sync.sv",
    "rtl/vmem_return_buffer.sv",
    "rtl/vmem_return_ram.sv",
    "rtl/vmem_skew_unit.sv",
    "rtl/vmem_slice.sv",
    "rtl/vmem_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.714, "target_ns": 0.714},
    {"port": "hclk", "period_ns": 1.25, "target_ns": 1.25}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "vmem_tb",
    "files": [
      "model/vmem_model.sv",
      "tb/vmem_tb_pkg.sv",
      "tb/vmem_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=review",
      "+test=stalls",
      "+test=stalls +seed=2",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both +verilator+rand+reset+2",
      "+test=crossing",
      "+test=crossing +seed=2",
      "+test=ahb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vmem_model.sv",
  "macros": [
    {"name": "fakeram_256x64", "model": "rtl/macros/fakeram_256x64.sv"},
    {"name": "fakeregfile_64x64", "model": "rtl/macros/fakeregfile_64x64.sv"},
    {"name": "vmem_slice", "design": "designs/vmem_slice.json"}
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vmem/settings.tcl",
    "sdc": ["constraints/vmem/func.sdc"]
  },
  "goal": {"figure": "bench_elements_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
