// Run sequencer, register file and freeze distribution.
module cde_ctrl #(
  parameter  int NUM_LANES          = 3,
  parameter  int FRAME_BINS         = 1024,
  parameter  int WINDOW_MAX         = 128,
  localparam int BIN_BITS           = $clog2(FRAME_BINS),
  localparam int BEAT_BITS          = BIN_BITS - 3,
  localparam int LENGTH_BITS        = $clog2(WINDOW_MAX) + 1,
  localparam int ADDRESS_BITS       = $clog2(WINDOW_MAX) - 1,
  localparam int LEAD_WORDS         = WINDOW_MAX / 8 + 1,
  localparam int PARTNER_WORDS      = 2 ** ADDRESS_BITS - LEAD_WORDS,
  localparam int LEAD_COUNT_BITS    = $clog2(LEAD_WORDS + 1),
  localparam int PARTNER_COUNT_BITS = $clog2(PARTNER_WORDS + 1)
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // FREEZE
  input  logic                          freeze,
  output logic                          hold_capture,
  output logic                          hold_fetch,
  output logic                          hold_fit,
  output logic [NUM_LANES-1:0]          hold_lane,

  // REQUEST FROM THE APB BRIDGE
  input  logic                          req,
  input  logic [11:0]                   req_address,
  input  logic                          req_write,
  input  logic [31:0]                   req_write_data,
  input  logic [3:0]                    req_strobe,
  output logic                          ack,
  output logic [31:0]                   ack_read_data,
  output logic                          ack_error,
  output logic                          done_toggle,

  // RUN CONFIGURATION
  output logic [BIN_BITS-1:0]           cfg_window_start,
  output logic [LENGTH_BITS-1:0]        cfg_window_length,
  output logic [NUM_LANES*BIN_BITS-1:0] cfg_offsets,
  output logic [15:0]                   cfg_frames,
  output logic [4:0]                    cfg_shift,
  output logic [BEAT_BITS-1:0]          cfg_lead_beat,
  output logic [LEAD_COUNT_BITS-1:0]    cfg_lead_count,
  output logic [BEAT_BITS-1:0]          cfg_partner_beat,
  output logic [PARTNER_COUNT_BITS-1:0] cfg_partner_count,

  // SEQUENCER
  output logic                          capture_phase,
  input  logic [15:0]                   kept_count,
  input  logic [31:0]                   offered_count,
  input  logic                          datapath_idle,
  output logic                          fit_start,
  input  logic                          fit_done,
  input  logic [NUM_LANES*4*48-1:0]     result_sums,
  input  logic [NUM_LANES-1:0]          fit_clipped
);

  localparam logic [9:0] WORD_ID      = 10'h000;
  localparam logic [9:0] WORD_CTRL    = 10'h001;
  localparam logic [9:0] WORD_STATUS  = 10'h002;
  localparam logic [9:0] WORD_WINDOW  = 10'h004;
  localparam logic [9:0] WORD_FRAMES  = 10'h005;
  localparam logic [9:0] WORD_SHIFT   = 10'h006;
  localparam logic [9:0] WORD_OFFSET  = 10'h008;
  localparam logic [9:0] WORD_KEPT    = 10'h00C;
  localparam logic [9:0] WORD_OFFERED = 10'h00D;

  // "CDE" on the 1,024-point frame, "CDK" on any other
  localparam logic [23:0] ID_NAME  = FRAME_BINS == 1024 ? 24'h434445 : 24'h43444B;
  localparam logic [31:0] ID_VALUE = {ID_NAME, 4'd2, 4'(NUM_LANES)};

  typedef enum logic [1:0] {
    PHASE_IDLE    = 2'd0,
    PHASE_CAPTURE = 2'd1,
    PHASE_DRAIN   = 2'd2,
    PHASE_FIT     = 2'd3
  } phase_t;

  // FREEZE STAGES

  logic                 freeze_port_q;
  logic                 hold_region_q;
  logic                 hold_capture_q;
  logic                 hold_fetch_q;
  logic                 hold_fit_q;
  logic [NUM_LANES-1:0] hold_lane_q;
  logic                 hold_local_q;

  // The port flop has no reset, because a reset gate would sit on the late freeze input.
  always_ff @(posedge clk) begin
    freeze_port_q <= freeze;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_region_q  <= 1'b0;
      hold_capture_q <= 1'b0;
      hold_fetch_q   <= 1'b0;
      hold_fit_q     <= 1'b0;
      hold_lane_q    <= '0;
      hold_local_q   <= 1'b0;
    end else begin
      hold_region_q  <= freeze_port_q;
      hold_capture_q <= freeze_port_q;
      hold_fetch_q   <= freeze_port_q;
      hold_fit_q     <= freeze_port_q;
      hold_lane_q    <= {NUM_LANES{freeze_port_q}};
      hold_local_q   <= hold_region_q;
    end
  end

  assign hold_capture = hold_capture_q;
  assign hold_fetch   = hold_fetch_q;
  assign hold_fit     = hold_fit_q;
  assign hold_lane    = hold_lane_q;

  // REQUEST HANDSHAKE

  logic request_synced;
  logic request_prev_q;
  logic request_rise;
  logic stage_perform_q;
  logic stage_reply_q;
  logic ack_q;

  // Both the synchronizer and the edge register reset to one. A request that is still high when reset ends is
  // then never performed.
  cde_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (clk),
    .rst      (rst),
    .data_in  (req),
    .data_out (request_synced)
  );

  assign request_rise = request_synced & ~request_prev_q & ~stage_perform_q & ~stage_reply_q & ~ack_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_prev_q  <= 1'b1;
      stage_perform_q <= 1'b0;
      stage_reply_q   <= 1'b0;
      ack_q           <= 1'b0;
    end else begin
      request_prev_q  <= request_synced;
      stage_perform_q <= request_rise;
      stage_reply_q   <= stage_perform_q;
      ack_q           <= stage_reply_q | (ack_q & request_synced);
    end
  end

  assign ack = ack_q;

  // REQUEST CAPTURE

  // The highest written field is WINDOW.LENGTH, from bit 16
  localparam int DATA_BITS   = 16 + LENGTH_BITS;
  localparam int STROBE_BITS = (DATA_BITS + 7) / 8;

  logic                   request_clk;
  logic [9:0]             access_word_q;
  logic                   access_write_q;
  logic [STROBE_BITS-1:0] access_strobe_q;
  logic [DATA_BITS-1:0]   access_data_q;
  logic                   unused_request_bits;

  // Loaded only on the synchronized request edge, when the held bus is stable.
  cde_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_rise),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    access_word_q   <= req_address[11:2];
    access_write_q  <= req_write;
    access_strobe_q <= req_strobe[STROBE_BITS-1:0];
    access_data_q   <= req_write_data[DATA_BITS-1:0];
  end

  assign unused_request_bits = ^{req_address[1:0], req_strobe >> STROBE_BITS, req_write_data >> DATA_BITS};

  // ADDRESS DECODE

  logic                 is_id;
  logic                 is_ctrl;
  logic                 is_status;
  logic                 is_window;
  logic                 is_frames;
  logic                 is_shift;
  logic [NUM_LANES-1:0] is_offset;
  logic                 is_kept;
  logic                 is_offered;
  logic                 is_result;
  logic                 is_config;
  logic                 is_mapped;
  logic [1:0]           result_lane;
  logic [1:0]           result_sum;
  logic [3:0]           result_index;

  assign result_lane  = access_word_q[5:4];
  assign result_sum   = access_word_q[2:1];
  assign result_index = {result_lane, result_sum};

  assign is_id      = access_word_q == WORD_ID;
  assign is_ctrl    = access_word_q == WORD_CTRL;
  assign is_status  = access_word_q == WORD_STATUS;
  assign is_window  = access_word_q == WORD_WINDOW;
  assign is_frames  = access_word_q == WORD_FRAMES;
  assign is_shift   = access_word_q == WORD_SHIFT;
  assign is_kept    = access_word_q == WORD_KEPT;
  assign is_offered = access_word_q == WORD_OFFERED;
  assign is_result  = (access_word_q[9:6] == 4'h1) & ~access_word_q[3] & (32'(result_lane) < NUM_LANES);

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      is_offset[l] = access_word_q == WORD_OFFSET + 10'(l);
    end
  end

  assign is_config = is_window | is_frames | is_shift | (|is_offset);
  assign is_mapped = is_id | is_ctrl | is_status | is_config | is_kept | is_offered | is_result;

  // ACCESS CHECKS

  phase_t state_q;
  logic   start_pending_q;
  logic   start_ok_q;
  logic   busy;
  logic   perform_write;
  logic   start_command;
  logic   start_write;
  logic   start_accept;
  logic   start_refuse;
  logic   config_write;
  logic   access_error;

  assign busy          = start_pending_q | (state_q != PHASE_IDLE);
  assign perform_write = stage_perform_q & access_write_q;
  assign start_command = access_write_q & is_ctrl & access_strobe_q[0] & access_data_q[0];
  assign start_write   = stage_perform_q & start_command;
  assign start_accept  = start_write & ~busy & start_ok_q;
  assign start_refuse  = start_write & ~busy & ~start_ok_q;
  assign config_write  = perform_write & is_config & ~busy;
  assign access_error  = ~is_mapped | (busy & ((access_write_q & is_config) | start_command));

  // CONFIGURATION REGISTERS

  logic                   window_clk;
  logic                   frames_clk;
  logic                   shift_clk;
  logic [BIN_BITS-1:0]    window_start_q;
  logic [LENGTH_BITS-1:0] window_length_q;
  logic [15:0]            frames_q;
  logic [4:0]             shift_q;
  logic [BIN_BITS-1:0]    offset_q [NUM_LANES];

  cde_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (rst | (config_write & is_window)),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (rst) begin
      window_start_q  <= '0;
      window_length_q <= '0;
    end else begin
      if (access_strobe_q[0]) begin
        window_start_q[7:0] <= access_data_q[7:0];
      end
      if (access_strobe_q[1]) begin
        window_start_q[BIN_BITS-1:8] <= access_data_q[BIN_BITS-1:8];
      end
      if (access_strobe_q[2]) begin
        window_length_q[7:0] <= access_data_q[23:16];
      end
      // Length bits from 8 up lie in the top byte lane
      for (int i = 8; i < LENGTH_BITS; i++) begin
        if (access_strobe_q[STROBE_BITS-1]) begin
          window_length_q[i] <= access_data_q[16 + i];
        end
      end
    end
  end

  cde_clock_gate u_frames_gate (
    .clk         (clk),
    .enable      (rst | (config_write & is_frames)),
    .test_enable (scan_en),
    .gated_clk   (frames_clk)
  );

  always_ff @(posedge frames_clk) begin
    if (rst) begin
      frames_q <= '0;
    end else begin
      if (access_strobe_q[0]) begin
        frames_q[7:0] <= access_data_q[7:0];
      end
      if (access_strobe_q[1]) begin
        frames_q[15:8] <= access_data_q[15:8];
      end
    end
  end

  cde_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (rst | (config_write & is_shift)),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (rst) begin
      shift_q <= '0;
    end else if (access_strobe_q[0]) begin
      shift_q <= access_data_q[4:0];
    end
  end

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_offset
    logic                offset_clk;
    logic [BIN_BITS-1:0] offset_value_q;

    cde_clock_gate u_offset_gate (
      .clk         (clk),
      .enable      (rst | (config_write & is_offset[l])),
      .test_enable (scan_en),
      .gated_clk   (offset_clk)
    );

    always_ff @(posedge offset_clk) begin
      if (rst) begin
        offset_value_q <= '0;
      end else begin
        if (access_strobe_q[0]) begin
          offset_value_q[7:0] <= access_data_q[7:0];
        end
        if (access_strobe_q[1]) begin
          offset_value_q[BIN_BITS-1:8] <= access_data_q[BIN_BITS-1:8];
        end
      end
    end

    assign offset_q[l] = offset_value_q;
  end

  // START CHECKS

  // Both counts are formed before the length check, for any length up to 2 * WINDOW_MAX - 1
  localparam int LEAD_SPAN_BITS    = $clog2((2 * WINDOW_MAX + 13) / 8 + 1);
  localparam int PARTNER_SPAN_BITS = $clog2((FRAME_BINS + 2 * WINDOW_MAX + 12) / 8 + 1);
  localparam int LEAD_SUM_BITS     = LENGTH_BITS + 2;
  localparam int SPAN_SUM_BITS     = BIN_BITS + 1;

  logic                         check_clk;
  logic [2:0]                   check_settle_q;
  logic [BIN_BITS-1:0]          offset_min;
  logic [BIN_BITS-1:0]          offset_max;
  logic [BIN_BITS-1:0]          offset_min_q;
  logic [BIN_BITS-1:0]          offset_max_q;
  logic [LEAD_SPAN_BITS-1:0]    lead_count;
  logic [LEAD_SPAN_BITS-1:0]    lead_count_q;
  logic [BIN_BITS-1:0]          partner_bin;
  logic [BIN_BITS-1:0]          offset_span;
  logic [PARTNER_SPAN_BITS-1:0] partner_count;
  logic [BEAT_BITS-1:0]         partner_beat_q;
  logic [PARTNER_SPAN_BITS-1:0] partner_count_q;
  logic [BEAT_BITS-1:0]         lead_gap;
  logic [BEAT_BITS-1:0]         partner_gap;
  logic                         beats_overlap;
  logic                         window_ok;
  logic                         frames_ok;

  // The check stages are clocked for three edges after a configuration write. The handshake round trip is far
  // longer, and start_ok_q has settled before the next access can be a start.
  always_ff @(posedge clk) begin
    if (rst) begin
      check_settle_q <= '0;
    end else begin
      check_settle_q <= {check_settle_q[1:0], config_write};
    end
  end

  cde_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (rst | (|check_settle_q)),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  // Offset range and lead span
  always_comb begin
    offset_min = offset_q[0];
    offset_max = offset_q[0];
    for (int l = 1; l < NUM_LANES; l++) begin
      if (offset_q[l] < offset_min) begin
        offset_min = offset_q[l];
      end
      if (offset_q[l] > offset_max) begin
        offset_max = offset_q[l];
      end
    end
  end

  assign lead_count = LEAD_SPAN_BITS'((LEAD_SUM_BITS'(window_start_q[2:0]) + LEAD_SUM_BITS'(window_length_q) + LEAD_SUM_BITS'(7)) >> 3);

  // Partner span
  assign partner_bin = window_start_q + offset_min_q;
  assign offset_span = offset_max_q - offset_min_q;
  assign partner_count = PARTNER_SPAN_BITS'((SPAN_SUM_BITS'(partner_bin[2:0]) + SPAN_SUM_BITS'(offset_span) + SPAN_SUM_BITS'(window_length_q) + SPAN_SUM_BITS'(7)) >> 3);

  // Region overlap and limits
  assign lead_gap      = partner_beat_q - window_start_q[BIN_BITS-1:3];
  assign partner_gap   = window_start_q[BIN_BITS-1:3] - partner_beat_q;
  assign beats_overlap = (PARTNER_SPAN_BITS'(lead_gap) < PARTNER_SPAN_BITS'(lead_count_q)) | (PARTNER_SPAN_BITS'(partner_gap) < partner_count_q);
  assign window_ok     = (window_length_q != LENGTH_BITS'(0)) & (window_length_q <= LENGTH_BITS'(WINDOW_MAX));
  assign frames_ok     = (frames_q != 16'd0) & (frames_q <= 16'h8000);

  always_ff @(posedge check_clk) begin
    offset_min_q    <= offset_min;
    offset_max_q    <= offset_max;
    lead_count_q    <= lead_count;
    partner_beat_q  <= partner_bin[BIN_BITS-1:3];
    partner_count_q <= partner_count;
    start_ok_q      <= window_ok & frames_ok & (partner_count_q <= PARTNER_SPAN_BITS'(PARTNER_WORDS)) & ~beats_overlap;
  end

  // RUN SNAPSHOT

  logic snapshot_clk;

  cde_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (rst | start_accept),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (rst) begin
      cfg_window_start  <= '0;
      cfg_window_length <= '0;
      cfg_offsets       <= '0;
      cfg_frames        <= '0;
      cfg_shift         <= '0;
      cfg_lead_beat     <= '0;
      cfg_lead_count    <= '0;
      cfg_partner_beat  <= '0;
      cfg_partner_count <= '0;
    end else begin
      cfg_window_start  <= window_start_q;
      cfg_window_length <= window_length_q;
      for (int l = 0; l < NUM_LANES; l++) begin
        cfg_offsets[l*BIN_BITS +: BIN_BITS] <= offset_q[l];
      end
      cfg_frames        <= frames_q;
      cfg_shift         <= shift_q;
      cfg_lead_beat     <= window_start_q[BIN_BITS-1:3];
      cfg_lead_count    <= lead_count_q[LEAD_COUNT_BITS-1:0];
      cfg_partner_beat  <= partner_beat_q;
      cfg_partner_count <= partner_count_q[PARTNER_COUNT_BITS-1:0];
    end
  end

  // SEQUENCER

  phase_t state_next;
  logic   run_start;
  logic   run_finish;
  logic   counts_stale_q;
  logic   done_q;
  logic   done_toggle_q;
  logic   refused_q;

  logic [NUM_LANES-1:0] saturated_q;

  always_comb begin
    state_next = state_q;
    case (state_q)
      PHASE_IDLE: begin
        if (start_pending_q) begin
          state_next = PHASE_CAPTURE;
        end
      end
      PHASE_CAPTURE: begin
        if (!counts_stale_q && kept_count == cfg_frames) begin
          state_next = PHASE_DRAIN;
        end
      end
      PHASE_DRAIN: begin
        if (datapath_idle) begin
          state_next = PHASE_FIT;
        end
      end
      PHASE_FIT: begin
        if (fit_done) begin
          state_next = PHASE_IDLE;
        end
      end
    endcase
  end

  assign run_start  = (state_q == PHASE_IDLE) & start_pending_q & ~hold_local_q;
  assign fit_start  = (state_q == PHASE_DRAIN) & datapath_idle & ~hold_local_q;
  assign run_finish = (state_q == PHASE_FIT) & fit_done & ~hold_local_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= PHASE_IDLE;
    end else if (!hold_local_q) begin
      state_q <= state_next;
    end
  end

  // Accepted starts and status flags belong to the register file and also change at hold edges.
  always_ff @(posedge clk) begin
    if (rst) begin
      start_pending_q <= 1'b0;
      done_q          <= 1'b0;
      done_toggle_q   <= 1'b0;
      refused_q       <= 1'b0;
    end else begin
      start_pending_q <= start_accept | (start_pending_q & ~run_start);
      done_q          <= ~start_accept & (run_finish | done_q);
      done_toggle_q   <= done_toggle_q ^ run_finish;
      refused_q       <= ~start_accept & (start_refuse | refused_q);
    end
  end

  // SATURATION FLAGS
  always_ff @(posedge clk) begin
    if (rst) begin
      saturated_q <= '0;
    end else if (start_accept) begin
      saturated_q <= '0;
    end else begin
      saturated_q <= saturated_q | fit_clipped;
    end
  end

  // Until the capture clears its counters, one edge after the capture phase begins, they still hold the last
  // run. KEPT and OFFERED are trusted again once KEPT reads zero in the capture phase, which always happens
  // before the first frame is kept.
  always_ff @(posedge clk) begin
    if (rst) begin
      counts_stale_q <= 1'b0;
    end else if (start_accept) begin
      counts_stale_q <= 1'b1;
    end else if (state_q == PHASE_CAPTURE && kept_count == 16'd0) begin
      counts_stale_q <= 1'b0;
    end
  end

  assign capture_phase = state_q == PHASE_CAPTURE;
  assign done_toggle   = done_toggle_q;

  // READ STAGE

  logic        read_clk;
  logic [31:0] register_word;
  logic [47:0] result_word;
  logic [31:0] read_register_q;
  logic [47:0] read_result_q;
  logic        read_from_result_q;
  logic        read_high_q;
  logic        read_valid_q;
  logic        error_q;

  always_comb begin
    register_word = '0;
    register_word |= {32{is_id}} & ID_VALUE;
    register_word |= {32{is_status}} & {20'd0, 4'(saturated_q), 2'd0, state_q, 1'b0, refused_q, done_q, busy};
    register_word |= {32{is_window}} & {16'(window_length_q), 16'(window_start_q)};
    register_word |= {32{is_frames}} & {16'd0, frames_q};
    register_word |= {32{is_shift}} & {27'd0, shift_q};
    for (int l = 0; l < NUM_LANES; l++) begin
      register_word |= {32{is_offset[l]}} & 32'(offset_q[l]);
    end
    register_word |= {32{is_kept & ~counts_stale_q}} & {16'd0, kept_count};
    register_word |= {32{is_offered & ~counts_stale_q}} & offered_count;
  end

  always_comb begin
    result_word = '0;
    for (int i = 0; i < NUM_LANES * 4; i++) begin
      result_word |= {48{result_index == 4'(i)}} & result_sums[i*48 +: 48];
    end
  end

  // The read stage and the reply words have no reset. The bridge can load the reply words for up to
  // two apb_clk edges after a core reset begins, so they keep the last reply through it.
  cde_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (stage_perform_q),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_register_q    <= register_word;
    read_result_q      <= result_word;
    read_from_result_q <= is_result;
    read_high_q        <= access_word_q[0];
    read_valid_q       <= ~access_write_q & is_mapped;
    error_q            <= access_error;
  end

  // REPLY

  logic reply_clk;

  cde_clock_gate u_reply_gate (
    .clk         (clk),
    .enable      (stage_reply_q),
    .test_enable (scan_en),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    if (!read_valid_q) begin
      ack_read_data <= '0;
    end else if (!read_from_result_q) begin
      ack_read_data <= read_register_q;
    end else if (read_high_q) begin
      ack_read_data <= {{16{read_result_q[47]}}, read_result_q[47:32]};
    end else begin
      ack_read_data <= read_result_q[31:0];
    end
  end

  assign ack_error = error_q;

endmodule
