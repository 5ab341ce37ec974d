# expect: FAIL connections: 1 supply pins off their domain's supply: {u_cc.u_check.
set path $::env(SPOILED)/pastoral_otc_pg.v
set channel [open $path]
set text [read $channel]
close $channel
if {![regsub {(\n\s*\S+ \\u_cc\.u_check\.[^;]*?\.VDD\()VDD_CC\)} $text {\1VDD)} text]} {
  error "no cell of u_cc.u_check on VDD_CC in $path"
}
set channel [open $path w]
puts -nonewline $channel $text
close $channel
