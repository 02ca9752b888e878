{
  "top": "melospiza_dqe",
  "files": [
    "rtl/dqe_sync.sv",
    "rtl/dqe_icg.sv",
    "rtl/dqe_sram_256x128.sv",
    "rtl/dqe_sram_256x34.sv",
    "rtl/dqe_sram_128x64.sv",
    "rtl/dqe_clkrst.sv",
    "rtl/dqe_hec.sv",
    "rtl/dqe_frag.sv",
    "rtl/dqe_port_fifo.sv",
    "rtl/dqe_bank.sv",
    "rtl/dqe_link.sv",
    "rtl/dqe_qstate.sv",
    "rtl/dqe_ingress.sv",
    "rtl/dqe_cfg.sv",
    "rtl/dqe_lane_prefetch.sv",
    "rtl/dqe_lane.sv",
    "rtl/melospiza_dqe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "clk_pon_a",
      "period_ns": 6.43,
      "target_ns": 6.43
    },
    {
      "port": "clk_pon_b",
      "period_ns": 6.43,
      "target_ns": 6.43
    },
    {
      "port": "scan_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pon_a_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_pon_b_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "melospiza_dqe_tb",
    "files": [
      "tb/dqe_tb_pkg.sv",
      "tb/melospiza_dqe_tb.sv",
      "tb/sram/fakeram_256x128.sv",
      "tb/sram/fakeram7_256x34.sv",
      "tb/sram/fakeram7_128x64.sv",
      "tb/kit/ICGx1_ASAP7_75t_R.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=workload +line_rate",
      "+test=config",
      "+test=frag",
      "+test=collide",
      "+test=drr",
      "+test=stall",
      "+test=align",
      "+test=admission",
      "+test=reset_core",
      "+test=reset_pon",
      "+test=reset_all +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dqe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x34",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_cycles_per_cell",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
