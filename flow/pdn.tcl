# Power grid

# Global connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Place the M7 straps on kept tracks
# Kept M7 tracks are the first three of every four from the track grid's
# origin. VDD takes the first and VSS the second, at a pitch of 80 tracks.
# pdngen measures the offset from the core edge to the strap's centre line.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[[ord::get_db] getTech] findLayer M7]
lassign [[$block findTrackGrid $m7] getGridPatternX 0] track_origin track_count track_step
set m7_width 0.032
set m7_pitch [expr {80 * 0.064}]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set first_track [expr {double($track_origin) / $dbu}]
while {$first_track < $core_x + 1.0} {
    set first_track [expr {$first_track + 0.256}]
}
set m7_offset [expr {$first_track - $core_x}]

# Keep the M6 and M8 straps clear of the core's top edge
# The M7 straps end at the core edges. A strap pair lying across the top edge
# puts its V7 vias at the very ends of the M7 straps, which breaks the M7
# end-of-line enclosure rule. The VDD and VSS straps alternate every 2.7 um,
# so the offset is set to leave the last strap's centre line 1.4 um below the
# edge, with at least 0.5 um under the first one.
set core_height [expr {double([[$block getCoreArea] dy]) / $dbu}]
set strap_offset [expr {fmod($core_height - 1.4, 2.7)}]
if {$strap_offset < 0.5} {
    set strap_offset [expr {$strap_offset + 2.7}]
}
set strap_offset [format %.3f $strap_offset]
utl::info FLW 930 "M6 and M8 straps start $strap_offset um above the core's bottom edge"

# Core grid, with the block's supply pins on the M9 straps
# Each M8 strap lies over the M6 strap of its net, so that the minimum-width
# M7 straps carry current only through their via stacks. With M8 and M6
# straps apart, the M7 runs between them set the drop (10.3% in the SRAM row,
# against 1.9% with this grid).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset $strap_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {0.064 - $m7_width}] \
    -pitch $m7_pitch -offset [format %.3f $m7_offset] -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width 0.8 -spacing 1.9 -pitch 5.4 -offset $strap_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 1.0

# Vias, with cut pitches that keep the deck's cut spacing on V6, V7 and V8
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grid: M5 straps across the macro's M4 supply pins, joined to M6
define_pdn_grid -name sram -macro -cells fakeregfile_32x46 -voltage_domains CORE \
    -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.2 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
