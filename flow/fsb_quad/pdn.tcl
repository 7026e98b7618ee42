# Quad power grid: rails on M1 and M2, straps on M5 and M6, M6 straps as pins

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
# The M6 straps are the pins that the top's M7 straps land on, so their pitch
# is the quad's share of the top grid.
define_pdn_grid -name quad -voltage_domains CORE -pins M6
add_pdn_stripe -grid quad -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid quad -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid quad -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid quad -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08 \
  -extend_to_boundary
add_pdn_connect -grid quad -layers {M1 M2}
add_pdn_connect -grid quad -layers {M2 M5}
add_pdn_connect -grid quad -layers {M5 M6}

# Memories: their M4 supply bars join the M5 straps that cross them
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeregfile_128x64} -halo {1.08 0.54 1.08 0.54}
add_pdn_connect -grid memories -layers {M4 M5}
