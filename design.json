{
  "top": "slc",
  "files": [
    "rtl/slc_pkg.sv",
    "rtl/slc_sram_512x32.sv",
    "rtl/slc_sram_256x32.sv",
    "rtl/slc_clock_gate.sv",
    "rtl/slc_sync.sv",
    "rtl/slc_reset_sync.sv",
    "rtl/slc_ecc.sv",
    "rtl/slc_port.sv",
    "rtl/slc_arbiter.sv",
    "rtl/slc_xbar.sv",
    "rtl/slc_bank.sv",
    "rtl/slc_preload.sv",
    "rtl/slc_write_buffer.sv",
    "rtl/slc_axi_master.sv",
    "rtl/slc_partition.sv",
    "rtl/slc_ring_bridge.sv",
    "rtl/slc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "ring_clk",
      "period_ns": 40,
      "target_ns": 40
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
    "top": "slc_tb",
    "files": [
      "tb/slc_tb_pkg.sv",
      "tb/slc_ref_model.sv",
      "tb/slc_port_driver.sv",
      "tb/slc_axi_memory.sv",
      "tb/slc_ring_driver.sv",
      "tb/slc_timer_driver.sv",
      "tb/slc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=partition",
      "+test=budget",
      "+test=preload",
      "+test=ecc",
      "+test=axi_error",
      "+test=registers",
      "+test=region",
      "+test=ordering"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/slc_ref_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func_fast.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}