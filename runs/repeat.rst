Repeatable layout runs
======================

Two whole runs of the same flow (the fifth sign-off run at 226a644 and the release layout at 62b16e4, whose
layout stages are the same) gave equal databases up to placement and equal global-route guides, but detailed
route assigned other tracks::

    fifth run:  [INFO DRT-0186] Done with 48372 vertical wires in 12 frboxes and 80782 horizontal wires in 8 frboxes.
    release:    [INFO DRT-0186] Done with 48295 vertical wires in 12 frboxes and 80672 horizontal wires in 8 frboxes.

Timing models written from the two layouts differed by up to 19.5 ps on the scan-input arcs, so views committed
from one whole run could not pass sign-off's ``rebuilt`` check in the next.

Where the runs part
-------------------

The stage databases of the two runs, compared byte for byte (``md5sum``):

============  ==========  ==========
Database      fifth run   release
============  ==========  ==========
floorplan     1e2c8fe2    1e2c8fe2
pdn           3c4d25da    3c4d25da
place_global  66ca122f    66ca122f
place         07c41e51    07c41e51
cts_tree      5068fb23    47b3e6c4
cts           51b64a85    b8a8cd18
route_global  118fa8b4    631ac3a5
============  ==========  ==========

``cts_tree.odb`` is written right after the clock tree and the scan restitch, before timing repair. The two
copies differ in 86 bytes. Their DEF is equal, and so are the connections of every net in order and the
number of every instance and net. The bytes that differ are the links of freed database slots. Objects that
the tree stage makes after this point therefore get other numbers in the two runs (net 36419 is
``sram_clock_4`` in the fifth run and ``sram_clock_rep_5_3`` in the release), and the routers, which visit
nets in number order, meet them in another order.

The cause
---------

The tree stage up to ``cts_tree.odb`` (``flow/cts.tcl`` to its first ``write_db``) was run again from the
release layout's ``place.odb``, with a database written after each step. 27 runs, in several directories and
environments, wrote five different ``cts_tree.odb``; 18 of them wrote the most common one. Two runs in a row
in one directory, with the same environment and one thread, wrote different databases. Every run wrote the
same database up to the detailed placement after the tree; they parted only in the scan restitch
(``restitch_by_clock_leaf`` in ``flow/scan_restitch.tcl``).

The restitch removed the nets left without loads in the order of ``lsort -unique`` over their Tcl handles.
A handle such as ``_50c9e1a0_p_odb__dbNet`` names the object's address, so the order of removal followed
the addresses, and these move from run to run with address-space randomization. ``remove_dead_net`` in
``flow/scan.tcl`` sorted the input nets of removed drivers the same way.

The fix
-------

- ``unique_by_name`` (``flow/scan.tcl``) orders such objects by name. The restitch and ``remove_dead_net``
  use it (commit fc26aa4).
- Every layout stage and the views run through ``flow/fixed_env.sh``: from a directory of fixed path length
  (``/tmp/gunsan-ogd-<hash of the checkout's path>``, with a link to each top-level entry of the checkout),
  with a fixed environment and with address-space randomization off (``setarch -R``), since OpenROAD's
  resizer also orders some work by address.

Evidence
--------

The tree stage to ``cts_tree.odb``, from the release layout's ``place.odb``, four threads, md5 of the result:

===============================================================  ======  ======================================
Condition                                                        Runs    Databases
===============================================================  ======  ======================================
old restitch, address randomization on                           27      five kinds; 18 runs the most common
old restitch, ``setarch -R``, two directories                    10      one kind
new restitch, address randomization on, four directories         8       one kind (``81e5b5a4``)
===============================================================  ======  ======================================

Whole runs
----------

Two whole runs of ``make views`` at fc26aa4, side by side from two clean worktrees with their own build
folders, compared stage by stage: see the table below.

======================  ==========  ==========
Result                  worktree 1  worktree 2
======================  ==========  ==========
floorplan.odb           1e2c8fe2    1e2c8fe2
place.odb               07c41e51    07c41e51
cts_tree.odb            81e5b5a4    81e5b5a4
cts.odb                 91699815    91699815
route_global.odb        bec52913    bec52913
route.odb               46e9b03e    46e9b03e
final.odb               6444765c    6444765c
final.def               4a7afa37    4a7afa37
gunsan_ogd.lef          f3035063    f3035063
gunsan_ogd_slow.lib     1501b242    1501b242
gunsan_ogd_typical.lib  859bfae3    859bfae3
gunsan_ogd_fast.lib     e5c8579e    e5c8579e
gunsan_ogd.v            278fd545    278fd545
======================  ==========  ==========

Both detailed routes logged ``Done with 48272 vertical wires in 12 frboxes and 80631 horizontal wires in 8
frboxes`` and ended at zero violations. The SPEF files differ only in their ``*DATE`` line and the GDS files
in 312 bytes of time stamps. The LEF and the three timing models of this layout are the committed ones in
``views/``.
