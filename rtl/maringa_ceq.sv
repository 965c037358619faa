// Maringa-CEQ top level

module maringa_ceq
  import ceq_pkg::*;
#(
  parameter int LANES = LANES_DEFAULT
) (
  input  logic        clk_core,
  input  logic        clk_ring,
  input  logic        rst_core_n,
  input  logic        rst_ring_n,

  input  logic        smp_valid,
  input  logic        smp_frame,
  input  logic [31:0] smp_data,

  output logic        chip_valid,
  output logic [19:0] chip_data,
  input  logic        chip_ready,

  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_capture,
  input  logic        ring_update,
  output logic        ring_out,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // Resets
  logic core_rst_n;
  logic ring_rst_n;
  logic core_rst_ring_n;

  ceq_reset_sync u_rst_core (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  ceq_reset_sync u_rst_ring (
    .clk(clk_ring),
    .rst_in_n(rst_ring_n),
    .test_mode(test_mode),
    .rst_out_n(ring_rst_n)
  );

  // Copy the core reset to the ring clock for the ready synchronizer
  ceq_reset_sync u_rst_core_ring (
    .clk(clk_ring),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_ring_n)
  );

  // Configuration ring and core copy
  logic [CFG_W-1:0]    shadow;
  logic                update_toggle;
  logic                core_ready;
  logic [STATUS_W-1:0] status_hold;
  logic                status_toggle;
  logic                status_ack;

  logic        cfg_run;
  logic [12:0] cfg_code;
  logic [7:0]  cfg_load;
  logic [3:0]  cfg_sweeps;
  logic [9:0]  cfg_amp;
  logic        start;
  logic        stop;
  logic        preset_done;

  logic st_loaded;
  logic st_overrun;
  logic st_saturated;

  ceq_ring u_ring (
    .clk(clk_ring),
    .rst_n(ring_rst_n),
    .core_rst_n(core_rst_ring_n),
    .ring_in(ring_in),
    .ring_shift(ring_shift),
    .ring_capture(ring_capture),
    .ring_update(ring_update),
    .ring_out(ring_out),
    .shadow(shadow),
    .update_toggle(update_toggle),
    .core_ready(core_ready),
    .status_hold(status_hold),
    .status_toggle(status_toggle),
    .status_ack(status_ack)
  );

  ceq_config u_config (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .ring_rst_n(ring_rst_n),
    .shadow(shadow),
    .update_toggle(update_toggle),
    .core_ready(core_ready),
    .status_hold(status_hold),
    .status_toggle(status_toggle),
    .status_ack(status_ack),
    .preset_done(preset_done),
    .st_loaded(st_loaded),
    .st_overrun(st_overrun),
    .st_saturated(st_saturated),
    .cfg_run(cfg_run),
    .cfg_code(cfg_code),
    .cfg_load(cfg_load),
    .cfg_sweeps(cfg_sweeps),
    .cfg_amp(cfg_amp),
    .start(start),
    .stop(stop)
  );

  // Input, writer and chip buffer
  logic        wr_req;
  logic        wr_bank;
  logic [7:0]  wr_addr;
  logic [31:0] wr_data_a0;
  logic [31:0] wr_data_a1;
  logic        wr_gnt;
  logic [15:0] fill_chip;
  logic        blk_done;
  logic        unused_running;
  logic [35:0] code_state [0:3];

  ceq_input u_input (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cfg_run(cfg_run),
    .cfg_code(cfg_code),
    .start(start),
    .stop(stop),
    .preset_done(preset_done),
    .smp_valid(smp_valid),
    .smp_frame(smp_frame),
    .smp_data(smp_data),
    .wr_req(wr_req),
    .wr_bank(wr_bank),
    .wr_addr(wr_addr),
    .wr_data_a0(wr_data_a0),
    .wr_data_a1(wr_data_a1),
    .wr_gnt(wr_gnt),
    .fill_chip(fill_chip),
    .blk_done(blk_done),
    .running(unused_running),
    .code_state(code_state)
  );

  logic        eq_rd_en;
  logic        eq_rd_bank;
  logic [7:0]  eq_rd_addr;
  logic [31:0] eq_rd_data_a0;
  logic [31:0] eq_rd_data_a1;
  logic        est_rd_req;
  logic        est_rd_bank;
  logic [7:0]  est_rd_addr;
  logic        est_rd_gnt;
  logic [31:0] est_rd_data_a0;
  logic [31:0] est_rd_data_a1;

  ceq_chip_buffer u_chip_buffer (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .wr_req(wr_req),
    .wr_bank(wr_bank),
    .wr_addr(wr_addr),
    .wr_data_a0(wr_data_a0),
    .wr_data_a1(wr_data_a1),
    .wr_gnt(wr_gnt),
    .eq_rd_en(eq_rd_en),
    .eq_rd_bank(eq_rd_bank),
    .eq_rd_addr(eq_rd_addr),
    .eq_rd_data_a0(eq_rd_data_a0),
    .eq_rd_data_a1(eq_rd_data_a1),
    .est_rd_req(est_rd_req),
    .est_rd_bank(est_rd_bank),
    .est_rd_addr(est_rd_addr),
    .est_rd_gnt(est_rd_gnt),
    .est_rd_data_a0(est_rd_data_a0),
    .est_rd_data_a1(est_rd_data_a1)
  );

  // Estimator and estimate memory
  logic        em_req;
  logic        em_we;
  logic [7:0]  em_addr;
  logic [47:0] em_wdata;
  logic        em_gnt;
  logic [47:0] em_rdata;
  logic        sm_req;
  logic [7:0]  sm_addr;
  logic [47:0] sm_rdata;
  logic        et_req;
  logic        et_we;
  logic [7:0]  et_addr;
  logic [23:0] et_wdata;
  logic        et_gnt;
  logic [23:0] et_rdata;
  logic        est_done;
  logic        est_block0;

  ceq_estimator u_estimator (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .start(start),
    .stop(stop),
    .blk_done(blk_done),
    .code_state(code_state),
    .est_rd_req(est_rd_req),
    .est_rd_bank(est_rd_bank),
    .est_rd_addr(est_rd_addr),
    .est_rd_gnt(est_rd_gnt),
    .est_rd_data_a0(est_rd_data_a0),
    .est_rd_data_a1(est_rd_data_a1),
    .em_req(em_req),
    .em_we(em_we),
    .em_addr(em_addr),
    .em_wdata(em_wdata),
    .em_gnt(em_gnt),
    .em_rdata(em_rdata),
    .et_req(et_req),
    .et_we(et_we),
    .et_addr(et_addr),
    .et_wdata(et_wdata),
    .et_gnt(et_gnt),
    .et_rdata(et_rdata),
    .est_done(est_done),
    .est_block0(est_block0)
  );

  ceq_est_memory u_est_memory (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .em_req(em_req),
    .em_we(em_we),
    .em_addr(em_addr),
    .em_wdata(em_wdata),
    .em_gnt(em_gnt),
    .em_rdata(em_rdata),
    .sm_req(sm_req),
    .sm_addr(sm_addr),
    .sm_rdata(sm_rdata)
  );

  // Solver
  logic        sd_req;
  logic        sd_we;
  logic [7:0]  sd_addr;
  logic [23:0] sd_wdata;
  logic        sd_gnt;
  logic [23:0] sd_rdata;
  logic        sl_req;
  logic [5:0]  sl_addr;
  logic        sl_gnt;
  logic        sol_ready;
  logic        sol_ok;
  logic        load_req;
  logic        ld_valid;
  logic [5:0]  ld_index;
  logic [23:0] ld_coef;
  logic [23:0] ld_chan;
  logic [59:0] ld_gain;
  logic        ld_done;

  ceq_solver u_solver (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .start(start),
    .stop(stop),
    .cfg_load(cfg_load),
    .cfg_sweeps(cfg_sweeps),
    .est_done(est_done),
    .est_block0(est_block0),
    .sm_req(sm_req),
    .sm_addr(sm_addr),
    .sm_rdata(sm_rdata),
    .sd_req(sd_req),
    .sd_we(sd_we),
    .sd_addr(sd_addr),
    .sd_wdata(sd_wdata),
    .sd_gnt(sd_gnt),
    .sd_rdata(sd_rdata),
    .sl_req(sl_req),
    .sl_addr(sl_addr),
    .sl_gnt(sl_gnt),
    .sol_ready(sol_ready),
    .sol_ok(sol_ok),
    .load_req(load_req),
    .ld_valid(ld_valid),
    .ld_index(ld_index),
    .ld_coef(ld_coef),
    .ld_chan(ld_chan),
    .ld_gain(ld_gain),
    .ld_done(ld_done),
    .st_saturated(st_saturated)
  );

  // Chip pipeline
  logic             p1_valid;
  logic [15:0]      p1_chip;
  logic [19:0]      p1_data;
  logic             p2_valid;
  logic [15:0]      p2_chip;
  logic [23:0]      p2_i;
  logic [23:0]      p2_q;
  logic [15:0]      dec_chip;
  logic [2:0]       fifo_level;
  logic [15:0]      pass_start_chip;

  logic [LANES-1:0] stall_lane;
  logic [LANES-1:0] flush_lane;
  logic             stall_bcast;
  logic             flush_bcast;
  logic             stall_regen;
  logic             flush_regen;
  logic             stall_out;
  logic             flush_out;
  logic             restart_out;

  logic             bcast_load;
  logic             bcast_pass;
  logic [15:0]      bcast_chip;
  logic             bcast_emit;
  logic             bc_valid;
  logic             bc_pass;
  logic [15:0]      bc_chip;
  logic             bc_emit;
  logic [63:0]      bc_sample;

  logic             rg_prep;
  logic [5:0]       rg_addr;
  logic             rg_busy;
  logic [159:0]     rg_sub;
  logic [47:0]      rg_add;

  ceq_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .start(start),
    .stop(stop),
    .fill_chip(fill_chip),
    .sol_ready(sol_ready),
    .sol_ok(sol_ok),
    .ld_done(ld_done),
    .dec_chip(dec_chip),
    .fifo_level(fifo_level),
    .p2_valid(p2_valid),
    .rg_busy(rg_busy),
    .eq_rd_en(eq_rd_en),
    .eq_rd_bank(eq_rd_bank),
    .eq_rd_addr(eq_rd_addr),
    .load_req(load_req),
    .st_loaded(st_loaded),
    .st_overrun(st_overrun),
    .stall_lane(stall_lane),
    .flush_lane(flush_lane),
    .stall_bcast(stall_bcast),
    .flush_bcast(flush_bcast),
    .stall_regen(stall_regen),
    .flush_regen(flush_regen),
    .stall_out(stall_out),
    .flush_out(flush_out),
    .restart_out(restart_out),
    .bcast_load(bcast_load),
    .bcast_pass(bcast_pass),
    .bcast_chip(bcast_chip),
    .bcast_emit(bcast_emit),
    .rg_prep(rg_prep),
    .rg_addr(rg_addr),
    .pass_start_chip(pass_start_chip)
  );

  ceq_broadcast u_broadcast (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .stall(stall_bcast),
    .flush(flush_bcast),
    .bcast_load(bcast_load),
    .bcast_pass(bcast_pass),
    .bcast_chip(bcast_chip),
    .bcast_emit(bcast_emit),
    .eq_rd_data_a0(eq_rd_data_a0),
    .eq_rd_data_a1(eq_rd_data_a1),
    .rg_sub(rg_sub),
    .bc_valid(bc_valid),
    .bc_pass(bc_pass),
    .bc_chip(bc_chip),
    .bc_emit(bc_emit),
    .bc_sample(bc_sample)
  );

  ceq_lane_row #(
    .LANES(LANES)
  ) u_lane_row (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .stall_lane(stall_lane),
    .flush_lane(flush_lane),
    .bc_valid(bc_valid),
    .bc_pass(bc_pass),
    .bc_chip(bc_chip),
    .bc_emit(bc_emit),
    .bc_sample(bc_sample),
    .ld_valid(ld_valid),
    .ld_index(ld_index),
    .ld_coef(ld_coef),
    .eq_rd_en(eq_rd_en),
    .p1_valid(p1_valid),
    .p1_chip(p1_chip),
    .p1_data(p1_data),
    .p2_valid(p2_valid),
    .p2_chip(p2_chip),
    .p2_i(p2_i),
    .p2_q(p2_q)
  );

  logic        dr_req;
  logic [5:0]  dr_addr;
  logic [11:0] dr_data;

  ceq_regenerator #(
    .LANES(LANES)
  ) u_regenerator (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .start(start),
    .stall(stall_regen),
    .flush(flush_regen),
    .rg_prep(rg_prep),
    .rg_addr(rg_addr),
    .bcast_load(bcast_load),
    .bcast_pass(bcast_pass),
    .ld_valid(ld_valid),
    .ld_index(ld_index),
    .ld_chan(ld_chan),
    .ld_gain(ld_gain),
    .cfg_amp(cfg_amp),
    .dr_req(dr_req),
    .dr_addr(dr_addr),
    .dr_data(dr_data),
    .rg_sub(rg_sub),
    .rg_add(rg_add),
    .rg_busy(rg_busy)
  );

  ceq_output u_output (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .stall(stall_out),
    .flush(flush_out),
    .restart(restart_out),
    .start(start),
    .stop(stop),
    .pass_start_chip(pass_start_chip),
    .p2_valid(p2_valid),
    .p2_chip(p2_chip),
    .p2_i(p2_i),
    .p2_q(p2_q),
    .rg_add(rg_add),
    .chip_ready(chip_ready),
    .chip_valid(chip_valid),
    .chip_data(chip_data),
    .fifo_level(fifo_level)
  );

  // Despreader and the decision memory, which also holds the estimate's channel taps
  logic        dm_we;
  logic [5:0]  dm_addr;
  logic [11:0] dm_wdata;
  logic        dm_gnt;

  ceq_despreader u_despreader (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .start(start),
    .stop(stop),
    .code_state(code_state),
    .p1_valid(p1_valid),
    .p1_chip(p1_chip),
    .p1_data(p1_data),
    .dm_we(dm_we),
    .dm_addr(dm_addr),
    .dm_wdata(dm_wdata),
    .dm_gnt(dm_gnt),
    .dec_chip(dec_chip)
  );

  ceq_dec_memory u_dec_memory (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .dr_req(dr_req),
    .dr_addr(dr_addr),
    .dr_data(dr_data),
    .sl_req(sl_req),
    .sl_addr(sl_addr),
    .sl_gnt(sl_gnt),
    .dm_we(dm_we),
    .dm_addr(dm_addr),
    .dm_wdata(dm_wdata),
    .dm_gnt(dm_gnt),
    .sd_req(sd_req),
    .sd_we(sd_we),
    .sd_addr(sd_addr),
    .sd_wdata(sd_wdata),
    .sd_gnt(sd_gnt),
    .sd_rdata(sd_rdata),
    .et_req(et_req),
    .et_we(et_we),
    .et_addr(et_addr),
    .et_wdata(et_wdata),
    .et_gnt(et_gnt),
    .et_rdata(et_rdata)
  );

  // Tie off scan until the chains are stitched after placement
  logic [8:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = '0;

endmodule
