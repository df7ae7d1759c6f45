rtl/common/clock_gate.sv
tests/engine/ICGx2_ASAP7_75t_L.sv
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
tests/engine/engine_tb.sv
