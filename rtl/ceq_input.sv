// Sample input and writer

module ceq_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        smp_valid,
  input  logic        smp_frame,
  input  logic [31:0] smp_data,

  input  logic        cfg_run,
  input  logic [12:0] cfg_code,
  input  logic        start,
  input  logic        stop,
  output logic        preset_done,

  output logic        wr_req,
  output logic        wr_bank,
  output logic [7:0]  wr_addr,
  output logic [31:0] wr_data_a0,
  output logic [31:0] wr_data_a1,
  input  logic        wr_gnt,

  output logic [15:0] fill_chip,
  output logic        blk_done,
  output logic        running,
  output logic [35:0] code_state [0:3]
);

  // Register the samples at the west edge
  logic        in_valid;
  logic        in_frame;
  logic [31:0] in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_frame <= 1'b0;
      in_data <= '0;
    end else begin
      in_valid <= smp_valid;
      in_frame <= smp_frame;
      in_data <= smp_data;
    end
  end

  // Launch the preset when run rises
  logic run_seen;
  logic launch;
  logic clear;

  assign launch = cfg_run && !stop && !run_seen;
  assign clear = stop || launch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_seen <= 1'b0;
    end else begin
      run_seen <= cfg_run && !stop;
    end
  end

  logic [17:0] preset_x;

  ceq_code_preset u_code_preset (
    .clk(clk),
    .rst_n(rst_n),
    .launch(launch),
    .clear(stop),
    .code_number(cfg_code),
    .start_x(preset_x),
    .ready(preset_done)
  );

  // Arm at start, which follows the preset, and take a flag in the start cycle too
  logic armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (clear) begin
      armed <= 1'b0;
    end else if (start) begin
      armed <= 1'b1;
    end
  end

  // Start block 0 at a frame flag
  logic first_word;

  assign first_word = in_valid && in_frame && (armed || start) && !running && !clear;

  // Pair the two phases of a chip
  logic        have_even;
  logic [31:0] even_word;
  logic        take_even;
  logic        take_odd;
  logic        even_enable;
  logic        even_clk;

  assign take_even = running && in_valid && (in_frame || !have_even);
  assign take_odd = running && in_valid && !in_frame && have_even;
  assign even_enable = !clear && (first_word || take_even);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_even <= 1'b0;
    end else if (clear) begin
      have_even <= 1'b0;
    end else if (first_word || take_even) begin
      have_even <= 1'b1;
    end else if (take_odd) begin
      have_even <= 1'b0;
    end
  end

  ceq_clock_gate u_even_gate (
    .clk(clk),
    .enable(even_enable),
    .scan_en(scan_en),
    .gated_clk(even_clk)
  );

  always_ff @(posedge even_clk or negedge rst_n) begin
    if (!rst_n) begin
      even_word <= '0;
    end else begin
      even_word <= in_data;
    end
  end

  // Hold the chip until its bank is free
  logic chip_written;
  logic pair_enable;
  logic pair_clk;

  assign chip_written = wr_req && wr_gnt;
  assign pair_enable = !clear && take_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_req <= 1'b0;
    end else if (clear) begin
      wr_req <= 1'b0;
    end else if (take_odd) begin
      wr_req <= 1'b1;
    end else if (chip_written) begin
      wr_req <= 1'b0;
    end
  end

  ceq_clock_gate u_pair_gate (
    .clk(clk),
    .enable(pair_enable),
    .scan_en(scan_en),
    .gated_clk(pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_data_a0 <= '0;
      wr_data_a1 <= '0;
    end else begin
      wr_data_a0 <= {in_data[15:0], even_word[15:0]};
      wr_data_a1 <= {in_data[31:16], even_word[31:16]};
    end
  end

  // The chip being written is always the next one to complete
  assign wr_bank = fill_chip[8];
  assign wr_addr = fill_chip[7:0];

  // Count chips and blocks
  logic       last_chip;
  logic [7:0] block_in_frame;
  logic       frame_end;

  assign last_chip = chip_written && (fill_chip[7:0] == 8'd255);
  assign frame_end = block_in_frame == 8'd149;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      blk_done <= 1'b0;
      block_in_frame <= '0;
    end else if (clear) begin
      running <= 1'b0;
      blk_done <= 1'b0;
      block_in_frame <= '0;
    end else begin
      blk_done <= last_chip;
      if (first_word) begin
        running <= 1'b1;
      end
      if (last_chip) begin
        block_in_frame <= frame_end ? 8'd0 : block_in_frame + 8'd1;
      end
    end
  end

  logic count_enable;
  logic count_clk;

  assign count_enable = clear || chip_written;

  ceq_clock_gate u_count_gate (
    .clk(clk),
    .enable(count_enable),
    .scan_en(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_chip <= '0;
    end else if (clear) begin
      fill_chip <= '0;
    end else begin
      fill_chip <= fill_chip + 16'd1;
    end
  end

  // Step the code once per chip and reload it at every frame start
  logic        code_load;
  logic [17:0] state_x;
  logic [17:0] state_y;
  logic        unused_code_i;
  logic        unused_code_q;

  assign code_load = first_word || (last_chip && frame_end);

  ceq_scrambler u_scrambler (
    .clk(clk),
    .rst_n(rst_n),
    .load(code_load),
    .load_x(preset_x),
    .load_y(18'h3ffff),
    .step(chip_written),
    .state_x(state_x),
    .state_y(state_y),
    .code_i(unused_code_i),
    .code_q(unused_code_q)
  );

  // Copy the generator into the table once a block starts
  logic block_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_start <= 1'b0;
    end else begin
      block_start <= (first_word || last_chip) && !clear;
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_code_state
    logic table_enable;
    logic table_clk;

    assign table_enable = block_start && (fill_chip[9:8] == 2'(index));

    ceq_clock_gate u_table_gate (
      .clk(clk),
      .enable(table_enable),
      .scan_en(scan_en),
      .gated_clk(table_clk)
    );

    always_ff @(posedge table_clk or negedge rst_n) begin
      if (!rst_n) begin
        code_state[index] <= '0;
      end else begin
        code_state[index] <= {state_y, state_x};
      end
    end
  end

endmodule
