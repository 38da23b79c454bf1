// Shared fit unit that turns each lane's accumulated matrices into four sums.
module cde_fit #(
  parameter int NUM_LANES  = 3,
  parameter int WINDOW_MAX = 128
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          hold_region,
  input  logic                          fit_start,
  output logic                          fit_done,
  input  logic [$clog2(WINDOW_MAX):0]   cfg_window_length,
  input  logic [4:0]                    cfg_shift,
  output logic [NUM_LANES-1:0]          fit_read,
  output logic [$clog2(WINDOW_MAX)-1:0] fit_bin,
  input  logic [NUM_LANES*256-1:0]      fit_word,
  output logic [NUM_LANES*4*48-1:0]     result_sums,
  output logic [NUM_LANES-1:0]          fit_clipped     // a component of this lane saturates at this edge
);

  // The unwrapped phase moves by at most half a turn a bin, so its count of
  // turns never wraps at one bit more than the window index.
  localparam int INDEX_BITS      = $clog2(WINDOW_MAX);
  localparam int LENGTH_BITS     = INDEX_BITS + 1;
  localparam int TURN_BITS       = INDEX_BITS + 1;
  localparam int UNWRAP_BITS     = TURN_BITS + 16;
  localparam int SLOPE_BYTE_BITS = INDEX_BITS + 8;
  localparam int SLOPE_LOW_BITS  = INDEX_BITS + 16;
  localparam int SLOPE_HIGH_BITS = INDEX_BITS + 1 + TURN_BITS;

  // Pipeline positions, counted in active edges after the read request
  localparam int SAT          = 3;
  localparam int TREE         = 4;
  localparam int REDUCE       = 5;
  localparam int DET          = 6;
  localparam int NORM         = 7;
  localparam int SCALE        = 8;
  localparam int CORDIC_FIRST = 9;
  localparam int ITERATIONS   = 16;
  localparam int UNWRAP       = CORDIC_FIRST + ITERATIONS;
  localparam int SLOPE        = UNWRAP + 1;

  localparam int SUM_PHASE = 0;
  localparam int SUM_SLOPE = 1;
  localparam int SUM_MAG   = 2;
  localparam int SUM_TRACE = 3;

  typedef struct packed {
    logic [1:0]            lane;
    logic [INDEX_BITS-1:0] bin;
    logic                  last;  // last bin of the last lane
  } tag_t;

  function automatic logic [NUM_LANES-1:0] lane_select(logic [1:0] lane);
    return NUM_LANES'(1) << lane;
  endfunction

  // FREEZE COPIES
  logic [3:0] hold_local_q;  // requests, SAT to SCALE, CORDIC, unwrap to sums
  logic       hold_request;
  logic       hold_front;
  logic       hold_cordic;
  logic       hold_back;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_local_q <= '0;
    end else begin
      hold_local_q <= {4{hold_region}};
    end
  end

  assign hold_request = hold_local_q[0];
  assign hold_front   = hold_local_q[1];
  assign hold_cordic  = hold_local_q[2];
  assign hold_back    = hold_local_q[3];

  // READ REQUESTS
  logic [NUM_LANES-1:0]  fit_read_q;
  logic [INDEX_BITS-1:0] fit_bin_q;
  logic [1:0]            request_lane_q;
  logic [INDEX_BITS-1:0] window_last_q;
  logic [15:0][4:0]      shift_q;          // one copy for each half of a component's shifter
  logic [13:0]           overflow_mask_q;  // bit m checks bit 17+m of a component
  logic                  request_valid;
  logic                  request_bin_last;
  tag_t                  request_tag;

  assign request_valid    = |fit_read_q;
  assign request_bin_last = fit_bin_q == window_last_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      fit_read_q     <= '0;
      fit_bin_q      <= '0;
      request_lane_q <= '0;
    end else if (!hold_request) begin
      if (fit_start) begin
        fit_read_q     <= NUM_LANES'(1);
        fit_bin_q      <= '0;
        request_lane_q <= '0;
      end else if (request_valid) begin
        if (request_bin_last) begin
          fit_read_q     <= fit_read_q << 1;
          fit_bin_q      <= '0;
          request_lane_q <= request_lane_q + 2'd1;
        end else begin
          fit_bin_q <= fit_bin_q + INDEX_BITS'(1);
        end
      end
    end
  end

  // Local copies of the run settings keep the remote configuration
  // registers off the request and saturation paths.
  always_ff @(posedge clk) begin
    if (rst) begin
      window_last_q   <= '0;
      shift_q         <= '0;
      overflow_mask_q <= '0;
    end else if (!hold_request && fit_start) begin
      window_last_q   <= INDEX_BITS'(cfg_window_length - LENGTH_BITS'(1));
      shift_q         <= {16{cfg_shift}};
      overflow_mask_q <= 14'h3fff << cfg_shift;
    end
  end

  assign fit_read = fit_read_q;
  assign fit_bin  = fit_bin_q;

  assign request_tag.lane = request_lane_q;
  assign request_tag.bin  = fit_bin_q;
  assign request_tag.last = request_bin_last & fit_read_q[NUM_LANES-1];

  // VALID FLAGS AND LANE LATENCY
  logic [SLOPE:1]             valid_q;
  tag_t [1:0]                 wait_tag_q;
  logic [15:0][NUM_LANES-1:0] wait_select_q;  // one lane select for each half component

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q[SCALE:1] <= '0;
    end else if (!hold_front) begin
      valid_q[SCALE:1] <= {valid_q[SCALE-1:1], request_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q[SLOPE:CORDIC_FIRST] <= '0;
    end else if (!hold_cordic) begin
      valid_q[SLOPE:CORDIC_FIRST] <= valid_q[SLOPE-1:SCALE];
    end
  end

  always_ff @(posedge clk) begin
    if (!hold_request) begin
      wait_tag_q    <= {wait_tag_q[0], request_tag};
      wait_select_q <= {16{lane_select(wait_tag_q[0].lane)}};
    end
  end

  // SHIFT AND SATURATE
  // The overflow test reads the unshifted word against a mask kept from the
  // start of the fit, so that it runs beside the shifter. The multipliers c
  // and d leave this stage as Booth digits, and each tree gets its own copy
  // of its operands in its own product order.
  logic [7:0][17:0]      entry;
  logic [3:0][8:0]       digit_one;
  logic [3:0][8:0]       digit_two;
  logic [3:0][8:0]       digit_negative;
  logic                  clk_sat;
  logic [1:0][3:0][17:0] sat_multiplicand_q;  // a and b
  logic [1:0][17:0]      sat_trace_d_q;       // d, for the trace
  logic [1:0][3:0][8:0]  sat_one_q;           // digits of c and d
  logic [1:0][3:0][8:0]  sat_two_q;
  logic [1:0][3:0][8:0]  sat_negative_q;
  tag_t                  sat_tag_q;
  logic [7:0]            clipped;

  for (genvar i = 0; i < 8; i++) begin : g_component
    logic [31:0] raw;
    logic [48:0] extended;
    logic [17:0] shifted;
    logic        overflow;

    always_comb begin
      raw = '0;
      for (int l = 0; l < NUM_LANES; l++) begin
        raw[15:0]  = raw[15:0] | ({16{wait_select_q[2*i][l]}} & fit_word[256*l+32*i +: 16]);
        raw[31:16] = raw[31:16] | ({16{wait_select_q[2*i+1][l]}} & fit_word[256*l+32*i+16 +: 16]);
      end
    end

    assign extended      = {{17{raw[31]}}, raw};
    assign shifted[8:0]  = extended[{1'b0, shift_q[2*i]} +: 9];
    assign shifted[17:9] = extended[{1'b0, shift_q[2*i+1]} + 6'd9 +: 9];
    assign overflow      = |((raw[30:17] ^ {14{raw[31]}}) & overflow_mask_q);
    assign entry[i]      = overflow ? {raw[31], {17{~raw[31]}}} : shifted;
    assign clipped[i]    = overflow;
  end

  // The lane select is the copy of the last component's upper half
  assign fit_clipped = {NUM_LANES{valid_q[SAT-1] & ~hold_front & (|clipped)}} & wait_select_q[15];

  for (genvar m = 0; m < 4; m++) begin : g_multiplier
    cde_fit_booth_digits u_digits (
      .multiplier (entry[4+m]),
      .one        (digit_one[m]),
      .two        (digit_two[m]),
      .negative   (digit_negative[m])
    );
  end

  cde_clock_gate u_gate_sat (
    .clk         (clk),
    .enable      (rst | (valid_q[SAT-1] & ~hold_front)),
    .test_enable (scan_en),
    .gated_clk   (clk_sat)
  );

  // Digit group m belongs to entry 4+m. The real tree multiplies by d, d, c,
  // c as (re, im, re, im), and the imaginary tree by (im, re, im, re).
  always_ff @(posedge clk_sat) begin
    sat_multiplicand_q <= {2{entry[3:0]}};
    sat_trace_d_q      <= entry[7:6];
    sat_one_q[0]       <= {digit_one[1], digit_one[0], digit_one[3], digit_one[2]};
    sat_one_q[1]       <= {digit_one[0], digit_one[1], digit_one[2], digit_one[3]};
    sat_two_q[0]       <= {digit_two[1], digit_two[0], digit_two[3], digit_two[2]};
    sat_two_q[1]       <= {digit_two[0], digit_two[1], digit_two[2], digit_two[3]};
    sat_negative_q[0]  <= {digit_negative[1], digit_negative[0], digit_negative[3], digit_negative[2]};
    sat_negative_q[1]  <= {digit_negative[0], digit_negative[1], digit_negative[2], digit_negative[3]};
    sat_tag_q          <= wait_tag_q[1];
  end

  // DETERMINANT TREES AND TRACE
  // Entries 0 to 7 are a, b, c, d as real and imaginary pairs.
  logic [5:0][37:0]      tree_re_rows;
  logic [5:0][37:0]      tree_im_rows;
  logic                  clk_tree;
  logic [5:0][37:0]      tree_re_rows_q;
  logic [5:0][37:0]      tree_im_rows_q;
  logic [1:0][1:0][18:0] tree_trace_q;  // T as (re, im), two copies of each
  tag_t                  tree_tag_q;

  cde_fit_det_tree #(
    .SUBTRACT (4'b0110)
  ) u_det_re (
    .multiplicand   (sat_multiplicand_q[0]),
    .digit_one      (sat_one_q[0]),
    .digit_two      (sat_two_q[0]),
    .digit_negative (sat_negative_q[0]),
    .reduced        (tree_re_rows)
  );

  cde_fit_det_tree #(
    .SUBTRACT (4'b1100)
  ) u_det_im (
    .multiplicand   (sat_multiplicand_q[1]),
    .digit_one      (sat_one_q[1]),
    .digit_two      (sat_two_q[1]),
    .digit_negative (sat_negative_q[1]),
    .reduced        (tree_im_rows)
  );

  cde_clock_gate u_gate_tree (
    .clk         (clk),
    .enable      (rst | (valid_q[TREE-1] & ~hold_front)),
    .test_enable (scan_en),
    .gated_clk   (clk_tree)
  );

  always_ff @(posedge clk_tree) begin
    tree_re_rows_q  <= tree_re_rows;
    tree_im_rows_q  <= tree_im_rows;
    tree_trace_q[0] <= {2{19'($signed(sat_multiplicand_q[0][0])) + 19'($signed(sat_trace_d_q[0]))}};
    tree_trace_q[1] <= {2{19'($signed(sat_multiplicand_q[1][1])) + 19'($signed(sat_trace_d_q[1]))}};
    tree_tag_q      <= sat_tag_q;
  end

  // LAST LAYERS AND TRACE PRODUCTS
  // Each square of T is built from its halves, T = high * 2^10 + low with
  // the high half signed, and the three products are added in the next
  // stage. The cross product reads the second register copy of T, so that
  // no bit of T drives all three.
  logic [1:0][5:0][37:0]   finish_rows;
  logic [1:0][1:0][37:0]   carry_save;
  logic [1:0][17:0]        high_square;
  logic [1:0][19:0]        cross_product;
  logic [1:0][19:0]        low_square;
  logic                    clk_reduce;
  logic [1:0][37:0]        reduce_re_rows_q;
  logic [1:0][37:0]        reduce_im_rows_q;
  logic [1:0][17:0]        reduce_high_square_q;
  logic [1:0][19:0]        reduce_cross_product_q;
  logic [1:0][19:0]        reduce_low_square_q;
  tag_t                    reduce_tag_q;

  assign finish_rows = {tree_im_rows_q, tree_re_rows_q};

  for (genvar p = 0; p < 2; p++) begin : g_part
    logic [3:0][37:0] level6;
    logic [2:0][37:0] level7;

    cde_csa_layer #(.WIDTH(38), .ROWS_IN(6)) u_level6 (.rows_in(finish_rows[p]), .rows_out(level6));
    cde_csa_layer #(.WIDTH(38), .ROWS_IN(4)) u_level7 (.rows_in(level6),         .rows_out(level7));
    cde_csa_layer #(.WIDTH(38), .ROWS_IN(3)) u_level8 (.rows_in(level7),         .rows_out(carry_save[p]));
  end

  for (genvar p = 0; p < 2; p++) begin : g_trace
    logic signed [8:0] high;
    logic [9:0]        low;
    logic signed [8:0] cross_high;
    logic [9:0]        cross_low;

    assign high       = tree_trace_q[p][0][18:10];
    assign low        = tree_trace_q[p][0][9:0];
    assign cross_high = tree_trace_q[p][1][18:10];
    assign cross_low  = tree_trace_q[p][1][9:0];

    assign high_square[p]   = high * high;
    assign cross_product[p] = cross_high * $signed({1'b0, cross_low});
    assign low_square[p]    = low * low;
  end

  cde_clock_gate u_gate_reduce (
    .clk         (clk),
    .enable      (rst | (valid_q[REDUCE-1] & ~hold_front)),
    .test_enable (scan_en),
    .gated_clk   (clk_reduce)
  );

  always_ff @(posedge clk_reduce) begin
    reduce_re_rows_q       <= carry_save[0];
    reduce_im_rows_q       <= carry_save[1];
    reduce_high_square_q   <= high_square;
    reduce_cross_product_q <= cross_product;
    reduce_low_square_q    <= low_square;
    reduce_tag_q           <= tree_tag_q;
  end

  // DETERMINANT ADDERS AND TRACE SQUARES
  // The two squares go to the trace sum apart, which adds both in its own
  // carry-save layer.
  logic [37:0]               det_re;
  logic [1:0][36:0]          trace_square;
  logic                      clk_det;
  logic [37:0]               det_re_q;
  logic [37:0]               det_im_q;
  logic [3:0]                det_flip_q;         // x is negative, one copy for each half of each part
  logic [1:0][36:0]          det_trace_square_q;
  logic [2:0][NUM_LANES-1:0] det_select_q;       // one lane select for each third of the sum
  tag_t                      det_tag_q;

  assign det_re = reduce_re_rows_q[0] + reduce_re_rows_q[1];

  for (genvar p = 0; p < 2; p++) begin : g_trace_square
    assign trace_square[p] = (37'(reduce_high_square_q[p]) << 20)
                           + (37'($signed(reduce_cross_product_q[p])) << 11)
                           + 37'(reduce_low_square_q[p]);
  end

  cde_clock_gate u_gate_det (
    .clk         (clk),
    .enable      (rst | (valid_q[DET-1] & ~hold_front)),
    .test_enable (scan_en),
    .gated_clk   (clk_det)
  );

  always_ff @(posedge clk_det) begin
    det_re_q           <= det_re;
    det_im_q           <= reduce_im_rows_q[0] + reduce_im_rows_q[1];
    det_flip_q         <= {4{det_re[37]}};
    det_trace_square_q <= trace_square;
    det_select_q       <= {3{lane_select(reduce_tag_q.lane)}};
    det_tag_q          <= reduce_tag_q;
  end

  // LEADING SIGN DETECTION
  // When x is negative, both parts are complemented here beside the
  // detection, so that the half-turn rotation in the next stage only shifts
  // and adds one.
  logic [37:0]     sign_change;  // bit j set where bit j+1 differs, in either part
  logic [4:0]      exponent;
  logic            clk_norm;
  logic [37:0]     norm_re_q;
  logic [37:0]     norm_im_q;
  logic            norm_flip_q;
  logic [3:0][4:0] norm_exponent_q;  // one copy for each half of each shifter
  tag_t            norm_tag_q;

  assign sign_change = (det_re_q ^ (det_re_q >> 1)) | (det_im_q ^ (det_im_q >> 1));

  always_comb begin
    exponent = '0;
    for (int j = 17; j <= 36; j++) begin
      if (sign_change[j]) begin
        exponent = 5'(j - 16);
      end
    end
  end

  cde_clock_gate u_gate_norm (
    .clk         (clk),
    .enable      (rst | (valid_q[NORM-1] & ~hold_front)),
    .test_enable (scan_en),
    .gated_clk   (clk_norm)
  );

  always_ff @(posedge clk_norm) begin
    norm_re_q       <= det_re_q ^ {{19{det_flip_q[1]}}, {19{det_flip_q[0]}}};
    norm_im_q       <= det_im_q ^ {{19{det_flip_q[3]}}, {19{det_flip_q[2]}}};
    norm_flip_q     <= det_flip_q[0];
    norm_exponent_q <= {4{exponent}};
    norm_tag_q      <= det_tag_q;
  end

  // SCALE AND PRE-ROTATE
  logic [48:0] extended_re;
  logic [48:0] extended_im;
  logic [17:0] scaled_re;
  logic [17:0] scaled_im;
  logic [21:0] start_x;
  logic [21:0] start_y;
  logic        clk_scale;
  logic [21:0] scale_x_q;
  logic [21:0] scale_y_q;
  logic [2:0]  scale_y_negative_q;  // sign of y, one copy each for x, y and z
  logic [15:0] scale_z_q;
  logic [4:0]  scale_exponent_q;
  tag_t        scale_tag_q;

  assign extended_re     = {{11{norm_re_q[37]}}, norm_re_q};
  assign extended_im     = {{11{norm_im_q[37]}}, norm_im_q};
  assign scaled_re[8:0]  = extended_re[{1'b0, norm_exponent_q[0]} +: 9];
  assign scaled_re[17:9] = extended_re[{1'b0, norm_exponent_q[1]} + 6'd9 +: 9];
  assign scaled_im[8:0]  = extended_im[{1'b0, norm_exponent_q[2]} +: 9];
  assign scaled_im[17:9] = extended_im[{1'b0, norm_exponent_q[3]} + 6'd9 +: 9];
  assign start_x         = 22'($signed(scaled_re)) + 22'(norm_flip_q);
  assign start_y         = 22'($signed(scaled_im)) + 22'(norm_flip_q);

  cde_clock_gate u_gate_scale (
    .clk         (clk),
    .enable      (rst | (valid_q[SCALE-1] & ~hold_front)),
    .test_enable (scan_en),
    .gated_clk   (clk_scale)
  );

  always_ff @(posedge clk_scale) begin
    scale_x_q          <= start_x;
    scale_y_q          <= start_y;
    scale_y_negative_q <= {3{start_y[21]}};
    scale_z_q          <= {norm_flip_q, 15'd0};
    scale_exponent_q   <= norm_exponent_q[0];
    scale_tag_q        <= norm_tag_q;
  end

  // CORDIC, ONE ITERATION A STAGE
  logic [ITERATIONS:0][21:0]   cordic_x;
  logic [ITERATIONS-1:0][21:0] cordic_y;
  logic [ITERATIONS-1:0][2:0]  cordic_y_negative;
  logic [ITERATIONS:0][15:0]   cordic_z;
  logic [ITERATIONS:0][4:0]    cordic_exponent;
  tag_t [ITERATIONS:0]         cordic_tag;

  assign cordic_x[0]          = scale_x_q;
  assign cordic_y[0]          = scale_y_q;
  assign cordic_y_negative[0] = scale_y_negative_q;
  assign cordic_z[0]          = scale_z_q;
  assign cordic_exponent[0]   = scale_exponent_q;
  assign cordic_tag[0]        = scale_tag_q;

  for (genvar s = 0; s < ITERATIONS; s++) begin : g_cordic
    logic [21:0] x_next;
    // verilator lint_off UNUSEDSIGNAL
    logic [21:0] y_next;  // not read after the last iteration
    // verilator lint_on UNUSEDSIGNAL
    logic [15:0] z_next;
    logic        clk_stage;
    logic [21:0] x_q;
    logic [15:0] z_q;
    logic [4:0]  exponent_q;
    tag_t        tag_q;

    cde_fit_cordic_step #(
      .ITERATION (s)
    ) u_step (
      .x_in       (cordic_x[s]),
      .y_in       (cordic_y[s]),
      .z_in       (cordic_z[s]),
      .y_negative (cordic_y_negative[s]),
      .x_out      (x_next),
      .y_out      (y_next),
      .z_out      (z_next)
    );

    cde_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | (valid_q[CORDIC_FIRST+s-1] & ~hold_cordic)),
      .test_enable (scan_en),
      .gated_clk   (clk_stage)
    );

    always_ff @(posedge clk_stage) begin
      x_q        <= x_next;
      z_q        <= z_next;
      exponent_q <= cordic_exponent[s];
      tag_q      <= cordic_tag[s];
    end

    if (s < ITERATIONS - 1) begin : g_pass_y
      logic [21:0] y_q;
      logic [2:0]  y_negative_q;

      always_ff @(posedge clk_stage) begin
        y_q          <= y_next;
        y_negative_q <= {3{y_next[21]}};
      end

      assign cordic_y[s+1]          = y_q;
      assign cordic_y_negative[s+1] = y_negative_q;
    end

    assign cordic_x[s+1]        = x_q;
    assign cordic_z[s+1]        = z_q;
    assign cordic_exponent[s+1] = exponent_q;
    assign cordic_tag[s+1]      = tag_q;
  end

  // UNWRAP, MAGNITUDE AND SLOPE PRODUCTS
  // The low half of the unwrapped phase always equals the bin's own phase,
  // so only the turns above it are counted, up when the phase steps forward
  // past a 16-bit wrap and down when it steps back past one. The products of
  // k with the two low bytes start here, beside the unwrap.
  logic [15:0]                     phase;
  // verilator lint_off UNUSEDSIGNAL
  logic [16:0]                     phase_step;  // only the borrow and the sign are read
  // verilator lint_on UNUSEDSIGNAL
  logic                            count_up;
  logic                            count_down;
  logic [INDEX_BITS-1:0]           bin;
  logic [15:0]                     magnitude;
  logic                            first_bin;
  logic                            clk_unwrap;
  logic [UNWRAP_BITS-1:0]          unwrap_phase_q;
  logic [35:0]                     unwrap_magnitude_q;
  logic [2:0][NUM_LANES-1:0]       unwrap_phase_select_q;  // one lane select for each third of a sum
  logic [2:0][NUM_LANES-1:0]       unwrap_mag_select_q;
  logic [1:0][SLOPE_BYTE_BITS-1:0] unwrap_slope_byte_q;    // k times each low byte of u
  logic [INDEX_BITS-1:0]           unwrap_bin_q;
  logic [1:0]                      unwrap_lane_q;
  logic                            unwrap_last_q;

  assign phase      = cordic_z[ITERATIONS];
  assign phase_step = {1'b0, phase} - {1'b0, unwrap_phase_q[15:0]};
  assign count_up   = phase_step[16] & ~phase_step[15];
  assign count_down = ~phase_step[16] & phase_step[15];
  assign bin        = cordic_tag[ITERATIONS].bin;
  assign magnitude  = cordic_x[ITERATIONS][18:3];
  assign first_bin  = bin == '0;

  cde_clock_gate u_gate_unwrap (
    .clk         (clk),
    .enable      (rst | (valid_q[UNWRAP-1] & ~hold_back)),
    .test_enable (scan_en),
    .gated_clk   (clk_unwrap)
  );

  always_ff @(posedge clk_unwrap) begin
    unwrap_phase_q[15:0] <= phase;
    if (first_bin) begin
      unwrap_phase_q[UNWRAP_BITS-1:16] <= {TURN_BITS{phase[15]}};
    end else begin
      unwrap_phase_q[UNWRAP_BITS-1:16] <= unwrap_phase_q[UNWRAP_BITS-1:16] + {{(TURN_BITS-1){count_down}}, count_up | count_down};
    end
    unwrap_magnitude_q     <= 36'(magnitude) << cordic_exponent[ITERATIONS];
    unwrap_slope_byte_q[0] <= bin * phase[7:0];
    unwrap_slope_byte_q[1] <= bin * phase[15:8];
    unwrap_phase_select_q  <= {3{lane_select(cordic_tag[ITERATIONS].lane)}};
    unwrap_mag_select_q    <= {3{lane_select(cordic_tag[ITERATIONS].lane)}};
    unwrap_bin_q           <= bin;
    unwrap_lane_q          <= cordic_tag[ITERATIONS].lane;
    unwrap_last_q          <= cordic_tag[ITERATIONS].last;
  end

  // SLOPE PRODUCTS
  // k * u is split at bit 16 of the unwrapped phase. The slope sum adds
  // both parts in its own carry-save layer.
  logic signed [SLOPE_HIGH_BITS-1:0] slope_high;
  logic                              clk_slope;
  logic [SLOPE_LOW_BITS-1:0]         slope_low_q;
  logic [SLOPE_HIGH_BITS-1:0]        slope_high_q;
  logic [2:0][NUM_LANES-1:0]         slope_select_q;
  logic                              slope_last_q;

  assign slope_high = $signed({1'b0, unwrap_bin_q}) * $signed(unwrap_phase_q[UNWRAP_BITS-1:16]);

  cde_clock_gate u_gate_slope (
    .clk         (clk),
    .enable      (rst | (valid_q[SLOPE-1] & ~hold_back)),
    .test_enable (scan_en),
    .gated_clk   (clk_slope)
  );

  always_ff @(posedge clk_slope) begin
    slope_low_q    <= SLOPE_LOW_BITS'(unwrap_slope_byte_q[0]) + (SLOPE_LOW_BITS'(unwrap_slope_byte_q[1]) << 8);
    slope_high_q   <= slope_high;
    slope_select_q <= {3{lane_select(unwrap_lane_q)}};
    slope_last_q   <= unwrap_last_q;
  end

  // LANE SUMS
  logic [3:0][47:0]               first_term;
  logic [3:0][47:0]               second_term;
  logic [3:0]                     sum_update;
  logic [3:0][2:0][NUM_LANES-1:0] sum_select;

  assign first_term[SUM_PHASE]  = 48'($signed(unwrap_phase_q));
  assign first_term[SUM_SLOPE]  = 48'(slope_low_q);
  assign first_term[SUM_MAG]    = 48'(unwrap_magnitude_q);
  assign first_term[SUM_TRACE]  = 48'(det_trace_square_q[0]);
  assign second_term[SUM_PHASE] = '0;
  assign second_term[SUM_SLOPE] = 48'($signed(slope_high_q)) << 16;
  assign second_term[SUM_MAG]   = '0;
  assign second_term[SUM_TRACE] = 48'(det_trace_square_q[1]);
  assign sum_update[SUM_PHASE]  = valid_q[UNWRAP];
  assign sum_update[SUM_SLOPE]  = valid_q[SLOPE];
  assign sum_update[SUM_MAG]    = valid_q[UNWRAP];
  assign sum_update[SUM_TRACE]  = valid_q[DET];
  assign sum_select[SUM_PHASE]  = unwrap_phase_select_q;
  assign sum_select[SUM_SLOPE]  = slope_select_q;
  assign sum_select[SUM_MAG]    = unwrap_mag_select_q;
  assign sum_select[SUM_TRACE]  = det_select_q;

  for (genvar k = 0; k < 4; k++) begin : g_sum
    logic [NUM_LANES-1:0][47:0] lane_sum;
    logic [47:0]                current;
    logic [47:0]                next;

    always_comb begin
      current = '0;
      for (int l = 0; l < NUM_LANES; l++) begin
        for (int c = 0; c < 3; c++) begin
          current[16*c +: 16] = current[16*c +: 16] | ({16{sum_select[k][c][l]}} & lane_sum[l][16*c +: 16]);
        end
      end
    end

    assign next = current + first_term[k] + second_term[k];

    for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
      logic        update;
      logic        clk_sum;
      logic [47:0] sum_q;

      assign update = sum_update[k] & sum_select[k][0][l];

      cde_clock_gate u_gate (
        .clk         (clk),
        .enable      (rst | ((fit_start | update) & ~hold_back)),
        .test_enable (scan_en),
        .gated_clk   (clk_sum)
      );

      always_ff @(posedge clk_sum) begin
        if (rst || fit_start) begin
          sum_q <= '0;
        end else begin
          sum_q <= next;
        end
      end

      assign lane_sum[l]                   = sum_q;
      assign result_sums[48*(4*l+k) +: 48] = sum_q;
    end
  end

  // DONE
  logic fit_done_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      fit_done_q <= 1'b0;
    end else if (!hold_back) begin
      fit_done_q <= valid_q[SLOPE] & slope_last_q;
    end
  end

  assign fit_done = fit_done_q;

endmodule
