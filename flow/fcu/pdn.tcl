# fcu power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Top grid
# M5 and M6 stop at each bank's core, which the bank's abstract blocks, so they cover the
# T and the channels. M7 runs over the whole die, carries the top's supply pins and feeds
# every bank.
define_pdn_grid -name top -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
# Sign-off takes each bank's current at the centre of each of its M6 straps, so the V6 vias
# nearest that point carry it. M7 pairs every 4.32 um, not 8.64, halve that distance and
# double the vias into each bank (drop 1.56% at 8.64, R10).
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch 4.32 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Vias from M6 to M7
# pdngen's own via arrays here put cuts 34 nm apart, under the 45 nm that the kit's rule
# deck asks for, so every M6 to M7 connection gets an explicit cut pitch.
set v6_cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $v6_cut_pitch

# Banks
# Each bank's supply pins are its M6 straps, which the top's M7 straps cross and join.
define_pdn_grid -name bank -macro -cells fcu_bank
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch $v6_cut_pitch

# SRAM macros
# Their supply pins are M4 bars across the whole macro. The macros' own M5 straps, set
# from each macro's corner, cross every bar fully, where the top's straps would graze the
# ends of some and lose their vias.
define_pdn_grid -name sram -macro -cells {fakeregfile_64x64 fakeram_256x128} -halo {2.16 2.16 2.16 2.16}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
