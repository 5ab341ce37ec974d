# expect: FAIL slvt
# check: slvt
read_db $::env(PLACED_ODB)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![$inst isDoNotTouch] && [regsub {_R$} $name _SL twin] && [incr swapped] % 2 == 0} {
    $inst swapMaster [$db findMaster $twin]
  }
}
write_db $::env(SPOILED_ODB)
