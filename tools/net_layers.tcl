# Routing layers of single nets, for the antenna ECO stage

# Proc to keep nets to a range of routing layers; the ways into their pins may leave it
proc keep_net_layers {nets layers} {
  set_net_routing -layers $layers $nets
}
