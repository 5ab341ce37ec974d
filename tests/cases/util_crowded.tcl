# expect: FAIL utilization
# check: utilization
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set flop [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R]
for {set index 0} {$index < 8000} {incr index} {
  odb::dbInst_create $block $flop spare_flop_$index
}
write_db $::env(SPOILED_ODB)
