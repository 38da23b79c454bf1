# The class of a cell by the unit in its name, for the spare groups: the control units, whose
# late fixes the spares are mostly for, the datapath (lanes and fit), or the top level, which
# holds the synchronizers, the clock mux and the buffers that repair adds.
proc unit_class {name} {
  global spare_control_units
  if {![regexp {^((?:\\.|[^\\./])+)[./]} $name -> instance]} {
    return top
  }
  set instance [string map {\\ {}} $instance]
  if {$instance in $spare_control_units} {
    return control
  }
  if {[string match g_lane* $instance] || $instance eq "u_fit"} {
    return datapath
  }
  return top
}

# The stack of an SRAM by the hierarchy in its name: capture or lane N. A name of neither kind
# stops the script, or returns the value given for it.
proc stack_role {inst {unknown {}}} {
  set name [$inst getName]
  if {[string match -nocase *capture* $name]} {
    return capture
  }
  if {[regexp -nocase {lanes?[_\\\[]*([0-9]+)} $name -> lane]} {
    return lane$lane
  }
  if {$unknown ne {}} {
    return $unknown
  }
  error "SRAM $name belongs to no capture or lane stack"
}

# The stack of an SRAM as the floorplan places it. Where stacks hold two SRAMs it is the role;
# where every SRAM stands alone in one row it is the role and the SRAM's place among the role's
# SRAMs by name, so lane0_0 is lane 0's bank 0.
proc stack_key {inst} {
  global stack_depth
  set role [stack_role $inst]
  if {$stack_depth == 2} {
    return $role
  }
  set names {}
  foreach other [[ord::get_db_block] getInsts] {
    if {[[$other getMaster] getName] eq [[$inst getMaster] getName] && [stack_role $other] eq $role} {
      lappend names [$other getName]
    }
  }
  return ${role}_[lsearch -exact [lsort -dictionary $names] [$inst getName]]
}
