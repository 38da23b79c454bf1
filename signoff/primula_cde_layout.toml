# The standard outline's file table, which both of its grades share: one netlist, DEF and GDS.
[files]
synth = "build/synth/primula_cde.v"       # make synth (tools/tools.mk)
def = "build/flow/final.def"              # the flow's routed layout, as DEF
gds = "build/flow/final.gds"              # the flow's GDS
