// Core configuration copy and run control

module ceq_config
  import ceq_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                ring_rst_n,

  input  logic [CFG_W-1:0]    shadow,
  input  logic                update_toggle,
  output logic                core_ready,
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

  // Bring the update toggle over and keep the level last seen
  logic toggle_sync;
  logic toggle_seen;

  ceq_sync u_update_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(update_toggle),
    .q(toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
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

  // Tell the ring that the core can take an update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= settled && ring_running;
    end
  end

  // Stage the shadow on a toggle change
  logic             stage;
  logic [CFG_W-1:0] staging;

  assign stage = settled && (toggle_sync != toggle_seen);

  logic stage_clk;

  ceq_clock_gate u_stage_gate (
    .clk(clk),
    .enable(stage),
    .scan_en(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      staging <= CFG_RESET;
    end else begin
      staging <= shadow;
    end
  end

  // Hold the staged word for three cycles after the capture. A ring reset
  // seen in the capture cycle or in any of those three drops it, because the
  // shadow may have been returning to its defaults while it was captured.
  logic       staged;
  logic [1:0] stage_age;
  logic       commit;

  assign commit = staged && ring_running && (stage_age == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged <= 1'b0;
      stage_age <= '0;
    end else if (stage) begin
      staged <= ring_running;
      stage_age <= '0;
    end else if (staged) begin
      staged <= ring_running && !commit;
      stage_age <= stage_age + 2'd1;
    end
  end

  // Apply the staged word
  logic commit_clk;

  ceq_clock_gate u_commit_gate (
    .clk(clk),
    .enable(commit),
    .scan_en(scan_en),
    .gated_clk(commit_clk)
  );

  always_ff @(posedge commit_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_run <= CFG_RESET[0];
      cfg_code <= CFG_RESET[13:1];
      cfg_load <= CFG_RESET[21:14];
      cfg_sweeps <= CFG_RESET[25:22];
      cfg_amp <= CFG_RESET[35:26];
    end else begin
      cfg_run <= staging[0];
      cfg_code <= staging[13:1];
      cfg_load <= staging[21:14];
      cfg_sweeps <= staging[25:22];
      cfg_amp <= staging[35:26];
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
      overrun <= st_overrun || (overrun && !commit);
      saturated <= st_saturated || (saturated && !commit);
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
