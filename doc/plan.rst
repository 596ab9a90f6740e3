Narrowband-interference suppressor
==================================

The narrowband-interference suppressor (``nbis``) sits between the ADC front
end and the preamble correlator of an IEEE 802.15.4z HRP UWB receiver. It takes
four complex samples per core clock cycle, removes up to three narrowband tones
with adaptive notches, passes the notched samples on to the correlator,
accumulates the preamble into a channel impulse response (CIR) and, during the
SFD, streams that CIR to the leading-edge detector with the residue of the
tones removed. A spectrum engine finds the tones and places the notches.

The block is built flat as one level, ``nbis``, on IHP SG13G2. It is closed in
two outlines, revision A and revision B, from one frozen netlist. This document
is the specification. Ports, registers and the outcome of colliding requests
are given in :doc:`interface`. The review of this plan is kept in
:doc:`design_review`.

Sizing parameter
----------------

``NOTCHES`` sets the number of notches (1 to 3). The specification is written
for any value in that range. The built design uses ``NOTCHES = 1``, because the
first synthesis at two notches gave 73,768 cells, far over the first estimate
of 32,000.

The planned size is therefore that of trial synthesis at one notch: about
40,400 cells and 560,600 um2 of standard cells, besides the eight memories.
Its basis is the synthesis of the frozen RTL (commit 440e2e5) at the slow
corner, with every register kept, which gave 40,356 cells, 4,565 of them
registers. Scan, ties, port buffers, the clock tree and repair then bring
the routed layout to about 48,700 cells (see :doc:`physical`, Design size).
Release 1.1 adds 10 registers and about 50 other cells to that layout.

Number formats
--------------

Every value is a two's complement integer unless it is called unsigned.
``sat_n(v)`` clamps ``v`` to the range of an ``n``-bit signed integer.
``rshr(v, s)`` is the arithmetic right shift with rounding,
``floor((v + 2^(s-1)) / 2^s)`` for ``s > 0`` and ``v`` itself for ``s = 0``.
``csign(v)`` is +1 for ``v >= 0`` and -1 otherwise. A complex value is written
``(re, im)``. A complex product ``a * b`` is ``(a.re b.re - a.im b.im,
a.re b.im + a.im b.re)`` computed without loss.

Sample word
   Four samples in time order. Lane ``L`` (0 to 3) is in bits ``16L+15`` to
   ``16L``, with I in the low byte and Q in the high byte, each 8 bits.

Word index
   The core clock cycle in which a word sits in the west input register is the
   word's index ``m``. Every cycle holds one word. A word presented with
   ``adc_valid`` low is loaded as zero and marked invalid.

Symbol word
   A word presented with ``adc_sym`` high. In normal operation the front end
   raises ``adc_sym`` every 127 words. The words from one symbol word up to the
   word before the next form one symbol. Symbol words closer than 18 words
   apart are outside the specification.

Clocks and resets
-----------------

==========  ========  ==============  ======================================
clock       port      period          source
==========  ========  ==============  ======================================
core_clk    core_clk  8.0128 ns       ADC clock divided by 4 (124.8 MHz)
fab_clk     fab_clk   13.0208 ns      MAC fabric (76.8 MHz), asynchronous
==========  ========  ==============  ======================================

Every path between the two clocks goes through the crossing unit ``cdc``. The
core domain is reset by ``core_rst_n``, which is asserted asynchronously and
released through a two-flop reset synchronizer. The fabric sees both edges of
``core_rst_n`` through a two-flop synchronizer on ``fab_clk``, so every fabric
flop that follows the core's reset changes on ``fab_clk`` edges only. The
fabric domain is reset by ``fab_rst_n``, the AHB-Lite ``HRESETn``. The fabric
releases it synchronously to ``fab_clk``, so the register file uses it
directly, as a timed input, and a transfer in the first cycle after its
release is taken. ``fab_rst_n`` reaches the core only through the
synchronizers of the handshakes.

In scan shift mode both clock ports carry the 25 MHz tester clock, and
``scan_mode`` bypasses the reset synchronizer.

From release 1.4, register groups that load in few cycles are clocked
through clock gates, each with the group's own load condition as its
enable, so every register loads in the same cycles as before. Every gate
has a test enable on ``scan_en``, so all gates are open while the chains
shift. The memories' clocks are not gated. The gates, their enables and
their place in the clock trees are given in :doc:`physical`, *Release 1.4*.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

While ``core_rst_n`` is low:

* ``cor_smp_data`` is zero and ``cor_smp_valid`` and ``cor_smp_sym`` are low.
* ``cor_tap_valid`` and ``cor_tap_last`` are low. A stream that was running
  ends without its last beat.

The fabric sees the reset from the second or third rising ``fab_clk`` edge
after ``core_rst_n`` falls. The synchronizer's first stage takes the fall at
the first edge after it, or at the next one if the fall lies inside its setup
and hold window, and its second stage one edge later. A read or a write whose
address phase ends at the next edge (the third or fourth after the fall) or
later, until the first configuration after the reset has landed
(``core_ready`` low), sees the core in reset:

* Core status reads as its reset value (see :doc:`interface`).
* An AHB write to a register that commands the core (``COMMAND``,
  ``NOTCH_FREQ``, ``NOTCH_AMP``) ends with an ERROR response and has no effect.
  Writes to other registers are stored and reach the core after the reset.

The configuration request is dropped while the fabric sees the core in reset.
A command write that was answered OKAY before that edge and had not landed in
the core is therefore dropped, like a command still waiting when the reset
came, and no command written before a core reset acts after it. The bus
phases are given in :doc:`interface`, *Crossing timing*. ``core_rst_n`` must
stay low for at least 2 ``fab_clk`` cycles, and ``fab_clk`` must run while it
is low, or the fabric does not see the reset. At power-up, hold both resets
low together with both clocks running.

While ``fab_rst_n`` is low, the core keeps its last applied configuration and
keeps processing. ``irq`` is low.

After either reset ends, the fabric sends its whole configuration to the core
once. After a core reset, the core starts no spectrum, no notch update and no
accumulation until that copy has landed. After a fabric reset the copy carries
the fabric's reset values, which replace the core's configuration.

The first word that the core processes after ``core_rst_n`` rises is the word
presented at ``adc_data`` in the third rising edge of ``core_clk`` after the
rise (the second edge clears the synchronizer's last stage). Outputs are
specified from that word on. Until that word leaves, ``cor_smp_data`` is zero
and ``cor_smp_valid`` and ``cor_smp_sym`` are low.

Sample path
-----------

The west input register loads ``adc_data``, ``adc_valid`` and ``adc_sym`` in
every cycle. The notch bank cancels the tones in the next cycle, and two
register stages carry the notched word east to the output registers. A word
sampled at ``adc_data`` on rising edge ``t`` leaves on ``cor_smp_data`` after
edge ``t + 3``, with ``cor_smp_valid`` and ``cor_smp_sym`` delayed alike. The
latency is 3 cycles.

Notch bank
----------

Notch ``k`` holds a frequency word ``F_k`` (20 bits, unsigned, in cycles per
sample times ``2^20``), a phase accumulator ``phi_k`` (20 bits) and a complex
amplitude ``w_k`` (16-bit I and Q, in input LSBs times ``2^7``). A notch is
*active* when it is enabled and holds a frequency, from a pick or from a
``NOTCH_FREQ`` write. An inactive notch contributes nothing.

Oscillator
~~~~~~~~~~

The phasor of phase ``phi`` is ``p(phi) = (cos10(phi), sin10(phi))``, looked up
from the top ten bits ``i = phi[19:10]`` of the phase. With the quarter-wave
table ``T[j] = round(511 sin(2 pi (j + 0.5) / 1024))`` for ``j`` from 0 to 255
and ``s(i)`` defined by the quadrant ``q = i[9:8]`` and ``j = i[7:0]``:

===  =============
q    s(i)
===  =============
0    ``T[j]``
1    ``T[255 - j]``
2    ``-T[j]``
3    ``-T[255 - j]``
===  =============

``sin10(phi) = s(i)`` and ``cos10(phi) = s((i + 256) mod 1024)``. Both are in
the range -511 to 511. ``round`` rounds halves away from zero.

For word ``m``, lane ``L`` of notch ``k`` uses the phase
``phi_k(m) + L F_k(m)`` (modulo ``2^20``), where ``F_k(m)`` is the frequency in
force for word ``m`` and ``phi_k(m + 1) = phi_k(m) + 4 F_k(m)``. The
accumulator advances in every cycle, valid or not. When a frequency is loaded
(see *Loads*), ``phi_k`` is zero for the word from which the load acts.

Canceller
~~~~~~~~~

For each lane, with ``x`` the input sample and ``p_k`` the notch phasor of that
lane:

* ``c_k = (rshr(re(w_k * p_k), 16), rshr(im(w_k * p_k), 16))`` for each active
  notch, and zero otherwise.
* ``y = x - sum over k of c_k``, kept at full width (12 bits are enough).
* The notched sample is ``sat_8(y)``, component by component. An invalid word
  leaves as zero.

Error and amplitude update
~~~~~~~~~~~~~~~~~~~~~~~~~~

For each active notch and each valid word, the four lanes give the error term
``sum over L of csign(y_L) * conj(p_k,L)``, with ``csign`` taken separately on
I and Q of the full-width ``y``. Terms are summed over the words of one symbol
into ``g_k``, held as 24-bit I and Q with saturation at each addition. Invalid
words add nothing.

Let ``S`` be a symbol word, and ``g_k`` the sum over the symbol that ends at
word ``S - 1``. The update for ``S`` acts from word ``S + D``, with ``D = 4``:

* If an AHB amplitude write is pending (see *Amplitude write*), ``w_k`` takes
  the written value and ``g_k`` is dropped.
* Otherwise, if the notch adapts (``NOTCH_CTRL.adapt``), ``w_k`` takes
  ``sat_16(w_k + rshr(g_k, mu_k))``, component by component.
* Otherwise ``w_k`` is unchanged.

The new amplitude cancels every lane from lane 0 of word ``S + D``. The edge that
loads word ``S - 1`` (the symbol's last word) into the input register is five
edges before the edge from which every lane cancels with the new amplitude, so
the update takes 5 cycles, within the specification's limit of 8.

No update happens for a symbol word before which the notch had not seen a
whole symbol since its last load. The sum is cleared at each symbol word,
whether or not it is used, and also while the core waits for its first
configuration.

Frequency loop
~~~~~~~~~~~~~~

The loop runs when ``LOOP.enable`` is set, the notch is active, adapts and is
not fixed (as it was before any load at ``S``), and the CIR is idle at symbol
word ``S``. It needs two counted updates before ``S``: ``w_prev`` and ``w_now``
(the amplitude in force before the update for ``S``). An adaptive update counts.
An amplitude write, a load that restarts or releases the notch, a skipped or
non-adaptive update, or an update at a symbol word at which the CIR is busy
clears the count (the busy update itself still happens). A load without
effect leaves it. With ``t = im(w_now * conj(w_prev))``, at word ``S + D``:

* ``t > 0``: ``F_k := F_k + 2^LOOP.step`` (modulo ``2^20``);
* ``t < 0``: ``F_k := F_k - 2^LOOP.step``;
* ``t = 0``: no change. This is not a step, and the count is kept.

At ``mu`` 7 to 9 with ``LOOP.step`` of 4 or more (the values in force at
``S``), a step can clear the count too. At ``mu`` 9 with steps 4 to 7 it
does when the turn that decided it is under an eighth of a circle, that is
when ``d = re(w_now * conj(w_prev))`` is greater than ``|t|``; at ``mu`` 7
and 8, and at steps of 8 and more, it always does. The update for the symbol
word of such a step is not counted, so the turn that decides the next step is
measured between two updates that both follow the step, and the loop steps
at most at every third symbol word while it waits. At every other setting,
and at ``mu`` 9 with steps 4 to 7 on a turn of an eighth of a circle or
more, a step keeps the count, and the loop can step at every symbol word on
the turn of the two updates before it. A change of ``mu`` or ``LOOP.step`` does not
clear the count, so the first step after a change into that range can follow
a step at the symbol word before. Releases 1.7 and 2.2 clear the count at
every step in that range whatever the turn, releases 1.6 and 2.1 at every
step, and releases 1.4 and 2.0 at none.

Waiting for a turn measured after the step keeps a step of 16 LSBs or more
from overshooting where the amplitude follows the tone within two updates.
Further from the tone, where the turn is larger, a step on the older turn
can't overshoot, and waiting there only slows the pull-in threefold. An
eighth of a circle a symbol is ``2^20 / (8 * 508) = 258`` LSBs from the tone,
and a step on a turn two steps old leaves the notch at least
``258 - 2 * 2^LOOP.step`` LSBs short of the tone, so up to step 7 it can't
step past the tone by more than one step. A step of 256 LSBs or more turns
``w`` by about an eighth of a circle a symbol by itself, which is why every
step waits there. With a strong tone at ``mu`` 9 and steps of 64 LSBs or
more, where the amplitude does not follow the turn, waiting after every step
did worse in releases 1.7 and 2.2: the loop could carry the notch past half a
circle a symbol (about 1,032 LSBs from the tone) to the symbol-rate alias,
about ``2^20 / 508 = 2,064`` LSBs from the tone, where ``w`` sees no turn,
and leave it there. Beyond half a circle the turn aliases and mostly reads under
an eighth of a circle (90 to 97% of the steps there in the thirteenth
review's sketch, RB2), so the rule helps only while the notch is within about
1,032 LSBs of the tone, as from a start 900 LSBs away. At ``mu`` 7 and 8,
where the update reaches 22.6 and 11.3 LSB a symbol, waiting after every step
lost none of 96 runs of the strong-tone input below at steps 6 and 7
(``model/probe_strong.py --mu 7`` and ``--mu 8``), and a trial of the rule
at every ``mu`` of the range left the notch further from the tone at ``mu``
8, step 7 (196 against release 1.7's 132 LSBs) and pulled in later at
``mu`` 7, step 4 (by symbol 259 against 247), so those settings keep release
1.7's rule. Where the update is too small to follow the turn, or the step is
small, waiting only slows the pull-in and leaves the notch further from the
tone.

``make strong-probe`` runs a 50 LSB tone at 691,060.6 frequency LSBs with 1.5
LSB rms of noise, the notch loaded 900 LSBs above it at ``mu`` 9, over 192
seeds, in the rated grade; ``model/probe_strong.py --grade 137mhz`` gives the
speed grade's rows. A run is lost when the notch never comes within three steps of the
tone in 400 symbols; the offset is the largest over symbols 200 to 400 of the
other runs:

=============================  ==============  ==============  ==============
rules, grade                   step 6          step 7          step 8
=============================  ==============  ==============  ==============
release 1.4, rated             0 lost, 324     0 lost, 636     0 lost, 1,404
release 1.7, rated             11 lost, 68     36 lost, 132    0 lost, 132
release 1.8, rated             0 lost, 68      0 lost, 132     0 lost, 132
release 2.0, speed grade       0 lost, 324     0 lost, 636     not run
release 2.2, speed grade       13 lost, 68     42 lost, 132    not run
release 2.3, speed grade       0 lost, 68      0 lost, 132     not run
=============================  ==============  ==============  ==============

With a 35 LSB tone in the speed grade, 96 seeds, the rule of releases 2.2
and 2.3 lost 1 and 0 runs at step 6 and 1 and 0 at step 7.

Each notch channel computes ``d`` beside ``t``, in the same cycles: one bit of
``w_prev`` a cycle over the 16 cycles after each update. ``d`` is therefore
ready when ``t`` is, and the loop steps only on a turn that is ready, so the
compare at the next symbol word never reads an unfinished ``d``. The notch
update keeps its 5 cycles in the rated grade and 6 in the speed grade.

The change keeps ``phi_k`` and ``w_k`` and acts from word ``S + D`` in both
grades, together with the amplitude update in the rated grade and one word
before it in the speed grade. An amplitude write that replaces the update for
``S`` also cancels the step at ``S``, and so does a load that restarts or
releases the notch at ``S``. In the speed grade, symbol words closer than 19
words apart are outside the specification while the loop is enabled.

The loop follows the turn of ``w``, so it works only while the amplitude
update can follow the tone. The update moves ``w`` by at most
``U = 2^(11.5 - mu)`` LSB of tone amplitude in a symbol (508 error terms of
up to ``511 * sqrt(2)``, shifted by ``mu``, on the ``2^7`` scale of ``w``).
For a tone of amplitude ``A``, ``U`` must stay below ``A``, or the amplitude
cycles instead of settling, and must reach the turn that a tone
``2^LOOP.step`` LSBs from the oscillator gives ``w`` in a symbol,
``A * 2 pi * 508 * 2^LOOP.step / 2^20``, or the amplitude falls behind the
turn. The region in which the loop is specified is ``mu`` 7 to 9 and steps 4
to 6 for tones of 20 to 50 LSB that meet both bounds, or that lie outside
them only at ``mu`` 9 and step 6, where the rule above holds tones of 30 to
50 LSB as close as the others, and at least 1,500 frequency LSBs from a
multiple of ``2^18`` (a quarter of the sample rate; see below):

====  ==============================  ==============================
mu    ``U`` (LSB)                     tones in the region
====  ==============================  ==============================
7     22.6                            23 to 50 LSB, steps 4 to 6
8     11.3                            20 to 50 LSB, steps 4 to 6
9     5.7                             20 to 50 LSB, steps 4 to 6
====  ==============================  ==============================

The offsets are measured on the reference model (``make loop-probe``). Each
run starts the notch 900 LSBs above or 700 below a tone. At ``mu`` 7 to 9 and
steps 4 to 6 the runs take 69 tones spread from 120,000 to 919,173
frequency LSBs, each at least 1,500 LSBs from a multiple of ``2^18``, of 20,
24, 28, 35 and 50 LSB, with and without 1.5 LSB rms of noise on I and Q. Elsewhere they take 8 of those tones, of 20 and 50 LSB
with the noise. The table gives the largest offset over symbols 200 to 400,
in frequency LSBs, and the last symbol at which a run first came within
three steps of the tone (400 if one never did), over every tone of the runs:

====  ===========  ===========  ===========  ===========  ===========  ============
mu    step 2       step 3       step 4       step 5       step 6       step 7
====  ===========  ===========  ===========  ===========  ===========  ============
5     456 / 400    380 / 400    156 / 400    156 / 131    316 / 55     580 / 10
6     240 / 400    76 / 323     60 / 129     100 / 45     132 / 17     260 / 10
7     128 / 400    28 / 194     180 / 247    156 / 157    132 / 43     260 / 16
8     176 / 400    36 / 237     100 / 211    68 / 145     68 / 73      132 / 16
9     216 / 251    20 / 137     28 / 101     36 / 59      68 / 35      196 / 20
10    336 / 281    20 / 159     140 / 91     260 / 59     572 / 33     964 / 18
11    408 / 299    100 / 175    180 / 105    316 / 65     572 / 33     1,220 / 40
12    772 / 400    588 / 285    236 / 209    548 / 400    700 / 47     2,116 / 30
====  ===========  ===========  ===========  ===========  ===========  ============

For the tones in the region the loop pulls in and leaves the notch within
116, 156 and 132 frequency LSBs of the tone at steps 4, 5 and 6, inside the
offsets over which *Residue projection* states its limit; at ``mu`` 9 and
step 6 the tones of 35 and 50 LSB, outside the bounds, stay within 68. The
larger figure at ``mu`` 7, step 4 (180) comes from a 20 LSB tone, outside the
bounds. Outside the region the loop can stall far from the tone, because a
large update makes the amplitude cycle, or wander over many steps, because a
small one can't follow the turn, and the notch can be left beyond those
offsets. Steps of 7 and more leave it at least a step away at every ``mu``.
At ``mu`` 7 and 8 the table is release 1.7's; at ``mu`` 9, steps 4 to 7,
release 1.7 gave 100 / 211, 36 / 115, 2,180 / 400 and 2,308 / 400.

Near a multiple of ``2^18`` frequency LSBs (262,144, 524,288 and 786,432) the
four lanes' phasors stand a quarter turn apart, and the loop does worse, in
release 1.4 as in this one. ``make loop-probe`` runs 93 tones from 1,500
LSBs below to 1,500 above each of the three, of 20, 28 and 50 LSB with 1.5
LSB rms of noise, from both starts, at ``mu`` 7 to 9 and steps 4 to 6, 972
runs in each band of distance:

======================  ==========================  ===========================
distance (LSBs)         runs never within 3 steps   largest offset of the
                                                    others (LSBs)
======================  ==========================  ===========================
0 to 300                235                         964
300 to 600              20                          772
600 to 900              0                           188
900 to 1,500            0                           132
======================  ==========================  ===========================

Within about 900 LSBs of those frequencies the notch can therefore be left
beyond the residue limit's range, or far away for good, and such tones lie
outside the region; no residue limit is stated for them.

Amplitude write
~~~~~~~~~~~~~~~

A ``NOTCH_AMP`` write crosses into the core and waits there. It replaces the
update of the first symbol word ``S`` that the core registers at or after the
cycle in which the write arrives, and that symbol's ``g_k`` is dropped. The
order against the update is therefore fixed: the written value is never
followed by a step computed before it. A later write that arrives before ``S``
replaces the earlier one. A write to an inactive notch is stored and reads back,
but the notch contributes nothing. If a load acts at the same symbol word, the
load wins and the write is lost.

Loads
~~~~~

A load changes a notch's frequency or activity: a pick or release from the
spectrum engine, a ``NOTCH_FREQ`` write, or a change of ``NOTCH_CTRL.enable``
or ``NOTCH_CTRL.fixed``. Loads wait until the CIR is idle. A load is decided at
the next symbol word ``S`` at which the CIR is idle, and acts from word
``S + D``, like an update: from that word the notch has its new frequency and
activity, ``phi_k`` is zero, ``w_k`` is zero, and the error terms of words
``S`` to ``S + D - 1`` are dropped, so the next symbol word makes no update.
Words ``S`` to ``S + D - 1`` are still cancelled with the old state. The
oscillator runs ahead of the canceller, which is why a load can't act at ``S``
itself without a second set of table lookups.

Only a change of frequency or activity restarts a notch. A load that leaves
both unchanged has no effect. Disabling a notch keeps its frequency, and
enabling it again restarts it at that frequency. A frequency written to a
disabled notch is kept (the notch holds it), ``NOTCH_FREQ`` reads it back, and
enabling the notch starts it there. A notch that a pick releases holds no
frequency and keeps, for ``NOTCH_FREQ``, the frequency it last ran at (0 after
a core reset). Within one decision,
``enable`` and ``fixed`` are taken first, then a pending ``NOTCH_FREQ`` write,
then the picks. A request (a ``spec_done``, a frequency or an amplitude write)
that reaches the notch bank in the cycle of ``S`` counts for ``S``. ``mu``,
``adapt`` and ``LOOP`` are taken as they are at each symbol word, whether or not
the CIR is busy.

Spectrum engine
---------------

Start
~~~~~

A spectrum starts on a ``COMMAND.spectrum`` write, or on a rising edge of
``cor_hunt`` when ``CTRL.hunt_start`` is set. A start while a spectrum runs is
ignored, except in the cycle in which the previous one publishes. Both starts
in one cycle give one spectrum, timed by ``cor_hunt``. No spectrum starts
before the core's first configuration has landed. The engine captures 512 words (2,048 samples) into the snapshot
buffer, from the first symbol word ``S0`` that the input register holds at
least 8 cycles after the start reaches it (for ``cor_hunt``, at least 8 cycles
after the word with which ``cor_hunt`` rose). Word ``S0 + j`` goes to snapshot
word ``j``. Raw samples are captured, before the notches. An invalid word is
captured as zero.

Transforms
~~~~~~~~~~

Four 512-point radix-2 decimation-in-frequency FFTs follow, FFT ``f`` over
snapshot words ``128 f`` to ``128 f + 127``. Point ``a`` of FFT ``f`` is lane
``a mod 4`` of snapshot word ``128 f + floor(a / 4)``, as ``(I, Q)`` times 8
(12-bit data).

Stage ``s`` (1 to 9) has span ``h = 256 / 2^(s-1)``. Its butterfly ``j`` (0 to
255) takes ``a = 2h floor(j / h) + (j mod h)`` and ``b = a + h``, and writes in
place:

* ``a' = (rshr(re(a + b), 1), rshr(im(a + b), 1))``
* ``b' = (rshr(re(d * W), 12), rshr(im(d * W), 12))`` with ``d = a - b`` and
  ``W = (round(2047 cos(2 pi e / 512)), -round(2047 sin(2 pi e / 512)))``,
  ``e = (j mod h) 2^(s-1)``.

Every result fits 12 bits. Butterflies run in the order of ``j``. After stage
9, point ``a`` holds bin ``bitrev9(a)``.

The two FFT banks hold point ``a`` in bank ``parity(a)`` (the XOR of its nine
bits) at word ``a[8:1]``, as 16-bit I in bits 15 to 0 and 16-bit Q in bits 31
to 16. The two points of every butterfly differ in one bit, so they lie in
different banks. Stage 1 reads the snapshot buffer (one word serves four
butterflies of each operand). Stages 2 to 9 read on port A of both banks.
Stages 1 to 8 write on port B.

Butterfly ``j`` of stage ``s + 1`` reads points that stage ``s`` wrote at its
butterfly ``j + 128`` or earlier. The worst case is stage 2 reading from stage
1, and the gap halves at each later stage (64, 32 and so on down to 1 before
stage 9), measured from 256 cycles. So every read is issued at least 128 cycles
after the read that produced its operands, and the stages follow each other
without a drain as long as the pipeline from a read to its write is shorter
than 128 cycles (it is 5). The RTL asserts that no bank read meets a write
still in flight, and the testbench reports the spectrum's cycle count.

Power
~~~~~

Stage 9 gives two bins per butterfly. The power of a bin is
``I^2 + Q^2`` (unsigned, 23 bits), and the power spectrum word ``k`` holds the
sum over the four FFTs (25 bits). FFT 0 writes the power without reading, two
bins per cycle through both ports, so its stage 9 runs at one butterfly per
cycle. FFTs 1 to 3 read, add and write one bin per cycle (port A reads, port B
writes), so their stage 9 runs at one butterfly every two cycles. The next
FFT's stage 1 starts 256 cycles after that stage 9 starts and ends with it. It
writes only port B of the banks, behind the points that stage 9 has read. No
bin is touched twice within the read-add-write latency.

Schedule (cycles from the first captured word):

===========================================  =========
step                                         cycles
===========================================  =========
capture                                      512
FFT 0, stages 1 to 8                         2,048
FFT 0, stage 9 at full rate                  256
FFTs 1 to 3, stages 1 to 8 (stage 1 of 2
and 3 overlapped)                            2,048 + 2 x 1,792
FFTs 1 to 3, stage 9 at half rate            3 x 512
peak search and refinement                   under 512
===========================================  =========

The results are published exactly ``N_SPEC = 10,624`` cycles after the first
captured word, whatever the pipeline's depth, so that picks act at a known
symbol. ``FIGURE spectrum_cycles`` in the testbench reports the interval from
start to the done status.

Peak search
~~~~~~~~~~~

With ``P[k]`` the power spectrum and neighbours taken modulo 512, bin ``k`` is
a candidate when:

* ``P[k] > THRESHOLD``,
* ``P[k] >= P[k-1]`` and ``P[k] > P[k+1]`` (a local maximum, and the right
  bin of a plateau of two), and
* ``k`` is not within one bin of the bin of an active fixed notch, where the bin
  of frequency ``F`` is ``floor((F + 1024) / 2048) mod 512``.

The fixed notches are read when the peak search starts, about 9,990 cycles
after the first captured word. The ``NOTCHES`` strongest candidates are kept,
ordered by power and, on equal power, by lower bin. Places that find no
candidate publish zero bin, power and frequency with ``valid`` clear. For each, the stronger neighbour ``n`` is ``k + 1`` if
``P[k+1] >= P[k-1]``, else ``k - 1``. With ``r_k = isqrt(P[k])`` and
``r_n = isqrt(P[n])`` (integer square root, rounded down),
``delta = floor(128 r_n / (r_k + r_n))`` and the refined frequency is
``F = (2048 k + 16 delta) mod 2^20`` when ``n = k + 1`` and
``F = (2048 k - 16 delta) mod 2^20`` otherwise.

Picks
~~~~~

Picks wait for the first symbol word at which the CIR is idle, and act there
as loads. A newer spectrum replaces picks that still wait. If
``CTRL.auto_pick`` is set at that symbol word, the candidates are matched to
the notches that are enabled and not fixed (the automatic notches):

1. In order of notch index, each active automatic notch takes the strongest
   unused candidate whose bin is within one bin of the notch's bin. It keeps
   its frequency and amplitude.
2. Each active automatic notch that matched nothing is released. It counts as
   inactive in step 3.
3. The unused candidates, strongest first, go to the inactive automatic notches
   in order of notch index, with their refined frequencies.

Releases and new frequencies are loads, so they wait for an idle CIR.

CIR accumulator
---------------

Accumulation starts after a rising edge of ``cor_acq``, at word ``S + D`` of the
first symbol word ``S`` that is at least 8 cycles after the word with which
``cor_acq`` rose, once the core's first configuration has landed. A ``cor_acq``
that acts before the first configuration has landed stays armed until the
landing. It is ignored while a window accumulates and while an ended window
waits for its regeneration to start. The count is taken at ``S``. Each
accumulation uses the window that the regenerator does not own.

Period ``i`` (from 0) starts at word ``S_i + D`` of the ``i``-th symbol word
``S_i`` from ``S`` and lasts 127 words. During accumulation the symbol words
must come 127 words apart. An extra symbol word inside the last period only
updates the notches, as at any symbol word, and the period runs to its end.
An extra symbol word inside any other period is outside this specification,
and the reference model flags it. Tap ``n = 4 t + L`` is lane ``L`` of
word ``t`` of the period. Lane ``L`` of window ``w`` lives in CIR bank ``L`` at
word ``128 w + t``, as 16-bit I in bits 15 to 0 and Q in bits 31 to 16. The
notched sample (8 bits, sign-extended) is added: period 0 writes it without
reading, and later periods read on port A and write
``sat_16(old + sample)`` on port B three cycles later. Invalid words add zero.

Accumulation ends:

* after ``CIR_SYMBOLS.count + 1`` periods, or
* at the end of the period that holds the word at which ``cor_sfd`` acts
  (``cor_sfd`` acts 8 cycles after the word with which it rose). If it acts in
  words ``S`` to ``S + D - 1``, before period 0, period 0 is the last, or
* at once, without regeneration, when ``cor_hunt`` acts (an abort). The window
  is dropped and an armed ``cor_acq`` is cleared.

The CIR is *busy* from the cycle after the symbol word ``S`` until the cycle
after regeneration ends or ``cor_hunt`` acts. A load decided at ``S`` itself
therefore still acts, and period 0 already sees it. A window whose count has
ended waits for ``cor_sfd`` and is still busy. ``cor_hunt`` aborts it too, and
a new ``cor_acq`` drops it and starts the other window. ``cor_hunt`` never
stops a stream. It aborts a window that accumulates or waits for ``cor_sfd``,
also while the other window streams, and it is ignored once ``cor_sfd`` has
ended the window. ``cor_hunt`` also clears an armed ``cor_acq`` when no window
accumulates or waits. From period 1 on, invalid words are neither read nor
written.

Residue projection
~~~~~~~~~~~~~~~~~~

The residue is the part of each notch's tone that the window still holds at
the notch frequency. It is measured on the notched samples that the window
adds, so it is right whether the notch was converging, tracking a tone between
oscillator steps, or not tracking at all. Period ``i`` measures lane
``L = i mod 4`` alone. For each active notch ``k``, with ``y_L`` the notched
sample of that lane that the CIR adds (8-bit I and Q, zero for an invalid word)
and ``p_k,L`` the notch's phasor of that lane in the same word:

* ``e_i = 4 * sum over the words of period i of y_L * conj(p_k,L)`` (27-bit I
  and Q, which never saturate),
* ``X = sum over the periods of rshr(e_i, 11) * P_i`` (36-bit I and Q), with
  ``P_i`` the notch phasor of lane 0 of the first word of period ``i``.

``rshr(e_i, 11)`` always fits 16 bits. At the end of accumulation
``C = (sat_24(rshr(re(X), 9)), sat_24(rshr(im(X), 9)))``. An inactive notch
has ``C = 0``.

A tone left with amplitude ``a_i`` against the oscillator in period ``i``
gives ``e_i = 508 * 511 * a_i`` in every lane and adds ``a_i P_i q(n) / 511^2``
to tap ``n``. The scale ``2^-9`` is 1.4% below ``2^27 / (508 * 511^3)``, so the
regenerator's ``rshr(C q(n), 16)`` takes out 98.6% of what the window holds at
the notch frequency, and a constant multiplier is saved. ``X`` is the window's
projection on the tap phasors, formed as the window is written, so the
regenerator needs no second pass over it. The period sum and ``X`` clear at
period 0, and the regenerator takes ``C`` when it starts, so each window
streams with its own residue.

Taking one lane a period costs a quarter of the products. A tone at the notch
frequency gives every lane the same projection, so the rotation through the
lanes is exact for it at any count. Content that repeats with the symbol
does not: a path of the preamble lies in one lane, because its pulses are 16
chips apart, and a tone 124.8, 249.6 or 374.4 MHz from the notch projects
onto the lanes with a quarter turn between them. The four lanes enter ``X``
equally only when the window's count of periods is a multiple of 4, and then
``X`` equals the projection of all four lanes. Software must therefore
program ``CIR_SYMBOLS.count + 1`` as a multiple of 4, as it must program a
count that ends before the SFD. From release 1.3, ``STATUS`` bit 7 shows a
count that breaks this rule. A window that ``cor_sfd`` ends early weighs
its lanes unevenly: with 1, 2, 3 and 5 periods such content enters ``C`` up to
4, 2, 1.33 and 1.6 times its share, and the error falls as ``4 / N`` for
``N`` periods. Noise is averaged over a quarter of the samples. Three more
limits apply:

* The window's own content at the notch frequency goes with the tone: every
  tap loses ``1/508`` of the window's projection on ``q``. The window holds
  the accumulated preamble symbol, so a path of chip amplitude ``h`` changes
  every tap by ``h |S(F)| / 508`` per period, with ``S(F)`` the spectrum at
  the notch frequency of the preamble code as the period holds it, from word
  ``S_i + D``. Where the notch frequency is not a whole number of cycles per
  symbol, ``|S(F)|`` taken from the symbol word differs. Over notch
  frequencies ``|S(F)|`` has an rms of the square root of the code's pulse
  count, so a path of 30 LSB over 1,024 periods with a code of 31 pulses
  changes the taps by about 340 LSB rms, about 1% of its tap, against about
  45 LSB of noise. A
  converged notch takes out the same content from the samples, and the
  leading-edge detector's threshold must allow for it.
* The CIR's ``sat_16`` is not followed. A window whose taps saturate gets a
  residue that is too large by what the saturation cut off.
* Each notch is projected alone. The phasors of two notches are not
  orthogonal over 508 taps, so with ``NOTCHES`` of 2 or 3 each notch's ``C``
  also holds the other's residue times the overlap of the two phasors, which
  is still 0.3 for tones 13,000 frequency LSBs (6.5 bins) apart. A joint
  solution is needed before more than one notch is built. The built design
  has one notch.

The tone that the regenerated window holds at the tone's frequency (its
projection there, per tap) must be at most 5% of the tone's amplitude times
the number of periods, at every offset from the notch frequency up to 192
frequency LSBs, which takes in the 156 that the frequency loop leaves in the
region that *Frequency loop* gives, for counts that are multiples of 4 up to
the longest accumulation (1,024 periods). Where the window holds more tone before the subtraction than its
own content at the notch frequency (the first limit above), it must hold less
after it. The scale's 1.4% is part of the 5%.

Regenerator
-----------

The residue is ready at most 32 cycles after the accumulation's last write
(131 words after the last period's symbol word). The regenerator starts 32
cycles after that write, once ``cor_sfd`` has acted (3 cycles after the word
at which it acts, when that is later), and the first beat is offered 7 cycles
after the start. A stream that is due while the previous one still runs waits
for it and starts 3 cycles after the cycle in which the previous stream's last
beat is taken. Regeneration ends in the cycle in which the last beat is taken.
The regenerator reads the window through port A, one tap per cycle while the
link allows. It sends the taps in symbol order: beat ``b`` (0 to 507) carries
tap ``n = (b + 508 - 4D) mod 508``, the tap that holds sample ``b`` of the
symbol. With ``q_k(n)`` the notch phasor of phase ``n F_k`` (modulo
``2^20``):

``tap_b = sat_16(cir[n] - sum over k of (rshr(re(C_k * q_k(n)), 16), rshr(im(C_k * q_k(n)), 16)))``

Beat 507 carries ``cor_tap_last``.

Tap link
~~~~~~~~

The link is a valid/ready interface with a two-entry skid buffer at the east
edge, so ``cor_tap_ready`` reaches flip-flops only. A presented beat never
changes until it is taken. The regenerator holds back its newest beat until
the next one exists, so that the last beat of any stream can be marked.

A regeneration that is still reading taps when the next accumulation's
period 1 starts (word ``S_1 + D``) is abandoned. Reads already issued complete,
and the newest tap read is sent with ``cor_tap_last``, so every stream ends with
``cor_tap_last``, and the overrun status bit and its interrupt are set. While
the link stalls, the regenerator stops reading with seven beats waiting (two
in the skid buffer and five in the regenerator's pipeline, the newest held
back), so an abandon during a long stall gives the beats taken plus seven. An abandon after the last tap was read has no
effect. A stream shorter than 508 beats is an overrun that the receiver
discards. ``cor_tap_last`` is low whenever ``cor_tap_valid`` is low. A core
reset ends a stream without a last beat.

Register file and crossings
---------------------------

``regs`` is an AHB-Lite slave on ``fab_clk`` (see :doc:`interface`). No AHB path
reaches an SRAM. Configuration crosses into the core by a four-phase
request-acknowledge handshake with held data, and status crosses back the same
way. The held data of both directions is kept in flip-flops without reset,
loaded only while request and acknowledge are both low, so that a reset of the
sending domain can't change data that the receiving domain is capturing.
``irq`` leaves a fabric flip-flop.

From release 1.3, ``STATUS`` bit 7 (``cir_count_unaligned``) is read-only and
reads 1 while ``CIR_SYMBOLS.count[1:0]`` is not ``2'b11``. It is decoded from
the fabric's own ``CIR_SYMBOLS`` register, so it follows a write at once and
is not masked by ``core_ready``. It has no interrupt enable, and
``IRQ_ENABLE`` bit 7 stays reserved. Nothing else of the function changes.

Writes made before the next configuration transfer merge into one bundle, so
two ``COMMAND`` writes start one spectrum. ``STATUS`` bit 5
(``config_pending``) stays 1 until the core has acknowledged the bundle that
carries a write (see :doc:`interface`, STATUS fields). After its own reset,
each side of a crossing stays idle for 7 fabric or 15 core cycles before it
takes part in a handshake, so a capture in progress always completes. The
first configuration after a core reset therefore lands at least 15 core
cycles after the reset's release. The fabric drops the configuration request
while it sees the core in reset, so no bundle taken before a core reset lands
after it. A fabric reset after a status landing but before the core has seen
the acknowledge lands the same status bundle again. The timing of both
handshakes is derived in :doc:`interface`, *Crossing timing*.

137.28 MHz speed grade
----------------------

The speed grade runs the core clock at 137.28 MHz (7.2843 ns), 10% above
the rated 124.8 MHz. The fabric clock, scan shift, the slow corner, the
setup uncertainty of 240 ps, the 5% derates and the port budgets in ns are
those of the rated grade, and so are the function, the ports, the pins, their
order and the outline. It is built from the rated grade's RTL with the patch
``release_2_0/rtl.patch``: release 2.3 from release 1.8's RTL, as releases
2.2, 2.1 and 2.0 were from releases 1.7, 1.6 and 1.4.

At 7.2843 ns release 1.5's layouts miss setup by 0.41 ns in A and 0.37 ns in
B. Of the 78 (A) and 74 (B) failing endpoints all but one (A) and three (B)
are in the notch bank, and those are in the FFT butterfly (run record
*Release 2.0*, *Paths*). The patch changes only the notch bank's units:

====================================  ================================  ================
change                                path class                        cycles
====================================  ================================  ================
each lane product adds its nine rows  notch products, from the          none; the
in two groups (rows 0 to 4 and 5 to   amplitude multiples and the       product still
8) and registers both partial sums;   phasor into the rounded parts     leaves two
the second stage adds them with the   (-0.41 ns in A, -0.37 ns in B)    cycles after
rounding half and turns the result                                      the phasor
each lane takes its own registered    notch products: one register      none
copy of the amplitude's parts, the    drove the rows of all four
negated imaginary part and their      lanes through about 2 ns of
sum and difference, clocked only      buffering
where the amplitude or the activity
changes
a written or adapted amplitude is     the canceller's update loop,      one: the update
registered one cycle before it        from the step size through the    takes 6 cycles
applies                               shift, the add and saturation     instead of 5
                                      into the lanes' multiples
                                      (-0.28 ns in B)
a register holds three times the      the oscillator's lane phases      none
frequency, so that every lane phase   into the quarter-wave table
takes one adder                       (-0.20 ns in B)
the residue takes the phasor of the   the residue projection, from      none
next cycle's lane a cycle early and   the lane through the phasor's
registers its signed cosine and sine  sign into the products
                                      (-0.20 ns in A)
====================================  ================================  ================

The FFT butterfly (three to seven endpoints, -0.16 ns in B), the frequency
loop's turn (-0.08 ns) and the error sum (-0.03 ns) keep their RTL, because
synthesis and placement at the new period are expected to close them. From
release 2.3 the turn's register has the dot product beside it, shifted in the
same cycles, and the compare of the two feeds only the count of updates,
registered at the symbol word. Memory
reads and inputs keep 0.3 ns or more at 7.2843 ns with the memory lead.

In the speed grade the update for symbol word ``S`` (see *Error and
amplitude update*) acts from word ``S + 5``, and an amplitude write from the
same word. Loads and releases, and the frequency step of the loop, still act
from word ``S + 4``. The edge that loads word ``S - 1`` is then six edges
before the edge from which every lane cancels with the new amplitude, so the
update takes 6 cycles, within the specification's limit of 8. The turn of the
frequency loop starts one cycle later with it, so a loop step needs symbol
words at least 19 words apart, where the rated grade needs 18. Every other
cycle count at the ports is the rated grade's. The reference model writes the speed grade's test
cases with ``gen_cases.py --grade 137mhz``, and those of releases 2.1, 2.2
and 2.3 with ``--rules 1.6``, ``--rules 1.7`` and ``--rules 1.8`` as well.

RTL freeze
----------

The RTL is frozen at commit ``440e2e5``, with ``NOTCHES = 1``. Both revisions
are built from the netlist of that RTL. The freeze was declared first at
``397a181`` and again at ``440e2e5``, which replaced the residue sums by the
residue projection because of review case S2 and its failing bench case
(``test=vectors,case=residue,midsymbol,offgrid``, which the RTL of
``397a181`` fails at 4, 16 and 64 frequency LSBs). A later change to the RTL
needs a reason from a report, a review or a failing test, and is recorded in
the commit that makes it.
