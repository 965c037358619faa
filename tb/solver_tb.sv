// Solver unit bench

`timescale 1ns/1ps

module solver_tb;

  real core_period = 7.233;
  int unsigned seed = 1;
  int unsigned prng_state;
  int errors = 0;
  longint cycle = 0;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  // Solver controls, driven as the configuration, estimator and sequencer would
  logic        scan_en = 1'b0;
  logic        start = 1'b0;
  logic        stop = 1'b0;
  logic [7:0]  cfg_load = 8'd128;
  logic [3:0]  cfg_sweeps = 4'd4;
  logic        est_done = 1'b0;
  logic        est_block0 = 1'b0;
  logic        load_req = 1'b0;

  logic        sm_req;
  logic [7:0]  sm_addr;
  logic [47:0] sm_rdata;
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
  logic        ld_valid;
  logic [5:0]  ld_index;
  logic [23:0] ld_coef;
  logic [23:0] ld_chan;
  logic [59:0] ld_gain;
  logic        ld_done;
  logic        st_saturated;

  // Estimator ports of the two memories
  logic        em_req = 1'b0;
  logic        em_we = 1'b0;
  logic [7:0]  em_addr = '0;
  logic [47:0] em_wdata = '0;
  logic        em_gnt;
  logic [47:0] em_rdata;
  logic        et_req = 1'b0;
  logic        et_we = 1'b0;
  logic [7:0]  et_addr = '0;
  logic [23:0] et_wdata = '0;
  logic        et_gnt;
  logic [23:0] et_rdata;

  // Regenerator and despreader ports, driven at random
  logic        dr_req = 1'b0;
  logic [5:0]  dr_addr = '0;
  logic [11:0] dr_data;
  logic        dm_we = 1'b0;
  logic [5:0]  dm_addr = '0;
  logic [11:0] dm_wdata = '0;
  logic        dm_gnt;

  ceq_solver u_solver (
    .clk(clk),
    .rst_n(rst_n),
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

  ceq_est_memory u_est_memory (
    .clk(clk),
    .rst_n(rst_n),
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

  ceq_dec_memory u_dec_memory (
    .clk(clk),
    .rst_n(rst_n),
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

  // Clock
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0) clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Draw from a fixed generator, so that every simulator sees the same case
  function automatic int unsigned draw();
    prng_state = prng_state ^ (prng_state << 13);
    prng_state = prng_state ^ (prng_state >> 17);
    prng_state = prng_state ^ (prng_state << 5);
    return prng_state;
  endfunction

  function automatic int draw_range(int low, int high);
    return low + int'(draw() % (high - low + 1));
  endfunction

  // Arithmetic of the specification
  function automatic longint rnd(longint v, int n);
    if (n == 0) begin
      return v;
    end
    return (v + (64'sd1 <<< (n - 1))) >>> n;
  endfunction

  function automatic longint sat(longint v, int width);
    longint high;
    longint low;
    high = (64'sd1 <<< (width - 1)) - 1;
    low = -(64'sd1 <<< (width - 1));
    if (v > high) begin
      return high;
    end
    if (v < low) begin
      return low;
    end
    return v;
  endfunction

  function automatic longint magnitude(longint v);
    return v < 0 ? -v : v;
  endfunction

  function automatic longint signed24(logic [23:0] v);
    return longint'($signed(v));
  endfunction

  function automatic int tap_index(int s, int o);
    return 32 * (s / 2) + 2 * o + (s % 2);
  endfunction

  // Estimate that the bench writes, as the estimator would
  longint lag_i [256];
  longint lag_q [256];
  longint tap_i [4][16];
  longint tap_q [4][16];

  // Reference iterate, kept from solve to solve as the solver keeps its own
  longint w_i [64];
  longint w_q [64];

  // Expected outcome of a solve
  bit     exp_failed;
  bit     exp_saturated;
  int     exp_exponent;
  int     exp_writes;
  int     exp_row [];
  longint exp_val_i [];
  longint exp_val_q [];
  longint exp_v_i [64];
  longint exp_v_q [64];
  longint exp_g_i [64];
  longint exp_g_q [64];
  longint exp_gain_i;
  longint exp_gain_q;
  int     exp_zeroed;

  // Normalized estimate words of the solve
  int     norm_e;
  longint nrm_i [256];
  longint nrm_q [256];

  function automatic longint nrm(longint v);
    if (norm_e >= 0) begin
      return sat(rnd(v, norm_e), 16);
    end
    return sat(v * (64'sd1 <<< (-norm_e)), 16);
  endfunction

  // Whether nrm changes a value by saturating it
  function automatic bit nrm_clips(longint v);
    longint exact;
    exact = norm_e >= 0 ? rnd(v, norm_e) : v * (64'sd1 <<< (-norm_e));
    return exact != sat(exact, 16);
  endfunction

  // Size of a tap: the larger part plus half the smaller, rounded down
  function automatic longint tap_size(longint vi, longint vq);
    longint larger;
    longint smaller;
    larger = magnitude(vi) > magnitude(vq) ? magnitude(vi) : magnitude(vq);
    smaller = magnitude(vi) > magnitude(vq) ? magnitude(vq) : magnitude(vi);
    return larger + smaller / 2;
  endfunction

  // Matrix entry L(s, r, m) from the table of the specification
  function automatic void entry(int s, int r, int m, output longint li, output longint lq);
    int word;
    if (m > 0) begin
      word = 16 * m + 4 * s + r;
      li = nrm_i[word];
      lq = nrm_q[word];
    end else if (m < 0) begin
      word = 16 * (-m) + 4 * r + s;
      li = nrm_i[word];
      lq = -nrm_q[word];
    end else if (s <= r) begin
      word = 4 * s + r;
      li = nrm_i[word];
      lq = nrm_q[word];
    end else begin
      word = 4 * r + s;
      li = nrm_i[word];
      lq = -nrm_q[word];
    end
  endfunction

  // acc = sat(acc - rnd(L * w, 13), 24) with the product exact
  function automatic void take_term(inout longint acc_i, inout longint acc_q,
                                    input longint li, input longint lq,
                                    input longint wi, input longint wq);
    acc_i = sat(acc_i - rnd(li * wi - lq * wq, 13), 24);
    acc_q = sat(acc_q - rnd(li * wq + lq * wi, 13), 24);
  endfunction

  function automatic void finish_row(input int row, input longint acc_i, input longint acc_q,
                                     input longint recip);
    longint vi;
    longint vq;
    vi = rnd(acc_i * recip, 16);
    vq = rnd(acc_q * recip, 16);
    if (sat(vi, 16) != vi || sat(vq, 16) != vq) begin
      exp_saturated = 1'b1;
    end
    w_i[row] = sat(vi, 16);
    w_q[row] = sat(vq, 16);
    exp_row[exp_writes] = row;
    exp_val_i[exp_writes] = w_i[row];
    exp_val_q[exp_writes] = w_q[row];
    exp_writes++;
  endfunction

  // Solve as the specification describes it, step by step
  function automatic void model_solve(bit block0, int loading, int sweeps);
    longint d;
    longint dn;
    longint load;
    longint recip [4];
    longint h_i [64];
    longint h_q [64];
    longint peak;
    int     msb;

    exp_failed = 1'b0;
    exp_saturated = 1'b0;
    exp_writes = 0;
    exp_zeroed = 0;
    exp_row = new[64 * sweeps];
    exp_val_i = new[64 * sweeps];
    exp_val_q = new[64 * sweeps];

    // Normalization
    d = lag_i[0];
    for (int s = 1; s < 4; s++) begin
      if (lag_i[5 * s] > d) begin
        d = lag_i[5 * s];
      end
    end
    if (d <= 0) begin
      exp_failed = 1'b1;
      for (int i = 0; i < 64; i++) begin
        w_i[i] = 0;
        w_q[i] = 0;
      end
      return;
    end
    msb = 0;
    for (int b = 0; b < 24; b++) begin
      if (d[b]) begin
        msb = b;
      end
    end
    norm_e = msb - 14;
    exp_exponent = norm_e;
    for (int k = 0; k < 256; k++) begin
      nrm_i[k] = nrm(lag_i[k]);
      nrm_q[k] = nrm(lag_q[k]);
    end

    // Diagonal loading and reciprocals
    dn = nrm(d);
    load = rnd(dn * loading, 8);
    for (int s = 0; s < 4; s++) begin
      longint diagonal;
      diagonal = nrm_i[5 * s] + load;
      if (diagonal < 4096) begin
        diagonal = 4096;
      end
      recip[s] = (64'sd1 <<< 29) / diagonal;
    end

    // Right-hand side: a tap that normalizing clips marks the solve saturated,
    // and block 0 zeroes every tap whose size is below 6/16 of the largest
    peak = 0;
    for (int s = 0; s < 4; s++) begin
      for (int o = 0; o < 16; o++) begin
        int i;
        i = tap_index(s, o);
        h_i[i] = nrm(tap_i[s][o]);
        h_q[i] = nrm(tap_q[s][o]);
        if (nrm_clips(tap_i[s][o]) || nrm_clips(tap_q[s][o])) begin
          exp_saturated = 1'b1;
        end
        if (tap_size(h_i[i], h_q[i]) > peak) begin
          peak = tap_size(h_i[i], h_q[i]);
        end
      end
    end
    if (block0) begin
      for (int i = 0; i < 64; i++) begin
        if (16 * tap_size(h_i[i], h_q[i]) < 6 * peak) begin
          h_i[i] = 0;
          h_q[i] = 0;
          exp_zeroed++;
        end
      end
    end

    // Paired-row Gauss-Seidel sweeps
    for (int sweep = 0; sweep < sweeps; sweep++) begin
      for (int s = 0; s < 4; s++) begin
        for (int o0 = 0; o0 < 16; o0 += 2) begin
          longint acc0_i;
          longint acc0_q;
          longint acc1_i;
          longint acc1_q;
          longint li;
          longint lq;
          int row0;
          int row1;
          row0 = tap_index(s, o0);
          row1 = tap_index(s, o0 + 1);
          acc0_i = h_i[row0];
          acc0_q = h_q[row0];
          acc1_i = h_i[row1];
          acc1_q = h_q[row1];
          for (int step = 1; step <= 4; step++) begin
            int r;
            r = (s + step) % 4;
            for (int m = -o0 - 1; m <= 15 - o0; m++) begin
              int column;
              entry(s, r, m, li, lq);
              column = o0 + m;
              if (column >= 0 && column <= 15 && !(r == s && column == o0)) begin
                take_term(acc0_i, acc0_q, li, lq, w_i[tap_index(r, column)], w_q[tap_index(r, column)]);
              end
              column = o0 + 1 + m;
              if (column >= 0 && column <= 15 && !(r == s && column == o0 + 1) && !(r == s && m == -1)) begin
                take_term(acc1_i, acc1_q, li, lq, w_i[tap_index(r, column)], w_q[tap_index(r, column)]);
              end
            end
          end
          finish_row(row0, acc0_i, acc0_q, recip[s]);
          entry(s, s, -1, li, lq);
          take_term(acc1_i, acc1_q, li, lq, w_i[row0], w_q[row0]);
          finish_row(row1, acc1_i, acc1_q, recip[s]);
        end
      end
    end

    // Result files and the gain
    exp_gain_i = 0;
    exp_gain_q = 0;
    for (int i = 0; i < 64; i++) begin
      exp_v_i[i] = sat(rnd(w_i[i], 3), 12);
      exp_v_q[i] = sat(-sat(rnd(w_q[i], 3), 12), 12);
      exp_g_i[i] = sat(rnd(h_i[i], 4), 12);
      exp_g_q[i] = sat(rnd(h_q[i], 4), 12);
      exp_gain_i += exp_v_i[i] * exp_g_i[i] - exp_v_q[i] * exp_g_q[i];
      exp_gain_q += exp_v_i[i] * exp_g_q[i] + exp_v_q[i] * exp_g_i[i];
    end
    if (exp_saturated) begin
      for (int i = 0; i < 64; i++) begin
        w_i[i] = 0;
        w_q[i] = 0;
      end
    end
  endfunction

  // Estimates: samples of two paths and noise, summed as the estimator sums them
  longint x_i [4][256];
  longint x_q [4][256];
  int     pilot [256];

  function automatic void clear_estimate();
    for (int k = 0; k < 256; k++) begin
      lag_i[k] = 0;
      lag_q[k] = 0;
    end
    for (int s = 0; s < 4; s++) begin
      for (int o = 0; o < 16; o++) begin
        tap_i[s][o] = 0;
        tap_q[s][o] = 0;
      end
    end
  endfunction

  function automatic void add_block(int pilot_amp, int data_amp, int noise, int weak_stream);
    longint chip_i [-16:255];
    longint chip_q [-16:255];
    longint gain_i [4][2];
    longint gain_q [4][2];
    longint sum_i;
    longint sum_q;

    // Transmitted chips, the pilot q(c) among them
    for (int c = -16; c < 256; c++) begin
      int code;
      code = draw_range(0, 3);
      chip_i[c] = (code == 1) ? pilot_amp : (code == 2) ? -pilot_amp : 0;
      chip_q[c] = (code == 0) ? pilot_amp : (code == 3) ? -pilot_amp : 0;
      if (c >= 0) begin
        pilot[c] = code;
      end
      chip_i[c] += draw_range(0, 1) ? data_amp : -data_amp;
      chip_q[c] += draw_range(0, 1) ? data_amp : -data_amp;
    end

    // Channel of each stream, paths at chip delays 0 and 2
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 2; p++) begin
        gain_i[s][p] = draw_range(-8, 8) / (p + 1);
        gain_q[s][p] = draw_range(-8, 8) / (p + 1);
      end
      if (s == weak_stream) begin
        gain_i[s][0] = 0;
        gain_q[s][0] = 0;
        gain_i[s][1] = 0;
        gain_q[s][1] = 0;
      end
    end
    for (int s = 0; s < 4; s++) begin
      for (int c = 0; c < 256; c++) begin
        sum_i = 0;
        sum_q = 0;
        for (int p = 0; p < 2; p++) begin
          sum_i += gain_i[s][p] * chip_i[c - 2 * p] - gain_q[s][p] * chip_q[c - 2 * p];
          sum_q += gain_i[s][p] * chip_q[c - 2 * p] + gain_q[s][p] * chip_i[c - 2 * p];
        end
        x_i[s][c] = sat(sum_i / 8 + draw_range(-noise, noise), 8);
        x_q[s][c] = sat(sum_q / 8 + draw_range(-noise, noise), 8);
        if (s == weak_stream) begin
          x_i[s][c] = draw_range(-noise, noise) / 4;
          x_q[s][c] = draw_range(-noise, noise) / 4;
        end
      end
    end

    // Lag words, rounded by 4 bits a block
    for (int d = 0; d < 16; d++) begin
      for (int s = 0; s < 4; s++) begin
        for (int r = 0; r < 4; r++) begin
          if (d == 0 && s > r) begin
            continue;
          end
          sum_i = 0;
          sum_q = 0;
          for (int c = 0; c + d <= 255; c++) begin
            sum_i += x_i[s][c] * x_i[r][c + d] + x_q[s][c] * x_q[r][c + d];
            sum_q += x_q[s][c] * x_i[r][c + d] - x_i[s][c] * x_q[r][c + d];
          end
          lag_i[16 * d + 4 * s + r] += rnd(sat(sum_i, 24), 4);
          lag_q[16 * d + 4 * s + r] += rnd(sat(sum_q, 24), 4);
        end
      end
    end

    // Channel taps against the unit pilot
    for (int s = 0; s < 4; s++) begin
      for (int o = 0; o < 16; o++) begin
        sum_i = 0;
        sum_q = 0;
        for (int c = 0; c < 256; c++) begin
          int k;
          longint qi;
          longint qq;
          k = c - 8 + o;
          if (k < 0 || k > 255) begin
            continue;
          end
          qi = (pilot[c] == 1) ? 1 : (pilot[c] == 2) ? -1 : 0;
          qq = (pilot[c] == 0) ? 1 : (pilot[c] == 3) ? -1 : 0;
          sum_i += x_i[s][k] * qi + x_q[s][k] * qq;
          sum_q += x_q[s][k] * qi - x_i[s][k] * qq;
        end
        tap_i[s][o] += sum_i;
        tap_q[s][o] += sum_q;
      end
    end
  endfunction

  // Fill the unused words with noise, which the solver must never read
  function automatic void spoil_unused();
    int unused [6] = '{4, 8, 9, 12, 13, 14};
    foreach (unused[k]) begin
      lag_i[unused[k]] = draw_range(-8000000, 8000000);
      lag_q[unused[k]] = draw_range(-8000000, 8000000);
    end
  endfunction

  // Regenerator and despreader traffic on the decision memory
  bit     traffic_on = 1'b1;
  longint code_shadow [64];
  bit     read_pending = 1'b0;
  longint read_expect;
  int     write_left = 0;
  int     code_reads = 0;
  int     code_writes = 0;
  int     denied_taps = 0;

  // Take the load read as the last edge saw it, since it changes at the edge
  // and a despreader write gives way to it
  logic sl_edge = 1'b0;
  logic dm_done;

  always @(posedge clk) begin
    sl_edge <= sl_req;
  end

  assign dm_done = dm_we && !dr_req && !sl_edge;

  // Observe the grants of the cycle that just ended, then drive the next one
  always @(negedge clk) begin
    if (rst_n) begin
      if (dr_req && (sl_gnt || dm_gnt || sd_gnt || et_gnt)) begin
        $error("[solver] a grant beside a regenerator read at cycle %0d", cycle);
        errors++;
      end
      if (sl_req && !dr_req && !sl_gnt) begin
        $error("[solver] a load read lost its turn at cycle %0d", cycle);
        errors++;
      end
      if (sl_req && (dm_gnt || sd_gnt || et_gnt)) begin
        $error("[solver] a grant beside a load read at cycle %0d", cycle);
        errors++;
      end
      if (dm_we && !dr_req && !sl_req && !dm_gnt) begin
        $error("[solver] a despreader write lost its turn at cycle %0d", cycle);
        errors++;
      end
      if (sd_req && !dr_req && !sl_req && !dm_we && !sd_gnt) begin
        $error("[solver] a solver tap read lost its turn at cycle %0d", cycle);
        errors++;
      end
      if (et_gnt && sd_req) begin
        $error("[solver] an estimator tap access beside a solver read at cycle %0d", cycle);
        errors++;
      end
      if (em_gnt && sm_req) begin
        $error("[solver] an estimator access beside a solver read at cycle %0d", cycle);
        errors++;
      end
      if (sd_req && (dr_req || dm_we)) begin
        denied_taps++;
      end

      // Check the code sum read two cycles back
      if (read_pending) begin
        if (longint'(dr_data) != read_expect) begin
          $error("[solver] code sum read %h, expected %h at cycle %0d", dr_data, read_expect, cycle);
          errors++;
        end
      end
      read_pending = dr_req;
      if (dr_req) begin
        read_expect = code_shadow[dr_addr];
        code_reads++;
      end
      if (dm_done) begin
        code_shadow[dm_addr] = dm_wdata;
        code_writes++;
        write_left--;
      end

      // Read one word a chip or faster, and write a symbol's sixteen words in bursts
      dr_req = traffic_on && (draw() % 6 == 0);
      dr_addr = 6'(draw());
      if (dm_we && !dm_done) begin
        dm_we = 1'b1;
      end else if (write_left > 0) begin
        dm_we = 1'b1;
        dm_addr = dm_addr + 6'd1;
        dm_wdata = 12'(draw());
      end else if (traffic_on && draw() % 200 == 0) begin
        write_left = 16;
        dm_we = 1'b1;
        dm_addr = 6'(draw()) & 6'h30;
        dm_wdata = 12'(draw());
      end else begin
        dm_we = 1'b0;
      end
    end
  end

  // Estimator accesses, held until granted
  task automatic lag_access(bit write, int word, longint vi, longint vq, output longint ri, output longint rq);
    @(negedge clk);
    em_req = 1'b1;
    em_we = write;
    em_addr = 8'(word);
    em_wdata = {24'(vq), 24'(vi)};
    do begin
      @(negedge clk);
    end while (!em_gnt);
    em_req = 1'b0;
    em_we = 1'b0;
    if (!write) begin
      @(negedge clk);
      @(negedge clk);
      ri = signed24(em_rdata[23:0]);
      rq = signed24(em_rdata[47:24]);
    end
  endtask

  task automatic tap_access(bit write, int address, longint value, output longint result);
    @(negedge clk);
    et_req = 1'b1;
    et_we = write;
    et_addr = 8'(address);
    et_wdata = 24'(value);
    do begin
      @(negedge clk);
    end while (!et_gnt);
    et_req = 1'b0;
    et_we = 1'b0;
    if (!write) begin
      @(negedge clk);
      @(negedge clk);
      result = signed24(et_rdata);
    end
  endtask

  // Write the estimate through the estimator ports and read some of it back
  task automatic write_estimate();
    longint ri;
    longint rq;
    for (int k = 0; k < 256; k++) begin
      lag_access(1'b1, k, lag_i[k], lag_q[k], ri, rq);
    end
    for (int s = 0; s < 4; s++) begin
      for (int o = 0; o < 16; o++) begin
        tap_access(1'b1, 128 + 16 * s + o, tap_i[s][o], ri);
        tap_access(1'b1, 192 + 16 * s + o, tap_q[s][o], ri);
      end
    end
    for (int n = 0; n < 4; n++) begin
      int k;
      int s;
      int o;
      k = draw_range(0, 255);
      lag_access(1'b0, k, 0, 0, ri, rq);
      if (ri != sat(lag_i[k], 24) || rq != sat(lag_q[k], 24)) begin
        $error("[solver] lag word %0d read back %0d %0d, expected %0d %0d", k, ri, rq, lag_i[k], lag_q[k]);
        errors++;
      end
      s = draw_range(0, 3);
      o = draw_range(0, 15);
      tap_access(1'b0, 192 + 16 * s + o, 0, ri);
      if (ri != tap_q[s][o]) begin
        $error("[solver] tap Q %0d %0d read back %0d, expected %0d", s, o, ri, tap_q[s][o]);
        errors++;
      end
    end
  endtask

  // Follow the iterate writes and compare each with the reference, in order
  int     writes_seen = 0;
  int     writes_checked = 0;
  longint sweep_end [13];
  bit     watching = 1'b0;

  always @(negedge clk) begin
    if (rst_n && u_solver.write_enable && !u_solver.clear) begin
      if (!watching || writes_seen >= exp_writes) begin
        $error("[solver] unexpected iterate write of row %0d at cycle %0d", u_solver.write_row, cycle);
        errors++;
      end else begin
        longint got_i;
        longint got_q;
        got_i = longint'($signed(u_solver.write_data[15:0]));
        got_q = longint'($signed(u_solver.write_data[31:16]));
        if (u_solver.write_row != 6'(exp_row[writes_seen]) || got_i != exp_val_i[writes_seen]
            || got_q != exp_val_q[writes_seen]) begin
          if (errors < 20) begin
            $error("[solver] write %0d: row %0d = (%0d, %0d), expected row %0d = (%0d, %0d)",
                   writes_seen, u_solver.write_row, got_i, got_q, exp_row[writes_seen],
                   exp_val_i[writes_seen], exp_val_q[writes_seen]);
          end
          errors++;
        end else begin
          writes_checked++;
        end
        writes_seen++;
        if (writes_seen % 64 == 0) begin
          sweep_end[writes_seen / 64] = cycle;
        end
      end
    end
  end

  // A frame is 71 cycles, and the next pair's right-hand side is fetched
  // during it. A frame may start late only while that right-hand side is not
  // yet in, and never before it is in.
  localparam int FRAME_CYCLES = 71;

  longint heads_in = -1;
  longint frame_start = -1;
  int     frames_late = 0;

  always @(negedge clk) begin
    if (rst_n && watching) begin
      if (u_solver.first[0]) begin
        if (heads_in < 0) begin
          $error("[solver] a pair's first read at cycle %0d came before its right-hand side", cycle);
          errors++;
        end else if (frame_start >= 0 && cycle != frame_start + FRAME_CYCLES) begin
          // The first read issues a cycle after the frame's first slot, so a
          // right-hand side in two cycles before that read is in time
          if (heads_in < frame_start + FRAME_CYCLES - 1) begin
            $error("[solver] a frame started %0d cycles after the one before, with its right-hand side in since cycle %0d",
                   cycle - frame_start, heads_in);
            errors++;
          end
          frames_late++;
        end
        frame_start = cycle;
        heads_in = -1;
      end
      if (u_solver.sized && u_solver.sized_kind == u_solver.TAP_HEADS && u_solver.sized_second) begin
        heads_in = cycle;
      end
    end else begin
      heads_in = -1;
      frame_start = -1;
    end
  end

  // Run one solve and check everything that leaves it
  int solve_count = 0;

  task automatic run_solve(string name, bit block0, int sweeps_field, int loading);
    longint began;
    longint ended;
    int     sweeps;
    int     saturation_pulses;
    bit     loadable;
    int     streamed;
    int     bound;

    if (block0) begin
      sweeps = 3;
    end else if (sweeps_field == 0) begin
      sweeps = 1;
    end else if (sweeps_field > 12) begin
      sweeps = 12;
    end else begin
      sweeps = sweeps_field;
    end
    solve_count++;

    // Write the estimate and the expected outcome
    spoil_unused();
    write_estimate();
    model_solve(block0, loading, sweeps);
    writes_seen = 0;
    writes_checked = 0;
    watching = 1'b1;

    // Hand over the estimate with the settings of this solve
    @(negedge clk);
    cfg_load = 8'(loading);
    cfg_sweeps = 4'(sweeps_field);
    est_block0 = block0;
    est_done = 1'b1;
    began = cycle;
    @(negedge clk);
    est_done = 1'b0;
    est_block0 = 1'b0;
    cfg_load = 8'(draw());
    cfg_sweeps = 4'(draw());

    // Wait for the result, counting saturation pulses
    saturation_pulses = 0;
    while (!sol_ready) begin
      @(negedge clk);
      if (st_saturated) begin
        saturation_pulses++;
      end
      if (cycle - began > 50000) begin
        $error("[solver] %s: no result after 50000 cycles", name);
        errors++;
        return;
      end
    end
    ended = cycle;
    @(negedge clk);
    if (st_saturated) begin
      saturation_pulses++;
    end
    watching = 1'b0;
    loadable = !exp_failed && !exp_saturated;

    // Report the cycles of each sweep
    $display("[solver] %s: E = %0d, %0d taps zeroed, %0d sweeps, %0d of %0d iterate writes match",
             name, exp_failed ? 0 : exp_exponent, exp_zeroed, exp_failed ? 0 : sweeps, writes_checked, exp_writes);
    if (!exp_failed) begin
      for (int n = 1; n <= sweeps; n++) begin
        $display("[solver] %s: sweep %0d ends at cycle %0d after est_done (%0d for the sweep)", name, n,
                 sweep_end[n] - began, sweep_end[n] - (n == 1 ? began : sweep_end[n - 1]));
      end
    end
    $display("[solver] %s: result ready %0d cycles after est_done, %s", name, ended - began,
             loadable ? "loadable" : (exp_failed ? "failed" : "saturated"));

    // Hold the bound of the specification
    bound = 3000 * (exp_failed ? 0 : sweeps) + 512;
    if (ended - began > bound) begin
      $error("[solver] %s: the solve took %0d cycles, over the bound of %0d", name, ended - began, bound);
      errors++;
    end
    if (writes_seen != exp_writes) begin
      $error("[solver] %s: %0d iterate writes, expected %0d", name, writes_seen, exp_writes);
      errors++;
    end
    if (sol_ok != loadable) begin
      $error("[solver] %s: sol_ok %0d, expected %0d", name, sol_ok, loadable);
      errors++;
    end
    if (saturation_pulses != (loadable ? 0 : 1)) begin
      $error("[solver] %s: %0d saturation pulses", name, saturation_pulses);
      errors++;
    end

    // Compare the iterate, which a rejected solve clears. The array takes a clear in the low half of the cycle
    // after it, so wait one cycle more before looking inside it.
    @(negedge clk);
    for (int i = 0; i < 64; i++) begin
      if (longint'($signed(u_solver.u_iterate.words[i][15:0])) != w_i[i]
          || longint'($signed(u_solver.u_iterate.words[i][31:16])) != w_q[i]) begin
        $error("[solver] %s: iterate %0d differs after the solve", name, i);
        errors++;
      end
    end

    // Take the load after a random wait, as at a load point
    repeat (draw_range(1, 200)) begin
      @(negedge clk);
    end
    if (loadable && ld_gain != {30'(exp_gain_q), 30'(exp_gain_i)}) begin
      $error("[solver] %s: gain %0d %0d, expected %0d %0d", name, $signed(ld_gain[29:0]),
             $signed(ld_gain[59:30]), exp_gain_i, exp_gain_q);
      errors++;
    end
    load_req = 1'b1;
    @(negedge clk);
    load_req = 1'b0;
    streamed = 0;
    while (!ld_done) begin
      if (ld_valid) begin
        if (!loadable || ld_index != 6'(streamed)
            || ld_coef != {12'(exp_v_q[streamed]), 12'(exp_v_i[streamed])}
            || ld_chan != {12'(exp_g_q[streamed]), 12'(exp_g_i[streamed])}) begin
          if (errors < 20) begin
            $error("[solver] %s: load %0d gives index %0d coef %h chan %h, expected coef %h chan %h", name,
                   streamed, ld_index, ld_coef, ld_chan, {12'(exp_v_q[streamed]), 12'(exp_v_i[streamed])},
                   {12'(exp_g_q[streamed]), 12'(exp_g_i[streamed])});
          end
          errors++;
        end
        streamed++;
      end
      @(negedge clk);
      if (streamed > 70) begin
        break;
      end
    end
    if (streamed != (loadable ? 64 : 0)) begin
      $error("[solver] %s: %0d taps loaded", name, streamed);
      errors++;
    end
    $display("[solver] %s: load of %0d taps checked, %0d errors so far", name, streamed, errors);
  endtask

  // Case table, each case built through one call of each generator
  string case_name;
  bit    case_block0;
  int    case_sweeps;
  int    case_loading;

  function automatic void prepare_case(int n);
    int blocks;
    int pilot_amp;
    int data_amp;
    int noise;
    int weak_stream;

    blocks = 1;
    pilot_amp = 24;
    data_amp = 12;
    noise = 6;
    weak_stream = -1;
    case_block0 = 1'b0;
    case_sweeps = 4;
    case_loading = 128;
    case (n)
      0: begin
        // First weights from block 0 alone, with the tap zeroing
        case_name = "block0";
        case_block0 = 1'b1;
        case_sweeps = 7;
      end
      1: begin
        // Slot estimate of six blocks, starting from the block-0 iterate
        case_name = "slot4";
        blocks = 6;
      end
      2: begin
        // Twelve sweeps, the sweep field clamped from 13
        case_name = "slot12";
        blocks = 6;
        pilot_amp = 30;
        data_amp = 16;
        noise = 4;
        case_sweeps = 13;
        case_loading = 64;
      end
      3: begin
        // Sweep field 0 runs one sweep, and a small estimate scales up (E < 0)
        case_name = "small";
        pilot_amp = 2;
        data_amp = 1;
        noise = 1;
        case_sweeps = 0;
        case_loading = 200;
      end
      4: begin
        // A weak stream with no loading saturates the iterate
        case_name = "saturate";
        weak_stream = 1;
        case_sweeps = 2;
        case_loading = 0;
      end
      5: begin
        // No positive diagonal term
        case_name = "no_diagonal";
      end
      6: begin
        // Words over the whole 24-bit range, which drive the accumulators into saturation
        case_name = "full_range";
        blocks = 0;
        case_sweeps = 3;
        case_loading = 255;
      end
      default: begin
        // A block-0 solve again from the cleared iterate
        case_name = "block0_again";
        pilot_amp = 40;
        data_amp = 8;
        noise = 10;
        case_block0 = 1'b1;
        case_sweeps = 0;
        case_loading = 32;
      end
    endcase

    clear_estimate();
    for (int b = 0; b < blocks; b++) begin
      add_block(pilot_amp, data_amp, noise, weak_stream);
    end
    if (n == 4) begin
      for (int o = 0; o < 16; o++) begin
        tap_i[1][o] = tap_i[0][o] * 4;
        tap_q[1][o] = -tap_q[0][o] * 4;
      end
    end
    if (n == 5) begin
      for (int s = 0; s < 4; s++) begin
        lag_i[5 * s] = -draw_range(0, 1000);
      end
    end
    if (n == 6) begin
      for (int k = 0; k < 256; k++) begin
        lag_i[k] = draw_range(-8388608, 8388607);
        lag_q[k] = draw_range(-8388608, 8388607);
      end
      lag_i[10] = 8388607;
      for (int s = 0; s < 4; s++) begin
        for (int o = 0; o < 16; o++) begin
          tap_i[s][o] = draw_range(-8388608, 8388607);
          tap_q[s][o] = draw_range(-8388608, 8388607);
        end
      end
    end
  endfunction

  // Cases
  initial begin
    void'($value$plusargs("seed=%d", seed));
    prng_state = seed * 32'h9e3779b9 + 32'h1234567;
    $display("[solver] seed %0d, core period %.3f ns", seed, core_period);

    // Assert the reset with an edge, which the four-state simulator needs
    rst_n = 1'b0;
    repeat (3) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;

    for (int n = 0; n < 8; n++) begin
      prepare_case(n);
      run_solve(case_name, case_block0, case_sweeps, case_loading);
    end

    traffic_on = 1'b0;
    repeat (10) begin
      @(negedge clk);
    end
    $display("[solver] %0d solves, %0d code sum reads and %0d writes beside them, %0d tap reads held back",
             solve_count, code_reads, code_writes, denied_taps);
    $display("[solver] frames that waited for their right-hand side: %0d", frames_late);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("[solver] %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(core_period * 400000.0);
    $display("[solver] watchdog: no end after 400000 cycles");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
