// Reset synchronizer with asynchronous assertion and a stretched release.
module cde_reset_sync #(
  parameter int STRETCH_CYCLES = 16
) (
  input  logic clk,
  input  logic rst_n_in,        // asynchronous, active low
  output logic rst_out          // synchronous, active high
);

  localparam int COUNT_WIDTH = $clog2(STRETCH_CYCLES + 1);

  logic                   stage1_n;
  logic                   stage2_n;
  logic [COUNT_WIDTH-1:0] stretch_count;
  logic                   rst_q;

  // Only these two flops have an asynchronous reset, so they stay out of the scan chains
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // Release after STRETCH_CYCLES clean cycles, so that a short pulse is seen by the other domain
  always_ff @(posedge clk) begin
    if (!stage2_n) begin
      stretch_count <= '0;
      rst_q         <= 1'b1;
    end else if (stretch_count != COUNT_WIDTH'(STRETCH_CYCLES)) begin
      stretch_count <= stretch_count + 1'b1;
      rst_q         <= 1'b1;
    end else begin
      rst_q         <= 1'b0;
    end
  end

  assign rst_out = rst_q;

endmodule
