# OUTPUT-BUFFER WRITE FEEDS
# Each output-buffer macro takes its write data at 21 pins a micron of its east
# edge, while M6, the only layer across the macro, gives the global route 10.5
# tracks a micron, and most bits are driven from the west. A west-driven bit
# beyond five in any twelve neighbouring pins (about one gcell row) is fed by a
# buffer in the strip instead. The buffers stand above and below the band, one
# every two rows, so that the feeds cross the macro on rows that the band leaves
# free and reach their pins on M4 from the east.
#
# The buffers of each side fill four columns, so that the stack ends within
# about 8 um of the band. In one column it reached 30 um, and the long feeds
# then came back across the pin edge on M6 over the macro, taking the last
# free track of the band's rows.
set block [ord::get_db_block]
set feed_cell BUFx2_ASAP7_75t_L
set direct_limit 5
set window 12
set feed_pitch 0.54
set feed_columns 4
set column_pitch 1.08

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend macros $inst
  }
}
if {[llength $macros] != 2} {
  error "expected 2 fakeram7_64x256 instances, found [llength $macros]"
}

set feed_count 0
foreach macro $macros {
  set box [$macro getBBox]
  set macro_west [$box xMin]
  # The rows stop 2 um short of the macro. Legalization moves each feed to the
  # nearest free site.
  set feed_x [expr {[ord::dbu_to_microns [$box xMax]] + 2.2}]

  # WRITE PINS IN ORDER OF HEIGHT
  set pins {}
  foreach iterm [$macro getITerms] {
    if {[string match wd_in* [[$iterm getMTerm] getName]]} {
      lappend pins [list [[$iterm getBBox] yMin] $iterm]
    }
  }
  set pins [lsort -integer -index 0 $pins]
  set band_bottom [ord::dbu_to_microns [lindex $pins 0 0]]
  set band_top [ord::dbu_to_microns [lindex $pins end 0]]
  set band_middle [expr {($band_bottom + $band_top) / 2}]

  # PINS LEFT TO THE WEST
  set direct {}
  set fed {}
  set index 0
  foreach entry $pins {
    set driver NULL
    foreach other [[[lindex $entry 1] getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver ne "NULL" && [lindex [$driver getLocation] 0] < $macro_west} {
      set recent 0
      foreach previous $direct {
        if {$index - $previous < $window} {
          incr recent
        }
      }
      if {$recent < $direct_limit} {
        lappend direct $index
      } else {
        lappend fed $entry
      }
    }
    incr index
  }

  # FEED BUFFERS
  # The buffers are kept, because repair after the tree took some of them out
  # again. The write data has over 100 ps of setup slack at the slow corner.
  set below 0
  set above 0
  foreach entry $fed {
    lassign $entry pin_y iterm
    if {[ord::dbu_to_microns $pin_y] < $band_middle} {
      set column [expr {$below % $feed_columns}]
      incr below
      set feed_y [expr {$band_bottom - $feed_pitch * (($below + $feed_columns - 1) / $feed_columns)}]
    } else {
      set column [expr {$above % $feed_columns}]
      incr above
      set feed_y [expr {$band_top + $feed_pitch * (($above + $feed_columns - 1) / $feed_columns)}]
    }
    set pin [get_pins "[$macro getName]/[[$iterm getMTerm] getName]"]
    set location [list [expr {$feed_x + $column_pitch * $column}] $feed_y]
    set feed [insert_buffer -buffer_cell $feed_cell -load_pins $pin -location $location \
      -buffer_name write_feed -net_name write_feed]
    set_dont_touch $feed
    incr feed_count
  }
  puts "Write feeds of [$macro getName]: [llength $direct] pins driven across the macro, $below feeds below the band and $above above"
}
puts "Write feeds: $feed_count"
