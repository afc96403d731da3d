{
  "top": "ofu",
  "files": [
    "build/zero_rule/src/rtl/ofu_sync.sv",
    "build/zero_rule/src/rtl/ofu_reset_sync.sv",
    "build/zero_rule/src/rtl/ofu_clock_gate.sv",
    "build/zero_rule/src/rtl/ofu_sram_512x32.sv",
    "build/zero_rule/src/rtl/ofu_sram_256x32.sv",
    "build/zero_rule/src/rtl/ofu_ingress.sv",
    "build/zero_rule/src/rtl/ofu_window.sv",
    "build/zero_rule/src/rtl/ofu_east.sv",
    "build/zero_rule/src/rtl/ofu_vtrack.sv",
    "build/zero_rule/src/rtl/ofu_side_delay.sv",
    "build/zero_rule/src/rtl/ofu_gather.sv",
    "build/zero_rule/src/rtl/ofu_select.sv",
    "build/zero_rule/src/rtl/ofu_refine.sv",
    "build/zero_rule/src/rtl/ofu_egress.sv",
    "build/zero_rule/src/rtl/ofu_async_fifo.sv",
    "build/zero_rule/src/rtl/ofu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 12.86,
      "target_ns": 12.86
    },
    {
      "port": "clk_fab",
      "period_ns": 11.11,
      "target_ns": 11.11
    }
  ],
  "reset": {
    "port": "rst_pix_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ofu_tb",
    "files": [
      "build/zero_rule/src/model/ofu_model_pkg.sv",
      "build/zero_rule/src/tb/ofu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +seed=2 +frames=4",
      "+test=edges +seed=1",
      "+test=config +seed=1",
      "+test=config +seed=2",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=testmode +seed=1",
      "+test=zero_edges +seed=1",
      "+test=zero_clear +seed=1",
      "+test=zero_switch +seed=1",
      "+test=zero_resets +seed=1"
    ]
  },
  "spec": "build/zero_rule/src/doc/interface.rst",
  "model": "build/zero_rule/src/model/ofu_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ofu.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Performance Targeted Synthesis of ASM Controllers on FPGA"
    ]
  }
}
