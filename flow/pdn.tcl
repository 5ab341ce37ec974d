source [file join [file dirname [info script]] bumps.tcl]

set block [ord::get_db_block]
set region [$block findRegion PD_CC]
set region_box [lindex [$region getBoundaries] 0]
set region_left [ord::dbu_to_microns [$region_box xMin]]
set region_bottom [ord::dbu_to_microns [$region_box yMin]]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

# SUPPLY CONNECTIONS
# Kept cells (macros, clamps, clock gates) are dont_touch, which also bars supply connections.
# The mark is lifted while the supplies are joined.
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept $inst
    $inst setDoNotTouch false
  }
}
add_global_connection -net VDD_CC -inst_pattern {^u_cc[./].*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
source [file join [file dirname [info script]] cc_supply.tcl]
foreach inst $kept {
  $inst setDoNotTouch true
}

set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name CC -region PD_CC -power VDD_CC -ground VSS

# STRAPS
# Width and pitch of each rail pair, in um. Below M8 the pairs are spread evenly at about 2.7 um,
# which keeps the M1 rails between two via stacks short, and M7 stays within the widths
# that its table allows. M8 and M9 lie on a 6 um pitch, which divides the 48 um bump pitch,
# aligned to the bump sites, so that every 16 um pad covers two or three straps of each
# rail of its pair. M8 is at most 2 um wide.
set straps [dict create \
  M5 {0.216 2.736} \
  M6 {0.288 2.7} \
  M7 {0.544 2.7} \
  M8 {2.0 6.0} \
  M9 {2.0 6.0}]

# An offset places the centre of the first power strap a quarter pitch before a bump site.
proc top_offset { site area_start pitch } {
  set first [expr {$site - $pitch / 4.0}]
  return [expr {fmod(fmod($first - $area_start, $pitch) + $pitch, $pitch)}]
}

# Both grids are alike from the M1 rails to M9. Only the domain and the area that the
# offsets count from differ.
# M5 ON THE M3 TRACKS
# Each M5 strap stands on a via stack down to the M2 rails every 0.54 um, whose M3 pad is 0.198 um
# wide. Off the track grid, the pad left a wire on the next M3 track 15 or 3 nm from it, against
# 18, and F5R's second routing pass left 1,155 such violations. A pad whose left edge lies three
# quarters of a pitch past a track keeps 18 nm to both neighbours. So each strap's centre is moved
# to 27 nm past a multiple of the 36 nm pitch, and the pair pitch is 76 tracks (2.736 um) so that
# both straps of a pair keep that place.
proc m5_offset { left offset } {
  set centre [expr {round(($left + $offset) * 1000)}]
  set shift [expr {(27 - $centre) % 36}]
  return [expr {$offset + $shift / 1000.0}]
}

proc add_grid { name domain straps left bottom bump_origin extension } {
  define_pdn_grid -name $name -voltage_domains $domain -pins {M9}
  add_pdn_stripe -grid $name -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $name -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  lassign [dict get $straps M5] width pitch
  add_pdn_stripe -grid $name -layer M5 -width $width -spacing [expr {$pitch / 2.0 - $width}] \
    -pitch $pitch -offset [m5_offset $left 0.3] {*}$extension
  foreach layer {M6 M7} offset {0.513 1.0} {
    lassign [dict get $straps $layer] width pitch
    add_pdn_stripe -grid $name -layer $layer -width $width -spacing [expr {$pitch / 2.0 - $width}] \
      -pitch $pitch -offset $offset {*}$extension
  }
  foreach layer {M8 M9} site [lreverse $bump_origin] start [list $bottom $left] {
    lassign [dict get $straps $layer] width pitch
    add_pdn_stripe -grid $name -layer $layer -width $width -spacing [expr {$pitch / 2.0 - $width}] \
      -pitch $pitch -offset [top_offset $site $start $pitch] -starts_with POWER
  }
  add_pdn_connect -grid $name -layers {M1 M2}
  add_pdn_connect -grid $name -layers {M2 M5}
  add_pdn_connect -grid $name -layers {M5 M6}
  add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $name -layers {M7 M8}
  add_pdn_connect -grid $name -layers {M8 M9} -cut_pitch 0.114
}

# CORE AND PD_CC GRIDS
# The straps of PD_CC run out to the fence, half a row past its outer rails, so that those
# rails keep their vias.
add_grid core CORE $straps $core_left $core_bottom $bump_origin {}
add_grid cc CC $straps $region_left $region_bottom $bump_origin -extend_to_boundary

# MACRO GRIDS
# The macros' M4 rails meet the M5 straps above them. Instances are named by anchored
# patterns, since tie cells take the names of the macros that they feed.
set core_macros {}
set cc_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box xMin] >= [$region_box xMin] && [$box xMax] <= [$region_box xMax]
        && [$box yMin] >= [$region_box yMin] && [$box yMax] <= [$region_box yMax]} {
      lappend cc_macros ^[$inst getName]\$
    } else {
      lappend core_macros ^[$inst getName]\$
    }
  }
}
set halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
define_pdn_grid -name core_macros -macro -instances $core_macros -voltage_domains CORE -halo $halo
add_pdn_connect -grid core_macros -layers {M4 M5}
define_pdn_grid -name cc_macros -macro -instances $cc_macros -voltage_domains CC -halo $halo
add_pdn_connect -grid cc_macros -layers {M4 M5}
