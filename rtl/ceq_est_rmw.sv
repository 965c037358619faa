// Estimator read-modify-write port

module ceq_est_rmw #(
  parameter int FIELDS = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   clear,

  input  logic                   begin_sweep,
  input  logic                   fresh,
  input  logic [3:0]             count,
  input  logic                   drained,

  output logic [3:0]             read_index,
  output logic [3:0]             write_index,
  input  logic [7:0]             read_addr,
  input  logic [7:0]             write_addr,

  output logic [3:0]             head_index,
  input  logic [24*FIELDS-1:0]   head,
  input  logic [FIELDS-1:0]      head_carry,
  output logic                   capture,
  output logic                   released,
  output logic                   busy,

  output logic                   mem_req,
  output logic                   mem_we,
  output logic [7:0]             mem_addr,
  output logic [24*FIELDS-1:0]   mem_wdata,
  input  logic                   mem_gnt,
  input  logic [24*FIELDS-1:0]   mem_rdata
);

  logic       fresh_mode;
  logic [3:0] words;
  logic [3:0] read_next;
  logic [3:0] form_next;
  logic [3:0] write_next;
  logic       formed;
  logic [1:0] arrive;
  logic       holding;

  // Track the read data, which stays on the port until the next granted read
  logic present;
  logic done;
  logic read_done;
  logic write_done;

  assign done = mem_req && mem_gnt;
  assign read_done = done && !mem_we;
  assign write_done = done && mem_we;
  assign present = arrive[1] || holding;

  assign head_index = form_next;

  // Take the head word once the sums are final and the slot's data is in
  assign capture = busy && drained && !formed && (form_next != words) && (fresh_mode || present);
  // Free the chain with its last capture, which comes before any product of a read issued after it
  assign released = !busy || (form_next == words) || (capture && (form_next + 4'd1 == words));

  // Pick the next request from the counts after this cycle's grant
  logic [3:0] reads_after;
  logic [3:0] writes_after;
  logic       formed_after;
  logic       want_read;
  logic       want_write;

  assign reads_after = read_done ? read_next + 4'd1 : read_next;
  assign writes_after = write_done ? write_next + 4'd1 : write_next;
  assign formed_after = capture || (formed && !write_done);

  // Issue a read only after the write two words back, so that its data cannot replace data not yet taken
  assign want_read = !fresh_mode && (reads_after != words) && (reads_after <= writes_after + 4'd1);
  assign want_write = formed_after;

  // Name the words of the next request, the first read at the start of a sweep
  assign read_index = begin_sweep ? 4'd0 : reads_after;
  assign write_index = writes_after;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      fresh_mode <= 1'b0;
      words <= '0;
      read_next <= '0;
      form_next <= '0;
      write_next <= '0;
      formed <= 1'b0;
      arrive <= '0;
      holding <= 1'b0;
      mem_req <= 1'b0;
      mem_we <= 1'b0;
      mem_addr <= '0;
    end else if (clear) begin
      busy <= 1'b0;
      formed <= 1'b0;
      arrive <= '0;
      holding <= 1'b0;
      mem_req <= 1'b0;
    end else if (begin_sweep) begin
      busy <= 1'b1;
      fresh_mode <= fresh;
      words <= count;
      read_next <= '0;
      form_next <= '0;
      write_next <= '0;
      formed <= 1'b0;
      arrive <= '0;
      holding <= 1'b0;
      mem_req <= !fresh;
      mem_we <= 1'b0;
      mem_addr <= read_addr;
    end else begin
      read_next <= reads_after;
      write_next <= writes_after;
      formed <= formed_after;
      arrive <= {arrive[0], read_done};
      holding <= present && !capture;
      if (capture) begin
        form_next <= form_next + 4'd1;
      end
      if (busy && writes_after == words) begin
        busy <= 1'b0;
      end

      // Hold a request until it is granted
      if (!mem_req || done) begin
        mem_req <= busy && (want_read || want_write);
        mem_we <= !want_read;
        mem_addr <= want_read ? read_addr : write_addr;
      end
    end
  end

  // Add the head word and its carry to the read word field by field, to nothing in a fresh estimate
  logic data_clk;

  ceq_clock_gate u_data_gate (
    .clk(clk),
    .enable(capture),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_wdata <= '0;
    end else begin
      for (int f = 0; f < FIELDS; f++) begin
        mem_wdata[24*f +: 24] <= (mem_rdata[24*f +: 24] & {24{!fresh_mode}}) + head[24*f +: 24] + 24'(head_carry[f]);
      end
    end
  end

endmodule
