// Tap capture into the two ping-pong capture SRAMs.
module cde_capture #(
  parameter  int FRAME_BINS         = 1024,
  parameter  int WINDOW_MAX         = 128,
  localparam int BEAT_BITS          = $clog2(FRAME_BINS) - 3,
  localparam int ADDRESS_BITS       = $clog2(WINDOW_MAX) - 1,
  localparam int LEAD_WORDS         = WINDOW_MAX / 8 + 1,
  localparam int PARTNER_WORDS      = 2 ** ADDRESS_BITS - LEAD_WORDS,
  localparam int LEAD_COUNT_BITS    = $clog2(LEAD_WORDS + 1),
  localparam int PARTNER_COUNT_BITS = $clog2(PARTNER_WORDS + 1)
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          hold_region,

  // EQUALIZER TAP
  input  logic [255:0]                  tap_data,
  input  logic                          tap_valid,
  input  logic                          tap_sof,
  output logic                          tap_req,

  // RUN CONFIGURATION AND COUNTS
  input  logic                          capture_phase,
  input  logic [15:0]                   cfg_frames,
  input  logic [BEAT_BITS-1:0]          cfg_lead_beat,
  input  logic [LEAD_COUNT_BITS-1:0]    cfg_lead_count,
  input  logic [BEAT_BITS-1:0]          cfg_partner_beat,
  input  logic [PARTNER_COUNT_BITS-1:0] cfg_partner_count,
  output logic [15:0]                   kept_count,
  output logic [31:0]                   offered_count,

  // CAPTURE SRAM STATE
  output logic [1:0]                    sram_full,
  output logic [1:0]                    sram_first,        // holds the first kept frame of the run
  output logic                          sram_oldest,       // fetched first when both are full
  input  logic [1:0]                    sram_release,

  // FETCH READ PORT
  input  logic                          read_enable,
  input  logic                          read_sram,
  input  logic [ADDRESS_BITS-1:0]       read_address,
  output logic [255:0]                  read_data
);

  // FREEZE COPIES

  logic [1:0] hold_local_q;               // [0] keep rule, [1] write stage and SRAMs

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_local_q <= '0;
    end else begin
      hold_local_q <= {2{hold_region}};
    end
  end

  // PORT REGISTERS

  logic [255:0] tap_data_q;
  logic         tap_valid_q;
  logic         tap_sof_q;

  always_ff @(posedge clk) begin
    tap_data_q  <= tap_data;
    tap_valid_q <= tap_valid;
    tap_sof_q   <= tap_sof;
  end

  // FRAME TRACKER

  localparam logic [BEAT_BITS-1:0] LAST_BEAT = BEAT_BITS'(FRAME_BINS / 8 - 1);

  logic                 frame_open_q;     // the frame has not had its last beat
  logic [BEAT_BITS-1:0] beat_count_q;
  logic                 sof;
  logic                 frame_beat;
  logic [BEAT_BITS-1:0] beat_index;

  assign sof        = tap_valid_q & tap_sof_q;
  assign frame_beat = tap_valid_q & (tap_sof_q | frame_open_q);
  assign beat_index = tap_sof_q ? BEAT_BITS'(0) : beat_count_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_open_q <= 1'b0;
      beat_count_q <= '0;
    end else if (frame_beat) begin
      frame_open_q <= beat_index != LAST_BEAT;
      beat_count_q <= beat_index + BEAT_BITS'(1);
    end
  end

  // RUN START

  // The capture phase starts one edge after the sequencer enters it, at the edge where tap_req rises
  logic phase_seen_q;
  logic run_begin;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_seen_q <= 1'b0;
    end else begin
      phase_seen_q <= capture_phase;
    end
  end

  assign run_begin = capture_phase & ~phase_seen_q;

  // TAKE RULE

  logic [1:0]  full_q;
  logic [1:0]  capturing_q;               // taken frame not yet decided
  logic [1:0]  discard_q;
  logic [1:0]  first_q;
  logic        oldest_q;
  logic        next_sram_q;
  logic        frame_taken_q;
  logic        frame_sram_q;
  logic [15:0] kept_q;
  logic [15:0] room_q;                    // N minus KEPT minus undecided taken frames
  logic [31:0] offered_q;
  logic        tap_req_q;

  logic [1:0]  empty;
  logic        take;
  logic        chosen_sram;

  assign empty       = ~full_q & ~capturing_q;
  assign take        = sof & tap_req_q & ~frame_taken_q & (room_q != '0) & (|empty);
  assign chosen_sram = empty[next_sram_q] ? next_sram_q : ~next_sram_q;

  // WANTED BEATS

  logic                    beat_taken;
  logic                    beat_sram;
  logic [BEAT_BITS-1:0]    lead_offset;
  logic [BEAT_BITS-1:0]    partner_offset;
  logic                    lead_hit;
  logic                    partner_hit;
  logic                    wanted;
  logic [ADDRESS_BITS-1:0] beat_address;
  logic                    last_beat;

  assign beat_taken     = frame_beat & (tap_sof_q ? take : frame_taken_q);
  assign beat_sram      = tap_sof_q ? chosen_sram : frame_sram_q;
  assign lead_offset    = beat_index - cfg_lead_beat;
  assign partner_offset = beat_index - cfg_partner_beat;
  assign lead_hit       = lead_offset < BEAT_BITS'(cfg_lead_count);
  assign partner_hit    = partner_offset < BEAT_BITS'(cfg_partner_count);
  assign wanted         = beat_taken & (lead_hit | partner_hit);
  assign beat_address   = lead_hit ? ADDRESS_BITS'(lead_offset) : ADDRESS_BITS'(LEAD_WORDS) + ADDRESS_BITS'(partner_offset);
  assign last_beat      = beat_taken & (beat_index == LAST_BEAT);

  // KEEP RULE

  logic       written_q;                  // wanted beat whose write edge comes next
  logic       written_sram_q;
  logic [1:0] closing_q;                  // beat 127 of a taken frame, one and two edges on
  logic [1:0] closing_sram_q;

  logic       hold_edge;
  logic       early_end;
  logic       decide;
  logic       decide_sram;
  logic       keep;
  logic [1:0] take_into;
  logic [1:0] close_into;
  logic [1:0] keep_into;
  logic [1:0] hold_hits;
  logic       dropped;

  assign hold_edge   = hold_local_q[0];
  assign early_end   = sof & frame_open_q & frame_taken_q;
  assign decide      = closing_q[1];
  assign decide_sram = closing_sram_q[1];
  assign keep        = decide & ~discard_q[decide_sram];
  assign dropped     = (decide & discard_q[decide_sram]) | early_end;

  assign take_into  = {2{take}} & {chosen_sram, ~chosen_sram};
  assign close_into = ({2{decide}} & {decide_sram, ~decide_sram}) | ({2{early_end}} & {frame_sram_q, ~frame_sram_q});
  assign keep_into  = {2{keep}} & {decide_sram, ~decide_sram};
  assign hold_hits  = {2{hold_edge}} & (({2{wanted}} & {beat_sram, ~beat_sram}) | ({2{written_q}} & {written_sram_q, ~written_sram_q}));

  always_ff @(posedge clk) begin
    if (rst) begin
      written_q <= 1'b0;
      closing_q <= '0;
    end else begin
      written_q <= wanted;
      closing_q <= {closing_q[0], last_beat};
    end
  end

  always_ff @(posedge clk) begin
    written_sram_q <= beat_sram;
    closing_sram_q <= {closing_sram_q[0], beat_sram};
  end

  // SRAM STATE

  always_ff @(posedge clk) begin
    if (rst) begin
      capturing_q <= '0;
      discard_q   <= '0;
      full_q      <= '0;
      first_q     <= '0;
      oldest_q    <= 1'b0;
    end else begin
      capturing_q <= (capturing_q & ~close_into) | take_into;
      discard_q   <= (take_into & {2{wanted & hold_edge}}) | (~take_into & (discard_q | hold_hits));
      full_q      <= (full_q & ~sram_release) | keep_into;
      first_q     <= (first_q & ~keep_into) | (keep_into & {2{kept_q == '0}});
      if (keep) begin
        oldest_q <= ~decide_sram;
      end
    end
  end

  // COUNTS AND TAP REQUEST

  always_ff @(posedge clk) begin
    if (rst) begin
      kept_q        <= '0;
      room_q        <= '0;
      offered_q     <= '0;
      next_sram_q   <= 1'b0;
      frame_taken_q <= 1'b0;
      tap_req_q     <= 1'b0;
    end else begin
      if (run_begin) begin
        kept_q <= '0;
      end else if (keep) begin
        kept_q <= kept_q + 16'd1;
      end

      if (run_begin) begin
        room_q <= cfg_frames;
      end else begin
        room_q <= room_q - 16'(take) + 16'(dropped);
      end

      if (run_begin) begin
        offered_q <= '0;
      end else if (sof && tap_req_q) begin
        offered_q <= offered_q + 32'd1;
      end

      if (run_begin) begin
        next_sram_q <= 1'b0;
      end else if (take) begin
        next_sram_q <= ~chosen_sram;
      end

      if (sof) begin
        frame_taken_q <= take;
      end else if (run_begin) begin
        frame_taken_q <= 1'b0;
      end

      if (run_begin) begin
        tap_req_q <= 1'b1;
      end else if (keep && kept_q + 16'd1 == cfg_frames) begin
        tap_req_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      frame_sram_q <= chosen_sram;
    end
  end

  // WRITE STAGE

  logic                    write_hold;
  logic                    write_valid_q;
  logic                    write_sram_q;
  logic [ADDRESS_BITS-1:0] write_address_q;
  logic [255:0]            write_data_q;
  logic                    write_clk;

  assign write_hold = hold_local_q[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid_q <= 1'b0;
    end else if (!write_hold) begin
      write_valid_q <= wanted;
    end
  end

  cde_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (rst | (wanted & ~write_hold)),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_sram_q    <= beat_sram;
    write_address_q <= beat_address;
    write_data_q    <= tap_data_q;
  end

  // CAPTURE SRAMS

  logic [1:0]        write_select;
  logic [1:0]        read_select;
  logic [1:0]        sram_enable;
  logic [1:0][255:0] sram_data;

  assign write_select = {2{write_valid_q}} & {write_sram_q, ~write_sram_q};
  assign read_select  = {2{read_enable}} & {read_sram, ~read_sram};
  assign sram_enable  = {2{~rst & ~write_hold}} & (write_select | read_select);

  for (genvar i = 0; i < 2; i++) begin : g_sram
    logic [ADDRESS_BITS-1:0] address;

    assign address = write_select[i] ? write_address_q : read_address;

    cde_sram #(
      .ADDRESS_BITS (ADDRESS_BITS)
    ) u_sram (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .enable     (sram_enable[i]),
      .write      (write_select[i]),
      .address    (address),
      .write_data (write_data_q),
      .read_data  (sram_data[i])
    );
  end

  // OUTPUTS

  assign read_data     = sram_data[read_sram];
  assign tap_req       = tap_req_q;
  // The counts clear one edge after the sequencer enters capture, so they read zero in that cycle
  assign kept_count    = kept_q & {16{~run_begin}};
  assign offered_count = offered_q & {32{~run_begin}};
  assign sram_full     = full_q;
  assign sram_first    = first_q;
  assign sram_oldest   = oldest_q;

endmodule
