// One layer of 3:2 compressors over a stack of rows.
module cde_csa_layer #(
  parameter int WIDTH    = 38,
  parameter int ROWS_IN  = 3,
  parameter int ROWS_OUT = 2 * (ROWS_IN / 3) + ROWS_IN % 3
) (
  input  logic [ROWS_IN-1:0][WIDTH-1:0]  rows_in,
  output logic [ROWS_OUT-1:0][WIDTH-1:0] rows_out
);

  localparam int GROUPS = ROWS_IN / 3;
  localparam int SPARE  = ROWS_IN % 3;

  // FULL ADDER ROWS
  // The carry out of the top bit is dropped, so the rows add modulo 2^WIDTH.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [WIDTH-1:0] first;
    logic [WIDTH-1:0] second;
    logic [WIDTH-1:0] third;
    logic [WIDTH-2:0] majority;

    assign first    = rows_in[3*g];
    assign second   = rows_in[3*g+1];
    assign third    = rows_in[3*g+2];
    assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0])
                    | (first[WIDTH-2:0] & third[WIDTH-2:0])
                    | (second[WIDTH-2:0] & third[WIDTH-2:0]);

    assign rows_out[2*g]   = first ^ second ^ third;
    assign rows_out[2*g+1] = {majority, 1'b0};
  end

  // ROWS LEFT OVER
  for (genvar s = 0; s < SPARE; s++) begin : g_spare
    assign rows_out[2*GROUPS+s] = rows_in[3*GROUPS+s];
  end

endmodule
