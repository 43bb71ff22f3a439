# kit
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set ram_masters $::env(RAM_MASTERS)
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
foreach ram $ram_masters {
    lappend lefs $sram/lef/$ram.lef
}
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set typical_libs [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach ram $ram_masters {
    lappend slow_libs $sram/lib/${ram}_slow_1p08V_125C.lib
    lappend fast_libs $sram/lib/${ram}_fast_1p32V_m55C.lib
    lappend typical_libs $sram/lib/${ram}_typ_1p20V_25C.lib
}
set site CoreSite
set row_height 3.78
set site_width 0.48
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# layers: signals on Metal1 to Metal5, the grid on Metal5 and TopMetal1, nothing on TopMetal2
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# outline
set core_utilization 0.62
set core_aspect 2.0
set core_side_margin 10.08

# RAMs, in um from the core's south-west corner
set table_west_strip 450.0
set table_gap 20.0
set pair_gap 5.0
set record_east_strip 135.0
# Each RAM's NWell runs along its pin edge and 0.225 um past it, and a row cell's NWell reaches 0.39 um past its row;
# with 2 um the PWell between them was 1.46 um (rule NW.b1 wants 1.8), so the first row starts 2.6 um off.
set ram_halo 2.6

# scan
set scan_flop sg13g2_sdfrbpq_1
set scan_chains 16
set lockup_latch sg13g2_dllrq_1

# pins
set pin_layer_west_east Metal3
set pin_layer_north_south Metal2
set pin_length 1.0
set pin_least_pitch 0.96

# power grid
set rail_width 0.44
set strap_width 4.0
set strap_pitch 75.6
set ram_strap_width 2.0
set ram_strap_pitch 12.0
set bar_width 10.0
set bar_gap 6.0
set bar_inset 6.0
set bar_clearance 1.0
set taps_per_rail 5
# the kit's drawing grid, on which pin shapes must stand (rule topmetal1_pin_Offgrid)
set drawing_grid 0.005
set tap_length 10.0
# design current at each strap end, from the plan's grid estimate
set strap_end_current_ma 8.0
set current_density_share 0.7

# placement
set place_density 0.70
set tree_buffer sg13g2_buf_8
set tree_leaf_loads 48

# timing modes, each at the slow corner for setup and the fast one for hold
set modes {func shift capture bist}

# clock tree: IHP's fanout limit of 8 binds the tree's leaves
set cts_cluster_size 8
set cts_root_buffer sg13g2_buf_16
set cts_max_skew 0.3
# RAM clock pins are fed this far ahead of their capture flops at the slow corner
set ram_clock_buffer sg13g2_buf_8
set ram_clock_advance 0.42
set ram_clock_tolerance 0.04
set ram_clock_reach 1000.0
set ram_clock_span 250.0
set ram_clock_trials 16
# Hold repair keeps this margin over the constraints' own 50 ps. The flow's extraction reads hold within 10 ps of
# sign-off's, and the 0.1 ns first taken here padded 1,150 scan shift hops that met hold, 3.1% of cell area.
set hold_slack_margin 0.03

# fill: filler cells alone, since decap cells break the kit's rule M1.b
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}

# hand-off: the kit's one extraction scaled to the interconnect of each corner
set handoff_rc {slow 1.12 fast 0.88 typical 1.0}

# tool hooks, sourced where a stage names them
proc hook {name} {
    if {[info exists ::env(FLOW_HOOKS)]} {
        set script [file join $::env(FLOW_HOOKS) $name.tcl]
        if {[file exists $script]} {
            uplevel #0 [list source $script]
        }
    }
}
