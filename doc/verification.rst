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
vectors  residue,        the residue of a notch that converges     R4
         midsymbol       during accumulation, removed from taps,
                         and a symbol word inside the last period
vectors  overrun         an abandoned stream ends with             R5, S5
                         ``cor_tap_last`` and sets ``overrun``
vectors  ampwrite        amplitude writes inside symbols           R11
vectors  fixed,abort     matched and fixed notches keep their      R12, S3, S1
                         state, a fixed notch's bins are skipped;
                         a false acquisition aborted by
                         ``cor_hunt``
resets                   each reset alone, in mid-traffic, an      R5, R6, R7, S6
                         access right after it, and a core reset
                         in test mode during a stream
ahb                      the register map and AHB-Lite responses   none
stalls   residue, seed   random ``cor_tap_ready`` stalls over a    S5
         7               full stream
=======  ==============  ========================================  ==============

``make sim`` runs the twelve runs in the simulator, and ``make bench-signoff``
runs them in Verilator through ``signoff run signoff/nbis.toml --only
lock,design,bench``. To repeat one run, use the ``.cmd`` file beside its log
under ``build/signoff/bench/bench``.

Reference model
---------------

``python3 model/test_model.py`` runs the model's 23 self-checks, listed in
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
mutants      the runs catch 26 of 30 mutants over all modules and 14 of 20 in
             control logic
gatesim      every run passes on the synthesized and the final netlist, from
             three random starts and from all ones
equiv, rtl   the final netlist is proved equal to the synthesized one and to
             the RTL
===========  =================================================================

The project writes no copy, wrapper or test of these checks. CI runs the
lock, design and bench checks on every landing, and ``make signoff`` runs the
layout, the floorplan check, both gate-level simulations and the whole
sign-off run for each revision.

Results
-------

``reva_full`` is the first whole sign-off run, on the revision A layout of
commit 5a3da1d with the bench and RTL of the frozen design. ``capture_flops``
is the run that built both revisions' final layouts at commit 8f826d3. Both
are recorded in ``runs/`` (run record *Read-data capture at the memory
pins*).

==========================  =========================================  ====================
what                        run                                        result
==========================  =========================================  ====================
bench, all twelve runs      Verilator, ``reva_full``                   pass (16 of 16
                                                                       items)
notched_samples_per_cycle   ``test=vectors,case=workload``,            4.000
                            ``reva_full``
taps_per_cycle              same                                       1.000
spectrum_cycles             same                                       10,651
notch_update_cycles         ``test=vectors`` runs, ``reva_full``       5 (limit 8)
coverage                    ``reva_full``                              pass
mutants, all modules        ``reva_full``                              26 of 30
mutants, control logic      ``reva_full``                              19 of 20
gate-level bench            ``reva_full``, synthesized and final       pass
                            netlists
equiv, rtl                  ``reva_full``                              pass
model self-checks           ``model/test_model.py``, commit 045dd66    23 of 23
scan shift                  final netlists of ``capture_flops``,       8 of 8 chains each
                            rev. A and rev. B
reset from unknown state    synthesized and final netlists, rev. A     2 passed each, 366
                            and rev. B                                 checks
floorplan and scan check    placed DEFs of ``capture_flops``           9 passed (A), 10
                                                                       passed (B)
whole sign-off, rev. A and  ``nbis-reva``, ``nbis-revb``, commit       see
rev. B                      8f826d3                                    ``runs/signoff.csv``
==========================  =========================================  ====================

``reva_full`` failed only on items outside this page: the load on three
read-data pins of ``u_fft1`` and pending rows that no longer covered a fault
(run record *Read-data capture at the memory pins*). Its ``rtl`` check is not
a full proof: 452 of 16,262 compare points, in the butterfly's
multiplier, rest on 20,000 random cycles. The bench runs on the RTL, so its
figures hold for both revisions.

The chains hold 598 or 599 core flops (chains 0 to 6) and 370 fabric flops
(chain 7), 4,561 in all, and the longest takes 663 shifts.
``spectrum_cycles`` exceeds ``N_SPEC`` (10,624) by 27 cycles, which hold the
wait for the capture's symbol word, the status crossing and the polling.

Mutants
~~~~~~~

Four of the 30 mutants over all modules survive (5, 7, 10, 22) and one of the
20 in control logic (94). None of them changes an output under any input that
the specification allows, so no test can catch them:

========  =================================================================
mutant    why no allowed input shows it
========  =================================================================
5         Holds the configured flag at 1 in the notch's symbol logic. No
          state before the first configuration is used.
7         Inverts one bit of the FFT order in the power schedule. The
          transforms then run in order 0, 3, 2, 1, which gives the same
          exact power sums.
10        Holds bit 9 of a negated table value at 1, which differs only
          for a zero entry, and the table has no zero.
22        Holds the index compare of the refinement at 1. With one notch
          the index read is always 0.
94        Inverts the refinement index (control logic). With one notch the
          index read is always 0.
========  =================================================================

Not run yet
-----------

The whole sign-off runs on both revisions of commit 8f826d3 were running when
this page was written, so the gate-level bench, equivalence, DRC and LVS have
not yet been seen on the current layouts. Sign-off's electrical check alone
has been run on the revision A layout (worst read-data pin 10.27 fF), not on
revision B. No result of ``make sim`` in the simulator is reported here.

Known weaknesses
----------------

* ``NOTCHES`` is a localparam of the bench, set to 1, because the bench may not
  read or override the design's parameter. It must be changed together with
  the design.
* A stall run is valid only for a case whose outcome does not depend on when
  regeneration ends. Random ready replaces the case's own ``cor_tap_ready``,
  so a stream can end later, which moves a load that waits for an idle CIR and
  the beat at which a stream is abandoned.
* Case S2 of :doc:`design_review` (a tone between oscillator steps puts residue
  back into a clean window) is open. ``model/probe_residue.py`` sizes the
  error in the model: a 40 LSB tone with a whole number of cycles per symbol
  adds up to 2,560 LSB per tap over 64 periods without a notch. With the
  notch fixed 0, 4 and 16 frequency LSBs below it, the regenerated window
  keeps 2.6%, 32.5% and 52.9% of that. No case or bench run shows it, because
  the RTL and the model agree.
* With one notch, no case can show the second-notch behaviour of R2 and R12,
  as :doc:`model` (*Cases*) explains.
* The floorplan check finds a flop's clock by tracing its clock net through
  repeaters only, so a gated or muxed clock after the clock tree reads as
  unknown.
