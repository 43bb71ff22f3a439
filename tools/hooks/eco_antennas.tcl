# Antenna diodes on the new global routes of the 1.1 edit. -spare_given keeps laypnr's repair off the nets that the
# edit leaves marked do-not-touch; without it the repair put jumpers into 322 nets of release 1.0 (run eco1-4).
repair_antennas sg13g2_antennanp -ratio_margin 30 -spare_given
