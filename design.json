{
  "top": "loss_processor",
  "files": [
    "rtl/loss_processor_pkg.sv",
    "rtl/bank_lane.sv",
    "rtl/bank_sram.sv",
    "rtl/baseline_restorer.sv",
    "rtl/clock_gate.sv",
    "rtl/config_register.sv",
    "rtl/frame_drain.sv",
    "rtl/histogram_engine.sv",
    "rtl/hit_merger.sv",
    "rtl/hit_queue.sv",
    "rtl/loss_processor.sv",
    "rtl/pad_channel.sv",
    "rtl/permit_unit.sv",
    "rtl/pileup_resolver.sv",
    "rtl/readout_stage.sv",
    "rtl/register_file.sv",
    "rtl/register_port.sv",
    "rtl/reset_sync.sv",
    "rtl/set_control.sv",
    "rtl/shaping_filter.sv",
    "rtl/slot_tagger.sv",
    "rtl/sync_cell.sv",
    "rtl/tag_stage.sv",
    "rtl/tail_multiplier.sv",
    "rtl/tracked_list.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "reg_clk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "loss_processor_tb",
    "files": [
      "tb/reference_model.sv",
      "tb/loss_processor_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=resolver +seed=2",
      "+test=turns +seed=3",
      "+test=swap +seed=4",
      "+test=reset_core +seed=5",
      "+test=reset_reg +seed=6",
      "+test=readout +seed=7",
      "+test=baseline +seed=8",
      "+test=permit +seed=9",
      "+test=markers +seed=10",
      "+test=drain +seed=11",
      "+test=mask +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/reference_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/loss_processor_func.sdc",
      "constraints/loss_processor_shift.sdc"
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
