set top $::env(TOP)
set out $::env(SYNTH_DIR)
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)

# the slow corner; macros come last, as the first library sets the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach ram $::env(RAM_MASTERS) {
    read_liberty $sram/lib/${ram}_slow_1p08V_125C.lib
}

# the technology's wires, in place of the library's wire load model
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach ram $::env(RAM_MASTERS) {
    read_lef -library $sram/lef/$ram.lef
}

set_thread_count $::env(SYNTH_THREADS)

# Clock gates and delay cells are never inferred, and scan flops come in at layout, so only the plain flop with a
# scan twin is left to the mapper.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlygate* sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf*}

# Registers stay as written, by name and value, so that the sign-off RTL check and scan can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top -parameter NPRED=$::env(NPRED) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff constraints/func.sdc

# inner stages, which guide the equivalence check
synthesize -stages $out/stages

write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_memories > $out/memories.txt
