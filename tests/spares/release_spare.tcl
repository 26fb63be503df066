# One spare cell released

# Writes PMR_OUT: the database PMR_DB with its first spare cell set back
# from FIRM to PLACED, as if the spares had not been fixed after their
# legalization
read_db $::env(PMR_DB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    puts "release_spare: [$inst getName] set PLACED"
    write_db $::env(PMR_OUT)
    exit 0
  }
}
puts "release_spare: no spare cell found"
exit 1
