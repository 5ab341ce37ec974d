# expect: FAIL files: pastoral_otc_tt.spef is missing or empty
file copy $::env(HANDOFF) $::env(SPOILED_HANDOFF)
close [open $::env(SPOILED_HANDOFF)/pastoral_otc_tt.spef w]
