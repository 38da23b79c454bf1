// Simulation model of the fakeram7_256x256 macro.
module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] words [256];

  // rd_out changes only on a read and keeps its value through writes and idle edges
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      words[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= words[addr_in];
    end
  end

  // IDLE EDGES
  // With +sram_idle_edges=N, the clock edges that reach the macro without ce_in are counted, and
  // more than N of them are an error. The block gates each SRAM clock by its enable, so such edges
  // come only from a core reset or a scan shift, which open every gate.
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

  // READ COUNTS
  // The testbench's count of capture SRAM reads (model/cde_sram_reads.sv).
  cde_sram_reads_monitor u_reads (
    .clk   (clk),
    .ce_in (ce_in),
    .we_in (we_in)
  );

endmodule
