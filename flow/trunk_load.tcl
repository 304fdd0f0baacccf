# Routed database from the patched DEF

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(VIQ_PATCHED_DEF)
set block [ord::get_db_block]

# Refuse a net that lost its wiring in the splice
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted] > 0} {
    utl::error FLW 1068 "[llength $unrouted] nets without wiring in the patched DEF: [lrange $unrouted 0 4]"
}
# Restore placement status from the detailed router's database
# DEF has no LOCKED status, so taps and macros come back as FIRM.
set original [odb::dbDatabase_create]
odb::read_db $original $::env(VIQ_ORIGINAL_ODB)
set restored 0
foreach inst [[[$original getChip] getBlock] getInsts] {
    set copy [$block findInst [$inst getName]]
    if {$copy eq "NULL"} {
        utl::error FLW 1076 "Instance [$inst getName] is missing from the patched DEF"
    }
    if {[$copy getPlacementStatus] ne [$inst getPlacementStatus]} {
        $copy setPlacementStatus [$inst getPlacementStatus]
        incr restored
    }
}
utl::info FLW 1077 "Placement status of $restored instances restored"

write_db $::env(VIQ_ROUTED_ODB)
