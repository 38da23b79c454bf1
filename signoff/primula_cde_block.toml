# What the base's configurations share, on either outline and at either grade: the own bench of
# the SRAM clock gates, the SRAM model and the structure's exceptions. The crossings and the
# inserted scan, which the 4,096-point derivative shares too, are in primula_cde_crossings.toml.
# Each outline's netlist, DEF and GDS are in its own file table (primula_cde_layout.toml for the
# standard outline, primula_cde_compact_layout.toml for the compact one).

# ---------------------------------------------------------------- own benches
# The SRAM models count clock edges without an access. A core reset forces every SRAM gate open
# for about 38 cycles, twice here, and the rest of the 2,040 idle cycles must pass no edge.
[[extra_bench]]
top = "sram_clock_tb"
files = ["tests/sram_clock_tb.sv"]
plusargs = ["+sram_idle_edges=100"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]

# ---------------------------------------------------------------- structure
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pstrb[3]", "apb_pprot",
         "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
         "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "doc/interface.rst: paddr bits 1:0 are ignored, pprot is not used, and no register has a field in byte lane 3, so pwdata 31:24 and pstrb 3 go unread"
