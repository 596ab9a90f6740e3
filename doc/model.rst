Reference model
===============

The reference model (``model/nbis_model.py``) computes what ``nbis`` shows at
its ports from the sample stream, the receiver strobes and the AHB writes. It
follows :doc:`plan` and :doc:`interface` bit for bit and is written for any
``NOTCHES`` from 1 to 3. The cases under ``tests/cases`` are generated for the
built size, ``NOTCHES = 1``.

What the model covers
---------------------

The model steps one word per core cycle, with word 0 the first word of the
stream and the configuration already landed. It gives three results, which the
testbench compares exactly:

=======================  ==================================================
result                   compared
=======================  ==================================================
notched words            every word, cycle for cycle (``cor_smp_*``)
tap beats                every beat in order, with ``cor_tap_last``, and
                         the beat count
registers                after the stream, under a mask per register
=======================  ==================================================

It covers the sample path, the oscillator and canceller, the error sums,
amplitude update and frequency loop (*Notch bank*), loads and amplitude writes
and their timing from word ``S + 4`` (*Loads*, *Amplitude write*), the four
FFTs, power sums, peak search, refinement and picks (*Spectrum engine*), the
accumulation, residue projection and regenerated taps (*CIR accumulator*,
*Regenerator*) and the abandoned stream (*Tap link*).

It does not model resets, the AHB-Lite responses, ``irq``, the crossing of
status, or the cycles at which beats leave the tap link. It takes the cycle at
which a write lands, the first beat of a stream and the end of the CIR's busy
time as parameters, and the generator checks that the case does not depend on
them (see *Variations*).

Running the model
-----------------

You need Python 3 with NumPy. From the repository root:

.. code-block:: sh

   python3 model/test_model.py
   python3 model/gen_cases.py -j 2
   python3 model/gen_cases.py overrun residue

``test_model.py`` runs 25 self-checks and prints each by name: the tables
against their formulas and against the RTL package, the FFT against NumPy,
the peak rules and refinement, convergence and pull-in of a notch, the word
at which amplitude writes and loads act, the kept state of an unchanged load,
the restart on re-enabling, the skipped first update, the regeneration with
and without a notch, the correction of a window that holds no tone, the
lane rotation of the residue against all four lanes, the abandoned stream and
the wait for an idle CIR. It ends with ``25 passed, 0 failed`` and exit code 0. A copy of the model with
loads acting at ``S`` instead of ``S + 4`` fails four checks and exits with 1.

``gen_cases.py`` writes every case (or the named ones), with as many
processes as ``-j`` gives. With one process it takes about 25 s for the twelve
cases of release 1.0 and writes 8.26 MB, and a repeat writes the same files.

Case files
----------

Each case is a folder under ``tests/cases`` with plain ``$readmemh`` files: one
hexadecimal word per line, no comments, and a sentinel line at the end where
the table says so.

==================  ======  ============================================  ============
file                digits  line                                          sentinel
==================  ======  ============================================  ============
config.mem          11      address (12 bits), data (32 bits), written    FFF00000000
                            before the stream
stim.mem            18      ``adc_data`` (64 bits), flags (8 bits), one   none
                            line per stream cycle
writes.mem          17      stream cycle (24 bits), address, data         FFFFFFFFF00000000
expect_smp.mem      18      ``cor_smp_data``, then bit 1 ``cor_smp_sym``  none
                            and bit 0 ``cor_smp_valid``
expect_taps.mem     9       ``cor_tap_last`` (4 bits), ``cor_tap_data``   F00000000
expect_regs.mem     19      address, expected data, mask                  FFF0000000000000000
==================  ======  ============================================  ============

The flags of ``stim.mem`` are, from bit 0: ``adc_valid``, ``adc_sym``,
``cor_hunt``, ``cor_acq``, ``cor_sfd`` and ``cor_tap_ready``. Line ``m`` is
presented in stream cycle ``m``, and its notched word is compared three cycles
later. The testbench resets both domains, performs the writes of
``config.mem``, waits until ``STATUS.config_pending`` is 0 and 64 more core
cycles, and then starts the stream. It starts each write of ``writes.mem`` on
the first fabric clock edge after its stream cycle. After the last line it
holds ``adc_valid`` and ``adc_sym`` low and ``cor_tap_ready`` high until every
expected beat has arrived, then waits 200 fabric cycles and reads the
registers. ``info.txt`` describes the case and is not read by the testbench.

Variations
----------

Each case is modelled three times with these parameters, and is written only
when the three runs give the same words, beats and registers. The interface
bounds the landing of a write (*Crossing timing*), and the plan fixes the first
beat at 7 cycles after the start and the CIR idle from the second cycle after
the last beat is taken (*Regenerator*, *CIR accumulator*). Each lies inside the
range of the variations.

=========  ===========  ===================  ==================
variation  write lands  first beat after     CIR idle after the
           after        regeneration start   last beat taken
=========  ===========  ===================  ==================
early      2 cycles     2 cycles             1 cycle
middle     24 cycles    7 cycles             2 cycles
late       64 cycles    40 cycles            8 cycles
=========  ===========  ===================  ==================

The model also marks a case as failed when any run meets one of these
situations, which it does not follow. The interface (*When requests meet*)
gives the outcome of each, or says that it is free or outside the
specification:

* a power plateau above the threshold, or a fixed notch that changes after
  the first 9,000 cycles of a spectrum,
* a symbol word inside a running accumulation period other than the last
  (one inside the last period is defined, and ``midsymbol`` shows it),
* an abandon with ``cor_tap_ready`` high in the 16 cycles before it or the two
  after it, right after the regeneration start, or within 8 beats of the last
  tap read,
* ``cor_hunt`` and ``cor_acq`` acting in the same cycle, or ``cor_sfd``
  acting in the four cycles before an acquisition,
* a frequency loop step less than 18 cycles after the previous update.

For the 137.28 MHz speed grade you write the cases with
``gen_cases.py --grade 137mhz``. The grade sets ``AMP_LATE`` to 1, so a written or adapted
amplitude applies one cycle after loads and frequency steps, and the notch
update takes 6 cycles. A loop step is then ambiguous less than
``LOOP_TURN_CYCLES + 1`` (19) cycles after the previous update. Without the
option the model writes the rated grade's cases, the same to the byte as
before the grade was added.

For releases 1.6 and 2.1 you write the cases with ``gen_cases.py --rules
1.6``, and for release 2.1 with ``--grade 137mhz`` as well. The option sets
``rules="1.6"``, under which a frequency written to a disabled notch is kept
and restarts the notch when it is enabled (:doc:`plan`, *Loads*), and every
loop step clears the count of updates. For releases 1.7 and 2.2 you write
them with ``--rules 1.7``, under which a step clears the count only at
``mu`` 7 to 9 and steps of 4 or more, as the plan's *Frequency loop* states.
No case runs the loop outside that range, so the cases of both rules differ
only in the line of ``info.txt`` that names them. For releases 1.8 and 2.3
you write them with ``--rules 1.8``, under which a step in that range at
``mu`` 9 and steps 4 to 7 clears the count only when the turn that decided
it is under an eighth of a circle, and elsewhere in the range always; the case ``offsets``,
whose loop runs at ``mu`` 9 and step 4, then has other expected samples than
under ``--rules 1.7``. ``model/probe_strong.py`` draws the bench's
strong-tone source word for word from the same seeded generator, so that its
lost runs give the seeds of ``loop_strong``. Without the option the model
keeps the notch rules of release 1.4 and also marks a case that writes a
frequency to a disabled notch.

Cases
-----

All cases are generated for ``NOTCHES = 1``. Suppression is the tone power at
the input over the tone power in the notched words, over the stated symbols.

==========  =======  =====  ===========================================================
case        cycles   beats  what it shows, and its figures
==========  =======  =====  ===========================================================
update      2,550    0      Three ``NOTCH_AMP`` writes on zero input, each first seen in
                            word ``S + 4`` of the next symbol word.
ampwrite    8,138    0      Amplitude writes inside symbols, two in one symbol applied
                            once with the later value, with the loop on. Suppression
                            16.1 dB over symbols 16 to 24, 36.2 dB over the last 8.
overrun     5,598    715    ``cor_tap_ready`` pulsed for 200 beats, then low across the
                            next acquisition. The stream is abandoned at 207 beats and
                            ``overrun`` is set. The next packet streams 508 beats.
residue     9,154    508    Notch converging during 64 periods, period 0 with zero
                            amplitude. Tone in the window 30.7 LSB per tap before the
                            subtraction and 7.1 after it, most of it the preamble's own
                            content at the notch frequency, which goes with the tone.
midsymbol   2,042    508    An extra symbol word 18 words into the last of 8 periods
                            updates the amplitude from (-3620, -2589) to (-3690, -2628)
                            in the middle of that period. C = (-18329, -13240) comes from
                            the projection of the notched samples.
offgrid     39,400   2,540  A 40 LSB tone 0, 0.5, 4, 16 and 64 frequency LSBs above a
                            fixed notch, one packet of 48 periods each. The regenerated
                            window keeps 0.59%, 0.39%, 1.04%, 0.99% and 0.42% of the
                            tone's amplitude times the periods (7.4 to 20.0 LSB per tap),
                            against 528.6 to 1,543.5 LSB before the subtraction.
abort       10,678   1,016  A frequency write waits during a false acquisition and loads
                            after ``cor_hunt`` aborts it. A window waiting for
                            ``cor_sfd`` is dropped by a new ``cor_acq``. Suppression
                            24.0 dB at bin 88.6, then 54.4 dB at bin 301.25.
busy        15,885   508    A pick and two frequency writes wait for an idle CIR. The
                            later write applies first and the pick at bin 211 matches it.
                            Suppression 47.8 dB after the loop pulls in.
leakage     14,615   0      A tone at bin 300.5 with the threshold 20 dB below its peak.
                            The notch takes bin 301 (refined 300.508), and bin 303 is no
                            candidate. Suppression 39.0 dB.
fixed       33,314   0      A converged automatic notch keeps its frequency and amplitude
                            through a spectrum. Once fixed, a stronger tone at the
                            neighbouring bin 101 is skipped, bin 230 becomes the candidate
                            and no pick touches the notch. Suppression 56.1 dB.
offsets     38,110   0      Tones at 0.25, 0.5 and 0 bin offset in turn, each loaded by a
                            spectrum. Suppression 47.3 dB, 33.6 dB and 33.9 dB.
workload    34,400   1,016  Two packets at full rate, each with its spectrum on
                            ``cor_hunt`` and 64 periods. Suppression 35.4 dB and 35.3 dB.
saturation  33,284   508    Release 1.1. A window of 260 periods in which lane 3 clips
                            below -32768 from period 256 and lane 0 above 32767 from
                            period 258. ``STATUS`` is cleared with bit 6 before any add
                            clips and again between two clipping periods, so
                            ``cir_saturated`` reads 1 at the end, with ``irq`` high.
oneperiod   2,296    1,524  Release 1.1. A window of 4 periods streams while the next
                            window, acquired after the stream started and ended by
                            ``cor_sfd`` in its period 0, accumulates and ends. A third
                            window of one period then ends while the second streams.
                            The notch converges slowly, so the three windows have their
                            own C: (1398, 666), (1410, 4120) and (3505, 646). The
                            second window clears the sums about 93 beats into the first
                            stream, and its C is ready about 252 beats in. A regenerator
                            that took that C when it was ready would change each of the
                            first stream's later beats, and sums kept from the window
                            before would change all 508 beats of the second and of the
                            third window.
peaks       14,615   0      Release 1.1 bench. Tones at bin 510.6 (20 LSB) and bin 100
                            (12 LSB) with ``THRESHOLD`` 20,000. The strongest peak lies
                            in bin 511, which the search meets first, and the weaker one
                            at the lower bin must not replace it. Refined bin 510.609.
owncontent  1,788    508    Release 1.1. A lone preamble path (31 pulses of 60 LSB in
                            lane 0) under a notch fixed at bin 213.1 with adaptation
                            off, and no tone or noise. Over 8 periods the projection
                            takes C = (688, 825) from the window's own content, so every
                            beat differs from its raw sum by 7.8 to 8.9 LSB, 1.7% of the
                            path's 480 LSB tap. ``|C| 511 / 2^16`` = 8.38 LSB is 98.5% of
                            ``N h |S(F)| / 508`` (8.50 LSB) with ``S(F)`` taken from word
                            D of the symbol, where the window starts, and 81.5% of it
                            (10.27 LSB) with ``S(F)`` taken from the symbol word.
==========  =======  =====  ===========================================================

The model follows release 1.1 by default (``release="1.1"``), with
``cir_saturated`` set by every written add that clips. The twelve cases of
release 1.0 are generated as release 1.0 cases and compare ``STATUS`` and
``IRQ_ENABLE`` under the masks of that release (0x3F and 0x0A), so their files
did not change. Of the cases added in release 1.1, ``saturation``,
``oneperiod`` and ``owncontent`` compare bit 6 (masks 0x7F and 0x4A), and
``peaks`` is generated as a release 1.0 case.

With one notch the cases can no longer show a second notch left free next to a
strong tone (``leakage``), a pick given to a second notch while the first keeps
its tone (``fixed``), or two tone offsets cancelled at the same time
(``offsets``). The peak search with two or three notches still gives the single
candidate of ``leakage``, which ``info.txt`` records.
