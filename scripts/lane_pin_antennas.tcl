# Antenna ratios of the routed top as the router's checker sees them, every pin listed

read_db $::env(TOP_DB)
check_antennas -verbose -report_file $::env(REPORT)
