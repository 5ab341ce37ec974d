set L $::env(PLATFORM_DIR)/lib/NLDM
set tag $::env(TAG)
foreach vt {R L SL} {
  foreach kind {AO_ OA_ SIMPLE_} { read_liberty $L/asap7sc7p5t_${kind}${vt}VT_${tag}_nldm_211120.lib.gz }
  read_liberty $L/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
  read_liberty $L/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
}
read_liberty $L/fakeram_256x64.lib

read_db $::env(ODB)
read_spef $::env(SPEF)

# The port budgets count from the built tree, and the output loads come after the first SPEF.
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints pastoral_otc_func_cc_on.sdc]
read_spef $::env(SPEF)

puts [format "BEFORE %s setup %.1f hold %.1f" $tag [sta::worst_slack -max] [sta::worst_slack -min]]

set ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 40 -slack_max 0] {
  set pin [get_full_name [get_property $path endpoint]]
  lappend ends $pin
}
foreach pin $ends {
  set p [get_pins $pin]
  puts [format "END %s hold %.1f setup %.1f" $pin [get_property $p slack_min] [get_property $p slack_max]]
}

# TRIAL DELAY
# The new nets have no parasitics in the SPEF, so the figures after this are an estimate.
set n $::env(STAGES)
set k 0
foreach pin $ends {
  for {set i 0} {$i < $n} {incr i} {
    set p [get_pins $pin]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $p] -load_pins $p -buffer_name probe_hold_$k -net_name probe_hold_net_$k
    incr k
  }
}
foreach pin $ends {
  set p [get_pins $pin]
  puts [format "AFTER %s hold %.1f setup %.1f" $pin [get_property $p slack_min] [get_property $p slack_max]]
}
puts [format "AFTER %s setup %.1f hold %.1f" $tag [sta::worst_slack -max] [sta::worst_slack -min]]
