# Clock and scan chain pictures

read_db $::env(VIQ_PICTURE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set work $::env(VIQ_PICTURE_WORK)
set runs $::env(VIQ_RUNS)
file mkdir $work

# Write the outline, the SRAMs and the keep-out of either picture
proc write_frame {file} {
    global block die core
    puts $file "die box [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
    puts $file "core box [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        puts $file "keepout box [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            puts $file "macro box [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}

# Write the routed segments of a net, one kind by layer
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc write_wires {file net prefix} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return
    }
    $::path_iterator begin $wire
    while {[$::path_iterator getNextPath $::path]} {
        while {[$::path_iterator getNextShape $::path_shape]} {
            set shape [$::path_shape cget -shape]
            if {[$shape isVia]} {
                continue
            }
            set layer [[$shape getTechLayer] getName]
            set kind "${prefix}_low"
            if {$layer in {M6 M7}} {
                set kind "${prefix}_[string tolower $layer]"
            }
            puts $file "$kind box [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        }
    }
}

# Clock: every clock net's wires, the tree's buffers and the clock gates
puts "Writing $runs/clock.png"
set file [open $work/clock.txt w]
write_frame $file
set buffers 0
set gates 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    write_wires $file $net clock
}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {[string match ICG* $name]} {
        puts $file "gate box [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        incr gates
    } elseif {[string match BUF* $name] && [[$inst findITerm Y] getNet] ne "NULL" && [[[$inst findITerm Y] getNet] getSigType] eq "CLOCK"} {
        puts $file "buffer box [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        incr buffers
    }
}
close $file
puts "Clock picture: $buffers clock buffers, $gates clock gates"
exec klayout -zz -rd input=$work/clock.txt -rd png=$runs/clock.png -rd style=clock \
    -r $::env(VIQ_FLOW)/draw_picture.py

# One scan chain: its flops by clock tree, each link as a line from QN to SI
set chain $::env(VIQ_PICTURE_CHAIN)
puts "Writing $runs/scan_chain.png (chain $chain)"
set order {}
set source [open $::env(VIQ_PICTURE_CHAINS) r]
while {[gets $source line] >= 0} {
    if {[lindex $line 0] == $chain} {
        lappend order [lindex [split $line] 1]
    }
}
close $source
if {![llength $order]} {
    utl::error FLW 1100 "Chain $chain is not in $::env(VIQ_PICTURE_CHAINS)"
}

# Name a flop's clock tree by the root of its clock path
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    set root ""
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return $root
        }
        set root $driver
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
            set root gated
        }
        set net [$input getNet]
        if {$root eq "gated"} {
            return gated
        }
    }
}
set file [open $work/chain.txt w]
write_frame $file
set previous ""
set hold_buffers 0
foreach name $order {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 1101 "No flop $name"
    }
    set box [$inst getBBox]
    set kind [expr {[clock_root $inst] eq "gated" ? "gated_flop" : "free_flop"}]
    puts $file "$kind box [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    lassign [[$inst findITerm SI] getAvgXY] found x y
    if {$previous ne ""} {
        lassign [[$previous findITerm QN] getAvgXY] found px py
        set kind [expr {[[[$previous findITerm CLK] getNet] getName] eq [[[$inst findITerm CLK] getNet] getName] ? "link" : "hop"}]
        puts $file "$kind line $px $py $x $y"
    }

    # Mark hold buffers between the previous flop and this SI
    set net [[$inst findITerm SI] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        set box [$driver getBBox]
        puts $file "hold box [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        incr hold_buffers
        set net [[$driver findITerm A] getNet]
    }
    set previous $inst
}
close $file
puts "Chain picture: chain $chain, [llength $order] flops, $hold_buffers buffers on its links"
exec klayout -zz -rd input=$work/chain.txt -rd png=$runs/scan_chain.png -rd style=chain \
    -r $::env(VIQ_FLOW)/draw_picture.py
