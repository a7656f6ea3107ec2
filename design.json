{
  "top": "dst_chip",
  "files": [
    "rtl/dst_sync.v",
    "rtl/dst_reset_sync.v",
    "rtl/dst_clock_gate.v",
    "rtl/dst_ring_ram.v",
    "rtl/dst_sp_ram.v",
    "rtl/dst_tp_ram.v",
    "rtl/dst_framer.v",
    "rtl/dst_autocorr.v",
    "rtl/dst_levinson.v",
    "rtl/dst_predict.v",
    "rtl/dst_coder.v",
    "rtl/dst_packer.v",
    "rtl/dst_out_port.v",
    "rtl/dst_sequencer.v",
    "rtl/dst_regs.v",
    "rtl/dst_ring_if.v",
    "rtl/dst_rev_bit.v",
    "rtl/dst_tap.v",
    "rtl/dst_mbist.v",
    "rtl/dst_core.v",
    "rtl/dst_chip.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.8419,
      "target_ns": 9.8419
    },
    {
      "port": "ring_clk",
      "period_ns": 80.0,
      "target_ns": 80.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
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
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dst_chip_tb",
    "files": [
      "tb/dst_chip_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=resets +seed=1",
      "+test=ring",
      "+test=deadline +seed=3",
      "+test=tap",
      "+test=mixed"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dst_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "sdc/dst_chip_func.sdc"
    ]
  },
  "goal": {
    "figure": "frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
