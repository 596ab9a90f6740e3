Release 1.3: STATUS bit 7 by a metal-only change
================================================

Release 1.3 adds ``STATUS`` bit 7, ``cir_count_unaligned``, to both release
1.2 layouts through three spare cells each, with no cell added, removed,
moved or resized (physical design guide, *Release 1.3*). The RTL gets the
same bit from the patch set of ``release_1_3/``, applied after release 1.1's.
The change is a scripted stage on each revision's routed release 1.2
database, rebuilt from committed files to ``runs/release_1_2.md5``, and is
signed off with ``signoff/nbis_r13_reva.toml`` and
``signoff/nbis_r13_revb.toml``. Their ``[frozen]`` section keeps ports, pins,
pin order, outline, base layers and the clock tree of release 1.2's final
DEF, with Via4 to TopMetal2 under ``layers``, and the equivalence check is
against the release 1.3 RTL resynthesized.

Runs
----

==============  ========  =====================================================
run             commit    what it was
==============  ========  =====================================================
r12_rebuild     d675d5e   whole sign-off runs of the rebuilt release 1.2
                          layouts, without ``--record``, for the figures that
                          release 1.3's goals start from: both ``SIGNOFF
                          PASS``, the same figures as r12_record
r13_first       b931f3b   whole sign-off runs of the first release 1.3
                          layouts kept: every check and goal passed (15 of 15
                          goals), and the record failed because
                          ``runs/signoff.csv`` had no row for release 1.3 yet
r13_record      10bd404   the same layouts with ``--record``; its figures are
                          the record in ``runs/signoff.csv``
r13_release     de46903   ``make release-1.3 SIGNOFF_FLAGS=--release`` as one
                          command in a fresh clone with an empty build folder
                          and HOME
==============  ========  =====================================================

The release run took 23 minutes 39 seconds on 15 cores and ended with
``make release-1.3: 0 parts failed``::

    r13-run-sources: 8 passed, 0 failed
    r12-run-reva, r12-run-revb: 5 passed each; r12-run-release: 2 passed
    checkpoint sums of releases 1.0 to 1.2: 28 OK
    r13-run-reva, r13-run-revb: 6 passed, 0 failed each
    runs/release_1_3.md5: 6 checkpoints OK
    SIGNOFF PASS nbis-r13-reva: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS nbis-r13-revb: 30 passed; not applicable: lock, rebuilt, levels, faults

Its goals (15 of 15) and record (56 of 56) passed in both revisions. Its
clone stood outside the project's workspace, so the lock check found no lock
to compare (N/A); it passed (2 of 2) in r13_first and r13_record. The parts
took: sources, bench runs and synthesis 1.3 minutes; release 1.2's layouts
with their checks 3 minutes side by side with the rebuild of releases 1.0
and 1.1 (3.5 minutes); the two release 1.3 changes with their checks, mask
comparisons and fault cases 8 minutes; the two sign-off runs 10.7 minutes.
CI (``.ci/run``, empty HOME, clean clone of de46903) passed in 12 minutes 26
seconds beside it.

Before any layout
-----------------

The plan (physical design guide, *Release 1.3*) was committed at d675d5e and
reviewed before the layouts of record (design review, *Seventh review*). Trial
layouts of the change had been made in an earlier session, before the plan
existed; that order was missed, and none of their figures is used here.

The review found the planned flag wrong (row X1): the two count registers
reset to 1 on flops that have only a clear, so synthesis stores them
inverted, and the planned NAND2 of their nets gives ``count[0] | count[1]``.
Bit 7 would have read 1 after every fabric reset. The flag is now a NOR2 and
an inverter, and the planning script takes each register's polarity from the
``CIR_SYMBOLS`` read-back and its reset value::

    spare eco: count bit 0: net u_regs._0005_ from u_regs.cir_symbols\[0\]$_DFFE_PN1P_, holding the inverse of the bit
    spare eco fault: the plan on the count nets as bits failed as it must

Cause and fix
-------------

The first route of the change kept the design's routing layers, Metal2 to
Metal5, for the detailed route. The router left the global route's guides,
which held the touched nets on Metal1 to Metal4, and put Metal5 and Via4 on
them::

    rerouted u_regs._0005_ changed 27.30 um to 135.54 um, layers Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4

Limiting the whole detailed route to Metal4 made the router route anew every
net with wire above it, 4,655 nets in revision A, and left 73 violations and
101 antenna faults. The route step now gives only
the touched nets the layers Metal2 to Metal4; both revisions then route with
no violation and no antenna fault, and only Metal2 to Metal4 and Via1 to Via3
change.

Before and after
----------------

Release 1.2 is run r12_rebuild, release 1.3 run r13_record (sign-off
figures), with the flow's and the project's own reports on the same layouts
where marked.

=====================================  =====================  =====================
figure                                 A 1.2 / 1.3            B 1.2 / 1.3
=====================================  =====================  =====================
placed cells (sign-off)                46,634 / 46,634        46,260 / 46,260
cells added, removed, moved, resized   0, 0, 0, 0             0, 0, 0, 0
spares used / free                     0 / 672, 3 / 669       0 / 600, 3 / 597
nets routed again (sign-off, route     10                     9
comparison)
wire length (sign-off)                 2,438,542 /            2,342,379 /
                                       2,438,879 um           2,342,922 um
wire added (route comparison)          +336.4 um              +542.3 um
masks changed (GDS, layer by layer)    Metal2, Metal3,        Metal2, Metal3,
                                       Metal4, Via1, Via2,    Metal4, Via1, Via2,
                                       Via3                   Via3
setup func slow / typ / fast, ns       +0.389 / +2.425 /      +0.304 / +2.320 /
                                       +3.055, unchanged      +2.975, unchanged
setup shift slow / typ / fast, ns      +5.404 / +6.483 /      +5.130 / +6.346 /
                                       +7.079, unchanged      +7.001, unchanged
hold func slow / typ / fast, ns        +0.307 / +0.173 /      +0.308 / +0.174 /
                                       +0.069, unchanged      +0.097 (fast +0.0967
                                                              to +0.0968)
new logic, slow setup func, ns         mux +2.800, NOR2 and   mux +2.860, NOR2 and
(new-path report)                      inverter +4.964        inverter +4.858
new logic, fast hold func, ns          +0.304                 +0.334
new logic, shift slow setup / fast     +29.779 / +0.304       +29.840 / +0.334
hold, ns
register clock skew (sign-off)         0.090, unchanged       0.106, unchanged
register clock spread, slow (flow)     0.088, unchanged       0.099, unchanged
static IR drop                         0.375% (4.504 mV),     0.402% (4.823 mV),
                                       unchanged              unchanged
power on the workload                  58.3375 / 58.3377 mW   57.6315 / 57.6320 mW
DRC, LVS, antennas                     0, pass, 0 both        0, pass, 0 both
=====================================  =====================  =====================

The new-path report (``make r13-new-paths``) times every path through an
output of a used spare at each mode and corner on the views' parasitics, one
session each; every one passed in both revisions, and the report fails, as it
must, when ``ahb_hrdata[7]`` is made due 12.5 ns outside the block
(``make new-paths-fault``). The slowest new path is the old read-data bit
through the mux; its slack fell from +2.974 ns (A) and +3.266 ns (B) in
release 1.2's flow report, by 0.17 and 0.41 ns.

In revision A the router also moved one wire of a neighbouring net,
``_0460_``, on Metal2 (+0.97 um), to clear the spacing of the new routes.
It is counted among the 10 nets. The worst slew on a touched net is the
``STATUS`` decode's, 0.766 ns (A) and 1.016 ns (B) at the slow corner, under
the flow's 1.2 ns bound.

Goals
-----

Set before r13_first, each with its reason in the configuration, and met in
r13_first and r13_record:

==========================================  ======================  ======================
goal                                        revision A              revision B
==========================================  ======================  ======================
die area equal to release 1.2's             2,323,200 um2           2,183,491.2 um2
placed cells equal to release 1.2's         46,634                  46,260
cells added, removed, moved, resized: 0     0, 0, 0, 0              0, 0, 0, 0
setup func slow at least +0.2 ns            +0.389 ns               +0.304 ns
power at most 1.2's + 0.01 mW               58.338 (max 58.348)     57.632 (max 57.642)
IR drop at most 1.2's + 0.001 points        0.3753% (max 0.377)     0.4019% (max 0.403)
==========================================  ======================  ======================

Checks
------

Each ran on the layouts of r13_record and passed:

- ``make r13-masks``: release 1.2's and release 1.3's GDS compared on all 36
  layers; the changed ones are above, Metal1 and every base layer are the
  same. ``make mask-compare-fault`` shows a box on Activ failing and one on
  Metal2 passing.
- Scan shift simulation, 8 of 8 chains, and the four-state reset simulation,
  2 of 2 (the release 1.3 synthesized netlist and the final netlist).
- The sign-off gate-level simulation ran the 12 bench runs of release 1.3,
  ``test=ahb`` and ``test=resets`` with the new cases among them, on the
  synthesized and the final netlist of each revision from four start states
  (24 of 24).
- The clock report at three corners: the tree is unchanged, as sign-off's
  ``[frozen]`` clock tree also holds.
- The hand-off views (``make r13-handoff``), with the spare-cell map marking
  each used spare with its nets; ``make spare-map-fault`` shows the map
  refusing a select on the wrong net and an unknown spare. The pin file and
  the LEF abstract are the same as release 1.2's (``make r13-compare-views``,
  no pin's antenna figures changed).
- ``make spare-eco-fault``: the planning script, run with the count registers'
  nets taken as the bits (the plan of review row X1), fails on the flag and
  writes no patch.
- The bench on the RTL: ``make r13-sim`` 12 of 12; ``make r13-sim-old``:
  ``test=ahb`` and ``test=resets`` miss on release 1.2's RTL; ``make
  r13-mutant``: both miss on the flag taken from ``count[0]`` alone.

Layout pictures
---------------

.. image:: reva_release_1_3_change.png

*Revision A of release 1.3 (run r13_record), the cell rows around the
change: the used spares in green and the nets routed again in yellow.*

.. image:: revb_release_1_3_change.png

*Revision B of release 1.3 (run r13_record), the same.*

Not checked
-----------

- Sign-off's mutant check drew its default mutants on the release 1.3 RTL,
  none in the new logic, and left the same five survivors (6, 8, 11, 22 and
  94) that the verification guide explains under *Mutants*. No further draw
  was made for release 1.3; ``make r13-mutant`` is the mutant of the new
  logic.
- The review's delays and slews were estimates; the runs above replace those
  that they measure. Glitches on ``ahb_hrdata[7]`` outside a sampled data
  phase are not judged by any check.
- The density rules were not run on the release 1.3 views; the change moves
  a few hundred um of Metal2 to Metal4 only, and fill is left to the chip.
- Release 1.2's two open targets stay open: revision A's power (58.34 mW
  against release 1.1's 58.05 mW) and revision B's register clock skew
  (0.106 ns against 0.10 ns). Release 1.3 changes neither.
