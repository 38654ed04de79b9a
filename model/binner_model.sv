package binner_model;

  localparam int MAX_COLUMNS = 64;
  localparam int MAX_ROWS = 32;
  localparam int MAX_BINS = MAX_COLUMNS * MAX_ROWS;
  localparam logic [31:0] GRID_RESET = 32'h0000_0556;
  localparam logic [7:0] RING_NODE = 8'h10;

  localparam logic [7:0] REG_GRID = 8'h00;
  localparam logic [7:0] REG_SENSOR_CFG = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_DROP_COUNT = 8'h03;
  localparam logic [7:0] REG_SENSOR = 8'h04;
  localparam logic [7:0] REG_ACTIVE_GRID = 8'h05;

  localparam int STATE_INIT = 0;
  localparam int STATE_READY = 1;
  localparam int STATE_CLEAR = 2;
  localparam int STATE_BINNING = 3;
  localparam int STATE_DRAIN = 4;

  typedef struct packed {
    logic [2:0] bin_log2;
    logic [2:0] rows_log2;
    logic [2:0] cols_log2;
  } grid_t;

  typedef struct packed {
    logic        overflow;
    logic        last;
    logic [71:0] data;
  } list_word_t;

  // grid register

  function automatic grid_t grid_decode(logic [31:0] value);
    grid_t grid;
    grid.cols_log2 = value[2:0];
    grid.rows_log2 = value[6:4];
    grid.bin_log2 = value[10:8];
    return grid;
  endfunction

  function automatic logic [31:0] grid_encode(grid_t grid);
    return {21'd0, grid.bin_log2, 1'b0, grid.rows_log2, 1'b0, grid.cols_log2};
  endfunction

  function automatic bit grid_allowed(logic [31:0] value);
    int cols_log2;
    int rows_log2;
    int bin_log2;
    cols_log2 = int'(value[2:0]);
    rows_log2 = int'(value[6:4]);
    bin_log2 = int'(value[10:8]);
    if (cols_log2 < 3 || cols_log2 > 6) return 0;
    if (rows_log2 < 2 || rows_log2 > 5) return 0;
    if (bin_log2 < 3 || bin_log2 > 6) return 0;
    if (cols_log2 + bin_log2 > 11) return 0;
    if (rows_log2 + bin_log2 > 11) return 0;
    return 1;
  endfunction

  function automatic logic [31:0] grid_word(int cols_log2, int rows_log2, int bin_log2);
    return {21'd0, 3'(bin_log2), 1'b0, 3'(rows_log2), 1'b0, 3'(cols_log2)};
  endfunction

  function automatic int region_words(grid_t grid);
    return 1 << (13 - int'(grid.cols_log2) - int'(grid.rows_log2));
  endfunction

  function automatic int bin_capacity(grid_t grid);
    return 4 * region_words(grid) + 3;
  endfunction

  // descriptor fields

  function automatic logic [127:0] make_descriptor(int index, int x0, int y0, int x1, int y1,
                                                   int d0, int d1, bit begin_flag, bit end_flag,
                                                   logic [13:0] reserved = '0);
    logic [127:0] descriptor;
    descriptor[15:0] = 16'(index);
    descriptor[31:16] = 16'(x0);
    descriptor[47:32] = 16'(y0);
    descriptor[63:48] = 16'(x1);
    descriptor[79:64] = 16'(y1);
    descriptor[95:80] = 16'(d0);
    descriptor[111:96] = 16'(d1);
    descriptor[112] = begin_flag;
    descriptor[113] = end_flag;
    descriptor[127:114] = reserved;
    return descriptor;
  endfunction

  function automatic bit descriptor_begin(logic [127:0] descriptor);
    return descriptor[112];
  endfunction

  function automatic bit descriptor_end(logic [127:0] descriptor);
    return descriptor[113];
  endfunction

  function automatic int signed_field(logic [15:0] value);
    return int'($signed(value));
  endfunction

  // view mask of one bin

  function automatic logic [1:0] bin_mask(logic [127:0] descriptor, grid_t grid, int column, int row);
    int x0;
    int y0;
    int x1;
    int y1;
    int d0;
    int d1;
    int right_x0;
    int right_x1;
    int shift;
    int x_min;
    int x_max;
    int y_min;
    int y_max;
    bit left_hit;
    bit right_hit;
    x0 = signed_field(descriptor[31:16]);
    y0 = signed_field(descriptor[47:32]);
    x1 = signed_field(descriptor[63:48]);
    y1 = signed_field(descriptor[79:64]);
    d0 = signed_field(descriptor[95:80]);
    d1 = signed_field(descriptor[111:96]);
    right_x0 = x0 - d1;
    right_x1 = x1 - d0;
    shift = int'(grid.bin_log2) + 4;
    x_min = column << shift;
    x_max = ((column + 1) << shift) - 1;
    y_min = row << shift;
    y_max = ((row + 1) << shift) - 1;
    left_hit = x0 <= x1 && y0 <= y1 && x0 <= x_max && x1 >= x_min && y0 <= y_max && y1 >= y_min;
    right_hit = right_x0 <= right_x1 && y0 <= y1 && right_x0 <= x_max && right_x1 >= x_min
                && y0 <= y_max && y1 >= y_min;
    return {right_hit, left_hit};
  endfunction

  // candidate range, the union of both eyes clipped to the grid

  function automatic bit candidate_range(logic [127:0] descriptor, grid_t grid,
                                         output int column_first, output int column_last,
                                         output int row_first, output int row_last);
    int x0;
    int y0;
    int x1;
    int y1;
    int d0;
    int d1;
    int low;
    int high;
    int shift;
    x0 = signed_field(descriptor[31:16]);
    y0 = signed_field(descriptor[47:32]);
    x1 = signed_field(descriptor[63:48]);
    y1 = signed_field(descriptor[79:64]);
    d0 = signed_field(descriptor[95:80]);
    d1 = signed_field(descriptor[111:96]);
    shift = int'(grid.bin_log2) + 4;
    low = (x0 < x0 - d1) ? x0 : x0 - d1;
    high = (x1 > x1 - d0) ? x1 : x1 - d0;
    column_first = (low < 0) ? 0 : (low >>> shift);
    column_last = high >>> shift;
    if (column_last > (1 << grid.cols_log2) - 1) column_last = (1 << grid.cols_log2) - 1;
    row_first = (y0 < 0) ? 0 : (y0 >>> shift);
    row_last = y1 >>> shift;
    if (row_last > (1 << grid.rows_log2) - 1) row_last = (1 << grid.rows_log2) - 1;
    return column_first <= column_last && row_first <= row_last && high >= 0 && y1 >= 0;
  endfunction

  // bin lists of one pass

  class bin_lists;
    grid_t grid;
    logic [17:0] entries [MAX_BINS][$];
    bit overflow [MAX_BINS];
    int unsigned drops;
    int unsigned appends;

    function new();
      reset();
    endfunction

    function void reset();
      grid = grid_decode(GRID_RESET);
      clear();
    endfunction

    function void clear();
      for (int bin = 0; bin < MAX_BINS; bin++) begin
        entries[bin].delete();
        overflow[bin] = 0;
      end
      drops = 0;
      appends = 0;
    endfunction

    function void begin_pass(logic [31:0] pending_grid);
      grid = grid_decode(pending_grid);
      clear();
    endfunction

    function int slot(int column, int row);
      return row * MAX_COLUMNS + column;
    endfunction

    function void append(int column, int row, logic [15:0] index, logic [1:0] mask);
      int bin;
      bin = slot(column, row);
      if (entries[bin].size() < bin_capacity(grid)) begin
        entries[bin].push_back({mask, index});
        appends++;
      end else begin
        overflow[bin] = 1;
        drops++;
      end
    endfunction

    // one accepted descriptor, after the caller has opened the pass of a begin
    function void bin_descriptor(logic [127:0] descriptor);
      int column_first;
      int column_last;
      int row_first;
      int row_last;
      logic [1:0] mask;
      if (!candidate_range(descriptor, grid, column_first, column_last, row_first, row_last)) return;
      for (int row = row_first; row <= row_last; row++) begin
        for (int column = column_first; column <= column_last; column++) begin
          mask = bin_mask(descriptor, grid, column, row);
          if (mask != 2'b00) append(column, row, descriptor[15:0], mask);
        end
      end
    endfunction

    function int list_length(int column, int row);
      return entries[slot(column, row)].size();
    endfunction

    function bit inside_grid(int column, int row);
      return column < (1 << grid.cols_log2) && row < (1 << grid.rows_log2);
    endfunction

    // the words returned for a request of bin {row, column}
    function void list_words(logic [10:0] request, ref list_word_t words[$]);
      int column;
      int row;
      int bin;
      int count;
      list_word_t word;
      column = int'(request[5:0]);
      row = int'(request[10:6]);
      words.delete();
      if (!inside_grid(column, row)) begin
        word = '0;
        word.last = 1;
        words.push_back(word);
        return;
      end
      bin = slot(column, row);
      count = entries[bin].size();
      if (count == 0) begin
        word = '0;
        word.last = 1;
        words.push_back(word);
        return;
      end
      for (int first = 0; first < count; first += 4) begin
        word = '0;
        for (int i = 0; i < 4 && first + i < count; i++) begin
          word.data[16 * i +: 16] = entries[bin][first + i][15:0];
          word.data[64 + 2 * i +: 2] = entries[bin][first + i][17:16];
        end
        if (first + 4 >= count) begin
          word.last = 1;
          word.overflow = overflow[bin];
        end
        words.push_back(word);
      end
    endfunction
  endclass

  // ring-side registers, with the fields from the clk domain left to the bench

  class ring_registers;
    logic [31:0] grid;
    logic [5:0] sensor_cfg;
    bit config_error;

    function new();
      reset();
    endfunction

    function void reset();
      grid = GRID_RESET;
      sensor_cfg = '0;
      config_error = 0;
    endfunction

    function void write(logic [7:0] address, logic [31:0] data);
      case (address)
        REG_GRID: begin
          if (grid_allowed(data)) grid = grid_encode(grid_decode(data));
          else config_error = 1;
        end
        REG_SENSOR_CFG: sensor_cfg = data[5:0];
        REG_STATUS: if (data[8]) config_error = 0;
        default: ;
      endcase
    endfunction

    // value and the bits of it that are known exactly on the ring side
    function void read(logic [7:0] address, output logic [31:0] value, output logic [31:0] exact);
      value = '0;
      exact = '1;
      case (address)
        REG_GRID: value = grid;
        REG_SENSOR_CFG: value = {26'd0, sensor_cfg};
        REG_STATUS: begin
          value[8] = config_error;
          exact[2:0] = '0;
          exact[9] = 0;
        end
        REG_DROP_COUNT: exact[15:0] = '0;
        REG_SENSOR: begin
          exact[7:0] = '0;
          exact[8] = 0;
          exact[25:16] = '0;
          exact[28] = 0;
        end
        REG_ACTIVE_GRID: begin
          exact[2:0] = '0;
          exact[6:4] = '0;
          exact[10:8] = '0;
        end
        default: ;
      endcase
    endfunction
  endclass

endpackage
