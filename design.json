{
  "top": "elche_pni",
  "files": [
    "rtl/pni_pkg.sv",
    "rtl/pni_reset_sync.sv",
    "rtl/pni_sync.sv",
    "rtl/pni_clock_gate.sv",
    "rtl/pni_sram_128x64.sv",
    "rtl/pni_sram_256x32.sv",
    "rtl/pni_ring_node.sv",
    "rtl/pni_regs.sv",
    "rtl/pni_farrow.sv",
    "rtl/pni_nco.sv",
    "rtl/pni_rotator.sv",
    "rtl/pni_iq_corr.sv",
    "rtl/pni_noise.sv",
    "rtl/pni_xform_ctrl.sv",
    "rtl/pni_butterfly.sv",
    "rtl/pni_xbuf.sv",
    "rtl/pni_ola.sv",
    "rtl/elche_pni.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "elche_pni_tb",
    "files": [
      "tb/elche_pni_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 3,
    "timescale": "1ps/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stream",
      "+test=ring",
      "+test=resets",
      "+test=rounding"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/elche_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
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
