// Chip step sequencer and stall

module ceq_sequencer
  import ceq_pkg::*;
#(
  parameter int LANES = LANES_DEFAULT
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic             stop,
  input  logic [15:0]      fill_chip,
  input  logic             sol_ready,
  input  logic             sol_ok,
  input  logic             ld_done,
  input  logic [15:0]      dec_chip,
  input  logic [2:0]       fifo_level,
  input  logic             p2_valid,
  input  logic             rg_busy,
  output logic             eq_rd_en,
  output logic             eq_rd_bank,
  output logic [7:0]       eq_rd_addr,
  output logic             load_req,
  output logic             st_loaded,
  output logic             st_overrun,
  output logic [LANES-1:0] stall_lane,
  output logic [LANES-1:0] flush_lane,
  output logic             stall_bcast,
  output logic             flush_bcast,
  output logic             stall_regen,
  output logic             flush_regen,
  output logic             stall_out,
  output logic             flush_out,
  output logic             restart_out,
  output logic             bcast_load,
  output logic             bcast_pass,
  output logic [15:0]      bcast_chip,
  output logic             bcast_emit,
  output logic             rg_prep,
  output logic [5:0]       rg_addr,
  output logic [15:0]      pass_start_chip
);

  localparam int RUN = (TAPS + LANES - 1) / LANES;
  localparam int STEP = 2 * RUN;
  localparam int DRAIN = 4;
  localparam logic [15:0] FIRST_STEP = 16'(FIRST_STEP_CHIP);

  // Load points: chip 504, then 256 (10s + 15) - 8 for slot s
  localparam logic [15:0] FIRST_LOAD_GAP = 16'(15 * CHIPS_PER_BLOCK - 8 - FIRST_STEP_CHIP);
  localparam logic [15:0] SLOT_CHIPS = 16'(BLOCKS_PER_SLOT * CHIPS_PER_BLOCK);

  logic stall;
  logic stall_seq;
  logic flush_all;
  logic flush_restart;
  logic flush_seq;
  logic advance;

  assign advance = !stall_seq;

  // Run state
  logic        running;
  logic [15:0] run_start;
  logic [15:0] next_load;
  logic        first_load;
  logic        load_wait;
  logic        load_ok;
  logic        overrun_hit;
  logic [7:0]  overrun_block;
  logic        drop_hit;
  logic        flush_busy;

  // Chip step engine, frozen by the stall
  logic        in_step;
  logic [4:0]  phase;
  logic [15:0] step_chip;
  logic [15:0] next_chip;
  logic [6:0]  run_steps;
  logic        step_pass2;
  logic        step_emit1;
  logic        step_emit2;
  logic        prep_done;
  logic        prep_solo;
  logic [2:0]  drain;
  logic [2:0]  in_flight;

  // Conditions on the next chip step
  logic        pass2_next;
  logic        pass2_after;
  logic        emit1_next;
  logic        emit2_next;
  logic [15:0] fill_ahead;
  logic [15:0] code_ahead;
  logic [3:0]  outstanding;
  logic        pace_ok;
  logic        load_due;
  logic        load_due_after;
  logic        code_ok;
  logic        room_ok;
  logic        boundary;
  logic        drained;
  logic        prep_ready;

  assign pass2_next = run_steps >= 7'(PASS2_LAG);
  assign pass2_after = run_steps >= 7'(PASS2_LAG - 1);
  assign emit1_next = run_steps >= 7'(SPAN - 1);
  assign emit2_next = run_steps >= 7'(PASS2_LAG + SPAN - 1);
  assign fill_ahead = fill_chip - next_chip;
  assign code_ahead = dec_chip - next_chip + 16'(PASS2_LAG - 9);
  assign outstanding = 4'(fifo_level) + 4'(in_flight) + 4'd1;

  // Step j waits for the writer to complete chip j + 256
  assign pace_ok = !fill_ahead[15] && (fill_ahead >= 16'(CHIPS_PER_BLOCK + 1));
  assign load_due = 16'(next_chip - next_load) < 16'h8000;
  assign load_due_after = 16'(next_chip + 16'd1 - next_load) < 16'h8000;

  // The prep in step j reads code sum j - 55 for the pass-2 broadcast of step j + 1
  assign code_ok = !pass2_after || (!code_ahead[15] && (code_ahead != 16'd0));
  assign room_ok = !emit2_next || (outstanding <= 4'(FIFO_DEPTH));
  assign boundary = !in_step || (phase == 5'(STEP - 1));
  assign drained = drain >= 3'(DRAIN);
  assign prep_ready = !pass2_next || (prep_done && !(prep_solo && rg_busy));

  logic pace_ok_q;
  logic load_due_q;
  logic code_ok_q;
  logic room_ok_q;
  logic hold_room;
  logic hold_code;
  logic hold_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pace_ok_q <= 1'b0;
      load_due_q <= 1'b0;
      code_ok_q <= 1'b0;
      room_ok_q <= 1'b0;
      hold_room <= 1'b0;
      hold_code <= 1'b0;
      hold_load <= 1'b0;
      stall <= 1'b0;
    end else begin
      pace_ok_q <= pace_ok;
      load_due_q <= load_due;
      code_ok_q <= code_ok;
      room_ok_q <= room_ok;

      // Stall causes: no room for the next chip, a load point not yet loaded, a missing code sum
      hold_room <= running && boundary && pace_ok && !room_ok;
      hold_load <= running && !in_step && load_due && drained;
      hold_code <= running && boundary && pace_ok && !code_ok;
      stall <= hold_room || hold_load || hold_code;
    end
  end

  // One stall and flush copy a region, kept apart for placement
  (* keep *) logic stall_copy_seq;
  (* keep *) logic flush_copy_seq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_copy_seq <= 1'b0;
      flush_copy_seq <= 1'b0;
      stall_lane <= '0;
      flush_lane <= '0;
      stall_bcast <= 1'b0;
      flush_bcast <= 1'b0;
      stall_regen <= 1'b0;
      flush_regen <= 1'b0;
      stall_out <= 1'b0;
      flush_out <= 1'b0;
      restart_out <= 1'b0;
    end else begin
      stall_copy_seq <= stall;
      flush_copy_seq <= flush_all;
      stall_lane <= {LANES{stall}};
      flush_lane <= {LANES{flush_all}};
      stall_bcast <= stall;
      flush_bcast <= flush_all;
      stall_regen <= stall;
      flush_regen <= flush_all;
      stall_out <= stall;
      flush_out <= flush_all;
      restart_out <= flush_restart;
    end
  end

  assign stall_seq = stall_copy_seq;
  assign flush_seq = flush_copy_seq;

  // Next pass-2 broadcast, whose chip the writer must not overwrite
  logic [15:0] pass2_chip;
  logic [15:0] overrun_ahead;
  logic        overrun_now;

  assign pass2_chip = (in_step && (phase < 5'(RUN)) && step_pass2) ? step_chip - 16'(PASS2_LAG)
                    : pass2_next ? next_chip - 16'(PASS2_LAG)
                    : run_start;
  assign overrun_ahead = fill_chip - pass2_chip;
  assign flush_busy = overrun_hit || drop_hit || flush_all || flush_seq;
  assign overrun_now = running && !load_wait && !flush_busy && !overrun_ahead[15]
                    && (overrun_ahead >= 16'(2 * CHIPS_PER_BLOCK));

  // A load point without weights, other than an accepted first one, waits until
  // the writer paces its chip step, so that a drop never sends zero chips ahead
  // of the air and the weights-loaded bit rises at the step
  logic load_allowed;

  assign load_allowed = pace_ok || (first_load ? sol_ok : st_loaded);

  // Run control, loads, overrun and drop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      run_start <= FIRST_STEP;
      pass_start_chip <= FIRST_STEP + 16'd8;
      next_load <= FIRST_STEP;
      first_load <= 1'b1;
      load_wait <= 1'b0;
      load_ok <= 1'b0;
      load_req <= 1'b0;
      st_loaded <= 1'b0;
      st_overrun <= 1'b0;
      overrun_hit <= 1'b0;
      overrun_block <= '0;
      drop_hit <= 1'b0;
      flush_all <= 1'b0;
      flush_restart <= 1'b0;
    end else begin
      overrun_hit <= overrun_now;
      if (overrun_now) begin
        overrun_block <= fill_chip[15:8];
      end
      flush_all <= start || (stop && running) || overrun_hit || drop_hit;
      flush_restart <= (overrun_hit || drop_hit) && !start && !stop;
      st_overrun <= overrun_hit && !start && !stop;
      load_req <= 1'b0;
      drop_hit <= 1'b0;

      if (start) begin
        running <= 1'b1;
        run_start <= FIRST_STEP;
        pass_start_chip <= FIRST_STEP + 16'd8;
        next_load <= FIRST_STEP;
        first_load <= 1'b1;
        load_wait <= 1'b0;
        st_loaded <= 1'b0;
      end else if (stop) begin
        running <= 1'b0;
        load_wait <= 1'b0;
      end else begin
        // Restart both passes at the block the writer is filling
        if (overrun_hit) begin
          run_start <= {overrun_block, 8'd0} - 16'd8;
          pass_start_chip <= {overrun_block, 8'd0};
        end

        // Restart both passes at the next load point after a drop
        if (drop_hit) begin
          run_start <= next_load;
          pass_start_chip <= next_load + 16'd8;
        end

        // Load at the point, once the pipeline has drained and the solve has ended
        if (!load_wait) begin
          if (running && !in_step && load_due && drained && sol_ready && !flush_busy && load_allowed) begin
            load_req <= 1'b1;
            load_wait <= 1'b1;
            load_ok <= sol_ok;
          end
        end else if (ld_done) begin
          load_wait <= 1'b0;
          next_load <= next_load + (first_load ? FIRST_LOAD_GAP : SLOT_CHIPS);
          first_load <= 1'b0;
          // A rejected solve before the first weights drops both passes
          if (load_ok) begin
            st_loaded <= 1'b1;
          end else if (!st_loaded) begin
            drop_hit <= 1'b1;
          end
        end
      end
    end
  end

  // Start a chip step when the writer, the load, the prep, the code sums and the FIFO allow
  logic go;
  logic solo_now;
  logic read_now;
  logic [8:0]  read_chip;
  logic [4:0]  phase_next;

  assign go = advance && boundary && running && !flush_busy && pace_ok_q && !load_due_q && !load_due
           && code_ok_q && room_ok_q && prep_ready;
  assign solo_now = advance && !in_step && running && !flush_busy && !load_due && !load_wait
                 && pass2_next && !prep_done && !rg_busy;
  assign read_now = go || (advance && in_step && (phase == 5'(RUN - 1)) && step_pass2);
  assign read_chip = 9'(go ? next_chip : step_chip - 16'(PASS2_LAG));
  assign phase_next = go ? 5'd0 : phase + 5'd1;

  // Issue each read once, even when the stall rises behind it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_rd_en <= 1'b0;
      eq_rd_bank <= 1'b0;
      eq_rd_addr <= '0;
    end else begin
      eq_rd_en <= read_now && !flush_seq;
      if (read_now) begin
        eq_rd_bank <= read_chip[8];
        eq_rd_addr <= read_chip[7:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_step <= 1'b0;
      phase <= '0;
      step_chip <= '0;
      next_chip <= FIRST_STEP;
      run_steps <= '0;
      step_pass2 <= 1'b0;
      step_emit1 <= 1'b0;
      step_emit2 <= 1'b0;
      prep_done <= 1'b0;
      prep_solo <= 1'b0;
      drain <= 3'(DRAIN);
      in_flight <= '0;
      bcast_load <= 1'b0;
      bcast_pass <= 1'b0;
      bcast_chip <= '0;
      bcast_emit <= 1'b0;
      rg_prep <= 1'b0;
      rg_addr <= '0;
    end else if (flush_seq) begin
      in_step <= 1'b0;
      next_chip <= run_start;
      run_steps <= '0;
      prep_done <= 1'b0;
      prep_solo <= 1'b0;
      drain <= 3'(DRAIN);
      in_flight <= '0;
      bcast_load <= 1'b0;
      rg_prep <= 1'b0;
    end else if (advance) begin
      in_flight <= in_flight + 3'(go && emit2_next) - 3'(p2_valid);
      rg_prep <= 1'b0;

      if (go) begin
        in_step <= 1'b1;
        phase <= 5'd0;
        step_chip <= next_chip;
        next_chip <= next_chip + 16'd1;
        run_steps <= (run_steps == 7'h7f) ? run_steps : run_steps + 7'd1;
        step_pass2 <= pass2_next;
        step_emit1 <= emit1_next;
        step_emit2 <= emit2_next;
        drain <= '0;
        prep_solo <= 1'b0;

        // Prepare the cleaning of the next step's pass 2, unless a load comes first
        prep_done <= pass2_after && !load_due_after;
        if (pass2_after && !load_due_after) begin
          rg_prep <= 1'b1;
          rg_addr <= 6'(next_chip + 16'd1 - 16'(PASS2_LAG) + 16'd8);
        end
      end else if (boundary) begin
        in_step <= 1'b0;
        if (!in_step && !drained) begin
          drain <= drain + 3'd1;
        end

        // After a load, prepare the cleaning on its own and wait for it
        if (solo_now) begin
          rg_prep <= 1'b1;
          rg_addr <= 6'(next_chip - 16'(PASS2_LAG) + 16'd8);
          prep_done <= 1'b1;
          prep_solo <= 1'b1;
        end
      end else begin
        phase <= phase + 5'd1;
      end

      // Load the broadcast register two cycles after each read
      bcast_load <= 1'b0;
      if (in_step && !go && (phase_next == 5'd2)) begin
        bcast_load <= 1'b1;
        bcast_pass <= 1'b0;
        bcast_chip <= step_chip;
        bcast_emit <= step_emit1;
      end else if (in_step && !go && (phase_next == 5'(RUN + 2)) && step_pass2) begin
        bcast_load <= 1'b1;
        bcast_pass <= 1'b1;
        bcast_chip <= step_chip - 16'(PASS2_LAG);
        bcast_emit <= step_emit2;
      end
    end
  end

endmodule
