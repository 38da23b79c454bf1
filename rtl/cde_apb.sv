// APB4 slave that bridges accesses into the core clock domain and owns the interrupt.
module cde_apb (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // APB
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  input  logic [2:0]  pprot,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  // REQUEST TO THE CORE
  output logic        req,
  output logic [11:0] req_address,
  output logic        req_write,
  output logic [31:0] req_write_data,
  output logic [3:0]  req_strobe,
  input  logic        ack,
  input  logic [31:0] ack_read_data,
  input  logic        ack_error,
  input  logic        done_toggle,
  input  logic        core_reset
);

  localparam logic [9:0] WORD_IRQ = 10'h003;

  // SYNCHRONIZERS

  logic ack_synced;
  logic done_event;
  logic core_in_reset;

  // Resets to one. After an APB reset no access starts until the acknowledge of an earlier request has fallen.
  cde_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk      (clk),
    .rst      (rst),
    .data_in  (ack),
    .data_out (ack_synced)
  );

  // The core toggles done_toggle at the end of every run. A start can clear STATUS.DONE one core_clk
  // cycle later, too soon for a level to be sampled here.
  cde_toggle_sync u_done_sync (
    .clk       (clk),
    .toggle_in (done_toggle),
    .change    (done_event)
  );

  // No reset: it samples the core's status through an APB reset too, whose 19 edges fill both stages,
  // so the bridge acts on the core's real state from the edge at which it leaves reset.
  cde_sync #(
    .HAS_RESET (1'b0)
  ) u_core_reset_sync (
    .clk      (clk),
    .rst      (rst),
    .data_in  (core_reset),
    .data_out (core_in_reset)
  );

  // TRANSFER CONTROL

  logic req_q;
  logic pready_q;
  logic pslverr_q;
  logic irq_access;
  logic transfer_open;
  logic local_reply;
  logic request_start;
  logic request_abort;
  logic request_finish;
  logic reply;
  logic unused_bus_bits;

  assign irq_access     = paddr[11:2] == WORD_IRQ;
  assign transfer_open  = psel & ~pready_q & ~req_q;
  assign local_reply    = transfer_open & penable & (irq_access | core_in_reset);
  assign request_start  = transfer_open & ~irq_access & ~core_in_reset & ~ack_synced;
  assign request_abort  = req_q & core_in_reset;
  assign request_finish = req_q & ~core_in_reset & ack_synced;
  assign reply          = local_reply | request_abort | request_finish;

  assign unused_bus_bits = ^pprot;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_q     <= 1'b0;
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
    end else begin
      req_q    <= request_start | (req_q & ~request_abort & ~request_finish);
      pready_q <= reply;
      if (reply) begin
        pslverr_q <= (local_reply & ~irq_access) | request_abort | (request_finish & ack_error);
      end
    end
  end

  // The synchronized reset rises one edge after apb_rst_n falls, and a reply can still load at that edge.
  // Masking pready with the reset keeps it low while the port is in reset.
  assign req     = req_q;
  assign pready  = pready_q & ~rst;
  assign pslverr = pslverr_q;

  // HELD REQUEST

  logic request_clk;

  // No reset: the core may still be loading the held words when an APB reset begins.
  cde_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_start),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_address    <= paddr;
    req_write      <= pwrite;
    req_strobe     <= pstrb;
    req_write_data <= pwdata;
  end

  // READ DATA

  logic        reply_clk;
  logic        irq_q;
  logic [31:0] prdata_q;

  cde_clock_gate u_reply_gate (
    .clk         (clk),
    .enable      (rst | reply),
    .test_enable (scan_en),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    if (rst) begin
      prdata_q <= '0;
    end else if (request_finish) begin
      prdata_q <= ack_read_data;
    end else if (local_reply & irq_access & ~pwrite) begin
      prdata_q <= {31'd0, irq_q};
    end else begin
      prdata_q <= '0;
    end
  end

  assign prdata = prdata_q;

  // INTERRUPT

  logic irq_set;
  logic irq_clear;

  // A run end seen together with a core reset is dropped, because the reset has cleared the run. The
  // reset also clears the toggle, one core_clk edge after the reset status that crosses beside it.
  assign irq_set   = done_event & ~core_in_reset;
  assign irq_clear = (local_reply & irq_access & pwrite & pstrb[0] & pwdata[0]) | core_in_reset;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= irq_set | (irq_q & ~irq_clear);
    end
  end

  assign irq = irq_q;

endmodule
