# expect: FAIL isolation: clamps of the RTL not in the UPF {u_clamp_parity}
set path $::env(SPOILED)/pastoral_otc.upf
set channel [open $path]
set text [read $channel]
close $channel
if {![regsub {\n\s*\{u_clamp_parity u_cc/parity_errors\}} $text {} text]} {
  error "no clamp u_clamp_parity in $path"
}
set channel [open $path w]
puts -nonewline $channel $text
close $channel
