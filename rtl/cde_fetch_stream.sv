// One fetch stream with its two-word buffer and bin select.
module cde_fetch_stream #(
  parameter  int WINDOW_MAX   = 128,
  localparam int LENGTH_BITS  = $clog2(WINDOW_MAX) + 1,
  localparam int ADDRESS_BITS = $clog2(WINDOW_MAX) - 1,
  localparam int WORD_BITS    = $clog2(WINDOW_MAX / 8 + 2)   // words of one stream, up to WINDOW_MAX / 8 + 1
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    hold,
  input  logic                    start,
  input  logic [2:0]              start_phase,     // bin of window index 0 within its word
  input  logic [ADDRESS_BITS-1:0] start_word,
  input  logic [LENGTH_BITS-1:0]  window_length,
  output logic                    request,
  output logic [ADDRESS_BITS-1:0] request_address,
  input  logic                    grant,
  input  logic                    land,
  input  logic [255:0]            land_data,
  input  logic                    advance,
  output logic [31:0]             bin
);

  logic [2:0]              pointer_q;             // bin within the head word
  logic [ADDRESS_BITS-1:0] next_word_q;
  logic [WORD_BITS-1:0]    words_left_q;
  logic [1:0]              pending_q;             // words granted and not yet consumed
  logic [1:0]              stored_q;              // words in the buffer
  logic [255:0]            head_q;
  logic [255:0]            tail_q;

  logic [WORD_BITS-1:0]    word_count;
  logic                    consume;
  logic [1:0]              stored_after;
  logic                    head_load;
  logic                    head_from_tail;
  logic                    tail_load;
  logic                    head_clk;
  logic                    tail_clk;

  assign word_count      = WORD_BITS'((LENGTH_BITS'(start_phase) + window_length + LENGTH_BITS'(7)) >> 3);
  assign consume         = advance & (pointer_q == 3'd7);
  assign request         = (words_left_q != '0) & (pending_q != 2'd2);
  assign request_address = next_word_q;

  // WORD ACCOUNTING

  always_ff @(posedge clk) begin
    if (rst) begin
      words_left_q <= '0;
      pending_q    <= '0;
      stored_q     <= '0;
    end else if (!hold) begin
      if (start) begin
        words_left_q <= word_count;
        pending_q    <= '0;
        stored_q     <= '0;
      end else begin
        words_left_q <= words_left_q - WORD_BITS'(grant);
        pending_q    <= pending_q + 2'(grant) - 2'(consume);
        stored_q     <= stored_q + 2'(land) - 2'(consume);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      if (start) begin
        pointer_q   <= start_phase;
        next_word_q <= start_word;
      end else begin
        pointer_q   <= pointer_q + 3'(advance);
        next_word_q <= next_word_q + ADDRESS_BITS'(grant);
      end
    end
  end

  // BUFFER

  assign stored_after   = stored_q - 2'(consume);
  assign head_load      = consume | (land & (stored_q == 2'd0));
  assign head_from_tail = consume & (stored_q == 2'd2);
  assign tail_load      = land & (stored_after == 2'd1);

  cde_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (rst | (head_load & ~hold)),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  cde_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (rst | (tail_load & ~hold)),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= head_from_tail ? tail_q : land_data;
  end

  always_ff @(posedge tail_clk) begin
    tail_q <= land_data;
  end

  assign bin = head_q[{pointer_q, 5'd0} +: 32];

endmodule
