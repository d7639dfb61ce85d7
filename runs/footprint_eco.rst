Footprint ECO run
=================

Release 1.1 adds the ego footprint (EGO_BOX, doc/spec.rst, Ray casting) to the routed release 1.0 database as
a scripted ECO (``eco/footprint/``). The RTL and bench change is ``eco/footprint/rtl.patch`` and
``tb.patch``, applied to a copy in ``build/footprint/src``. The copy is synthesized with ``flow/synth.tcl``,
``eco/footprint/cut.py`` works out the patch from the release and patched netlists, ``patch.tcl`` applies it
to ``build/flow/final.odb``, legalizes and routes it, ``eco.sh`` and ``repair.tcl`` run the repair rounds on
the extracted wires, and ``flow/finish.tcl`` and ``flow/views.tcl`` write the final database and the views.

The cut
-------

The patched synthesis has 86 flip-flops that release 1.0 lacks and loses none. The input cones of the new
flip-flops are copied cell by cell, and a cone stops at any net whose function a net of the layout already
carries, found by simulating both netlists on the same 4,096 random states (184 nets, 30 of them through an
inverter). The layout carries each walker's ``side_hit`` inverted on one net, and the main cell's bit
(``main_hit`` without ``test_main_inside``) inverted on another; each gets an OR2 with the walker's flag. The
new word of the read data is mapped on its own from ``eco/footprint/read_word.v`` and merged into the D input
of ``hrdata[0]`` to ``hrdata[15]``. ``cut.py`` then simulates the patched layout netlist against the patched
synthesis on 4,096 fresh states, biased toward reads of 0x03C, writes to it in their data phase and tile hits
in every walker, and compares every register's next state and every clock enable::

    cut: 86 new registers
    cut: walker 0 side hit on 1 nets _050524_(-), 2 nets in all
    cut: walker 0 main hit on 1 nets _050779_(-), 1 nets in all
    cut: 627 cells in the new cones, 115 boundary nets, 184 nets taken from the layout (30 inverted)
    cut: 833 cells added (86 registers, 627 cone cells, 120 at the cut and in the read word)
    cut: 14702 next states and clock enables compared over 4096 random states, 0 differ

The check was seen to fail on two bad inputs: with the lane of the read word inverted, 16 of the 16 ``hrdata``
bits differed, and with the side and main flags swapped, 286 next states differed. Sign-off's ``equiv`` proves
the final netlist against the patched synthesis.

``patch.tcl`` places each new cell at the mean of the cells that drive it and that it drives, and clocks each
new flip-flop from the leaf of the nearest release 1.0 register on the same clock. Each new flip-flop is a
scan flip-flop, put into the chain ahead of that nearest scan register (no synchroniser stage), so every chain
keeps its clock and grows by the flops it takes. The new cells are legalized with every release 1.0 cell
locked, and the nets of every new cell and every moved pin are routed again by an incremental global route and
detailed route.

What the first runs showed
--------------------------

The first routed patch (1,056 nets routed, 17.3 minutes, 0 violations) met setup at +11.5 ps but stopped in
repair::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'place8846/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net _000502_

The 16 new set multiplexers had all been tied to ``u_ctrl.u_cdc.take_delayed_reg/QN``, which then drove 42 pins
at 505 ps against the 320 ps limit, and the repair could not buffer a net with dont_touch loads. The fix
(``patch.tcl``) takes new loads from the nearest point of the net's buffer tree, and gives four or more of them
a buffer of their own (40 buffers, 34 loads moved down a tree). Repair now keeps release 1.0 cells dont_touch
only for sizing and undoes any other size change of one; buffering and hold repair run without it.

The second routed patch met setup at +11.7 ps with hold at +0.2 ps, which release 1.0's stage takes as nothing
to repair. ``repair.tcl`` now repairs hold under half its 8 ps margin. A sign-off run on that database
(``build/footprint_a``, 29 checks passed, ``equiv``, ``frozen``, ``slack``, ``drc`` and ``lvs`` among them)
failed ``clocks``::

    fail slew/func/TT: 69.129 ps (at most 60), u_ray.ego_box_half[24]_reg/CLK; 50 of 14686 pins over

All 32 footprint copies had gone onto one leaf of the writer's clock. ``patch.tcl`` now gives each group of
more than four new flops on one leaf a copy of the leaf's buffer on the same input net, sixteen flops at
most for each copy (5 copies), and the ``frozen`` exceptions list the copies.

The first record run (7bad745)
------------------------------

This section and the four that follow it describe the route of 7bad745 and the attempts on its goal; the fifth
attempt, after them, is the route of release 1.1 as it now stands.

The record run used one worktree with an empty build folder. ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=10`` started at commit 8a6f26a at 04:31. It rebuilt release 1.0 (its DEF and its four views equal
the committed ones) and gave SIGNOFF PASS for ``signoff/gunsan_ogd.toml`` (30 passed), and every release 1.0
project check passed. Its worktree was moved to 7319e31 at 07:14, during that sign-off, which changes only
ECO files. The run was stopped at 07:24 in the ECO's synthesis, when the clock slew miss above was fixed
(1865d84), so it is not one whole ``make signoff``. In the same build folder, ``make footprint-views`` at
1865d84 built the ECO in 1,611 s, the views were committed (7bad745), and ``make footprint-signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14`` at 7bad745 signed it off in 2,466 s with the ECO's project checks.

=====================================  ======  ======  ===============================================
Stage                                  Setup   Hold    Note
=====================================  ======  ======  ===============================================
release 1.0, final (extracted)         +14.5   +8.1    the start database
patch routed, extracted                +12.2   +7.4    878 cells added, 1,127 nets routed, 14.9
                                                       minutes of detailed route, 0 violations
ECO round 1                            +12.2   +7.4    nothing to repair (hold over 4 ps)
sign-off, SS / TT / FF hold            +12.2   +7.4    worst of the corners
=====================================  ======  ======  ===============================================

Slacks are in ps. Cells: 878 added (86 flip-flops, 627 cone cells, 40 fanout buffers, 5 clock buffer copies,
120 at the cut and in the read word), 0 removed, 0 resized, 0 moved; repair added none. Cell area went from
11,194 to 11,299 um2 and power from 83.6 to 83.7 mW. The sign-off command's lines::

    PASS  rebuilt (5 of 5), structure, bench (16 of 16), placement, crossings, equiv, design, coverage, frozen,
          mutants, grid, lvs, gatesim (24 of 24), parasitics, electrical, corners, slack (39 of 39), macros,
          power, rtl, drc, ir, exceptions, constrained, clocks (16 of 16), sdc, routing, faults (10 of 10)
    FAIL  goals        4 of 5 items passed
            fail nets_rerouted: 1500 (at most 1412)
    SIGNOFF FAIL gunsan_ogd_footprint (not signed off): 30 passed; failed: goals; not applicable: antenna,
          levels, record

``frozen`` found no change to ports, pins, pin order, outline, placement or clock tree beyond the new
flip-flops and clock buffer copies under ``except``. The project's checks on the ECO database all passed::

    slvt_share: PASS SLVT on 0.33% of 74710 instances, limit 25%
    gds_layers: PASS no shape on V7, M8, V8, M9 or V9
    sram_power: PASS 8 grid SRAMs at 6 mW within 5%, 4 bitmap SRAMs at 1.5 mW or more
    clock_report: PASS every SRAM clock 40.0 to 80.0 ps ahead of its launching registers
    SCAN SHIFT PASS: 16 chains, 256 bits each after their length   (chains of 470 to 1,010 flops)
    check_floorplan: every item passed
    check_strap_share: M6 and M7 within 20%
    XCHECK PASS   (patched RTL and bench)
    check_views: PASS 12 checks
    integration_sta: PASS mode func, slow setup +108.3 ps, hold +54.1 ps; typical setup +206.6 ps,
                     hold +33.6 ps; fast setup +263.1 ps, hold +22.6 ps

The miss
--------

``nets_rerouted`` is 1,500 against the bound of 1,412, the patch's 1,127 nets and 285 for repair (135 cells,
the 27 and 108 of release 1.0's ECO rounds, at 2.1 nets a cell). The detailed router tore up and rerouted 373
release 1.0 nets that the patch did not touch, to reach the new pins, and the bound allows nothing for them.
It stood in ``signoff/pending`` through four attempts, and the release bars of the ECO configuration were
not run, since an open item fails them. The fifth attempt met it (1,339) and the row was removed.

Second attempt: the other nets held as special nets
---------------------------------------------------

Commits 309fe88 and 627bf6e routed the patch with every net that kept its wires marked special for the
route, so that the router would take their wires as fixed shapes and route only the patch's nets (``signoff
help closing``, ECOs). Three things had to be mended on the way, each seen in a run in the ECO build folder:

- The router read the guides of the marked nets and stopped (``DRT-0218``, guide not connected to design):
  their guides were kept aside, cleared, and put back after the route.
- The router computes no access points for the pins of a special net, and crashed writing them back
  (signal 11 in ``dbITerm::setAccessPoint``): ``pin_access`` ran in the placing session and the route took
  the kept points (``detailed_route -no_pin_access``) in a session of its own.
- The router left every marked net with no wire at all (76,102 nets; the first repair round then read hold at
  -39.4 ps and set out to route 4,654 nets): each wire was copied aside (``dbWire append``) and the copy
  attached again after the route. A round trip of every wire of release 1.0's final database through such a
  copy wrote a DEF with every net's routing unchanged.

The patch then routed in 2 minutes with 0 router violations, repair found nothing to do (setup +15.3 ps,
hold +7.2 ps) and sign-off read ``nets_rerouted`` 1,124. But the layout was broken: ``lvs`` found 45 shorts
between patch nets and release 1.0 nets, ``drc`` failed six rules (M2.S.6, M3.S.6, M4.S.2, V1.S.3, V4 and
V5 spacing) and ``routing`` 23 of its rules, all round the new cells. The cause is in the router's reader
(``io::Parser::updateNetRouting`` in OpenROAD's ``drt``): it decodes a net's regular wiring only for a net
that is not special, and takes only special wiring from a special net, so the marked nets' wires were never
obstacles and the patch was routed straight through them. The hold scripts were taken out again
(dbfa96b), which returns the ECO to the scripts and views of 7bad745.

Third attempt: the other nets held as fixed wiring
--------------------------------------------------

The same reader marks an ordinary net fixed when the first path of its wire is encoded as ``FIXED``, and with
a fixed net present ``FlexDR`` runs even its first passes with ``RipUpMode::INCR``. ``dbNet setWireType``
alone changes only what DEF prints, not the encoded paths that the router decodes, and the decoder's
rectangles cannot be read back from Tcl, so each held net got, for the route, a wire that begins with a
one-point ``FIXED`` path and goes on with a copy of its own (``dbWire append``); its own wire was kept
aside to be attached again after the route. The route ran on the placed patch of 309fe88 in the ECO build
folder, 6 threads. Violations after each pass::

    2975, 529, 465, 249, 172, 133, 128, 119, 109, 99, 98, 98

It stalled at 98 after ten optimization passes and was stopped, so no database came out of it and
sign-off did not run on it. With every neighbour fixed, the router could not clear the last violations round
some new pins; which nets they name was not read, since the route wrote no report before it was stopped.

Three attempts have missed the goal, so it stays pending with its best figure, 1,500 from the first attempt,
the only one that gave a clean layout. What limits it: the new cells sit in gaps between release 1.0's
cells, and their pins cannot all be reached without moving some neighbouring wires. The way that remains is
a mix of the two: hold every net as fixed wiring, read the nets that the remaining violations name, free
those (within the 285 that the bound leaves for repair) and route again.

Fourth attempt: the other nets held as special wiring, checked by the router's checker
--------------------------------------------------------------------------------------

The router reads a special net's special wiring (``dbSWire``, SPECIALNETS in DEF) as fixed shapes of that
net, where it ignored the regular wire of a special net in the second attempt. So each held net now becomes,
for the route, a special net whose shapes are special wires (``signoff help closing``, ECOs):
``eco/footprint/hold_nets.tcl`` copies the segments, with their widths and end extensions, and the vias from
``dbWirePathItr``, and the rectangles that the router adds for minimum area (``RECT`` in DEF), which that
iterator leaves out, from the wire's encoding, with their layer and point from ``dbWireDecoder``. Two checks
ran once on the placed patch in a scratch session, not in the flow: with its 76,102 held nets turned into
1,623,056 special shapes (33 s), KLayout read the same merged shapes on every layer from that DEF as from the
DEF of the database before (M1 to M7 and V1 to V6, empty XOR); and the DEF written after the nets were given
back their wires was byte for byte that of the database before (md5 5e368468).

**First run (c5d6f6b).** The held route stopped after 14 passes at 86 router violations (1,798, 685, 638, 275,
161, 147, 139, 131, 126, 112, 99, 94, 94, 86; 15.8 minutes on 6 threads); the 66 held nets that those named
were freed and the patch routed again with the rest held, down to 0 violations in 4.2 minutes. Two builds of
that commit wrote the same ``final.def`` (md5 ea1009b0). Sign-off (``build/signoff/footprint-early``, not
recorded) read ``nets_rerouted`` 1,188, within the bound, with setup +13.8 ps and hold +6.3 ps, but failed
``lvs`` (82 shorts), ``routing`` (188 shorts and 89 spacing items on M2 and M3) and ``drc`` (M3.S.6, four
corner-to-corner spacings). The router's checker (``drt::check_drc``) on the final database found 290
violations that name a patch net or a new cell. Read one by one, they were of two kinds:

- a held wire across a new cell's pin or obstruction on M2 (the new scan flip-flops have both there), for
  example ``_056915_`` along the SE pin of ``u_ctrl.bank_ego_box[0]_reg``: two fixed shapes, between which
  the router reports nothing;
- corner spacing between a held via's M3 enclosure and a new wire, which the router's route did not flag and
  its checker does.

The checker also reads 350 violations on release 1.0's own final database, none of them a short, where
sign-off passes; so only violations that name a patch net, a freed net or a new cell are counted here.

A fix tried on the way failed in a way worth noting: with the checker and the route in one session, the
route worked on the design that the checker had read, with every net ordinary (the router reads the design
once a session), so nothing was held (566,192 um of wire in the router's first pass, against 18,396 um
held). Each check and each route now runs in a session of its own.

**Second run (9502dbf).** ``eco/footprint/patch_route.sh``:

1. the checker on the placed patch names the release 1.0 nets whose wires break a rule with a new cell
   (303 of its 652 violations name a patch net or a new cell; 147 nets), and they stay free, with their
   wires;
2. the held route, 14 passes, with those free;
3. rounds: the checker over the whole die; the other nets that the violations on routed nets or new cells
   name are freed, access points are computed again (``pin_access``, since a held route leaves some pins of
   the nets it frees without one: ``DRT-1231`` stopped the first try of this run), and the patch is routed
   again with the rest held; at most three rounds;
4. fillers and supply connections give ``route.odb``.

The repair rounds were to route as release 1.0's do (``flow/eco_route.tcl``), without holding, since the
checker loop needs sessions of their own; the first repair round of every ECO run so far had nothing to
repair.

In the run, step 1 freed 147 nets; the held route went 2,331, 949, 842, 261, 146, 117, 114, 105, 96, 91, 81,
81, 68, 66, 66 (14.4 minutes); the first round's check found 107 of its 456 violations on routed nets or new
cells, naming 68 more nets. The first try of that round had no ``pin_access`` and stopped on ``DRT-1231``
(``u_ray.gen_walker[0].u_walker.return_data[115]_reg/SE`` without an access point; its net
``scan_en_tree_0_net_402`` was one of the 147). The second try ran ``pin_access`` in the check session, which
reported no pin without an access point (``stdCellPinNoAp = 0``), and the route stopped on the same pin
again. Read afterwards with odb, the pin holds one preferred access point in the placed patch and in the
database of the held route, so the router had a point and did not take it; which shape made it refuse the
point (a held wire over it is one guess) was not read. The run gave no routed database, and sign-off did not
run on it. Its scripts are in 9502dbf and were taken out of the flow
again in the commit that follows it, which returns ``eco/footprint/`` to the scripts and views of 7bad745.

The fourth attempt thus gave a layout within the bound (1,188) that is not clean, and no clean one. The goal
stays pending at 1,500. What limits it, as far as these runs read it: the new cells sit under release 1.0
wires, so at least the 147 nets whose wires cross them must move, and the router, with the rest held, routes
blind to conflicts between held and fixed shapes and stopped on a pin access that it could not use; a sum of
1,124 patch nets and 147 such nets is 1,271, within the bound, so the bound is not out of reach by count.
What remains untried: find why the router does not take that pin's stored access point, and route a net
that it names so with its wires destroyed, as release 1.0's ECO stage does on DRT-1231.

Fifth attempt: the checked rounds, with the nets of pins without access routed again
------------------------------------------------------------------------------------

**Why the router stopped (read in route_held.odb of the 9502dbf run).** ``SDFHx1_ASAP7_75t_L`` has an SE pin
about 1 um wide, M1 at both ends and an M2 bar between them. In ``u_ray.gen_walker[0].u_walker.return_data[115]_reg``
it spans x = 158.593 to 159.632 um, and its one access point lies on M1 at x = 159.597 um. The held route had
routed ``scan_en_tree_0_net_402`` along the pin's M2 bar, from x = 159.600 um eastward. In OpenROAD's
detailed router (``FlexDRWorker::initNet_term_helper``, read in its public source) a pin that a net's kept
wire reaches inside a route box, with none of the pin's access points inside that box, raises ``DRT-1231``.
159.600 um is 40 times 3.99 um, seven gcells of 0.57 um, so the wire on the bar lies in the box east of the
one that holds the access point. The box size of the router's first pass was inferred from this match, not
read from the router. So the router did not refuse a point that it had: the point lay in the box beside the
one that met the pin through the wire.

**The change** (``eco/footprint/patch_route.sh``, ``held_route.tcl``). A held route that stops on
``DRT-1231`` runs again, three tries at most, with the nets of the named pins free and without their wires,
so that the router routes them again from their guides. Release 1.0's ECO stage does the same
(``flow/eco.sh``). Everything else is the 9502dbf scheme: the checker on the placed patch, the held route,
and rounds of check, ``pin_access`` and held route, each in an OpenROAD session of its own. The repair
rounds (``eco/footprint/eco.sh``) are those of 7bad745.

**The run** (``make footprint-views`` at ee19217 in the ECO build folder of the earlier attempts, 6 route
threads; ``patch_route.sh`` took 56 minutes in all):

===========================  =================================================  ===============================
Step                         Router or checker                                  Nets freed
===========================  =================================================  ===============================
check of the placed patch    303 of 652 violations on patch nets or new cells   147
held route                   66 violations after 15 passes, 14.0 minutes        -
check, round 1               107 of 456                                         68
route 1, first try           stopped on ``DRT-1231``, the same SE pin           -
route 1, second try          ``scan_en_tree_0_net_402`` without wires; 1        1 (already among the 147)
                             violation after 52 passes, 13.3 minutes
check, round 2               18 of 367                                          3
route 2                      0 violations after 5 passes, 3.0 minutes           -
check, round 3               15 of 364, naming no other net                     -
===========================  =================================================  ===============================

The runs up to route 1's first try repeat the 9502dbf run figure for figure (the held route went 2,331, 949,
842, 261, 146, 117, 114, 105, 96, 91, 81, 81, 68, 66, 66 again). The 15 checker violations left
after round 3 name only nets that the route had already freed: 14 end-of-line and spacing items on M3 of
one net each (``fp_read__041_`` of the patch and ``clknet_leaf_18_u_ray.gen_walker[0].u_walker.gclk``,
whose leaf took new flip-flops) and one M4 corner spacing between two freed nets (``_004410_`` and
``_004415_``). The stage stops there, since freeing more nets cannot help, and leaves them to sign-off. The
other 349 name only nets that keep release 1.0's wires, with two-net corner spacings on M2 to M4 among them,
and the checker reads 350 violations in release 1.0's own final database, where sign-off passes.
217 release 1.0 nets were freed in all. The repair round read setup +13.5 ps and hold +6.3 ps, no router
violation and nothing to repair, and the views were renewed from the final database.

**Sign-off** of that database (``make footprint-signoff``, ``build/signoff/footprint-a5``, 8 jobs, 22:46 to
23:27, not recorded) passed every check but ``goals``, and ``goals`` failed only on the pending row, under
which nothing failed any more::

    PASS  lock, rebuilt (5 of 5), size, structure, design, bench (16 of 16), crossings, coverage, equiv,
          frozen, lvs, electrical, parasitics, slack (39 of 39), corners, placement, grid, gatesim (24 of
          24), power, rtl, exceptions, clocks (16 of 16), constrained, sdc, macros, mutants, drc, ir,
          routing, faults (10 of 10), record
    FAIL  goals        5 of 6 items passed
            fail pending/nets_rerouted: nothing fails under the pending row
                 gunsan_ogd_footprint:goals:nets_rerouted: remove the row
    goals: cells_moved 0 (at most 0), cells_added 878 (at most 1013), nets_rerouted 1339 (at most 1412)

The row was removed (2a6c4c9), and ``make footprint-release-run SIGNOFF_JOBS=8`` at 2a6c4c9 on the same database
(``build/signoff/footprint-release``, 23:33 to 00:18) gave::

    PASS  goals        5 of 5 items passed
    PASS  faults       10 of 10 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS gunsan_ogd_footprint: 32 passed; not applicable: antenna, levels

with every other check as in the run before it. ``lvs`` found no short, ``routing`` 0 violations, and ``drc`` passed on the
139 windows that it drew. Every project check passed on the ECO database: SLVT 0.33% of 74,710 instances, no
shape above M7, SRAM power within its targets, every SRAM clock 46.2 to 71.7 ps ahead of its launching
registers, scan shift through 16 chains of 470 to 1,010 flops, the floorplan and strap checks, ``xcheck``,
``check_views`` (12 checks) and ``integration_sta`` (slow setup +108.4 ps, hold +54.3 ps; typical +206.6 ps,
+33.7 ps; fast +263.2 ps, +22.6 ps).

=====================================  =========================  =========================
Corner                                 Setup, 1.0 / 1.1 (ps)      Hold, 1.0 / 1.1 (ps)
=====================================  =========================  =========================
SS                                     +14.5 / +13.5              +23.3 / +23.3
TT                                     +178.6 / +178.4            +15.5 / +14.8
FF                                     +227.4 / +227.9            +8.1 / +6.3
=====================================  =========================  =========================

Release 1.0 from the sign-off of the clean-checkout run below (``build/signoff/full``), release 1.1 from
``build/signoff/footprint-a5``; functional mode, ``clk_core``. Cells: 878 added (as in 7bad745), 0 removed, 0
resized, 0 moved, repair added none. Cell area 11,194 to 11,299 um2, power 83.6 to 83.7 mW, wire 566,115 um.
The router's time: 14.0, 13.3 (and the 1-minute first try) and 3.0 minutes of held route, against 14.9 minutes
for the unheld route of 7bad745.

The clean-checkout run
----------------------

The record run of release 1.1 is one ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` on a clean
checkout of 2a6c4c9 with an empty build folder, started at 23:27. By 03:20 it had rebuilt release 1.0 byte
for byte (``final.def`` md5 4a7afa37), which gave SIGNOFF PASS (30 passed) with every release 1.0 project check
passing (``integration_sta``: slow setup +108.9 ps, hold +57.0 ps; fast hold +25.5 ps), and had built the
ECO database again with the same ``final.def`` (md5 1ed4a424) as the database that the fifth attempt's
sign-off and release bars judged. Its ECO sign-off then gave::

    SIGNOFF PASS gunsan_ogd_footprint: 31 passed; not applicable: antenna, levels, record

(``record`` does not apply in a run that renews it), every ECO project check passed with the figures of the
fifth attempt above, and the run ended at 04:18 with exit 0. Both configurations' rows in ``runs/signoff.csv``
come from this run.

The run before it, for release 1.0 and the second attempt:
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` ran on a checkout with an empty build folder: ``make
views final`` at def3e12 from 10:03 to 12:04, then the sign-off at 627bf6e (whose release 1.0 files equal
def3e12's) from 12:04 to 13:52. Release 1.0 was rebuilt byte for byte (``final.def`` md5 4a7afa37, views equal
to ``views/``) and gave SIGNOFF PASS (30 passed), and every release 1.0 project check passed
(``integration_sta``: slow setup +108.9 ps, hold +57.0 ps; fast hold +25.5 ps). The ECO part of that run built
the second attempt and failed as above; its rows were not kept in ``runs/signoff.csv``, which keeps the
figures of the 7bad745 run.

The picture
-----------

.. image:: footprint_eco.png

The ECO database with the 878 new cells in black (``make footprint-picture``; drawn again from the fifth
attempt's database, the same picture byte for byte, since the route moves no cell): the bank and register file
words in ``u_ctrl`` on the north-west, the core set and the footprint copies beside the bitmap writer, and the
flags, their cones and the cut gates among the walkers.

Not checked
-----------

- The fourth attempt's scratch checks (the special wires against the wires, and the round trip) ran once
  outside the flow; their scripts are not in the repository.
- The 15 checker violations left by the fifth attempt's rounds were read one by one only as far as their
  kinds, layers and nets (above); sign-off's ``drc``, ``routing`` and ``lvs`` passed on that layout, and
  ``drc`` draws 139 of the die's 693 windows.
- The route box size behind ``DRT-1231`` (seven gcells) is inferred from one coordinate, not read from the
  router.

- The cut's own simulation check is random, not a proof. ``equiv`` of the sign-off is the proof.
- ``eco/footprint/eco.sh`` and ``repair.tcl`` are copies of ``flow/eco.sh`` and ``flow/eco.tcl``, changed where
  the ECO needs it, because the release 1.0 scripts stay as they are.
