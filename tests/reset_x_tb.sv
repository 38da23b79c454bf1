// Applies both resets from power-up and flags every unknown control output that follows.
`timescale 1ns/1ps
module reset_x_tb;

  localparam real CORE_HALF_PERIOD = 0.5;
  localparam real APB_HALF_PERIOD = 2.0;
  localparam int  READY_TIMEOUT = 200;   // apb_clk cycles
  localparam int  REPORT_LIMIT = 10;

  // DESIGN
  logic         core_clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          irq;
  wire          tap_req;
  wire  [15:0]  scan_out;

  // The 4,096-point derivative has the same ports under its own name.
`ifdef CDE_4K
  primula_cde_4k dut (
`else
  primula_cde dut (
`endif
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .tap_data    ('0),
    .tap_valid   (1'b0),
    .tap_sof     (1'b0),
    .tap_req     (tap_req),
    .freeze      (1'b0),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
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
  // apb_clk starts 0.3 ns late, so that its edges never meet those of core_clk.
  always #(CORE_HALF_PERIOD) core_clk = ~core_clk;

  initial begin
    #0.3;
    forever #(APB_HALF_PERIOD) apb_clk = ~apb_clk;
  end

  // UNKNOWN OUTPUTS
  bit checking = 1'b0;
  int samples = 0;
  int unknowns = 0;
  int stalls = 0;

  function automatic void expect_known(string name, logic [31:0] value);
    samples++;
    if ($isunknown(value)) begin
      if (unknowns < REPORT_LIMIT) begin
        $display("UNKNOWN %s = %h at %.1f ns", name, value, $realtime);
      end
      unknowns++;
    end
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      expect_known("tap_req", tap_req);
    end
  end

  always @(negedge apb_clk) begin
    if (checking) begin
      expect_known("apb_pready", apb_pready);
      expect_known("apb_pslverr", apb_pslverr);
      expect_known("irq", irq);
      if (apb_pready === 1'b1) begin
        expect_known("apb_prdata", apb_prdata);
      end
    end
  end

  // APB
  task automatic apb_cycles(int count);
    repeat (count) @(posedge apb_clk);
  endtask

  task automatic access(bit write, logic [11:0] address, logic [31:0] data);
    int cycles = 0;
    @(posedge apb_clk);
    #0.1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = write ? 4'hf : 4'h0;
    @(posedge apb_clk);
    #0.1;
    apb_penable = 1'b1;
    forever begin
      @(negedge apb_clk);
      if (apb_pready === 1'b1) begin
        break;
      end
      if (++cycles == READY_TIMEOUT) begin
        $display("STALL %s 0x%03h: no apb_pready after %0d cycles", write ? "write" : "read", address, cycles);
        stalls++;
        break;
      end
    end
    $display("ACCESS %s 0x%03h data %h error %b", write ? "write" : "read", address, write ? data : apb_prdata, apb_pslverr);
    @(posedge apb_clk);
    #0.1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Every register of the map, four lanes of results and one address outside the map
  task automatic read_every_register();
    logic [11:0] registers [] = '{12'h000, 12'h004, 12'h008, 12'h00c, 12'h010, 12'h014, 12'h018,
                                  12'h020, 12'h024, 12'h028, 12'h02c, 12'h030, 12'h034, 12'h800};
    foreach (registers[index]) begin
      access(1'b0, registers[index], '0);
    end
    for (int lane = 0; lane < 4; lane++) begin
      for (int word = 0; word < 8; word++) begin
        access(1'b0, 12'h100 + 12'h040 * lane + 12'h004 * word, '0);
      end
    end
  endtask

  // SEQUENCE
  initial begin
    // Both resets from power-up
    apb_cycles(4);
    checking = 1'b1;
    apb_cycles(4);
    #0.7 core_rst_n = 1'b1;
    apb_cycles(1);
    #1.1 apb_rst_n = 1'b1;
    apb_cycles(24);
    read_every_register();
    access(1'b1, 12'h00c, 32'h1);

    // Core reset alone, with an access while it lasts
    #0.4 core_rst_n = 1'b0;
    apb_cycles(4);
    access(1'b0, 12'h008, '0);
    core_rst_n = 1'b1;
    apb_cycles(24);
    access(1'b0, 12'h008, '0);

    // APB reset alone
    #0.9 apb_rst_n = 1'b0;
    apb_cycles(4);
    apb_rst_n = 1'b1;
    apb_cycles(24);
    access(1'b0, 12'h000, '0);
    apb_cycles(4);

    if (unknowns > 0 || stalls > 0) begin
      $error("RESET X FAIL %0d unknown of %0d samples, %0d stalled accesses", unknowns, samples, stalls);
    end else begin
      $display("RESET X PASS %0d samples, none unknown", samples);
    end
    $finish;
  end

endmodule
