# What every layout of PRIMULA-CDE shares, the base's and the 4,096-point derivative's: the
# clock-domain crossings and the scan that the layout inserts.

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

# The run-end toggle, from which the bridge sets irq on each change.
[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.done_toggle_q"]
reason = "toggle that changes once at the end of each run, into cde_apb's two-flop toggle synchroniser, which sets irq"

# The core's stretched reset, so that the bridge ends a pending access with an error.
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.rst_q"]
reason = "the core's reset status (released 16 core_clk cycles late) into cde_apb's two-flop synchroniser, which has no reset and samples through an APB reset"

# Held words: stable from before the qualifying level rises until the other side has answered, and
# through a reset of the domain that holds them.
[[crossing]]
scheme = "qualified"
from = ["u_apb.req_address", "u_apb.req_write", "u_apb.req_write_data", "u_apb.req_strobe"]
reason = "held by the bridge, with no reset, from the start of a request until the next; cde_ctrl loads them through a clock gate that the synchronised request edge opens"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.ack_read_data", "u_ctrl.error_q"]
reason = "held by the core, with no reset, from the rise of the acknowledge until the next request is performed; cde_apb loads them when the synchronised acknowledge finishes the request"

# ---------------------------------------------------------------- scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps DFFHQN for SDFH and stitches 16 chains after placement; the RTL ties scan_out low and leaves scan_in unread"
