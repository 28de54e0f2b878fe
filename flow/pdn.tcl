# supply connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, pinned out on the M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.656 -pitch 21.6 -offset 4.528
# M8 at half the M9 pitch. Where the chip's bump array put a rail's west column just off the die, the west
# third of the block was fed sideways along M8, and the queue macros read 3.8% of drop at 10.8 um pitch.
# The deck caps M8 at 2.0 um wide (M8.W.5), so the straps are doubled instead.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# upper straps
# M7 straps run under every other pair of M9 straps. A via stack from M6 straight to the 1.6 um M9 strap left
# an M7 pad 1.54 um wide, beyond the deck's 0.64 um horizontal limit (M7.W.2). The default cut arrays break
# the deck's cut spacing, so V6 is set at 0.08 um pitch and V7 and V8 at 0.114 um.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid
# Every register-file macro gets M5 straps at 2.016 um, four a net across its 8.36 um width, from its M4
# rails up to the M6 straps, because the banks draw about 1.7 W/mm2. Two M7 straps a net over each macro
# take its current from M6 to M8. Without them it ran along the 0.288 um M6 straps to the nearest core
# M7 strap, up to 11 um away, and a queue macro read 4.1% of drop.
define_pdn_grid -name macros -macro -cells {fakeregfile_128x64 fakeregfile_64x64} -voltage_domains CORE \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.016 -offset 0.4
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 1.546 -pitch 4.18 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid macros -layers {M7 M8} -cut_pitch 0.114
