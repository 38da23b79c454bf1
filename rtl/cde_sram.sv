// One single-port 256-bit SRAM macro behind a clock gate of its own.
module cde_sram #(
  parameter int ADDRESS_BITS = 6  // 6 for fakeram7_64x256, 8 for fakeram7_256x256
) (
  input  logic                    clk,
  input  logic                    rst,        // opens the clock gate
  input  logic                    scan_en,    // opens the clock gate
  input  logic                    enable,     // ce_in
  input  logic                    write,      // we_in, with enable
  input  logic [ADDRESS_BITS-1:0] address,
  input  logic [255:0]            write_data,
  output logic [255:0]            read_data   // holds until the next read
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

  // MACRO

  // The macro's name cannot follow a parameter, so the 4,096-point derivative selects its master
  // with CDE_4K.
`ifdef CDE_4K
  fakeram7_256x256 u_macro (
`else
  fakeram7_64x256 u_macro (
`endif
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
