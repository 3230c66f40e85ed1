module cpr_ring_regs
  import cpr_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_reset,
  input  logic [6:0] access_address,
  input  logic [7:0] access_data,
  input  logic access_write,
  input  logic access_read,
  output logic [7:0] read_data,
  output logic access_error,
  input  logic commit_busy,
  output logic commit_write,
  output logic [THRESH_W-1:0] threshold,
  output logic [TRIG_W*TEST_PHASES-1:0] test_cos,
  output logic [TRIG_W*TEST_PHASES-1:0] test_sin,
  output logic [7:0] kp,
  output logic [7:0] ki,
  output logic [5:0] count_hi,
  output logic [15:0] var_lo,
  output logic [7:0] kp_acq,
  output logic [7:0] ki_acq,
  output logic [LOCK_W-1:0] lock,
  output logic [5:0] votes,
  input  logic status_take,
  input  logic [7:0] snapshot_commits,
  input  logic [3:0] snapshot_state,
  input  logic [PHASE_W-1:0] snapshot_phase,
  input  logic [15:0] snapshot_slips,
  input  logic [15:0] snapshot_missed,
  input  logic [15:0] snapshot_offslot,
  input  logic [15:0] snapshot_weak
);

  localparam logic [6:0] THRESH_LO_ADDRESS = 7'h00;
  localparam logic [6:0] THRESH_HI_ADDRESS = 7'h01;
  localparam logic [6:0] TEST_PHASE_BASE = 7'h04;
  localparam logic [6:0] KP_ADDRESS = 7'h14;
  localparam logic [6:0] KI_ADDRESS = 7'h15;
  localparam logic [6:0] COUNT_HI_ADDRESS = 7'h16;
  localparam logic [6:0] VAR_LO_LO_ADDRESS = 7'h17;
  localparam logic [6:0] VAR_LO_HI_ADDRESS = 7'h18;
  localparam logic [6:0] KP_ACQ_ADDRESS = 7'h19;
  localparam logic [6:0] KI_ACQ_ADDRESS = 7'h1A;
  localparam logic [6:0] LOCK_LO_ADDRESS = 7'h1B;
  localparam logic [6:0] LOCK_HI_ADDRESS = 7'h1C;
  localparam logic [6:0] VOTES_ADDRESS = 7'h1D;
  localparam logic [6:0] COMMIT_ADDRESS = 7'h20;
  localparam logic [6:0] COMMITS_ADDRESS = 7'h40;
  localparam logic [6:0] STATE_ADDRESS = 7'h41;
  localparam logic [6:0] PHASE_LO_ADDRESS = 7'h42;
  localparam logic [6:0] PHASE_HI_ADDRESS = 7'h43;
  localparam logic [6:0] SLIPS_LO_ADDRESS = 7'h44;
  localparam logic [6:0] SLIPS_HI_ADDRESS = 7'h45;
  localparam logic [6:0] MISSED_LO_ADDRESS = 7'h46;
  localparam logic [6:0] MISSED_HI_ADDRESS = 7'h47;
  localparam logic [6:0] OFFSLOT_LO_ADDRESS = 7'h48;
  localparam logic [6:0] OFFSLOT_HI_ADDRESS = 7'h49;
  localparam logic [6:0] WEAK_LO_ADDRESS = 7'h4A;
  localparam logic [6:0] WEAK_HI_ADDRESS = 7'h4B;
  localparam logic [6:0] ID_ADDRESS = 7'h7F;

  // frame unlocked, acquisition, correction 0
  localparam logic [3:0] STATE_RESET = 4'b0010;

  logic [TEST_PHASES-1:0][TRIG_W-1:0] phase_cos;
  logic [TEST_PHASES-1:0][TRIG_W-1:0] phase_sin;
  logic [7:0] view_commits;
  logic [3:0] view_state;
  logic [PHASE_W-1:0] view_phase;
  logic [15:0] view_slips;
  logic [15:0] view_missed;
  logic [15:0] view_offslot;
  logic [15:0] view_weak;
  logic [PHASE_W-9:0] phase_high;
  logic [7:0] slips_high;
  logic [7:0] missed_high;
  logic [7:0] offslot_high;
  logic [7:0] weak_high;
  logic mapped;
  logic writable;
  logic commit_refused;

  // pending settings
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      threshold <= THRESH_RESET;
      kp <= KP_RESET;
      ki <= KI_RESET;
      count_hi <= COUNT_HI_RESET;
      var_lo <= VAR_LO_RESET;
      kp_acq <= KP_ACQ_RESET;
      ki_acq <= KI_ACQ_RESET;
      lock <= LOCK_RESET;
      votes <= 6'd0;
    end else if (access_write) begin
      case (access_address)
        THRESH_LO_ADDRESS: threshold[7:0] <= access_data;
        THRESH_HI_ADDRESS: threshold[THRESH_W-1:8] <= access_data[THRESH_W-9:0];
        KP_ADDRESS: kp <= access_data;
        KI_ADDRESS: ki <= access_data;
        COUNT_HI_ADDRESS: count_hi <= access_data[5:0];
        VAR_LO_LO_ADDRESS: var_lo[7:0] <= access_data;
        VAR_LO_HI_ADDRESS: var_lo[15:8] <= access_data;
        KP_ACQ_ADDRESS: kp_acq <= access_data;
        KI_ACQ_ADDRESS: ki_acq <= access_data;
        LOCK_LO_ADDRESS: lock[7:0] <= access_data;
        LOCK_HI_ADDRESS: lock[LOCK_W-1:8] <= access_data[LOCK_W-9:0];
        VOTES_ADDRESS: votes <= access_data[5:0];
        default: begin
        end
      endcase
    end
  end

  // test phases, four addresses each
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      for (int b = 0; b < TEST_PHASES; b++) begin
        phase_cos[b] <= test_cos_reset(b);
        phase_sin[b] <= test_sin_reset(b);
      end
    end else if (access_write) begin
      for (int b = 0; b < TEST_PHASES; b++) begin
        if (access_address == TEST_PHASE_BASE + 7'(4 * b)) begin
          phase_cos[b][7:0] <= access_data;
        end
        if (access_address == TEST_PHASE_BASE + 7'(4 * b + 1)) begin
          phase_cos[b][TRIG_W-1:8] <= access_data[TRIG_W-9:0];
        end
        if (access_address == TEST_PHASE_BASE + 7'(4 * b + 2)) begin
          phase_sin[b][7:0] <= access_data;
        end
        if (access_address == TEST_PHASE_BASE + 7'(4 * b + 3)) begin
          phase_sin[b][TRIG_W-1:8] <= access_data[TRIG_W-9:0];
        end
      end
    end
  end

  assign test_cos = phase_cos;
  assign test_sin = phase_sin;

  // commit request
  assign commit_write = access_write && access_address == COMMIT_ADDRESS;

  // refused commit, kept until an accepted commit or the ring reset
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      commit_refused <= 1'b0;
    end else if (commit_write) begin
      commit_refused <= commit_busy;
    end
  end

  // status view from the core
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      view_commits <= 8'd0;
      view_state <= STATE_RESET;
      view_phase <= '0;
      view_slips <= 16'd0;
      view_missed <= 16'd0;
      view_offslot <= 16'd0;
      view_weak <= 16'd0;
    end else if (status_take) begin
      view_commits <= snapshot_commits;
      view_state <= snapshot_state;
      view_phase <= snapshot_phase;
      view_slips <= snapshot_slips;
      view_missed <= snapshot_missed;
      view_offslot <= snapshot_offslot;
      view_weak <= snapshot_weak;
    end
  end

  // high bytes latched by the low byte's read
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      phase_high <= '0;
      slips_high <= 8'd0;
      missed_high <= 8'd0;
      offslot_high <= 8'd0;
      weak_high <= 8'd0;
    end else if (access_read) begin
      case (access_address)
        PHASE_LO_ADDRESS: phase_high <= view_phase[PHASE_W-1:8];
        SLIPS_LO_ADDRESS: slips_high <= view_slips[15:8];
        MISSED_LO_ADDRESS: missed_high <= view_missed[15:8];
        OFFSLOT_LO_ADDRESS: offslot_high <= view_offslot[15:8];
        WEAK_LO_ADDRESS: weak_high <= view_weak[15:8];
        default: begin
        end
      endcase
    end
  end

  // read data and decode
  always_comb begin
    read_data = 8'd0;
    mapped = 1'b1;
    writable = 1'b0;
    case (access_address)
      THRESH_LO_ADDRESS: begin
        read_data = threshold[7:0];
        writable = 1'b1;
      end
      THRESH_HI_ADDRESS: begin
        read_data = 8'(threshold[THRESH_W-1:8]);
        writable = 1'b1;
      end
      KP_ADDRESS: begin
        read_data = kp;
        writable = 1'b1;
      end
      KI_ADDRESS: begin
        read_data = ki;
        writable = 1'b1;
      end
      COUNT_HI_ADDRESS: begin
        read_data = {2'd0, count_hi};
        writable = 1'b1;
      end
      VAR_LO_LO_ADDRESS: begin
        read_data = var_lo[7:0];
        writable = 1'b1;
      end
      VAR_LO_HI_ADDRESS: begin
        read_data = var_lo[15:8];
        writable = 1'b1;
      end
      KP_ACQ_ADDRESS: begin
        read_data = kp_acq;
        writable = 1'b1;
      end
      KI_ACQ_ADDRESS: begin
        read_data = ki_acq;
        writable = 1'b1;
      end
      LOCK_LO_ADDRESS: begin
        read_data = lock[7:0];
        writable = 1'b1;
      end
      LOCK_HI_ADDRESS: begin
        read_data = 8'(lock[LOCK_W-1:8]);
        writable = 1'b1;
      end
      VOTES_ADDRESS: begin
        read_data = {2'd0, votes};
        writable = 1'b1;
      end
      COMMIT_ADDRESS: begin
        read_data = {6'd0, commit_refused, commit_busy};
        writable = 1'b1;
      end
      COMMITS_ADDRESS: read_data = view_commits;
      STATE_ADDRESS: read_data = {4'd0, view_state};
      PHASE_LO_ADDRESS: read_data = view_phase[7:0];
      PHASE_HI_ADDRESS: read_data = 8'(phase_high);
      SLIPS_LO_ADDRESS: read_data = view_slips[7:0];
      SLIPS_HI_ADDRESS: read_data = slips_high;
      MISSED_LO_ADDRESS: read_data = view_missed[7:0];
      MISSED_HI_ADDRESS: read_data = missed_high;
      OFFSLOT_LO_ADDRESS: read_data = view_offslot[7:0];
      OFFSLOT_HI_ADDRESS: read_data = offslot_high;
      WEAK_LO_ADDRESS: read_data = view_weak[7:0];
      WEAK_HI_ADDRESS: read_data = weak_high;
      ID_ADDRESS: read_data = RING_ID;
      default: mapped = 1'b0;
    endcase
    for (int b = 0; b < TEST_PHASES; b++) begin
      if (access_address == TEST_PHASE_BASE + 7'(4 * b)) begin
        read_data = phase_cos[b][7:0];
        mapped = 1'b1;
        writable = 1'b1;
      end
      if (access_address == TEST_PHASE_BASE + 7'(4 * b + 1)) begin
        read_data = 8'(phase_cos[b][TRIG_W-1:8]);
        mapped = 1'b1;
        writable = 1'b1;
      end
      if (access_address == TEST_PHASE_BASE + 7'(4 * b + 2)) begin
        read_data = phase_sin[b][7:0];
        mapped = 1'b1;
        writable = 1'b1;
      end
      if (access_address == TEST_PHASE_BASE + 7'(4 * b + 3)) begin
        read_data = 8'(phase_sin[b][TRIG_W-1:8]);
        mapped = 1'b1;
        writable = 1'b1;
      end
    end
  end

  // unmapped address, read-only write or refused commit
  assign access_error = !mapped || (access_write && !writable) || (access_write && access_address == COMMIT_ADDRESS && commit_busy);

endmodule
