# What every configuration of PRIMULA-CDE shares, on either outline and at either grade: the
# benches, the SRAM model, the crossings, the inserted scan and the structure's exceptions.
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

# ---------------------------------------------------------------- crossings
# Resets: asserted asynchronously at the port, each reaches only the two first flops of its
# cde_reset_sync, which release it in its own domain.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
reason = "asynchronous resets at the ports, synchronised by cde_reset_sync in each domain"

# The APB four-phase handshake: request into the core, acknowledge back into the bridge.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req_q"]
reason = "APB request, a level held until the acknowledge, into cde_ctrl's two-flop synchroniser"
gated_by = ["u_core_reset.rst_q"]        # the synchroniser's synchronous reset, the core's own

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.ack_q"]
reason = "acknowledge of the handshake, a level held until the request falls, into cde_apb's synchroniser"
gated_by = ["u_apb_reset.rst_q"]         # the synchroniser's synchronous reset, the APB domain's own

# The done flag, from which the bridge sets irq on a rising edge.
[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.done_q"]
reason = "STATUS.DONE level into cde_apb's synchroniser, which sets irq"
gated_by = ["u_apb_reset.rst_q"]         # the synchroniser's synchronous reset, the APB domain's own

# The core's stretched reset, so that the bridge ends a pending access with an error.
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.rst_q"]
reason = "the core's reset status (released 16 core_clk cycles late) into cde_apb's synchroniser"
gated_by = ["u_apb_reset.rst_q"]         # the synchroniser's synchronous reset, the APB domain's own

# Held words: stable from before the qualifying level rises until the other side has answered.
[[crossing]]
scheme = "qualified"
from = ["u_apb.req_address", "u_apb.req_write", "u_apb.req_write_data", "u_apb.req_strobe"]
reason = "held by the bridge while the request is high; cde_ctrl loads them through a clock gate that the synchronised request edge opens"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.ack_read_data", "u_ctrl.error_q"]
reason = "held by the core while the acknowledge is high; cde_apb loads them when the synchronised acknowledge finishes the request"

# ---------------------------------------------------------------- scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps DFFHQN for SDFH and stitches 16 chains after placement; the RTL ties scan_out low and leaves scan_in unread"

# ---------------------------------------------------------------- structure
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pstrb[3]", "apb_pprot",
         "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
         "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "doc/interface.rst: paddr bits 1:0 are ignored, pprot is not used, and no register has a field in byte lane 3, so pwdata 31:24 and pstrb 3 go unread"
