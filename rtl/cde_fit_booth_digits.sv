// Radix-4 Booth digits of an 18-bit signed multiplier.
module cde_fit_booth_digits (
  input  logic [17:0] multiplier,
  output logic [8:0]  one,       // digit is +1 or -1
  output logic [8:0]  two,       // digit is +2 or -2
  output logic [8:0]  negative   // top bit of the digit's triple
);

  logic [18:0] recoded;

  assign recoded = {multiplier, 1'b0};

  for (genvar t = 0; t < 9; t++) begin : g_digit
    logic [2:0] triple;

    assign triple      = recoded[2*t +: 3];
    assign one[t]      = triple[1] ^ triple[0];
    assign two[t]      = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
    assign negative[t] = triple[2];
  end

endmodule
