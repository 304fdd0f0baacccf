# Deliberate bad input for check_metal_only: one cell moved, one resized and one pin moved to another net

read_db $::env(VIQ_CASE_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

# Pick three standard cells with an input pin each
set picked {}
foreach inst [$block getInsts] {
    if {[$inst isBlock] || [[$inst getMaster] isFiller] || [llength $picked] == 3} {
        continue
    }
    if {[regexp {^BUFx2_ASAP7_75t_([RLS]+)$} [[$inst getMaster] getName]]} {
        lappend picked $inst
    }
}
if {[llength $picked] < 3} {
    error "fewer than three BUFx2 cells"
}
lassign $picked moved resized rewired

# Move the first by one site
lassign [$moved getOrigin] x y
$moved setOrigin [expr {$x + round(0.054 * [$block getDbUnitsPerMicron])}] $y
puts "metal_only_breaks: [$moved getName] moved by 0.054 um"

# Give the second the next drive strength
set master [$resized getMaster]
set bigger [$db findMaster [string map {BUFx2_ BUFx3_} [$master getName]]]
$resized swapMaster $bigger
puts "metal_only_breaks: [$resized getName] is now [$bigger getName]"

# Connect the third's input to the first's output net
set input [$rewired findITerm A]
set net [[$moved findITerm Y] getNet]
$input disconnect
$input connect $net
puts "metal_only_breaks: [$rewired getName]/A now on [$net getName]"

write_db $::env(VIQ_CASE_OUTPUT)
