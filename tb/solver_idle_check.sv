// Solver pipeline idle flag

module solver_idle_check (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        start,
  input logic        stop,
  input logic [7:0]  cfg_load,
  input logic [3:0]  cfg_sweeps,
  input logic        est_done,
  input logic        est_block0,
  input logic [47:0] sm_rdata,
  input logic        sd_gnt,
  input logic [23:0] sd_rdata,
  input logic        sl_gnt,
  input logic        load_req
);

  localparam int PIPE = 8;
  localparam logic [3:0] OP_NONE = 4'd0;
  localparam logic [3:0] OP_RAW = 4'd1;

  logic [4*PIPE-1:0] kind;
  logic [3:0]        state;
  logic [3:0]        step;
  logic              pipe_idle;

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
    .sm_rdata(sm_rdata),
    .sd_gnt(sd_gnt),
    .sd_rdata(sd_rdata),
    .sl_gnt(sl_gnt),
    .load_req(load_req),
    .kind(kind),
    .state(state),
    .step(step),
    .pipe_idle(pipe_idle)
  );

  // Start from reset
  logic first = 1'b1;

  always @(posedge clk) begin
    first <= 1'b0;
  end

  always @(*) begin
    if (first) begin
      assume (!rst_n);
    end
  end

  // Unpack the stages by hand, because the reader packs stage 0 of the unpacked array into the top bits
  logic [3:0] stage [PIPE];

  always @(*) begin
    for (int k = 0; k < PIPE; k++) begin
      stage[k] = kind[4 * (PIPE - 1 - k) +: 4];
    end
  end

  // Flag the other stages that hold an operation
  logic busy_besides_3;
  logic busy_besides_4;

  always @(*) begin
    busy_besides_3 = 1'b0;
    busy_besides_4 = 1'b0;
    for (int k = 0; k < PIPE; k++) begin
      if (k != 3 && stage[k] != OP_NONE) begin
        busy_besides_3 = 1'b1;
      end
      if (k != 4 && stage[k] != OP_NONE) begin
        busy_besides_4 = 1'b1;
      end
    end
  end

  // Check that a raw read at stage 3 or 4 never stands alone in the pipeline
  always @(*) begin
    if (stage[3] == OP_RAW) begin
      assert (busy_besides_3);
    end
    if (stage[4] == OP_RAW) begin
      assert (busy_besides_4);
    end
  end

  // Check that the idle flag ignores bit 0 of stage 3 and of stage 4
  always @(*) begin
    assert (pipe_idle == !(busy_besides_3 || stage[3][3:1] != 3'd0));
    assert (pipe_idle == !(busy_besides_4 || stage[4][3:1] != 3'd0));
  end

  // Reach a raw read at both stages
  always @(*) begin
    cover (stage[3] == OP_RAW);
    cover (stage[4] == OP_RAW);
  end

endmodule
