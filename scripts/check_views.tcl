# Hand-off view read-back

set failures 0
proc verdict {ok item detail} {
    global failures
    if {$ok} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr failures
    }
}

proc give_up {reason} {
    puts "FAIL setup: $reason"
    puts "check_views: FAIL"
    exit 1
}

proc require_file {path} {
    if {![file readable $path]} {
        give_up "cannot read $path"
    }
}

set views $::env(VIQ_VIEWS_DIR)
set platform $::env(VIQ_PLATFORM_DIR)
set parts [expr {[info exists ::env(VIQ_VIEWS_PARTS)] ? $::env(VIQ_VIEWS_PARTS) : "lef liberty"}]
set abstract [expr {[info exists ::env(VIQ_VIEWS_LEF)] ? $::env(VIQ_VIEWS_LEF) : "$views/viq.lef"}]

# Read the technology, the cells and the abstract
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend cell_lefs $platform/lef/fakeregfile_32x46.lef
foreach lef [list $tech_lef {*}$cell_lefs $abstract] {
    require_file $lef
    if {[catch {read_lef $lef} message]} {
        give_up "read_lef $lef: $message"
    }
}
puts "Abstract: $abstract"

# Find the macro
set db [ord::get_db]
set master [$db findMaster viq]
if {$master eq "NULL"} {
    give_up "$abstract holds no macro viq"
}
set dbu [[$db getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
verdict [expr {[$master isBlock] && $width > 0 && $height > 0}] "macro viq" \
    [format "class %s, %.3f x %.3f um" [$master getType] \
        [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

# Place one instance in a small top block
# The margin keeps the instance off the die edge, so that a pin edge is read
# from the instance and not from the die.
set margin [expr {10 * $dbu}]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip viq_top]
$block setDieArea [odb::Rect x 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
set inst [odb::dbInst_create $block $master u_viq]
$inst setLocation $margin $margin
$inst setPlacementStatus PLACED
set box [$inst getBBox]
puts "Instance u_viq placed at ([expr {$margin / $dbu}], [expr {$margin / $dbu}]) um, [llength [$inst getITerms]] pins"

# Check signal pins against their edges
set edge_rules {
    north {disp_* credit_*}
    south {issue0_* issue1_* cmpl0_* cmpl1_*}
    west  {flush_* status_*}
    east  {clk rst_n scan_en scan_in* scan_out*}
}
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set counts [dict create north 0 south 0 west 0 east 0]
set misplaced 0
set signals 0
foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signals
    set name [$mterm getName]
    set expected ""
    dict for {edge patterns} $edge_rules {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set expected $edge
                break
            }
        }
        if {$expected ne ""} {
            break
        }
    }
    set pin [$iterm getBBox]
    set found {}
    if {[$pin xMin] == [$box xMin]} { lappend found west }
    if {[$pin xMax] == [$box xMax]} { lappend found east }
    if {[$pin yMin] == [$box yMin]} { lappend found south }
    if {[$pin yMax] == [$box yMax]} { lappend found north }
    if {$expected eq ""} {
        verdict 0 "pin $name" "matches no edge rule"
        incr misplaced
    } elseif {$found ne $expected} {
        verdict 0 "pin $name" "on edge '[join $found { }]', expected $expected"
        incr misplaced
    } else {
        dict incr counts $expected
    }
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            set layer [[$shape getTechLayer] getName]
            if {$layer ni $signal_layers} {
                verdict 0 "pin $name" "has a shape on $layer, outside M1 to M7"
            }
        }
    }
}
verdict [expr {$misplaced == 0}] "pin edges" \
    "$signals signal pins, north [dict get $counts north], south [dict get $counts south], west [dict get $counts west], east [dict get $counts east]"
dict for {edge count} $counts {
    if {$count == 0} {
        verdict 0 "pin edges" "no pin on the $edge edge"
    }
}

# Check the supply pins
foreach {supply type} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $supply]
    if {$mterm eq "NULL"} {
        verdict 0 "supply $supply" "missing"
        continue
    }
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            lappend layers [[$shape getTechLayer] getName]
        }
    }
    set stripes [llength [lsearch -all -exact $layers M9]]
    verdict [expr {[$mterm getSigType] eq $type && $stripes > 0}] "supply $supply" \
        "use [$mterm getSigType], $stripes shapes on M9, layers [lsort -unique $layers]"
}

if {"liberty" ni $parts} {
    puts "check_views: [expr {$failures ? "FAIL, $failures failures" : "PASS"}]"
    exit [expr {$failures > 0}]
}

# Read the timing models
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
    require_file $views/viq_$corner.lib
    if {[catch {read_liberty -corner $corner $views/viq_$corner.lib} message]} {
        give_up "read_liberty $views/viq_$corner.lib: $message"
    }
}

# Tie every signal pin to a top port
foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set net [odb::dbNet_create $block [$mterm getName]]
    set bterm [odb::dbBTerm_create $net [$mterm getName]]
    $bterm setIoType [$mterm getIoType]
    $iterm connect $net
}
ord::design_created

# Compare the model ports with the abstract
set abstract_pins {}
foreach mterm [$master getMTerms] {
    lappend abstract_pins [$mterm getName]
}
foreach corner $corners {
    set cell [get_lib_cells -quiet viq_$corner/viq]
    if {$cell eq ""} {
        give_up "viq_$corner.lib holds no cell viq"
    }
    set model_pins {}
    foreach lib_pin [get_lib_pins -of_objects $cell] {
        lappend model_pins [get_name $lib_pin]
    }
    set missing {}
    set buses {}
    foreach name $abstract_pins {
        if {$name ni $model_pins} {
            lappend missing $name
        }
        if {[regexp {^([^\[]+)\[} $name -> bus]} {
            lappend buses $bus
        }
    }
    set extra {}
    foreach name $model_pins {
        if {$name ni $abstract_pins && $name ni $buses} {
            lappend extra $name
        }
    }
    set clock_pins {}
    foreach lib_pin [get_lib_pins -of_objects $cell] {
        if {[get_property $lib_pin is_clock]} {
            lappend clock_pins [get_name $lib_pin]
        }
    }
    set detail "clock pin [join $clock_pins { }], [llength $model_pins] pins and buses"
    if {[llength $missing]} {
        append detail ", not in the model: [lrange $missing 0 4]"
    }
    if {[llength $extra]} {
        append detail ", not in the abstract: [lrange $extra 0 4]"
    }
    verdict [expr {[llength $missing] == 0 && [llength $extra] == 0 && $clock_pins eq "clk"}] \
        "model $corner" $detail
}

# Time the model in the top block
# The clock is propagated so that the model's clock-to-output and setup
# values are read as written, with its internal clock latency included.
set period 1250
set input_slew 0
set output_load 5
create_clock -name core_clk -period $period [get_ports clk]
set_propagated_clock [all_clocks]
set_input_transition $input_slew [all_inputs]
set_load $output_load [all_outputs]
set_input_delay 0 -clock core_clk [all_inputs -no_clocks]
set_output_delay 0 -clock core_clk [all_outputs]
puts "Model conditions: period $period ps, input slew $input_slew ps, output load $output_load fF"

# Report the model values at each corner
set ports $::env(VIQ_VIEW_PORTS)
set model [dict create]
puts [format "%-20s %-16s %9s %9s %9s" port arc {*}$corners]
foreach port $ports {
    set object [get_ports -quiet $port]
    if {$object eq ""} {
        give_up "the model has no port $port"
    }
    set input [expr {[get_property $object direction] eq "input"}]
    set row [format "%-20s %-16s" $port [expr {$input ? "setup" : "clock-to-output"}]]
    foreach corner $corners {
        if {$input} {
            set path [lindex [find_timing_paths -from $object -path_delay max -corner $corner] 0]
        } else {
            set path [lindex [find_timing_paths -to $object -path_delay max -corner $corner] 0]
        }
        if {$path eq ""} {
            give_up "the $corner model has no timing arc at $port"
        }
        set value [expr {$period - [get_property $path slack]}]
        dict set model $port $corner $value
        append row [format " %9.1f" $value]
    }
    puts $row
}

# Read the block values
set block_file $::env(VIQ_VIEWS_BLOCK)
require_file $block_file
set channel [open $block_file]
set block_values [dict create]
foreach line [split [read $channel] \n] {
    if {[llength $line] == 3} {
        dict set block_values [lindex $line 0] [lindex $line 2]
    }
}
close $channel

# Compare the slow model with the routed block
set limit 25.0
puts ""
puts "Slow corner, routed block against model (ps)"
puts [format "%-20s %-16s %9s %9s %9s" port arc block model difference]
set warnings {}
foreach port $ports {
    if {![dict exists $block_values $port]} {
        give_up "$block_file has no value for $port"
    }
    set block_value [dict get $block_values $port]
    set model_value [dict get $model $port slow]
    set difference [expr {round(($model_value - $block_value) * 10) / 10.0}]
    set input [expr {[get_property [get_ports $port] direction] eq "input"}]
    puts [format "%-20s %-16s %9.1f %9.1f %9.1f" $port \
        [expr {$input ? "setup" : "clock-to-output"}] $block_value $model_value $difference]
    if {abs($difference) > $limit} {
        lappend warnings [format "WARN %s: model differs from the block by %.1f ps, more than %.0f ps" \
            $port $difference $limit]
    }
}
foreach warning $warnings {
    puts $warning
}

puts "check_views: [expr {$failures ? "FAIL, $failures failures" : "PASS"}]"
exit [expr {$failures > 0}]
