# Holding release 1.0's wiring during an incremental detailed route of release 1.1.
#
# The router tears up and reroutes any net in the way of the nets that it routes: unheld, the patch's
# route rerouted 373 release 1.0 nets that the patch did not touch. A net marked special is read as
# fixed shapes, and the router does not route it, so that marking every signal net that keeps its
# wires leaves the router only the nets that lost theirs. Two things need mending around the route:
# - The router reads a special net's guides, and stops on them (DRT-0218): a held net's guides are
#   kept aside and put back with the net's own values once the route is done.
# - The router writes no wire back for a special net and leaves it with none: a held net's wire is
#   copied aside (dbWire append) and the copy attached to the net again. The round trip was checked
#   on release 1.0's final database: its DEF came out with every net's routing unchanged.
# The router computes no access points for a held net's pins, so the route takes those kept in the
# database (detailed_route -no_pin_access), which pin_access wrote in an earlier session.

# marks every signal net that has wires and no special wiring; returns what release_held_nets needs
proc hold_routed_nets {} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} {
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
        $net clearGuides
        $net setSpecial
        lappend held [list $net $guides $copy]
    }
    return $held
}

# gives the held nets back their kind, their wires and their guides; returns how many of them the
# router had left with a wire of its own, which the copy replaces
proc release_held_nets {held} {
    set rewritten 0
    foreach entry $held {
        lassign $entry net guides copy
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
