# HOLD TIMER MARGIN
# Where the routed repair is the only hold repair, it reads every clock with this much
# more hold uncertainty, to cover where sign-off's timer reads less hold than the flow's.
set timer_margin 0.0
if {[info exists ::env(HOLD_TIMER_MARGIN)] && $::env(HOLD_TIMER_MARGIN) ne ""} {
  set timer_margin $::env(HOLD_TIMER_MARGIN)
  set_clock_uncertainty -hold [expr {8.0 + $timer_margin}] [all_clocks]
}

# INGRESS HOLD MARGIN
# The ingress registers must keep more hold slack than the rest, since the chip times
# these inputs with the hand-off constraints and little margin of its own. Repair reads
# their clock pins with a larger hold uncertainty, and sign-off's own stays 8 ps.
set ingress_clock_pins {}
foreach pin [get_fanout -from [get_ports {ing_valid[*] ing_key[*] ing_tag[*]}] -endpoints_only] {
  set cell [get_cells -of_objects $pin]
  if {![get_property $cell is_sequential] || [get_property $cell is_macro]} continue
  lappend ingress_clock_pins {*}[get_pins -of_objects $cell -filter "is_register_clock == 1"]
}
if {![llength $ingress_clock_pins]} {
  error "ingress_hold: no register takes the ingress inputs"
}
set_clock_uncertainty -hold [expr {8.0 + $timer_margin + $::env(INGRESS_HOLD_MARGIN)}] [lsort -unique $ingress_clock_pins]
