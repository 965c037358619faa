// Core configuration copy and run control

module ceq_config
  import ceq_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                ring_rst_n,

  input  logic [CFG_W-1:0]    shadow,
  input  logic                update_toggle,
  output logic [STATUS_W-1:0] status_hold,
  output logic                status_toggle,
  input  logic                status_ack,

  input  logic                preset_done,
  input  logic                st_loaded,
  input  logic                st_overrun,
  input  logic                st_saturated,

  output logic                cfg_run,
  output logic [12:0]         cfg_code,
  output logic [7:0]          cfg_load,
  output logic [3:0]          cfg_sweeps,
  output logic [9:0]          cfg_amp,
  output logic                start,
  output logic                stop
);

  // See the ring reset as data in the core clock
  logic ring_running;

  ceq_sync u_ring_rst_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(ring_rst_n),
    .q(ring_running)
  );

  // Give the toggle one more stage than the ring reset, so that the reset is
  // always seen first when both change together and no copy takes the
  // shadow while it returns to its defaults
  logic toggle_sync;
  logic toggle_late;
  logic toggle_seen;

  ceq_sync u_update_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(update_toggle),
    .q(toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_late <= 1'b0;
      toggle_seen <= 1'b0;
    end else begin
      toggle_late <= toggle_sync;
      toggle_seen <= toggle_late;
    end
  end

  // Take the toggle's level for four cycles after a core reset
  logic [2:0] settle;
  logic       settled;

  assign settled = settle[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
    end else if (!settled) begin
      settle <= settle + 3'd1;
    end
  end

  // Copy the shadow on a toggle change
  logic copy;

  assign copy = settled && ring_running && (toggle_late != toggle_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_run <= CFG_RESET[0];
      cfg_code <= CFG_RESET[13:1];
      cfg_load <= CFG_RESET[21:14];
      cfg_sweeps <= CFG_RESET[25:22];
      cfg_amp <= CFG_RESET[35:26];
    end else if (copy) begin
      cfg_run <= shadow[0];
      cfg_code <= shadow[13:1];
      cfg_load <= shadow[21:14];
      cfg_sweeps <= shadow[25:22];
      cfg_amp <= shadow[35:26];
    end
  end

  // Start once run is set and the preset is done
  logic started;
  logic start_next;

  assign start_next = cfg_run && preset_done && !started;
  assign stop = !cfg_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      start <= 1'b0;
    end else begin
      started <= cfg_run && (started || preset_done);
      start <= start_next;
    end
  end

  // Keep the status bits
  logic loaded;
  logic overrun;
  logic saturated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else if (start) begin
      loaded <= 1'b0;
    end else if (st_loaded) begin
      loaded <= 1'b1;
    end
  end

  // Clear the sticky bits at a copy, but keep an event of the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= 1'b0;
      saturated <= 1'b0;
    end else begin
      overrun <= st_overrun || (overrun && !copy);
      saturated <= st_saturated || (saturated && !copy);
    end
  end

  // Hand the status to the ring once it acknowledged the last copy
  logic ack_sync;

  ceq_sync u_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(status_ack),
    .q(ack_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_hold <= '0;
      status_toggle <= 1'b0;
    end else if (settled && ack_sync == status_toggle) begin
      status_hold <= {saturated, overrun, loaded};
      status_toggle <= !status_toggle;
    end
  end

endmodule
