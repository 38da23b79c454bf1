# PRIMULA-CDE sign-off at 1.1 GHz, on the layout and netlist of the 1.0 GHz grade. The grade's
# specification is in the locked primula_cde_1g1.limits.toml, its power goal among it, what
# every configuration of the base shares in primula_cde_block.toml, the crossings in
# primula_cde_crossings.toml, and the standard outline's files in primula_cde_layout.toml. The workload runs at the SDC's period, so the
# design description here has core_clk at 0.909 ns.
include = ["signoff/primula_cde_1g1.limits.toml", "signoff/primula_cde_block.toml", "signoff/primula_cde_crossings.toml",
           "signoff/primula_cde_layout.toml"]
design = "design_1g1.json"

# ---------------------------------------------------------------- grade
# The func constraints take the period and the tap budget (65%, rounded up) in ps.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CDE_CORE_PERIOD = "909", CDE_TAP_DELAY = "591" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
