// One vectoring iteration of the fit CORDIC.
module cde_fit_cordic_step #(
  parameter int ITERATION = 0
) (
  input  logic [21:0] x_in,
  input  logic [21:0] y_in,
  input  logic [15:0] z_in,
  input  logic [2:0]  y_negative,  // sign of y_in, one copy each for x, y and z
  output logic [21:0] x_out,
  output logic [21:0] y_out,
  output logic [15:0] z_out
);

  // atan(2^-i) in binary angles, 65,536 to a turn
  function automatic logic [15:0] angle(int iteration);
    case (iteration)
      0:       return 16'd8192;
      1:       return 16'd4836;
      2:       return 16'd2555;
      3:       return 16'd1297;
      4:       return 16'd651;
      5:       return 16'd326;
      6:       return 16'd163;
      7:       return 16'd81;
      8:       return 16'd41;
      9:       return 16'd20;
      10:      return 16'd10;
      11:      return 16'd5;
      12:      return 16'd3;
      13:      return 16'd1;
      14:      return 16'd1;
      default: return 16'd0;
    endcase
  endfunction

  localparam logic [15:0] ANGLE = angle(ITERATION);

  logic [21:0] x_shifted;
  logic [21:0] y_shifted;

  assign x_shifted = $signed(x_in) >>> ITERATION;
  assign y_shifted = $signed(y_in) >>> ITERATION;

  assign x_out = y_negative[0] ? x_in - y_shifted : x_in + y_shifted;
  assign y_out = y_negative[1] ? y_in + x_shifted : y_in - x_shifted;
  assign z_out = y_negative[2] ? z_in - ANGLE : z_in + ANGLE;

endmodule
