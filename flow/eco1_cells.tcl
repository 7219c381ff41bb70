# The instance names of a database, one a line.
read_db $::env(DATABASE)
set file [open $::env(OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $file [$inst getName]
}
close $file
