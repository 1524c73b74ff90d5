# Slice power grid

source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/pdn.tcl
load_stage floorplan {slow}

# Tie every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails, M5 columns and M6 rows; the M6 rows are the slice's supply pins.
# The M5 pitch of 2.16 um puts a column over every short row beside a memory,
# where the 5.4 um pitch left clock buffers at the end of long M1 rails. The
# M6 rows stand every 2.7 um: at 5.4 um the slice's clock cells saw up to
# 0.464% of drop (both rails) in the power virus, and sign-off's IR of the top,
# which feeds a slice's whole current into its M6 rows at the slice's middle,
# read its drop at the slices' pins with half as many rows to spread it.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 \
  -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the memories' M4 rails to the M5 columns that cross them. The halo
# matches the floorplan's row cut, so that the rails of the rows above and
# below a column stay whole.
define_pdn_grid -name memories -macro -voltage_domains CORE \
  -cells {fakeram_256x128 fakeregfile_128x64} -halo {2.0 1.5 2.0 1.5}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Keep logic out of the edge rows wherever their outer rail lacks via stacks.
# The south and north pin rows on M5 take the columns' ends at the die's edge,
# so pdngen leaves the rail there without stacks for up to 19 um, and in the
# power virus the header registers standing on it saw 0.765% of drop on VSS,
# against at most 0.25% on every other rail.
block_unfed_edge_rows 2.16

save_stage pdn
