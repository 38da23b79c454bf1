# PRIMULA-CDE 4,096-point derivative, primula_cde_4k, at 1.0 GHz, its only grade: its own netlist
# and layout on its own 2:1 outline (make ... LAYOUT=4k). The specification's part is in the
# locked primula_cde_4k.limits.toml and the crossings, which the base shares, in
# primula_cde_crossings.toml.
include = ["signoff/primula_cde_4k.limits.toml", "signoff/primula_cde_crossings.toml"]
design = "design_4k.json"

[files]
synth = "build/synth_4k/primula_cde_4k.v"  # make synth LAYOUT=4k (tools/tools.mk)
def = "build/flow_4k/final.def"            # the flow's routed layout, as DEF
gds = "build/flow_4k/final.gds"            # its GDS

[[macro]]
name = "fakeram7_256x256"
model = ["model/cde_sram_reads.sv", "model/fakeram7_256x256.sv"]

# ---------------------------------------------------------------- grade
# The func constraints take the period and the tap budget (65%) in ps.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CDE_CORE_PERIOD = "1000", CDE_TAP_DELAY = "650" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# ---------------------------------------------------------------- structure
# WINDOW.LENGTH takes bits 25:16, so byte lane 3 carries two bits of it.
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot",
         "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "doc/interface.rst: paddr bits 1:0 are ignored, pprot is not used, and no register of the derivative has a field above bit 25, so pwdata 31:26 go unread"
