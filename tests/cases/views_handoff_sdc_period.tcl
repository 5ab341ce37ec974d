# expect: FAIL sdc: sdc/pastoral_otc_scan_shift.sdc lacks clk at 10000 ps
file copy $::env(HANDOFF) $::env(SPOILED_HANDOFF)
set path $::env(SPOILED_HANDOFF)/sdc/pastoral_otc_scan_shift.sdc
set channel [open $path]
set text [read $channel]
close $channel
if {![regsub {create_clock -name clk -period 10000\.0000 } $text {create_clock -name clk -period 943.0000 } text]} {
  error "no scan-shift clk in $path"
}
set channel [open $path w]
puts -nonewline $channel $text
close $channel
