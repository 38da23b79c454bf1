source [file dirname [info script]]/common.tcl

load_stage 1_floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails climb straight to M9 in narrow stacks. Horizontal M8 straps over the rows would cut
# the rails of the other net from every stack, so M8 is used over the SRAMs alone.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns $stack_columns -cut_pitch [list $stack_cut_pitch $stack_cut_pitch]

# SRAM GRID
# The SRAM's M4 supply stripes are 0.096 um wide, about 5 ohm a micron. Vertical M5 straps
# cross every stripe across the macro and climb to the M8 straps, so that each SRAM's current
# reaches M9 over many short ways and not over the few stacks where an M9 strap passes.
# The straps keep clear of both long edges, so that their stacks leave no M6 pads where the pin
# escapes of a stack facing either way turn onto M6.
set sram_width [expr {[[[ord::get_db] findMaster $sram_master] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set sram_m5_count [expr {int(($sram_width - 2 * $sram_m5_offset) / ($sram_m5_pitch / 2)) + 1}]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width $sram_m5_width -spacing [expr {$sram_m5_pitch / 2 - $sram_m5_width}] \
  -pitch $sram_m5_pitch -offset $sram_m5_offset -number_of_straps $sram_m5_count
add_pdn_stripe -grid sram -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
  -pitch $m8_pitch -offset $m8_offset
add_pdn_connect -grid sram -layers {M4 M5}
# Cut rows are capped so that the M6 pads in these stacks stay under the 640 nm width limit.
add_pdn_connect -grid sram -layers {M5 M8} -max_rows $sram_stack_rows -cut_pitch [list $stack_cut_pitch $stack_cut_pitch]
add_pdn_connect -grid sram -layers {M4 M9} -max_columns $stack_columns -cut_pitch [list $stack_cut_pitch $stack_cut_pitch]
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

pdngen

save_stage 2_pdn
