// Sum of two signed squares plus 2^(2 WIDTH), reduced to a sum row and a carry row.
module noise_product #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0]   factor_x,
  input  logic [WIDTH-1:0]   factor_y,
  output logic [2*WIDTH:0]   sum_row,
  output logic [2*WIDTH:0]   carry_row
);

  localparam int OUT = 2 * WIDTH + 1;
  localparam int BANDS = WIDTH / 2;
  localparam int ROWS = 2 * BANDS + 2;

  // The negative sign-bit terms enter inverted, as in Baugh-Wooley, which calls
  // for 2^(WIDTH+1) - 2^(2 WIDTH) more over both squares. Only the positive part
  // is added here, in odd columns that the diagonal rows leave free. Every row
  // then stays positive, no carry leaves the top column, and the two rows add
  // up to the result plus 2^(2 WIDTH) exactly.
  localparam logic [OUT-1:0] CORRECTION_X = WIDTH % 2 == 0 ? OUT'(1) << (WIDTH + 1) : OUT'(1) << WIDTH;
  localparam logic [OUT-1:0] CORRECTION_Y = WIDTH % 2 == 0 ? '0 : OUT'(1) << WIDTH;

  function automatic int rows_after(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int level;
    level = 0;
    while (rows_after(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = tree_levels();

  // Squares as v^2 = sum v_i 2^(2i) + sum over i < j of v_i v_j 2^(i+j+1).
  // The cross terms with j - i = 2e - 1 fill the even columns of band e and
  // those with j - i = 2e the odd columns, so one row holds two distances.
  function automatic logic [OUT-1:0] diagonal_row(input logic [WIDTH-1:0] value);
    logic [OUT-1:0] row;
    row = '0;
    for (int i = 0; i < WIDTH; i++) begin
      row[2*i] = value[i];
    end
    return row;
  endfunction

  function automatic logic [OUT-1:0] band_row(input logic [WIDTH-1:0] value, input int band);
    logic [OUT-1:0] row;
    row = '0;
    for (int distance = 2 * band - 1; distance <= 2 * band && distance < WIDTH; distance++) begin
      for (int i = 0; i + distance < WIDTH; i++) begin
        if (i + distance == WIDTH - 1) begin
          row[2*i+distance+1] = ~(value[i] & value[i+distance]);
        end else begin
          row[2*i+distance+1] = value[i] & value[i+distance];
        end
      end
    end
    return row;
  endfunction

  // PARTIAL PRODUCTS
  logic [OUT-1:0] row [ROWS];

  assign row[0] = diagonal_row(factor_x) | CORRECTION_X;
  assign row[1] = diagonal_row(factor_y) | CORRECTION_Y;

  for (genvar e = 1; e <= BANDS; e++) begin : g_band
    assign row[2*e] = band_row(factor_x, e);
    assign row[2*e+1] = band_row(factor_y, e);
  end

  // CARRY-SAVE TREE
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = rows_after(l);

    logic [OUT-1:0] level_row [COUNT];

    if (l == 0) begin : g_input
      for (genvar r = 0; r < COUNT; r++) begin : g_row
        assign level_row[r] = row[r];
      end
    end else begin : g_reduce
      localparam int PREVIOUS = rows_after(l - 1);
      localparam int ADDERS = PREVIOUS / 3;

      for (genvar a = 0; a < ADDERS; a++) begin : g_adder
        logic [OUT-1:0] in0;
        logic [OUT-1:0] in1;
        logic [OUT-1:0] in2;
        logic [OUT-1:0] majority;

        assign in0 = g_level[l-1].level_row[3*a];
        assign in1 = g_level[l-1].level_row[3*a+1];
        assign in2 = g_level[l-1].level_row[3*a+2];
        assign majority = (in0 & in1) | (in0 & in2) | (in1 & in2);
        assign level_row[2*a] = in0 ^ in1 ^ in2;
        assign level_row[2*a+1] = {majority[OUT-2:0], 1'b0};
      end

      for (genvar r = 0; r < PREVIOUS % 3; r++) begin : g_pass
        assign level_row[2*ADDERS+r] = g_level[l-1].level_row[3*ADDERS+r];
      end
    end
  end

  assign sum_row = g_level[LEVELS].level_row[0];
  assign carry_row = g_level[LEVELS].level_row[1];

endmodule
