# Antenna faults left by the metal-only edit of 1.3, mended by laypnr with metal bridges alone, on the rerouted nets:
# -spare_given keeps it off the wires that the edit did not touch.
if {[check_antennas -report_file $out/antenna_before_repair.rpt] > 0} {
    repair_antennas -jumper_only -spare_given
    detailed_route -output_drc $out/drc_repair.rpt
}
