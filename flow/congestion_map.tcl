# global route of a placed DEF, with the flow's layers and adjustment, and its
# routing congestion per gcell written as CSV; the heat map needs the GUI, so
# this runs under openroad -gui on an offscreen display
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(MAP_DEF)
source $platform/openRoad/make_tracks.tcl

set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) 0.25
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
global_route -allow_congestion
gui::dump_heatmap Routing $::env(MAP_CSV)
