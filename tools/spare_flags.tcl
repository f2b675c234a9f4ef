set database $::env(ODB_FILE)
set flags_file $::env(FLAGS_FILE)
set flags [open $flags_file.new w]

# NO DATABASE
# The first line names the database and counts its dont_touch cells, or says
# that there is none, and the spare check then reads the placement's list.
if {![file exists $database]} {
  puts $flags "database\t$database\tnone"
  close $flags
  file rename -force $flags_file.new $flags_file
  puts "spare flags: no database at $database"
  exit
}

read_db $database
set block [ord::get_db_block]

# COUNT OVER THE BLOCK
set marked 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    incr marked
  }
}
puts $flags "database\t$database\t$marked"
puts $flags "name\tmaster\tdont_touch"

# SPARES
set spares 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_c[0-9]+_} [$inst getName]]} {
    puts $flags "[$inst getName]\t[[$inst getMaster] getName]\t[expr {[$inst isDoNotTouch] ? 1 : 0}]"
    incr spares
  }
}
close $flags
file rename -force $flags_file.new $flags_file
puts "spare flags: $spares spares, $marked dont_touch cells in $database"
