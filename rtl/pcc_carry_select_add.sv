// Carry-select adder with its block carries kept as nets through synthesis.
module pcc_carry_select_add #(
  parameter int WIDTH = 34,
  parameter int BLOCK = 6
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int BLOCKS = (WIDTH + BLOCK - 1) / BLOCK;

  // The technology mapping turns a plain adder of this width into a ripple
  // chain whenever its delay target allows it. Each block here is formed for
  // both incoming carries, so a chain spans one block plus one select a block.
  // The block carries are kept as nets: in trial syntheses of the whole block
  // this gave shorter paths than leaving them to the optimizer.
  (* keep *) logic [BLOCKS-1:0] carry;

  assign carry[0] = carry_in;

  for (genvar block = 0; block < BLOCKS; block++) begin : g_block
    localparam int LOW = block * BLOCK;
    localparam int SIZE = (LOW + BLOCK > WIDTH) ? WIDTH - LOW : BLOCK;
    localparam int OUT = (block < BLOCKS - 1) ? SIZE + 1 : SIZE;   // the last block drops its carry

    logic [OUT-1:0] without_carry;
    logic [OUT-1:0] with_carry;

    assign without_carry = OUT'(a[LOW +: SIZE]) + OUT'(b[LOW +: SIZE]);
    assign with_carry = OUT'(a[LOW +: SIZE]) + OUT'(b[LOW +: SIZE]) + OUT'(1);
    assign sum[LOW +: SIZE] = carry[block] ? with_carry[SIZE-1:0] : without_carry[SIZE-1:0];

    if (block < BLOCKS - 1) begin : g_carry
      assign carry[block+1] = carry[block] ? with_carry[SIZE] : without_carry[SIZE];
    end
  end

endmodule
