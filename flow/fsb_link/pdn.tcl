# Top power grid, joined down to the quads' supply pins

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Band cells and the mesh, with the M9 straps as the pins for the bumps
# Every layer from M5 up has straps of its own and joins only the layers next
# to it. A via stack over two layers leaves pads as wide as the wider strap,
# which breaks the maximum width of M6 and M7, and pdngen's own via arrays
# above M5 break the cut spacing rules, so V6 and up get a wider cut pitch.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.16
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 1.0 -pitch 10.8 -offset 7.56
# M8 and M9 carry no signals, and most of the drop over the quads is the
# spread of each bump's current along them. So both get a strap pair every
# 5.4 um, half the pitch of M6 and M7, with straps of 1.6 um under the
# deck's 2 um maximum width.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.16
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.16
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Quads: the M7 straps land on their M6 pins
define_pdn_grid -name quads -voltage_domains CORE -macro -cells fsb_quad -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid quads -layers {M6 M7} -cut_pitch {0.08 0.08}
