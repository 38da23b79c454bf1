# PRIMULA-CDE sign-off on the compact outline at 1.0 GHz, its only grade: the netlist of the
# standard outline, laid out on the slot of at most 32,400 um2. The specification's part, its
# die and its power goal among it, is in the locked primula_cde_compact.limits.toml, what every
# configuration of the base shares in primula_cde_block.toml, the crossings in
# primula_cde_crossings.toml, and the compact layout's files in primula_cde_compact_layout.toml.
include = ["signoff/primula_cde_compact.limits.toml", "signoff/primula_cde_block.toml", "signoff/primula_cde_crossings.toml",
           "signoff/primula_cde_compact_layout.toml"]
design = "design.json"

# ---------------------------------------------------------------- grade
# The func constraints take the period and the tap budget (65%) in ps.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CDE_CORE_PERIOD = "1000", CDE_TAP_DELAY = "650" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
