// Sum of two signed products and a bias, left in carry-save form after one register.
module pcc_product_sum #(
  parameter int MULTIPLICAND_WIDTH = 16,
  parameter int WIDTH = 33                    // result, modulo 2**WIDTH
) (
  input  logic                          clk,
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand_0,
  input  logic [15:0]                   multiplier_0,
  input  logic                          negate_0,
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand_1,
  input  logic [15:0]                   multiplier_1,
  input  logic                          negate_1,
  input  logic [WIDTH-1:0]              bias,
  output logic [WIDTH-1:0]              sum_row,    // after the register, sum_row + carry_row is the result
  output logic [WIDTH-1:0]              carry_row
);

  localparam int A = MULTIPLICAND_WIDTH;
  localparam int DIGITS = 8;
  localparam int ROWS = 2 * DIGITS + 3;

  function automatic int rows_after(input int count);
    return (count / 3) * 2 + count % 3;
  endfunction

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int i = 0; i < level; i++) begin
      count = rows_after(count);
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = rows_after(count);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // The sign of each partial product is inverted in place and the missing
  // -2**(2j+A) of every row is added back once as a constant.
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int j = 0; j < DIGITS; j++) begin
      total = total - (WIDTH'(1) << (2 * j + A));
    end
    return total + total;
  endfunction

  logic [A-1:0]     multiplicand [2];
  logic [15:0]      multiplier [2];
  logic             negate [2];
  logic [WIDTH-1:0] inputs [ROWS];

  assign multiplicand[0] = multiplicand_0;
  assign multiplicand[1] = multiplicand_1;
  assign multiplier[0] = multiplier_0;
  assign multiplier[1] = multiplier_1;
  assign negate[0] = negate_0;
  assign negate[1] = negate_1;

  // BOOTH PARTIAL PRODUCTS
  // Row j of a product also carries the +1 of row j-1's negation in its empty
  // low bits. The +1 of the last row of each product goes into the constant row
  // and an extra row.
  for (genvar p = 0; p < 2; p++) begin : g_product
    logic [16:0] padded;
    logic        row_negative [DIGITS];

    assign padded = {multiplier[p], 1'b0};

    for (genvar j = 0; j < DIGITS; j++) begin : g_digit
      logic       one;
      logic       two;
      logic [A:0] selected;
      logic [A:0] partial;

      assign one = padded[2*j+1] ^ padded[2*j];
      assign two = (padded[2*j+2] & ~padded[2*j+1] & ~padded[2*j]) | (~padded[2*j+2] & padded[2*j+1] & padded[2*j]);
      assign row_negative[j] = padded[2*j+2] ^ negate[p];
      assign selected = ({(A+1){one}} & {multiplicand[p][A-1], multiplicand[p]}) | ({(A+1){two}} & {multiplicand[p], 1'b0});
      assign partial = selected ^ {(A+1){row_negative[j]}};

      if (j == 0) begin : g_first
        assign inputs[DIGITS*p+j] = WIDTH'({~partial[A], partial[A-1:0]});
      end else begin : g_next
        assign inputs[DIGITS*p+j] = (WIDTH'({~partial[A], partial[A-1:0]}) << (2 * j)) | (WIDTH'(row_negative[j-1]) << (2 * j - 2));
      end
    end
  end

  assign inputs[2*DIGITS] = sign_constant() | (WIDTH'(g_product[0].row_negative[DIGITS-1]) << (2 * DIGITS - 2));
  assign inputs[2*DIGITS+1] = WIDTH'(g_product[1].row_negative[DIGITS-1]) << (2 * DIGITS - 2);
  assign inputs[2*DIGITS+2] = bias;

  // CARRY-SAVE TREE
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level);

    logic [WIDTH-1:0] rows [COUNT];

    if (level == 0) begin : g_inputs
      assign rows = inputs;
    end else begin : g_compress
      localparam int ABOVE = rows_at(level - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;

        assign x = g_level[level-1].rows[3*g];
        assign y = g_level[level-1].rows[3*g+1];
        assign z = g_level[level-1].rows[3*g+2];
        assign rows[2*g] = x ^ y ^ z;
        assign rows[2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (genvar r = 0; r < ABOVE % 3; r++) begin : g_pass
        assign rows[2*GROUPS+r] = g_level[level-1].rows[3*GROUPS+r];
      end
    end
  end

  // REGISTER
  always_ff @(posedge clk) begin
    sum_row <= g_level[LEVELS].rows[0];
    carry_row <= g_level[LEVELS].rows[1];
  end

endmodule
