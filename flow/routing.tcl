# ROUTING LAYERS
proc routing_layers {} {
  global signal_layers clock_layers
  set_routing_layers -signal $signal_layers -clock $clock_layers
  # Over the macro array only M5 to M7 are free, and a derate of 0.25 there
  # sent clock and table nets round the array. On run 12b's tree database,
  # with no derate above M3, setup went from -348 to -81 ps and the latest
  # clock sink from 540 to 419 ps, with M4 to M7 at 19% usage or less.
  set_global_routing_layer_adjustment $signal_layers 0.0
  # M2 and M3 are held back further for pin access, since 40,385 of run 9's
  # 62,319 violations after the first detailed-route pass were on M2.
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.35
}
