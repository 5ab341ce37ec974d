# expect: FAIL macros
# check: size
read_db $::env(PLACED_ODB)
odb::dbInst_destroy [[ord::get_db_block] findInst u_cc.u_own_cache.u_way2.u_ram]
write_db $::env(SPOILED_ODB)
