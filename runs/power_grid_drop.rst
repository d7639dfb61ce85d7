Power grid and static drop of the floorplan
===========================================

The drop run (``scripts/fp_drop.tcl``) solves each rail of the floorplan's grid with OpenROAD's
``analyze_power_grid``. The loads are 6 mW for each grid SRAM, 2.8 mW for each bitmap SRAM and 40 mW of logic
spread by area over the placed standard cells, 99.2 mW in all at 0.70 V. Before placement only the taps and
end caps are placed, so the logic current is spread evenly over the rows. Each bump feeds its rail at one point
on M7, its centre, on a 50 um lattice a rail (``scripts/fp_bumps.tcl``). A second solve holds the M5 straps at
the supply and gives the drop below M5. Layer resistances are the kit's, as the database holds them. The SRAM
loads are estimates, because the fakeram views are typical only.

The first two sections below were run with a pad model in place of single feed points: each bump fed every
crossing of its rail's M7 and M6 straps under an assumed 16 um pad, 4 to 6 points a bump.

First grid
----------

The first grid followed the platform's strategy, with M7 added: M5 0.12 um at 5.4 um, M6 0.288 um at
6.48 um and M7 0.544 um at 9.6 um. The bumps of each rail were on a 50 um lattice starting at 25 um (VDD) and
50 um (VSS) from the die origin. On the 309 x 194 um outline of the 7,300 um2 estimate::

    Worstcase IR drop: 2.39e-02 V      (VDD, at the end cap of row 14, south-east corner)
    Worstcase IR drop: 3.41e-02 V      (VSS, south-west corner)

Both worst points lay in die corners more than 35 um from any bump of their rail, and the straps used
12% of the M6 tracks and 14% of the M7 tracks.

Changes
-------

* The bump columns were centred on the die, 50 um apart, with the VSS rows centred and the VDD rows between
  them, so that each rail has a bump within 25 um of every corner.
* M6 straps were widened to 0.544 um, which takes fewer tracks for the same metal, and M6 and M7 were both
  set to a 7.68 um pitch. The share counts a track as taken where a minimum-width wire would come closer to a
  strap than the spacing that the strap's width calls for (72 nm beside a wide strap).
* M5 straps were widened to 0.216 um. A trial with denser M5 straps in the SRAM macro grid cut the core
  grid's M5 straps at the macro halos, and end caps in the rows under the east group were left with only
  their M1 rail. That trial read 247 mV on VSS and was dropped.
* The feed shapes were made squares of the strap width. With 0.27 um squares, every VSS point fell off the
  solver's nodes, and the solver fell back to a made-up bump pattern without an error::

      [INFO PSM-0073] Using bump pattern with x-pitch 140.0000um, y-pitch 140.0000um, ...

  The drop run now fails when that message appears.

Results with the pad model
--------------------------

========================  ==============  ==============  ==========  ==========
Grid                      VDD (mV)        VSS (mV)        M6 share    M7 share
========================  ==============  ==============  ==========  ==========
first, 309 x 194 um       23.9            34.1            11.8%       13.6%
second, 309 x 194 um      11.6            9.6             18.8%       18.6%
second, 320 x 201 um      9.3             9.8             18.5%       18.5%
========================  ==============  ==============  ==========  ==========

On the outline of the current RTL's synthesis (319.68 x 200.88 um core, ``make drop``)::

    fp_drop: VDD worst 9.30 mV at u_ray.u_bmbank0.u_sram.u_ram (145.5400, 162.0000), 8.29 mV of it above M5; worst below M5 2.62 mV
    fp_drop: VSS worst 9.80 mV at u_ray.u_bmbank3.u_sram.u_ram (178.4600, 137.8560), 8.81 mV of it above M5; worst below M5 2.50 mV

Both rails were within 14 mV, with at most 8.8 mV above M5 and 2.6 mV below. The part above M5 is the
solve's worst drop less the drop below M5 at the same instance. The straps took 18.5% of the M6 and M7 tracks
and 14.4% of M5 (``scripts/check_strap_share.tcl``).

A damaged copy of the grid with extra M7 straps was read by ``scripts/check_strap_share.tcl``, which failed
at 35.2% on M7, as it should.

One feed point a bump
---------------------

The specification feeds the grid from bump feed points on M7 at a 50 um pitch, one point a bump, which the pad
model does not. With one point a bump, at the crossing of its rail's M7 and M6 straps nearest to the bump's
centre, the second grid failed on both rails (drop run on ``build/pdn_old.odb``, the second grid on the current
netlist)::

    fp_drop: VDD worst 16.82 mV at PHY_EDGE_ROW_559_4_2_Left_4365 (156.4380, 153.0900), 15.22 mV of it above M5; worst below M5 1.80 mV
    fp_drop: VSS worst 15.96 mV at u_ray.u_bmbank2.u_sram.u_ram (145.9720, 137.8560), 14.95 mV of it above M5; worst below M5 2.50 mV

The drop below M5 is the same as with the pad model, so the whole increase lies above M5. It arises next to the
feed points. Binned by the distance of each instance from its nearest feed point, the worst drop already
reached 10.9 mV within 7.5 um of a point, against 6.4 mV with the pad model. A single point feeds one M7 and
one M6 strap, and the four strap segments from it to the next crossings, 7.68 um of 0.544 um metal (5.7 ohm)
each, carry the bump's whole current. A diagnostic solve on a grid of one strap pair every 8.332 um, fed
ideally at each bump's crossing and at the four crossings next to it, read 8.82 mV (VDD) and 8.70 mV (VSS), so
the drop is set by those first segments and not by the spread of current far from the bumps.

Short straps near the point do not help unless they reach the next crossings. On a grid of spaced pairs every
8.332 um, three and five extra straps of each rail on each layer, 1.232 um apart and 9.5 um long around the
bump, which met the grid only through the two straps already fed, read 16.19 and 15.80 mV, and 15.72 and
15.36 mV, against 16.58 and 16.16 mV without them.

The grid was changed as follows.

* The VSS and VDD straps of M6 and M7 run in pairs at the least spacing of wide metal (0.616 um pitch), one
  pair every 8.332 um, six to the bump pitch. The pairs take 16.2% of the tracks where spaced pairs at 7.68 um
  took 18.5%, which leaves room for landing straps.
* The bump lattices are placed on the grid: the VSS rows centred on the die, the VDD columns 1.5 um east of its
  centre, the VSS columns one pair west of the VDD columns and the VDD rows 25.612 um above the VSS rows, so
  that every bump lies on a crossing of its own rail's straps and on a V6 via. ``scripts/fp_bumps.tcl`` fails
  when a bump is on no V6 via of its rail. On the second grid it failed as it should::

      fp_bumps: 63 bumps on no V6 via of their rail: VDD (12.432, 28.212), VDD (12.432, 78.212), ...

* Each bump has three landing straps of 0.544 um beside the M7 strap and three beside the M6 strap through it,
  0.616, 1.232 and 1.848 um from it, each from the crossing before the bump to the crossing after it (17.21 um).
  They meet every strap of their rail that they cross through the grid's V6 via (7 x 7 cuts at 0.078 um).
* With the columns centred on the die, the worst point of both rails was at the east bitmap SRAMs (12.23 and
  11.98 mV). Moving the columns 1.5 um east moved it to the west ones and gave 11.94 and 11.83 mV. A move of
  3 um, or the rows 4 um south, gave more.
* The budget above M5 became 11.2 mV and the budget below M5 2.8 mV, since below M5 nothing changed (1.80 and
  2.50 mV, at end caps and at a bitmap SRAM's pins). The old grid with one point a bump fails it::

      Error: fp_drop.tcl, 176 fp_drop: VDD 16.82 mV over 14.0; VDD 15.22 mV above M5 over 11.2; VSS 15.96 mV over 14.0; VSS 14.95 mV above M5 over 11.2

The drop run still stops when the feed points miss the grid: with every point moved 3 um east, off the straps,
it ended with ``[ERROR PSM-0069] Check connectivity failed on VDD``. No run here reported PSM-0073.

M5 is unchanged. A fourth landing strap on each layer read 11.99 and 11.74 mV with centred columns but took
20.3% of the M6 tracks.

Results
-------

``make drop`` and ``make check-straps`` on the floorplan of the current netlist, with one feed point a bump.
The second grid was read from ``build/pdn_old.odb``, the landing grid from ``build/flow/pdn.odb``::

    fp_drop: VDD worst 11.94 mV at PHY_EDGE_ROW_549_5_3_Left_4355 (156.4380, 150.3900), 10.35 mV of it above M5; worst below M5 1.80 mV
    fp_drop: VSS worst 11.83 mV at u_ray.u_bmbank2.u_sram.u_ram (145.9720, 137.8560), 10.82 mV of it above M5; worst below M5 2.50 mV
    fp_drop: within 14.0 mV a rail, 11.2 above M5 and 2.8 below

==========================  ===========  ===========  ======  ======  ======  ======  ======  ======  ======
Grid, one point a bump      VDD (mV)     VSS (mV)     M1      M2      M3      M4      M5      M6      M7
==========================  ===========  ===========  ======  ======  ======  ======  ======  ======  ======
second grid                 16.82        15.96        11.50%  8.23%   0.70%   2.89%   14.35%  18.48%  18.45%
pairs at 8.332 um, no       16.62        16.13        11.50%  8.23%   0.70%   2.89%   14.35%  16.20%  16.25%
landing straps
landing straps              11.94        11.83        11.50%  8.23%   0.70%   2.89%   14.35%  19.27%  19.05%
==========================  ===========  ===========  ======  ======  ======  ======  ======  ======  ======

Above M5 the drop fell from 15.22 to 10.35 mV (VDD) and from 14.95 to 10.82 mV (VSS). Both rails are within
14 mV with 2.06 mV to spare at the estimated 99.2 mW, which is more than the 83.6 mW of the last layout's
sign-off power. The pad model on the second grid read 9.97 and 9.77 mV.

Not checked here: sign-off's ``ir`` check on this grid, which needs a routed database and the workload's power
(``signoff run --early`` does not run it), the drop at the workload's own power, current density, for which the
kit states no limit, and the routing of the bank buses and the south pins over the landing straps, which the
next layout run shows.
