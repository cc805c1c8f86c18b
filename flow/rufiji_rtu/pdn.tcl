add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# top column, spine and channels: rails and M5/M6 straps at the stock pitch, under an M8/M9 mesh over the whole L
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M8 sits where its stacked vias down to M5 miss the other net's M6 straps: at an offset of 2.0
# each VDD M8 strap lay over a VSS M6 strap, pdngen made no VDD via from M5 to M8, and the spine's and
# channels' VDD grids were left unjoined (PSM-0069). Counted from the die's lower edge, modulo the
# M6 pitch of 5.4 um, VSS M6 lies at 1.45 to 1.74 um and VDD M6 at 1.83 to 2.12 um; at an offset
# of 4.12, VDD M8 lies at 2.2 to 3.8 um and VSS M8 at 0.0 to 1.6 um, clear of the other net.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.12
# M9 is thin (0.4 ohm a square at sign-off): with straps of 1.6 um every 10.8 um, the sign-off of
# run top-12 read 3.67% of drop on VSS inside slice 0. They are now 1.8 um every 6.0 um (the
# widest under the deck's 2 um, with 1.2 um between the nets).
add_pdn_stripe -grid top -layer M9 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The stock via arrays between M6 and M7 and between M8 and M9 break the cut spacing rules,
# so the stacks through them get a wider cut pitch. M5 and M8 cross, where M6 and M8 would not.
# A stack's M6 and M7 pads span the array: over a whole 1.6 um M8 strap they were 1.54 um tall,
# against the deck's 0.64 um width limit (M6.W.2 and M7.W.2 in top-13's GDS), so the arrays
# stop at four rows and columns.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.114 -max_rows 4 -max_columns 4
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices: their M6 supply straps meet the M9 straps through stacked vias. The wide M6-M7 rule
# is meant for M7 straps and overlaps its bar cuts at this pitch, so plain cuts are used.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells rtu_slice -orient {R0 MX}
add_pdn_connect -grid slice -layers {M6 M9} -cut_pitch 0.114 -max_rows 4 -max_columns 4 -dont_use_vias {M7_M6widePWR1p152}

# The top's M8 stops at the slices, whose grid holds the layers of its via stacks, so without
# these straps the current from a bump spreads sideways over a slice only in the slice's M6.
add_pdn_stripe -grid slice -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.12
add_pdn_connect -grid slice -layers {M8 M9} -cut_pitch 0.114
