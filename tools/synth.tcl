# gatesyn tools/synth.tcl threads=N top=NAME sdc=FILE out=DIR [behind_gates=no] files..
# LIBERTY (standard cells, slow corner) and MACRO_LIBERTY come from the environment.

set sources {}
foreach word $argv {
    if {[regexp {^(\w+)=(.*)$} $word -> key value]} {
        set option($key) $value
    } else {
        lappend sources $word
    }
}
set top $option(top)
set out $option(out)
file mkdir $out
set_thread_count $option(threads)

# libraries
# The standard cells come first, since the first library sets the units (ps, fF).
read_liberty {*}$env(LIBERTY)
if {[info exists env(MACRO_LIBERTY)] && $env(MACRO_LIBERTY) ne ""} {
    read_liberty {*}$env(MACRO_LIBERTY)
}

# cells left to layout or without a scan twin
# Only DFFHQN has an SDFH twin, so every other flop is barred. The xp sizes crowd the pins of the rows.
# The one clock gate that synthesis may add is the RVT ICGx1; the RTL's own gates are instantiated.
set_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFASRHQN*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
    SDF*_ASAP7_75t_* ICGx[2-9]*_ASAP7_75t_* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# registers as written
# Sign-off pairs the netlist's registers with the RTL's by name and value, so none may be joined,
# dropped as constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates on enable registers
# Registers that share an enable, eight bits or more, get an ICGx1 in place of their hold multiplexers.
# The gates' test enables are tied low here and joined to scan_en in the layout's scan stage. With
# behind_gates=no, registers behind one of the RTL's gates get none: a second gate in series deepens
# that branch of the tree and saves little where the first is mostly shut.
set gating_options {-cells ICGx1_ASAP7_75t_R -min_bits 8}
if {[info exists option(behind_gates)] && $option(behind_gates) eq "no"} {
    lappend gating_options -not_behind_gates
}
set_clock_gating {*}$gating_options

read_rtl -top $top {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff $option(sdc)

# margin for placement
# Reg-to-reg paths are built 5% longer than the constraints say, for the wires and repairs to come.
set_layout_estimate -figures {derate 0.05}

synthesize -effort high -stages $out/stages
write_hints $out/hints
report_results
write_netlist $out/$top.v
report_cell_usage -flat > $out/cells.rpt
report_results > $out/results.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
