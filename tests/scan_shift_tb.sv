// Shifts a known pattern through every scan chain of a netlist and checks each chain against its list.
`timescale 1ns/1ps
module scan_shift_tb;
  import scan_chain_list::*;

  localparam int SHIFTS = LONGEST + 64;
  localparam int SNAPSHOTS = 8;          // last shifts at which every flop is compared
  localparam real HALF_PERIOD = 2.0;     // shift at 250 MHz

  // DESIGN
  logic         core_clk = 1'b0;
  logic         apb_clk = 1'b0;          // held, so the APB segment must shift on core_clk
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          irq;
  wire          tap_req;

  // The 4,096-point derivative has the same ports under its own name.
`ifdef CDE_4K
  primula_cde_4k dut (
`else
  primula_cde dut (
`endif
    .core_clk    (core_clk),
    .core_rst_n  (1'b1),
    .apb_clk     (apb_clk),
    .apb_rst_n   (1'b1),
    .tap_data    ('0),
    .tap_valid   (1'b0),
    .tap_sof     (1'b0),
    .tap_req     (tap_req),
    .freeze      (1'b0),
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
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_chain_probes probes ();

  always #(HALF_PERIOD) core_clk = ~core_clk;

  // PATTERN
  // Every chain gets its own sequence, so that crossed chains are seen too.
  bit   stimulus [CHAIN_COUNT][SHIFTS];
  logic response [CHAIN_COUNT][SHIFTS + 1];
  int   flop_faults [CHAIN_COUNT];
  int   measured [CHAIN_COUNT];
  bit   measured_inverted [CHAIN_COUNT];

  function automatic void make_stimulus();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      bit [31:0] state = 32'h9e37_79b9 ^ (chain * 32'h0101_0101 + 1);
      for (int shift = 0; shift < SHIFTS; shift++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stimulus[chain][shift] = state[7];
      end
    end
  endfunction

  // After n shifts, flop k of a chain holds the bit that entered at shift n-1-k.
  function automatic void compare_flops(int shifts);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        logic expected = stimulus[chain][shifts - 1 - position] ^ FLOP_INVERTED[chain][position];
        logic value = probes.flop_qn[chain][position];
        if (value !== expected) begin
          if (flop_faults[chain] < 5) begin
            $display("FLOP chain %0d position %0d after %0d shifts: %b, expected %b", chain, position, shifts, value, expected);
          end
          flop_faults[chain]++;
        end
      end
    end
  endfunction

  // The length is the delay after which scan_out follows scan_in to the end of the run.
  function automatic void measure_chain(int chain);
    measured[chain] = -1;
    for (int delay = 1; delay <= SHIFTS - 16; delay++) begin
      bit inverted;
      bit follows = 1'b1;
      if ($isunknown(response[chain][delay])) begin
        continue;
      end
      inverted = response[chain][delay] ^ stimulus[chain][0];
      for (int shifts = delay; shifts <= SHIFTS; shifts++) begin
        if (response[chain][shifts] !== (stimulus[chain][shifts - delay] ^ inverted)) begin
          follows = 1'b0;
          break;
        end
      end
      if (follows) begin
        measured[chain] = delay;
        measured_inverted[chain] = inverted;
        return;
      end
    end
  endfunction

  // SHIFT
  initial begin
    int faults = 0;
    int shortest = SHIFTS;
    int longest = 0;

    make_stimulus();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      scan_in[chain] = stimulus[chain][0];
      flop_faults[chain] = 0;
    end

    for (int shifts = 1; shifts <= SHIFTS; shifts++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        response[chain][shifts] = scan_out[chain];
        if (shifts < SHIFTS) begin
          scan_in[chain] = stimulus[chain][shifts];
        end
      end
      if (shifts > SHIFTS - SNAPSHOTS) begin
        compare_flops(shifts);
      end
    end

    // VERDICT
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      measure_chain(chain);
      $display("CHAIN %0d listed %0d measured %0d inverted %0d expected %0d flop_faults %0d",
               chain, CHAIN_LENGTH[chain], measured[chain], measured_inverted[chain], OUT_INVERTED[chain], flop_faults[chain]);
      if (measured[chain] != CHAIN_LENGTH[chain] || measured_inverted[chain] != OUT_INVERTED[chain] || flop_faults[chain] > 0) begin
        faults++;
      end
      if (measured[chain] >= 0) begin
        shortest = measured[chain] < shortest ? measured[chain] : shortest;
        longest = measured[chain] > longest ? measured[chain] : longest;
      end
    end
    if (longest - shortest > 1) begin
      $display("BALANCE chains from %0d to %0d flops", shortest, longest);
      faults++;
    end
    if (faults > 0) begin
      $error("SCAN FAIL %0d faults", faults);
    end else begin
      $display("SCAN PASS %0d chains of %0d to %0d flops", CHAIN_COUNT, shortest, longest);
    end
    $finish;
  end

endmodule
