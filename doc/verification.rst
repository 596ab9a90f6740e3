Verification
============

``nbis`` is verified at its ports against :doc:`plan` and :doc:`interface`.
The reference model of :doc:`model` turns each case under ``tests/cases`` into
the exact words, beats and register values that the design must show. A
self-checking testbench replays those cases on the RTL and adds directed runs
for resets, the AHB-Lite rules and tap link stalls. Two gate-level simulations
check the scan chains and the reset state of the netlist, a script holds the
placed layout to the floorplan, and the sign-off command judges the rest.

Testbench
---------

The testbench is ``nbis_tb`` (``tb/nbis_tb.sv``) with the port monitor
``nbis_tb_monitor``. It drives both clocks at their own periods, with
``fab_clk`` at an unrelated offset, and changes every input 1 ns after a rising
edge, so that the drive never races the design. ``+test`` selects the test
and ``+case`` a comma-separated list of cases, which run in turn with both
domains reset between them.

Vector replay
~~~~~~~~~~~~~

Each case is configured, streamed and read back as :doc:`model` (*Case
files*) describes, and every comparison is exact:

* Notched words. ``cor_smp_data``, ``cor_smp_sym`` and ``cor_smp_valid`` are
  compared with ``expect_smp.mem`` in every cycle, at a latency of 3 cycles.
* Tap beats. Every beat taken is compared in order with ``expect_taps.mem``,
  ``cor_tap_last`` included, and the beat count must match. The cycle in which
  a beat leaves is free in the specification and is not compared.
* Registers. Each line of ``expect_regs.mem`` is read and compared under its
  mask, and ``irq`` must be high exactly when a bit is set in both ``STATUS``
  and ``IRQ_ENABLE``.

Directed runs
~~~~~~~~~~~~~

``test=resets`` runs a synthetic two-tone source. A core reset in the middle
of a tap stream and of AHB reads must end the stream without ``cor_tap_last``,
read core status as zero, answer ``COMMAND``, ``NOTCH_FREQ`` and ``NOTCH_AMP``
writes with ERROR, and store a threshold that the next spectrum then uses. A
fabric reset in the middle of a stream must let it complete with 508 beats,
take the first transfer after the release, and give the core the fabric's
reset values. While no notch is active, every notched word is compared with
its input word, from the word at the third edge after ``core_rst_n`` rises.
A last packet is cut by a core reset in test mode: ``scan_mode`` is raised,
``core_rst_n`` pulses low between two clock edges, which reaches the core
flops directly, and no beat may follow on the tap link.

``test=ahb`` checks reset values, unmapped addresses, writable fields,
read-only and W1C bits, the two-cycle ERROR for sizes other than a word and
for misaligned addresses, pipelined transfers and bursts, the notch registers
in force, and ``irq`` with its masks.

``test=stalls`` replays cases with ``cor_tap_ready`` replaced by a random one,
high in 60% of cycles (``+ready_percent``) with a stall of 8 to 40 cycles
starting in about one cycle in 200, from ``+seed``.

Monitor and assertions
~~~~~~~~~~~~~~~~~~~~~~

The monitor judges the ports in every run, from the second edge of the first
reset on:

* The outputs take their reset values while their domain is in reset, and no
  control output, and no data while its valid is high, is unknown.
* A waiting beat holds until it is taken, and no stream runs 508 beats without
  ``cor_tap_last``.
* An OKAY response has no wait state, and an ERROR response takes two cycles.

The RTL's own assertions (FFT bank reads against writes in flight, the shared
CIR read port, the regenerator's held beat) fail the run as well.

Each mismatch prints a ``MISS`` line with its time, and a run ends with
``BENCH PASS`` only when the bench and the monitor found nothing. A watchdog
fails any run after 2,000 us of simulated time (``+watchdog_us``), and a case
fails on its own when its beats are still missing 40,000 cycles after its
stream.

Figures
~~~~~~~

The workload case prints every figure below, and the ``update`` case prints
the last. Every run prints ``FIGURE cycles``, which the sign-off command
records.

==========================  =================================================
figure                      measured as
==========================  =================================================
notched_samples_per_cycle   4 times the valid output words, over the cycles
                            from the first to the last of them
taps_per_cycle              508 over the cycles of the first full stream taken
                            with ``cor_tap_ready`` high throughout
spectrum_cycles             cycles from the edge that samples the rise of
                            ``cor_hunt`` to the read that shows
                            ``spectrum_done``
notch_update_cycles         cycles from the edge that loads a symbol's last
                            word to the edge from which every lane has the
                            new amplitude
==========================  =================================================

The bench fails when ``spectrum_done`` shows before ``N_SPEC`` or more than
120 cycles after it, counted from the first captured word. ``STATUS`` is read
back to back from 200 cycles before that point.

``notch_update_cycles`` is taken from the ports alone. The bench reads the
notch registers 64 words into every symbol and predicts each notched word with
its own canceller, once with the old and once with the new amplitude. At each
symbol word ``S`` whose amplitude changed without a load, the first word that
differs from the old prediction gives the count, which is exact when the word
before it also differs from the new one. Exact counts must agree, and the
count must not exceed the specification's limit of 8. Symbols at which the
bench's canceller does not reproduce the words before ``S`` are skipped.

Runs
----

Each row below is one run of the bench, named by its plusargs
(``test=vectors,case=offsets``) as :doc:`design_review` cites it and as the
sign-off command names it. ``design.json`` lists the twelve runs.

=======  ==============  ========================================  ==============
test     case            what it shows                             review finding
=======  ==============  ========================================  ==============
vectors  workload        two packets at full rate, the figures     R8, S4
                         and the activity for power
vectors  update          amplitude writes act at word ``S + 4``    none
vectors  offsets         tones at 0.25, 0.5 and 0 bin, loop on     R1
vectors  leakage         leakage bins are no candidates            R2
vectors  busy            loads wait for an idle CIR                R3
vectors  residue,        the residue of a notch that converges     R4, S2,
         midsymbol,      during accumulation, removed from taps,   T4
         offgrid         a symbol word inside the last period,
                         and tones 0 to 64 frequency LSBs from a
                         fixed notch over 48 periods, where the
                         bench holds the tone left in each window
                         to 5% of the tone's amplitude times the
                         periods and below the window before the
                         subtraction
vectors  overrun         an abandoned stream ends with             R5, S5
                         ``cor_tap_last`` and sets ``overrun``
vectors  ampwrite        amplitude writes inside symbols           R11
vectors  fixed,abort     matched and fixed notches keep their      R12, S3, S1
                         state, a fixed notch's bins are skipped;
                         a false acquisition aborted by
                         ``cor_hunt``
resets                   each reset alone, in mid-traffic, an      R5, R6, R7, S6,
                         access right after it, and a core reset   U1
                         in test mode during a stream; from
                         release 1.3, ``STATUS`` bit 7 around a
                         core reset
ahb                      the register map and AHB-Lite responses;  U1
                         from release 1.3, ``STATUS`` bit 7 at
                         reset
stalls   residue, seed   random ``cor_tap_ready`` stalls over a    S5
         7               full stream
vectors  offgrid_long    the same five tones over 1,024 periods,   S2
                         outside ``design.json``: ``make
                         offgrid-long`` writes the case under
                         ``build/cases`` and runs it in the
                         simulator
=======  ==============  ========================================  ==============

``make sim`` runs the twelve runs in the simulator, and ``make bench-signoff``
runs them in Verilator through ``signoff run signoff/nbis.toml --only
lock,design,bench,coverage,mutants``. To repeat one run, use the ``.cmd``
file beside its log under ``build/signoff/bench/bench``.

Reference model
---------------

``python3 model/test_model.py`` runs the model's 25 self-checks, listed in
:doc:`model` (*Running the model*). They hold the tables against their
formulas and the RTL package, the FFT against NumPy, and the timing rules
that the cases rely on, such as the word ``S + 4`` at which writes and loads
act.

Gate-level simulations
----------------------

Both run in the simulator with the kit's cell models. A copy of the models
under ``build/gatesim`` gives every register a clock-to-output delay of
0.1 ns, because with zero delays the result behind a clock tree would depend
on event order.

``make scan-sim VARIANT=reva`` (``tests/scan/scan_shift_tb.sv``) takes the
final netlist, else the placed one, and the chain list of the stitch stage.
With both clocks at 25 MHz, each chain shifts a marker holding its number and
then ``0011`` repeated, for its length plus 64 cycles. After every shift
``scan_out`` and every flop of the chain are checked in order.

``make reset-sim`` (``tests/reset/reset_x_tb.sv``) starts from unknown state
with both resets asserted, runs 16 core cycles in reset and releases both. No
control output of either domain may be unknown at any edge, and ``ID`` must
read correctly in the first transfer after the release and 200 cycles later.
It runs on the synthesized netlist and on the final one where it exists.

Floorplan and scan check
------------------------

``make floorplan-check VARIANT=reva`` holds the placed DEF and the flow's
settings to the outline, the placement and orientation of the eight memories
and their keep-outs, utilization within 3% of 50% (revision A) or 55%
(revision B), the pin edges and the south 6%, revision B pins against
revision A, signals at or below Metal5, and scan flops. It prints one line per
check and runs in CI (``make check``).

Sign-off checks
---------------

The project relies on these checks of ``signoff``, configured in
``signoff/nbis.toml``. Each miss stands in ``signoff/pending`` until it
passes.

===========  =================================================================
check        what it needs
===========  =================================================================
bench        every run passes on the RTL in Verilator, in under 40 s together
coverage     all runs reach 90% of the RTL's lines and branches
mutants      the runs catch at least 26 of 30 mutants over all modules and
             at least 14 of 20 in control logic
gatesim      every run passes on the synthesized and the final netlist, from
             three random starts and from all ones
equiv, rtl   the final netlist is proved equal to the synthesized one and to
             the RTL
===========  =================================================================

The project writes no copy, wrapper or test of these checks. CI runs the
lock, design, bench, coverage and mutants checks and ``make offgrid-long`` on
every landing. ``make signoff`` runs synthesis, then for each revision the
layout, the floorplan check, both gate-level simulations, the clock report,
the cell growth and the hand-off views, and then the two whole sign-off runs
and ``make offgrid-long`` side by side.

Results
-------

The results below come from ``make signoff`` run as one command in a fresh
clone of commit 080611c (run record *One clean make signoff*): its whole
sign-off runs ``nbis-reva`` and ``nbis-revb``, which ended in ``SIGNOFF
PASS`` and put their figures in ``runs/signoff.csv``, and the project's own
checks on the same layouts. The bench, coverage and mutants run on the RTL,
so their figures hold for both revisions.

==========================  =========================================  ======================
what                        run                                        result
==========================  =========================================  ======================
bench, all twelve runs      ``nbis-reva``, ``nbis-revb``               pass (16 of 16 items)
notched_samples_per_cycle   ``test=vectors,case=workload``,            4
                            ``nbis-reva``
taps_per_cycle              same                                       1
spectrum_cycles             same                                       10,651
notch_update_cycles         ``test=vectors`` runs, ``nbis-reva``       5 (limit 8)
offgrid, 48 periods         ``test=vectors,case=residue,midsymbol,     0.39% to 1.04% of the
                            offgrid``, ``nbis-reva``                   tone's sum (limit 5%)
offgrid_long, 1,024         ``make offgrid-long`` in the same          0.09% to 0.14%, 0
periods                     ``make signoff``                           misses
coverage                    ``nbis-reva``                              98.3% of lines, 97.8%
                                                                       of branches
mutants, all modules        ``nbis-reva``                              26 of 30
mutants, control logic      ``nbis-reva``                              19 of 20
gate-level bench            ``nbis-reva``, ``nbis-revb``,              24 of 24 each
                            synthesized and final netlists
equiv                       ``nbis-reva``, ``nbis-revb``               pass (6 of 6 items)
rtl                         ``nbis-reva``, ``nbis-revb``               pass (7 of 7 items),
                                                                       not a full proof
equivalence in CI           ``make equiv`` in CI, placed netlist of    2,579 of 2,579
                            revision A, commit 080611c                 compare points proved
model self-checks           ``model/test_model.py``                    25 of 25
scan shift                  final netlists, rev. A and rev. B          8 of 8 chains each
reset from unknown state    synthesized and final netlists, rev. A     2 passed each, 366
                            and rev. B                                 checks
floorplan and scan check    placed DEFs, rev. A and rev. B             9 passed (A), 10
                                                                       passed (B)
whole sign-off, rev. A and  ``nbis-reva``, ``nbis-revb``               ``SIGNOFF PASS``, 29
rev. B                                                                 checks passed each
==========================  =========================================  ======================

The ``rtl`` check is not a full proof: 422 (A) and 416 (B) of its 16,274
compare points, in the butterfly's multiplier, rest on 20,000 random
cycles. ``equiv`` proves the final netlist equal to the synthesized one at
every output, register and memory input.

The chains hold 599 or 600 core flops (chains 0 to 6) and 370 fabric flops
(chain 7), 4,565 in all, and the longest takes 664 shifts.
``spectrum_cycles`` exceeds ``N_SPEC`` (10,624) by 27 cycles, which hold the
wait for the capture's symbol word, the status crossing and the polling.

Equivalence in CI
~~~~~~~~~~~~~~~~~

``make equiv`` proves the placed netlist of revision A equal to the RTL at
all 2,579 of its compare points (the 135 outputs and the 2,444 memory input
pins), with none left open and none settled by random simulation. It did so
in the CI run on commit 080611c. Registers are not paired one by one,
``scan_en`` is held at 0, ``scan_out`` is not compared, an unknown value in
the RTL may take any value, and glitches on clocks and resets are not looked
for.

Mutants
~~~~~~~

Four of the 30 mutants over all modules survive (6, 8, 11, 22) and one of the
20 in control logic (94). None of them changes an output under any input that
the specification allows, so no test can catch them:

========  =================================================================
mutant    why no allowed input shows it
========  =================================================================
6         Holds the configured flag at 1 in the notch's symbol logic. No
          state before the first configuration is used.
8         Inverts one bit of the FFT order in the power schedule. The
          transforms then run in order 0, 3, 2, 1, which gives the same
          exact power sums.
11        Holds bit 9 of a negated table value at 1, which differs only
          for a zero entry, and the table has no zero.
22        Holds the index compare of the refinement at 1. With one notch
          the index read is always 0.
94        Inverts the refinement index (control logic). With one notch the
          index read is always 0.
========  =================================================================

Release 1.1
-----------

Release 1.1 adds the sticky ``cir_saturated`` flag (:doc:`interface`, *CIR
saturation flag*). The frozen testbench and RTL stay as they are, and the
changes are patches in ``eco/``: ``rtl.patch``, ``tb.patch`` and
``reset.patch``, which ``make eco-src`` applies to a copy under
``build/eco/src``. ``eco/design.json`` describes the patched design, and
``signoff/nbis_eco.toml`` runs the sign-off checks on it.

The bench of release 1.1 reads bit 6 of ``STATUS`` and ``IRQ_ENABLE``
wherever the frozen bench reads those registers, and keeps twelve runs, the
most that sign-off takes: ``update`` and ``offsets`` run together, the
vector case ``saturation`` runs with ``fixed,abort``, ``oneperiod`` with
``residue,midsymbol,offgrid``, ``peaks`` with ``leakage`` and ``owncontent``
with ``busy``. The new and
extended runs are:

==========================  ====================================================  ==============
run                         what it shows                                         review finding
==========================  ====================================================  ==============
``test=saturation``         every tap at the rails without a set (period 0 and    T6, V1 to V9,
                            invalid words included), one clipping add in each     V13
                            lane, in I and in Q, each way, timed from the
                            sampling edge, ``irq`` one fabric cycle behind the
                            bit, W1C swept across a landing, a fabric reset
                            and a core reset alone in mid-window with reads
                            across the reset edge and in the first cycle
                            after it, an abort on the last word added and one
                            word later, and an all-ones ``IRQ_ENABLE``
``test=vectors,case=``      a 260-period window from the model with two lanes     T6
``fixed,abort,saturation``  clipping and two W1C writes, compared with bit 6
``test=vectors,case=``      two one-period windows, each acquired while the       U4
``residue,midsymbol,``      window before streams and ended by ``cor_sfd`` in
``offgrid,oneperiod``       its period 0, so each window's C and the clearing
                            of the sums at period 0 are compared in every beat
``test=vectors,case=``      the strongest peak in bin 511 and a weaker one at a   probe mutants
``leakage,peaks``           lower bin, which must not replace it                  (see below)
``test=vectors,case=``      a lone preamble path under a notch fixed by software  T2
``busy,owncontent``         with no tone, so every beat differs from its raw sum
                            by the window's own projection at the notch
                            frequency (7.8 to 8.9 LSB over 8 periods). A copy
                            of the case with one tap changed and a copy of the
                            RTL whose regenerator takes C = 0 fail it
==========================  ====================================================  ==============

The ``oneperiod`` case was seen to fail on three bad inputs, run by hand: a
copy of the case with one tap changed, a copy of the RTL whose regenerator
takes C during a stream (which only this case catches), and a copy that keeps
the sums while a stream runs (which ``overrun`` also catches). A copy that
clears the sums when a stream ends passes, because the regenerator takes C
one cycle before that clear reaches it, so no input can show it.

The saturation test measured these delays, with the same result in the
simulator and in Verilator:

===============================================  ========  ========
delay                                            longest   limit
===============================================  ========  ========
sampling edge to ``STATUS`` bit 6 (26 adds)      212.4 ns  239.4 ns
``STATUS`` bit 6 to ``irq``                      1 cycle   1 cycle
``cir_busy`` read as 0 to bit 6, after an abort  117.2 ns  130.2 ns
``fab_rst_n`` rising to bit 6                    233.4 ns  330.5 ns
===============================================  ========  ========

``make eco-sim`` runs the twelve runs on the patched copy, and ``make
eco-sim-frozen`` runs the two that name ``saturation`` on the frozen RTL,
where each must fail. Both pass in CI: on the frozen RTL the saturation test
gave 160 misses and the vector case 2. The four-state reset simulation of
release 1.1 (``reset.patch``) also reads ``STATUS`` and ``IRQ_ENABLE`` after
the reset and fails on an unknown bit or a set bit 6.

The extended saturation test first failed on the patched RTL in all four
core reset phases: ``irq`` fell two fabric cycles after ``STATUS`` first read
bit 6 as 0. The flag's term of ``irq`` was then gated with ``core_ready``
(review row V13), and all twelve runs pass.

Sign-off's mutant check on the patched design draws the same mutants as on
release 1.0, none of them in the new logic, and gives the same five survivors
(6, 8, 11, 22 and 94, see *Mutants*). Three further draws (``--seed`` 1, 2
and 3, ``--only mutants``) were run on the patched design as a probe. Seed 2
drew two mutants in the new logic, ``overflow[3]`` inverted and
``irq_enable_saturated`` stuck at 1, and ``test=saturation`` caught both. The
probe also found 15 survivors in logic of release 1.0 that the default draw
misses, and seed 3 stayed under the bar. The bench was then extended for
them, and the four draws were run again. The draw depends on the RTL alone,
so each draw took the same mutants both times:

========  ==================  ==================
draw      caught before       caught after
========  ==================  ==================
default   26 of 30, 19 of 20  26 of 30, 19 of 20
seed 1    27 of 30, 19 of 20  29 of 30, 19 of 20
seed 2    29 of 30, 17 of 20  29 of 30, 19 of 20
seed 3    23 of 30, 19 of 20  26 of 30, 20 of 20
========  ==================  ==================

Seven of the 15 survivors are caught by the new checks. The other eight
change no output under any input that the specification allows, for the
reasons given below. The table names each mutant by its seed and number in
``mutants/mutants.csv``, and marks control-logic mutants with (c).

==========  ==========================================  ==========================================
mutant      change                                      outcome
==========  ==========================================  ==========================================
1/0         The last stage of the delay of              Caught by ``test=resets``. A ``cor_acq``
            ``cor_hunt``, ``cor_acq`` and ``cor_sfd``   rise that has reached the end of its delay
            in ``sample_in`` has no reset.              when a test-mode reset pulses must start
                                                        no window.
1/26, 3/19  The last flop of the core reset             Caught by ``test=saturation``. In each of
            synchronizer on ``fab_clk`` has no reset,   the four core reset phases, the first
            so ``core_ready`` falls one fabric cycle    ``STATUS`` read that ends after
            late.                                       ``core_rst_n`` falls must show
                                                        ``core_ready`` 0.
2/98 (c)    ``acquire`` inverted in the load of         Caught by ``test=resets``. ``CIR_SYMBOLS``
            ``period_limit``, so a window follows a     is written during period 0 of a window of
            ``CIR_SYMBOLS`` write made during it.       four periods, and its 508 beats are
                                                        compared with the sums of the synthetic
                                                        source.
2/99 (c)    ``==`` of the powers inverted in the peak   Caught by the run
            list, so a weaker candidate at a lower      ``test=vectors,case=leakage,peaks``. The
            bin replaces the kept one.                  new model case ``peaks`` puts the
                                                        strongest peak in bin 511, which the
                                                        search meets first, and a weaker one at
                                                        bin 100.
3/18        ``mid_data`` has no reset.                  Caught by ``test=resets``. The first three
                                                        notched outputs after the test-mode reset
                                                        pulse must be zero.
3/23        ``settled`` stuck at 1 in the               Caught by ``test=resets``.
            configuration sender, so it sends at once   ``config_pending`` must read 1 in the
            after a fabric reset.                       first seven reads after a fabric reset,
                                                        while the sender stays idle.
3/93 (c)    ``~last_popped`` stuck at 1, so a           Caught by ``test=resets``. ``cir_busy``
            regeneration ends when the regenerator's    must read 1 while the last beats wait on
            buffer empties.                             the link with ``cor_tap_ready`` low.
1/29        Bit 5 of the beat held at 1 in the compare  Not observable. Setting bit 5 leaves the
            ``value < -32768`` of the regenerator's     sign and adds at most 32, and every value
            saturation.                                 from -32800 to -32769 has bit 5 set
                                                        already, so the compare never changes
                                                        (checked for every 21-bit value).
1/112 (c)   ``period != 0`` stuck at 0 where            Not observable. The first abandon has
            ``abandoned`` is set, so a regeneration is  stopped the reads, and a later one changes
            abandoned again at every later period.      neither the reads nor ``overrun``, which
                                                        is set only while reading.
2/13        Bit 2 of the peak's root inverted at the    Not observable. The hold path feeds the
            flop's output.                              inverted bit back, so it toggles in every
                                                        cycle, and the divider reads the root a
                                                        fixed number of cycles after it was
                                                        stored, when the bit is back at its true
                                                        value. A copy of the RTL with this change
                                                        passes the ``peaks`` case, in which a
                                                        wrong bit 2 (235 for 239) would give a
                                                        delta of 51 instead of 50.
2/92 (c)    ``reading`` of the peak search has no       Not observable. A search cut by a core
            reset.                                      reset runs on to its end after the
                                                        release. It only reads the power spectrum
                                                        and fills the peak list, which the next
                                                        spectrum clears before its own search, and
                                                        no spectrum can reach its power writes
                                                        within those 257 cycles.
3/0         ``configured`` stuck at 1 in the notch's    Not observable, as mutant 6 of the default
            symbol logic.                               draw (see *Mutants*).
3/9         ``divide_done`` stuck at 1 in the write of  Not observable. The last write still comes
            the refined frequency, so it is written in  with ``divide_done`` and the final
            every cycle of the refinement.              quotient, the index then moves on, and a
                                                        peak that is not valid publishes zero.
3/27        ``~we`` stuck at 1 in ``read_issued`` of    Not observable. Writes happen only during
            the snapshot buffer, so its read register   the capture, and the first read after it
            also loads after writes.                    replaces the register before the butterfly
                                                        uses it.
3/29        Bit 21 of the peak search's                 Not observable. It holds only between
            ``previous_low`` cleared while it holds.    searches, a search reads its 257 pairs
                                                        back to back, and the first window of a
                                                        search, the only one that sees the held
                                                        value, gives no candidate.
==========  ==========================================  ==========================================

The new checks sit in existing runs, so the bench keeps twelve runs. The
``peaks`` case runs with ``leakage``, and the other checks are steps of
``test=resets`` and of the core reset step of ``test=saturation``. The new
``test=resets`` steps write a window count during a window, stall the last
beats of its stream, read ``STATUS`` back to back after a fabric reset, and
pulse the core reset in test mode as a ``cor_acq`` rise leaves its delay. The
existing test-mode pulse now also checks the notched outputs. Each check was
first run by hand on the mutant that it targets, in Verilator, and failed
there. All twelve runs pass on the patched RTL in the simulator (``make
eco-sim``) and in sign-off's Verilator bench, where the longest run
(``test=saturation``) took 1.5 s, and ``make eco-sim-frozen`` still passes.

Weaknesses of these tests:

* The rails, invalid-word and period-0 steps catch only a flag that sets when
  it must not, so they pass on the frozen RTL too.
* ``core_ready`` falls with the reset in RTL simulation, so the four reset
  phases differ little, and metastability is not modelled.
* Only one of the three abort-boundary windows gave the late case (117.2 ns
  from ``cir_busy`` to bit 6).
* The W1C sweep times its attempts through ``irq``, not through reads, and
  the fall of ``irq`` after a W1C is checked once.
* Two checks write 1 to bits without a field, which the specification now
  asks software not to do.
* The vector case does not time the flag.

Release 1.2
-----------

Release 1.2 lays out release 1.1's function anew, so its function is checked
by release 1.1's testbench on the patched RTL (``make eco-sim``) and by
sign-off's bench, gate-level simulation, equivalence and rtl checks on the new
netlists. No test of the function changed. The new checks hold the layout:

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - check
     - what it holds
     - seen to fail on
   * - ``make floorplan-check RELEASE=1.2``
     - every spare fixed, with its planned master, clear of the keep-outs, its
       inputs on its own cluster's ties, the flop on ``core_clk`` and every
       output open; every row point within 300 um of a cluster; every tie at
       most 8 pins and 60 um from its loads; every row point within half a
       strap pitch of either core edge within 151.2 um of a VDD and a VSS
       strap, and a VDD strap 50.4 um inside each edge
     - ``make floorplan-faults``: a spare left placed, a spare output joined to
       logic, a tie with nine loads, a tie moved 100 um, the west edge strap
       removed, a corner cluster removed
   * - ``make spare-trial``
     - a metal-only change through a cluster's mux and flop, from the nearest
       cluster and one 250 to 300 um away, keeps every cell's master and place
       and routes clean, with hold met and setup met on the changed paths
     - ``make spare-trial-fault``: the far case on a register with 0.522 ns of
       setup ends at -0.518 ns, ``trial: far FAIL``
   * - clock report, ``RELEASE=1.2``
     - register spread at most 0.10 ns at the slow corner, besides the lead of
       every memory clock pin and the port registers
     - the limit set to 0.05 ns: ``FAIL core_clk slow register spread 0.076
       ns``
   * - ``make r12-compare-views``
     - the pin file equal to release 1.1's, the abstract equal but for antenna
       figures and obstructions, each difference named
     - a pin moved by 9 um in a copy of the pin file: ``FAIL pin placement
       differs``
   * - ``make cell-growth RELEASE=1.2``
     - every added cell in a class, and the classes compared with release 1.1's
     - stops on a cell of no class (seen before the routed repair stage had its
       classes)

``make release-1.2`` runs all of these on both revisions, with the scan
shift and four-state reset simulations of both final netlists, the hand-off
views and the density rules, beside both whole sign-off runs.

The spare trial picks one register per revision, in the notch bank, whose
D net has room for a load. A D net already at 8 loads was not tried. The
trial's change keeps the function (the mux's select stays on its tie), and no
equivalence check was run on it.

Release 1.3
-----------

Release 1.3 adds ``STATUS`` bit 7, ``cir_count_unaligned`` (:doc:`interface`,
*Register map*). Its RTL change and its bench cases are patches of their own,
applied after release 1.1's to a copy under ``build/release_1_3/src`` by
``make r13-src``. The cases are in ``tb/nbis_tb_status.sv``, a module of
tasks that ``nbis_tb`` instantiates and calls. They run inside two of the
twelve runs, so the bench keeps release 1.1's runs and no more:

=================  ==========================================================
run                what the new cases do
=================  ==========================================================
``test=ahb``       Right after both resets, with the core ready: ``STATUS``
                   reads ``0x10`` and ``CIR_SYMBOLS`` 63. Then the sweep
                   below, and the interrupt checks.
``test=resets``    After the run's last core reset, a second core reset with
                   the fabric running. The sweep runs while the core is in
                   reset, with ``STATUS`` bits 0 to 6 at ``0x20``, and again
                   once the core is ready. Then a window of four periods
                   from the synthetic source is compared beat by beat.
=================  ==========================================================

The sweep writes ``CIR_SYMBOLS`` with every value of ``count[1:0]`` under
four samples of the upper bits (0x000, 0x07C, 0x2A8 and 0x3FC), then with
``0xFFFFFC01`` and with 63, 18 writes in all. Each write is followed back to
back by reads of ``STATUS``, ``CIR_SYMBOLS``, ``STATUS`` and ``IRQ_ENABLE``,
so the first ``STATUS`` read has its data phase in the cycle right after the
write's. Bit 7 must read 1 exactly when ``count[1:0]`` is not ``2'b11``, in
both reads. ``STATUS`` bits 0 to 4 and 6 must keep the value that they had
before the sweep, and bits 8 to 31 must read 0. Bit 5 is left out, because a
configuration write sets ``config_pending`` until it crosses. ``CIR_SYMBOLS``
must read the written count, and ``IRQ_ENABLE`` bit 7 must read 0. A write of
``0x80`` to ``STATUS`` follows, which must change no bit, and ``irq`` must
hold the value that it had before the sweep.

The interrupt checks write all ones to ``IRQ_ENABLE``, which must read
``0x4A``, then ``0x80``, which must read 0. With bit 7 at 1 and no event set,
``irq`` must stay low, and with every source enabled it must follow bits 1, 3
and 6 alone. The window of four periods is taken with ``CIR_SYMBOLS`` at 3
after the sweep, and its 508 beats must equal the sums of the synthetic
source. Both runs end with ``CIR_SYMBOLS`` at 63 and bit 7 at 0.

Three targets run the cases:

* ``make r13-sim`` runs the twelve runs of ``release_1_3/design.json`` on the
  patched RTL in the simulator. Each must end in ``BENCH PASS``.
* ``make r13-sim-old`` runs ``test=ahb`` and ``test=resets`` with the release
  1.3 bench on release 1.2's RTL (release 1.1's patched copy under
  ``build/eco/src``), which has no bit 7. Each run must end in ``BENCH
  FAIL``, and a run with ``BENCH PASS`` or no verdict fails the target. The
  logs stay under ``build/release_1_3/old``.
* ``make r13-mutant`` copies the patched ``regs.sv`` to
  ``build/release_1_3/mutant`` with the flag taken from ``count[0]`` alone
  (``~cir_symbols[0]``, so counts 1, 5 and so on read 0), and runs the same
  two runs, which must both end in ``BENCH FAIL``. The target also fails if
  the edit changed nothing.

Results in the simulator:

=====================  ============================================  ==========
target                 result                                        wall time
=====================  ============================================  ==========
``make r13-sim``       12 of 12 runs pass                            22.2 s
``make r13-sim-old``   both runs miss: ``test=ahb`` 40 misses,       3.7 s
                       ``test=resets`` 80 misses, ``r13-sim-old: 0
                       run(s) did not miss``
``make r13-mutant``    both runs miss: ``test=ahb`` 16 misses,       4.0 s
                       ``test=resets`` 31 misses, ``r13-mutant: 0
                       run(s) did not miss``
``make eco-sim``       12 of 12 release 1.1 runs pass on release     14.5 s
                       1.1's patched copy, unchanged
``make r13-synth``     40,484 cells, 4,575 registers (release 1.1's  12.0 s
                       copy: 40,479 and 4,575, ``make eco-synth``)
=====================  ============================================  ==========

The miss counts are those that the bench prints, of which it lists the first
40. The new cases add about 4 us of simulated time to ``test=ahb`` and 20 us
to ``test=resets`` (29,971 core cycles), against the 2,000 us watchdog.
``python3 model/test_model.py`` runs 26 self-checks, the new one holding the
model's bit 7 for release 1.3 and its absence in releases 1.0 and 1.1.

Weaknesses of these tests:

* The mutant of ``make r13-mutant`` is one of several. A flag masked by
  ``core_ready`` is caught only by ``test=resets``, whose sweep runs while
  the core is in reset. It was run once by hand, outside any target, with the
  same edit ending in ``& core_ready``: ``test=resets`` gave 39 misses and
  ``BENCH FAIL``, and ``test=ahb`` passed.
* Sign-off's bench and gate-level simulation ran the twelve runs of
  ``release_1_3/design.json`` in the whole runs of r13_record (runs record
  *Release 1.3*): 16 of 16 bench items and 24 of 24 gate-level items in each
  revision, the twelve runs on the resynthesized release 1.3 netlist and on
  the final netlist, each from four start states. ``test=ahb`` and
  ``test=resets`` passed on both final netlists. The flag built first from
  the count registers' nets (design review, row X1) would have failed them,
  but it was caught by the review and by the planning script's own check
  before any netlist had it, so no run shows the bench catching it on a
  netlist.
* The read right after the write is checked with the bench's fixed clock
  offset only, one phase of ``fab_clk`` against ``core_clk``. The bit is a
  fabric value, so the phase should not matter.

Release 1.4
-----------

Release 1.4 changes no function, so its bench is release 1.3's, unchanged, on
the RTL of ``release_1_4/`` (applied after release 1.1's and release 1.3's
patches by ``make r14-src``). A gate that never closes changes no function,
so the gates have checks of their own in ``tests/gates``. A monitor bound to
every ``clock_gate`` instance of the RTL, or to every ``sg13g2_slgcp_1`` cell
of a netlist, counts at each rising clock edge whether the gate is open
(enable or test enable latched high) or closed, and the edges that pass to
its registers. ``tests/gates/gate_report.py`` reads the logs of all twelve
runs and fails a gate that never opens, never closes out of reset, passes an
edge while closed, or is missing from a log, and fails the whole check on a
run without ``BENCH PASS`` or an unparsed line.

=============================  ==========================================  ==========
target                         result                                      time
=============================  ==========================================  ==========
``make r14-sim``               12 of 12 runs pass                          about 30 s
``make r14-gates``             43 of 43 gates open and close, no edge      32 s
                               through a closed gate
``make r14-gates-mutant``      the register file's configuration gate      36 s
                               held open: the check fails on it alone, as
                               it must, and every run still passes
``make r14-gates-netlist``     43 of 43 on the synthesized netlist and on  1.5 min
                               each final netlist                          each
``make r14-pick``,             the automatic pick test passes, and fails   6 s each
``make r14-pick-mutant``       on ``cfg_auto_pick`` held at 1
=============================  ==========================================  ==========

The gates are open in 0.004% (the regenerator's coefficients) to 67.8% (the
CIR read captures) of their clock's edges over the twelve runs. Sign-off's
mutant check drew 30 mutants over all modules and 21 in control logic on
release 1.4's RTL: 28 of 30 and 18 of 20 caught, one proved equivalent. Two
of the drawn mutants lay in the new logic, the register file's gate enable
held at 0 and the refinement's gate enable inverted, and the bench caught
both. The survivors are 6, 8 and 94, explained under *Mutants*, and 101,
``cfg_auto_pick`` held at 1 in the crossing's configuration copy.

Weaknesses of these tests:

* Survivor 101 shows a gap of the locked bench: no run ends a spectrum with
  the automatic pick switched off. A bench of its own, ``tests/pick``, covers
  it. With ``CTRL.auto_pick`` at 0 a spectrum of a strong tone must leave the
  notch's frequency at 0, and with it at 1 the notch must take the peak's
  frequency. ``make r14-pick`` passes on release 1.4's RTL, and ``make
  r14-pick-mutant`` fails on a copy with ``cfg_auto_pick`` held at 1, as it
  must (the notch took the peak at 76,368). Sign-off's mutant check does not
  run this bench, so its draw still lists 101 as a survivor.
* The gate checks see whether a gate opens and closes, not whether it opens
  in exactly the cycles in which its registers load. That is left to the
  equivalence proofs (:doc:`physical`, *Release 1.4*) and to the bench, which
  sees a gate that opens too seldom.
* The mutant of ``make r14-gates-mutant`` is one gate of 43. A gate whose
  registers keep their own enables changes no function when held open, which
  is why it was chosen; a gate of exact registers held open changes their
  contents, which the bench sees as well.

Release 1.5
-----------

Release 1.5 keeps release 1.4's RTL and bench. What it adds to the checks
is a proof that release 1.4's RTL equals release 1.3's, unit by unit, with
each clock gate taken as the enable of its registers
(``scripts/gates_as_enables.py`` writes that form, and the proof of the
rewritten copy against release 1.4's own RTL checks the rewrite).

=============================  ==========================================  ==========
target                         result                                      time
=============================  ==========================================  ==========
``make r15-proof``             10 of 10 units equal to release 1.3's RTL   93 s
                               and to release 1.4's
``make r15-proof-widened``     one slot gate's enable widened by ``pop``:  46 s
                               not equal against release 1.3, as it must
``make r15-proof-address``     the register file's address gate held       2 s
                               open: not equal at ``ahb_hrdata``, as it
                               must
``make r15-enables-fault``     a gated net wired to a clock pin outside    1 s
                               its blocks: the rewrite refuses it
=============================  ==========================================  ==========

Weaknesses of the proof: the detector and the crossing are proved at their
outputs with free registers, not register by register; seven units allow a
register to hold its partner's complement; the crossing and the top level
leave the rule on clock and reset glitches to sign-off's crossing check; and
the memories are compared at their pins. The details are in the run record
(*Release 1.5*, *Proof against release 1.3*).

Release 2.0
-----------

Release 2.0 runs the locked bench on the speed grade's RTL with the cases of
``gen_cases.py --grade 137mhz``, in which an amplitude change applies a cycle
later. ``make r20-sim`` runs all twelve bench runs at 7.2843 ns and again at
8.0128 ns. Sign-off runs the bench at the first clock's period, so 7.2843 ns
is the period that counts.

One run misses at 7.2843 ns. In ``test=resets`` the last ``STATUS`` read
returns ``0x14`` where the bench expects ``0x10`` (``cir_busy`` still set).
Release 1.4's RTL misses in the same way at that period and passes at
8.0128 ns. The read follows a wait for ``STATUS`` bit 5 to fall, which in
release 1.4's RTL happens before the configuration has landed, so the
clock ratio decides whether the status crossing has carried ``cir_busy``'s
fall by then. Release 2.1 mends bit 5 and passes the run (see *Releases 1.6
and 2.1*). The run stands
in ``release_2_0/misses.txt`` with its one expected miss. ``scripts/listed_miss.py``
reports such a run as failed as listed only when its log ends with exactly
that miss, and fails the target if the run passes or misses in any other
way. The cause and the sweep of periods are in the run record (*Release
2.0*, *Bench*).

=============================  ==========================================
target                         result
=============================  ==========================================
``make r20-sim``               23 of 24 runs pass, ``test=resets`` at
                               7.2843 ns fails as listed; notch update
                               6 cycles at both periods (limit 8)
``make r20-misses-fault``      the list check fails on three made-up
                               logs (the run passed, another miss, a run
                               cut off by its time limit), as it must
``make r20-gates``             44 of 44 gates open and close, no edge
                               through a closed gate
``make r20-gates-mutant``      the register file's configuration gate
                               held open: the check fails on it alone
``make r20-gates-netlist``     the synthesized netlist and each final
                               netlist of run r20_record: 44 of 44 gates
``make r20-pick``,             the automatic pick test passes at
``make r20-pick-mutant``       7.2843 ns, and fails on ``cfg_auto_pick``
                               held at 1
``make r20-proof``             10 of 10 unchanged units equal to release
                               1.4's RTL
``make r20-proof-changed``     ``lane_product`` equal to release 1.4's
                               from reset, ``notch_residue`` equal from
                               reset with ``test_enable`` at 0
``make r20-proof-fault``       a one-line fault in a copy of the register
                               file: not equal, as it must
``r20-proof-product-fault``,   the same in the lane product and in the
``r20-proof-residue-fault``    residue: each not equal against release
                               1.4, as it must
``make r20-equiv``             the synthesized netlist equal to release
                               2.0's RTL
scan shift, reset simulation   on the first layouts: 8 of 8 chains
                               shift, and no control output is unknown
                               after reset on the synthesized and final
                               netlists (2 of 2 per revision); on run
                               r20_record's layouts the same
=============================  ==========================================

``notch_channel`` and ``notch_bank`` are not equal to release 1.4's, because
the amplitude applies a cycle later, so no proof covers them. The bench on
the grade's cases covers them, and the cases tell the grades apart: release
1.4's RTL misses on the grade's cases, and release 2.0's RTL on the rated
ones, at the same notched words.

Sign-off cannot run coverage and mutants at 7.2843 ns, because both need
every run to pass without a mutant. The configuration
``nbis-137mhz-rated-bench`` runs the lock, design, bench, coverage and mutant
checks on the speed grade's RTL at 8.0128 ns. Its mutant check catches 93.3%
of all mutants (28 of 30) and 90% of the control mutants (18 of 20), release
1.5's figures. The survivors are 7, 8, 94 and 100. Survivor 100 is
``cfg_auto_pick`` held at 1, which ``make r20-pick-mutant`` catches. The
others lie where release 1.5's survivors 6, 8 and 94 lie (see *Mutants*).

Not checked in release 2.0:

* The resets run at 7.2843 ns on the RTL and on both netlists, which stays a
  listed miss. The specification gives no bound from a stream's last beat to
  ``cir_busy`` reading 0 (review row AA2).
* Coverage and mutants at 7.2843 ns, which the stand-in configuration runs at
  8.0128 ns only.
* ``freq3``, which no proof covers. It rests on the bench and on review
  row AA10's reading.
* The residue in test mode, since its proof holds ``test_enable`` at 0.

Releases 1.6 and 2.1
--------------------

Releases 1.6 and 2.1 run the locked bench on their RTL with the cases of
``gen_cases.py --rules 1.6`` (and ``--grade 137mhz`` for release 2.1), in
which a frequency written to a disabled notch is kept and a loop step clears
the count of updates. The loop's rule changes the expected words of the
``ampwrite``, ``busy``, ``leakage`` and ``offsets`` cases, so the cases tell
release 1.4's rules from release 1.6's.

The project's own bench adds four tests by ``release_1_6/tb.patch``, one for
each mend, and the design runs them as one run, ``+test=mends``, because
sign-off takes at most 12 bench runs:

==================  ==========================================================
test                what it checks
==================  ==========================================================
``pending``         ``STATUS`` reads ``0x30`` 10 and 200 fabric cycles after a
                    ``THRESHOLD`` write with ``core_clk`` stopped, and bit 5
                    falls within the landing bound once the clock runs. For
                    each of the 8 configuration and command registers, bit 5
                    reads 1 in every read before the earliest landing and 0
                    from the latest
``disabled_freq``   a frequency written to a disabled notch reads back and
                    restarts it when it is enabled, from no frequency, from an
                    active notch disabled at the same symbol word, and from a
                    notch that a pick released
``reset_commands``  at 8 phases of ``core_rst_n`` against the fabric clock, back
                    to back command writes end OKAY up to the third fabric
                    edge after the fall and ERROR from it, and no command from
                    before the reset acts after it
``loop_residue``    a 28 LSB tone with the notch started 900 LSBs away, loop on
                    at step 6 and ``mu`` 9, and 25 windows of 64 periods after
                    250 symbols: each window keeps at most 5% of the tone's
                    sum at the tone's frequency
==================  ==========================================================

``make r16-sim-old`` runs each test alone on release 1.4's RTL, where each
must miss. A check of the structure stands in for the fourth mend, which a
two-state simulation can't show: ``make r16-reset-crossings`` traces
``core_rst_n`` and ``fab_rst_n`` through the synthesized netlist in the
functional mode and fails on any entry into the other domain that is not the
first stage of a synchronizer.

=============================  ==========================================
target                         result
=============================  ==========================================
``make r16-sim``               12 of 12 runs pass; notch update 5 cycles
``make r21-sim``               24 of 24 runs pass at 7.2843 and 8.0128
                               ns; notch update 6 cycles
``make r16-sim-old``           on release 1.4's RTL ``pending`` misses
                               13 times, ``disabled_freq`` 6,
                               ``loop_residue`` 3 (windows at -251.6 LSBs
                               keep 6.17%), ``reset_commands`` 16
``make r21-misses-fault``      a made-up run with two listed misses is
                               accepted only with both of them in order;
                               fewer, reordered, another, a pass and a
                               cut-off run are refused
``make r21-resets-sweep``      the locked ``test=resets`` passes at all
                               41 periods from 7.28 to 8.20 ns
``make r16-reset-crossings``   release 1.6's synthesized netlist, and
                               release 2.1's with ``make reset-crossings``:
                               no unsynchronized entry
``r16-reset-crossings-old``    release 1.4's netlist: 161 entries of
                               ``core_rst_n``, among them the fabric's
                               reset synchronizer and ``ahb_hrdata``
``make r16-equiv-placed``,     the placed netlists of revision A equal to
``make r21-equiv-placed``      their release's RTL
sign-off's bench, coverage,    in each of the four revisions, on the
mutant and gate-level groups   layouts of ``r16_record``: 16 of 16 bench
(``--only``)                   items, coverage 3 of 3, mutants 93.3% of
                               all and 90% of the control mutants, 24 of
                               24 gate-level items
=============================  ==========================================

The locked ``test=saturation`` requires the last ``STATUS`` read that returns
``core_ready`` at 1 to end before the fourth ``fab_clk`` edge after
``core_rst_n`` falls, the bound that the interface states in *Crossing
timing*. It passes on releases 1.4, 1.6 and 2.1 at both periods. The locked
``test=resets``, which release 2.0 listed at 7.2843 ns,
passes: its last ``STATUS`` read waits for bit 5 to fall, which now happens
only after the configuration has landed, by when the status crossing has
carried ``cir_busy``'s fall.

What these runs do not show:

* The reset-crossing check reads synthesized netlists only. It stops on the
  final netlists, whose clock tree it can't trace, and it does not judge
  releases of a reset, recovery timing or test mode.
* ``loop_residue`` catches release 1.4 only where a window happens to be taken
  at the loop's largest offset. With another order of the windows it caught
  none in a trial.
* A ``core_rst_n`` pulse shorter than the fabric can see resets the core
  while the fabric never resends the configuration. The integration notes
  set a minimum width, and no test holds the design to it.
* The gate checks of release 1.4 (``make r14-gates``) were not run on
  releases 1.6, 1.7, 2.1 and 2.2, which keep release 1.4's 43 gates and
  release 2.0's 44th.

Releases 1.7 and 2.2
--------------------

Releases 1.7 and 2.2 run the locked bench with the cases of ``gen_cases.py
--rules 1.7``, in which a loop step waits for a fresh turn only at ``mu`` 7
to 9 and steps of 16 LSBs or more. No case runs the loop outside that range,
so the cases equal release 1.6's but for the line that names the rules.
``release_1_7/tb.patch`` adds ``loop_slow`` to the run of the mends: the same tone as ``loop_residue`` in
form, 28 LSB at 100 cycles per symbol (206,412.6 frequency LSBs), with the
notch loaded 900 LSBs above it at ``mu`` 12, the reset value, and the loop at
step 4. After 250 symbols, six windows of 64 periods follow 3 to 30 symbols
of tracking, and each must keep at most 5% of the tone's sum.

=============================  ==========================================
target                         result
=============================  ==========================================
``make r17-sim``               12 of 12 runs pass; notch update 5 cycles
``make r22-sim``               24 of 24 runs pass at 7.2843 and 8.0128
                               ns; notch update 6 cycles
``make r17-sim-old``           ``loop_slow`` on release 1.6's RTL misses
                               5 of 6 windows: the notch is still 564 LSBs
                               from the tone after 250 symbols, and the
                               windows keep 23.4% to 7.7%
``make r17-sim-new``           ``loop_slow`` on release 1.7's RTL: the
                               notch within 116 LSBs, the windows keep at
                               most 2.38%
``loop_residue``               at most 0.95% over 25 windows on releases
                               1.7 and 2.2, as on release 1.6
``model/test_model.py``        the loop steps as release 1.6's at ``mu`` 8
                               and step 5 and as release 1.4's at ``mu``
                               12 and step 4, ``mu`` 9 and step 3 and
                               ``mu`` 6 and step 6, on the same input
sign-off, run r17_record       16 of 16 bench items, coverage 3 of 3 and
                               24 of 24 gate-level items in each
                               revision; mutants 93.3% of all and 90% of
                               the control mutants in release 1.7
                               (survivors 6, 8, 94 and 101, as in release
                               1.6) and 96.7% and 90% in release 2.2
                               (8, 94 and 100)
=============================  ==========================================

What these runs do not show:

* ``loop_slow`` runs one tone and one start. The other settings outside the
  fresh-turn range are held to release 1.4's loop by the model check and by
  the model's offsets, which equal release 1.4's in every cell of ``mu`` 7
  to 12 and steps 2 to 6 outside the range (run record, Releases 1.7 and
  2.2), not by a bench run.
* The region's offsets come from the reference model on 69 tones. A tone
  outside the region's amplitude bounds can be left far away inside ``mu``
  7 to 9 and steps 4 to 6 (2,180 LSBs for a 50 LSB tone at ``mu`` 9, step
  6), and no bench run shows such a tone. Releases 1.8 and 2.3 mend that
  case, and ``loop_strong`` shows it.
* The residue limit's range of 192 LSBs is held by ``make residue-probe``
  with the amplitude adapting only. A notch that does not adapt, which the
  review's arithmetic puts at 4.14% at 192 LSBs, was not run.
* At ``mu`` 10 to 12 and steps of 6 and more the loop can leave the notch
  beyond that range, where the limit is not stated.

Releases 1.8 and 2.3
--------------------

Releases 1.8 and 2.3 run the locked bench with the cases of ``gen_cases.py
--rules 1.8``, in which a loop step at ``mu`` 9 and steps 4 to 7 waits for a
fresh turn only when the turn that decided it is under an eighth of a circle. The cases equal release 1.7's but for the line that names the rules
and the expected samples of ``offsets``, whose loop runs at ``mu`` 9 and
step 4 and steps there by the new rule. ``release_1_8/tb.patch`` adds
``loop_strong`` to the run of the mends: eleven runs of a 50 LSB tone at
691,060.6 frequency LSBs with 1.5 LSB rms of noise on I and Q, drawn from a
seeded 32-bit xorshift generator word by word as ``model/probe_strong.py``
draws them, the notch loaded 900 LSBs above at ``mu`` 9 and the loop switched
on one symbol later at step 6 (8 runs), 7 (2) or 8 (1). The notch frequency
is read at every symbol word for 400 symbols; each run must come within three
steps of the tone and stay within three steps over the last 200 symbols. The
seeds are those of ``make strong-probe``: four plain ones and the first four
that release 1.7's loop loses at step 6, the first two it loses at step 7,
and at step 8 the run that the model leaves 1,156 LSBs away when steps of 256
LSBs wait only near the tone.

=============================  ==========================================
target                         result
=============================  ==========================================
``make r18-sim``               12 of 12 runs pass; notch update 5 cycles
``make r23-sim``               24 of 24 runs pass at 7.2843 and 8.0128
                               ns; notch update 6 cycles
``make r18-sim-old``           ``loop_strong`` on release 1.7's RTL
                               misses the six runs that the model loses:
                               the notch never within three steps, 1,988
                               to 2,116 LSBs away after 400 symbols
``make r18-sim-new``           ``loop_strong`` on release 1.8's RTL: every
                               run within three steps by symbol 32 (step
                               6), 19 (step 7) and 3 (step 8), then
                               within 68.4, 132.4 and 132.4 LSBs
RTL without the step-8 rule    run 10 misses, 1,156.4 LSBs away over the
                               last 200 symbols, as the model gives (a
                               copy of release 1.8's RTL with the compare
                               alone, run once by hand)
``loop_residue``               at most 0.95% over 25 windows in both
                               grades
``loop_slow``                  at most 2.38% over 6 windows in both
                               grades, as on release 1.7
``model/test_model.py``        seed 31 at step 6: lost by rules 1.7,
                               pulled in by rules 1.4 and 1.8; rules 1.8
                               equal release 1.4's traces outside ``mu`` 7
                               to 9 and steps from 4 and release 1.7's at
                               ``mu`` 8, step 5, and hold release 1.6's
                               28 LSB case within 59.6 LSBs
sign-off, run r18_record       16 of 16 bench items, coverage 3 of 3 and
                               24 of 24 gate-level items in each
                               revision; mutants 93.3% of all and 85% of
                               the control mutants in release 1.8
                               (survivors 6, 8, 94, 99 and 101), 96.7%
                               and 90% in release 2.3 A and 93.3% and 90%
                               in 2.3 B
=============================  ==========================================

What these runs do not show:

* ``loop_strong`` runs one tone frequency and one start, 900 LSBs above.
  The rule helps only while the notch is within about 1,032 LSBs of the
  tone, and no run starts further away.
* The seeds at steps 6 and 7 were chosen from the model's lost runs, so the
  bench shows the difference on them but no rate of loss; the rates come
  from ``make strong-probe`` on the model.
* No run spaces symbol words closer than 127 words with the loop on, where
  the turn and the dot product must be ready by the next symbol word.
* The loop near a quarter of the sample rate is measured on the model only
  (:doc:`plan`, *Frequency loop*).
* Control mutant 99 of release 1.8 (``go_zero`` held at 0 where it clears
  the turn's ready flag) survives. By reasoning no allowed input observes
  it, since a load clears the count of updates and the two counted updates
  that a step needs each restart the turn and its ready flag; this was not
  proved, and no test was added for it.

Not run
-------

Sign-off's DRC did not check the density rules, and the memories are the
kit's black boxes in DRC and LVS. The density rules ran apart (``make
density``, see :doc:`integration`). No result of ``make sim`` in the
simulator is reported here.

Known weaknesses
----------------

* ``NOTCHES`` is a localparam of the bench, set to 1, because the bench may not
  read or override the design's parameter. It must be changed together with
  the design.
* A stall run is valid only for a case whose outcome does not depend on when
  regeneration ends. Random ready replaces the case's own ``cor_tap_ready``,
  so a stream can end later, which moves a load that waits for an idle CIR and
  the beat at which a stream is abandoned.
* The residue projection (:doc:`plan`, *Residue projection*) has limits that
  no bench run shows: notches that overlap when ``NOTCHES`` is 2 or 3 (review
  case T3), and the residue of a window whose taps saturate (T6, which release
  1.1 flags but does not correct). The preamble's own content at the notch
  frequency, which goes with the tone (T2), is compared in the release 1.1
  case ``owncontent`` on one short window only: one path, one notch
  frequency and 8 periods. The leading-edge detector's threshold must still
  allow for it. In ``owncontent`` the model's change is 98.5% of the
  specification's ``h |S(F)| / 508`` per period with ``S(F)`` taken from word
  ``S_i + D``, as the specification now states, and 81.5% of it with ``S(F)``
  taken from the symbol word, because the notch frequency is not a whole
  number of cycles per symbol. The specification's example figure for a
  30 LSB path over 1,024 periods was about three times too high (1,000 LSB
  rms) and now reads about 340 LSB rms, from the formula; no bench case runs
  1,024 periods of a path.
* The offgrid case runs 48 periods in the sign-off bench, which must stay
  short. The longest accumulation (1,024 periods) runs only in ``make
  offgrid-long``, outside sign-off.
* With one notch, no case can show the second-notch behaviour of R2 and R12,
  as :doc:`model` (*Cases*) explains.
* Mutant draws other than sign-off's default (``--seed`` 1 to 3) left 15
  survivors in logic of release 1.0. The bench of release 1.1 now catches 7
  of them, and the other 8 change no output under any allowed input (see
  *Release 1.1*). Seed 3 catches 26 of 30 over all modules, just over the
  bar, so another draw can still fall under it. Two of the new checks need a
  core reset pulse in test mode, which normal operation never applies, and
  the ``config_pending`` check rests on the 7 idle fabric cycles of the
  sender. The new checks also ran on the final netlists of both ECO layouts,
  in sign-off's gate-level simulation of run eco_bench (24 of 24 items).
* The floorplan check finds a flop's clock by tracing its clock net through
  repeaters only, so a gated or muxed clock after the clock tree reads as
  unknown.
