// The read monitor of model/cde_sram_reads.sv beside each instance of the base's SRAM model, whose
// file stays as it is, for the runs of the derivative's bench at the base's sizes.
bind fakeram7_64x256 cde_sram_reads_monitor u_reads (
  .clk   (clk),
  .ce_in (ce_in),
  .we_in (we_in)
);
