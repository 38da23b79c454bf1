# The 4,096-point derivative, primula_cde_4k: its own netlist, with eight fakeram7_256x256 in one
# row at the north core edge, on its own 2:1 outline at 54% starting utilization. The figures
# are derived in doc/floorplan.rst, section The 4,096-point derivative. flow/settings.tcl reads
# this file after its own values, so only what differs stands here.

# PLATFORM
set design_top primula_cde_4k
set sram_master fakeram7_256x256

# FLOORPLAN
set core_width_fixed 340.74              ;# 6,310 sites, by the rule from the trial netlist: a die of 345.06 x 172.53 um
set core_height_fixed 168.21             ;# 623 rows
set core_utilization 0.54

# A stack of two would stand 169 um tall, more than the core, so every SRAM stands alone in one
# row. Each pair is mirrored, bank 0 flipped, so that both pin edges face the pair's own channel,
# and the pairs meet back to back across a gap of two halos.
set stack_depth 1
set stack_order {lane0_0 lane0_1 lane1_0 lane1_1 capture_0 capture_1 lane2_0 lane2_1}
set stack_facing {lane0_0 east lane0_1 west lane1_0 east lane1_1 west capture_0 east capture_1 west lane2_0 east lane2_1 west}
set centre_gap 2.16
set edge_width_min 7.0                   ;# um a pin edge, so a channel of 14 um: its pin bands and their hold buffers

# POWER GRID
# A channel holds about 15 um of rows, where the base's straps of one net come every 21.6 um: the
# rows of a channel that no strap of a net crosses hang on the M3 edge straps for that net and
# drop about 17%. At half the pitch every channel's rows have a strap of each net with its stacks.
set m9_pitch 10.8

# SPARE CELLS
# Most registers of the band and all of the channels are behind clock gates, so the nearest
# ungated leaf of a spare group can be 90 um away, and in the second pass 20 spare flops shared
# one leaf, whose registers then saw 59 ps of clock slew at TT and the spares 66 ps, over the
# 60 ps limit. Spares take the nearest leaf with room, and those still far get a buffer.
set spare_clock_reach 60
set spare_leaf_max 4
