// Reduction of eighteen rows to three with the same sum modulo 2**WIDTH.
module pcc_carry_save_tree #(
  parameter int WIDTH = 34
) (
  input  logic [WIDTH-1:0] rows [18],
  output logic [WIDTH-1:0] reduced [3]
);

  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y, input logic [WIDTH-1:0] z);
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    compress = {carry, sum};
  endfunction

  logic [WIDTH-1:0] level1 [12];
  logic [WIDTH-1:0] level2 [8];
  logic [WIDTH-1:0] level3 [6];
  logic [WIDTH-1:0] level4 [4];

  always_comb begin
    // 18 to 12
    for (int i = 0; i < 6; i++) begin
      {level1[2 * i + 1], level1[2 * i]} = compress(rows[3 * i], rows[3 * i + 1], rows[3 * i + 2]);
    end

    // 12 to 8
    for (int i = 0; i < 4; i++) begin
      {level2[2 * i + 1], level2[2 * i]} = compress(level1[3 * i], level1[3 * i + 1], level1[3 * i + 2]);
    end

    // 8 to 6
    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    {level3[3], level3[2]} = compress(level2[3], level2[4], level2[5]);
    level3[4] = level2[6];
    level3[5] = level2[7];

    // 6 to 4
    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    {level4[3], level4[2]} = compress(level3[3], level3[4], level3[5]);

    // 4 to 3
    {reduced[1], reduced[0]} = compress(level4[0], level4[1], level4[2]);
    reduced[2] = level4[3];
  end

endmodule
