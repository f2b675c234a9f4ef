proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Places one macro, fixes it and keeps standard cells out of its halo.
# place_macro moves the macro onto the track grid, which can push it up to
# one M4 pitch, so the result is held to the core.
proc place_with_halo {name x y orient halo_x halo_y} {
  set block [ord::get_db_block]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set core [$block getCoreArea]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "$name lies outside the core"
  }
  create_blockage -region [list \
    [expr {max([ord::dbu_to_microns [$box xMin]] - $halo_x, [ord::dbu_to_microns [$core xMin]])}] \
    [expr {max([ord::dbu_to_microns [$box yMin]] - $halo_y, [ord::dbu_to_microns [$core yMin]])}] \
    [expr {min([ord::dbu_to_microns [$box xMax]] + $halo_x, [ord::dbu_to_microns [$core xMax]])}] \
    [expr {min([ord::dbu_to_microns [$box yMax]] + $halo_y, [ord::dbu_to_microns [$core yMax]])}]]
}

# Places two macros around a channel with their pin edges facing it: the west
# one mirrored, the east one as drawn.
proc place_facing_pair {west east x y width channel halo_x halo_y} {
  place_with_halo $west $x $y MY $halo_x $halo_y
  place_with_halo $east [expr {$x + $width + $channel}] $y R0 $halo_x $halo_y
}

proc register_file_pair {} {
  set register_files [instances_of fakeregfile_64x64]
  set plan_rf [lsearch -all -inline -glob $register_files *plan*]
  set map_rf [lsearch -all -inline -glob $register_files *map*]
  if {[llength $register_files] != 2 || [llength $plan_rf] != 1 || [llength $map_rf] != 1} {
    error "expected one plan-state and one footprint-map fakeregfile_64x64, found $register_files"
  }
  return [list $plan_rf $map_rf]
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Places pins one pitch apart from a start point, moving along the edge by step.
proc place_row {pins layer x y step_x step_y} {
  foreach pin $pins {
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $step_x}]
    set y [expr {$y + $step_y}]
  }
}

# castro_cce's output buffer: stacked and vertically centred, 20 um in from the
# east edge with the pins facing east. The lower macro is turned and the upper
# mirrored, so that both read bands meet at the gap. The upper macro's lowest
# pin lies on its bottom edge, so the two stand a few rows apart, or that pin's
# wire comes too near the lower macro's metal.
proc place_output_stack {halo_x halo_y} {
  set core [[ord::get_db_block] getCoreArea]
  set core_bottom [ord::dbu_to_microns [$core yMin]]
  set core_right [ord::dbu_to_microns [$core xMax]]
  set core_height [expr {[ord::dbu_to_microns [$core yMax]] - $core_bottom}]
  set row_height 0.27
  set obuf [instances_of fakeram7_64x256]
  if {[llength $obuf] != 2} {
    error "expected 2 fakeram7_64x256 instances, found [llength $obuf]"
  }
  lassign [master_size fakeram7_64x256] obuf_width obuf_height
  set obuf_gap [expr {4 * $row_height}]
  set obuf_x [expr {$core_right - 20.0 - $obuf_width}]
  set obuf_y [expr {$core_bottom + $row_height * round(($core_height - 2 * $obuf_height - $obuf_gap) / 2 / $row_height)}]
  foreach name $obuf orient {R180 MY} {
    place_with_halo $name $obuf_x $obuf_y $orient $halo_x $halo_y
    set obuf_y [expr {$obuf_y + $obuf_height + $obuf_gap}]
  }
}
