module cpr_ring_node (
  input  logic ring_clk,
  input  logic ring_reset,
  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,
  output logic [6:0] access_address,
  output logic [7:0] access_data,
  output logic access_write,
  output logic access_read,
  input  logic [7:0] read_data,
  input  logic access_error
);

  logic in_valid;
  logic [7:0] in_data;
  logic [1:0] in_position;
  logic addressed;
  logic command_write;
  logic [6:0] command_address;
  logic frame_error;
  logic data_byte;
  logic [7:0] forward_data;

  // Frame alignment. After a ring reset a byte is taken only as the first byte of a frame
  // that follows a cycle with ring_in_valid low, in the reset or after it; bytes before that
  // are neither acted on nor forwarded. line_idle samples ring_in_valid in every cycle, the
  // reset's included, and in_step holds from the first such frame until the next ring reset.
  logic line_idle;
  logic in_step;
  logic take;

  assign take = ring_in_valid && (in_step || line_idle);

  always_ff @(posedge ring_clk) begin
    line_idle <= !ring_in_valid;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      in_step <= 1'b0;
    end else if (line_idle) begin
      in_step <= 1'b1;
    end
  end

  // input register and byte position
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      in_valid <= 1'b0;
      in_position <= 2'd0;
    end else begin
      in_valid <= take;
      if (take) begin
        in_position <= in_valid ? in_position + 2'd1 : 2'd0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid) begin
      in_data <= ring_in_data;
    end
  end

  // frame state
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      addressed <= 1'b0;
    end else if (in_valid && in_position == 2'd0) begin
      addressed <= (in_data == 8'd0);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      command_write <= 1'b0;
      command_address <= 7'd0;
    end else if (in_valid && in_position == 2'd1) begin
      command_write <= in_data[7];
      command_address <= in_data[6:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      frame_error <= 1'b0;
    end else if (data_byte) begin
      frame_error <= access_error;
    end
  end

  // register access on the data byte
  assign data_byte = in_valid && in_position == 2'd2 && addressed;
  assign access_write = data_byte && command_write;
  assign access_read = data_byte && !command_write;
  assign access_address = command_address;
  assign access_data = in_data;

  // forwarded byte
  always_comb begin
    case (in_position)
      2'd0: forward_data = in_data - 8'd1;
      2'd1: forward_data = in_data;
      2'd2: forward_data = access_read ? read_data : in_data;
      default: forward_data = addressed ? in_data | {6'd0, frame_error, 1'b1} : in_data;
    endcase
  end

  // output register
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (in_valid) begin
      ring_out_data <= forward_data;
    end
  end

endmodule
