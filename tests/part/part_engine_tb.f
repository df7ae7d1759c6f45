rtl/common/ssu_pkg.sv
rtl/common/clock_gate.sv
rtl/common/test_mux.sv
tb/models/test_mux_cells.sv
rtl/memory/sram_256x128.sv
rtl/memory/sram_256x64.sv
rtl/memory/sram_64x256.sv
models/fakeram7_64x256.sv
tests/part/fakeram_256x128.sv
tests/part/fakeram_256x64.sv
tests/part/ICGx2_ASAP7_75t_L.sv
rtl/part/pair_queue.sv
rtl/part/port_queue.sv
rtl/part/site_step.sv
rtl/part/slot_decode.sv
rtl/part/site_walker.sv
rtl/part/link_locator.sv
rtl/part/link_bank.sv
rtl/part/link_banks.sv
rtl/part/halo_store.sv
rtl/part/link_input.sv
rtl/part/halo_request.sv
rtl/part/link_fetch.sv
rtl/part/halo_service.sv
rtl/part/writeback_fifo.sv
rtl/part/sweep_control.sv
rtl/part/ssu_part.sv
rtl/engine/engine_program_pkg.sv
rtl/engine/complex_multiplier.sv
rtl/engine/product_lane.sv
rtl/engine/operand_store.sv
rtl/engine/staple_sums.sv
rtl/engine/coefficient_multiplier.sv
rtl/engine/coefficient_root.sv
rtl/engine/coefficient_cordic.sv
rtl/engine/coefficient_unit.sv
rtl/engine/smear_engine.sv
tests/part/part_bench_pkg.sv
tests/part/part_tb.sv
