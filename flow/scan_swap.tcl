set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE AND TIE
# SI is tied to the VSS net rather than to tie cells until the chains are
# stitched after the first global placement. A shared tie cell would give the
# placer one net over every flop, and a tie cell per flop would add area that
# the stitching takes away again.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net"
}
set ground [$block findNet VSS]
if {$ground eq "NULL"} {
  set ground [odb::dbNet_create $block VSS]
  $ground setSpecial
  $ground setSigType GROUND
}

# FLOP SWAP
# Each DFFHQN becomes the SDFH of the same drive and threshold. Both give QN,
# so no register changes polarity.
set swapped 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $old_master - edge drive suffix]} {
    continue
  }
  set new_master [$db findMaster "SDF${edge}x${drive}_${suffix}"]
  if {$new_master eq "NULL"} {
    error "no scan twin for $old_master ([$inst getName])"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $new_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $ground
  incr swapped
}
puts "Scan flops swapped in: $swapped"

# REGISTERS LEFT OUT
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
    lappend left "[$inst getName] ([$master getName])"
  }
}
if {[llength $left] > 0} {
  puts "Registers without a scan twin: [llength $left]"
  foreach line [lrange $left 0 19] {
    puts "  $line"
  }
}
