# routing layers of single nets, which OpenROAD sets only for all clock or all signal nets
proc keep_net_layers {names range} {
    set_net_routing -layers $range {*}$names
}

# setup repair of failing paths alone, where a repair of every path would resize cells for area
proc repair_failing_setup {} {
    repair_timing -setup -few_cells
}

# the warning that a swap puts in a cell under dont_use, off while a stage swaps on purpose
proc quiet_dont_use_swaps {quiet} {
    if {$quiet} {
        suppress_message LPN 157
    } else {
        unsuppress_message LPN 157
    }
}
