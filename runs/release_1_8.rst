Releases 1.8 and 2.3: the frequency loop far from the tone
==========================================================

Release 1.8 is release 1.7's RTL with ``release_1_8/rtl.patch``, the rated
grade, and release 2.3 is release 1.8's RTL with ``release_2_3/rtl.patch``,
the speed grade's patch of release 2.2 taken onto release 1.8's sources (the
turn register's reset by hand, where the dot product joined it). Each is laid
out anew in both outlines, release 1.8 by the flow variant ``RELEASE=1.8``
with release 1.5's settings and release 2.3 by ``RELEASE=2.3`` with release
2.0's, and signed off with ``signoff/nbis_r18_reva.toml``,
``signoff/nbis_r18_revb.toml``, ``signoff/nbis_137mhz_r23_reva.toml`` and
``signoff/nbis_137mhz_r23_revb.toml``. The four layouts of run r18_record
have the checkpoint sums in ``runs/release_1_8.md5``.

The defect
----------

Release 1.7 waits for a fresh turn after every step at ``mu`` 7 to 9 and
steps of 16 LSBs or more. With a 50 LSB tone at 691,060.6 frequency LSBs,
1.5 LSB rms of noise, the notch loaded 900 LSBs above at ``mu`` 9, the loop
could walk the notch away from the tone, past half a circle a symbol, to
about 2,064 LSBs (the symbol-rate alias), where the amplitude sees no turn,
and leave it there. ``make strong-probe`` (``model/probe_strong.py``, seeds 1
to 192, 400 symbols; lost: never within three steps of the tone):

======================  ==============  ==============  ==============
rules, grade            step 6          step 7          step 8
======================  ==============  ==============  ==============
1.4, rated              0 lost, 324     0 lost, 636     0 lost, 1,404
1.7, rated              11 lost, 68     36 lost, 132    0 lost, 132
1.8, rated              0 lost, 68      0 lost, 132     0 lost, 132
1.4, speed grade        0 lost, 324     0 lost, 636     not run
1.7, speed grade        13 lost, 68     42 lost, 132    not run
1.8, speed grade        0 lost, 68      0 lost, 132     not run
======================  ==============  ==============  ==============

The second figure is the largest offset over symbols 200 to 400 of the runs
that pulled in, in frequency LSBs. The lost runs end 1,924 to 2,244 LSBs from
the tone. With a 35 LSB tone in the speed grade (96 seeds) rules 1.7 lost one
run at each step and rules 1.8 none. At ``mu`` 7 and 8 (``--mu``, 96 seeds,
steps 6 and 7) rules 1.7 lost none.

The mend
--------

Each notch channel now shifts the dot product of the last two amplitudes,
``d = re(w_now * conj(w_prev))``, beside their turn ``t``, in the same 16
cycles after each update, into a 34-bit register. At ``mu`` 9 and steps 4 to
7 a step clears the count of updates only when ``d > |t|``, a turn under an
eighth of a circle, 258 LSBs from the tone. At ``mu`` 7 and 8, and at steps
of 8 and more, every step still clears it, as in release 1.7. The model
takes the rule as ``rules="1.8"``.

The rule took two revisions before the layouts of record, each laid out and
put to sign-off, and each sign-off stopped when the rule changed:

* First, the exception held at every ``mu`` of 7 to 9 and every step from 4.
  The thirteenth review (RB1) found that at step 8 a step of 256 LSBs on a
  turn two steps old lands past the near zone and drifts to the alias; the
  model agreed (seed 3 of the strong-tone input left 1,156 LSBs away, where
  release 1.7 holds 132). Steps of 8 and more then waited again.
* The loop probe of that rule (``make loop-probe`` at every ``mu``) made two
  cells of the specification's table worse than release 1.7's: ``mu`` 8,
  step 7 left 196 against 132 LSBs, and ``mu`` 7, step 4 pulled in by symbol
  259 against 247, with smaller offsets elsewhere. Since release 1.7 loses no
  strong-tone run at ``mu`` 7 and 8, the exception now holds at ``mu`` 9
  only, where the update (5.7 LSB a symbol) can't follow a strong tone's
  turn, and the table at ``mu`` 7 and 8 is release 1.7's.

Synthesis: 38,081 cells and 4,609 registers in release 1.8 (release 1.7:
37,442 and 4,575), and 38,978 cells and 5,196 registers in release 2.3
(release 2.2: 38,190 and 5,162).

Bench
-----

``loop_strong`` in ``release_1_8/tb.patch`` joins the run of the mends with
eleven runs of the strong-tone input (the verification document, *Releases
1.8 and 2.3*):

===========================  ============================================
run                          result
===========================  ============================================
``make r18-sim-old``         release 1.7's RTL: runs 4 to 9 (seeds 31,
                             59, 94 and 95 at step 6, 1 and 6 at step 7)
                             never come within three steps, 2,116, 2,116,
                             2,116, 1,988, 2,052 and 2,052 LSBs away after
                             400 symbols; 12 misses
``make r18-sim-new``         release 1.8's RTL: all eleven within three
                             steps by symbol 32, then within 68.4 LSBs
                             (step 6) and 132.4 (steps 7 and 8)
release 1.8's RTL without    run 10 (seed 3, step 8) misses, 1,156.4 LSBs
the step-8 exception         away over the last 200 symbols; run once by
                             hand on a copy of the sources
``make r18-sim``             12 of 12, notch update 5 cycles;
                             ``loop_residue`` 0.95%, ``loop_slow`` 2.38%
``make r23-sim``             24 of 24 at 7.2843 and 8.0128 ns, notch
                             update 6 cycles; ``loop_strong`` as on
                             release 1.8
===========================  ============================================

The loop's offsets
------------------

``make loop-probe`` (rules 1.8, 18,690 runs) gives the specification's table:
the rows of ``mu`` 7 and 8 equal release 1.7's, and ``mu`` 9 reads 28 / 101,
36 / 59, 68 / 35 and 196 / 20 at steps 4 to 7 (largest offset in LSBs after
symbol 200 / last symbol to pull in), against release 1.7's 100 / 211,
36 / 115, 2,180 / 400 and 2,308 / 400. The region's figures stay 116.4,
156.3 and 132.4 LSBs at steps 4, 5 and 6, and at ``mu`` 9, step 6 the 35 and
50 LSB tones, outside the bounds, stay within 68.4. The probe now leaves out
of the region tones within 1,500 LSBs of a multiple of 2^18 and runs 93 tones
there on their own, 972 runs for each band of distance:

.. code-block:: text

   probe: rules 1.8, tones 0 to 300 LSBs from a multiple of 262144: 972 runs, 235 never within 3 steps, the others within 964.3 LSBs
   probe: rules 1.8, tones 300 to 600 LSBs ...: 972 runs, 20 never within 3 steps, the others within 772.3 LSBs
   probe: rules 1.8, tones 600 to 900 LSBs ...: 972 runs, 0 never within 3 steps, the others within 187.7 LSBs
   probe: rules 1.8, tones 900 to 1200 LSBs ...: 972 runs, 0 never within 3 steps, the others within 132.3 LSBs
   probe: rules 1.8, tones 1200 to 1500 LSBs ...: 972 runs, 0 never within 3 steps, the others within 132.3 LSBs

A first run of the probe, on the rule that waited only near the tone at every
``mu``, gave 84 / 259 at ``mu`` 7, step 4 and 196 / 16 at ``mu`` 8, step 7,
which is why the rule was narrowed to ``mu`` 9. The 69 tones of the region
all lie at least 1,899 LSBs from a multiple of 2^18, so the region's figures
did not change with the exclusion. No window's residue was measured near a
quarter of the sample rate.

Layout and sign-off
-------------------

The layouts take about 3 minutes each at 4 threads. Every step of ``make
r18-run-reva`` and the three others passed (floorplan, scan shift, reset,
views, clock report at three corners, density, state power, picture,
gating), and so did ``make r18-compare-views`` and ``make
r23-compare-views``: release 1.8's abstract equals releases 1.3's and 1.7's
but for antenna figures, and release 2.3's equals release 2.2's. The whole
sign-off runs of record, with ``--record``, ended ``SIGNOFF FAIL`` on their
goal rows alone, before those rows were written to ``signoff/pending``:

.. code-block:: text

   nbis-r18-reva          fail clock_skew_ns: 0.13064 (at most 0.1)
   nbis-r18-revb          fail clock_skew_ns: 0.12394 (at most 0.1)
                          fail ir_drop_pct: 0.40683 (at most 0.4019)
   nbis-137mhz-r23-reva   fail clock_power_mw: 8.2174 (at most 8.2)
   nbis-137mhz-r23-revb   fail clock_power_mw: 7.9598 (at most 7.6)
                          fail clock_skew_ns: 0.11474 (at most 0.1)
   SIGNOFF FAIL nbis-r18-reva (not signed off): 29 passed; failed: goals

Every other check passed, 29 groups in each run, among them bench 16 of 16,
coverage 3 of 3, gatesim 24 of 24, mutants, equivalence, LVS, DRC,
antennas, IR and the frozen pins and outline. With the goal rows written to
``signoff/pending``, the four runs were made again on the same layouts
(without ``--record``, each into a folder of its own) and end ``SIGNOFF
OPEN`` with the same figures:

.. code-block:: text

   SIGNOFF OPEN nbis-r18-reva (not signed off): 30 passed; open: goals
   SIGNOFF OPEN nbis-r18-revb (not signed off): 30 passed; open: goals
   SIGNOFF OPEN nbis-137mhz-r23-reva (not signed off): 30 passed; open: goals
   SIGNOFF OPEN nbis-137mhz-r23-revb (not signed off): 30 passed; open: goals

==================================  ==========  ==========  ==========  ==========
figure                              1.8 A       1.8 B       2.3 A       2.3 B
==================================  ==========  ==========  ==========  ==========
slow setup, ``func``                +0.225 ns   +0.290 ns   +0.299 ns   +0.363 ns
hold                                +0.086 ns   +0.089 ns   +0.093 ns   +0.103 ns
register clock skew                 0.131 ns    0.124 ns    0.097 ns    0.115 ns
power on the workload               48.75 mW    47.89 mW    55.53 mW    55.16 mW
clock network                       7.34 mW     6.46 mW     8.22 mW     7.96 mW
static IR drop                      0.364%      0.407%      0.220%      0.292%
cells synthesized / placed          38,073 /    38,073 /    38,970 /    38,970 /
                                    44,363      44,544      45,802      45,325
gating, slow setup / fast hold      +1.055 /    +1.258 /    +0.257 /    +0.327 /
                                    +0.275 ns   +0.284 ns   +0.271 ns   +0.275 ns
mutants, all / control              93.3 / 85   93.3 / 85   96.7 / 90   93.3 / 90
==================================  ==========  ==========  ==========  ==========

Against releases 1.7 and 2.2 (run r17_record) the same settings on a
netlist with 34 more registers and about 640 more cells give: setup 0.09 ns
less in 1.8 A (+0.225 against +0.317, still above the +0.2 goal), release
1.8 A's drop down to 0.364% (its goal met) and B's up to 0.407% (now open),
release 2.3 A's skew down to 0.097 ns (its goal met) and its clock network
within 0.02 mW of the goal, release 2.3 B's workload down to 55.16 mW (its
goal met) and its clock network down to 7.96 mW, and release 1.8's clock
network up by 0.2 to 0.6 mW, inside its goals. The control mutants of
release 1.8 read 85% against 90% (at least 70), and the mutants of release
2.3 B 93.3% against 96.7%. No layout was tried again for the open goals.

``make r23-run-report`` held the workload of each layout to its sign-off
figure:

.. code-block:: text

   state power: PASS workload 48.40 mW against 48.75 mW of nbis-r18-reva, -0.71% (tolerance 2%)
   state power: PASS workload 47.56 mW against 47.89 mW of nbis-r18-revb, -0.70% (tolerance 2%)
   state power: PASS workload 55.14 mW against 55.53 mW of nbis-137mhz-r23-reva, -0.71% (tolerance 2%)
   state power: PASS workload 54.77 mW against 55.16 mW of nbis-137mhz-r23-revb, -0.72% (tolerance 2%)

What failed or went unchecked
-----------------------------

* ``make release-2.3`` was not run, so the layouts of record have their
  checkpoint sums in ``runs/release_1_8.md5`` without a rebuild held to
  them.
* The gate checks of release 1.4 were not run on releases 1.8 and 2.3.
* ``loop_strong`` runs one tone frequency and one start, 900 LSBs above the
  tone, and its seeds at steps 6 and 7 were chosen among the model's lost
  runs; the rates come from the model alone. No run starts beyond half a
  circle a symbol (1,032 LSBs), where the rule no longer helps.
* Control mutant 99 of release 1.8 (``go_zero`` held at 0 where it clears
  the turn's ready flag) survives in both revisions. By reasoning no allowed
  input observes it: a load clears the count of updates, and the two
  counted updates that a step needs each restart the turn and its ready
  flag. That was not proved, and no test was added for it.
* At ``mu`` 10 and 11 with step 5 the loop still leaves the notch further
  from the tone than release 1.6's, as in release 1.7.
* The loop near a quarter of the sample rate is measured on the model only.
