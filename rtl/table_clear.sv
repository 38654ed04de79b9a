module table_clear (
  input  logic       clk,
  input  logic       rst,
  input  logic       clear,
  output logic       clearing,
  output logic [6:0] address
);

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b0;
      address  <= '0;
    end else if (clear) begin
      clearing <= 1'b1;
      address  <= '0;
    end else if (clearing) begin
      clearing <= (address != 7'd127);
      address  <= address + 7'd1;
    end
  end

endmodule
