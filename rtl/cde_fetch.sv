// Capture SRAM reader that delivers one window index a cycle to the lanes.
module cde_fetch #(
  parameter  int NUM_LANES    = 3,
  parameter  int FRAME_BINS   = 1024,
  parameter  int WINDOW_MAX   = 128,
  localparam int BIN_BITS     = $clog2(FRAME_BINS),
  localparam int BEAT_BITS    = BIN_BITS - 3,
  localparam int INDEX_BITS   = $clog2(WINDOW_MAX),
  localparam int LENGTH_BITS  = INDEX_BITS + 1,
  localparam int ADDRESS_BITS = INDEX_BITS - 1
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          hold_region,

  // RUN CONFIGURATION
  input  logic [BIN_BITS-1:0]           cfg_window_start,
  input  logic [LENGTH_BITS-1:0]        cfg_window_length,
  input  logic [NUM_LANES*BIN_BITS-1:0] cfg_offsets,
  input  logic [BEAT_BITS-1:0]          cfg_partner_beat,

  // CAPTURE SRAMS
  input  logic [1:0]                    sram_full,
  input  logic [1:0]                    sram_first,
  input  logic                          sram_oldest,
  output logic [1:0]                    sram_release,
  output logic                          read_enable,
  output logic                          read_sram,
  output logic [ADDRESS_BITS-1:0]       read_address,
  input  logic [255:0]                  read_data,

  // LANES
  output logic                          bin_valid,
  output logic                          bin_first,
  output logic [INDEX_BITS-1:0]         bin_index,
  output logic [31:0]                   lead_bin,
  output logic [NUM_LANES*32-1:0]       partner_bins,
  output logic                          datapath_idle
);

  localparam int STREAMS       = NUM_LANES + 1;  // lead stream first
  localparam int LEAD_WORDS    = WINDOW_MAX / 8 + 1;
  localparam int PARTNER_WORDS = 2 ** ADDRESS_BITS - LEAD_WORDS;

  // count_q is 0 after the start edge t0 and then counts active edges. Window index 0 leaves at
  // t0 + 13, when every stream holds two words, the SRAM is released at t0 + W + 16 and the fetch
  // stays busy through t0 + W + 24.
  localparam logic [LENGTH_BITS-1:0] OUTPUT_COUNT  = LENGTH_BITS'(12);
  localparam logic [LENGTH_BITS-1:0] RELEASE_COUNT = LENGTH_BITS'(15);
  localparam logic [LENGTH_BITS-1:0] END_COUNT     = LENGTH_BITS'(23);

  // FREEZE COPIES

  logic [1:0] hold_local_q;                // [0] streams, [1] sequencing, reads and lane outputs
  logic       hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_local_q <= '0;
    end else begin
      hold_local_q <= {2{hold_region}};
    end
  end

  assign hold = hold_local_q[1];

  // WINDOW SEQUENCE

  logic                   busy_q;
  logic [LENGTH_BITS-1:0] count_q;
  logic                   sram_q;
  logic                   first_q;
  logic                   start;
  logic                   start_sram;
  logic [LENGTH_BITS-1:0] emit_index;
  logic                   emit;

  assign start      = ~busy_q & (|sram_full) & ~hold;
  assign start_sram = (&sram_full) ? sram_oldest : sram_full[1];
  assign emit_index = count_q - OUTPUT_COUNT;
  assign emit       = busy_q & (count_q >= OUTPUT_COUNT) & (emit_index < cfg_window_length);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q  <= 1'b0;
      count_q <= '0;
      sram_q  <= 1'b0;
      first_q <= 1'b0;
    end else if (!hold) begin
      if (start) begin
        busy_q  <= 1'b1;
        count_q <= '0;
        sram_q  <= start_sram;
        first_q <= sram_first[start_sram];
      end else if (busy_q) begin
        count_q <= count_q + LENGTH_BITS'(1);
        if (count_q == cfg_window_length + END_COUNT) begin
          busy_q <= 1'b0;
        end
      end
    end
  end

  assign sram_release  = {2{busy_q & ~hold & (count_q == cfg_window_length + RELEASE_COUNT)}} & {sram_q, ~sram_q};
  assign datapath_idle = ~busy_q & ~(|sram_full);

  // STREAM START POINTS

  localparam int POSITION_BITS = $clog2(PARTNER_WORDS * 8);

  logic [STREAMS-1:0][2:0]              stream_phase;
  logic [STREAMS-1:0][ADDRESS_BITS-1:0] stream_word;

  assign stream_phase[0] = cfg_window_start[2:0];
  assign stream_word[0]  = '0;

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_partner
    // Partner bin of window index 0, counted from the first bin of the partner region (below PARTNER_WORDS * 8)
    logic [POSITION_BITS-1:0] position;

    assign position            = POSITION_BITS'(cfg_window_start + cfg_offsets[l*BIN_BITS +: BIN_BITS] - {cfg_partner_beat, 3'd0});
    assign stream_phase[l + 1] = position[2:0];
    assign stream_word[l + 1]  = ADDRESS_BITS'(LEAD_WORDS) + ADDRESS_BITS'(position[POSITION_BITS-1:3]);
  end

  // READ ARBITER

  logic [STREAMS-1:0]                   request;
  logic [STREAMS-1:0]                   grant;
  logic [STREAMS-1:0][ADDRESS_BITS-1:0] request_address;
  logic [ADDRESS_BITS-1:0]              grant_address;
  logic                                 read_valid_q;
  logic [STREAMS-1:0]                   read_stream_q;
  logic [ADDRESS_BITS-1:0]              read_address_q;
  logic                                 land_valid_q;
  logic [STREAMS-1:0]                   land_stream_q;

  assign grant = request & (~request + 1'b1);

  always_comb begin
    grant_address = '0;
    for (int i = 0; i < STREAMS; i++) begin
      grant_address = grant_address | (request_address[i] & {ADDRESS_BITS{grant[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
      land_valid_q <= 1'b0;
    end else if (!hold) begin
      read_valid_q <= |request;
      land_valid_q <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      read_stream_q  <= grant;
      read_address_q <= grant_address;
      land_stream_q  <= read_stream_q;
    end
  end

  // STREAMS

  logic [STREAMS-1:0][31:0] stream_bin;

  for (genvar i = 0; i < STREAMS; i++) begin : g_stream
    cde_fetch_stream #(
      .WINDOW_MAX (WINDOW_MAX)
    ) u_stream (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .hold            (hold_local_q[0]),
      .start           (start),
      .start_phase     (stream_phase[i]),
      .start_word      (stream_word[i]),
      .window_length   (cfg_window_length),
      .request         (request[i]),
      .request_address (request_address[i]),
      .grant           (grant[i]),
      .land            (land_valid_q & land_stream_q[i]),
      .land_data       (read_data),
      .advance         (emit),
      .bin             (stream_bin[i])
    );
  end

  // LANE OUTPUTS

  logic                    bin_valid_q;
  logic                    bin_first_q;
  logic [INDEX_BITS-1:0]   bin_index_q;
  logic [31:0]             lead_bin_q;
  logic [NUM_LANES*32-1:0] partner_bins_q;
  logic                    output_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      bin_valid_q <= 1'b0;
    end else if (!hold) begin
      bin_valid_q <= emit;
    end
  end

  cde_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (rst | (emit & ~hold)),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    bin_first_q    <= first_q;
    bin_index_q    <= emit_index[INDEX_BITS-1:0];
    lead_bin_q     <= stream_bin[0];
    partner_bins_q <= stream_bin[STREAMS-1:1];
  end

  // OUTPUTS

  assign read_enable  = read_valid_q;
  assign read_sram    = sram_q;
  assign read_address = read_address_q;
  assign bin_valid    = bin_valid_q;
  assign bin_first    = bin_first_q;
  assign bin_index    = bin_index_q;
  assign lead_bin     = lead_bin_q;
  assign partner_bins = partner_bins_q;

endmodule
