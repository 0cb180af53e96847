# greenfinch_dpc compact power grid: spine rails and straps as in the partition, M7
# straps over everything, M8 and M9 for power alone

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine cells and the straps above them
# The V6 and V8 cut pitches are wider than the grid builder's own, which break
# the deck's via spacing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
# M8 and M9 carry nothing else, and M9 is thin (0.4 ohm a square), so their
# straps are as wide as the layers allow (2 um) and dense. At a 7.2 um pitch
# every 16 um bump pad lands on one or two of its own rail's straps.
# Straps of 1.6 um every 25 um dropped 3.3% in the spine.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: the M7 straps land on each one's M6 grid
# The spine's M6 straps stop 1.5 um short of the partitions. Ended 0.1 um
# from a pin edge, they left the router no way onto the partition pins beside
# them, and detailed routing never converged there.
define_pdn_grid -name partitions -macro -cells corrector -voltage_domains CORE -halo 1.5
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# Register files: M5 straps pick up their M4 supply bars
define_pdn_grid -name register_files -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
