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

# the names of the signal nets that have no wires: those that the next route routes
proc unrouted_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL"} {
            lappend names [$net getName]
        }
    }
    return $names
}

# the count of violations in a router's violation report (detailed_route -output_drc), and the nets
# that they name apart from those in skip; a report whose violations and source lines do not pair,
# or that names a net the database lacks, stops the stage
proc violation_nets {report skip} {
    set skipped [dict create]
    foreach name $skip {
        dict set skipped $name 1
    }
    set in [open $report]
    set named [dict create]
    set violations 0
    set srcs 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*violation type:} $line]} {
            incr violations
        } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            incr srcs
            foreach source [split [string trim $sources]] {
                if {![regexp {^net:(.+)$} $source -> name]} {
                    continue
                }
                if {[[ord::get_db_block] findNet $name] eq "NULL"} {
                    error "hold: no net $name of $report"
                }
                if {![dict exists $skipped $name]} {
                    dict set named $name 1
                }
            }
        }
    }
    close $in
    if {$violations != $srcs} {
        error "hold: $report has $violations violations and $srcs source lines"
    }
    puts "hold: $violations violations in $report name [dict size $named] held nets"
    return [list $violations [dict keys $named]]
}

# The router, with every other net held, may leave violations where a new pin cannot be reached
# round a held wire. Each round frees the held nets that the last route's violations name, so that the
# router may move them, and routes again with the rest held: at most `rounds` rounds, each with its
# report in report_base_N.rpt. `routed` names the nets that the route routes. Returns the freed nets,
# the violations left and the report of the last route.
set ::held_route_command detailed_route
proc free_and_route {routed report report_base rounds} {
    set freed {}
    for {set round 1} {$round <= $rounds} {incr round} {
        lassign [violation_nets $report [concat $routed $freed]] violations named
        if {$violations == 0} {
            return [list $freed 0 $report]
        }
        if {[llength $named] == 0} {
            puts "hold: the $violations violations of $report name no held net"
            return [list $freed $violations $report]
        }
        lappend freed {*}$named
        puts "hold: round $round frees [llength $named] held nets, [llength $freed] in all"
        set held [hold_routed_nets [concat $routed $freed]]
        set report ${report_base}_$round.rpt
        $::held_route_command -no_pin_access -output_drc $report -droute_end_iter 64 -verbose 1
        puts "hold: [llength $held] held nets given back their wires, [release_held_nets $held] of them rewritten by the router"
    }
    lassign [violation_nets $report {}] violations named
    return [list $freed $violations $report]
}
