# Holding release 1.0's wiring during an incremental detailed route of release 1.1.
#
# The router tears up and reroutes any net in the way of the nets that it routes: unheld, the patch's
# route rerouted 373 release 1.0 nets that the patch did not touch. For the route, each signal net that
# keeps its wires is made a special net whose shapes are special wires: the router routes no special
# net and reads its special wiring as fixed shapes of that net. (It decodes no regular wiring of a
# special net, so a special net with only its regular wire would be no obstacle at all.) Around the route:
# - The router reads a special net's guides, and stops on them (DRT-0218): a held net's guides are
#   kept aside and put back with the net's own values once the route is done.
# - A held net's regular wire is copied aside (dbWire append) and the copy is attached to the net
#   again after the route, when its special wires are removed. The round trip of every wire of
#   release 1.0's final database through such a copy wrote a DEF with every net's routing unchanged.
# - The router computes no access points for a held net's pins, so the route takes those kept in the
#   database (detailed_route -no_pin_access), which pin_access wrote in an earlier session.
# - The router sees no violation between two fixed shapes, so a held wire that crosses a new cell's pin
#   or obstruction stays in the layout, and it missed corner spacing between held vias and new wires.
#   The router's checker (drt::check_drc), run on the database with every net ordinary, sees both:
#   the stage frees the held nets that it names beside a patch net or a new cell, and routes again.
# - The router keeps the design that it first read in a session: a check or a route after another in
#   the same session works on the old design, not on the database. Each check and each route runs in a
#   session of its own (eco/footprint/patch_route.sh).
#
# A wire's segments and vias come from dbWirePathItr, which gives each segment with its width and end
# extensions. It leaves out the rectangles that the router adds for minimum area (RECT in DEF), so
# those are read from the wire's encoding: an opcode whose low five bits are 14 carries the first of
# four offsets from the current point, and the next three entries carry the rest. The decoder
# (dbWireDecoder) names the layer and the point of each rectangle in the same order.

proc held_wire_shapes {net sw} {
    set wire [$net getWire]
    set count 0
    # segments and vias
    set it [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set pshape [odb::dbWirePathShape]
    $it begin $wire
    while {[$it getNextPath $path]} {
        while {[$it getNextShape $pshape]} {
            set shape [$pshape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    error "hold: net [$net getName] has a block via, which the hold does not copy"
                }
                set box [$via getBBox]
                odb::dbSBox_create $sw $via [expr {[$shape xMin] - [$box xMin]}] \
                    [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $sw [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
            incr count
        }
    }
    # the rectangles: layer and point from the decoder, offsets from the encoding
    set places {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer NULL
    set point {}
    while {[set op [$decoder next]] != 12} {
        switch -- $op {
            0 - 1 - 2 - 3 { set layer [$decoder getLayer] }
            4 - 5 { set point [lrange [$decoder getPoint] 0 1] }
            6 - 7 { set layer [$decoder getLayer] }
            8 { lappend places [list $layer {*}$point] }
        }
    }
    set offsets {}
    set length [$wire length]
    for {set i 0} {$i < $length} {incr i} {
        if {([$wire getOpcode $i] & 31) == 14} {
            lappend offsets [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
                [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
            incr i 3
        }
    }
    if {[llength $places] != [llength $offsets]} {
        error "hold: net [$net getName] has [llength $places] rectangles in its decoder and [llength $offsets] in its encoding"
    }
    foreach place $places offset $offsets {
        lassign $place layer x y
        lassign $offset dx0 dy0 dx1 dy1
        odb::dbSBox_create $sw $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] \
            [expr {$y + $dy1}] NONE
        incr count
    }
    return $count
}

# marks every signal net that has wires and no special wiring, except those named in keep_free;
# returns what release_held_nets needs
proc hold_routed_nets {{keep_free {}}} {
    set free [dict create]
    foreach name $keep_free {
        dict set free $name 1
    }
    set held {}
    set shapes 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"
            || [dict exists $free [$net getName]]} {
            continue
        }
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        set copy [odb::dbWire_create [ord::get_db_block]]
        $copy append [$net getWire]
        set sw [odb::dbSWire_create $net ROUTED]
        incr shapes [held_wire_shapes $net $sw]
        odb::dbWire_destroy [$net getWire]
        $net clearGuides
        $net setSpecial
        lappend held [list $net $guides $copy]
    }
    puts "hold: [llength $held] nets held with $shapes special shapes"
    return $held
}

# gives the held nets back their kind, their wires and their guides; returns how many of them the
# router had left with a wire of its own, which the copy replaces
proc release_held_nets {held} {
    set rewritten 0
    foreach entry $held {
        lassign $entry net guides copy
        foreach sw [$net getSWires] {
            odb::dbSWire_destroy $sw
        }
        $net clearSpecial
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rewritten
        }
        $copy attach $net
        foreach guide $guides {
            lassign $guide layer via_layer x0 y0 x1 y1 congested jumper to_term
            set made [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
            $made setIsJumper $jumper
            $made setIsConnectedToTerm $to_term
        }
    }
    return $rewritten
}

# the names of the instances that are not in release 1.0's layout: every instance not named in the
# list of start cells that eco/footprint/patch.tcl wrote
proc new_instances {start_cells_file} {
    set in [open $start_cells_file]
    set start [dict create]
    foreach name [split [read $in] \n] {
        dict set start $name 1
    }
    close $in
    set new [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $start [$inst getName]]} {
            dict set new [$inst getName] 1
        }
    }
    return $new
}

# The router's checker over the whole die (drt::check_drc), written to report: the first call of the
# router in its session. In the first run of the held route, the router's report came down to none,
# and the checker then found 290 violations on the patch's nets or new cells in the layout.
proc check_die {report} {
    drt::check_drc_cmd $report 0 0 0 0 DRC
}

# Reads a checker or router report: the count of violations, the count of those that name a net in
# `routed` (a dict) or a new instance (a dict), and the other nets that those name. A report whose
# violations and source lines do not pair, or that names a net or instance the database lacks,
# stops the stage. The violations that name neither stand in release 1.0's layout too.
proc relevant_violations {report routed new_insts} {
    set block [ord::get_db_block]
    set in [open $report]
    set violations 0
    set srcs 0
    set relevant 0
    set named [dict create]
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*violation type:} $line]} {
            incr violations
            continue
        }
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
            continue
        }
        incr srcs
        set nets {}
        set touches 0
        foreach source [split [string trim $sources]] {
            if {[regexp {^net:(.+)$} $source -> name]} {
                if {[$block findNet $name] eq "NULL"} {
                    error "hold: no net $name of $report"
                }
                if {[dict exists $routed $name]} {
                    set touches 1
                } else {
                    lappend nets $name
                }
            } elseif {[regexp {^inst:(.+)$} $source -> name]} {
                if {[$block findInst $name] eq "NULL"} {
                    error "hold: no instance $name of $report"
                }
                if {[dict exists $new_insts $name]} {
                    set touches 1
                }
            }
        }
        if {$touches} {
            incr relevant
            foreach name $nets {
                dict set named $name 1
            }
        }
    }
    close $in
    if {$violations != $srcs} {
        error "hold: $report has $violations violations and $srcs source lines"
    }
    puts "hold: $violations violations in $report, $relevant of them on routed nets or new cells, naming [dict size $named] other nets"
    return [list $violations $relevant [dict keys $named]]
}

proc names_dict {names} {
    set out [dict create]
    foreach name $names {
        dict set out $name 1
    }
    return $out
}
