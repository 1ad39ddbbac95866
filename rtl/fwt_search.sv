// Search: slides the Gt-tap window over MG and keeps the first maximum.
module fwt_search (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        start,
  input  logic [9:0]  q0,
  input  logic [1:0]  guard,
  input  logic [41:0] first_sum,

  output logic        read_request,
  output logic [9:0]  read_address,
  input  logic [31:0] mg_data,
  output logic        last_read,

  output logic        done,
  output logic [9:0]  best_tap,
  output logic [41:0] best_energy
);

  logic [9:0]  guard_taps;
  logic        scanning;
  logic [9:0]  position;
  logic        second;                    // the read of the tap that leaves the window

  logic [2:0]  data_valid;
  logic [2:0]  data_second;
  logic [2:0]  data_last;

  logic [41:0] window_sum;
  logic [41:0] partial_sum;
  logic [41:0] next_sum;
  logic [9:0]  scan_offset;

  assign guard_taps = 10'd96 << guard;

  // READ REQUESTS
  assign read_request = scanning;
  assign read_address = second ? (q0 + position - 10'd1) : (q0 + position + guard_taps - 10'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      position <= '0;
      second <= 1'b0;
      last_read <= 1'b0;
    end else if (clear) begin
      scanning <= 1'b0;
      last_read <= 1'b0;
    end else if (start) begin
      scanning <= 1'b1;
      position <= 10'd1;
      second <= 1'b0;
      last_read <= 1'b0;
    end else begin
      last_read <= scanning && second && (position == 10'd1023);
      if (scanning) begin
        second <= ~second;
        if (second) begin
          position <= position + 10'd1;
          scanning <= (position != 10'd1023);
        end
      end
    end
  end

  // request to data: MG port register, macro, data register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= '0;
      data_second <= '0;
      data_last <= '0;
      done <= 1'b0;
    end else if (clear) begin
      data_valid <= '0;
      done <= 1'b0;
    end else begin
      data_valid <= {data_valid[1:0], scanning};
      data_second <= {data_second[1:0], second};
      data_last <= {data_last[1:0], second && (position == 10'd1023)};
      done <= data_valid[2] && data_second[2] && data_last[2];
    end
  end

  // SLIDING SUM
  assign next_sum = partial_sum - 42'(mg_data);

  always_ff @(posedge clk) begin
    if (start) begin
      window_sum <= first_sum;
      best_energy <= first_sum;
      best_tap <= q0;
      scan_offset <= '0;
    end else if (data_valid[2]) begin
      if (!data_second[2]) begin
        partial_sum <= window_sum + 42'(mg_data);
      end else begin
        window_sum <= next_sum;
        scan_offset <= scan_offset + 10'd1;
        if (next_sum > best_energy) begin
          best_energy <= next_sum;
          best_tap <= q0 + scan_offset + 10'd1;
        end
      end
    end
  end

endmodule
