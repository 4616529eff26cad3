source [file join [file dirname [info script]] setup.tcl]
read_stage 5_place
set block [ord::get_db_block]
set reports $results/reports
file mkdir $reports

# Each check must stop the flow on a fault put into the placed top.
proc expect_failure {fault script} {
    if {![catch {uplevel #0 $script} message]} {
        error "no check failed on $fault"
    }
    utl::report "$fault: $message"
}

# a constraint naming no object
set sdc $results/faulty.sdc
file copy -force $::env(SDC) $sdc
set stream [open $sdc a]
puts $stream "set_false_path -from \[get_ports no_such_port\]"
close $stream
expect_failure "unmatched constraint" [list read_constraints $sdc]

# an output without a delay
unset_output_delay -clock clk [get_ports nco_valid]
expect_failure "unconstrained output" [list check_constrained $reports/faulty_unconstrained.rpt]
read_constraints $::env(SDC)

# a partition moved off the tracks, then onto its neighbour
set partition [$block findInst u_corr1]
lassign [$partition getOrigin] x y
$partition setPlacementStatus PLACED
$partition setOrigin [expr {$x + 1}] $y
expect_failure "partition off the tracks" check_macros
$partition setOrigin [expr {$x - 11880}] $y
expect_failure "partitions overlapping" check_macros
$partition setOrigin $x $y
$partition setPlacementStatus FIRM
check_macros

# a cell without its supply
set cell [lindex [lmap inst [$block getInsts] { expr {[[$inst getMaster] getType] eq "CORE" ? $inst : [continue]} }] 0]
set supply [$cell findITerm VDD]
set net [$supply getNet]
$supply disconnect
expect_failure "floating supply pin" check_supplies
$supply connect $net
check_supplies

utl::report "every check failed on its fault"
