{
  "top": "ofu",
  "files": [
    "build/refine_off/src/rtl/ofu_sync.sv",
    "build/refine_off/src/rtl/ofu_reset_sync.sv",
    "build/refine_off/src/rtl/ofu_clock_gate.sv",
    "build/refine_off/src/rtl/ofu_sram_512x32.sv",
    "build/refine_off/src/rtl/ofu_sram_256x32.sv",
    "build/refine_off/src/rtl/ofu_ingress.sv",
    "build/refine_off/src/rtl/ofu_window.sv",
    "build/refine_off/src/rtl/ofu_east.sv",
    "build/refine_off/src/rtl/ofu_vtrack.sv",
    "build/refine_off/src/rtl/ofu_side_delay.sv",
    "build/refine_off/src/rtl/ofu_gather.sv",
    "build/refine_off/src/rtl/ofu_select.sv",
    "build/refine_off/src/rtl/ofu_refine.sv",
    "build/refine_off/src/rtl/ofu_egress.sv",
    "build/refine_off/src/rtl/ofu_async_fifo.sv",
    "build/refine_off/src/rtl/ofu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 10.716,
      "target_ns": 10.716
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
      "build/refine_off/src/model/ofu_model_pkg.sv",
      "build/refine_off/src/tb/ofu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +seed=2 +frames=4",
      "+test=edges +seed=1",
      "+test=config +seed=1",
      "+test=resets +seed=1",
      "+test=testmode +seed=1",
      "+test=zero_clear +seed=1",
      "+test=refine_on +seed=1",
      "+test=refine_switch +seed=1",
      "+test=refine_reject +seed=1",
      "+test=refine_resets +seed=1",
      "+test=refine_stalls +seed=1"
    ]
  },
  "spec": "build/refine_off/src/doc/interface.rst",
  "model": "build/refine_off/src/model/ofu_model_pkg.sv",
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
