# Layout settings in the layout tool's own commands, sourced by flow/common.tcl

# Routing layers of single nets
# laypnr keeps the given nets to their own layer range, and buffers added later on them take it over.
proc keep_net_layers {nets layers} {
  if {[llength $nets] > 0} {
    set_net_routing -layers $layers $nets
  }
}

# Nets that detailed routing takes first and lets give way last
proc first_net_args {nets} {
  if {[llength $nets] == 0} {
    return {}
  }
  return [list -first_nets $nets]
}
