Sign-off of both revisions
==========================

Both revisions were built again at commit cf00e72 (the run *Limit margins and
the shift-mode reset bound*) and taken through whole sign-off runs with
``--record``, as ``nbis-reva`` and ``nbis-revb``. Every check passed in both.
The only failure was the pending row ``nbis:record``, kept from before the
first recorded run, which the command fails once nothing fails under it. The
row was removed and the figures were committed in ``runs/signoff.csv``.

Whole runs on the same layouts with no pending row, ``final-reva`` and
``final-revb``, then ended::

    PASS  drc          3 of 3 items passed, 3618 s
    SIGNOFF PASS nbis-reva: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 3457 s
    SIGNOFF PASS nbis-revb: 30 passed; not applicable: frozen, rebuilt, levels, faults

The recorded runs' lines follow.

Revision A, ``nbis-reva``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  structure    7 of 7 items passed, 55 s
    PASS  bench        16 of 16 items passed, 103 s
    PASS  placement    3 of 3 items passed, 136 s
    PASS  crossings    6 of 6 items passed, 156 s
    PASS  coverage     3 of 3 items passed, 163 s
    PASS  antenna      1 of 1 items passed, 172 s
    PASS  equiv        6 of 6 items passed, 236 s
    PASS  grid         7 of 7 items passed, 272 s
    PASS  electrical   19 of 19 items passed, 323 s
    PASS  parasitics   3 of 3 items passed, 324 s
    PASS  slack        42 of 42 items passed, 327 s
    PASS  corners      12 of 12 items passed, 328 s
    PASS  exceptions   3 of 3 items passed, 644 s
    PASS  clocks       16 of 16 items passed, 645 s
    PASS  constrained  19 of 19 items passed, 645 s
    PASS  sdc          21 of 21 items passed, 646 s
    PASS  routing      6 of 6 items passed, 720 s
    PASS  power        4 of 4 items passed, 764 s
    PASS  macros       15 of 15 items passed, 807 s
    PASS  ir           2 of 2 items passed, 863 s
    PASS  gatesim      24 of 24 items passed, 1058 s
    PASS  lvs          12 of 12 items passed, 1118 s
    PASS  rtl          7 of 7 items passed, 1182 s
    PASS  mutants      2 of 2 items passed, 1635 s
    PASS  drc          3 of 3 items passed, 3525 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL nbis-reva (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Revision B, ``nbis-revb``, differs only in its times and figures::

    PASS  slack        42 of 42 items passed, 323 s
    PASS  ir           2 of 2 items passed, 1060 s
    PASS  drc          3 of 3 items passed, 3238 s
    SIGNOFF FAIL nbis-revb (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Figures
-------

=========================  ===========  ===========
figure                     revision A   revision B
=========================  ===========  ===========
setup slack (ns)           +0.718       +0.836
hold slack (ns)            +0.109       +0.087
static IR drop, VDD        0.13%        0.22%
power on the workload      56.6 mW      56.4 mW
cell area (um^2)           689,641      686,217
DRC markers                0            0
DRC time                   3,525 s      3,238 s
=========================  ===========  ===========

DRC ran the kit's main and extra rules. Its density rules were not checked,
and the memories are the kit's black boxes in DRC and LVS. The rtl check
rests 452 of its 16,262 compare points, in the butterfly's multiplier, on
20,000 random cycles instead of a proof. Five mutants survive that no input
allowed by the specification can show (see *Verification*, Mutants).

The project's own checks on the same layouts all passed: the floorplan and
scan check (9 passed in A, 10 in B, where it also holds B's pins to A's), the
scan shift simulation (8 of 8 chains), the four-state reset simulation (2
passed) and the clock report (the SRAM clock pins lead the register mean by
0.871 to 0.905 ns in A and 0.897 to 0.930 ns in B at the slow corner).
