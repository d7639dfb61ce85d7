Runs
====

One row per run that decided something, in order. Slacks are at SS with the 5% derate, in ps; before the
clock tree with ideal clocks, after it with propagated clocks, and with placement or global-route parasitics
until detailed routing. Area is standard-cell area in um2. A dash means the run did not reach that figure.

================================  ============  ======  ========  ======  ========  =========  ========  ============================
Run                               Stage         WNS     TNS       Hold    Overflow  DRC        Area      Record
================================  ============  ======  ========  ======  ========  =========  ========  ============================
first grid, drop run              pdn           -       -         -       -         -          -         ``power_grid_drop.rst``
second grid, drop run             pdn           -       -         -       -         -          -         ``power_grid_drop.rst``
second grid, one point a bump     pdn           -       -         -       -         -          -         ``power_grid_drop.rst``
landing straps, drop run          pdn           -       -         -       -         -          -         ``power_grid_drop.rst``
first placement                   place         -       -         -       -         -          -         ``placement.rst`` (DPL-0033)
second placement                  place         +10.3   0         -       -         -          -         ``placement.rst``
placement, commit fa6ed36         place         +12.2   0         -13.1   -         -          10,402    ``placement.rst``
clock tree, direct SRAM taps (2)  cts           -       -         -147.3  -         -          -         ``clock_tree.rst``
clock tree, buffered SRAM taps    cts           +8.9    0         +3.5    -         -          11,328    ``clock_tree.rst``
global route with repair          route_global  +3.9    0         +5.0    0         -          -         ``routing.rst``
first detailed route              route         -       -         -       0         0          -         ``routing.rst`` (DPL-0050)
detailed route, fillers fixed     final         -16.4   -303.9    -9.0    0         0          -         ``first_signoff.rst``
first whole sign-off, dff9ef3     signoff       -21.8   -482.7    -2.8    -         0          11,202    ``first_signoff.rst``
clock tree, repeater SRAM taps    cts           +10.1   0         +7.6    -         -          -         ``second_signoff.rst``
global route, d0c08e7             route_global  +14.2   0         +9.4    0         -          -         ``second_signoff.rst``
second whole sign-off, d0c08e7    signoff       +0.3    0         -6.4    -         0          11,477    ``second_signoff.rst``
global route, 69c825c             route_global  +13.1   0         +10.0   0         -          -         ``third_signoff.rst``
third whole sign-off, 69c825c     signoff       -26.2   -188.8    -24.8   -         0          11,856    ``third_signoff.rst``
ECO on third layout, 2 rounds     eco           -2.4    -2.4      +8.0    -         0          -         ``fourth_signoff.rst``
clock tree, walk kept last level  cts           -       -         -       -         -          -         ``fourth_signoff.rst`` (stopped)
clock tree, walk to the port      cts           -       -         -       -         -          -         ``fourth_signoff.rst`` (stopped)
clock tree, e200f18               cts           +8.8    0         +10.0   -         -          -         ``fourth_signoff.rst``
global route, 20 ps hold margin   route_global  -       -         -       0         -          -         ``fourth_signoff.rst`` (stopped)
global route, d8bf604             route_global  +14.3   0         +10.0   0         -          -         ``fourth_signoff.rst``
detailed route, d8bf604           route         +19.7   0         -1.2    0         0          -         ``fourth_signoff.rst`` (extracted)
ECO, 66ff09f, 1 round             eco           +19.7   0         +7.5    -         0          -         ``fourth_signoff.rst``
fourth whole sign-off, 66ff09f    signoff       +19.7   0         +7.5    -         0          11,212    ``fourth_signoff.rst``
clock tree, 226a644               cts           +10.6   0         +10.0   -         -          -         ``fifth_signoff.rst``
global route, 226a644             route_global  +14.3   0         +9.8    0         -          -         ``fifth_signoff.rst``
ECO, 226a644, 1 round             eco           +13.6   0         +8.0    -         1          -         ``fifth_signoff.rst``
fifth whole sign-off, 226a644     signoff       +13.7   0         +8.0    -         1          11,194    ``fifth_signoff.rst``
ECO on fifth route, 62b16e4       eco           +13.6   0         +8.0    -         0          -         ``fifth_signoff.rst``
global route, release, 62b16e4    route_global  +14.3   0         +9.8    0         -          -         ``release.rst``
ECO, release, 62b16e4             eco           +10.7   0         +0.4    -         0          -         ``release.rst``
release sign-off, dba62fd         signoff       +10.7   0         +0.4    -         0          11,192    ``release.rst`` (faults)
release bars, 2ee14b4             signoff       +10.7   0         +0.4    -         0          11,192    ``release.rst`` (earlier)
tree stage, repeat runs, fc26aa4  cts           -       -         -       -         -          -         ``repeat.rst``
clock tree, fc26aa4, two runs     cts           +10.6   0         +10.0   -         -          -         ``repeat.rst``
global route, fc26aa4, two runs   route_global  +14.3   0         +9.8    0         -          -         ``repeat.rst``
ECO, release, 4625d62, 2 rounds   eco           +14.5   0         +8.1    -         0          -         ``release.rst``
release sign-off, 4625d62         signoff       +14.5   0         +8.1    -         0          11,194    ``release.rst``
footprint ECO, first patch        eco           +11.5   0         -1.6    -         0          -         ``footprint_eco.rst`` (RSZ-3006)
footprint ECO, second patch       signoff       +11.7   0         +0.2    -         0          11,298    ``footprint_eco.rst`` (clock slew)
footprint ECO, 1865d84            signoff       +12.2   0         +7.4    -         0          11,299    ``footprint_eco.rst`` (nets_rerouted)
footprint ECO, held, 627bf6e      signoff       +15.3   0         +7.2    -         45 shorts  11,299    ``footprint_eco.rst`` (shorts)
release sign-off, clean, 627bf6e  signoff       +14.5   0         +8.1    -         0          11,194    ``footprint_eco.rst``
footprint ECO, swires, c5d6f6b    signoff       +13.8   0         +6.3    -         82 shorts  11,299    ``footprint_eco.rst`` (shorts)
footprint ECO, checked, 9502dbf   route         -       -         -       -         -          -         ``footprint_eco.rst`` (DRT-1231)
footprint ECO, rounds, ee19217    signoff       +13.5   0         +6.3    -         0          11,299    ``footprint_eco.rst`` (fifth)
footprint release bars, 2a6c4c9   signoff       +13.5   0         +6.3    -         0          11,299    ``footprint_eco.rst``
both releases, clean, 2a6c4c9     signoff       +13.5   0         +6.3    -         0          11,299    ``footprint_eco.rst``
trial, 1.1 function, afa5517      cts           +10.0   0         +9.9    -         -          -         ``release_1_2.rst``
trial, 1.1 function, afa5517      route_global  +12.6   0         +9.8    0         -          -         ``release_1_2.rst``
trial, 1.1 function, afa5517      eco           +28.5   0         +5.2    -         0          -         ``release_1_2.rst``
release 1.2, 3c9117a              cts           +10.0   0         +9.9    -         -          -         ``release_1_2.rst``
release 1.2, 3c9117a              route_global  +14.8   0         +9.9    0         -          -         ``release_1_2.rst``
release 1.2, 3c9117a              eco           +30.3   0         +2.1    -         0          -         ``release_1_2.rst``
release 1.2 sign-off, aeb650d     signoff       +30.3   0         +2.1    -         0          11,401    ``release_1_2.rst`` (clocks)
ECO clock repair, 8b3e56a         eco           +30.3   0         +4.4    -         0          -         ``release_1_2.rst``
release 1.2, 8121683              signoff       +30.3   0         +4.4    -         0          11,398    ``release_1_2.rst``
release 1.2, whole, 65a03ee       signoff       +30.3   0         +4.4    -         0          11,398    ``release_1_2.rst``
release 1.2 bars, 65a03ee         signoff       +30.3   0         +4.4    -         0          11,398    ``release_1_2.rst``
================================  ============  ======  ========  ======  ========  =========  ========  ============================

The drop runs read 23.9 mV (VDD) and 34.1 mV (VSS) on the first grid and 9.3 mV and 9.8 mV on the second,
against 14 mV. The ideal-clock hold figure of the placement is not a result. Global routing left no overflow on
any layer; M2 and M3 are the fullest at 27% and 25% of their resources, M6 at 11% and M7 at 0.3%. The first
detailed route reached zero router violations after 31.5 minutes but stopped in filler placement before its
database was written. Its re-run with the SLVT fillers in the filler list reached zero violations in 31.9
minutes (6 threads); the ``final`` row is the flow's own report on the extracted SPEF in one session with
both corners, and the sign-off row is ``signoff run`` on the same layout (setup at SS, hold is the worst
functional hold; the shift-mode removal miss of 75 ps is in ``first_signoff.rst``). In the second sign-off row the hold figure is the worst functional hold (FF); the
shift-mode crossing misses of that run are in ``second_signoff.rst``. In the third sign-off row hold is the worst of SS, TT and FF. In the fourth sign-off row hold is the worst of SS, TT and FF (FF);
that run fails on equivalence through a scan restitch fault, not on timing (``fourth_signoff.rst``). The ECO
row on the third layout is the flow's own extracted figure after its second round.
