// Sum or difference of two signed 8-bit products, left in carry-save form.
module cde_dot_product #(
  parameter bit SUBTRACT = 1'b0      // x1*y1 - x2*y2 instead of x1*y1 + x2*y2
) (
  input  logic [7:0]  x1,
  input  logic [7:0]  y1,
  input  logic [7:0]  x2,
  input  logic [7:0]  y2,
  output logic [31:0] sum,
  output logic [31:0] carry
);

  localparam int ROWS = SUBTRACT ? 17 : 16;

  // Baugh-Wooley row of multiplicand bit i, with the bits of negative weight inverted
  function automatic logic [31:0] partial_row(input logic [7:0] x, input logic [7:0] y, input int i);
    logic [7:0] bits;
    bits = y & {8{x[i]}};
    if (i == 7) begin
      bits[6:0] = ~bits[6:0];
    end else begin
      bits[7] = ~bits[7];
    end
    return 32'(bits) << i;
  endfunction

  // PARTIAL PRODUCTS

  // The difference is formed as x1*y1 + (~x2)*y2 + y2, because ~x2 = -x2 - 1 still fits in 8 bits
  logic [7:0]            x2_term;
  logic [ROWS-1:0][31:0] rows;

  assign x2_term = SUBTRACT ? ~x2 : x2;

  for (genvar i = 0; i < 8; i++) begin : g_rows
    if (i == 0 && !SUBTRACT) begin : g_constant
      // Both Baugh-Wooley constants, 2^9 - 2^16 modulo 2^32, fill free bits of the first row
      assign rows[i] = partial_row(x1, y1, i) | 32'hFFFF_0200;
    end else begin : g_plain
      assign rows[i] = partial_row(x1, y1, i);
    end

    assign rows[8 + i] = partial_row(x2_term, y2, i);
  end

  if (SUBTRACT) begin : g_correction
    // y2 plus the same constants, with the sign of y2 folded into bits 7 to 9
    assign rows[16] = {16'hFFFF, 6'd0, ~y2[7], y2[7], y2[7], y2[6:0]};
  end

  // REDUCTION

  cde_csa_tree #(
    .ROWS  (ROWS),
    .WIDTH (32)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
