{
  "top": "ssu_top",
  "files": [
    "rtl/common/ssu_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_bits.sv",
    "rtl/common/test_mux.sv",
    "rtl/memory/sram_256x128.sv",
    "rtl/memory/sram_256x64.sv",
    "rtl/memory/sram_64x256.sv",
    "rtl/engine/engine_program_pkg.sv",
    "rtl/engine/coefficient_cordic.sv",
    "rtl/engine/coefficient_multiplier.sv",
    "rtl/engine/coefficient_root.sv",
    "rtl/engine/coefficient_unit.sv",
    "rtl/engine/complex_multiplier.sv",
    "rtl/engine/operand_store.sv",
    "rtl/engine/product_lane.sv",
    "rtl/engine/smear_engine.sv",
    "rtl/engine/staple_sums.sv",
    "rtl/part/halo_request.sv",
    "rtl/part/halo_service.sv",
    "rtl/part/halo_store.sv",
    "rtl/part/link_bank.sv",
    "rtl/part/link_banks.sv",
    "rtl/part/link_fetch.sv",
    "rtl/part/link_input.sv",
    "rtl/part/link_locator.sv",
    "rtl/part/pair_queue.sv",
    "rtl/part/port_queue.sv",
    "rtl/part/site_step.sv",
    "rtl/part/site_walker.sv",
    "rtl/part/slot_decode.sv",
    "rtl/part/ssu_part.sv",
    "rtl/part/sweep_control.sv",
    "rtl/part/writeback_fifo.sv",
    "rtl/top/config_decoder.sv",
    "rtl/top/core_reset.sv",
    "rtl/top/crossbar_input.sv",
    "rtl/top/crossbar_output.sv",
    "rtl/top/crossing_fifo.sv",
    "rtl/top/fabric_port.sv",
    "rtl/top/halo_crossbar.sv",
    "rtl/top/packet_decoder.sv",
    "rtl/top/packet_encoder.sv",
    "rtl/top/partition_control.sv",
    "rtl/top/request_queue.sv",
    "rtl/top/round_robin.sv",
    "rtl/top/sequencer_port.sv",
    "rtl/top/ssu_top.sv",
    "rtl/top/sweep_barrier.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.689,
      "target_ns": 0.689
    },
    {
      "port": "fabric_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ssu_top_tb",
    "files": [
      "tb/ssu_tb_pkg.sv",
      "tb/ssu_fabric_model.sv",
      "tb/ssu_sequencer_model.sv",
      "tb/ssu_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=small +case=small_2222 +scan_mode=1 +watchdog_us=60",
      "+test=span +unused_fields=1",
      "+test=small +case=slab_4222",
      "+test=multi",
      "+test=backpressure,constant",
      "+test=stray,late_start",
      "+test=resets +kind=core",
      "+test=resets +kind=fabric",
      "+test=resets +kind=both",
      "+test=resets +kind=phase",
      "+test=config",
      "+test=workload +multipliers=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/lattice.py",
  "macros": [
    "ssu_part",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "constraints/ssu_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "link_multiplier_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
