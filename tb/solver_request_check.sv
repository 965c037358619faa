// Solver tap-read tags

module solver_request_check (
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

  localparam logic [1:0] TAP_IDLE = 2'd0;
  localparam logic [1:0] TAP_PEAK = 2'd1;
  localparam logic [1:0] TAP_HEADS = 2'd2;
  localparam logic [1:0] TAP_CHANNEL = 2'd3;

  logic       sd_req;
  logic       sd_we;
  logic [7:0] sd_addr;
  logic [1:0] req_mode;
  logic [1:0] req_part;
  logic [4:1] tap_valid;
  logic [7:0] tap_kind;
  logic [7:0] tap_part;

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
    .sd_req(sd_req),
    .sd_we(sd_we),
    .sd_addr(sd_addr),
    .sd_gnt(sd_gnt),
    .sd_rdata(sd_rdata),
    .sl_gnt(sl_gnt),
    .load_req(load_req),
    .req_mode(req_mode),
    .req_part(req_part),
    .tap_valid(tap_valid),
    .tap_kind(tap_kind),
    .tap_part(tap_part)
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

  // Take Q from address bit 6 and the second row of a pair from bit 0
  function automatic logic [1:0] part_of(input logic [7:0] address, input logic [1:0] mode);
    part_of = {mode == TAP_HEADS && address[0], address[6]};
  endfunction

  // Check that each pending read carries the part of its own address
  always @(*) begin
    if (sd_req && !sd_we) begin
      assert (sd_addr[7]);
      assert (req_mode != TAP_IDLE);
      assert (req_part == part_of(sd_addr, req_mode));
    end
  end

  // Follow each granted read down the tag stages
  logic [4:1] granted;
  logic [7:0] granted_address [1:4];
  logic [1:0] granted_mode [1:4];

  always @(posedge clk) begin
    granted[1] <= sd_req && sd_gnt && !sd_we;
    granted_address[1] <= sd_addr;
    granted_mode[1] <= req_mode;
    for (int k = 2; k <= 4; k++) begin
      granted[k] <= granted[k - 1];
      granted_address[k] <= granted_address[k - 1];
      granted_mode[k] <= granted_mode[k - 1];
    end
  end

  // Unpack the stages by hand, because the reader packs stage 1 of an unpacked array into the top bits
  logic [1:0] stage_kind [1:4];
  logic [1:0] stage_part [1:4];

  always @(*) begin
    for (int k = 1; k <= 4; k++) begin
      stage_kind[k] = tap_kind[2 * (4 - k) +: 2];
      stage_part[k] = tap_part[2 * (4 - k) +: 2];
    end
  end

  // Check that a valid stage holds a granted read with its own part
  always @(*) begin
    for (int k = 1; k <= 4; k++) begin
      if (tap_valid[k]) begin
        assert (granted[k]);
        assert (stage_kind[k] == granted_mode[k]);
        assert (stage_part[k] == part_of(granted_address[k], granted_mode[k]));
      end
    end
  end

  // Reach the last stage with a Q part in every mode, and with the second row
  always @(*) begin
    cover (tap_valid[4] && stage_kind[4] == TAP_PEAK && stage_part[4] == 2'd1);
    cover (tap_valid[4] && stage_kind[4] == TAP_HEADS && stage_part[4] == 2'd3);
    cover (tap_valid[4] && stage_kind[4] == TAP_CHANNEL && stage_part[4] == 2'd1);
  end

endmodule
