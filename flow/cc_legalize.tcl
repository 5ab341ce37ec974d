# TWO-STEP LEGALIZATION AROUND PD_CC
# The stock legalizer places a fence's cells one by one near where global placement left
# them, but as soon as one of them finds no free site within the search window it throws
# all of them out and packs them again from the fence's corners towards its middle. With
# PD_CC that happened on every run: its cells went to the fence's edges at 95% density,
# up to 47 um from their places, and the compare channels were emptied (P7: +20.5 ps before
# legalization, -192.9 ps after it).
#
# Here each side is legalized in a step of its own, with the plain nearest-site search:
#  1. The region's cells, with the group parted from its fence for the step and the core
#     outside the fence blocked, while every other cell stands fixed where it is.
#  2. Every other cell, with the fence back and the region's cells fixed.
# Each cell then moves only to the nearest free site on its own side of the fence.

proc otc_legalize { args } {
  set block [ord::get_db_block]
  set region [$block findRegion PD_CC]
  set group [$block findGroup PD_CC]
  set fence [lindex [$region getBoundaries] 0]
  set fx0 [$fence xMin]; set fy0 [$fence yMin]; set fx1 [$fence xMax]; set fy1 [$fence yMax]

  set members {}
  set others {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed] || ![$inst isPlaced]} {
      continue
    }
    if {[$inst getGroup] eq $group} {
      lappend members $inst
    } elseif {[$inst getGroup] eq "NULL"} {
      lappend others $inst
    }
  }

  # Step 1: the region's cells alone, inside the fence.
  foreach inst $others {
    $inst setPlacementStatus FIRM
  }
  $region removeGroup $group
  set core [$block getCoreArea]
  set blockages {}
  foreach box [list \
      [list [$core xMin] [$core yMin] $fx0 [$core yMax]] \
      [list $fx1 [$core yMin] [$core xMax] [$core yMax]] \
      [list $fx0 [$core yMin] $fx1 $fy0] \
      [list $fx0 $fy1 $fx1 [$core yMax]]] {
    lassign $box x0 y0 x1 y1
    if {$x1 > $x0 && $y1 > $y0} {
      lappend blockages [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    }
  }
  set status [catch {::otc_stock_detailed_placement {*}$args} message]

  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  $region addGroup $group
  foreach inst $others {
    $inst setPlacementStatus PLACED
  }
  if {$status} {
    error "Legalization of PD_CC's [llength $members] cells failed: $message"
  }

  # Step 2: every other cell, outside the fence.
  foreach inst $members {
    $inst setPlacementStatus FIRM
  }
  set status [catch {::otc_stock_detailed_placement {*}$args} message]
  foreach inst $members {
    $inst setPlacementStatus PLACED
  }
  if {$status} {
    error "Legalization outside PD_CC failed: $message"
  }
  utl::info FLW 970 "Legalized [llength $members] cells of PD_CC and [llength $others] others in two steps."
}
