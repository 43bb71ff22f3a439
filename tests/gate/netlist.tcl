# gate-level netlist of a layout: openroad -exit tests/gate/netlist.tcl, with LAYOUT_DEF and NETLIST_OUT set
source [file join [file dirname [info script]] .. .. flow settings.tcl]
foreach lef $lefs {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
write_verilog $::env(NETLIST_OUT)
