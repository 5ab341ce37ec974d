# expect: outside the fixed outline
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# The die of F12, before the outline was fixed.
set width [ord::microns_to_dbu 230.58]
set height [ord::microns_to_dbu 117.45]
set rect [odb::Rect]
$rect init 0 0 $width $height
$block setDieArea $rect
write_db $::env(SPOILED_ODB)
