source [file join [file dirname [info script]] bumps.tcl]

set block [ord::get_db_block]

# CORE AND ROWS
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_middle_y [expr {($core_bottom + $core_top) / 2.0}]

set site [[lindex [$block getRows] 0] getSite]
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]

# Macros sit on a 2.16 um grid, where rows (0.27) and M4 tracks (0.048) meet, so that
# every macro pin lies on a track.
set macro_grid 2.16

proc snap { value origin step } {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# MACRO SIZE
set macro_master [[ord::get_db] findMaster fakeram_256x64]
set macro_width [ord::dbu_to_microns [$macro_master getWidth]]
set macro_height [ord::dbu_to_microns [$macro_master getHeight]]

# PD_CC REGION
# The region is centred on the VDD_CC bump sites. Across it stand the ownership macros in
# one row: two facing pairs, each with a compare channel between its pins.
set pin_channel 15.0
set back_gap 2.0
set region_edge 2.0
set region_width [expr {4 * $macro_width + 2 * $pin_channel + $back_gap + 2 * $region_edge}]
set region_height 70.0
set min_channel 15.0

set cc_sites {}
for {set row 0} {$row < [llength $bump_nets]} {incr row} {
  set nets [lindex $bump_nets $row]
  for {set column 0} {$column < [llength $nets]} {incr column} {
    if {[lindex $nets $column] eq "VDD_CC"} {
      lappend cc_sites [list \
        [expr {[lindex $bump_origin 0] + $column * $bump_pitch}] \
        [expr {[lindex $bump_origin 1] + $row * $bump_pitch}]]
    }
  }
}
if {[llength $cc_sites] != 4} {
  utl::error FLW 901 "The bump map holds [llength $cc_sites] VDD_CC sites, not a block of four."
}

set cc_xs [lsort -real [lmap point $cc_sites {lindex $point 0}]]
set cc_ys [lsort -real [lmap point $cc_sites {lindex $point 1}]]
set cc_middle_x [expr {([lindex $cc_xs 0] + [lindex $cc_xs end]) / 2.0}]
set cc_middle_y [expr {([lindex $cc_ys 0] + [lindex $cc_ys end]) / 2.0}]

set region_left [snap [expr {$cc_middle_x - $region_width / 2.0}] $core_left $site_width]
set region_right [snap [expr {$region_left + $region_width}] $core_left $site_width]
# The fence's lower and upper edges lie on VSS rails, every second row line, since the rows
# on either side share a rail there and only VSS is common to both domains.
set region_bottom [snap [expr {$cc_middle_y - $region_height / 2.0}] $core_bottom [expr {2 * $row_height}]]
set region_top [snap [expr {$region_bottom + $region_height}] $core_bottom [expr {2 * $row_height}]]

if {$region_bottom - $core_bottom < $min_channel || $core_top - $region_top < $min_channel} {
  utl::error FLW 902 "PD_CC leaves less than $min_channel um of AON channel above or below it."
}
foreach point $cc_sites {
  lassign $point x y
  set half [expr {$bump_size / 2.0}]
  if {$x - $half < $region_left || $x + $half > $region_right
      || $y - $half < $region_bottom || $y + $half > $region_top} {
    utl::error FLW 903 "The VDD_CC bump at ($x, $y) is not over PD_CC."
  }
}

# The core rows are made again around the domain, so that PD_CC has rows of its own with
# a gap to its neighbours, and its rails don't run on into the AON rows. The domain reaches
# half a row past its outer rails, so that those rails belong to its grid alone and keep
# their vias, and the AON rows next to them are cut back.
set rail_margin [expr {$row_height / 2.0}]
create_voltage_domain PD_CC -area [list $region_left [expr {$region_bottom - $rail_margin}] \
  $region_right [expr {$region_top + $rail_margin}]]
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

set region [$block findRegion PD_CC]
$region setRegionType EXCLUSIVE
set group [$block findGroup PD_CC]

# The macros join the group too, so that global placement keeps the region's cells off them.
# They leave it before detailed placement, which would try to move them.
set cc_count 0
foreach inst [$block getInsts] {
  if {[regexp {^u_cc[./]} [$inst getName]]} {
    $group addInst $inst
    incr cc_count
  }
}
if {$cc_count == 0} {
  utl::error FLW 904 "No instance of u_cc was found for PD_CC."
}
utl::info FLW 905 "PD_CC at ($region_left, $region_bottom) ($region_right, $region_top) holds $cc_count instances."

# MACRO QUERY
proc find_ways { pattern } {
  set ways {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"
        && [regexp $pattern [$inst getName] -> way]} {
      lappend ways [list $way [$inst getName]]
    }
  }
  if {[llength $ways] != 4} {
    utl::error FLW 906 "Found [llength $ways] macros for $pattern, not 4."
  }
  return [lmap entry [lsort -integer -index 0 $ways] {lindex $entry 1}]
}

# PAGE-TLB MACROS
# Two columns of two in the west half. The west column is mirrored, so that both columns
# face the tag compare and way select between them.
set ingress_strip 10.0
set compare_channel 20.0
set stack_gap 4.32

set tlb_ways [find_ways {^u_page_tlb[./]u_way([0-3])[./]u_ram$}]
set west_x [snap [expr {$core_left + $ingress_strip}] $core_left $site_width]
set east_x [snap [expr {$west_x + $macro_width + $compare_channel}] $core_left $site_width]
set lower_y [snap [expr {$core_middle_y - $stack_gap / 2.0 - $macro_height}] 0 $macro_grid]
set upper_y [expr {$lower_y + $macro_height + $stack_gap}]

place_macro -macro_name [lindex $tlb_ways 0] -location [list $west_x $lower_y] -orientation MY
place_macro -macro_name [lindex $tlb_ways 1] -location [list $west_x $upper_y] -orientation MY
place_macro -macro_name [lindex $tlb_ways 2] -location [list $east_x $lower_y] -orientation R0
place_macro -macro_name [lindex $tlb_ways 3] -location [list $east_x $upper_y] -orientation R0

# OWNERSHIP MACROS
# One row across PD_CC: mirrored, plain, mirrored, plain. The walker sits north of the row
# and the check stage south of it.
set own_ways [find_ways {^u_cc[./]u_own_cache[./]u_way([0-3])[./]u_ram$}]
set row_y [snap [expr {($region_bottom + $region_top - $macro_height) / 2.0}] 0 $macro_grid]
set x [expr {$region_left + $region_edge}]
foreach name $own_ways orientation {MY R0 MY R0} gap [list $pin_channel $back_gap $pin_channel 0] {
  place_macro -macro_name $name -location [list [snap $x $core_left $site_width] $row_y] -orientation $orientation
  set x [expr {$x + $macro_width + $gap}]
}

# PINS
# Ingress west, egress east, the sector read port north, and APB, power handshake, test,
# clocks and resets south. Each interface keeps its bus order along its edge.
proc ports_by_prefix { prefixes } {
  set names {}
  foreach prefix $prefixes {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[regexp "^${prefix}(\\\[(\\d+)\\\])?\$" [$bterm getName] -> bus index]} {
        lappend bits [list [expr {$index eq "" ? 0 : $index}] [$bterm getName]]
      }
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

set west_ports [ports_by_prefix {in_valid in_ready in_va in_tag in_td in_access}]
set east_ports [ports_by_prefix {out_valid out_ready out_pa out_tag out_key out_status}]
set north_ports [ports_by_prefix {mem_req_valid mem_req_ready mem_req_addr mem_req_id
  mem_rsp_valid mem_rsp_id mem_rsp_err mem_rsp_data}]
set south_ports [ports_by_prefix {clk rst_n pclk presetn apb_psel apb_penable apb_pwrite
  apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr apb_irq pwr_cc_req pwr_cc_ack
  test_mode scan_en scan_in scan_out mbist_start mbist_done mbist_fail}]

set placed [concat $west_ports $east_ports $north_ports $south_ports]
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    utl::error FLW 907 "Port [$bterm getName] has no edge in the floorplan."
  }
}

# The west and east ports keep 15 um clear of the corners. The north and south ports span
# the centre, from the east page-TLB column to the east edge of PD_CC, over the sector port,
# the miss queue and the control logic.
set side_low [expr {$core_bottom + 15.0}]
set side_high [expr {$core_top - 15.0}]

set_io_pin_constraint -region left:$side_low-$side_high -pin_names $west_ports -group -order
set_io_pin_constraint -region right:$side_low-$side_high -pin_names $east_ports -group -order
set_io_pin_constraint -region top:$east_x-$region_right -pin_names $north_ports -group -order
set_io_pin_constraint -region bottom:$east_x-$region_right -pin_names $south_ports -group -order
place_pins -hor_layers M4 -ver_layers M5
