# DATABASE
# The final database unless ODB names another.
set repository [file normalize [file join [file dirname [info script]] .. ..]]
if {[info exists ::env(ODB)] && $::env(ODB) ne ""} {
  set odb $::env(ODB)
} else {
  set odb $repository/build/flow/results/asap7/pastoral_otc/base/6_final.odb
}
if {![file exists $odb]} {
  utl::error FLW 970 "No database $odb."
}
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
  utl::error FLW 971 "The database $odb holds no block."
}

# CENSUS
# Cells are the core instances other than taps, fill and decap, which is how sign-off counts
# placed cells. The threshold voltage is the suffix of the master's name. Spare cells are
# counted among the cells and once more on their own, with their flavors.
source [file join [file dirname [info script]] .. .. flow spares.tcl]

proc square_microns { master } {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc census { block } {
  set figures [dict create cells 0 cell_area_um2 0.0 taps 0 tap_area_um2 0.0 macros 0 macro_area_um2 0.0 \
    RVT 0 LVT 0 SLVT 0 other 0 spares 0 spare_area_um2 0.0 spare_RVT 0 spare_LVT 0 spare_SLVT 0 spare_other 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
      dict incr figures macros
      dict set figures macro_area_um2 [expr {[dict get $figures macro_area_um2] + [square_microns $master]}]
    } elseif {$type eq "CORE_WELLTAP"} {
      dict incr figures taps
      dict set figures tap_area_um2 [expr {[dict get $figures tap_area_um2] + [square_microns $master]}]
    } elseif {$type eq "CORE_SPACER" || [string match ENDCAP* $type]} {
      continue
    } else {
      dict incr figures cells
      dict set figures cell_area_um2 [expr {[dict get $figures cell_area_um2] + [square_microns $master]}]
      switch -regexp -- [$master getName] {
        {_SL$} { set flavor SLVT }
        {_L$} { set flavor LVT }
        {_R$} { set flavor RVT }
        default { set flavor other }
      }
      dict incr figures $flavor
      if {[otc_is_spare $inst]} {
        dict incr figures spares
        dict incr figures spare_$flavor
        dict set figures spare_area_um2 [expr {[dict get $figures spare_area_um2] + [square_microns $master]}]
      }
    }
  }
  return $figures
}

proc figure { name value } {
  puts "$name $value"
}
