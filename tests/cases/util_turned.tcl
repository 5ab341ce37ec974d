# expect: long axis south to north
# check: utilization
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set turned [odb::Rect]
$turned init 0 0 [$die dy] [$die dx]
$block setDieArea $turned
write_db $::env(SPOILED_ODB)
