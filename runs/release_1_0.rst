Release 1.0
===========

Release 1.0 is commit ``bdb9a95``, tagged ``v1.0``. It holds the RTL frozen
at ``440e2e5``, the layout flow of ``ebb980f``, the record of the clean run
(run record *One clean make signoff*) and every document with the figures of
that run. The commits after it add this record and the README's status, and
change no file that a build or a check reads.

``bdb9a95`` was cloned into an empty folder, with ``build`` a link to an
empty folder under ``/var/cache`` and an empty ``HOME``, and built by one
command::

    make signoff THREADS=6 SIGNOFF_FLAGS=--release

Everything passed in 32 minutes 41 seconds. Both whole sign-off runs ran
with ``--release`` and ended::

    PASS  record       44 of 44 items passed, 0 s
    SIGNOFF PASS nbis-reva: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  record       44 of 44 items passed, 0 s
    SIGNOFF PASS nbis-revb: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compares the run's main figures with ``runs/signoff.csv``
of the clean run and passed every item. Of the 171 figures that each report
gives, all but the bench's simulation time equal those of the clean run. The
scenario tables that ``scripts/scenario_table.py`` writes from these runs
are the same, line for line, as those in the physical design page.

In a release run of over 10,000 cells the sign-off command runs the kit's
main DRC rules only (590 rules, 0 markers in both revisions)::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells

The main and extra rules together (862 rules) ran in the clean run, on the
same layouts, with 0 markers in both revisions.

Stage times
-----------

The preparation ran from 15:33:32 to 15:40:54, in 7 minutes 22 seconds
(synthesis 22 s, layouts 113 s and 103 s, hand-off views 44 s and 53 s).
Then ran side by side:

==========================  =========  ==========================================
branch                      time       result
==========================  =========  ==========================================
``nbis-reva``               1,238 s    ``SIGNOFF PASS``, 30 passed
``nbis-revb``               1,199 s    ``SIGNOFF PASS``, 30 passed
``make offgrid-long``       174 s      0 misses at five offsets
``make density``, A then B  876 s,     52 and 45 markers, left to the chip's
                            641 s      fill
==========================  =========  ==========================================

The density summaries equal those taken by hand with the same deck on the
clean run's GDS views, which the integration notes give.

Same layouts as the recorded run
--------------------------------

Every checkpoint of both revisions has the same MD5 sum as in the clean run
of ``080611c``, so the figures of the documents, which come from that run,
hold for the release layouts as they stand:

==================  ==============  ==============
file                revision A      revision B
==================  ==============  ==============
``2_4_pdn.def``     157c08191473    851162719ba1
``3_place.def``     aa52ce9a9cbd    ea8170f8680d
``4_cts.def``       abc59ab49760    fdd92572bb2b
``5_1_grt.def``     b3e0fbe543b5    b6a7b92f9438
``5_route.def``     223f2a8ce465    3276058dbe76
``final.def``       362ffee726f9    3157caa14c66
``final.v``         86f02f210d9b    a73719f1d043
``final.spef``      4f33fead414d    fffbc056d0fb
==================  ==============  ==============

The sums are the first 12 hexadecimal digits.

Closed and open
---------------

Closed in this release: the specification with four reviews, review case S2
fixed at its cause by the residue projection and covered by the offgrid case
and ``make offgrid-long``, the RTL freeze at ``440e2e5``, both revisions at
zero global-route overflow and signed off, the breakdown of the cells added
after synthesis, the table of timing exceptions, the scenario table, the
hand-off views of both revisions and the integration notes.

Open, as the README lists them: one notch instead of two and about 40,000
cells instead of 32,000, revision B at 56.3% against about 55%, the
two-notch and saturation limits of the residue projection with no test, the
software rule on ``CIR_SYMBOLS.count`` (review case U1), review case U4 with
no case, fill and density left to the chip, the memories as black boxes in
DRC and LVS, the rtl check's random compare points, and the 0.105 ns register
clock spread of revision A against the 0.10 ns budget.
