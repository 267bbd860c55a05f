# Metal shapes by layer

# Return the boxes of a tech or block via on the given layers, each as {layer xlo ylo xhi yhi} about the via's origin
proc via_layer_boxes {via layer_names} {
    global via_box_cache
    if {![info exists via_box_cache($via)]} {
        set boxes {}
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] in $layer_names} {
                lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set via_box_cache($via) $boxes
    }
    return $via_box_cache($via)
}

# Return the boxes of an instance's master on the given layers, each as {kind pin layer xlo ylo xhi yhi} in the
# master's own coordinates, where kind is pin or obstruction
proc master_layer_boxes {master layer_names} {
    global master_box_cache
    if {![info exists master_box_cache($master)]} {
        set boxes {}
        set sources {}
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                lappend sources pin [$mterm getName] [$mpin getGeometry]
            }
        }
        lappend sources obstruction {} [$master getObstructions]
        foreach {kind pin geometry} $sources {
            foreach box $geometry {
                if {[$box isVia]} {
                    lassign [$box getViaXY] x y
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    foreach via_box [via_layer_boxes $via $layer_names] {
                        lassign $via_box layer_name xlo ylo xhi yhi
                        lappend boxes [list $kind $pin $layer_name [expr {$x + $xlo}] [expr {$y + $ylo}] [expr {$x + $xhi}] [expr {$y + $yhi}]]
                    }
                    continue
                }
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getName] in $layer_names} {
                    lappend boxes [list $kind $pin [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        set master_box_cache($master) $boxes
    }
    return $master_box_cache($master)
}

# Return every drawn shape on the given layers as a dict from layer name to a list of
# {xlo ylo xhi yhi net kind label} in dbu
# The kind is signal, trunk, grid, macro pin or obstruction. The label names the shape in a report: the net, the
# instance and pin of a macro pin, or the instance of an obstruction. An obstruction has no net, and neither has
# a pin left open.
# The router's patches (RECT in DEF) are not shapes of the wire path iterator, and the decoder cannot hand their
# offsets to Tcl, so they are read from the wire's opcodes and placed at the point that the decoder gives.
proc layer_shapes {layer_names trunk_names} {
    set block [ord::get_db_block]
    foreach layer_name $layer_names {
        set found($layer_name) {}
    }
    foreach name $trunk_names {
        set trunk($name) 1
    }

    # Take each net's wire segments, via enclosures and patches
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    set decoder [odb::new_dbWireDecoder]
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net getSigType] in {POWER GROUND}} {
            set kind grid
        } elseif {[info exists trunk($name)]} {
            set kind trunk
        } else {
            set kind signal
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWirePathItr_begin $paths $wire
            while {[odb::dbWirePathItr_getNextPath $paths $path]} {
                while {[odb::dbWirePathItr_getNextShape $paths $path_shape]} {
                    set shape [odb::dbWirePathShape_shape_get $path_shape]
                    if {[$shape isVia]} {
                        set via [$shape getTechVia]
                        if {$via eq "NULL"} {
                            set via [$shape getVia]
                        }
                        set point [odb::dbWirePathShape_point_get $path_shape]
                        set x [$point getX]
                        set y [$point getY]
                        foreach box [via_layer_boxes $via $layer_names] {
                            lassign $box layer_name xlo ylo xhi yhi
                            lappend found($layer_name) [list [expr {$x + $xlo}] [expr {$y + $ylo}] [expr {$x + $xhi}] [expr {$y + $yhi}] $name $kind $name]
                        }
                        continue
                    }
                    set layer_name [[$shape getTechLayer] getName]
                    if {[info exists found($layer_name)]} {
                        lappend found($layer_name) [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $name $kind $name]
                    }
                }
            }

            # Read the patches
            # Opcode 14 is a patch in the wire's encoding, with its four offsets in it and the three opcodes after it.
            # The decoder gives 4 and 5 for points, 8 for a patch and 12 at the end.
            set patches {}
            set count [$wire length]
            for {set id 0} {$id < $count} {incr id} {
                if {([$wire getOpcode $id] & 0x1f) == 14} {
                    lappend patches [lmap offset {0 1 2 3} { $wire getData [expr {$id + $offset}] }]
                }
            }
            if {[llength $patches]} {
                $decoder begin $wire
                set index 0
                set steps 0
                while {[set opcode [$decoder next]] != 12} {
                    if {[incr steps] > $count} {
                        error "layer_shapes: the decoded wire of $name does not end"
                    }
                    if {$opcode == 4} {
                        lassign [$decoder getPoint] x y
                    } elseif {$opcode == 5} {
                        lassign [$decoder getPoint_ext] x y
                    } elseif {$opcode == 8} {
                        lassign [lindex $patches $index] x1 y1 x2 y2
                        incr index
                        set layer_name [[$decoder getLayer] getName]
                        if {[info exists found($layer_name)]} {
                            lappend found($layer_name) [list [expr {$x + min($x1, $x2)}] [expr {$y + min($y1, $y2)}] \
                                [expr {$x + max($x1, $x2)}] [expr {$y + max($y1, $y2)}] $name $kind $name]
                        }
                    }
                }
                if {$index != [llength $patches]} {
                    error "layer_shapes: $name has [llength $patches] patches in its opcodes but $index in its decoded wire"
                }
            }
        }

        # Take the special wires and their vias as grid shapes
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    lassign [$sbox getViaXY] x y
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getBlockVia]
                    }
                    foreach box [via_layer_boxes $via $layer_names] {
                        lassign $box layer_name xlo ylo xhi yhi
                        lappend found($layer_name) [list [expr {$x + $xlo}] [expr {$y + $ylo}] [expr {$x + $xhi}] [expr {$y + $yhi}] $name grid $name]
                    }
                    continue
                }
                set layer_name [[$sbox getTechLayer] getName]
                if {[info exists found($layer_name)]} {
                    lappend found($layer_name) [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $name grid $name]
                }
            }
        }

        # Take the block pins
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    set layer [$box getTechLayer]
                    if {$layer ne "NULL" && [info exists found([$layer getName])]} {
                        lappend found([$layer getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name $kind $name]
                    }
                }
            }
        }
    }

    # Take the pins and obstructions of every instance whose master draws on the layers
    foreach inst [$block getInsts] {
        set boxes [master_layer_boxes [$inst getMaster] $layer_names]
        if {![llength $boxes]} continue
        set transform [$inst getTransform]
        set inst_name [$inst getName]
        foreach box $boxes {
            lassign $box kind pin layer_name xlo ylo xhi yhi
            set low [odb::new_Point $xlo $ylo]
            set high [odb::new_Point $xhi $yhi]
            odb::dbTransform_apply $transform $low
            odb::dbTransform_apply $transform $high
            set rect [list [expr {min([$low getX], [$high getX])}] [expr {min([$low getY], [$high getY])}] \
                [expr {max([$low getX], [$high getX])}] [expr {max([$low getY], [$high getY])}]]
            odb::delete_Point $low
            odb::delete_Point $high
            if {$kind eq "obstruction"} {
                lappend found($layer_name) [list {*}$rect {} obstruction $inst_name]
                continue
            }
            set iterm [$inst findITerm $pin]
            set net_name {}
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set net_name [[$iterm getNet] getName]
            }
            lappend found($layer_name) [list {*}$rect $net_name "macro pin" $inst_name/$pin]
        }
    }
    return [array get found]
}
