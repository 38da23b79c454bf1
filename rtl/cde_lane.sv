// One correlation lane with its even and odd accumulator banks.
module cde_lane #(
  parameter int WINDOW_MAX = 128
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          hold_region,

  // FETCH
  input  logic                          bin_valid,
  input  logic                          bin_first,
  input  logic [$clog2(WINDOW_MAX)-1:0] bin_index,
  input  logic [31:0]                   lead_bin,
  input  logic [31:0]                   partner_bin,

  // FIT
  input  logic                          fit_read,
  input  logic [$clog2(WINDOW_MAX)-1:0] fit_bin,
  output logic [255:0]                  fit_word
);

  localparam int INDEX_BITS   = $clog2(WINDOW_MAX);
  localparam int ADDRESS_BITS = INDEX_BITS - 1;

  // FREEZE COPY

  logic hold_local_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_local_q <= 1'b0;
    end else begin
      hold_local_q <= hold_region;
    end
  end

  // INPUT STAGE

  logic                  in_valid_q;
  logic                  in_first_q;
  logic [INDEX_BITS-1:0] in_index_q;
  logic [31:0]           in_lead_q;
  logic [31:0]           in_partner_q;
  logic                  in_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
    end else if (!hold_local_q) begin
      in_valid_q <= bin_valid;
    end
  end

  cde_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (rst | (bin_valid & ~hold_local_q)),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_first_q   <= bin_first;
    in_index_q   <= bin_index;
    in_lead_q    <= lead_bin;
    in_partner_q <= partner_bin;
  end

  // JONES PRODUCT

  // Component 2*(2*r + c) is Re M[r][c] and the next one Im M[r][c], with X = 0 and Y = 1
  logic [7:0][31:0] product_sum;
  logic [7:0][31:0] product_carry;

  for (genvar r = 0; r < 2; r++) begin : g_row
    for (genvar c = 0; c < 2; c++) begin : g_column
      logic [7:0] lead_re;
      logic [7:0] lead_im;
      logic [7:0] partner_re;
      logic [7:0] partner_im;

      assign lead_re    = in_lead_q[16*r +: 8];
      assign lead_im    = in_lead_q[16*r + 8 +: 8];
      assign partner_re = in_partner_q[16*c +: 8];
      assign partner_im = in_partner_q[16*c + 8 +: 8];

      cde_dot_product #(
        .SUBTRACT (1'b0)
      ) u_real (
        .x1    (lead_re),
        .y1    (partner_re),
        .x2    (lead_im),
        .y2    (partner_im),
        .sum   (product_sum[2*(2*r + c)]),
        .carry (product_carry[2*(2*r + c)])
      );

      cde_dot_product #(
        .SUBTRACT (1'b1)
      ) u_imaginary (
        .x1    (lead_im),
        .y1    (partner_re),
        .x2    (lead_re),
        .y2    (partner_im),
        .sum   (product_sum[2*(2*r + c) + 1]),
        .carry (product_carry[2*(2*r + c) + 1])
      );
    end
  end

  // PRODUCT STAGE

  logic                  product_valid_q;
  logic                  product_first_q;
  logic [INDEX_BITS-1:0] product_index_q;
  logic [7:0][31:0]      product_sum_q;
  logic [7:0][31:0]      product_carry_q;
  logic                  product_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid_q <= 1'b0;
    end else if (!hold_local_q) begin
      product_valid_q <= in_valid_q;
    end
  end

  cde_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (rst | (in_valid_q & ~hold_local_q)),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_first_q <= in_first_q;
    product_index_q <= in_index_q;
    product_sum_q   <= product_sum;
    product_carry_q <= product_carry;
  end

  // BANK READS

  // The first kept frame of a run reads nothing and adds the product to zero
  logic                    pipeline_read;
  logic [1:0]              read_select;
  logic [ADDRESS_BITS-1:0] read_address;
  logic                    fit_pending_q;
  logic                    fit_bank_q;

  assign pipeline_read = in_valid_q & ~in_first_q;
  assign read_select   = ({2{pipeline_read}} & {in_index_q[0], ~in_index_q[0]}) | ({2{fit_read}} & {fit_bin[0], ~fit_bin[0]});
  assign read_address  = fit_read ? fit_bin[INDEX_BITS-1:1] : in_index_q[INDEX_BITS-1:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      fit_pending_q <= 1'b0;
    end else if (!hold_local_q) begin
      fit_pending_q <= fit_read;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold_local_q) begin
      fit_bank_q <= fit_bin[0];
    end
  end

  // ACCUMULATE

  logic [1:0]            bank_select;
  logic [1:0][255:0]     bank_data;
  logic [255:0]          bank_word;
  logic [7:0][31:0]      accumulate;
  logic                  acc_valid_q;
  logic [INDEX_BITS-1:0] acc_index_q;
  logic [255:0]          acc_q;
  logic                  acc_clk;

  assign bank_select = ({2{product_valid_q & ~product_first_q}} & {product_index_q[0], ~product_index_q[0]})
                     | ({2{fit_pending_q}} & {fit_bank_q, ~fit_bank_q});
  assign bank_word   = (bank_data[0] & {256{bank_select[0]}}) | (bank_data[1] & {256{bank_select[1]}});

  for (genvar i = 0; i < 8; i++) begin : g_component
    logic [31:0] stored;
    logic [31:0] addend_sum;
    logic [31:0] addend_carry;
    logic [31:0] layer_sum;
    logic [31:0] layer_carry;

    assign stored       = bank_word[32*i +: 32];
    assign addend_sum   = product_sum_q[i] & {32{product_valid_q}};
    assign addend_carry = product_carry_q[i] & {32{product_valid_q}};
    assign layer_sum    = stored ^ addend_sum ^ addend_carry;
    assign layer_carry  = ((stored & addend_sum) | (stored & addend_carry) | (addend_sum & addend_carry)) << 1;

    cde_prefix_adder #(
      .WIDTH (32)
    ) u_adder (
      .a   (layer_sum),
      .b   (layer_carry),
      .sum (accumulate[i])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_valid_q <= 1'b0;
    end else if (!hold_local_q) begin
      acc_valid_q <= product_valid_q;
    end
  end

  cde_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (rst | ((product_valid_q | fit_pending_q) & ~hold_local_q)),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_index_q <= product_index_q;
    acc_q       <= accumulate;
  end

  // WRITE BACK

  // The write trails the read of its bin by three edges, so it never meets a read of the same bank
  logic                  write_valid_q;
  logic [INDEX_BITS-1:0] write_index_q;
  logic [255:0]          write_data_q;
  logic                  write_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid_q <= 1'b0;
    end else if (!hold_local_q) begin
      write_valid_q <= acc_valid_q;
    end
  end

  cde_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (rst | (acc_valid_q & ~hold_local_q)),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_index_q <= acc_index_q;
    write_data_q  <= acc_q;
  end

  // ACCUMULATOR BANKS

  logic [1:0] write_select;
  logic [1:0] bank_enable;

  assign write_select = {2{write_valid_q}} & {write_index_q[0], ~write_index_q[0]};
  assign bank_enable  = {2{~rst & ~hold_local_q}} & (write_select | read_select);

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [ADDRESS_BITS-1:0] address;

    assign address = write_select[b] ? write_index_q[INDEX_BITS-1:1] : read_address;

    cde_sram #(
      .ADDRESS_BITS (ADDRESS_BITS)
    ) u_bank (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .enable     (bank_enable[b]),
      .write      (write_select[b]),
      .address    (address),
      .write_data (write_data_q),
      .read_data  (bank_data[b])
    );
  end

  assign fit_word = acc_q;

endmodule
