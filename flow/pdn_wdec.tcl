add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# strips: rails on M1 and M2 and M5 straps, fed from the M8 and M9 mesh by stacked vias, so that
# the north strip keeps M6 free for the crossbar. The M9 pitch is under the bump pad's 16 um, so
# that every pad lands on a strap of its own rail.
# M8 repeats every 10 um, so that each strip has straps of both rails near its edge next to the
# slices; at a 20 um pitch the M5 straps fed the south strip's northern rows from one end only.
# The offset keeps every M8 strap, and so every stack down to M5, over 2 um from the slices'
# south and north edges, where their pins are reached; a stack on the edge shorted the pin wires.
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.0 -offset 6.9
# M9 repeats every 5.4 um, so that each bump pad covers three straps of its rail; at 10 um the
# middle of the slices between bump rows dropped 2.60% against the 2.5% of the top's share. M9 is
# above the routing layers, so the change leaves placement and routing as they were.
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stack from M5 to M8 takes the deck's V6 spacing (45 nm) by its cut pitch, and at most seven
# rows, so that its M6 pad stays under the 640 nm that M6 may be wide.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices: M7 straps join their M6 supply pins to the M8 mesh
# V6 cuts from the default array stand too close for the deck, so they get a wider pitch.
define_pdn_grid -name slices -macro -cells wdec_slice -halo {0 0 0 0}
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.2 -pitch 10.8 -offset 2.0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}
