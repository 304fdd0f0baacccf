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
write_db $::env(VIQ_ROUTED_ODB)
