// Simulation model of the fakeram7_64x256 macro.
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [64];

  // A write leaves rd_out as it was
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end

  // IDLE EDGES
  // With +sram_idle_edges=N, more than N clock edges without ce_in are an error. The block gates
  // each SRAM's clock, so idle edges come only from the forced enables of a reset or a shift.
  int idle_limit;
  int idle_edges;
  bit idle_check;

  initial begin
    idle_edges = 0;
    idle_check = $value$plusargs("sram_idle_edges=%d", idle_limit);
  end

  always @(posedge clk) begin
    if (idle_check && ce_in !== 1'b1) begin
      idle_edges++;
      if (idle_edges == idle_limit + 1) begin
        $error("%m: %0d clock edges without an access, more than %0d", idle_edges, idle_limit);
      end
    end
  end

endmodule
