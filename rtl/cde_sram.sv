// One 64x256 single-port SRAM macro behind a clock gate of its own.
module cde_sram (
  input  logic         clk,
  input  logic         rst,           // opens the clock gate
  input  logic         scan_en,       // opens the clock gate
  input  logic         enable,        // ce_in
  input  logic         write,         // we_in, with enable
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data      // holds until the next read
);

  // CLOCK GATE

  // The macro's clock pin draws its energy on every edge, whether ce_in is high or not, so its
  // clock runs only in the cycles that read or write. rd_out changes only on a clocked read.
  logic macro_clk;

  cde_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable | rst),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram7_64x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
