# routing layers of single nets, which OpenROAD sets only for all clock or all signal nets
proc keep_net_layers {names range} {
    set_net_routing -layers $range {*}$names
}
