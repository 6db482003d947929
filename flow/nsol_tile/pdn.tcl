# nsol_tile power grid
# Sized for 3% static drop per rail at TT (21 mV) with the macros at 1.5 mW each (3 mW for the
# 64x256) and about 220 mW for the standard cells (report_power at TT with an activity of 0.15
# on every net, most of it in the flops' clock pins), 0.36 A per rail. Each rail is fed from
# chip bumps on M9 every 50 um, so M8 and M9 are dense: signals stop at M7.

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails on M1 and M2, M5 straps across the macros to pick up their M4 pins, M6 and M7
# straps, and the chip grid on M8 and M9 whose M9 straps are the tile's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 1.0
# M8 and M9 are 0.4 ohm a square in sign-off's extraction, so their straps are as wide as the
# deck allows for long wires (2 um) less a margin, at the 1 um spacing that wide metal needs.
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 and V8 arrays break the cut spacing of the DRC deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros
define_pdn_grid -name macros -macro -cells $macro_masters -halo [lrepeat 4 $macro_halo] \
  -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
