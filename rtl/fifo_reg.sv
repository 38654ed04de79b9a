module fifo_reg #(
  parameter int WIDTH       = 8,
  parameter int DEPTH       = 4,
  parameter bit ENTRY_GATES = 0
) (
  input  logic                       clk,
  input  logic                       storage_clk,
  input  logic                       test_en,
  input  logic                       rst,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head,
  output logic                       empty,
  output logic                       full,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;

  // with entry gates each entry is clocked only when it is written, from a
  // clock ahead of the caller's gate; the pointers stay on clk
  if (ENTRY_GATES) begin : g_gated
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic             entry_clk;
      logic [WIDTH-1:0] word;

      clock_gate u_entry_gate (
        .clk     (storage_clk),
        .en      ((push && (write_pointer == POINTER_BITS'(e))) || rst),
        .test_en (test_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        word <= push_data;
      end

      assign storage[e] = word;
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      if (push) begin
        storage[write_pointer] <= push_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  assign head  = storage[read_pointer];
  assign empty = (count == '0);
  assign full  = (count == DEPTH[$clog2(DEPTH+1)-1:0]);

endmodule
