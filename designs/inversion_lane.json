{
  "top": "inversion_lane",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/pipe_stage.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/lane/lane_rsqrt_table.sv",
    "rtl/lane/lane_rsqrt.sv",
    "rtl/lane/lane_regfile.sv",
    "rtl/lane/lane_cmac.sv",
    "rtl/lane/lane_operand_fetch.sv",
    "rtl/lane/lane_banks.sv",
    "rtl/lane/lane_est_writer.sv",
    "rtl/lane/lane_output.sv",
    "rtl/lane/lane_sequencer.sv",
    "rtl/lane/inversion_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bfw_tb",
    "files": [
      "rtl/common/reset_sync.sv",
      "rtl/common/sram_64x256.sv",
      "rtl/analog/analog_request.sv",
      "rtl/analog/analog_staging.sv",
      "rtl/analog/analog_memory.sv",
      "rtl/analog/analog_combine.sv",
      "rtl/analog/analog_output.sv",
      "rtl/analog/analog_weights.sv",
      "rtl/top/top_axi_slave.sv",
      "rtl/top/top_beam_path.sv",
      "rtl/top/top_est_dist.sv",
      "rtl/top/top_est_fanout.sv",
      "rtl/top/top_handoff.sv",
      "rtl/top/top_outstanding.sv",
      "rtl/top/top_pc_merge.sv",
      "rtl/top/top_regs.sv",
      "rtl/top/top_rst.sv",
      "rtl/top/top_slice.sv",
      "rtl/top/bfw_top.sv",
      "tb/bfw_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/estimates.hex",
      "tests/cases/precoders.hex",
      "tests/cases/lambdas.hex",
      "tests/cases/analog.hex",
      "tests/cases/beams.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=skew_tags",
      "+test=bank_swap",
      "+test=axi_memory",
      "+test=beam_rewrite",
      "+test=axi_parity",
      "+test=reset_clk",
      "+test=reset_aclk",
      "+test=reset_min +seed=3",
      "+test=lambda_change",
      "+test=backpressure",
      "+test=mixed +seed=5"
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/specification.rst",
  "model": "model/bfw_model/lane.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/levels/inversion_lane.mk",
    "sdc": [
      "constraints/inversion_lane.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}