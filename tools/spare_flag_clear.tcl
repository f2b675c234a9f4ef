read_db $::env(ODB_FILE)

# ONE SPARE UNPROTECTED
set inst [[ord::get_db_block] findInst $::env(SPARE)]
if {$inst eq "NULL" || ![$inst isDoNotTouch]} {
  error "spare flags: $::env(SPARE) is missing or not dont_touch in $::env(ODB_FILE)"
}
$inst setDoNotTouch 0
write_db $::env(COPY_FILE)
puts "spare flags: $::env(SPARE) dont_touch cleared in $::env(COPY_FILE)"
