# Top power grid

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell grid as the lane's: M1 and M2 rails, M5 and M6 straps
# The M5 and M6 straps stop at the lanes, whose abstracts cover M1 to M6.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Add M7 straps over the whole die, which reach the lanes' M6 supply pins, and M8 and M9 across it
# Each lane draws about 125 mA through its M6 pins, which lie 5.4 um apart. The upper straps keep that
# pitch, so that lanes whose columns stand a whole number of pitches apart meet the grid at the same places.
# The drop analysis takes a lane's current at the middle of each pin, where 1.6 um of the lane's
# 0.288 um M6 cost 8 mV. So each VSS strap has its VDD strap 0.256 um beside it, and the offset below
# offset puts one such pair across the middle of the westmost lanes, 0.4 um from it on either side.
# The grid builder sets the first strap's center at the offset from the core's edge.
set lane_boxes [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pnc_lane"} continue
  $inst getBBox
}]
set west_box [lindex [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $lane_boxes] 0]
set lane_middle [expr {([$west_box xMin] + [$west_box xMax]) / 2.0 / $dbu}]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set strap_offset [format %.3f [expr {fmod($lane_middle - $::env(PNC_STRAP_PAIR_HALF) - $core_x, $::env(PNC_STRAP_PITCH))}]]
puts "pdn: M7 straps from $strap_offset um, a pair across the lanes' middle at [format %.3f $lane_middle] um"
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch $::env(PNC_STRAP_PITCH) -offset $strap_offset
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.7

# Connect the layers
# Vias above M6 need a wider cut pitch than the grid builder's own, or the rule deck's cut spacing fails.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the lanes' M6 supply pins to the M7 straps that cross them
define_pdn_grid -name lane -voltage_domains CORE -macro -cells pnc_lane -halo {0 0 0 0}
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch {0.078 0.078}

# Join the reorder SRAMs' horizontal M4 supply pins to the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
