Releases 1.7 and 2.2: the frequency loop in both grades
=======================================================

Release 1.7 is release 1.6's RTL with ``release_1_7/rtl.patch``, the rated
grade, and release 2.2 is release 1.7's RTL with ``release_2_2/rtl.patch``,
the speed grade's patch of release 2.1 taken onto release 1.7's sources
(one hunk of the notch channel by hand, where the loop's comment changed).
Each is laid out anew in both outlines, release 1.7 by the flow variant
``RELEASE=1.7`` with release 1.5's settings and release 2.2 by
``RELEASE=2.2`` with release 2.0's, and signed off with
``signoff/nbis_r17_reva.toml``, ``signoff/nbis_r17_revb.toml``,
``signoff/nbis_137mhz_r22_reva.toml`` and
``signoff/nbis_137mhz_r22_revb.toml``. The four layouts of run r17_record
have the checkpoint sums in ``runs/release_1_7.md5``.

The defect
----------

Release 1.6 mended the loop's overshoot by clearing the count of updates at
every step, so that each turn was measured after the step. That slowed the
pull-in threefold at every setting. At ``mu`` 10 to 12, where the update
can't follow a tone that lies several steps away, the turn is noisy, and the
slower loop was still far from the tone when a window started. On the
project's ``loop_slow`` case (28 LSB tone at 100 cycles per symbol, notch 900
LSBs above it, ``mu`` 12, step 4) release 1.6 left the notch 564 LSBs away
after 250 symbols, and five of six windows kept 7.7% to 23.4% of the tone.
In the reference model, with the same tones for each rule (``make
loop-probe`` with ``--rules 1.4,1.6``, 8 tones, 20 and 50 LSB, noise 1.5 LSB
rms), largest offset after symbol 200 in LSBs and the last symbol at which
a run first came within three steps:

===========  ==============  ==============  ==============
setting      release 1.4     release 1.6     release 1.7
===========  ==============  ==============  ==============
mu 12, s 4   236 / 209       836 / 400       236 / 209
mu 12, s 6   700 / 47        2,244 / 400     700 / 47
mu 10, s 4   140 / 91        132 / 217       140 / 91
mu 10, s 5   260 / 59        36 / 121        260 / 59
mu 9, s 3    20 / 137        452 / 361       20 / 137
mu 7, s 2    128 / 400       644 / 400       128 / 400
mu 9, s 5    196 / 51        36 / 115        36 / 115
mu 8, s 6    260 / 29        68 / 73         68 / 73
===========  ==============  ==============  ==============

Outside ``mu`` 7 to 9 with steps 4 to 6, every cell of ``mu`` 7 to 12 and
steps 2 to 6 of that comparison gives release 1.7 the same figures as
release 1.4.

The mend
--------

Four rules were tried on the model before the RTL changed, on 3 tones with
``mu`` 7, 9, 10 and 12 and steps 2, 4 and 6: wait for a fresh turn only after
the loop reverses, wait after a reversal and after the step that follows it,
step at most at every second symbol word, and wait only at ``mu`` 7 to 9 with
steps of 4 or more. Only the last keeps release 1.4's loop wherever release
1.6's was worse and release 1.6's wherever it was better within ``mu`` 7 to 9;
the reversal rules stalled at ``mu`` 12 (788 and 852 LSBs at step 4), and the
second-word rule left 188 LSBs at ``mu`` 7, step 6. The RTL adds
``fresh_turn = mu in 7..9 and LOOP.step >= 4`` to each notch channel and
clears the count on a step only when it holds. The model takes the rule as
``rules="1.7"``, and ``model/test_model.py`` holds its traces equal to
release 1.6's at ``mu`` 8, step 5 and to release 1.4's at three settings
outside the range.

Bench
-----

``loop_slow`` in ``release_1_7/tb.patch`` runs ``loop_residue``'s windows at
``mu`` 12 and step 4 on a tone of 100 cycles per symbol, and joins the run of
the mends. At 211 cycles, ``loop_residue``'s tone, release 1.6 happened to
pull in (36 LSBs after 250 symbols, 1.62% at most), so the tone was moved to
one at which the model shows release 1.6 stalling.

===========================  ============================================
run                          result
===========================  ============================================
``make r17-sim-old``         release 1.6's RTL: windows at 564, 548, 500,
                             420, 292 and 132 LSBs keep 23.36%, 22.23%,
                             19.03%, 14.11%, 7.71% and 2.69%; 5 misses
``make r17-sim-new``         release 1.7's RTL: 84, 116, -12, -28, 100
                             and -76 LSBs, at most 2.38%
``make r17-sim``             12 of 12, notch update 5 cycles;
                             ``loop_residue`` at most 0.95%
``make r22-sim``             24 of 24 at 7.2843 and 8.0128 ns, notch
                             update 6 cycles; ``loop_residue`` at most
                             0.94% and ``loop_slow`` 2.38%
===========================  ============================================

The locked bench's ``eco/tb.patch`` now bounds the last ``STATUS`` read that
returns ``core_ready`` at 1 by the fourth ``fab_clk`` edge after
``core_rst_n`` falls. ``make r16-sim`` and ``make r21-sim`` pass 12 of 12
and 24 of 24 with it, so the saturation rows left ``release_1_6/misses.txt``,
``release_2_1/misses.txt`` and ``signoff/pending``, and the stand-in bench
configurations were removed. ``make r21-misses-fault`` now judges a made-up
list of two rows, since no release lists a run with several misses. The
bench, coverage, mutant and gate-level groups of the four revisions of
releases 1.6 and 2.1 were run again on the layouts of r16_record (``signoff
run ... --only lock,design,bench,coverage,mutants,gatesim --record``):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 294 s
   PASS  coverage     3 of 3 items passed, 298 s
   PASS  gatesim      24 of 24 items passed, 478 s
   PASS  mutants      2 of 2 items passed, 755 s
   SIGNOFF PARTIAL nbis-r16-reva (not signed off): 6 passed

The other three end the same, with mutants at 93.3% and 90% and the
survivors 6, 8, 94 and 101 of release 1.5.

The loop's offsets
------------------

``make loop-probe`` gives the table of the specification's *Frequency loop*:
8 tones from 120,000 to 919,173 frequency LSBs, of 20 and 50 LSB with 1.5
LSB rms of noise, at ``mu`` 5 to 12 and steps 2 to 7, and 69 tones of 20,
24, 28, 35 and 50 LSB, with and without noise, at ``mu`` 7 to 9 and steps 4
to 6. A first run took 24 tones in the region and gave 68, 68 and 132 LSBs
at steps 4, 5 and 6. The comparison run above, with another 8 tones, then
found a 50 LSB tone at 691,060.6 left 2,180 LSBs away at ``mu`` 9 and step 6,
by release 1.6's rule, which release 1.7 keeps there, and a 20 LSB tone left
180 LSBs away at ``mu`` 7, step 4. Both lie where the specification's rough
bounds already say that the update can't follow: at ``mu`` 9 it moves 5.7
LSB a symbol, short of a 50 LSB tone's turn of 9.7 at step 6, and at ``mu`` 7
its 22.6 LSB exceed a 20 LSB tone. The region is therefore stated with the
bounds, by ``mu``, step and tone amplitude, and measured on the larger set:

.. code-block:: text

   probe: rules 1.7, mu 7, step 4: tones of 24, 28, 35, 50 LSB within 116.4 LSBs,
          pulled in by symbol 247; outside the bounds, tones of 20 LSB within 179.7 LSBs
   probe: rules 1.7, mu 7, step 5: ... within 156.3 LSBs, pulled in by symbol 139
   probe: rules 1.7, mu 7, step 6: ... within 132.4 LSBs, pulled in by symbol 43
   probe: rules 1.7, mu 8, step 4 to 6: within 100.0, 68.4 and 68.4 LSBs
   probe: rules 1.7, mu 9, step 4 and 5: within 100.0 and 36.4 LSBs
   probe: rules 1.7, mu 9, step 6: tones of 20, 24, 28 LSB within 68.4 LSBs;
          outside the bounds, tones of 35, 50 LSB within 2180.4 LSBs

The region's largest offset is 156.3 LSBs (``mu`` 7, step 5, a 28 LSB tone at
551,379.3 without noise). The lines are shortened from the probe's output,
whose format was tidied after this run.

The review (twelfth review, AC1) found that the first range of the residue
limit, 256 LSBs, can't be met by a notch that does not adapt, and it is now
192. ``make residue-probe`` holds a notch at 0 to 192 LSBs from a 20 and a
50 LSB tone at ``mu`` 7 and 9 over 64 periods: the windows keep at most 0.6%.
A notch that does not adapt was not run.

Issue of record: a session's report found 124 to 132 LSBs in 25 of 96 runs
at ``mu`` 7, step 6 and 20 to 24 LSB tones, and once 196. The probe and a
trial of 480 runs at those settings (48 tones, 20 to 24 LSB, both starts,
noise 1.5 LSB rms), also in the speed grade's model, gave at most 132.4 LSBs;
the 196 was not reproduced.

Layout and sign-off
-------------------

The layouts take 210 to 222 s each at 4 threads. Every step of ``make
r17-run-reva`` and the three others passed (floorplan, scan shift, reset,
views, clock report at three corners, density, state power, picture,
gating), and so did ``make r17-compare-views`` and ``make
r22-compare-views``. The sign-off runs, before the pending rows were
written, ended ``SIGNOFF FAIL`` on their goals alone:

.. code-block:: text

   nbis-r17-reva          fail clock_skew_ns: 0.13305 (at most 0.1)
                          fail ir_drop_pct: 0.382 (at most 0.3753)
   nbis-r17-revb          fail clock_skew_ns: 0.10877 (at most 0.1)
   nbis-137mhz-r22-reva   fail clock_power_mw: 8.301 (at most 8.2)
                          fail clock_skew_ns: 0.11884 (at most 0.1)
   nbis-137mhz-r22-revb   fail power_mw: 55.893 (at most 55.4)
                          fail clock_power_mw: 8.7114 (at most 7.6)
                          fail clock_skew_ns: 0.13845 (at most 0.1)

Every other check passed: 29 groups each, among them bench 16 of 16,
gatesim 24 of 24, equivalence, LVS, DRC, antennas, IR and the frozen pins
and outline. With the goal rows written to ``signoff/pending``, the four
runs of record were made again on the same layouts and end ``SIGNOFF OPEN``
with the same figures:

.. code-block:: text

   SIGNOFF OPEN nbis-r17-reva (not signed off): 29 passed; open: goals
   SIGNOFF OPEN nbis-r17-revb (not signed off): 29 passed; open: goals
   SIGNOFF OPEN nbis-137mhz-r22-reva (not signed off): 29 passed; open: goals
   SIGNOFF OPEN nbis-137mhz-r22-revb (not signed off): 29 passed; open: goals

==================================  ==========  ==========  ==========  ==========
figure                              1.7 A       1.7 B       2.2 A       2.2 B
==================================  ==========  ==========  ==========  ==========
slow setup, ``func``                +0.317 ns   +0.297 ns   +0.388 ns   +0.404 ns
hold                                +0.092 ns   +0.096 ns   +0.091 ns   +0.106 ns
register clock skew                 0.133 ns    0.109 ns    0.119 ns    0.138 ns
spread at the tree stage            0.092 ns    0.071 ns    0.077 ns    0.076 ns
power on the workload               48.28 mW    47.57 mW    55.37 mW    55.89 mW
clock network                       6.72 mW     6.23 mW     8.30 mW     8.71 mW
static IR drop                      0.382%      0.348%      0.241%      0.252%
cells placed                        43,890      43,613      45,095      44,637
gating, slow setup / fast hold      +1.312 /    +1.211 /    +0.704 /    +0.498 /
                                    +0.246 ns   +0.249 ns   +0.239 ns   +0.264 ns
mutants, all / control              93.3 / 90   93.3 / 90   96.7 / 90   96.7 / 90
==================================  ==========  ==========  ==========  ==========

Against releases 1.6 and 2.1 the clock network moved by 0.4 to 0.6 mW in
each layout, down in the rated grade and up in the speed grade, with the
same settings. The skew and release 1.7's drop in revision A stay open for
the reasons of release 1.6; release 2.2's clock power and revision B's
workload are listed in ``signoff/pending``. No layout was tried again for
them.

Release run
-----------

``make release-2.2 THREADS=6 SIGNOFF_FLAGS=--record``, run as one command in
a fresh clone of ``70a927b`` with an empty build folder and HOME, took 136
minutes on 15 cores, the first 17 of them beside CI, and ended ``make
release-2.2: 0 parts failed``. It rebuilt releases 1.0 to 2.2, and all 76
checkpoint sums matched, the 12 of ``runs/release_1_7.md5`` among them, so
the layouts of r17_record rebuild exactly. Its ``make loop-probe`` printed
the specification's table unchanged. Its four sign-off runs end ``SIGNOFF
OPEN`` on the goals alone, with 28 groups passed each, and the workload of
each new layout read within 2% of its sign-off figure:

.. code-block:: text

   state power: PASS workload 47.93 mW against 48.28 mW of nbis-r17-reva, -0.72% (tolerance 2%)
   state power: PASS workload 47.22 mW against 47.57 mW of nbis-r17-revb, -0.73% (tolerance 2%)
   state power: PASS workload 54.98 mW against 55.37 mW of nbis-137mhz-r22-reva, -0.69% (tolerance 2%)
   state power: PASS workload 55.54 mW against 55.89 mW of nbis-137mhz-r22-revb, -0.64% (tolerance 2%)

What failed or went unchecked
-----------------------------

* The release run's sign-off runs could not compare the lock, because the
  fresh clone has no locked copy beside it (``N/A lock``); the runs of
  record above did.
* The gate checks of release 1.4 were not run on releases 1.7 and 2.2.
* ``loop_slow`` runs one tone and one start.
* At ``mu`` 10 and 11 with step 5 release 1.7 leaves the notch further from
  the tone than release 1.6 (260 and 316 against 36 and 132 LSBs), because it
  keeps release 1.4's faster loop there.
