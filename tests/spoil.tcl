# Spoil a placed partition for the check's self-test

read_db $::env(PART_ODB)
set block [ord::get_db_block]
puts "Applying $::env(PART_CASE)"
source $::env(PART_CASE)
write_db $::env(PART_CASE_ODB)
