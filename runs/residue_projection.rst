Residue projection (review case S2)
===================================

Review case S2 found that the residue sums assumed a tone that stays still
against the notch's frozen oscillator. A tone between oscillator steps turns
against it from period to period, and ``C = w_L S1 - S2`` then puts tone back
into the window instead of taking it out. The reference model's probe
(``model/probe_residue.py``) measured it first, and the bench case ``offgrid``
now shows it on the RTL.

Cause and fix
-------------

The sums tried to rebuild what the notch had missed from the amplitudes that
it used. That only works while the amplitude converges on a still tone. The
residue is now measured on what the window actually receives: each period
projects the notched samples of one lane (lane ``i mod 4`` in period ``i``)
on the notch's phasors, the period's sum is turned by the period's first
phasor and added into ``X``, and ``C = sat_24(rshr(X, 9))``. The rule is in
the specification under *Residue projection*, and the RTL froze again at
``440e2e5``.

Two other forms were tried first and dropped:

* A pass over the ended window before the stream. The review of that change
  (design review, case T1) showed that it delayed the stream by about 580
  cycles, beyond an 8-symbol SFD.
* The projection of all four lanes in every word. It passed every bench run
  but added about 6,150 cells (16 products of 8 by 10 bits). One lane a
  period keeps the result for a tone or a repeated preamble symbol, which
  project alike in every lane, for a quarter of the products.

The scale ``2^-9`` is 1.4% below the exact factor, which saves a constant
multiplier. The window's own content at the notch frequency goes with the
tone (case T2), and notches that overlap when ``NOTCHES`` is 2 or 3 are not
handled (case T3).

Results
-------

Tone left in the regenerated window, projected on the tone frequency, as a
share of the tone's amplitude times the periods. A 40 LSB tone lies 0 to 64
frequency LSBs from a fixed notch with ``mu = 11``. The probe runs the
reference model, and the bench figures come from the RTL in the simulator
(``test=vectors,case=residue,midsymbol,offgrid`` at 48 periods, and ``make
offgrid-long`` at 1,024).

========  ============  ============  ============  ============  ===========  ===========  ===========
offset    probe, 64     probe, 64     probe, 1,024  probe, 1,024  bench, 48    bench, 48    bench, 1,024
(LSB)     sums          projection    sums          projection    RTL before   RTL after    RTL after
========  ============  ============  ============  ============  ===========  ===========  ===========
0         2.6%          0.1%          45.1%         0.2%          0.39%        0.59%        0.13%
0.5       1.9%          0.1%          29.7%         0.2%          3.33%        0.39%        0.10%
4         32.5%         0.2%          88.3%         0.2%          19.35%       1.04%        0.09%
16        52.9%         0.5%          63.4%         0.2%          36.83%       0.99%        0.14%
64        10.5%         0.3%          14.7%         0.2%          11.46%       0.42%        0.12%
========  ============  ============  ============  ============  ===========  ===========  ===========

The specification's limit is 5%, and the window must also hold less tone than
before the subtraction. The RTL before the change misses the limit at 4, 16
and 64 LSBs in the bench case, which ends in ``BENCH FAIL``. After it, every
offset passes both conditions in both runs. With 48 periods the figures after
the change are mostly the preamble's own content at the notch frequency and
the 1.4% scale, not tone.

The probe's before figures come from the model of commit ``3b566ec`` with the
probe of this change, and the bench's from the RTL of ``397a181`` with the
testbench and cases of ``ec83dc8``.

==============================  ===========  ===========
synthesis                       397a181      440e2e5
==============================  ===========  ===========
cells                           40,059       40,364
area (um2, with macros)         1,434,053    1,438,922
``u_notch_bank`` cells          19,661       19,994
residue unit alone (cells)      2,764        3,155
==============================  ===========  ===========

Coverage stayed at 98.3% of lines and 97.8% of branches, and mutants at 26
of 30 and 19 of 20, none of the survivors in the residue unit.

Not checked
-----------

* The 32-cycle bound on the residue is met by design (C is ready about 24
  cycles after the period's last word reaches the unit), and the bench sees
  it only through the beats at the earliest regeneration start.
* No run shows a window whose taps saturate, or more than one notch.
* The bench case runs 48 periods, since the sign-off bench must stay short.
  The longest accumulation runs only in ``make offgrid-long``.
