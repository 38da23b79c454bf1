// Read counts at the pins of the two capture SRAMs, for the testbench.
//
// A monitor sits beside each SRAM model: the derivative's model instantiates it, and a run of the
// base's own SRAM model binds it (tests/sram_reads_bind.sv). Only the capture SRAMs count, which
// the monitor knows by its instance path, u_capture.g_sram[i], the same in the RTL and in a
// netlist. A fill of an SRAM begins with its first write after a read; the reads between two
// fills are the fetch of one window. The bench clears the counts where a run begins and reads
// them where it ends.
package cde_sram_reads;

  int open_reads [2];      // reads since the last write, by capture SRAM
  int window_reads [$];    // the reads of each window whose fill has closed, in order of closing
  int window_sram [$];
  int total_reads;

  function automatic void clear();
    open_reads = '{0, 0};
    window_reads.delete();
    window_sram.delete();
    total_reads = 0;
  endfunction

  // The SRAM index of a monitor in u_capture.g_sram[i], else -1.
  function automatic int capture_index(string path);
    string key;
    key = "u_capture.g_sram[";
    for (int i = 0; i + key.len() < path.len(); i++)
      if (path.substr(i, i + key.len() - 1) == key) return int'(path[i + key.len()]) - int'("0");
    return -1;
  endfunction

  // A write closes the reads before it as one window.
  function automatic void access(int sram, bit write);
    if (write) begin
      if (open_reads[sram] != 0) begin
        window_reads.push_back(open_reads[sram]);
        window_sram.push_back(sram);
      end
      open_reads[sram] = 0;
    end else begin
      open_reads[sram]++;
      total_reads++;
    end
  endfunction

  // The end of a run closes the reads that no write has closed yet.
  function automatic void close();
    for (int sram = 0; sram < 2; sram++) access(sram, 1'b1);
  endfunction

endpackage

module cde_sram_reads_monitor (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  int sram = -1;

  initial sram = cde_sram_reads::capture_index($sformatf("%m"));

  always @(posedge clk) begin
    if (sram >= 0 && ce_in === 1'b1) cde_sram_reads::access(sram, we_in === 1'b1);
  end

endmodule
