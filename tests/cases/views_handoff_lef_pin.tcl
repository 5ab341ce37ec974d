# expect: FAIL lef: pins missing {in_valid}
file copy $::env(HANDOFF) $::env(SPOILED_HANDOFF)
set path $::env(SPOILED_HANDOFF)/pastoral_otc.lef
set channel [open $path]
set text [read $channel]
close $channel
if {![regsub {\n  PIN in_valid\n.*?\n  END in_valid\n} $text "\n" text]} {
  error "no pin in_valid in $path"
}
set channel [open $path w]
puts -nonewline $channel $text
close $channel
