{
  "top": "mta",
  "files": [
    "rtl/mta_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_ctrl.sv",
    "rtl/time_base.sv",
    "rtl/sram_map.sv",
    "rtl/sram_bank.sv",
    "rtl/sram_word.sv",
    "rtl/can_crc.sv",
    "rtl/can_destuffer.sv",
    "rtl/can_bit_timing.sv",
    "rtl/can_frame_decoder.sv",
    "rtl/can_rx.sv",
    "rtl/can_merge.sv",
    "rtl/pdu_input.sv",
    "rtl/deadline_scan.sv",
    "rtl/event_arbiter.sv",
    "rtl/id_map.sv",
    "rtl/prefix_adder.sv",
    "rtl/timing_unit.sv",
    "rtl/route_table.sv",
    "rtl/route_correlator.sv",
    "rtl/event_buffer.sv",
    "rtl/config_ring.sv",
    "rtl/core_station.sv",
    "rtl/mta.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mta_tb",
    "files": [
      "tb/can_frame_pkg.sv",
      "tb/can_bus_driver.sv",
      "tb/clock_reset_gen.sv",
      "tb/pdu_driver.sv",
      "tb/event_monitor.sv",
      "tb/ring_host.sv",
      "model/mta_model.sv",
      "tb/mta_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/map_keys.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=same_entry",
      "+test=can_formats",
      "+test=map_full",
      "+test=correlator",
      "+test=deadline",
      "+test=backpressure",
      "+test=ring",
      "+test=resets",
      "+test=link_resets",
      "+test=can_channels",
      "+test=hard_sync"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/mta_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mta/config.mk",
    "sdc": [
      "constraints/mta_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_accepted_events_per_1000_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}