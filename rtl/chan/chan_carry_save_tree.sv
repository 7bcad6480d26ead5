// Carry-save tree
module chan_carry_save_tree #(
  parameter int ROWS = 17,
  parameter int OUTPUT_ROWS = 2,
  parameter int WIDTH = 24
) (
  input  logic [ROWS-1:0][WIDTH-1:0]        rows_in,
  output logic [OUTPUT_ROWS-1:0][WIDTH-1:0] rows_out
);

  // rows left after one level of 3:2 compression
  function automatic int rows_after(int rows);
    return 2 * (rows / 3) + rows % 3;
  endfunction

  function automatic int rows_at(int level);
    int rows;
    rows = ROWS;
    for (int step = 0; step < level; step++) begin
      rows = rows_after(rows);
    end
    return rows;
  endfunction

  function automatic int level_count();
    int rows;
    int count;
    rows = ROWS;
    count = 0;
    while (rows > OUTPUT_ROWS) begin
      rows = rows_after(rows);
      count++;
    end
    return count;
  endfunction

  localparam int LEVELS = level_count();
  localparam int LAST_ROWS = rows_at(LEVELS);

  // compression levels
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int INPUTS = rows_at(level);
    localparam int GROUPS = INPUTS / 3;
    localparam int OUTPUTS = rows_after(INPUTS);

    logic [INPUTS-1:0][WIDTH-1:0]  level_in;
    logic [OUTPUTS-1:0][WIDTH-1:0] level_out;

    if (level == 0) begin : g_first
      assign level_in = rows_in;
    end else begin : g_next
      assign level_in = g_level[level-1].level_out;
    end

    // compress each group of three rows into two
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      chan_carry_save #(
        .WIDTH(WIDTH)
      ) u_carry_save (
        .first (level_in[3*group]),
        .second(level_in[3*group+1]),
        .third (level_in[3*group+2]),
        .sum   (level_out[2*group]),
        .carry (level_out[2*group+1])
      );
    end

    // pass the rows left over
    for (genvar row = 3 * GROUPS; row < INPUTS; row++) begin : g_pass
      assign level_out[row-GROUPS] = level_in[row];
    end
  end

  // outputs, padded with zero rows
  for (genvar row = 0; row < OUTPUT_ROWS; row++) begin : g_output
    if (row >= LAST_ROWS) begin : g_zero
      assign rows_out[row] = '0;
    end else if (LEVELS == 0) begin : g_direct
      assign rows_out[row] = rows_in[row];
    end else begin : g_reduced
      assign rows_out[row] = g_level[LEVELS-1].level_out[row];
    end
  end

endmodule
