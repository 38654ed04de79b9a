module pass_ctrl (
  input  logic       clk,
  input  logic       rst,

  input  logic       head_valid,
  input  logic       head_begin,
  input  logic       head_end,
  input  logic       advance,
  input  logic       requests_idle,
  input  logic [7:0] end_retired,

  input  logic [2:0] pending_cols_log2,
  input  logic [2:0] pending_rows_log2,
  input  logic [2:0] pending_bin_log2,

  output logic       pass_head,
  output logic       inject_end,
  output logic       flush_select,
  output logic       clear,
  output logic [2:0] state,
  output logic       prim_allow_next,
  output logic       ready_next,
  output logic [2:0] grid_cols_log2,
  output logic [2:0] grid_rows_log2,
  output logic [2:0] grid_bin_log2
);

  localparam logic [2:0] INIT    = 3'd0;
  localparam logic [2:0] READY   = 3'd1;
  localparam logic [2:0] CLEAR   = 3'd2;
  localparam logic [2:0] BINNING = 3'd3;
  localparam logic [2:0] DRAIN   = 3'd4;

  // the clear reaches the slice port registers three edges after it leaves here
  localparam int         CLEAR_WAIT = 128 + 3;
  localparam logic [7:0] CLEAR_AT   = 8'(CLEAR_WAIT + 1);

  logic [2:0] state_next;
  logic [7:0] count;
  logic [7:0] retired_pulse;
  logic [7:0] retired;
  logic       start_clear;

  // next state
  always_comb begin
    state_next  = state;
    pass_head   = 1'b0;
    inject_end  = 1'b0;
    start_clear = 1'b0;
    case (state)
      INIT: begin
        if (count == 8'd0) begin
          state_next = READY;
        end
      end
      READY: begin
        if (head_valid && requests_idle) begin
          if (head_begin) begin
            state_next  = CLEAR;
            start_clear = 1'b1;
          end else begin
            state_next = BINNING;
          end
        end
      end
      CLEAR: begin
        if ((count == 8'd0) && head_valid && advance) begin
          pass_head  = 1'b1;
          state_next = head_end ? DRAIN : BINNING;
        end
      end
      BINNING: begin
        if (head_valid && advance) begin
          if (head_begin) begin
            inject_end = 1'b1;
            state_next = DRAIN;
          end else begin
            pass_head = 1'b1;
            if (head_end) begin
              state_next = DRAIN;
            end
          end
        end
      end
      DRAIN: begin
        if (&retired) begin
          state_next = READY;
        end
      end
      default: begin
        state_next = INIT;
      end
    endcase
  end

  assign prim_allow_next = (state_next != INIT) && (state_next != CLEAR);
  assign flush_select    = (state == BINNING) && head_begin;
  assign ready_next      = (state_next == READY);

  // state, clear counter and clear pulse
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= INIT;
      count <= CLEAR_AT;
      clear <= 1'b0;
    end else begin
      state <= state_next;
      clear <= start_clear || ((state == INIT) && (count == CLEAR_AT));
      if (start_clear) begin
        count <= 8'(CLEAR_WAIT);
      end else if (count != 8'd0) begin
        count <= count - 8'd1;
      end
    end
  end

  // end-retired pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      retired_pulse <= 8'd0;
      retired       <= 8'd0;
    end else begin
      retired_pulse <= end_retired;
      if (state != DRAIN) begin
        retired <= 8'd0;
      end else begin
        retired <= retired | retired_pulse;
      end
    end
  end

  // active grid, taken from the pending grid when a pass begins
  always_ff @(posedge clk) begin
    if (rst) begin
      grid_cols_log2 <= 3'd6;
      grid_rows_log2 <= 3'd5;
      grid_bin_log2  <= 3'd5;
    end else if (start_clear) begin
      grid_cols_log2 <= pending_cols_log2;
      grid_rows_log2 <= pending_rows_log2;
      grid_bin_log2  <= pending_bin_log2;
    end
  end

endmodule
