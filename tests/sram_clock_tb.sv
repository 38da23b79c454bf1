// Idles the block between resets and holds, while the SRAM models count clock edges without an access.
`timescale 1ns/1ps
module sram_clock_tb;

  localparam real CORE_HALF_PERIOD = 0.5;
  localparam real APB_HALF_PERIOD = 2.0;
  localparam int  RESET_CYCLES = 20;      // core_clk cycles of each core reset
  localparam int  IDLE_CYCLES = 1000;     // after each reset

  // DESIGN
  logic        core_clk = 1'b0;
  logic        apb_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        apb_rst_n = 1'b0;
  logic        freeze = 1'b0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         irq;
  wire         tap_req;
  wire  [15:0] scan_out;

  primula_cde dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .tap_data    ('0),
    .tap_valid   (1'b0),
    .tap_sof     (1'b0),
    .tap_req     (tap_req),
    .freeze      (freeze),
    .apb_paddr   ('0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  ('0),
    .apb_pstrb   ('0),
    .apb_pprot   ('0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // CLOCKS
  always #(CORE_HALF_PERIOD) core_clk = ~core_clk;

  initial begin
    #0.3;
    forever #(APB_HALF_PERIOD) apb_clk = ~apb_clk;
  end

  // SEQUENCE
  // Two core resets, each followed by idle cycles, the second with freeze toggled. A run never
  // starts, so no SRAM is accessed, and every clock edge at an SRAM is an idle one.
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    apb_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge core_clk);

    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    core_rst_n = 1'b1;
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(posedge core_clk);
      freeze <= (cycle % 37) < 5;
    end

    if (tap_req !== 1'b0 || irq !== 1'b0) begin
      $error("tap_req %b and irq %b after idling, not 0", tap_req, irq);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
