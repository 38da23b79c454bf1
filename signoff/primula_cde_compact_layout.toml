# The compact outline's file table: the same synthesized netlist as the standard outline, and
# the compact layout's DEF and GDS (make ... LAYOUT=compact).
[files]
synth = "build/synth/primula_cde.v"       # make synth (tools/tools.mk)
def = "build/flow_compact/final.def"      # the flow's routed layout on the compact outline, as DEF
gds = "build/flow_compact/final.gds"      # its GDS
