# PRIMULA-CDE sign-off at 1.0 GHz, the requirements' grade. The specification's part (kit, cells,
# clocks, port budgets, routing, macro power, goal) is in the locked primula_cde.limits.toml, what
# every configuration of the base shares in primula_cde_block.toml, the crossings in
# primula_cde_crossings.toml, and the standard outline's files, which both grades share, in
# primula_cde_layout.toml.
include = ["signoff/primula_cde.limits.toml", "signoff/primula_cde_block.toml", "signoff/primula_cde_crossings.toml",
           "signoff/primula_cde_layout.toml"]
design = "design.json"

# ---------------------------------------------------------------- power goal
# 17% below release 1.2's 55.6 mW, on the workload run and window of the locked limits
[[goal]]
figure = "power_mw"
max = 46.0

# ---------------------------------------------------------------- grade
# The func constraints take the period and the tap budget (65%) in ps.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CDE_CORE_PERIOD = "1000", CDE_TAP_DELAY = "650" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
