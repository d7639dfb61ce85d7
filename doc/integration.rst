Integration notes
=================

gunsan-ogd is delivered as one hard block, ``gunsan_ogd``, with a die of 324.864 x 205.2 um and a core inset by
2.16 um on every side. It is routed on M1 to M7 with no geometry on V7 or above. The block is placed with its
long edge against the NPU and the NoC bridge on the south side, and its AHB, clock, reset and scan pins face
north. The hand-off views are built by ``make views``: GDS, LEF abstract, Liberty at the slow, typical and fast
corners, the final netlist, SPEF and the SDC of each mode.

Figures in these notes are from the layout of release 1.2 (built by ``make signoff`` on a clean clone of
commit 65a03ee with an empty build folder, ``runs/release_1_2.rst``) unless another run is named. The pin
tables and the clock insertion delays are generated from a routed database and name the run they were read
from. They are renewed from a later run by

.. code-block:: text

   make -j3 pin-table insertion-delay INTEGRATION_DB=<run>/flow/final.odb INTEGRATION_RUN="<name of the run>"

which writes ``doc/pins.rst`` and ``doc/insertion_delay.rst``. ``INTEGRATION_DB`` defaults to the checkout's own
``build/flow/final.odb``, and the SPEF is taken from beside it.

Pins
----

Every signal pin is on M5 at the die edge. The 393 stream pins take the centre span of the south edge in the
NoC bridge's order (interface document, Pin order), and the AHB, clock, reset and scan pins take the centre of
the north edge, with ``clk_core`` at the centre of the die. ``scripts/pin_table.tcl`` reads the tables from the
placed pins of the database, so they show the order as built. The full pin list is at the end of these notes.

.. include:: pins.rst
   :start-after: .. signal pins
   :end-before: .. supply pins

Block edge and routing
----------------------

The block routes signals on M2 to M7 and its clock trees on M5 to M7. Its power grid has rails on M1 and M2,
straps on M5, M6 and M7, and via pads on every layer between (specification, Power grid). In the fourth run the
signal wiring was 141 mm on M2, 210 mm on M3, 126 mm on M4, 39 mm on M5, 41 mm on M6 and 0.9 mm on M7.

The LEF abstract obstructs M1 to M7 from x = 2.16 to 322.704 um over the whole height of the die, so the top
routes nothing over the block. The strips of 2.16 um along the west and east edges hold no geometry of the
block and are left open in the abstract. The block needs the following from the top around it.

* Pin access. Each signal pin is reached on M5 from outside the die, straight along its own track. The south
  pins stand on every sixth M5 track (0.288 um) and the north pins on every eighth (0.384 um). The top must keep
  other M5 shapes, its power straps included, off these tracks in front of the pin spans.
* Halo. On the north and south edges the block's signal wires come within 0.05 um of the die edge on M2 to M6,
  and the abstract's obstruction reaches that edge. The top keeps a halo of one cell row (0.27 um) there, so
  that the rails of its rows stay clear of the block. The west and east edges need no halo, because the block
  has no geometry within 2.16 um of them.
* Above M7. The product stack ends at M7, so no wire of the top can pass over the block, and nets between the
  west and east sides of the SoC must route around it. Only the bumps over the block connect to it, on its M7
  straps (see Power). Should a later stack bring M8 and M9 back, the top could route on them over the whole
  block, which has no geometry and no obstruction above M7. The block's extraction has no layer above M7, so
  such wires would add coupling to its M7 and M6 wiring that its timing does not include.

Power
-----

The block has one supply, VDD at 0.70 V, and its ground VSS, with no power switches. Its supply pins are the
M7 straps of its grid, which run the height of the core.

.. include:: pins.rst
   :start-after: .. supply pins
   :end-before: .. pin list

The feed points assume bumps on a 50 um lattice for each rail, and each bump feeds its rail at one point on M7,
its centre. The VDD columns are at x = 13.932 + 50 k um (k = 0 to 6) and the VSS columns 0.616 um west of them.
The VSS rows are centred on the die, at y = 2.6 + 50 k um (k = 0 to 4), and the VDD rows lie at y = 28.212 + 50
k um (k = 0 to 3), so each rail has a bump within 32 um of every corner of the die. Every bump lies on a
crossing of its rail's M6 and M7 straps, with the landing straps of the grid around it (specification, Power
grid). ``scripts/fp_bumps.tcl`` derives the points from the die and checks that each lies on a V6 via of its
rail (``make sources``), and ``make sources-update`` copies them to ``signoff/gunsan_ogd.sources.toml``, where sign-off's drop analysis
takes them as ideal supply sources.

The bumps themselves belong to the SoC. The block must be placed so that the SoC's bump lattice falls on these
positions, which puts its die origin 13.932 um west of a VDD bump column and 2.6 um south of a VSS bump row. If
the SoC's lattice lies elsewhere over the block, the grid and the points must be made again for the real bump
positions and the drop analysed again.

Static drop
~~~~~~~~~~~

The specification's limit is 2% of 0.70 V, 14 mV a rail. Sign-off measures the block's static drop from the
feed points, held at the supply, with the power of the bench's workload at the typical corner (83.9 mW, which is
119.9 mA a rail). The drop of the SoC from the bump to the feed points adds to the block's, so the SoC must
keep its part within what the block leaves of the 2%. The split between the levels is agreed at integration.

======  =========================  ====================  =========================================
Rail    Block drop, release 1.2    Worst point           Left for the SoC within 2%
======  =========================  ====================  =========================================
VDD     11.8 mV (1.68%)            bitmap SRAM 1         2.2 mV (0.32%)
VSS     11.6 mV (1.66%)            bitmap SRAM 3         2.4 mV (0.34%)
======  =========================  ====================  =========================================

The worst point of VDD is at ``u_ray.u_bmbank1.u_sram.u_ram`` (178.9, 162.0 um) and that of VSS at
``u_ray.u_bmbank3.u_sram.u_ram`` (178.9, 137.9 um), with each bump feeding one point. The block's own budget is 11.2 mV above M5 and 2.8 mV below (specification, Power
grid). These figures rest on the SRAM power estimates (see Estimates). Releases 1.0 and 1.1 were measured on
their own grid with each bump feeding every crossing of its rail's M7 and M6 straps under a 16 um pad (VDD
9.61 mV, VSS 9.53 mV), which the one-point feed of the specification does not give.

Clocks
------

==========  ===========  ==============================================================================
Clock       Period       Notes
==========  ===========  ==============================================================================
clk_core    1.0 ns       decoder; 10 ns in scan shift; enters at the centre of the north edge
hclk        2.0 ns       AHB fabric, asynchronous to ``clk_core``; 10 ns in scan shift
==========  ===========  ==============================================================================

Either clock may run at its rated frequency or up to 10% below it, at any phase to the other. The SoC must treat
the two clocks as asynchronous. Every crossing inside the block goes through a two-stage synchroniser or is
qualified by one, and is bounded by a 1.0 ns maximum delay.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The insertion delay is the clock arrival at the register clock pins, counted from the clock port.
``scripts/insertion_delay.tcl`` measures it on the routed database with its extracted SPEF in the functional
mode, one session a corner with that corner's Liberty. The same extracted parasitics serve every corner, as in
sign-off. A register's figure is its rise arrival midway between the early and the late one, which is how
sign-off takes the mean that the port budgets count from, without the 5% derate of the SDC, since the top
applies its own. The last column gives the largest difference between the late and the early arrival at one
register. Registers at the ports are those that take an input port or drive an output port, the scan ports
aside. The SRAM clock pins are not counted.

.. include:: insertion_delay.rst

For balancing, the top treats each clock port as a sink with the mean insertion delay over all registers,
because the port budgets of the SDC count from that mean. The Liberty views of ``make views`` hold the clock
network delay in their arcs, which start at the clock ports.

Resets
------

Both resets act on registers with synchronous reset, so their clocks must run while they are asserted. In the
functional mode ``test_mode`` and ``scan_en`` are held low, and in ``test_mode`` the reset synchroniser is
bypassed.

==============  ====================================  ===================  =======================================
Reset           Assertion and release                 Minimum length       Timing at the port
==============  ====================================  ===================  =======================================
``rst_core_n``  asserted and released                 16 ``clk_core``      bounded to 1.0 ns from the port to the
                asynchronously, both through a        cycles               synchroniser, no budget
                two-stage synchroniser
``hresetn``     asserted and released synchronously   8 ``hclk`` cycles    AHB input delay, 1.0 ns
                to ``hclk``
==============  ====================================  ===================  =======================================

The minimum lengths cover the latch of every clock gate, which is forced open while its domain is in reset, and
the commit handshake between the clocks, whose acknowledge synchroniser is not reset. Either reset can be
applied alone or both together.

Start-up and commit
~~~~~~~~~~~~~~~~~~~

1. Both resets are held for at least their minimum lengths with both clocks running. While ``rst_core_n`` is
   low, ``s_axis_tready`` and ``m_axis_tvalid`` are low from the second ``clk_core`` edge after it falls, and
   while ``hresetn`` is low no AHB transfer is taken and ``hreadyout`` stays 1.
2. ``hresetn`` is released on an ``hclk`` edge, before or after ``rst_core_n``. An AHB transfer in the first
   ``hclk`` cycle after the release is taken.
3. ``rst_core_n`` is released. The ``clk_core`` reset ends at the second rising edge of ``clk_core`` at which
   ``rst_core_n`` is high, ``s_axis_tready`` rises right after that edge, and a beat offered in that cycle is
   taken. Frames are counted from 0, and frame 0 reads its previous grid as unknown.
4. Software writes the pose, decay, limits, threshold, margin table and flags, sets TARGET_FRAME to 0, and then
   writes 1 to CTRL.COMMIT. This write must come after the ``clk_core`` reset has ended, because a request that
   ``clk_core`` sees when its reset ends is discarded and sets STATUS[4].
5. The NPU may start frame 0 once the request has reached ``clk_core``, which takes up to five ``clk_core``
   cycles from the ``hclk`` edge that ends the data phase of the COMMIT write. A frame that starts earlier runs
   with the identity pose and the reset values of the settings, with a margin table of zeros, and sets
   STATUS[3]. Its set then stays pending and is discarded at the next frame start, setting STATUS[4].
6. For each later frame ``n``, software commits a set with TARGET_FRAME ``n`` at any time before frame ``n``
   starts, once STATUS[1] (commit busy) has fallen after the previous set was taken (interface document, AHB-Lite
   slave). A COMMIT while it is high is ignored and sets STATUS[2].

A reset of ``clk_core`` alone cuts the open frame and packets. Ingress drops the beats that remain of a cut
frame until the next ``tuser``, and egress ends any open packet without ``tlast``. The NoC bridge must discard
an open packet of an ID when a beat of that ID arrives with ``m_axis_tuser``. The grid and the bitmap keep their
contents, the settings in ``clk_core`` return to their reset values, the frame count restarts at 0 and a
pending commit is discarded when the reset ends. Software therefore commits again, for frame 0, as in steps 4
and 5.

``hresetn`` alone resets the AHB registers and STATUS and cancels a commit that ``clk_core`` has not
yet taken. The transfer bank keeps its value, and ``clk_core`` goes on with the settings that it has loaded.

Port timing
-----------

The port budgets count from the mean clock arrival over all the block's registers (see Clock insertion delay).
Every port path is one register to or from the pin. ``s_axis_tready`` and ``m_axis_tvalid``, ``tlast``,
``tid`` and ``tuser`` also pass one gate with the ``clk_core`` reset register.

==================================  ============  ============  =============  ==========
Ports                               Input delay   Output delay  Load           Driver
==================================  ============  ============  =============  ==========
``s_axis_*`` (NPU, adjacent)        450 ps        450 ps        10 fF          BUFx4
``m_axis_*`` (NoC bridge, farther)  500 ps        500 ps        20 fF          BUFx4
``h*`` (AHB-Lite, ``hclk``)         1.0 ns        1.0 ns        10 fF          BUFx4
``scan_in``, ``scan_out``           500 ps        500 ps        10 fF          BUFx4
every port in scan shift            2.0 ns        2.0 ns        10 fF          BUFx4
==================================  ============  ============  =============  ==========

In the functional mode ``scan_in`` and ``scan_out`` of chains 0 to 13 are timed to ``clk_core`` and those of
chains 14 and 15 to ``hclk``, while ``scan_en`` and ``test_mode`` are held at 0. ``rst_core_n`` has no budget
(see Resets).

Views and their checks
----------------------

``make views`` writes the hand-off views into ``build/views`` from the final database: the GDS, the netlist,
the LEF abstract, a Liberty model and a SPEF for each of the slow, typical and fast corners, and the SDC of each
mode. Each model is written in a session of its own with only its corner loaded, from an SDC without
``set_driving_cell``, because the model would otherwise count the clock port's driver into every arc. The SPEF
is the flow's own extraction, the one that sign-off's figures rest on. Beside each model, a file gives the mean
clock arrival of each clock at that corner, from which the top applies the port budgets.

``make views-check`` holds the views to each other and to the design. The LEF pins, each model's pins and the
netlist's ports must agree bit by bit in name and direction (VDD and VSS aside), the clock and reset ports must
be inputs and the model's clocks, the LEF size must equal the frozen die, and no pin or obstruction may lie
above M7. ``make integration-sta`` links one instance of each model in OpenSTA and applies the functional
mode's clocks, uncertainties, port budgets, drivers and loads. Input delays are raised and output delays
lowered by the mean clock arrival, since the model's arcs start at the clock port. It fails on negative slack,
an unconstrained endpoint or a port group without paths. Its slacks are nominal, because the model keeps no
derate and only the late clock-to-output arc, so output hold reads optimistic. The committed copies of the LEF
and the three models in ``views/`` are compared with the ones just built by sign-off's ``rebuilt`` check.

Test
----

Scan shift runs at 100 MHz with ``scan_en`` and ``test_mode`` high. There are sixteen chains, ``scan_in[i]`` to
``scan_out[i]``: chains 0 to 13 in ``clk_core`` and chains 14 and 15 in ``hclk``. In ``test_mode`` the clock
gates pass the clock, the reset synchroniser is bypassed and the SRAM enables are held off during shift. Both
resets are held inactive while the chains shift.

Seven-layer technology
----------------------

The block's technology LEF, ``build/tech/asap7_tech_7m.lef``, is derived at build time from the kit's
``asap7_tech_1x_201209.lef`` by ``scripts/tech_derive_7m.tcl`` (``make tech``). The script removes the layers
M8, M9, V7, V8, V9 and Pad, the vias VIA78, VIA89 and VIA9Pad and the via rules M8_M7, M9_M8 and Pad_M9. It
copies every other line unchanged under a first line that marks the file as generated. It stops with an error
if the kit lacks one of the layers or vias that it expects, or if anything else would be removed, so a changed
kit is never derived silently. ``make`` runs it again whenever the script or the kit's LEF changes.

M1 to M7 and V0 to V6 keep the kit's names and rules, and the GDS is written with the kit's own layer map, so
the kit's DRC and LVS decks apply to the block unchanged. Their rules for the removed layers find no shapes, and
LVS extracts the connectivity from the same layers as in any block of the kit. ``scripts/gds_layers.py`` holds
the GDS to this, and the final GDS of the release layout has no shape on V7, M8, V8, M9 or V9. Sign-off's
``drc`` and ``lvs`` checks passed on that layout.

Releases
--------

Release 1.2 is laid out from release 1.1's function with three repairs of the RTL and a new power grid. For
chip integration it changes the following from release 1.1, and nothing else:

- At a reset of ``clk_core``, ``s_axis_tready`` and ``m_axis_tvalid``, ``tlast``, ``tid`` and ``tuser`` change
  only just after a rising edge of ``clk_core``, low from the second edge after ``rst_core_n`` falls (Resets).
  In releases 1.0 and 1.1 ``s_axis_tready`` fell with ``rst_core_n``, between edges, and the ``m_axis`` output
  registers took the reset as it was asserted.
- STATUS[1] reads high in the read straight after an accepted COMMIT, which releases 1.0 and 1.1 read low, and
  around a reset of ``clk_core`` FRAME reads the number of the frame last started or 0, never another number.
- The power grid, its supply pins on M7 and the feed points are new (Power), so the SoC's bumps must stand on
  the new positions. The signal pins, their order and layers and the outline are unchanged.
- The LEF abstract and the timing models in ``views/`` are renewed from the layout. Against the port budgets
  the models give, at slow, typical and fast, setup +99.0, +179.7 and +218.8 ps and hold +49.9, +33.9 and +22.4 ps (``make
  integration-sta``).
- The two flip-flops of the ``clk_core`` reset synchroniser are on the scan chains, so the SoC's scan patterns
  need the chain lengths of the release 1.2 netlist.
- The SDC of both modes, the clocks and the ports are unchanged.

Release 1.1 added the ego footprint to release 1.0 as an ECO on its routed database, with EGO_BOX at 0x03C in
the committed set (interface document, register map). Software that leaves EGO_BOX at 0 sees release 1.0's ray
records exactly.

Estimates
---------

The twelve SRAMs are the kit's ``fakeram7_256x256`` and ``fakeram7_128x64``, which have a LEF abstract, a
Liberty view at the typical corner only and no layout. These figures rest on them and are estimates:

====================================  ======================================================================
Figure                                Basis
====================================  ======================================================================
power, 83.6 mW                        each grid SRAM at 6 mW (2.8 mW from its Liberty and 3.2 mW added), the
                                      specification's estimate, and each bitmap SRAM at the 2.82 mW of its
                                      Liberty, which is more than the estimate of 1.5 mW
static drop and the share left for    the same SRAM power, since the worst point of both rails is at a
the SoC                               bitmap SRAM
SRAM paths at SS and FF               typical SRAM arcs, which the SDC derates by 10% instead of 5%
GDS, DRC and LVS                      the SRAMs are empty cells in the GDS and black boxes to DRC and LVS, so
                                      the SoC merges their layout
clock insertion delay                 only the input capacitance of the twelve SRAM clock pins, a typical
                                      figure, on branches of their own
====================================  ======================================================================

The pin tables and the port timing do not depend on the SRAM views, because no port path passes through an
SRAM.

Pin list
--------

.. include:: pins.rst
   :start-after: .. pin list
