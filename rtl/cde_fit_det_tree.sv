// Booth rows of four signed 18x18 products, reduced to six carry-save rows.
module cde_fit_det_tree #(
  parameter logic [3:0] SUBTRACT = 4'b0000  // product j enters with a minus sign
) (
  input  logic [3:0][17:0] multiplicand,
  input  logic [3:0][8:0]  digit_one,       // Booth digits of each multiplier
  input  logic [3:0][8:0]  digit_two,
  input  logic [3:0][8:0]  digit_negative,
  output logic [5:0][37:0] reduced
);

  localparam int WIDTH  = 38;
  localparam int DIGITS = 9;
  localparam int ROWS   = 4 * DIGITS + 4 + 1;

  // Each partial product row holds its sign bit inverted instead of a sign
  // extension. This row takes back the 2^18 that the inversion adds to each
  // of the 36 rows, four products at every digit position.
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int t = 0; t < DIGITS; t++) begin
      total = total - (WIDTH'(4) << (18 + 2 * t));
    end
    return total;
  endfunction

  logic [ROWS-1:0][WIDTH-1:0] rows;

  // RADIX-4 BOOTH ROWS
  // See Integer Arithmetic Algorithms, section "Booth Encoding". The digits
  // arrive encoded from the register before the tree. A subtracted product
  // flips the sign of every digit. A zero digit then gives an all-ones row
  // and a carry-in of one, which still sums to zero.
  for (genvar j = 0; j < 4; j++) begin : g_product
    logic [DIGITS-1:0] negatives;
    logic [WIDTH-1:0]  negate_row;

    for (genvar t = 0; t < DIGITS; t++) begin : g_digit
      logic        one;
      logic        two;
      logic [18:0] selected;
      logic [18:0] partial;

      assign one          = digit_one[j][t];
      assign two          = digit_two[j][t];
      assign negatives[t] = digit_negative[j][t] ^ SUBTRACT[j];
      assign selected     = ({19{one}} & {multiplicand[j][17], multiplicand[j]}) | ({19{two}} & {multiplicand[j], 1'b0});
      assign partial      = selected ^ {19{negatives[t]}};

      assign rows[4*t+j] = WIDTH'({~partial[18], partial[17:0]}) << (2 * t);
    end

    always_comb begin
      negate_row = '0;
      for (int t = 0; t < DIGITS; t++) begin
        negate_row[2*t] = negatives[t];
      end
    end

    assign rows[4*DIGITS+j] = negate_row;
  end

  assign rows[ROWS-1] = sign_constant();

  // WALLACE TREE, 41 ROWS TO 6
  // The last three layers sit behind the next register, because Booth
  // selection and eight layers do not fit a cycle at SS.
  logic [27:0][WIDTH-1:0] level1;
  logic [18:0][WIDTH-1:0] level2;
  logic [12:0][WIDTH-1:0] level3;
  logic [8:0][WIDTH-1:0]  level4;

  cde_csa_layer #(.WIDTH(WIDTH), .ROWS_IN(41)) u_level1 (.rows_in(rows),   .rows_out(level1));
  cde_csa_layer #(.WIDTH(WIDTH), .ROWS_IN(28)) u_level2 (.rows_in(level1), .rows_out(level2));
  cde_csa_layer #(.WIDTH(WIDTH), .ROWS_IN(19)) u_level3 (.rows_in(level2), .rows_out(level3));
  cde_csa_layer #(.WIDTH(WIDTH), .ROWS_IN(13)) u_level4 (.rows_in(level3), .rows_out(level4));
  cde_csa_layer #(.WIDTH(WIDTH), .ROWS_IN(9))  u_level5 (.rows_in(level4), .rows_out(reduced));

endmodule
