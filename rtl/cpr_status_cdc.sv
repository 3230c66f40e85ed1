module cpr_status_cdc
  import cpr_pkg::*;
(
  input  logic clk,
  input  logic core_reset,
  input  logic [7:0] status_commits,
  input  logic [3:0] status_state,
  input  logic [PHASE_W-1:0] status_phase,
  input  logic [15:0] status_slips,
  input  logic [15:0] status_missed,
  input  logic [15:0] status_offslot,
  input  logic [15:0] status_weak,
  input  logic ring_clk,
  input  logic ring_reset,
  output logic status_take,
  output logic [7:0] snapshot_commits,
  output logic [3:0] snapshot_state,
  output logic [PHASE_W-1:0] snapshot_phase,
  output logic [15:0] snapshot_slips,
  output logic [15:0] snapshot_missed,
  output logic [15:0] snapshot_offslot,
  output logic [15:0] snapshot_weak
);

  logic [5:0] settle_count;
  logic settled;
  logic status_request;
  logic acknowledge_sync;
  logic load;
  logic request_sync;
  logic request_seen;

  // core side request
  // A core reset can withdraw a request that the ring has already caught. The
  // snapshot is then held for 63 cycles, longer than the ring takes to sample it.
  assign settled = &settle_count;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      settle_count <= 6'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 6'd1;
    end
  end

  assign load = settled && !status_request && !acknowledge_sync;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      status_request <= 1'b0;
    end else if (load) begin
      status_request <= 1'b1;
    end else if (acknowledge_sync) begin
      status_request <= 1'b0;
    end
  end

  // snapshot
  always_ff @(posedge clk) begin
    if (load) begin
      snapshot_commits <= status_commits;
      snapshot_state <= status_state;
      snapshot_phase <= status_phase;
      snapshot_slips <= status_slips;
      snapshot_missed <= status_missed;
      snapshot_offslot <= status_offslot;
      snapshot_weak <= status_weak;
    end
  end

  // ring side
  // The synchronized request serves as the acknowledge, so the handshake keeps
  // running through a ring reset and only the view misses its updates.
  cpr_sync u_request_sync (
    .clk(ring_clk),
    .async_in(status_request),
    .sync_out(request_sync)
  );

  cpr_sync u_acknowledge_sync (
    .clk(clk),
    .async_in(request_sync),
    .sync_out(acknowledge_sync)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_sync;
    end
  end

  assign status_take = request_sync && !request_seen;

endmodule
