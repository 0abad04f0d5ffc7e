# sdu_top power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the top grid, with M8 and M9 for power alone
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# Run M6 at the M7 pitch
# At 21.6 um, the east region's SRAMs reached M7 over long M5 runs, and the
# drop there was 5.5% (VDD) and 5.8% (VSS) against 2.5%. The spine and
# margins use under a quarter of their M6 tracks, so the straps can double.
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 1.192 -starts_with POWER
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.0

# Connect the layers; the cut pitches keep V6 and V8 arrays within the deck's spacing
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Feed each partition where the top's M7 straps cross its M6 pins
define_pdn_grid -name partitions -macro -cells sdu_bank -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# Cross every SRAM supply bar with M5 straps at 1.08 um
# The SRAMs' supply pins are M4 bars across the macro, 0.768 um apart. The
# straps keep the width of 0.12 um, because at 0.216 um pdngen's wide via
# gives each bar an M4 plate 0.096 um tall, which breaks rule M4.W.3. Their
# own M6 straps over the narrow SRAMs were tried and missed the VSS straps on
# M7, so the straps join the core grid's M6.
define_pdn_grid -name srams -macro -cells {fakeram_256x128} -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# Take the narrow SRAMs up to M8 on straps of their own
define_pdn_grid -name narrow_srams -macro -cells {fakeregfile_64x64} -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid narrow_srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid narrow_srams -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid narrow_srams -layer M7 -width 0.544 -spacing 0.32 -pitch 5.4 -offset 0.6
add_pdn_connect -grid narrow_srams -layers {M4 M5}
add_pdn_connect -grid narrow_srams -layers {M5 M6}
add_pdn_connect -grid narrow_srams -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid narrow_srams -layers {M7 M8} -cut_pitch {0.114 0.114}
