# Top power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine rails and straps, with the supply pins on the M9 straps where the bumps land.
# The spine's cells draw little, and the via stacks from the rails up to each
# M5 strap block M4 tracks, so the M5 and M6 straps come every 10.8 um. At
# 5.4 um the spine's buses were one M4 track short below the keep-out and
# beside bank 6.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513

# Mesh over the die
# The M8 and M9 straps come every 6.4 um, so that a 16 um bump pad lands on
# two or three straps of its net, and the M7 straps that feed the banks' M6
# pins are 0.62 um wide, just under the deck's 0.64 um width limit on M7. At
# a 12.5 um pitch and 0.544 um on M7 the drop at the south banks was 4.3%
# against the top's 2.0%. M8 and M9 carry no signals, so their straps are
# 1.92 um wide, under the deck's 2 um limit, for the spread from the bumps.
# The M7 straps come every 5.4 um. At 10.8 um the banks that the pitch missed
# at their edges, 1, 2, 5 and 6, had their register files up to 11 um from a
# feed column of one rail, and the drop estimate read 0.84% in the bank at
# 1.25 times the workload against its 0.5% share.
add_pdn_stripe -grid top -layer M7 -width 0.62 -spacing 0.544 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.92 -spacing 1.28 -pitch 6.4 -offset 3.0
add_pdn_stripe -grid top -layer M9 -width 1.92 -spacing 1.28 -pitch 6.4 -offset 3.0

# Vias between the layers. The V6 and V8 arrays are spread out, because
# the generator's default cut pitch breaks the deck's cut spacing there.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the banks' M6 supply pins from the M7 straps
define_pdn_grid -name banks -voltage_domains CORE -macro -cells rob_bank -orient {R0 MX}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.078 0.078}
