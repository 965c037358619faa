rtl/ceq_pkg.sv
rtl/ceq_sync.sv
rtl/ceq_reset_sync.sv
rtl/ceq_clock_gate.sv
rtl/ceq_latch_array.sv
rtl/ceq_sram_256x32.sv
rtl/ceq_sram_256x48.sv
rtl/ceq_scrambler.sv
rtl/ceq_ring.sv
rtl/ceq_config.sv
rtl/ceq_code_preset.sv
rtl/ceq_input.sv
rtl/ceq_chip_buffer.sv
rtl/ceq_est_lags.sv
rtl/ceq_est_rmw.sv
rtl/ceq_estimator.sv
rtl/ceq_est_memory.sv
rtl/ceq_solver_norm.sv
rtl/ceq_solver_recip.sv
rtl/ceq_solver.sv
rtl/ceq_sequencer.sv
rtl/ceq_broadcast.sv
rtl/ceq_lane.sv
rtl/ceq_lane_row.sv
rtl/ceq_regenerator.sv
rtl/ceq_output.sv
rtl/ceq_despreader.sv
rtl/ceq_dec_memory.sv
rtl/maringa_ceq.sv
