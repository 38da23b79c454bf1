// Kogge-Stone adder modulo 2^WIDTH ("Integer Arithmetic Algorithms", section "Prefix Adders").
module cde_prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  // The carries into bits 1 to WIDTH-1 need the prefix over the low WIDTH-1 bits only
  localparam int SPAN = WIDTH - 1;

  logic [WIDTH-1:0] bit_propagate;
  logic [SPAN-1:0]  carry;

  assign bit_propagate = a ^ b;

  // PREFIX LEVELS

  always_comb begin
    logic [SPAN-1:0] group_generate;
    logic [SPAN-1:0] group_propagate;
    logic [SPAN-1:0] next_generate;
    logic [SPAN-1:0] next_propagate;

    group_generate  = a[SPAN-1:0] & b[SPAN-1:0];
    group_propagate = bit_propagate[SPAN-1:0];
    for (int distance = 1; distance < SPAN; distance = 2 * distance) begin
      next_generate  = group_generate;
      next_propagate = group_propagate;
      for (int i = distance; i < SPAN; i++) begin
        next_generate[i]  = group_generate[i] | (group_propagate[i] & group_generate[i - distance]);
        next_propagate[i] = group_propagate[i] & group_propagate[i - distance];
      end
      group_generate  = next_generate;
      group_propagate = next_propagate;
    end
    carry = group_generate;
  end

  // SUM

  assign sum = bit_propagate ^ {carry, 1'b0};

endmodule
