{
  "top": "platypus_pal",
  "files": [
    "build/eco3/rtl/platypus_pal_pkg.sv",
    "build/eco3/rtl/clock_gate.sv",
    "build/eco3/rtl/sync_cell.sv",
    "build/eco3/rtl/reset_sync.sv",
    "build/eco3/rtl/clock_control.sv",
    "build/eco3/rtl/sram_256x128.sv",
    "build/eco3/rtl/sram_256x32.sv",
    "build/eco3/rtl/register_port.sv",
    "build/eco3/rtl/register_bank.sv",
    "build/eco3/rtl/palette_registers.sv",
    "build/eco3/rtl/tile_loader.sv",
    "build/eco3/rtl/entry_distance.sv",
    "build/eco3/rtl/nearest_entry.sv",
    "build/eco3/rtl/escape_quantizer.sv",
    "build/eco3/rtl/word_staging.sv",
    "build/eco3/rtl/search_lane.sv",
    "build/eco3/rtl/search_array.sv",
    "build/eco3/rtl/run_refinement.sv",
    "build/eco3/rtl/escape_beat_queue.sv",
    "build/eco3/rtl/output_packer.sv",
    "build/eco3/rtl/recon_output.sv",
    "build/eco3/rtl/platypus_pal.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "ctrl_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "platypus_pal_tb",
    "files": [
      "tb/pal_model_pkg.sv",
      "tb/pal_stimulus_pkg.sv",
      "tb/pal_model_check_pkg.sv",
      "tb/platypus_pal_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=natural +seed=1",
      "+test=natural +seed=2",
      "+test=clustered +seed=1",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=core_reset +seed=1",
      "+test=core_reset +seed=2",
      "+test=ctrl_reset +seed=1",
      "+test=registers +seed=1",
      "+test=limits +seed=1",
      "+test=shift_random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/pal_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "unit_cycles_times_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
