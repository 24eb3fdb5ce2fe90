# Slice power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
# The banks' array supply has no pin of its own on the slice and joins the core supply.
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal1 straps are the slice's supply pins, which the top joins from TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.4 -offset 12.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Bank grids
# Metal5 straps cross the banks' upright Metal4 supply pins and reach up to TopMetal1.
define_pdn_grid -name bank -macro -cells $bank_master -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid bank -layer Metal5 -width 2.0 -pitch 20.0 -offset 8.0
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}

pdngen
