// Checks the interrupt of back-to-back runs and accesses cut by a core reset, from the ports alone.
`timescale 1ns/1ps
module crossing_tb;

  localparam real CORE_HALF_PERIOD = 0.5;
  localparam real APB_HALF_PERIOD = 2.0;
  localparam int  READY_TIMEOUT = 200;    // apb_clk cycles
  localparam int  START_LIMIT = 1000;     // refused start writes in one run
  localparam int  POLL_LIMIT = 1000;      // STATUS reads while waiting for DONE
  localparam int  RECOVERY_EDGES = 24;    // core_clk edges after a core reset pulse

`ifdef CDE_4K
  localparam logic [31:0] ID_VALUE = 32'h43444B23;
  localparam int          FRAME_BEATS = 512;
`else
  localparam logic [31:0] ID_VALUE = 32'h43444523;
  localparam int          FRAME_BEATS = 128;
`endif

  // REGISTER MAP
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] IRQ_ADDRESS = 12'h00c;
  localparam logic [11:0] WINDOW_ADDRESS = 12'h010;
  localparam logic [11:0] FRAMES_ADDRESS = 12'h014;
  localparam logic [11:0] SHIFT_ADDRESS = 12'h018;
  localparam logic [11:0] OFFSET0_ADDRESS = 12'h020;
  localparam logic [11:0] OFFSET1_ADDRESS = 12'h024;
  localparam logic [11:0] OFFSET2_ADDRESS = 12'h028;
  localparam logic [11:0] KEPT_ADDRESS = 12'h030;

  // RUN SETTINGS
  // 15 bins from bin 40, partners 100 to 108 bins higher, one frame
  localparam logic [31:0] WINDOW_VALUE = 32'h000f_0028;
  localparam logic [31:0] FRAMES_VALUE = 32'h1;
  localparam logic [31:0] SHIFT_VALUE = 32'h13;
  localparam logic [31:0] OFFSET0_VALUE = 32'd100;
  localparam logic [31:0] OFFSET1_VALUE = 32'd104;
  localparam logic [31:0] OFFSET2_VALUE = 32'd108;

  // DESIGN
  logic         core_clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic         tap_valid = 1'b0;
  logic         tap_sof = 1'b0;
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
    .tap_valid   (tap_valid),
    .tap_sof     (tap_sof),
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
  // core_clk rises at 0.5 ns and every 1 ns after. The phase of apb_clk is moved by lengthening
  // one of its low phases, so that neither clock ever has a short pulse.
  real apb_stretch = 0.0;                 // ns added to the next low phase of apb_clk

  always #(CORE_HALF_PERIOD) core_clk = ~core_clk;

  initial begin
    #0.35;
    forever begin
      apb_clk = 1'b1;
      #(APB_HALF_PERIOD);
      apb_clk = 1'b0;
      #(APB_HALF_PERIOD + apb_stretch);
      apb_stretch = 0.0;
    end
  end

  // Places the rising edges of apb_clk phase_ps after those of core_clk.
  task automatic set_apb_phase(int phase_ps);
    longint now_ps;
    int     current_ps;
    @(posedge apb_clk);
    now_ps = longint'($realtime * 1000.0);
    current_ps = int'((now_ps - 500) % 1000);
    apb_stretch = ((phase_ps - current_ps + 1000) % 1000) / 1000.0;
    @(posedge apb_clk);
  endtask

  // EQUALIZER
  // Frames follow each other without a gap while tap_req is high, and a frame once begun is
  // completed. The bins are all zero. The first frame of each request starts 0 to 3 cycles late,
  // in turn, because a frame of whole apb_clk cycles would otherwise end every run at the same
  // phase of apb_clk.
  int next_beat = 0;
  int requests = 0;
  int delay_left = 0;

  always @(posedge tap_req) begin
    requests++;
  end

  initial begin
    forever begin
      @(posedge core_clk);
      #0.1;
      tap_valid = 1'b0;
      tap_sof = 1'b0;
      if (next_beat == 0 && tap_req !== 1'b1) begin
        delay_left = requests % 4;
      end else if (next_beat == 0 && delay_left > 0) begin
        delay_left--;
      end else begin
        tap_valid = 1'b1;
        tap_sof = next_beat == 0;
        next_beat = (next_beat + 1) % FRAME_BEATS;
      end
    end
  end

  // CORE RESET PULSE
  // Timed from A0, the apb_clk edge that samples the setup phase of the access that arms it.
  event pulse_start;
  real  pulse_offset = 0.0;               // ns after A0
  real  pulse_width = 0.0;                // ns
  bit   pulse_busy = 1'b0;

  always @(pulse_start) begin
    #(pulse_offset);
    core_rst_n = 1'b0;
    #(pulse_width);
    core_rst_n = 1'b1;
    pulse_busy = 1'b0;
  end

  // ERRORS
  int errors = 0;

  task automatic fail(string text);
    errors++;
    $error("%s", text);
  endtask

  // APB
  logic [31:0] read_data;
  logic        read_error;

  task automatic access(bit write, logic [11:0] address, logic [31:0] data, bit with_pulse = 1'b0);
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
    if (with_pulse) begin
      pulse_busy = 1'b1;
      -> pulse_start;
    end
    #0.1;
    apb_penable = 1'b1;
    forever begin
      @(negedge apb_clk);
      if (apb_pready === 1'b1) begin
        break;
      end
      if (++cycles == READY_TIMEOUT) begin
        fail($sformatf("%s of 0x%03h has no apb_pready after %0d cycles", write ? "write" : "read", address, cycles));
        break;
      end
    end
    read_data = apb_prdata;
    read_error = apb_pslverr;
    @(posedge apb_clk);
    #0.1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_setup(logic [11:0] address, logic [31:0] data);
    access(1'b1, address, data);
    if (read_error !== 1'b0) begin
      fail($sformatf("setup write of %h to 0x%03h ends with apb_pslverr %b", data, address, read_error));
    end
  endtask

  task automatic program_run();
    write_setup(WINDOW_ADDRESS, WINDOW_VALUE);
    write_setup(FRAMES_ADDRESS, FRAMES_VALUE);
    write_setup(SHIFT_ADDRESS, SHIFT_VALUE);
    write_setup(OFFSET0_ADDRESS, OFFSET0_VALUE);
    write_setup(OFFSET1_ADDRESS, OFFSET1_VALUE);
    write_setup(OFFSET2_ADDRESS, OFFSET2_VALUE);
  endtask

  // FIRMWARE
  int interrupts = 0;

  task automatic serve_irq();
    if (irq === 1'b1) begin
      access(1'b1, IRQ_ADDRESS, 32'h1);
      interrupts++;
    end
  endtask

  // Writes START until it ends without apb_pslverr, with idle cycles between the writes.
  task automatic start_run(int idle);
    int attempts = 0;
    forever begin
      serve_irq();
      access(1'b1, CTRL_ADDRESS, 32'h1);
      if (read_error === 1'b0) begin
        break;
      end
      if (++attempts == START_LIMIT) begin
        fail($sformatf("start refused %0d times", attempts));
        break;
      end
      repeat (idle) @(posedge apb_clk);
    end
  endtask

  // Polls STATUS until DONE is set and BUSY clear, serving irq meanwhile.
  task automatic await_done();
    int polls = 0;
    forever begin
      serve_irq();
      access(1'b0, STATUS_ADDRESS, '0);
      if (read_error === 1'b0 && read_data[1:0] === 2'b10) begin
        break;
      end
      if (++polls == POLL_LIMIT) begin
        fail($sformatf("STATUS reads %h after %0d polls, DONE never set", read_data, polls));
        break;
      end
    end
    if (read_data[2] !== 1'b0) begin
      fail("STATUS.REFUSED is set, the run settings were refused");
    end
  endtask

  // IRQ MONITOR
  int irq_rises = 0;
  logic irq_last = 1'b0;

  always @(negedge apb_clk) begin
    if (irq === 1'b1 && irq_last !== 1'b1) begin
      irq_rises++;
    end
    irq_last = irq;
  end

  // TEST 1, INTERRUPT OF EVERY RUN
  localparam int IRQ_PHASES = 10;
  localparam int IRQ_RUNS = 20;           // runs at each phase

  task automatic test_irq();
    int runs_ended = 0;
    int interrupts_first = interrupts;
    int rises_first = irq_rises;
    program_run();
    for (int phase = 0; phase < IRQ_PHASES; phase++) begin
      int phase_ps = (50 + 300 * phase) % 1000;
      int interrupts_before = interrupts;
      int rises_before = irq_rises;

      set_apb_phase(phase_ps);
      for (int run = 0; run < IRQ_RUNS; run++) begin
        start_run((run + 2 * phase) % 5);
      end
      await_done();
      repeat (8) @(posedge apb_clk);
      serve_irq();
      runs_ended += IRQ_RUNS;

      if (interrupts - interrupts_before != IRQ_RUNS || irq_rises - rises_before != IRQ_RUNS) begin
        fail($sformatf("apb_clk %0d ps after core_clk: %0d runs ended, %0d interrupts served, %0d rising edges of irq",
                       phase_ps, IRQ_RUNS, interrupts - interrupts_before, irq_rises - rises_before));
      end
    end
    $display("IRQ %0d runs ended, %0d interrupts served, %0d rising edges of irq",
             runs_ended, interrupts - interrupts_first, irq_rises - rises_first);
  endtask

  // TEST 2, CORE RESET DURING AN ACCESS
  typedef enum {READ_ID, READ_SHIFT, READ_STATUS, READ_KEPT, WRITE_BUSY} reset_target;

  localparam int  OFFSET_STEPS = 65;      // 0 to 16 ns after A0
  localparam real OFFSET_STEP = 0.25;     // ns
  localparam real LONG_PULSE = 3.1;       // ns
  localparam real SHORT_PULSE = 0.4;      // ns, less than one core_clk cycle
  localparam int  RESET_PHASES [8] = '{100, 225, 350, 475, 600, 725, 850, 975};   // ps after core_clk

  int reset_accesses = 0;
  int reset_refused = 0;
  int reset_performed = 0;
  int reset_wrong = 0;

  task automatic await_core_ready();
    wait (pulse_busy == 1'b0);
    repeat (RECOVERY_EDGES) @(posedge core_clk);
    repeat (3) @(posedge apb_clk);
  endtask

  // One access of the target with a core reset pulse, and whether its outcome breaks the rule
  task automatic reset_trial(reset_target target, output bit wrong, output logic [31:0] expected,
                             output logic [31:0] seen);
    logic [11:0] address;
    bit          write = 1'b0;

    case (target)
      READ_ID: address = ID_ADDRESS;
      READ_SHIFT: address = SHIFT_ADDRESS;
      READ_STATUS: address = STATUS_ADDRESS;
      READ_KEPT: address = KEPT_ADDRESS;
      default: address = WINDOW_ADDRESS;
    endcase

    // Value before the reset
    if (target == READ_SHIFT) begin
      write_setup(SHIFT_ADDRESS, SHIFT_VALUE);
    end
    if (target == READ_STATUS || target == READ_KEPT) begin
      program_run();
      write_setup(CTRL_ADDRESS, 32'h1);
      await_done();
    end
    if (target == WRITE_BUSY) begin
      program_run();
      write_setup(CTRL_ADDRESS, 32'h1);
      write = 1'b1;
      expected = '0;
    end else begin
      access(1'b0, address, '0);
      expected = read_data;
      if (read_error !== 1'b0 || expected == '0 || (target == READ_ID && expected != ID_VALUE)) begin
        fail($sformatf("setup read of 0x%03h gives %h with apb_pslverr %b", address, expected, read_error));
      end
    end

    // Access with the pulse
    access(write, address, write ? 32'h0010_0000 : '0, 1'b1);
    seen = read_data;
    reset_accesses++;
    if (read_error === 1'b1) begin
      reset_refused++;
      wrong = 1'b0;
    end else if (read_error === 1'b0 && !write && read_data === expected) begin
      reset_performed++;
      wrong = 1'b0;
    end else begin
      reset_wrong++;
      wrong = 1'b1;
    end

    await_core_ready();
  endtask

  // Sweeps the pulse over 0 to 16 ns after A0, long and short, at each apb_clk phase.
  task automatic reset_sweep(reset_target target, string name);
    int          trials = 0;
    int          wrong_count = 0;
    real         wrong_first = 0.0;
    real         wrong_last = 0.0;
    logic [31:0] wrong_expected;
    logic [31:0] wrong_seen;

    foreach (RESET_PHASES[phase]) begin
      set_apb_phase(RESET_PHASES[phase]);
      for (int pulse = 0; pulse < 2; pulse++) begin
        for (int step = 0; step < OFFSET_STEPS; step++) begin
          bit          wrong;
          logic [31:0] expected;
          logic [31:0] seen;

          pulse_offset = step * OFFSET_STEP;
          pulse_width = pulse == 0 ? LONG_PULSE : SHORT_PULSE;
          reset_trial(target, wrong, expected, seen);
          trials++;
          if (wrong) begin
            if (wrong_count == 0 || pulse_offset < wrong_first) begin
              wrong_first = pulse_offset;
            end
            if (wrong_count == 0 || pulse_offset > wrong_last) begin
              wrong_last = pulse_offset;
            end
            if (wrong_count == 0) begin
              wrong_expected = expected;
              wrong_seen = seen;
            end
            wrong_count++;
          end
        end
      end
    end

    if (wrong_count > 0 && target == WRITE_BUSY) begin
      fail($sformatf("core reset during a write of %s: %0d of %0d writes end without apb_pslverr (pulse %.2f to %.2f ns after A0)",
                     name, wrong_count, trials, wrong_first, wrong_last));
    end else if (wrong_count > 0) begin
      fail($sformatf("core reset during a read of %s: %0d of %0d reads end without apb_pslverr and with other data, first %h for %h (pulse %.2f to %.2f ns after A0)",
                     name, wrong_count, trials, wrong_seen, wrong_expected, wrong_first, wrong_last));
    end
  endtask

  task automatic test_core_reset();
    reset_sweep(READ_ID, "ID");
    reset_sweep(READ_SHIFT, "SHIFT");
    reset_sweep(READ_STATUS, "STATUS after a run");
    reset_sweep(READ_KEPT, "KEPT after a run");
    reset_sweep(WRITE_BUSY, "WINDOW while busy");
    $display("CORE RESET %0d accesses, %0d ended with apb_pslverr, %0d performed with the prior value, %0d wrong",
             reset_accesses, reset_refused, reset_performed, reset_wrong);
  endtask

  // TEST 3, APB RESET AGAINST A CORE RESET
  localparam real APB_PERIOD = 2.0 * APB_HALF_PERIOD;
  localparam int  RELEASE_EDGES = 19;     // edges of a domain's clock from its reset rising to its release
  localparam int  LEAD_STEPS = 65;        // core_rst_n falling 12 ns before B to 4 ns after
  localparam real LEAD_FIRST = 12.0;      // ns before B
  localparam real LEAD_STEP = 0.25;       // ns
  localparam int  EVEN_STRIDE = 4;        // even trials at every fourth lead
  localparam real CORE_PULSE = 40.0;      // ns
  localparam int  CROSS_PHASES [4] = '{125, 375, 625, 875};   // ps after core_clk
  localparam logic [31:0] SHIFT_NEW = 32'h0b;

  int  apb_trials = 0;
  int  apb_odd_trials = 0;
  int  apb_irq_set = 0;
  int  apb_accesses = 0;
  int  apb_refused = 0;
  int  apb_performed = 0;
  int  apb_wrong = 0;

  // IRQ MONITOR FROM B
  // B is the apb_clk edge at which the bridge leaves reset, the 19th after apb_rst_n rises.
  real bridge_release = 0.0;              // time of B
  bit  irq_watch = 1'b0;
  int  irq_first_edge = 0;                // irq first seen high after B + this many apb_clk edges
  int  irq_high_edges = 0;

  always @(negedge apb_clk) begin
    if (irq_watch && irq !== 1'b0) begin
      if (irq_high_edges == 0) begin
        irq_first_edge = int'(($realtime - bridge_release - APB_HALF_PERIOD) / APB_PERIOD);
      end
      irq_high_edges++;
    end
  end

  // Pulses apb_rst_n low for one apb_clk cycle, rising 2 ns after an edge, and sets the time of B.
  task automatic pulse_apb_reset();
    @(posedge apb_clk);
    #(APB_HALF_PERIOD);
    apb_rst_n = 1'b0;
    @(posedge apb_clk);
    #(APB_HALF_PERIOD);
    apb_rst_n = 1'b1;
    bridge_release = $realtime - APB_HALF_PERIOD + RELEASE_EDGES * APB_PERIOD;
  endtask

  // Runs, an IRQ clear, then an APB reset and a core reset falling lead ns before B
  task automatic irq_trial(int runs, real lead, output string outcome);
    logic [31:0] pending;

    program_run();
    for (int run = 0; run < runs; run++) begin
      start_run(0);
      await_done();
    end
    repeat (8) @(posedge apb_clk);
    access(1'b1, IRQ_ADDRESS, 32'h1);
    if (read_error !== 1'b0 || irq !== 1'b0) begin
      fail($sformatf("IRQ clear before the APB reset ends with apb_pslverr %b and irq %b", read_error, irq));
    end

    // Both resets
    pulse_apb_reset();
    irq_high_edges = 0;
    fork
      begin
        #(bridge_release - lead - $realtime);
        core_rst_n = 1'b0;
        #(CORE_PULSE);
        core_rst_n = 1'b1;
      end
      begin
        repeat (RELEASE_EDGES) @(posedge apb_clk);
        irq_watch = 1'b1;
      end
    join

    // Core release seen by the bridge
    repeat (RECOVERY_EDGES) @(posedge core_clk);
    repeat (8) @(posedge apb_clk);
    access(1'b0, IRQ_ADDRESS, '0);
    pending = read_error === 1'b0 ? read_data : 'x;
    irq_watch = 1'b0;

    apb_trials++;
    if (runs % 2 == 1) begin
      apb_odd_trials++;
    end
    if (irq_high_edges > 0) begin
      apb_irq_set++;
    end
    outcome = "";
    if (irq_high_edges > 0) begin
      outcome = $sformatf("irq high after B+%0d for %0d apb_clk cycle%s, IRQ reads %h", irq_first_edge, irq_high_edges,
                          irq_high_edges == 1 ? "" : "s", pending);
    end else if (pending !== 32'h0) begin
      outcome = $sformatf("irq low, IRQ reads %h", pending);
    end
  endtask

  // Sweeps the lead at each phase, with one run and with two.
  task automatic irq_sweep();
    int    count [string];
    real   lead_high [string];
    real   lead_low [string];
    string outcome;

    foreach (CROSS_PHASES[phase]) begin
      set_apb_phase(CROSS_PHASES[phase]);
      for (int runs = 1; runs <= 2; runs++) begin
        for (int step = 0; step < LEAD_STEPS; step++) begin
          real   lead = LEAD_FIRST - step * LEAD_STEP;
          string key;

          if (runs == 2 && step % EVEN_STRIDE != 0) begin
            continue;
          end
          irq_trial(runs, lead, outcome);
          if (outcome == "") begin
            continue;
          end
          key = $sformatf("%s run ends, %s", runs % 2 == 1 ? "odd" : "even", outcome);
          if (!count.exists(key)) begin
            count[key] = 0;
            lead_high[key] = lead;
            lead_low[key] = lead;
          end
          count[key]++;
          if (lead > lead_high[key]) begin
            lead_high[key] = lead;
          end
          if (lead < lead_low[key]) begin
            lead_low[key] = lead;
          end
        end
      end
    end

    foreach (count[key]) begin
      fail($sformatf("APB reset with a core reset after %s: %0d trials, core_rst_n falling %.2f to %.2f ns before B",
                     key, count[key], lead_high[key], lead_low[key]));
    end
  endtask

  task automatic count_outcome(bit refused);
    if (refused) begin
      apb_refused++;
    end else begin
      apb_performed++;
    end
  endtask

  // An access presented during an APB reset while the core is in reset. A1 comes delay edges
  // after B, and the 19th core_clk edge comes core_edge cycles before the last core_clk edge
  // ahead of A1. core_rst_n rises midway between two core_clk edges, clear of both margins.
  task automatic first_access_trial(bit write, int delay, int core_edge, output string outcome);
    longint release_ps;
    int     phase_ps;
    real    core_last;
    real    core_rise;
    bit     refused;
    logic   access_error;
    logic [31:0] access_data;

    write_setup(SHIFT_ADDRESS, SHIFT_VALUE);

    // Core reset, then an APB reset within it
    @(posedge apb_clk);
    #1.0;
    core_rst_n = 1'b0;
    repeat (4) @(posedge apb_clk);
    pulse_apb_reset();
    release_ps = longint'(bridge_release * 1000.0);
    phase_ps = int'((release_ps - 500) % 1000);
    core_last = bridge_release + delay * APB_PERIOD - phase_ps / 1000.0 - core_edge;
    core_rise = core_last - (RELEASE_EDGES - 1) - CORE_HALF_PERIOD;

    // Access from the first apb_clk edge after apb_rst_n rises
    fork
      begin
        #(core_rise - $realtime);
        core_rst_n = 1'b1;
      end
      access(write, write ? SHIFT_ADDRESS : STATUS_ADDRESS, write ? SHIFT_NEW : '0);
    join
    access_error = read_error;
    access_data = read_data;
    repeat (RECOVERY_EDGES) @(posedge core_clk);
    repeat (3) @(posedge apb_clk);

    // Handled at B+1, refused while B+1 is A2 or earlier
    refused = delay >= 0;
    apb_accesses++;
    outcome = "";
    if (write) begin
      access(1'b0, SHIFT_ADDRESS, '0);
      if (access_error === refused && read_error === 1'b0 && read_data === (refused ? '0 : SHIFT_NEW)) begin
        count_outcome(refused);
      end else begin
        outcome = $sformatf("ends with apb_pslverr %b, and SHIFT then reads %h with apb_pslverr %b", access_error, read_data, read_error);
      end
    end else begin
      if (access_error === refused && (refused || access_data === '0)) begin
        count_outcome(refused);
      end else begin
        outcome = $sformatf("ends with apb_pslverr %b and data %h", access_error, access_data);
      end
    end
    if (outcome != "") begin
      apb_wrong++;
    end
  endtask

  task automatic first_access_sweep();
    int    count [string];
    int    trials [string];
    string first [string];
    string outcome;

    foreach (CROSS_PHASES[phase]) begin
      set_apb_phase(CROSS_PHASES[phase]);
      for (int kind = 0; kind < 2; kind++) begin
        for (int delay = -2; delay <= 3; delay++) begin
          for (int core_edge = 0; core_edge < 4; core_edge++) begin
            string a1_edge = delay == 0 ? "B" : $sformatf("B%s%0d", delay < 0 ? "-" : "+", delay < 0 ? -delay : delay);
            string key = $sformatf("%s during an APB reset with A1 at %s, expected %s",
                                   kind == 0 ? "write of SHIFT" : "read of STATUS", a1_edge, delay >= 0 ? "apb_pslverr" : "performed");

            first_access_trial(kind == 0, delay, core_edge, outcome);
            if (!trials.exists(key)) begin
              trials[key] = 0;
              count[key] = 0;
            end
            trials[key]++;
            if (outcome != "") begin
              if (count[key] == 0) begin
                first[key] = outcome;
              end
              count[key]++;
            end
          end
        end
      end
    end

    foreach (count[key]) begin
      if (count[key] > 0) begin
        fail($sformatf("%s: %0d of %0d wrong, first %s", key, count[key], trials[key], first[key]));
      end
    end
  endtask

  task automatic test_apb_reset();
    irq_sweep();
    first_access_sweep();
    $display("APB RESET %0d core resets after an APB reset (%0d after odd run ends), %0d with irq set, %0d accesses %s",
             apb_trials, apb_odd_trials, apb_irq_set, apb_accesses,
             $sformatf("during an APB reset, %0d ended with apb_pslverr, %0d performed, %0d wrong", apb_refused, apb_performed, apb_wrong));
  endtask

  // SEQUENCE
  initial begin
    repeat (8) @(posedge core_clk);
    #0.2 core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (24) @(posedge apb_clk);
    access(1'b0, ID_ADDRESS, '0);
    if (read_error !== 1'b0 || read_data !== ID_VALUE) begin
      fail($sformatf("ID reads %h with apb_pslverr %b after reset", read_data, read_error));
    end

    test_irq();
    test_core_reset();
    test_apb_reset();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
