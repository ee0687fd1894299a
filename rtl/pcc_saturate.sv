// Saturation of a signed value to 16 bits.
module pcc_saturate #(
  parameter int WIDTH = 18
) (
  input  logic [WIDTH-1:0] value,
  output logic [15:0]      saturated
);

  logic in_range;

  assign in_range = (value[WIDTH-1:15] == {(WIDTH-15){value[WIDTH-1]}});
  assign saturated = in_range ? value[15:0] : {value[WIDTH-1], {15{~value[WIDTH-1]}}};

endmodule
