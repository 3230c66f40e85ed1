module cpr_frame
  import cpr_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic first_valid,
  input  logic first_pilot,
  output logic accept,
  output logic mark,
  output logic locked,
  output logic [15:0] missed,
  output logic [15:0] offslot
);

  logic pilot_in;
  logic slot_zero;
  logic [$clog2(FRAME)-1:0] slot;
  logic [$clog2(MISS_LIMIT)-1:0] miss_run;

  assign pilot_in = first_valid & first_pilot;
  assign slot_zero = locked && slot == '0;
  assign accept = locked ? slot_zero && pilot_in : pilot_in;

  always_ff @(posedge clk) begin
    if (reset) begin
      locked <= 1'b0;
      slot <= '0;
      miss_run <= '0;
      mark <= 1'b0;
      missed <= '0;
      offslot <= '0;
    end else begin
      mark <= locked ? slot_zero : pilot_in;

      if (!locked) begin
        if (pilot_in) begin
          locked <= 1'b1;
          slot <= 1;
        end
      end else begin
        slot <= slot + 1;

        if (slot_zero && pilot_in) begin
          miss_run <= '0;
        end else if (slot_zero) begin
          missed <= missed + 16'd1;
          miss_run <= miss_run + 1;

          if (miss_run == $bits(miss_run)'(MISS_LIMIT - 1)) begin
            locked <= 1'b0;
            slot <= '0;
            miss_run <= '0;
          end
        end else if (pilot_in) begin
          offslot <= offslot + 16'd1;
        end
      end
    end
  end

endmodule
