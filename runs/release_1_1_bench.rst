Release 1.1: the extended testbench and the ECO layouts' own checks
===================================================================

After release 1.1 (commit ``2ca0046``) the design, the ECO and both ECO
layouts stayed as they were. The release 1.1 testbench gained checks, and
``make signoff`` gained the clock report and the density rules on the ECO
layouts. Because the testbench adds figures that sign-off records, both ECO
configurations were signed off again with ``--record``, in run eco_bench.

What was added
--------------

The testbench of release 1.1 (``eco/tb.patch``, ``eco/design.json``) keeps
its twelve runs and adds:

* The model case ``oneperiod`` (review finding U4), run with
  ``residue,midsymbol,offgrid``: two one-period windows, each ending while
  the window before streams, so each window's C and the clearing of the sums
  at period 0 are compared in every beat.
* The model case ``owncontent`` (review finding T2), run with ``busy``: a
  lone preamble path under a notch fixed by software, so every beat differs
  from its raw sum by the window's own projection at the notch frequency.
* The model case ``peaks``, run with ``leakage``, and new steps in
  ``test=resets`` and in the core reset step of ``test=saturation``, for the
  mutants that three extra draws left alive (the verification page,
  *Release 1.1*).

Writing ``owncontent`` showed that the specification's example for the
preamble's own content was three times too high. Its formula ``h |S(F)| /
508`` per period matches the model (98.5%, the rest being the scale
``2^-9``) with ``S(F)`` taken from word ``S_i + D``, where each period
starts, and the specification now says so and gives about 340 LSB rms, not
1,000, for a 30 LSB path over 1,024 periods.

Run eco_bench
-------------

Run eco_bench is commit ``021bb0e``, cloned into an empty folder beside the
lock, with ``build`` a link to an empty folder under ``/var/cache`` and an
empty ``HOME``, and built by one command::

    make signoff THREADS=6 SIGNOFF_FLAGS=--record

It rebuilt release 1.0 (``make release-sums``: 16 of 16 checkpoints equal),
applied the ECO, ran every project check and all four sign-off runs, in 2
hours 9 minutes on 15 cores. The ECO branch runs its steps one after the
other, and with ``--record`` sign-off runs all 862 DRC rules, so the two ECO
sign-off runs took 46 and 44 minutes.

.. code-block:: text

   SIGNOFF PASS nbis-reva: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS nbis-revb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS nbis-eco-reva: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS nbis-eco-revb: 30 passed; not applicable: rebuilt, levels, faults, record
   make signoff: 0 of 6 parts failed

The ECO layouts are the files of eco_record and of the release run: the
final DEF, netlist and SPEF of both revisions have the same six MD5 sums
(``169c8f731321``, ``21cc634fe7ee``, ``449d4286a251`` in A and
``932646ec9774``, ``353a85cd5e1b``, ``812e1bd5966c`` in B). Every figure
that sign-off records for the four runs is the same as in
``runs/signoff.csv`` before the run, and the only new figures are the stream
times of the three new cases, which the run added to it. The bench (16 of 16
items) and the gate-level simulation of the final netlists (24 of 24, every
run from three random starts and from all ones) passed with the new checks,
and the default mutant draw caught 26 of 30 and 19 of 20, as before. Line
coverage stayed at 98.6%. DRC ran 862 rules with 0 markers, and LVS
compared 106,642 and 94,567 instances.

The clock report of the ECO layouts, slow corner, against release 1.0's:

==================================  ====================  ====================
figure                              revision A            revision B
                                    1.0 / 1.1             1.0 / 1.1
==================================  ====================  ====================
core_clk register pins              4,195 / 4,202         4,195 / 4,202
core_clk register spread            0.105 / 0.106 ns      0.088 / 0.088 ns
memory lead at each pin             0.905 to 0.936 /      0.957 to 0.986 /
                                    0.900 to 0.936 ns     0.958 to 0.986 ns
fab_clk register pins               370 / 373             370 / 373
fab_clk register spread             0.038 / 0.037 ns      0.022 / 0.051 ns
checks passed, slow and fast        17 and 17 / 17 and    17 and 17 / 17 and
                                    17                    17
==================================  ====================  ====================

The ten new sinks joined existing leaves. In revision B the three new
``fab_clk`` flops widen that clock's spread from 0.022 to 0.051 ns, within
the 0.10 ns skew budget. The density rules on the ECO
views gave 51 markers of 12 rules in A (52 in release 1.0, one
``M3Fil.h`` window fewer) and the same 45 in B, with global densities within
0.04 points of release 1.0's. Fill is left to the chip, as before.

CI (``.ci/run`` with an empty ``HOME``) passed in 16 minutes 43 seconds in
another clean clone of ``021bb0e``, beside the run.

Not checked
-----------

* The extra mutant draws (seeds 1 to 3) were run on the testbench before
  ``oneperiod`` and ``owncontent`` were added, which only add checks. The
  recorded run judges the default draw.
* Two of the new reset checks need a core reset pulse in test mode, which
  normal operation never applies, and the ``config_pending`` check rests on
  the seven idle fabric cycles of the configuration sender.
* ``owncontent`` covers one path at one notch frequency over 8 periods. No
  bench case runs a path over 1,024 periods.
* The cell growth record was not run on the ECO layouts. The ECO stage's
  report lists every added and removed cell.
