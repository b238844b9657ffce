{
  "top": "platypus_pal",
  "files": [
    "rtl/platypus_pal_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_control.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/register_port.sv",
    "rtl/register_bank.sv",
    "rtl/palette_registers.sv",
    "rtl/tile_loader.sv",
    "rtl/entry_distance.sv",
    "rtl/nearest_entry.sv",
    "rtl/escape_quantizer.sv",
    "rtl/word_staging.sv",
    "rtl/search_lane.sv",
    "rtl/search_array.sv",
    "rtl/run_refinement.sv",
    "rtl/escape_beat_queue.sv",
    "rtl/output_packer.sv",
    "rtl/recon_output.sv",
    "rtl/platypus_pal.sv"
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