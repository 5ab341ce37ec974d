# Instances of PD_CC in the final database, which the cone copy reads as the region's.
read_db $::env(OTC_ECO_START)
set stream [open $::env(OTC_ECO_REGION) w]
foreach inst [[[ord::get_db_block] findGroup PD_CC] getInsts] {
  puts $stream [$inst getName]
}
close $stream
