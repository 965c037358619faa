// Configuration ring

module ceq_ring
  import ceq_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                core_rst_n,
  input  logic                ring_in,
  input  logic                ring_shift,
  input  logic                ring_capture,
  input  logic                ring_update,
  output logic                ring_out,
  output logic [CFG_W-1:0]    shadow,
  output logic                update_toggle,
  input  logic                core_ready,
  input  logic [STATUS_W-1:0] status_hold,
  input  logic                status_toggle,
  output logic                status_ack
);

  logic [CHAIN_W-1:0]  chain;
  logic [STATUS_W-1:0] status;
  logic                status_toggle_sync;

  // Capture or shift the chain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain <= {{STATUS_W{1'b0}}, CFG_RESET};
    end else if (ring_capture) begin
      chain <= {status, shadow};
    end else if (ring_shift) begin
      chain <= {ring_in, chain[CHAIN_W-1:1]};
    end
  end

  assign ring_out = chain[0];

  // Bring the core's ready level over, cleared at once by either reset
  logic ready_rst_n;
  logic ready_sync;

  assign ready_rst_n = rst_n && core_rst_n;

  ceq_sync u_ready_sync (
    .clk(clk),
    .rst_n(ready_rst_n),
    .d(core_ready),
    .q(ready_sync)
  );

  // Load the shadow at every update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow <= CFG_RESET;
    end else if (ring_update) begin
      shadow <= chain[CFG_W-1:0];
    end
  end

  // Flip the update toggle once the core is ready, and hold the update
  // pending until then
  logic update_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_toggle <= 1'b0;
      update_pending <= 1'b0;
    end else if (ready_sync && (ring_update || update_pending)) begin
      update_toggle <= !update_toggle;
      update_pending <= 1'b0;
    end else if (ring_update) begin
      update_pending <= 1'b1;
    end
  end

  // Bring the status toggle over from the core
  ceq_sync u_status_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(status_toggle),
    .q(status_toggle_sync)
  );

  // Copy the held status and acknowledge its toggle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
      status_ack <= 1'b0;
    end else if (status_toggle_sync != status_ack) begin
      status <= status_hold;
      status_ack <= status_toggle_sync;
    end
  end

endmodule
