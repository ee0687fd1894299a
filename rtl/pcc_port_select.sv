// AND-OR selection of one SRAM port among the users that share it.
module pcc_port_select #(
  parameter int USERS = 2,
  parameter int WIDTH = 46
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [USERS-1:0]             user_enable,
  input  logic [USERS-1:0][WIDTH-1:0]  user_request,
  output logic                         enable,
  output logic [WIDTH-1:0]             request
);

  always_comb begin
    request = '0;
    for (int user = 0; user < USERS; user++) begin
      request = request | (user_request[user] & {WIDTH{user_enable[user]}});
    end
  end

  assign enable = |user_enable;

  // SINGLE USER CHECK
  // The users' state is arbitrary until the first reset, so the check waits
  // for a cycle with rst_n low. The flag exists only for the assertion and
  // synthesis removes it.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert ($onehot0(user_enable));
    end
  end

endmodule
