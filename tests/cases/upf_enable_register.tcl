# expect: has 0 inputs from u_power_seq.region_reset_q_reg
set path $::env(SPOILED)/pastoral_otc.upf
set channel [open $path]
set text [read $channel]
close $channel
if {![regsub -all {u_power_seq/clamp_q} $text {u_power_seq/region_reset_q} text]} {
  error "no isolation signal u_power_seq/clamp_q in $path"
}
set channel [open $path w]
puts -nonewline $channel $text
close $channel
