# laypnr keeps given nets to a range of routing layers with its own set_net_routing; the flow's
# clock-trunk rule calls keep_net_layers, which OpenROAD itself does not provide
proc keep_net_layers {nets layers} {
  set_net_routing -layers $layers [get_nets $nets]
}
