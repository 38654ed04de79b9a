module drop_count (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic [15:0] drop,
  output logic [15:0] count
);

  logic [15:0] drop_pulse;
  logic [4:0]  drop_sum;
  logic [4:0]  drop_sum_next;
  logic [16:0] total;

  always_comb begin
    drop_sum_next = 5'd0;
    for (int i = 0; i < 16; i++) begin
      drop_sum_next = drop_sum_next + {4'd0, drop_pulse[i]};
    end
  end

  assign total = {1'b0, count} + {12'd0, drop_sum};

  // pulses, their sum, saturating count
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_pulse <= 16'd0;
      drop_sum   <= 5'd0;
      count      <= 16'd0;
    end else begin
      drop_pulse <= drop;
      drop_sum   <= drop_sum_next;
      if (clear) begin
        count <= 16'd0;
      end else if (total[16]) begin
        count <= 16'hffff;
      end else begin
        count <= total[15:0];
      end
    end
  end

endmodule
