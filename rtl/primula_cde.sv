// Dispersion and DGD estimator, top level.

// CDE_4K names the 4,096-point derivative and sets its sizes. Its instance paths are the base's.
`ifdef CDE_4K
module primula_cde_4k #(
  parameter int NUM_LANES  = 3,
  parameter int FRAME_BINS = 4096,
  parameter int WINDOW_MAX = 512
) (
`else
module primula_cde #(
  parameter int NUM_LANES  = 3,
  parameter int FRAME_BINS = 1024,
  parameter int WINDOW_MAX = 128
) (
`endif
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  // EQUALIZER TAP
  input  logic [255:0] tap_data,
  input  logic         tap_valid,
  input  logic         tap_sof,
  output logic         tap_req,
  input  logic         freeze,

  // APB
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  // SCAN
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int BIN_BITS           = $clog2(FRAME_BINS);
  localparam int BEAT_BITS          = BIN_BITS - 3;
  localparam int INDEX_BITS         = $clog2(WINDOW_MAX);
  localparam int LENGTH_BITS        = INDEX_BITS + 1;
  localparam int ADDRESS_BITS       = INDEX_BITS - 1;
  localparam int LEAD_WORDS         = WINDOW_MAX / 8 + 1;
  localparam int PARTNER_WORDS      = 2 ** ADDRESS_BITS - LEAD_WORDS;
  localparam int LEAD_COUNT_BITS    = $clog2(LEAD_WORDS + 1);
  localparam int PARTNER_COUNT_BITS = $clog2(PARTNER_WORDS + 1);
  localparam int OFFSET_BITS        = NUM_LANES * BIN_BITS;
  localparam int SUM_BITS           = NUM_LANES * 4 * 48;

  // RESETS AND CLOCKS
  logic core_rst;
  logic apb_rst;
  logic apb_domain_clk;

  cde_reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst_out  (core_rst)
  );

  cde_clock_mux u_apb_clock_mux (
    .functional_clk (apb_clk),
    .test_clk       (core_clk),
    .test_select    (scan_mode),
    .clk_out        (apb_domain_clk)
  );

  cde_reset_sync u_apb_reset (
    .clk      (apb_domain_clk),
    .rst_n_in (apb_rst_n),
    .rst_out  (apb_rst)
  );

  // APB BRIDGE
  logic        req;
  logic [11:0] req_address;
  logic        req_write;
  logic [31:0] req_write_data;
  logic [3:0]  req_strobe;
  logic        ack;
  logic [31:0] ack_read_data;
  logic        ack_error;
  logic        done_toggle;

  cde_apb u_apb (
    .clk            (apb_domain_clk),
    .rst            (apb_rst),
    .scan_en        (scan_en),
    .paddr          (apb_paddr),
    .psel           (apb_psel),
    .penable        (apb_penable),
    .pwrite         (apb_pwrite),
    .pwdata         (apb_pwdata),
    .pstrb          (apb_pstrb),
    .pprot          (apb_pprot),
    .prdata         (apb_prdata),
    .pready         (apb_pready),
    .pslverr        (apb_pslverr),
    .irq            (irq),
    .req            (req),
    .req_address    (req_address),
    .req_write      (req_write),
    .req_write_data (req_write_data),
    .req_strobe     (req_strobe),
    .ack            (ack),
    .ack_read_data  (ack_read_data),
    .ack_error      (ack_error),
    .done_toggle    (done_toggle),
    .core_reset     (core_rst)
  );

  // CONTROL
  logic                          hold_capture;
  logic                          hold_fetch;
  logic                          hold_fit;
  logic [NUM_LANES-1:0]          hold_lane;
  logic [BIN_BITS-1:0]           cfg_window_start;
  logic [LENGTH_BITS-1:0]        cfg_window_length;
  logic [OFFSET_BITS-1:0]        cfg_offsets;
  logic [15:0]                   cfg_frames;
  logic [4:0]                    cfg_shift;
  logic [BEAT_BITS-1:0]          cfg_lead_beat;
  logic [LEAD_COUNT_BITS-1:0]    cfg_lead_count;
  logic [BEAT_BITS-1:0]          cfg_partner_beat;
  logic [PARTNER_COUNT_BITS-1:0] cfg_partner_count;
  logic                          capture_phase;
  logic [15:0]                   kept_count;
  logic [31:0]                   offered_count;
  logic                          datapath_idle;
  logic                          fit_start;
  logic                          fit_done;
  logic [SUM_BITS-1:0]           result_sums;
  logic [NUM_LANES-1:0]          fit_clipped;

  cde_ctrl #(
    .NUM_LANES  (NUM_LANES),
    .FRAME_BINS (FRAME_BINS),
    .WINDOW_MAX (WINDOW_MAX)
  ) u_ctrl (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .freeze            (freeze),
    .hold_capture      (hold_capture),
    .hold_fetch        (hold_fetch),
    .hold_fit          (hold_fit),
    .hold_lane         (hold_lane),
    .req               (req),
    .req_address       (req_address),
    .req_write         (req_write),
    .req_write_data    (req_write_data),
    .req_strobe        (req_strobe),
    .ack               (ack),
    .ack_read_data     (ack_read_data),
    .ack_error         (ack_error),
    .done_toggle       (done_toggle),
    .cfg_window_start  (cfg_window_start),
    .cfg_window_length (cfg_window_length),
    .cfg_offsets       (cfg_offsets),
    .cfg_frames        (cfg_frames),
    .cfg_shift         (cfg_shift),
    .cfg_lead_beat     (cfg_lead_beat),
    .cfg_lead_count    (cfg_lead_count),
    .cfg_partner_beat  (cfg_partner_beat),
    .cfg_partner_count (cfg_partner_count),
    .capture_phase     (capture_phase),
    .kept_count        (kept_count),
    .offered_count     (offered_count),
    .datapath_idle     (datapath_idle),
    .fit_start         (fit_start),
    .fit_done          (fit_done),
    .result_sums       (result_sums),
    .fit_clipped       (fit_clipped)
  );

  // CAPTURE
  logic [1:0]              sram_full;
  logic [1:0]              sram_first;
  logic                    sram_oldest;
  logic [1:0]              sram_release;
  logic                    read_enable;
  logic                    read_sram;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [255:0]            read_data;

  cde_capture #(
    .FRAME_BINS (FRAME_BINS),
    .WINDOW_MAX (WINDOW_MAX)
  ) u_capture (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .hold_region       (hold_capture),
    .tap_data          (tap_data),
    .tap_valid         (tap_valid),
    .tap_sof           (tap_sof),
    .tap_req           (tap_req),
    .capture_phase     (capture_phase),
    .cfg_frames        (cfg_frames),
    .cfg_lead_beat     (cfg_lead_beat),
    .cfg_lead_count    (cfg_lead_count),
    .cfg_partner_beat  (cfg_partner_beat),
    .cfg_partner_count (cfg_partner_count),
    .kept_count        (kept_count),
    .offered_count     (offered_count),
    .sram_full         (sram_full),
    .sram_first        (sram_first),
    .sram_oldest       (sram_oldest),
    .sram_release      (sram_release),
    .read_enable       (read_enable),
    .read_sram         (read_sram),
    .read_address      (read_address),
    .read_data         (read_data)
  );

  // FETCH
  logic                    bin_valid;
  logic                    bin_first;
  logic [INDEX_BITS-1:0]   bin_index;
  logic [31:0]             lead_bin;
  logic [NUM_LANES*32-1:0] partner_bins;

  cde_fetch #(
    .NUM_LANES  (NUM_LANES),
    .FRAME_BINS (FRAME_BINS),
    .WINDOW_MAX (WINDOW_MAX)
  ) u_fetch (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .hold_region       (hold_fetch),
    .cfg_window_start  (cfg_window_start),
    .cfg_window_length (cfg_window_length),
    .cfg_offsets       (cfg_offsets),
    .cfg_partner_beat  (cfg_partner_beat),
    .sram_full         (sram_full),
    .sram_first        (sram_first),
    .sram_oldest       (sram_oldest),
    .sram_release      (sram_release),
    .read_enable       (read_enable),
    .read_sram         (read_sram),
    .read_address      (read_address),
    .read_data         (read_data),
    .bin_valid         (bin_valid),
    .bin_first         (bin_first),
    .bin_index         (bin_index),
    .lead_bin          (lead_bin),
    .partner_bins      (partner_bins),
    .datapath_idle     (datapath_idle)
  );

  // LANES
  logic [NUM_LANES-1:0]     fit_read;
  logic [INDEX_BITS-1:0]    fit_bin;
  logic [NUM_LANES*256-1:0] fit_word;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    cde_lane #(
      .WINDOW_MAX (WINDOW_MAX)
    ) u_lane (
      .clk         (core_clk),
      .rst         (core_rst),
      .scan_en     (scan_en),
      .hold_region (hold_lane[lane]),
      .bin_valid   (bin_valid),
      .bin_first   (bin_first),
      .bin_index   (bin_index),
      .lead_bin    (lead_bin),
      .partner_bin (partner_bins[lane*32 +: 32]),
      .fit_read    (fit_read[lane]),
      .fit_bin     (fit_bin),
      .fit_word    (fit_word[lane*256 +: 256])
    );
  end

  // FIT
  cde_fit #(
    .NUM_LANES  (NUM_LANES),
    .WINDOW_MAX (WINDOW_MAX)
  ) u_fit (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .hold_region       (hold_fit),
    .fit_start         (fit_start),
    .fit_done          (fit_done),
    .cfg_window_length (cfg_window_length),
    .cfg_shift         (cfg_shift),
    .fit_read          (fit_read),
    .fit_bin           (fit_bin),
    .fit_word          (fit_word),
    .result_sums       (result_sums),
    .fit_clipped       (fit_clipped)
  );

  // SCAN
  // Chains are stitched after placement, which drives scan_out from each chain's last flop
  assign scan_out = '0;

endmodule
