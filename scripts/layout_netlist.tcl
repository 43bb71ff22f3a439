source flow/settings.tcl
foreach lef $lefs {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# fill cells carry no logic
write_verilog -remove_cells $fill_cells $::env(LAYOUT_NETLIST)
