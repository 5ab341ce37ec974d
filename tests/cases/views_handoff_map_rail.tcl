# expect: FAIL maps: ir/drop.txt gives no worst drop of VSS
file copy $::env(HANDOFF) $::env(SPOILED_HANDOFF)
set path $::env(SPOILED_HANDOFF)/ir/drop.txt
set channel [open $path]
set text [read $channel]
close $channel
if {![regsub -line {^VSS .*\n} $text {} text]} {
  error "no VSS row in $path"
}
set channel [open $path w]
puts -nonewline $channel $text
close $channel
