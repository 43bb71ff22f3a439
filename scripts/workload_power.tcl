# power of one simulated run on a layout at the typical corner: openroad -exit scripts/workload_power.tcl, with
# LAYOUT_DEF, VIEWS_DIR (netlist and parasitics of the layout), POWER_MODE, ACTIVITY (the run's SAIF, taken at
# bcr_tb/dut) and POWER_FILE set
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set views $::env(VIEWS_DIR)
set top $::env(TOP)
set activity $::env(ACTIVITY)
set covered_min 0.95

read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach ram $::env(RAM_MASTERS) {
    read_liberty $sram/lib/${ram}_typ_1p20V_25C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach ram $::env(RAM_MASTERS) {
    read_lef $sram/lef/$ram.lef
}
read_def $::env(LAYOUT_DEF)
read_spef $views/$top.spef

# Port budgets play no part in power, so the SDC is read as before the tree.
set ::clock_tree_built 0
read_sdc constraints/$::env(POWER_MODE).sdc

# Before the tree is built, a clock net drives thousands of pins and its slew is far off the cells' tables, so the
# clocks stay ideal with the tree's slew.
set widest 0
foreach net [sta::find_all_clk_nets] {
    set widest [expr {max($widest, [llength [$net getITerms]])}]
}
if {$widest > 64} {
    set_clock_transition 0.15 [all_clocks]
    set clocks "ideal, 0.15 ns transition, since a clock net drives $widest pins"
} else {
    set_propagated_clock [all_clocks]
    set clocks propagated
}

if {![file exists $activity]} {
    error "workload_power: $activity is missing"
}
read_saif -scope bcr_tb/dut $activity

# The run records each net of the flat netlist once, where read_saif looks for instance pins alone, so every net's
# activity is set on its driver.
set file [open $activity]
set text [read $file]
close $file
if {![regexp {\(TIMESCALE\s+(\d+)\s*(\w+)\)} $text -> scale unit] || ![regexp {\(DURATION\s+(\d+)\)} $text -> duration]} {
    error "workload_power: $activity has no timescale or duration"
}
set unit_ns [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]
set duration_ns [expr {$duration * $scale * $unit_ns}]
set start [string first "(INSTANCE dut" $text]
if {$start < 0} {
    error "workload_power: $activity has no instance dut"
}
set end [string first "(INSTANCE " $text [expr {$start + 1}]]
set nets 0
set found 0
set driven 0
set section [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
foreach {line name low high toggles} [regexp -all -inline -line \
        {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)$} $section] {
    incr nets
    set net [get_nets -quiet [string map {\\ {}} $name]]
    if {![llength $net]} continue
    incr found
    set duty [expr {$low + $high > 0 ? double($high) / ($low + $high) : 0.5}]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        sta::set_power_pin_activity $pin [expr {$toggles / ($duration_ns * 1e-9)}] $duty
        incr driven
    }
}
unset text section
puts "workload_power: $driven drivers set from $found of the run's $nets nets"

# share of the netlist's nets that the run covers
set all_nets [llength [get_nets -hierarchical *]]
set share [expr {double($found) / max(1, $all_nets)}]

with_output_to_variable text {report_power -digits 6}
puts $text
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> watts]} {
    error "workload_power: can't read the total power"
}
puts [format "workload_power: %.3f mW, %.1f%% of the nets covered by %s, clocks %s" [expr {$watts * 1e3}] \
    [expr {100 * $share}] $activity $clocks]
if {$share < $covered_min} {
    puts "workload_power: the run covers under [expr {round(100 * $covered_min)}]% of the nets; check its netlist and scope"
    exit 1
}
set file [open $::env(POWER_FILE) w]
puts $file "power_mw [format %.3f [expr {$watts * 1e3}]]"
puts $file "activity $activity"
puts $file "nets_covered [format %.3f $share]"
puts $file "clocks $clocks"
close $file
