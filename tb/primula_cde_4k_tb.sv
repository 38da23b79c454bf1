// The derivative's bench. Built without CDE_4K it drives the base's top at the base's sizes, for the
// project's own base-size run of the unwrap case in tests/cases/unwrap.
module primula_cde_4k_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // CASE RECORD LAYOUT
  localparam int RECORD_WORDS    = 512;
  localparam int CASE_WORDS      = 32 * RECORD_WORDS;
  localparam int F_MAGIC         = 0;
  localparam int F_WINDOW        = 1;
  localparam int F_FRAMES        = 2;
  localparam int F_SHIFT         = 3;
  localparam int F_OFFSET        = 4;
  localparam int F_SEED          = 8;
  localparam int F_MASK          = 9;
  localparam int F_TABLE         = 10;
  localparam int F_GAP           = 11;
  localparam int F_STALL         = 12;
  localparam int F_TRUNCATE      = 13;
  localparam int F_TRUNCATE_BEATS = 14;
  localparam int F_LEAD          = 15;
  localparam int F_REFUSED       = 16;
  localparam int F_KEPT          = 17;
  localparam int F_OFFERED       = 18;
  localparam int F_LAST_DECISION = 19;
  localparam int F_INTERVALS     = 20;
  localparam int F_PROBES        = 21;
  localparam int F_FREEZE_END    = 22;
  localparam int F_FLAGS         = 23;
  localparam int F_FIGURE_FIRST  = 24;
  localparam int F_FIGURE_LAST   = 25;
  localparam int F_BEGUN         = 26;
  localparam int F_FREEZE_SEED   = 27;
  localparam int F_FREEZE_LAST   = 28;
  localparam int F_FREEZE_GAP    = 29;
  localparam int F_QUIET_FIRST   = 30;
  localparam int F_QUIET_LAST    = 31;
  localparam int F_RESULTS       = 32;
  localparam int F_SATURATED     = 56;
  localparam int F_PROBE_LIST    = 64;
  localparam int F_INTERVAL_LIST = 128;
  localparam logic [31:0] MAGIC  = 32'h5E55_0000;

  localparam int FLAG_IDLE_SOF   = 1;
  localparam int FLAG_FIGURE     = 2;
  localparam int FLAG_JUNK       = 4;
  localparam int FLAG_FRAME_WORD = 8;

  // REGISTER MAP
  localparam logic [11:0] REG_ID      = 12'h000;
  localparam logic [11:0] REG_CTRL    = 12'h004;
  localparam logic [11:0] REG_STATUS  = 12'h008;
  localparam logic [11:0] REG_IRQ     = 12'h00C;
  localparam logic [11:0] REG_WINDOW  = 12'h010;
  localparam logic [11:0] REG_FRAMES  = 12'h014;
  localparam logic [11:0] REG_SHIFT   = 12'h018;
  localparam logic [11:0] REG_OFFSET0 = 12'h020;
  localparam logic [11:0] REG_KEPT    = 12'h030;
  localparam logic [11:0] REG_OFFERED = 12'h034;
  localparam logic [11:0] REG_RESULTS = 12'h100;
`ifdef CDE_4K
  localparam logic [31:0] ID_VALUE    = 32'h4344_4B23;
  localparam logic [31:0] WINDOW_BITS = 32'h03FF_0FFF;   // LENGTH 25:16, START 11:0
  localparam logic [31:0] OFFSET_BITS = 32'h0000_0FFF;
`else
  localparam logic [31:0] ID_VALUE    = 32'h4344_4523;
  localparam logic [31:0] WINDOW_BITS = 32'h00FF_03FF;   // LENGTH 23:16, START 9:0
  localparam logic [31:0] OFFSET_BITS = 32'h0000_03FF;
`endif
  localparam int          LANES       = 3;

  // FRAME AND WINDOW SIZES
`ifdef CDE_4K
  localparam int FRAME_BEATS   = 512;
  localparam int MAX_WINDOW    = 512;
  localparam int LEAD_WORDS    = 65;
  localparam int PARTNER_WORDS = 191;
  localparam string CASES      = "tests/cases/4k";
`else
  localparam int FRAME_BEATS   = 128;
  localparam int MAX_WINDOW    = 128;
  localparam int LEAD_WORDS    = 17;
  localparam int PARTNER_WORDS = 47;
  localparam string CASES      = "tests/cases/unwrap";
`endif
  localparam int FRAME_BINS    = 8 * FRAME_BEATS;
  localparam int MAX_FRAMES    = 32768;
  localparam int TABLES        = 7;
  localparam int FIGURE_LIMIT  = 2 * FRAME_BEATS;          // every second frame kept
  localparam int JUNK_EDGES    = 2 * FRAME_BEATS + 100;    // two frame starts while no run captures

  localparam logic [31:0] STATUS_BUSY    = 32'h1;
  localparam logic [31:0] STATUS_DONE    = 32'h2;
  localparam logic [31:0] STATUS_REFUSED = 32'h4;
  localparam logic [31:0] STATUS_CAPTURE = 32'h10;

  localparam real APB_HALF_NS  = 2.0;
  localparam real APB_PHASE_NS = 1.37;                     // keeps apb_clk edges off the core_clk edges
  localparam int  APB_TIMEOUT  = 64;
  localparam int  PROBE_WINDOW = 100;

  localparam int TAP_LOW = 0;
  localparam int TAP_ANY = 1;

  localparam int MAX_STARTS = 131072;

  // run phases, as the freeze toggles are counted
  localparam int PHASE_OTHER   = 0;
  localparam int PHASE_CAPTURE = 1;
  localparam int PHASE_DRAIN   = 2;
  localparam int PHASE_FIT     = 3;

  // CLOCKS AND RESETS
  logic core_clk   = 1'b0;
  logic apb_clk    = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n  = 1'b0;
  real  core_period_ns = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(APB_PHASE_NS);
    forever #(APB_HALF_NS) apb_clk = ~apb_clk;
  end

  // DEVICE UNDER TEST
  logic [255:0] tap_data    = '0;
  logic         tap_valid   = 1'b0;
  logic         tap_sof     = 1'b0;
  logic         tap_req;
  logic         freeze      = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [31:0]  apb_pwdata  = '0;
  logic [3:0]   apb_pstrb   = '0;
  logic [2:0]   apb_pprot   = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic [15:0]  scan_out;

`ifdef CDE_4K
  primula_cde_4k dut (
`else
  primula_cde dut (
`endif
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .tap_data    (tap_data),
    .tap_valid   (tap_valid),
    .tap_sof     (tap_sof),
    .tap_req     (tap_req),
    .freeze      (freeze),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'h0000),
    .scan_out    (scan_out)
  );

  // CASE DATA
  logic [31:0] case_words   [CASE_WORDS];
  logic [31:0] signal_table [TABLES * FRAME_BINS];
  string       test_name;

  function automatic logic [31:0] field(int session, int index);
    return case_words[session * RECORD_WORDS + index];
  endfunction

  // STATUS.SATURATED that the model gives for the end of a session
  function automatic logic [31:0] saturated(int session);
    return (field(session, F_SATURATED) & 32'h7) << 8;
  endfunction

  // START CHECKS
  // The bench works out each start's outcome from the session's registers, so that a case whose model
  // disagrees with the start checks fails before any traffic.
  typedef struct {
    int start;
    int length;
    int frames;
    int lead_beat;
    int lead_count;
    int partner_bin;
    int partner_beat;
    int partner_count;
  } regions_t;

  function automatic regions_t regions(int session);
    regions_t region;
    int offset, lowest, highest;
    region.start  = int'(field(session, F_WINDOW) & OFFSET_BITS);
    region.length = int'((field(session, F_WINDOW) >> 16) & (WINDOW_BITS >> 16));
    region.frames = int'(field(session, F_FRAMES) & 32'hFFFF);
    lowest = FRAME_BINS;
    highest = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      offset = int'(field(session, F_OFFSET + lane) & OFFSET_BITS);
      if (offset < lowest) lowest = offset;
      if (offset > highest) highest = offset;
    end
    region.lead_beat     = region.start >> 3;
    region.lead_count    = ((region.start & 7) + region.length + 7) >> 3;
    region.partner_bin   = (region.start + lowest) % FRAME_BINS;
    region.partner_beat  = region.partner_bin >> 3;
    region.partner_count = ((region.partner_bin & 7) + (highest - lowest) + region.length + 7) >> 3;
    return region;
  endfunction

  function automatic string refusal(int session);
    regions_t region;
    bit lead [FRAME_BEATS];
    region = regions(session);
    if (region.length == 0 || region.length > MAX_WINDOW) return "window length";
    if (region.frames == 0 || region.frames > MAX_FRAMES) return "frame count";
    if (region.partner_count > PARTNER_WORDS) return "partner span";
    lead = '{default: 1'b0};
    for (int beat = 0; beat < region.lead_count; beat++) lead[(region.lead_beat + beat) % FRAME_BEATS] = 1'b1;
    for (int beat = 0; beat < region.partner_count; beat++)
      if (lead[(region.partner_beat + beat) % FRAME_BEATS]) return "region overlap";
    return "";
  endfunction

  // Every session of the case against the rule, with what the run covers at the refusal bounds.
  task automatic check_case_starts();
    regions_t region;
    string reason;
    int sessions, accepted, widest, widest_partner, wrapped_lead, wrapped_partner;
    bit past_window, past_frames, past_partner, overlap;
    past_window = 1'b0;
    past_frames = 1'b0;
    past_partner = 1'b0;
    overlap = 1'b0;
    sessions = 0;
    accepted = 0;
    widest = 0;
    widest_partner = 0;
    wrapped_lead = 0;
    wrapped_partner = 0;
    for (int id = 0; id < 32 && field(id, F_MAGIC) === MAGIC; id++) begin
      sessions++;
      reason = refusal(id);
      region = regions(id);
      if ((reason != "") != (field(id, F_REFUSED) != 0))
        fail($sformatf("session %0d: the case says %s, the start checks say %s", id,
                       (field(id, F_REFUSED) != 0) ? "refused" : "accepted", (reason == "") ? "accepted" : reason));
      if (reason != "") begin
        if (region.length == MAX_WINDOW + 1) past_window = 1'b1;
        if (region.frames == MAX_FRAMES + 1) past_frames = 1'b1;
        if (region.partner_count == PARTNER_WORDS + 1 && reason == "partner span") past_partner = 1'b1;
        if (reason == "region overlap") overlap = 1'b1;
        $display("session %0d of %s: W %0d, N %0d, partner words %0d, refused (%s)", id, test_name, region.length,
                 region.frames, region.partner_count, reason);
        continue;
      end
      accepted++;
      if (region.lead_count > LEAD_WORDS) fail($sformatf("session %0d: %0d lead words", id, region.lead_count));
      if (region.length > widest) widest = region.length;
      if (region.partner_count > widest_partner) widest_partner = region.partner_count;
      if (region.start + region.length > FRAME_BINS) wrapped_lead++;
      if (8 * region.partner_beat + 8 * region.partner_count > FRAME_BINS) wrapped_partner++;
    end
    $display("%s: %0d sessions, %0d accepted, widest window %0d bins, widest partner region %0d words", test_name,
             sessions, accepted, widest, widest_partner);
    $display("%s: %0d accepted windows and %0d partner regions cross bin 0", test_name, wrapped_lead,
             wrapped_partner);

    // the sizes at the refusal bounds, from both sides
    if (test_name == "windows" && (widest != MAX_WINDOW || widest_partner != PARTNER_WORDS
                                   || wrapped_lead == 0 || wrapped_partner == 0))
      fail("the windows case misses the largest window, the largest partner region or a wrap past bin 0");
    if (test_name == "registers" && !(past_window && past_frames && past_partner && overlap))
      fail("the registers case does not refuse a start one past each bound and at an overlap");
  endtask

  function automatic logic [31:0] xorshift(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // The next freeze interval of a seeded draw, with the rule of the case generator.
  function automatic void draw_freeze(inout logic [31:0] state, inout int edge_at, input logic [31:0] gap,
                                      output int first, output int last);
    int length;
    state = xorshift(state);
    edge_at += 20 + int'(state % gap);
    state = xorshift(state);
    case (state % 8)
      0, 1, 2: length = 1;
      3:       length = 2;
      4:       length = 3;
      5:       length = 4 + int'((state >> 3) % 37);
      6:       length = 40 + int'((state >> 3) % 261);
      default: length = 1 + int'((state >> 3) % 8);
    endcase
    first = edge_at;
    last = edge_at + length - 1;
    edge_at = last + 1;
  endfunction

  function automatic logic [31:0] frame_seed(logic [31:0] seed, int frame);
    logic [31:0] spread;
    spread = 32'(frame) * 32'h9E37_79B9;
    return ((seed ^ spread) == 0) ? 32'h1 : (seed ^ spread);
  endfunction

  // ERRORS
  int errors = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 200) $display("ERROR at %0.1f ns: %s", $realtime, text);
  endtask

  task automatic finish_bench();
    $display("run %s ends at %0.3f us", test_name, $realtime / 1000.0);
    $display("%0d errors in run %s", errors, test_name);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // EDGE COUNTERS AND MONITORS
  int core_edge = 0;
  int apb_edge  = 0;
  int irq_rises = 0;
  int irq_rise_edge = 0;
  int irq_rise_core_edge = 0;
  logic irq_previous = 1'b0;
  int tap_req_expect = TAP_ANY;

  always @(posedge core_clk) core_edge <= core_edge + 1;

  always @(posedge apb_clk) begin
    apb_edge <= apb_edge + 1;
    irq_previous <= irq;
    if (irq === 1'b1 && irq_previous !== 1'b1) begin
      irq_rises <= irq_rises + 1;
      irq_rise_edge <= apb_edge;
      irq_rise_core_edge <= core_edge;
    end
  end

  always @(negedge core_clk) begin
    if (tap_req_expect == TAP_LOW && tap_req !== 1'b0) fail($sformatf("tap_req is %b, expected low", tap_req));
  end

  task automatic wait_core_edges(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_apb_edges(int count);
    repeat (count) @(negedge apb_clk);
  endtask

  // APB MASTER
  int apb_ticket_next = 0;
  int apb_ticket_now  = 0;
  int apb_last_waits  = 0;

  // Tickets keep the bus fair between the processes of a test.
  task automatic apb_acquire();
    int ticket;
    ticket = apb_ticket_next;
    apb_ticket_next++;
    while (apb_ticket_now != ticket) @(negedge apb_clk);
  endtask

  task automatic apb_release();
    apb_ticket_now++;
  endtask

  // One transfer, setup phase on the next apb_clk edge. The bus must be held by the caller.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output logic [31:0] read_data, output bit error);
    int waits;
    @(negedge apb_clk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? data : 32'hBAD0_0000 | 32'(address);
    apb_pstrb   = write ? strobe : 4'h0;
    apb_pprot   = 3'(address >> 2);
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1) break;
      if (apb_pready !== 1'b0) fail($sformatf("apb_pready is %b at 0x%03h", apb_pready, address));
      waits++;
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("APB access to 0x%03h hangs", address));
        break;
      end
    end
    apb_last_waits = waits;
    read_data = apb_prdata;
    error     = apb_pslverr;
    if (apb_pslverr === 1'bx) fail($sformatf("apb_pslverr unknown at 0x%03h", address));
    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write_raw(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               output bit error);
    logic [31:0] unused;
    apb_acquire();
    apb_transfer(1'b1, address, data, strobe, unused, error);
    apb_release();
  endtask

  task automatic apb_read_raw(input logic [11:0] address, output logic [31:0] data, output bit error);
    apb_acquire();
    apb_transfer(1'b0, address, 32'h0, 4'h0, data, error);
    apb_release();
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0,
                           input logic [3:0] strobe = 4'hF);
    bit error;
    apb_write_raw(address, data, strobe, error);
    if (error !== expect_error)
      fail($sformatf("write 0x%08h to 0x%03h: pslverr %b, expected %b", data, address, error, expect_error));
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected,
                           input logic [31:0] mask = 32'hFFFF_FFFF, input string what = "");
    logic [31:0] data;
    bit error;
    apb_read_raw(address, data, error);
    if (error !== 1'b0) fail($sformatf("read of 0x%03h %s: pslverr", address, what));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("read of 0x%03h %s: 0x%08h, model 0x%08h", address, what, data & mask, expected & mask));
  endtask

  task automatic apb_check_error(input logic [11:0] address);
    logic [31:0] data;
    bit error;
    apb_read_raw(address, data, error);
    if (error !== 1'b1) fail($sformatf("read of unmapped 0x%03h: no pslverr", address));
    apb_write_raw(address, 32'hFFFF_FFFF, 4'hF, error);
    if (error !== 1'b1) fail($sformatf("write of unmapped 0x%03h: no pslverr", address));
  endtask

  // Reads ID until the core answers, after a core reset.
  task automatic wait_core_ready(output int attempts);
    logic [31:0] data;
    bit error;
    attempts = 0;
    do begin
      apb_read_raw(REG_ID, data, error);
      attempts++;
    end while (error && attempts < 64);
    if (error) fail("core does not leave reset");
    else if (data !== ID_VALUE) fail($sformatf("ID reads 0x%08h", data));
  endtask

  task automatic clear_irq();
    apb_write(REG_IRQ, 32'h1);
    wait_apb_edges(3);
    if (irq !== 1'b0) fail("irq stays high after the clear");
  endtask

  // RESETS
  task automatic pulse_core_reset(real width_ns);
    tap_req_expect = TAP_ANY;
    core_rst_n = 1'b0;
    #(width_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic expect_tap_req_low_after_reset();
    @(negedge core_rst_n);
    tap_req_expect = TAP_ANY;
    repeat (3) @(posedge core_clk);
    @(negedge core_clk);
    tap_req_expect = TAP_LOW;
  endtask

  // SESSION STATE
  int session_e0        = 0;
  bit session_timeline  = 1'b0;
  bit session_check_req = 1'b1;
  int session_frames    = 0;
  int session_starts [MAX_STARTS];
  int run_phase = PHASE_OTHER;
  int freeze_toggles [4] = '{0, 0, 0, 0};
  logic [31:0] probe_value [32];
  int probe_edge [32];

  task automatic program_run(int id);
    apb_write(REG_WINDOW, field(id, F_WINDOW));
    apb_write(REG_FRAMES, field(id, F_FRAMES));
    apb_write(REG_SHIFT, field(id, F_SHIFT));
    for (int lane = 0; lane < LANES; lane++) apb_write(REG_OFFSET0 + 12'(4 * lane), field(id, F_OFFSET + lane));
  endtask

  task automatic start_run(int id);
    if (field(id, F_MAGIC) !== MAGIC) begin
      fail($sformatf("case %s has no session %0d", test_name, id));
      finish_bench();
    end
    reads_at_start(id);
    program_run(id);
    tap_req_expect = TAP_ANY;
    apb_write(REG_CTRL, 32'h1);
  endtask

  // The equalizer: frames back to back from a frame boundary while tap_req is high, and freeze from the case.
  task automatic drive_tap(int id);
    int lead, gap, stall, last_decision, intervals, interval, freeze_end, flags, beats, beat, frame, next_start, rel;
    int first_freeze, last_freeze;
    int drawn_edge, drawn_first, drawn_last, drawn_limit, quiet_first, quiet_last;
    logic [31:0] drawn_state, drawn_gap;
    bit drawing, drawn_skip, hold;
    logic [31:0] seed, mask, truncate_frame, state;
    int table_base, truncate_beats, waited, junk_start, junk_end;
    bit in_frame, stalling, streaming;

    lead           = int'(field(id, F_LEAD));
    gap            = int'(field(id, F_GAP));
    stall          = int'(field(id, F_STALL));
    seed           = field(id, F_SEED);
    mask           = field(id, F_MASK);
    table_base     = FRAME_BINS * int'(field(id, F_TABLE));
    truncate_frame = field(id, F_TRUNCATE);
    truncate_beats = int'(field(id, F_TRUNCATE_BEATS));
    last_decision  = int'(field(id, F_LAST_DECISION));
    intervals      = int'(field(id, F_INTERVALS));
    freeze_end     = int'(field(id, F_FREEZE_END));
    flags          = int'(field(id, F_FLAGS));
    drawn_state    = field(id, F_FREEZE_SEED);
    drawn_limit    = int'(field(id, F_FREEZE_LAST));
    drawn_gap      = field(id, F_FREEZE_GAP);
    quiet_first    = int'(field(id, F_QUIET_FIRST));
    quiet_last     = int'(field(id, F_QUIET_LAST));
    drawing        = drawn_state != 0;
    drawn_edge     = 0;
    drawn_first    = 0;
    drawn_last     = -1 << 30;
    drawn_skip     = 1'b1;

    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
    end while (tap_req !== 1'b1 && waited < 2000);
    if (tap_req !== 1'b1) begin
      fail($sformatf("session %0d: tap_req does not rise", id));
      return;
    end
    session_e0 = core_edge + lead;
    session_timeline = 1'b1;
    session_frames = 0;

    interval = 0;
    frame = 0;
    beat = 0;
    beats = FRAME_BEATS;
    next_start = 0;
    in_frame = 1'b0;
    stalling = 1'b0;
    streaming = 1'b1;
    state = '0;
    junk_start = 0;
    junk_end = 0;
    forever begin
      rel = core_edge + 1 - session_e0;

      // tap_req after edge rel-1
      if (session_check_req && tap_req !== ((rel - 1 < last_decision) ? 1'b1 : 1'b0))
        fail($sformatf("session %0d: tap_req %b after edge %0d of the session, last keep decision at edge %0d",
                       id, tap_req, rel - 1, last_decision));

      // freeze as sampled at edge rel
      while (interval < intervals && rel > int'(field(id, F_INTERVAL_LIST + 2 * interval + 1))) interval++;
      first_freeze = (interval < intervals) ? int'(field(id, F_INTERVAL_LIST + 2 * interval)) : 0;
      last_freeze  = (interval < intervals) ? int'(field(id, F_INTERVAL_LIST + 2 * interval + 1)) : -1;
      hold = (rel >= first_freeze && rel <= last_freeze);

      // drawn freeze, none in the quiet window and none beginning after the draw's last edge
      while (drawing && rel > drawn_last) begin
        draw_freeze(drawn_state, drawn_edge, drawn_gap, drawn_first, drawn_last);
        drawing = drawn_first <= drawn_limit;
        drawn_skip = drawn_last >= quiet_first && drawn_first <= quiet_last;
      end
      if (drawing && !drawn_skip && rel >= drawn_first) hold = 1'b1;
      if (hold != freeze) freeze_toggles[run_phase]++;
      freeze = hold;

      // frame start only while tap_req is high
      if (streaming && !in_frame && rel == next_start) begin
        if (tap_req === 1'b1) begin
          in_frame = 1'b1;
          beat = 0;
          beats = (32'(frame) == truncate_frame) ? truncate_beats : FRAME_BEATS;
          state = frame_seed(seed, frame);
          if ((flags & FLAG_FRAME_WORD) != 0) state = xorshift(state);
          if (session_frames < MAX_STARTS) session_starts[session_frames] = rel;
          session_frames++;
        end else begin
          streaming = 1'b0;
          junk_start = rel;
          junk_end = rel + JUNK_EDGES;
          if ((flags & FLAG_JUNK) != 0 && freeze_end < junk_end) freeze_end = junk_end;
        end
      end

      if (!streaming && !in_frame && (flags & FLAG_JUNK) != 0 && rel <= junk_end) begin
        tap_valid = 1'b1;
        tap_sof = ((rel - junk_start) % FRAME_BEATS == 0);
        tap_data = {8{xorshift(32'(core_edge) ^ 32'h5A5A_0F0F)}};
      end else if (in_frame && !stalling) begin
        tap_valid = 1'b1;
        tap_sof = (beat == 0);
        for (int b = 0; b < 8; b++) begin
          if ((flags & FLAG_FRAME_WORD) == 0) state = xorshift(state);
          tap_data[32 * b +: 32] = signal_table[table_base + 8 * beat + b] ^ (state & mask);
        end
        beat++;
        if (beat == beats) begin
          in_frame = 1'b0;
          frame++;
          next_start = rel + 1 + gap;
        end else if (stall != 0 && beat % stall == 0) begin
          stalling = 1'b1;
        end
      end else begin
        stalling = 1'b0;
        tap_valid = 1'b0;
        tap_sof = (flags & FLAG_IDLE_SOF) != 0;
        tap_data = {8{32'hA5C3_0000 | 32'(core_edge[15:0])}};
      end

      if (!streaming && !in_frame && rel > freeze_end) break;
      @(negedge core_clk);
    end
    tap_valid = 1'b0;
    tap_sof = 1'b0;
    freeze = 1'b0;
    session_timeline = 1'b0;
    tap_req_expect = TAP_LOW;
  endtask

  // Register reads at fixed edges of the session, each with a window in which the model's value holds.
  task automatic run_probes(int id);
    int probes, edge_at, done_at;
    logic [11:0] address;
    logic [31:0] expected, data;
    bit error;
    probes = int'(field(id, F_PROBES));
    wait (session_timeline);
    for (int index = 0; index < probes; index++) begin
      edge_at  = int'(field(id, F_PROBE_LIST + 3 * index));
      address  = 12'(field(id, F_PROBE_LIST + 3 * index + 1));
      expected = field(id, F_PROBE_LIST + 3 * index + 2);
      while (core_edge < session_e0 + edge_at) @(negedge core_clk);
      apb_read_raw(address, data, error);
      done_at = core_edge - session_e0;
      probe_value[index] = data;
      probe_edge[index] = edge_at;
      if (error) fail($sformatf("session %0d: probe of 0x%03h at edge %0d: pslverr", id, address, edge_at));
      else if (data !== expected)
        fail($sformatf("session %0d: probe of 0x%03h at edge %0d: 0x%08h, model 0x%08h", id, address, edge_at,
                       data, expected));
      if ((address == REG_KEPT || address == REG_OFFERED) && done_at > edge_at + PROBE_WINDOW)
        fail($sformatf("session %0d: probe at edge %0d ended late at edge %0d", id, edge_at, done_at));
    end
  endtask

  // The limit counts apb_clk cycles after the last keep decision, whose core_clk edges it adds.
  task automatic await_irq(int id, int rises_before, int limit_apb);
    int waited, limit;
    waited = 0;
    limit = limit_apb + int'(field(id, F_LAST_DECISION));
    while (irq_rises == rises_before && waited < limit) begin
      @(negedge apb_clk);
      waited++;
    end
    if (irq_rises == rises_before) begin
      logic [31:0] status;
      bit error;
      apb_read_raw(REG_STATUS, status, error);
      fail($sformatf("session %0d: no irq, STATUS 0x%08h", id, status));
    end
  endtask

  function automatic string sum_name(int index);
    case (index)
      0: return "SUM_PHASE";
      1: return "SUM_SLOPE";
      2: return "SUM_MAG";
      default: return "SUM_TRACE";
    endcase
  endfunction

  function automatic string half_name(int word);
    if (word % 2 == 0) return "low";
    return "high";
  endfunction

  // CAPTURE SRAM READS
  // The fetch reads each kept frame's window once, with as many words as its four streams span, and
  // no word of the capture SRAMs is read outside a fetch. The SRAM models count the reads at their
  // pins (model/cde_sram_reads.sv); the words are worked out here from the session's registers.
  bit reads_checked = 1'b0;   // the counts were checked and cleared at the end of the last run or after reset

  function automatic int window_words(int session);
    int start, length, words;
    start  = int'(field(session, F_WINDOW) & OFFSET_BITS);
    length = int'((field(session, F_WINDOW) >> 16) & (WINDOW_BITS >> 16));
    words  = ((start & 7) + length + 7) >> 3;
    for (int lane = 0; lane < LANES; lane++)
      words += (((start + int'(field(session, F_OFFSET + lane) & OFFSET_BITS)) & 7) + length + 7) >> 3;
    return words;
  endfunction

  task automatic reads_at_start(int id);
    if (reads_checked && cde_sram_reads::total_reads != 0)
      fail($sformatf("session %0d: %0d capture SRAM reads between the end of the last run and this start", id,
                     cde_sram_reads::total_reads));
    cde_sram_reads::clear();
    reads_checked = 1'b0;
  endtask

  task automatic check_reads(int id);
    int words, windows, wrong;
    words = window_words(id);
    cde_sram_reads::close();
    windows = cde_sram_reads::window_reads.size();
    wrong = 0;
    for (int index = 0; index < windows; index++) begin
      if (cde_sram_reads::window_reads[index] != words) begin
        wrong++;
        if (wrong <= 5)
          fail($sformatf("session %0d: window %0d read %0d words of capture SRAM %0d, its streams span %0d", id,
                         index, cde_sram_reads::window_reads[index], cde_sram_reads::window_sram[index], words));
      end
    end
    if (wrong > 5) fail($sformatf("session %0d: %0d windows in all read other than %0d words", id, wrong, words));
    if (windows != int'(field(id, F_KEPT)))
      fail($sformatf("session %0d: %0d windows read from the capture SRAMs, %0d frames kept", id, windows,
                     field(id, F_KEPT)));
    $display("session %0d of %s: %0d windows read, %0d capture SRAM reads, %0d words a window", id, test_name,
             windows, cde_sram_reads::total_reads, words);
    cde_sram_reads::clear();
    reads_checked = 1'b1;
  endtask

  task automatic check_results(int id);
    logic [31:0] expected;
    apb_check(REG_STATUS, STATUS_DONE | saturated(id), 32'hFFFF_FFFF, $sformatf("STATUS after session %0d", id));
    apb_check(REG_KEPT, field(id, F_KEPT), 32'hFFFF_FFFF, $sformatf("KEPT of session %0d", id));
    apb_check(REG_OFFERED, field(id, F_OFFERED), 32'hFFFF_FFFF, $sformatf("OFFERED of session %0d", id));
    for (int lane = 0; lane < LANES; lane++) begin
      for (int word = 0; word < 8; word++) begin
        expected = field(id, F_RESULTS + 8 * lane + word);
        apb_check(REG_RESULTS + 12'(64 * lane + 4 * word), expected, 32'hFFFF_FFFF,
                  $sformatf("(lane %0d %s, %s word) of session %0d", lane, sum_name(word / 2), half_name(word), id));
      end
    end
    check_reads(id);
  endtask

  // Everything after the start: tap, probes, irq, results and the single irq rise.
  task automatic complete_run(int id, int limit_apb = 20000);
    int rises_before;
    rises_before = irq_rises;
    fork
      drive_tap(id);
      run_probes(id);
      begin
        wait (session_timeline);
        await_irq(id, rises_before, limit_apb);
      end
    join
    if (session_frames != int'(field(id, F_BEGUN)))
      fail($sformatf("session %0d: the equalizer began %0d frames, model %0d", id, session_frames, field(id, F_BEGUN)));
    check_results(id);
    apb_check(REG_IRQ, 32'h1, 32'hFFFF_FFFF, "IRQ pending after done");
    clear_irq();
    wait_apb_edges(20);
    if (irq !== 1'b0) fail($sformatf("session %0d: irq set again after the clear", id));
    if (irq_rises != rises_before + 1)
      fail($sformatf("session %0d: %0d irq rises", id, irq_rises - rises_before));
    $display("session %0d of %s: %0d frames offered, %0d kept, SATURATED %03b, %0d errors so far", id, test_name,
             field(id, F_OFFERED), field(id, F_KEPT), field(id, F_SATURATED) & 32'h7, errors);
  endtask

  task automatic run_session(int id);
    if (field(id, F_REFUSED) != 0) begin
      fail($sformatf("session %0d is a refused start", id));
      return;
    end
    session_check_req = 1'b1;
    start_run(id);
    complete_run(id);
  endtask

  task automatic check_reset_values(string when);
    apb_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, when);
    apb_check(REG_CTRL, 32'h0, 32'hFFFF_FFFF, when);
    apb_check(REG_STATUS, 32'h0, 32'hFFFF_FFFF, when);
    apb_check(REG_IRQ, 32'h0, 32'hFFFF_FFFF, when);
    apb_check(REG_WINDOW, 32'h0, 32'hFFFF_FFFF, when);
    apb_check(REG_FRAMES, 32'h0, 32'hFFFF_FFFF, when);
    apb_check(REG_SHIFT, 32'h0, 32'hFFFF_FFFF, when);
    for (int lane = 0; lane < LANES; lane++) apb_check(REG_OFFSET0 + 12'(4 * lane), 32'h0, 32'hFFFF_FFFF, when);
    apb_check(REG_KEPT, 32'h0, 32'hFFFF_FFFF, when);
    apb_check(REG_OFFERED, 32'h0, 32'hFFFF_FFFF, when);
    for (int word = 0; word < 8 * LANES; word++)
      apb_check(REG_RESULTS + 12'(64 * (word / 8) + 4 * (word % 8)), 32'h0, 32'hFFFF_FFFF, when);
  endtask

  // TEST: SUSTAINED WORKLOAD
  task automatic test_workload();
    run_session(0);
    report_figure(0);
  endtask

  // Cycles per kept frame between the two KEPT probes that bound the stretch without freeze.
  task automatic report_figure(int id);
    int kept_first, kept_last, stretch, offered, interval, first, last;
    if ((field(id, F_FLAGS) & FLAG_FIGURE) == 0) begin
      fail($sformatf("%s case has no throughput stretch", test_name));
      return;
    end
    first = int'(field(id, F_FIGURE_FIRST));
    last = int'(field(id, F_FIGURE_LAST));
    stretch = probe_edge[last] - probe_edge[first];
    kept_first = int'(probe_value[first]);
    kept_last = int'(probe_value[last]);
    offered = 0;
    for (int index = 0; index < session_frames && index < MAX_STARTS; index++)
      if (session_starts[index] >= probe_edge[first] && session_starts[index] < probe_edge[last]) offered++;
    if (kept_last <= kept_first) begin
      fail("no frame kept in the throughput stretch");
      return;
    end
    interval = (stretch + (kept_last - kept_first) / 2) / (kept_last - kept_first);
    $display("%s: %0d frames offered and %0d kept in the run, %0d offered and %0d kept in %0d cycles without freeze",
             test_name, session_frames, field(id, F_KEPT), offered, kept_last - kept_first, stretch);
    $display("FIGURE frame_interval_cycles %0d", interval);
    if (interval > FIGURE_LIMIT) fail($sformatf("%0d cycles a kept frame, more than %0d", interval, FIGURE_LIMIT));
  endtask

  // TEST: LONG WORKLOAD RUNS
  // STATUS is polled from the last keep decision on, so the drain and fit are told apart to within one read.
  // The flags read zero until the fit. In the fit the lanes before the current one show their final flags,
  // the current lane its own or none, and the later lanes none. A partial read is one that shows some of
  // the final flags but not all.
  localparam int WATCH_ONLY  = 0;
  localparam int WATCH_START = 1;   // a start while busy, once a flag shows in the fit
  localparam int WATCH_RESET = 2;   // a core reset, once a flag shows in the fit

  int  watch_partial = 0;
  bit  watch_acted   = 1'b0;

  function automatic bit flags_possible(logic [2:0] flags, logic [2:0] final_flags, logic [1:0] phase);
    logic [2:0] done_lanes;
    if (phase != 2'd3) return flags == 3'b000;
    for (int lane = 0; lane < LANES; lane++) begin
      done_lanes = 3'((1 << lane) - 1);
      if ((flags & ~final_flags) == 0 && (flags & done_lanes) == (final_flags & done_lanes)
          && (flags >> (lane + 1)) == 0)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic watch_phases(int id, int action = WATCH_ONLY);
    logic [31:0] status;
    logic [2:0] flags, final_flags, previous;
    bit error;
    int polls, attempts;
    final_flags = 3'(field(id, F_SATURATED));
    previous = 3'b000;
    watch_partial = 0;
    watch_acted = 1'b0;
    wait (session_timeline);
    run_phase = PHASE_CAPTURE;
    while (core_edge < session_e0 + int'(field(id, F_LAST_DECISION))) @(negedge core_clk);
    run_phase = PHASE_DRAIN;
    wait_core_edges(4);
    polls = 0;
    forever begin
      apb_read_raw(REG_STATUS, status, error);
      polls++;
      if (error) fail("STATUS read in the drain or fit: pslverr");
      if (status[1] || polls > 10000) break;
      if (status[5:4] == 2'd3) run_phase = PHASE_FIT;
      else if (status[5:4] != 2'd2) fail($sformatf("STATUS 0x%08h after the last keep decision", status));

      // flags in the drain and fit
      flags = status[10:8];
      if (!flags_possible(flags, final_flags, status[5:4]) || (previous & ~flags) != 0)
        fail($sformatf("session %0d: STATUS 0x%08h after flags %03b, model %03b at the end", id, status, previous,
                       final_flags));
      if (flags != 0 && flags != final_flags) watch_partial++;
      previous = flags;

      // actions once a flag shows
      if (flags != 0 && action == WATCH_START) begin
        $display("session %0d: start while busy after STATUS 0x%08h", id, status);
        apb_write(REG_CTRL, 32'h1, 1'b1);
        action = WATCH_ONLY;
        watch_acted = 1'b1;
      end
      if (flags != 0 && action == WATCH_RESET) begin
        $display("session %0d: core reset after STATUS 0x%08h", id, status);
        fork
          expect_tap_req_low_after_reset();
        join_none
        pulse_core_reset(20.0 * core_period_ns);
        wait_core_ready(attempts);
        watch_acted = 1'b1;
        break;
      end
    end
    run_phase = PHASE_OTHER;
  endtask

  task automatic test_long_run();
    int start_edge, cycles, errors_before;
    string outcome;
    errors_before = errors;
    freeze_toggles = '{0, 0, 0, 0};
    start_edge = core_edge;
    session_check_req = 1'b1;
    start_run(0);
    fork
      complete_run(0);
      watch_phases(0);
    join
    cycles = irq_rise_core_edge - start_edge;
    outcome = (errors == errors_before) ? "match" : "do not match";
    $display("%s: %0d frames offered, %0d kept, SATURATED %03b, counts, flags and %0d result words %s the model",
             test_name, field(0, F_OFFERED), field(0, F_KEPT), field(0, F_SATURATED) & 32'h7, 8 * LANES, outcome);
    $display("%s: %0d freeze toggles, %0d in capture, %0d in drain, %0d in fit, %0d outside the run", test_name,
             freeze_toggles.sum(), freeze_toggles[PHASE_CAPTURE], freeze_toggles[PHASE_DRAIN],
             freeze_toggles[PHASE_FIT], freeze_toggles[PHASE_OTHER]);
    $display("%s: %0d core_clk cycles from the start write to irq", test_name, cycles);
    if (freeze_toggles[PHASE_CAPTURE] == 0 || freeze_toggles[PHASE_DRAIN] == 0 || freeze_toggles[PHASE_FIT] == 0)
      fail("freeze did not toggle in every phase of the run");
  endtask

  // Beats with tap_sof while no run captures: the block must ignore them.
  task automatic drive_junk(int cycles);
    for (int count = 0; count < cycles; count++) begin
      @(negedge core_clk);
      tap_valid = 1'b1;
      tap_sof = (count % FRAME_BEATS == 0);
      tap_data = {8{xorshift(32'(count) ^ 32'hC3C3_1234)}};
    end
    @(negedge core_clk);
    tap_valid = 1'b0;
    tap_sof = 1'b0;
  endtask

  // TEST: LIST OF PLAIN SESSIONS
  task automatic test_sessions();
    for (int id = 0; id < 32 && field(id, F_MAGIC) === MAGIC; id++) begin
      if (id % 3 == 1) drive_junk(JUNK_EDGES);
      run_session(id);
    end
  endtask

  // TEST: REGISTERS, REFUSED STARTS AND BUSY WRITES
  task automatic check_refused(int id, int reference);
    int rises_before;
    rises_before = irq_rises;
    program_run(id);
    tap_req_expect = TAP_LOW;
    apb_write(REG_CTRL, 32'h1);
    apb_check(REG_STATUS, STATUS_DONE | STATUS_REFUSED | saturated(id), 32'hFFFF_FFFF,
              $sformatf("STATUS after refused start %0d", id));
    apb_check(REG_KEPT, field(reference, F_KEPT), 32'hFFFF_FFFF, $sformatf("KEPT after refused start %0d", id));
    apb_check(REG_OFFERED, field(reference, F_OFFERED), 32'hFFFF_FFFF,
              $sformatf("OFFERED after refused start %0d", id));
    apb_check(REG_WINDOW, field(id, F_WINDOW), 32'hFFFF_FFFF, $sformatf("WINDOW after refused start %0d", id));
    apb_check(REG_FRAMES, field(id, F_FRAMES), 32'hFFFF_FFFF, $sformatf("FRAMES after refused start %0d", id));
    for (int word = 0; word < 8 * LANES; word++)
      apb_check(REG_RESULTS + 12'(64 * (word / 8) + 4 * (word % 8)), field(reference, F_RESULTS + word),
                32'hFFFF_FFFF, $sformatf("result after refused start %0d", id));
    wait_apb_edges(10);
    if (irq_rises != rises_before) fail($sformatf("irq after refused start %0d", id));
  endtask

  task automatic poll_phases(int id);
    logic [31:0] status;
    bit error, seen_drain, seen_fit, tried_drain, tried_fit;
    int phase, previous_phase, polls;
    previous_phase = 1;
    seen_drain = 1'b0;
    seen_fit = 1'b0;
    tried_drain = 1'b0;
    tried_fit = 1'b0;
    polls = 0;
    wait (session_timeline);
    while (core_edge < session_e0 + int'(field(id, F_LAST_DECISION)) + 4) @(negedge core_clk);
    forever begin
      apb_read_raw(REG_STATUS, status, error);
      polls++;
      phase = int'(status[5:4]);
      if (error) fail("STATUS read during the run: pslverr");
      if (status[1]) break;
      if (!status[0]) fail($sformatf("STATUS 0x%08h: neither busy nor done", status));
      if (phase < previous_phase || phase < 2)
        fail($sformatf("phase %0d after phase %0d once capture has ended", phase, previous_phase));
      if (phase == 2) seen_drain = 1'b1;
      if (phase == 3) seen_fit = 1'b1;
      if (phase == 2 && !tried_drain) begin
        apb_write(REG_WINDOW, 32'h0010_0000, 1'b1);
        tried_drain = 1'b1;
      end
      if (phase == 3 && !tried_fit) begin
        apb_write(REG_CTRL, 32'h1, 1'b1);
        apb_write(REG_SHIFT, 32'h7, 1'b1);
        tried_fit = 1'b1;
      end
      previous_phase = phase;
      if (polls > 2000) begin
        fail("run does not finish");
        break;
      end
    end
    if (status[5:4] != 2'd0 || status[0]) fail($sformatf("STATUS 0x%08h when done", status));
    if (!seen_drain || !seen_fit) fail($sformatf("phases seen: drain %b, fit %b", seen_drain, seen_fit));
    if (!tried_drain || !tried_fit) fail("no configuration write tried in drain and fit");
  endtask

  // The first probe of a session after an edge, so that other reads can keep clear of it.
  function automatic int next_probe(int id, int after);
    int edge_at;
    for (int index = 0; index < int'(field(id, F_PROBES)); index++) begin
      edge_at = int'(field(id, F_PROBE_LIST + 3 * index));
      if (edge_at > after) return edge_at;
    end
    return 1 << 30;
  endfunction

  task automatic busy_writes(int id);
    int limit;
    limit = next_probe(id, 400) - 50;
    wait (session_timeline);
    while (core_edge < session_e0 + 400) @(negedge core_clk);
    apb_check(REG_STATUS, 32'h11, 32'hFFFF_FFFF, "STATUS in capture");
    apb_write(REG_WINDOW, 32'h0040_0000, 1'b1);
    apb_write(REG_FRAMES, 32'h5, 1'b1);
    apb_write(REG_SHIFT, 32'h1, 1'b1);
    for (int lane = 0; lane < LANES; lane++) apb_write(REG_OFFSET0 + 12'(4 * lane), 32'h155, 1'b1);
    apb_write(REG_CTRL, 32'h1, 1'b1);
    apb_write(REG_CTRL, 32'h0, 1'b0);
    apb_write(REG_CTRL, 32'h1, 1'b0, 4'b1110);
    apb_write(REG_WINDOW, 32'h0040_0000, 1'b1, 4'b0000);
    apb_write(REG_OFFSET0, 32'h0000_0155, 1'b1, 4'b1110);
    apb_write(REG_KEPT, 32'hFFFF, 1'b0);
    apb_write(REG_OFFERED, 32'hFFFF, 1'b0);
    apb_write(REG_STATUS, 32'h0, 1'b0);
    apb_write(REG_ID, 32'h0, 1'b0);
    apb_check(REG_WINDOW, field(id, F_WINDOW), 32'hFFFF_FFFF, "WINDOW after a busy write");
    apb_check(REG_FRAMES, field(id, F_FRAMES), 32'hFFFF_FFFF, "FRAMES after a busy write");
    apb_check(REG_SHIFT, field(id, F_SHIFT), 32'hFFFF_FFFF, "SHIFT after a busy write");
    for (int lane = 0; lane < LANES; lane++)
      apb_check(REG_OFFSET0 + 12'(4 * lane), field(id, F_OFFSET + lane), 32'hFFFF_FFFF, "OFFSET after a busy write");
    apb_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    if (core_edge > session_e0 + limit) fail("busy writes overran the next probe");
  endtask

  task automatic test_registers();
    logic [11:0] holes [14] = '{12'h01C, 12'h02C, 12'h038, 12'h03C, 12'h040, 12'h0FC, 12'h120, 12'h13C,
                                12'h1C0, 12'h1DC, 12'h1FC, 12'h200, 12'h800, 12'hFFC};
    int reference, accepted;

    // reset values, holes and field widths
    check_reset_values("after reset");
    foreach (holes[index]) apb_check_error(holes[index]);
    apb_check(12'h001, ID_VALUE, 32'hFFFF_FFFF, "ID with address bits 1:0 set");
    apb_write(REG_WINDOW, 32'hFFFF_FFFF);
    apb_check(REG_WINDOW, WINDOW_BITS);
    apb_write(REG_FRAMES, 32'hFFFF_FFFF);
    apb_check(REG_FRAMES, 32'h0000_FFFF);
    apb_write(REG_SHIFT, 32'hFFFF_FFFF);
    apb_check(REG_SHIFT, 32'h0000_001F);
    for (int lane = 0; lane < LANES; lane++) begin
      apb_write(REG_OFFSET0 + 12'(4 * lane), 32'hFFFF_FFFF);
      apb_check(REG_OFFSET0 + 12'(4 * lane), OFFSET_BITS);
    end

    // byte strobes
    apb_write(REG_WINDOW, 32'h0);
    apb_write(REG_WINDOW, 32'h1234_5678, 1'b0, 4'b0001);
    apb_check(REG_WINDOW, 32'h0000_0078, 32'hFFFF_FFFF, "WINDOW after a byte 0 write");
    apb_write(REG_WINDOW, 32'h1234_5678, 1'b0, 4'b0100);
    apb_check(REG_WINDOW, 32'h0034_0078, 32'hFFFF_FFFF, "WINDOW after a byte 2 write");
    apb_write(REG_WINDOW, 32'h1234_5678, 1'b0, 4'b1010);
    apb_check(REG_WINDOW, 32'h0234_0678, 32'hFFFF_FFFF, "WINDOW after a byte 1 and 3 write");
    apb_write(REG_FRAMES, 32'h0000_AB00, 1'b0, 4'b0010);
    apb_check(REG_FRAMES, 32'h0000_ABFF, 32'hFFFF_FFFF, "FRAMES after a byte 1 write");
    apb_write(REG_OFFSET0 + 12'h8, 32'h0);
    apb_write(REG_OFFSET0 + 12'h8, 32'h0000_A5C3, 1'b0, 4'b0010);
    apb_check(REG_OFFSET0 + 12'h8, 32'h0000_0500, 32'hFFFF_FFFF, "OFFSET2 after a byte 1 write");
    apb_write(REG_OFFSET0 + 12'h8, 32'h0000_A5C3, 1'b0, 4'b0001);
    apb_check(REG_OFFSET0 + 12'h8, 32'h0000_05C3, 32'hFFFF_FFFF, "OFFSET2 after a byte 0 write");

    // read-only registers and CTRL
    apb_write(REG_ID, 32'h0);
    apb_write(REG_STATUS, 32'hFFFF_FFFF);
    apb_write(REG_KEPT, 32'hFFFF_FFFF);
    apb_write(REG_OFFERED, 32'hFFFF_FFFF);
    apb_write(REG_RESULTS, 32'hFFFF_FFFF);
    apb_check(REG_ID, ID_VALUE);
    apb_check(REG_STATUS, 32'h0);
    apb_check(REG_KEPT, 32'h0);
    apb_check(REG_OFFERED, 32'h0);
    apb_check(REG_RESULTS, 32'h0);
    program_run(0);
    tap_req_expect = TAP_LOW;
    apb_write(REG_CTRL, 32'h0);
    apb_write(REG_CTRL, 32'h1, 1'b0, 4'b0000);
    apb_write(REG_IRQ, 32'h0);
    if (apb_last_waits != 1) fail($sformatf("IRQ write with %0d wait states", apb_last_waits));
    apb_check(REG_IRQ, 32'h0);
    if (apb_last_waits != 1) fail($sformatf("IRQ read with %0d wait states", apb_last_waits));
    apb_check(REG_CTRL, 32'h0);
    wait_core_edges(50);
    apb_check(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after starts that write no START bit");

    // a run, then refused starts that leave it alone
    run_session(0);
    reference = 0;
    for (int id = 1; id < 32 && field(id, F_MAGIC) === MAGIC && field(id, F_REFUSED) != 0; id++)
      check_refused(id, reference);

    // the first accepted session after them takes the busy writes, the next an IRQ write without its strobe
    accepted = 0;
    for (int id = 1; id < 32 && field(id, F_MAGIC) === MAGIC; id++) begin
      if (field(id, F_REFUSED) != 0) continue;
      accepted++;
      session_check_req = 1'b1;
      start_run(id);
      if (accepted == 1) begin
        apb_check(REG_STATUS, STATUS_BUSY, 32'h0000_000F, "STATUS right after a start that follows refused ones");
        fork
          complete_run(id);
          busy_writes(id);
          poll_phases(id);
        join
      end else if (accepted == 2) begin
        complete_run_keep_irq(id);
        apb_write(REG_IRQ, 32'h1, 1'b0, 4'b1110);
        wait_apb_edges(4);
        if (irq !== 1'b1) fail("IRQ write without apb_pstrb[0] clears irq");
        clear_irq();
      end else begin
        complete_run(id);
      end
    end
  endtask

  // TEST: FREEZE IN EACH PHASE
  task automatic test_freeze_phases();
    int release_edge, seen_edge;

    // a start written during a hold, after a run that left KEPT and OFFERED set
    run_session(1);
    @(negedge core_clk);
    freeze = 1'b1;
    wait_core_edges(10);
    tap_req_expect = TAP_LOW;
    program_run(0);
    apb_write(REG_CTRL, 32'h1);
    apb_check(REG_STATUS, STATUS_BUSY, 32'hFFFF_FFFF, "STATUS after a start in a hold");
    apb_check(REG_KEPT, 32'h0, 32'hFFFF_FFFF, "KEPT after a start in a hold");
    apb_check(REG_OFFERED, 32'h0, 32'hFFFF_FFFF, "OFFERED after a start in a hold");
    wait_core_edges(300);
    apb_check(REG_STATUS, STATUS_BUSY, 32'hFFFF_FFFF, "STATUS in a hold");
    @(negedge core_clk);
    tap_req_expect = TAP_ANY;
    freeze = 1'b0;
    release_edge = core_edge + 1;
    seen_edge = 0;
    while (core_edge < release_edge + 8) begin
      @(negedge core_clk);
      if (tap_req === 1'b1 && seen_edge == 0) seen_edge = core_edge;
      if (tap_req !== 1'b0 && core_edge <= release_edge + 2)
        fail($sformatf("tap_req %b at release %0d, inside the hold", tap_req, core_edge - release_edge));
    end
    if (seen_edge == 0 || seen_edge > release_edge + 4)
      fail($sformatf("tap_req rises at release %0d after a start in a hold", seen_edge - release_edge));
    session_check_req = 1'b1;
    complete_run(0);

    for (int id = 1; id < 32 && field(id, F_MAGIC) === MAGIC; id++) run_session(id);
  endtask

  // TEST: ONE IRQ RISE PER RUN
  // A short run with IRQ cleared at a chosen apb_clk edge relative to the last keep decision (mode 1), by a
  // train of clears across the set (mode 2), or not at all while the latency to irq is measured (mode 0).
  task automatic irq_run(int mode, int delta, inout int latency);
    int rises_before, decision_apb;
    rises_before = irq_rises;
    session_check_req = 1'b1;
    start_run(0);
    fork
      drive_tap(0);
      begin
        wait (session_timeline);
        await_irq(0, rises_before, 20000);
      end
      begin
        wait (session_timeline);
        while (core_edge < session_e0 + int'(field(0, F_LAST_DECISION))) @(negedge core_clk);
        decision_apb = apb_edge;
        if (mode == 0) begin
          wait (irq_rises != rises_before);
          latency = irq_rise_edge - decision_apb;
        end else if (mode == 1) begin
          while (apb_edge < decision_apb + latency + delta - 1) @(negedge apb_clk);
          apb_write(REG_IRQ, 32'h1);
          wait_apb_edges(3);
          if (delta > 3 && irq !== 1'b0) fail($sformatf("irq not cleared by a clear %0d cycles after the set", delta));
        end else begin
          while (apb_edge < decision_apb + latency - 12) @(negedge apb_clk);
          repeat (10) apb_write(REG_IRQ, 32'h1);
        end
      end
    join
    check_results(0);
    apb_write(REG_IRQ, 32'h1);
    wait_apb_edges(30);
    if (irq !== 1'b0) fail($sformatf("irq high after the last clear (mode %0d, delta %0d)", mode, delta));
    if (irq_rises != rises_before + 1)
      fail($sformatf("%0d irq rises in one run (mode %0d, delta %0d)", irq_rises - rises_before, mode, delta));
  endtask

  // A core reset asserted near the set of irq: irq must be low from the fourth apb_clk edge of the reset on.
  task automatic done_with_core_reset(int delta, int latency);
    int rises_before, decision_apb, attempts;
    bit ready;
    rises_before = irq_rises;
    session_check_req = 1'b1;
    start_run(0);
    fork
      drive_tap(0);
      begin
        wait (session_timeline);
        while (core_edge < session_e0 + int'(field(0, F_LAST_DECISION))) @(negedge core_clk);
        decision_apb = apb_edge;
        while (apb_edge < decision_apb + latency + delta) @(negedge apb_clk);
        fork
          expect_tap_req_low_after_reset();
        join_none
        core_rst_n = 1'b0;
        wait_apb_edges(3);
        for (int count = 0; count < 12; count++) begin
          @(negedge apb_clk);
          if (irq !== 1'b0) fail($sformatf("irq high in a core reset %0d cycles from the set", delta));
        end
        core_rst_n = 1'b1;
      end
    join
    ready = 1'b0;
    fork
      begin
        wait_core_ready(attempts);
        ready = 1'b1;
      end
      while (!ready) begin
        @(negedge apb_clk);
        if (irq !== 1'b0) fail($sformatf("irq high before the core leaves a reset %0d cycles from the set", delta));
      end
    join
    apb_check(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after a core reset at the set of irq");
    wait_apb_edges(30);
    if (irq !== 1'b0) fail($sformatf("irq high after a core reset %0d cycles from the set", delta));
    $display("core reset %0d apb_clk cycles from the set of irq: %0d rise", delta, irq_rises - rises_before);
  endtask

  task automatic test_irq();
    int latency;
    latency = 0;
    irq_run(0, 0, latency);
    $display("irq rises %0d apb_clk cycles after the last keep decision", latency);
    for (int delta = -8; delta <= 6; delta++) irq_run(1, delta, latency);
    irq_run(2, 0, latency);
    irq_run(2, 0, latency);
    for (int delta = -5; delta <= 2; delta++) done_with_core_reset(delta, latency);
  endtask

  // TEST: CORE RESET
  task automatic core_reset_in_access(bit write, logic [11:0] address, logic [31:0] data, int cycle,
                                      real width_ns, output bit error);
    logic [31:0] read_data;
    apb_acquire();
    fork
      apb_transfer(write, address, data, 4'hF, read_data, error);
      begin
        @(negedge apb_clk);
        @(posedge apb_clk);
        repeat (cycle) @(posedge apb_clk);
        #(0.5);
        pulse_core_reset(width_ns);
      end
    join
    apb_release();
  endtask

  // Writes WINDOW from the first free cycle until one write is taken, and reads it back.
  task automatic first_access_after_core_reset(logic [31:0] tag, bit must_fail_first);
    bit error;
    int attempts;
    logic [31:0] value;
    attempts = 0;
    do begin
      value = tag + 32'(attempts);
      apb_write_raw(REG_WINDOW, value, 4'hF, error);
      if (attempts == 0 && must_fail_first && !error) fail("first access after a core reset ends without pslverr");
      attempts++;
    end while (error && attempts < 64);
    if (error) fail("no access is performed after a core reset");
    else apb_check(REG_WINDOW, value & WINDOW_BITS, 32'hFFFF_FFFF, "WINDOW written after a core reset");
    apb_check(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after a core reset");
  endtask

  // Releases core_rst_n half a core_clk cycle after an edge and places an access phase at the second (late = 0)
  // or third (late = 1) apb_clk edge after the 19th core_clk edge, where the core leaves reset.
  task automatic access_at_reset_end(int delay, bit late);
    real end_ns, apb_period_ns, margin_ns;
    logic [31:0] value, read_data;
    bit error, exact;
    apb_period_ns = 2.0 * APB_HALF_NS;
    value = 32'h0001_0000 * (2 * delay + late + 1) + 32'(delay);
    apb_acquire();
    fork
      expect_tap_req_low_after_reset();
    join_none
    @(posedge apb_clk);
    #(0.5);
    core_rst_n = 1'b0;
    wait_core_edges(6 + delay);
    core_rst_n = 1'b1;
    @(posedge core_clk);
    end_ns = $realtime + 18.0 * core_period_ns;

    // the last apb_clk edge before the 19th core_clk edge
    do @(posedge apb_clk); while ($realtime + apb_period_ns < end_ns);
    margin_ns = $realtime + apb_period_ns - end_ns;
    exact = margin_ns >= 0.1;
    if (late) @(posedge apb_clk);
    apb_transfer(1'b1, REG_WINDOW, value, 4'hF, read_data, error);
    apb_release();

    if (exact && error !== !late)
      fail($sformatf("access phase at apb_clk edge %0d after the core leaves reset: pslverr %b", 2 + late, error));
    if (!exact)
      $display("access phase at apb_clk edge %0d after the core leaves reset, %0.2f ns from it: pslverr %b",
               2 + late, margin_ns, error);
    apb_check(REG_WINDOW, error ? 32'h0 : value & WINDOW_BITS, 32'hFFFF_FFFF, "WINDOW after an access at reset end");
  endtask

  task automatic test_core_reset();
    bit error;
    int attempts, hold_first, hold_last;
    logic [31:0] data;

    run_session(0);

    // a short core reset at each cycle of a start write, then an access at once
    for (int cycle = 0; cycle < 4; cycle++) begin
      program_run(2);
      tap_req_expect = TAP_ANY;
      core_reset_in_access(1'b1, REG_CTRL, 32'h1, cycle, 1.0, error);
      $display("start write with a core reset %0d apb_clk cycles after its setup edge: pslverr %b", cycle, error);
      if (cycle == 0 && !error) fail("start write cut by a core reset ends without pslverr");
      wait_core_edges(3);
      tap_req_expect = TAP_LOW;
      first_access_after_core_reset(32'h0010_0000 * (cycle + 1), 1'b0);
    end

    // a 2 ns core reset while the bridge waits for the acknowledge
    core_reset_in_access(1'b0, REG_STATUS, 32'h0, 0, 2.0, error);
    if (!error) fail("read cut by a 2 ns core reset ends without pslverr");
    first_access_after_core_reset(32'h0050_0000, 1'b0);

    // a core reset on an idle bus, then an access whose setup edge is the first apb_clk edge after it
    apb_acquire();
    @(posedge apb_clk);
    #(0.5);
    fork
      pulse_core_reset(2.0);
    join_none
    apb_release();
    first_access_after_core_reset(32'h0060_0000, 1'b1);

    // accesses on the second and third apb_clk edge after the core leaves reset, at four release phases
    for (int delay = 0; delay < 4; delay++) begin
      access_at_reset_end(delay, 1'b0);
      access_at_reset_end(delay, 1'b1);
    end

    // a core reset inside the long hold of session 1, registers read while the hold lasts
    hold_first = int'(field(1, F_INTERVAL_LIST));
    hold_last = int'(field(1, F_INTERVAL_LIST + 1));
    if (field(1, F_INTERVALS) == 0 || hold_last - hold_first < 1200)
      fail($sformatf("session 1 has no long hold: freeze from edge %0d to %0d", hold_first, hold_last));
    run_session(0);
    session_check_req = 1'b0;
    start_run(1);
    fork
      complete_run_cut(1);
      begin
        wait (session_timeline);
        while (core_edge < session_e0 + hold_first + 99) @(negedge core_clk);
        fork
          expect_tap_req_low_after_reset();
        join_none
        pulse_core_reset(100.0 * core_period_ns);
        wait_core_ready(attempts);
        check_reset_values("after a core reset in a hold");
        if (core_edge > session_e0 + hold_last) fail("register reads after a core reset outlasted the hold");
      end
    join
    run_session(2);

    // a core reset during a run and an APB read
    session_check_req = 1'b0;
    start_run(3);
    fork
      complete_run_cut(3);
      begin
        wait (session_timeline);
        while (core_edge < session_e0 + 690) @(negedge core_clk);
        fork
          expect_tap_req_low_after_reset();
        join_none
        core_reset_in_access(1'b0, REG_KEPT, 32'h0, 1, 20.0, error);
        $display("KEPT read cut by a core reset: pslverr %b", error);
        wait_core_ready(attempts);
        check_reset_values("after a core reset in a run");
      end
    join
    run_session(4);

    // irq cleared by the core reset, and by a write during it
    for (int variant = 0; variant < 2; variant++) begin
      session_check_req = 1'b1;
      start_run(0);
      complete_run_keep_irq(0);
      if (irq !== 1'b1) fail("irq low before the core reset");
      fork
        expect_tap_req_low_after_reset();
      join_none
      if (variant == 0) begin
        core_rst_n = 1'b0;
        wait_apb_edges(6);
        if (irq !== 1'b0) fail("irq stays high once the core is in reset");
      end else begin
        fork
          apb_write(REG_IRQ, 32'h1);
          begin
            @(posedge apb_clk);
            core_rst_n = 1'b0;
          end
        join
      end
      apb_write(REG_IRQ, 32'h1);
      apb_check(REG_IRQ, 32'h0, 32'hFFFF_FFFF, "IRQ during a core reset");
      if (apb_last_waits != 1) fail($sformatf("IRQ read during a core reset with %0d wait states", apb_last_waits));
      apb_read_raw(REG_STATUS, data, error);
      if (!error) fail("STATUS read during a core reset ends without pslverr");
      apb_write(REG_WINDOW, 32'h1, 1'b1);
      if (irq !== 1'b0) fail("irq high during a core reset");
      wait_core_edges(60);
      core_rst_n = 1'b1;
      wait_core_ready(attempts);
      apb_check(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after a core reset that cleared irq");
      wait_apb_edges(100);
      if (irq !== 1'b0) fail("irq set again after a core reset");
    end
  endtask

  // A run that the test cuts with a core reset: no irq and no results.
  task automatic complete_run_cut(int id);
    drive_tap(id);
    tap_req_expect = TAP_LOW;
  endtask

  task automatic complete_run_keep_irq(int id);
    int rises_before;
    rises_before = irq_rises;
    fork
      drive_tap(id);
      begin
        wait (session_timeline);
        await_irq(id, rises_before, 20000);
      end
    join
    check_results(id);
    if (irq_rises != rises_before + 1) fail($sformatf("session %0d: %0d irq rises", id, irq_rises - rises_before));
  endtask

  // TEST: APB RESET
  // Starts a write, pulls apb_rst_n low a number of cycles after the setup edge and abandons the transfer.
  task automatic apb_reset_in_access(bit write, logic [11:0] address, logic [31:0] data, int cycle, int width,
                                     output bit completed);
    completed = 1'b0;
    @(negedge apb_clk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    apb_pstrb   = write ? 4'hF : 4'h0;
    if (cycle < 0) begin
      @(posedge apb_clk);
    end else begin
      @(negedge apb_clk);
      apb_penable = 1'b1;
      for (int count = 0; count <= cycle; count++) begin
        @(posedge apb_clk);
        if (apb_pready === 1'b1) begin
          completed = 1'b1;
          break;
        end
      end
    end
    #(0.5);
    apb_rst_n = 1'b0;
    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    for (int count = 0; count < width; count++) begin
      @(posedge apb_clk);
      if (count >= 3 && apb_pready !== 1'b0) fail("apb_pready not low from the third edge of an APB reset");
      if (count >= 3 && irq !== 1'b0) fail("irq not low from the third edge of an APB reset");
    end
    #(0.5);
    apb_rst_n = 1'b1;
  endtask

  task automatic test_apb_reset();
    logic [31:0] data;
    bit error, completed;
    string outcome;
    int rises_before;

    // an APB reset early in an access, then an access in the first cycle after it
    for (int cycle = -1; cycle < 4; cycle++) begin
      for (int kind = 0; kind < 2; kind++) begin
        apb_write(REG_WINDOW, 32'h0001_0002);
        apb_write(REG_SHIFT, 32'h0);
        apb_acquire();
        apb_reset_in_access(1'b1, REG_WINDOW, 32'h0003_0004, cycle, 5, completed);
        if (completed) $display("write completed before the APB reset %0d cycles after its setup edge", cycle + 1);
        if (kind == 0) begin
          apb_transfer(1'b1, REG_SHIFT, 32'h10 + 32'(cycle + 1), 4'hF, data, error);
          if (error) fail("first write after an APB reset ends with pslverr");
        end else begin
          apb_transfer(1'b0, REG_ID, 32'h0, 4'h0, data, error);
          if (error || data !== ID_VALUE) fail($sformatf("first read after an APB reset: 0x%08h, pslverr %b", data, error));
        end
        apb_release();
        if (kind == 0)
          apb_check(REG_SHIFT, 32'h10 + 32'(cycle + 1), 32'hFFFF_FFFF, "SHIFT written right after an APB reset");
        apb_read_raw(REG_WINDOW, data, error);
        if (error || (data !== 32'h0001_0002 && data !== 32'h0003_0004))
          fail($sformatf("WINDOW after a lost write: 0x%08h", data));
        outcome = "lost";
        if (data === 32'h0003_0004) outcome = "performed";
        $display("APB reset %0d apb_clk cycles after the setup edge of a write: the write was %s", cycle + 1, outcome);
      end
    end

    // an APB reset in the middle of a run
    session_check_req = 1'b1;
    start_run(0);
    fork
      complete_run(0);
      begin
        wait (session_timeline);
        while (core_edge < session_e0 + 900) @(negedge core_clk);
        apb_acquire();
        apb_reset_in_access(1'b0, REG_KEPT, 32'h0, 1, 5, completed);
        apb_transfer(1'b0, REG_ID, 32'h0, 4'h0, data, error);
        if (error || data !== ID_VALUE) fail($sformatf("read after an APB reset in a run: 0x%08h, pslverr %b", data, error));
        apb_release();
      end
    join

    // an APB reset while irq is high: DONE stays, irq is cleared and not set again
    start_run(1);
    complete_run_keep_irq(1);
    rises_before = irq_rises;
    if (irq !== 1'b1) fail("irq low before the APB reset");
    @(posedge apb_clk);
    #(0.5);
    apb_rst_n = 1'b0;
    wait_apb_edges(4);
    if (irq !== 1'b0) fail("irq high from the third edge of an APB reset");
    @(posedge apb_clk);
    #(0.5);
    apb_rst_n = 1'b1;
    apb_check(REG_IRQ, 32'h0, 32'hFFFF_FFFF, "IRQ after an APB reset");
    apb_check(REG_STATUS, STATUS_DONE | saturated(1), 32'hFFFF_FFFF, "STATUS after an APB reset");
    wait_apb_edges(100);
    if (irq !== 1'b0 || irq_rises != rises_before) fail("irq set again by a DONE that outlasted an APB reset");
    run_session(1);
  endtask

  // TEST: SATURATION FLAGS
  task automatic test_saturation();
    logic [31:0] status;
    bit error;
    int rises_before;

    // no clip, then each clip bound and one count past it at shifts of 0 to 3
    for (int id = 0; id < 8; id++) run_session(id);

    // a refused start keeps the flags of session 7, and the next accepted start clears them at once
    check_refused(8, 7);
    session_check_req = 1'b1;
    start_run(9);
    apb_read_raw(REG_STATUS, status, error);
    if (error || (status !== STATUS_BUSY && status !== (STATUS_BUSY | STATUS_CAPTURE)))
      fail($sformatf("STATUS 0x%08h right after a start that follows flags %03b", status, field(8, F_SATURATED)));

    // every lane clipped at every window index, so the flags fill up lane by lane
    fork
      complete_run(9);
      watch_phases(9);
    join
    $display("session 9: %0d reads in the fit caught part of the flags", watch_partial);
    if (watch_partial == 0) fail("session 9: no read in the fit caught part of the flags");

    // Lane 0 clips only at its last window index, so a start while busy after its flag shows must
    // leave it set. The same run follows with freeze toggled through the drain and the fit.
    for (int id = 10; id < 12; id++) begin
      freeze_toggles = '{0, 0, 0, 0};
      session_check_req = 1'b1;
      start_run(id);
      fork
        complete_run(id);
        watch_phases(id, (id == 10) ? WATCH_START : WATCH_ONLY);
      join
      $display("session %0d: %0d reads in the fit caught part of the flags", id, watch_partial);
      if (watch_partial == 0) fail($sformatf("session %0d: no read in the fit caught part of the flags", id));
      if (id == 10 && !watch_acted) fail("session 10: no flag seen in the fit, so no start was written while busy");
    end
    $display("session 11: %0d freeze toggles in the drain and %0d in the fit", freeze_toggles[PHASE_DRAIN],
             freeze_toggles[PHASE_FIT]);
    if (freeze_toggles[PHASE_FIT] < 10) fail("freeze toggled fewer than 10 times in the fit of session 11");

    // a core reset once a flag shows in the fit, then the same run to the end
    rises_before = irq_rises;
    session_check_req = 1'b1;
    start_run(12);
    fork
      complete_run_cut(12);
      watch_phases(12, WATCH_RESET);
    join
    if (!watch_acted) fail("session 12: no flag seen in the fit, so no core reset fell in it");
    check_reset_values("after a core reset in the fit");
    wait_apb_edges(40);
    if (irq_rises != rises_before) fail("irq after a run cut by a core reset in the fit");
    run_session(13);
  endtask

  // MAIN
  initial begin
    int attempts;
    real watchdog_us, period_ns, run_us;
    string case_folder;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_folder)) case_folder = CASES;
    $readmemh({case_folder, "/signal_tables.hex"}, signal_table);
    $readmemh({case_folder, "/", test_name, ".hex"}, case_words);
    check_case_starts();

    // the watchdog grows with the sessions of the case
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    run_us = 0.0;
    for (int id = 0; id < 32 && field(id, F_MAGIC) === MAGIC; id++)
      run_us += 2.0 * real'(field(id, F_LAST_DECISION)) * period_ns / 1000.0 + 40.0;
    watchdog_us = 400.0 + run_us;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog after %0.0f us", watchdog_us));
        finish_bench();
      end
    join_none

    tap_req_expect = TAP_ANY;
    #(20.0);
    apb_rst_n = 1'b1;
    #(10.0);
    core_rst_n = 1'b1;
    wait_core_edges(3);
    tap_req_expect = TAP_LOW;
    wait_core_ready(attempts);
    cde_sram_reads::clear();
    reads_checked = 1'b1;

    case (test_name)
      "workload":      test_workload();
      "workload_sustained": begin
        test_long_run();
        report_figure(0);
      end
      "workload_largest": test_long_run();
      "windows":       test_sessions();
      "operands":      test_sessions();
      "freeze_sweep":  test_sessions();
      "registers":     test_registers();
      "freeze_phases": test_freeze_phases();
      "irq":           test_irq();
      "core_reset":    test_core_reset();
      "apb_reset":     test_apb_reset();
      "saturation":    test_saturation();
      "unwrap":        test_sessions();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase

    wait_core_edges(20);
    finish_bench();
  end

endmodule
