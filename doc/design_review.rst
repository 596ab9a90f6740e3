Design review
=============

The plan was reviewed before design work, from the requirements and the plan
alone, by working concrete cases through it. A second set of cases came from
a later reading of the plan, and a third from a review of the change that
answered case S2, made from the requirements, the affected sections of the
plan and the change alone. Later changes were reviewed the same way. Each row gives the failing case, its severity,
the change that answers it and the test or run that covers it. Testbench runs
are named by their plusargs (see :doc:`verification`).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A tone a quarter bin from a bin centre turns by about 89 degrees per
       symbol against an oscillator on the bin grid, so a per-symbol amplitude
       can't follow it.
     - serious
     - 20-bit frequency words, refinement of each pick from its stronger
       neighbour, and a per-symbol frequency loop while the CIR is idle.
     - ``test=vectors,case=offsets`` (tones at 0, 0.25 and 0.5 bin)
   * - R2
     - A strong tone at half a bin leaks into bin k+2 only 9.5 dB down, and the
       second notch takes the leakage.
     - serious
     - Peak search accepts only local maxima above the threshold.
     - ``test=vectors,case=leakage``
   * - R3
     - A spectrum that ends during accumulation, or a frequency override,
       retunes a notch mid-window, so S1 and S2 mix two frequencies.
     - serious
     - Picks, overrides and enables wait for an idle CIR. A retuned notch
       restarts from zero amplitude and phase.
     - ``test=vectors,case=busy``
   * - R4
     - The amplitude switches D words into each symbol, so the first 4D taps
       of each period were cancelled with the old amplitude while S2 credits
       the new one.
     - serious
     - Periods start at word D after the symbol word and are sent in symbol
       order (a rotation of 4D taps).
     - reference model, ``test=vectors,case=residue,midsymbol``
   * - R5
     - With ``cor_tap_ready`` low from tap 200, the next packet abandons the
       stream, which then breaks the valid/ready rule or has no end marker.
     - serious
     - Every stream ends with ``cor_tap_last``, a short stream is an overrun,
       and status and an interrupt record it.
     - ``test=vectors,case=overrun``, ``test=resets``
   * - R6
     - After a core reset alone the core runs on reset values while readback
       shows the programmed ones, and a command written during the reset
       completes with OKAY.
     - serious
     - The fabric resends its configuration after either reset, the core waits
       for it, and a command during a core reset ends with ERROR.
     - ``test=resets``
   * - R7
     - A synchronized ``fab_rst_n`` drops a transfer in the first cycle after
       release and still answers OKAY.
     - serious
     - ``regs`` uses ``fab_rst_n`` directly as a timed input.
     - ``test=resets``
   * - R8
     - The spectrum took 11,244 cycles with a drain after every stage.
     - serious
     - Natural-order stages follow without a drain, FFT 0 writes its power at
       full rate, and later last stages overlap the next first stage.
     - ``FIGURE spectrum_cycles`` in ``test=vectors,case=workload`` and the
       schedule assertion in the RTL
   * - R9
     - An early macro clock of 0.5 ns leaves about 440 macro inputs failing
       hold at the slow corner.
     - minor
     - Macro clock offset of 0.8 to 1.0 ns at the slow corner, checked at the
       fast corner, with delay cells budgeted.
     - sign-off hold at the slow and fast corners: +0.085 ns (A) and
       +0.069 ns (B) in the whole runs of ``make signoff`` on commit
       080611c, and memory clock leads of 0.905 to 0.936 ns (slow) and 0.377
       to 0.389 ns (fast) in its clock report, revision A
   * - R10
     - Two budgets left out the 5% derate.
     - minor
     - Budgets corrected in :doc:`physical`.
     - sign-off setup at the slow corner: +0.549 ns (A) and +0.679 ns (B)
       in the whole runs of ``make signoff`` on commit 080611c
   * - R11
     - An amplitude write at a symbol boundary meets the update a few cycles
       later, which overwrites it or adds a stale step.
     - minor
     - The write replaces the update of the first symbol word after its
       arrival, and that symbol's error sum is dropped.
     - ``test=vectors,case=ampwrite``
   * - R12
     - With notch 0 fixed by software, a pick still goes to notch 0 and is
       dropped, so the strongest tone is never notched.
     - minor
     - Picks go only to automatic notches, and bins of fixed notches and their
       neighbours are skipped.
     - ``test=vectors,case=fixed``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A false acquisition with no SFD keeps the window accumulating, so picks,
       overrides and the frequency loop wait for ever.
     - serious
     - A rise of ``cor_hunt`` aborts accumulation or a waiting window without
       regeneration, and the accumulation also ends on a programmed count.
     - ``test=vectors,case=abort``
   * - S2
     - A tone between oscillator steps turns slowly against the frozen
       frequency, so ``w_final S1 - S2`` puts tone back into a clean window.
     - serious
     - The residue sums are replaced by a projection of the notched samples on
       the notch's lane phasors as the window is written (*Residue
       projection*), which measures what the window holds at the notch
       frequency whatever the notch did. At 1,024 periods the reference
       model's probe left 14.7% to 88.3% of the tone's amplitude times the
       periods with the old sums (offsets 0 to 64 frequency LSBs), and 0.2%
       with the projection.
     - ``test=vectors,case=residue,midsymbol,offgrid``; the own test
       ``make offgrid-long`` (1,024 periods)
   * - S3
     - A new spectrum reloads a converged automatic notch, or gives its tone a
       second notch.
     - serious
     - Candidates are first matched to active automatic notches within one
       bin, which keep frequency and amplitude. Notches without a match are
       released.
     - ``test=vectors,case=fixed``
   * - S4
     - Accumulation runs into the SFD, which adds negated symbols to the CIR.
     - serious
     - Accumulation ends after a programmed number of periods
       (``CIR_SYMBOLS``). An accumulation still running when ``cor_sfd`` acts
       ends at the end of its period, so software must program a count that
       ends before the SFD.
     - ``test=vectors,case=workload``
   * - S5
     - An abandoned stream either changes a presented beat or ends without
       ``cor_tap_last`` when ready is high in the overrun cycle.
     - serious
     - The newest beat is held back until its successor exists and is sent
       with ``cor_tap_last`` on an overrun. A presented beat never changes.
     - ``test=vectors,case=overrun``, ``test=stalls``
   * - S6
     - A reset of the sending domain clears held data while the other domain
       captures it.
     - serious
     - Held data of both crossings has no reset and loads only while request
       and acknowledge are both low.
     - ``test=resets``; the crossing structure in sign-off

Third review
------------

The change under review was the first answer to S2, a pass that read the
ended window before the stream. T1, T5 and T7 led to the rule that was built,
which forms the projection while the window is written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The pass delays a stream that ``cor_sfd`` ends by about 580 cycles.
       Its 508 beats then end 1,127 to 1,249 cycles after ``cor_sfd`` rises,
       beyond an 8-symbol SFD (1,016 cycles).
     - serious
     - No pass: the projection is formed as the window is written, and the
       regenerator starts 32 cycles after the last write (16 before the
       change).
     - the model check *regeneration starts after the residue*; every bench
       run compares the stream's timing with the model
   * - T2
     - The projection also takes out the window's own content at the notch
       frequency. The window holds the accumulated preamble symbol, so one
       path changes every tap by ``h |S(F)| / 508``, about 1% of a 30 LSB
       path over 1,024 periods in the review's cases, not the 0.2% first
       stated.
     - serious
     - The specification states the effect with its formula and that the
       leading-edge detector's threshold must allow for it, as it must for
       the content that a converged notch removes. The integration notes
       repeat it.
     - ``owncontent`` in the release 1.1 run
       ``test=vectors,case=busy,owncontent``: a lone preamble path under a
       fixed notch with no tone, so every beat differs from its raw sum by
       the window's own projection (8.38 LSB over 8 periods); the model check
       *residue of a toneless window is its own projection*
   * - T3
     - Each notch is projected alone. Notches closer than about 13,000
       frequency LSBs (6.5 bins) overlap, so a residue is taken out twice:
       64% of it stays at 1,024 LSBs apart, and three notches 64 LSBs apart
       leave 199%.
     - serious for ``NOTCHES`` of 2 or 3
     - Not fixed. The specification states the limit. The built design has
       one notch, so the case can't arise in it. A joint solution is needed
       before more notches are built.
     - open; no test with one notch
   * - T4
     - The limit compared the tone left with the tone of a window without a
       notch, which is nearly zero for a tone that is not a whole number of
       cycles per symbol, and which saturates at 1,024 periods.
     - minor
     - The limit is now a share of the tone's amplitude times the number of
       periods. The probe also reports the rms error per tap and the error
       with the notch on and no tone.
     - ``test=vectors,case=residue,midsymbol,offgrid``; ``model/probe_residue.py``
   * - T5
     - The model and the text disagreed on when a waiting pass starts.
     - minor
     - No pass in the rule that was built.
     - not applicable
   * - T6
     - The projection does not follow the taps' ``sat_16``, so a saturated
       window gets too large a residue.
     - minor
     - The specification states the limit. Saturation needs a mean above
       32 LSB per sample over 1,024 periods.
     - release 1.1: the sticky ``cir_saturated`` flag (fifth review); the
       residue itself is still not corrected
   * - T7
     - ``cor_hunt`` and ``cor_acq`` were not stated for a window that waits
       for its pass after ``cor_sfd``.
     - minor
     - No pass. The 32-cycle wait after the last write falls under the
       existing rule for a window that waits for its regeneration.
     - ``test=vectors,case=fixed,abort``
   * - T8
     - Wording: the accuracy of the scale factor, and which event lies 131
       words after the last period's symbol word.
     - note
     - Reworded.
     - not applicable
   * - T9
     - A tone of exactly 77 cycles per symbol leaves about 0.7% of its sum
       away from the notch frequency, probably the canceller's rounding
       repeating every period.
     - note
     - None. The rms figure of the probe shows it.
     - ``model/probe_residue.py``

Fourth review
-------------

The change under review was the rule that was built and frozen at
``440e2e5``: one lane a period, projected while the window is written, and
the scale ``2^-9``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - U1
     - One lane a period is exact for a tone at the notch frequency, but not
       for content that repeats with the symbol. A preamble path lies in one
       lane, and a tone 124.8 MHz from the notch turns by a quarter between
       lanes. With 1, 2, 3 or 5 periods such content enters ``C`` up to 4,
       2, 1.33 and 1.6 times its share, and a second tone of 20 LSB at
       124.8 MHz from a notched 40 LSB tone leaves 48.8% at one period.
     - serious
     - The lanes enter ``X`` equally when the count is a multiple of 4, and
       ``X`` then equals the projection of all four lanes. Software must
       program ``CIR_SYMBOLS.count + 1`` as a multiple of 4, and the
       specification and the register map say so, with the error of a
       window that ``cor_sfd`` ends early. All four lanes in every word
       would cost about 5,600 cells, beyond what the fixed outline holds at
       the planned utilization. From release 1.3, ``STATUS`` bit 7
       (``cir_count_unaligned``) gives software the sign: it reads 1 while
       the count breaks the rule.
     - the model check *lane rotation matches all lanes on whole groups of
       four* (4 and 8 periods, and the ratios at 1, 2, 3 and 5); every bench
       case uses a multiple of 4; from release 1.3, the ``STATUS`` bit 7
       cases of ``test=ahb`` and ``test=resets``
   * - U2
     - A symbol word inside a period other than the last was undefined. The
       model cuts the period and drops its partial projection, which leaves
       11.9% of a tone 16 LSBs off at 8 periods.
     - minor
     - The specification puts such a symbol word outside its scope, as the
       model already flags it. One inside the last period is defined.
     - the model's check of every case (*Variations*); ``test=vectors,case=residue,midsymbol,offgrid``
   * - U3
     - "Less tone after the subtraction than before" fails for a notch that
       converged before the window: 0.2 LSB per tap before, 24.5 after, all
       of it the preamble's own content at the notch frequency.
     - minor
     - The rule now applies where the tone before the subtraction exceeds
       the window's own content at the notch frequency.
     - ``test=vectors,case=residue,midsymbol,offgrid``
   * - U4
     - Where ``C`` is kept, and when the sums clear, were not stated. Two
       one-period windows can both hold a residue while the first streams.
     - minor
     - The specification states that the sums clear at period 0 and that the
       regenerator takes ``C`` when it starts.
     - ``oneperiod`` in the release 1.1 run
       ``test=vectors,case=residue,midsymbol,offgrid,oneperiod``: two
       one-period windows, each ending while the window before streams
   * - U5
     - The two-notch limit was understated: it is the other notch's residue
       times the phasors' overlap, 0.3 still at 13,000 LSBs apart.
     - note
     - Restated. The built design has one notch.
     - open; no test with one notch
   * - U6
     - The window's own content and saturation lacked figures.
     - note
     - The specification gives them. Its first figure for a 30 LSB path
       over 1,024 periods, about 1,000 LSB rms per tap, was three times too
       high and now reads about 340 LSB rms, with ``S(F)`` taken from word
       ``S_i + D``.
     - the model check *residue of a toneless window is its own projection*;
       ``owncontent`` in the release 1.1 bench (8 periods)
   * - U7
     - The scale ``2^-9`` leaves 1.4%. ``X + (X >> 6)`` would leave 0.2% for
       one adder.
     - note
     - Kept as built. The 1.4% is stated as part of the 5% limit.
     - ``test=vectors,case=residue,midsymbol,offgrid``

Fifth review
------------

The change under review was the sticky ``cir_saturated`` flag of release 1.1
(``STATUS`` bit 6 and its enable), given as its specification text and its
RTL patch, with the requirements and the plan. The reviewer also checked the
crossing and the reset behaviour in a simulation of the patched crossing and
register file with stand-in synchronizers. The bench cases are in the
patched testbench of release 1.1 (``make eco-sim``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - Bit 6 set, then ``core_rst_n`` falls during a ``STATUS`` read.
       ``core_ready`` reads 0 at once, but the flag clears at the next
       fabric edge, so the read returns ``0x40`` against "reads 0 while
       ``core_ready`` is low". Bits 1 and 3 of release 1.0 do the same.
     - minor
     - Bit 6 is read through ``core_ready``, like bits 0 and 2. The
       specification now states the one-cycle case for bits 1 and 3, which
       stay as released.
     - ``test=saturation``, core reset swept over a fabric period
   * - V2
     - An abort does not stop the words already in the accumulator. A
       window that saturates on one of the last four words before
       ``cor_hunt`` acts sets the bit, which "adds written before the
       abort" did not say.
     - minor
     - The specification gives the last word added: the one in the input
       register in the cycle in which ``cor_hunt`` acts.
     - ``test=saturation``, abort on the last word and one word later
   * - V3
     - After such an abort ``cir_busy`` falls before the last adds, so a
       status transfer can carry ``cir_busy`` = 0 without the saturation,
       and software that waits for ``cir_busy`` reads bit 6 as 0.
     - minor
     - The specification states that bit 6 can rise up to one status
       transfer (about 130 ns) after ``cir_busy`` reads 0. ``cir_busy``
       keeps its released meaning.
     - ``test=saturation``, order of the two bits after an abort
   * - V4
     - The delay bound counted from "the core cycle of the add", which a
       testbench cannot see at the ports.
     - minor
     - The bound now counts from the ``core_clk`` edge that samples the
       word: 12 core plus 11 fabric cycles to the bit, and one fabric cycle
       more to ``irq``.
     - ``test=saturation``, every saturating add measured
   * - V5
     - "Lands in the same fabric cycle" as a W1C write could not be placed
       from the ports.
     - minor
     - The specification defines the landing as the last fabric cycle
       before a read would first return the bit, and a W1C in that data
       phase leaves it set. The RTL already did so.
     - ``test=saturation``, W1C swept across a landing
   * - V6
     - The bound was loose by one fabric cycle to the bit and rounded
       207.3 ns down.
     - note
     - Restated from the sampling edge and rounded up (240 ns), for both
       domains out of reset and ``core_ready`` high.
     - ``test=saturation``
   * - V7
     - The text did not say which windows can saturate. With the reset
       count of 63 the taps stay within 8,192 of zero.
     - note
     - The specification gives the reachable windows: 257 periods or more,
       and ``CIR_SYMBOLS.count`` 259 as the first count under the
       multiple-of-4 rule.
     - ``test=saturation`` and ``test=vectors,case=saturation`` use 260
       periods
   * - V8
     - After a fabric reset alone, saturations during the reset always show,
       not only "can", and no limit was given.
     - note
     - The specification says they will show, within 7 fabric cycles plus
       the bound after ``fab_rst_n`` rises.
     - ``test=saturation``, fabric reset alone in mid-window
   * - V9
     - A release 1.0 driver that writes all ones to ``IRQ_ENABLE`` and
       clears ``STATUS`` with ``0x0A`` now gets an interrupt that it never
       clears.
     - minor
     - The register map states that bits without a field must be written 0,
       and the integration notes name the new enable for driver owners.
     - ``test=saturation``, all-ones enable
   * - V10
     - The ten new flops had no stated place in the scan chains.
     - note
     - The ECO stitches each into a chain of its own clock, ahead of the
       nearest flop of that chain.
     - scan shift simulation of both ECO layouts
   * - V11
     - The overflow taps load the lane adders' top bits, which also drive
       the saturation select of the tap write data.
     - note
     - No change. The new flag flops take one cycle each and join a cycle
       later.
     - sign-off slack of both ECO layouts: the worst path of every mode and
       corner ends outside the new logic, so every new path has more slack
   * - V12
     - The flag is the new top bit of the held status data. A crossing rule
       that named held bits by index would miss it.
     - note
     - The crossing rules name the held buses whole.
     - sign-off crossings of both ECO layouts
   * - V13
     - Found by the bench after the review. At a core reset ``STATUS`` bit 6
       reads 0 at once, but ``irq`` stayed high one fabric cycle more than
       after a W1C, because it was registered from the ungated flag.
     - minor
     - The flag's term of ``irq`` is gated with ``core_ready`` too, and the
       specification states that ``irq`` follows the bit one fabric cycle
       later on both edges.
     - ``test=saturation``, core reset swept over a fabric period

Sixth review
------------

The change under review was the *Release 1.2* section of the physical design
guide (shared ties, spare cells, area recovery, the register tree limit and
the edge VDD straps), with the requirements and the plan. The cases were
worked by reading and arithmetic only, from the figures of the documents and
the kit's slow and fast cell libraries. No layout, timing run or simulation
was made, so every figure below is an estimate.

Some cases held. A tie shared by the RESET_B pins of flops in one chain
changes nothing in shift, capture or reset, because those pins are constant
in every mode. An unused spare flop reads 0 from power-up, through a core
reset, in shift and in a four-state simulation. The grid gives the stated 56
clusters (A) and 50 (B) when a cluster's whole row must be clear. The static
drop at the north and south corners stays small, since the rows above the
last TopMetal2 VDD strap, 82 um from the north core edge in A, add about
0.1 mV.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - Tie groups can break the placement stage's own 45 um bound. A group
       grows from one load to loads within 30 um of it, and its tie moves to
       the median of the loads. With the first load at (0, 0), one load at
       (-30, 0) and six at (15, 15), the median is (15, 15), 60 um
       (Manhattan) from the load at (-30, 0). At a memory pin edge the tie
       can't stand nearer than the keep-out and the three capture rows
       (26.3 um), so a group spanning 30 um along the edge puts it up to
       56 um from a pin. The stage then fails instead of splitting the group.
       Whether the spare cells' tied pins join such groups is not stated.
     - minor
     - Groups form within 30 um of their first load (20 um along a memory edge,
       with no two pins of a group closer than 2 um), a load farther than 52 um
       from the tie's place waits for a later group, and the bound is 60 um,
       since a memory pin's tie stands beyond the keep-out and four capture
       rows, about 31 um from the pin edge. The spares keep their own ties.
     - placement stage's tie check and the floorplan check on both release 1.2
       layouts (farthest load 47.0 um in A, 46.6 um in B)
   * - W2
     - Relocated spare clusters land in the read-data capture rows. The
       counts of 56 and 50 come out only if a cluster's whole row
       (36.96 um) must clear the memories and keep-outs, which the rule does
       not say. No cluster fits in a slot, which is 30.3 um wide between
       keep-outs. With that rule 15 clusters in A and 18 in B move 10 to
       31 um into the three rows next to a pin edge: above ``u_psd``
       (y 248), under ``u_cir1`` and ``u_cir3`` (y 211), under ``u_snap`` in
       A (y 661) and under the FFT banks in B (y 663). Those rows hold the
       capture flops, centred on their pins within 45 um.
     - minor
     - A cluster takes one whole stretch of a row, clear of the keep-outs and
       of the capture rows (now four, and one row more). The counts stay 56 and
       50, and the farthest row point is 289.7 um (A) and 286.0 um (B) from a
       cluster.
     - floorplan check (spares clear of the keep-outs, coverage) and the read-
       data capture check of the placement stage on both release 1.2 layouts
   * - W3
     - A metal-only change that puts a spare 2:1 mux and flop on a
       register-to-register path costs more than the slack that area
       recovery leaves. At the section's 40 fF per grid pitch, 300 um of
       wire is about 60 fF. In the kit's slow library (input slew 0.1 ns)
       ``sg13g2_mux2_1`` takes 0.45 ns into 65 fF, and a gate of the path
       that now also drives the leg to the cluster slows by about 0.2 ns
       (``sg13g2_buf_1``: 0.22 ns into 23 fF, 0.40 ns into 65 fF). The mux
       adds about 0.7 ns at 300 um and 0.45 ns at 200 um, against paths
       that recovery leaves at 0.45 ns at global route and about +0.3 ns at
       sign-off. The spare flop's clock-to-output is 0.57 ns into 65 fF
       against 0.39 ns into 23 fF. On a net that already has 8 loads, the
       cluster's one buffer must take over an existing load, which then
       makes the round trip as well, and no buffer is left for the return
       leg. The flop's RESET_B is tied low and the cluster has no tie-high,
       so releasing it takes an inverter or a leaf of the reset tree, whose
       leaves are also full. Hold at the fast corner is not at risk, since
       the legs add delay, and the flop on a balanced leaf lands within the
       register spread.
     - serious
     - Each cluster gains a second ``sg13g2_buf_4`` and a ``sg13g2_tiehi``,
       which frees the spare flop's reset. The cost of a metal-only change was
       measured, not estimated, and is stated in the physical design guide
       (*Metal-only changes*) and the integration notes. The bound stays 300 um
       over every row, the slots included.
     - ``make spare-trial`` on both release 1.2 layouts: a mux and a flop in
       front of a register from the nearest cluster (116 and 73 um) and a far
       one (252 and 300 um), clean in routing, limits and hold, setup lost
       0.33 to 0.87 ns
   * - W4
     - The mix follows release 1.1's change, but that change could not be
       made from the spares. At a point of the logic a median of 5 clusters
       lie within 300 um, and at worst 1. Ten flops at one place therefore
       take clusters a median 429 um (A) and 444 um (B) away, and up to 827
       and 859 um. Release 1.1 also added three ``fab_clk`` registers and
       AND-OR gates, while every spare flop is on ``core_clk`` and the mix
       has no AND-OR gate.
     - minor
     - Not changed. The physical design guide and the integration notes state
       that the spares serve about one flop and a few gates at a place and none
       is on ``fab_clk``, so a change the size of release 1.1's still needs the
       base layers.
     - stated only; the floorplan check reports the coverage
   * - W5
     - A spare flop that a metal-only change uses stays outside the chains,
       whereas release 1.1 made every new register a scan flop in a chain of
       its clock. In capture its state is not set by the tester, so its
       fan-out is unknown to the patterns and its fan-in is not observed.
       The statement that all flops are scan flops (*Scan*) no longer holds
       even while the spares are unused, and the scan target check meets 56
       non-scan flops (50 in B).
     - minor
     - Not changed, to save 813 um2 (A) and keep the chains as they are. The
       integration notes state that a used spare flop stays outside the chains.
       The floorplan check counts the spare flops apart from the scan flops.
     - floorplan check (scan flops 4,575 of 4,575, spare flops apart); scan
       shift simulation on both release 1.2 layouts, 8 of 8 chains
   * - W6
     - Could not be settled from the documents. Each layout gains 56 flops
       with D and RESET_B tied low and Q open, 392 gates with tied inputs
       and open outputs, and 112 ties (50, 350 and 100 in B), none of them in
       the RTL. The documents do not say how sign-off's equivalence check
       takes registers without a counterpart, how its design checks take
       unloaded outputs and constant nets, whether the CI flow's
       unconstrained-endpoint check counts a flop whose D is constant, or
       how the cell growth check counts the spares.
     - minor
     - Settled by the whole sign-off runs, which needed no entry for the
       spares: equivalence, structure, crossings and the gate-level simulation
       pass with them in the final netlist. The cell growth record classes them
       as spare logic and spare ties.
     - whole sign-off runs of both release 1.2 layouts; four-state reset
       simulation of both final netlists (2 of 2 each); cell growth record
   * - W7
     - The 0.45 ns recovery margin rests on one path per revision. Recovery
       takes every path above the margin down towards it, so sign-off's
       slack becomes the least, over many endpoints, of 0.45 ns plus each
       endpoint's own change from global route to sign-off. On the worst
       path of release 1.1 that change was +0.08 ns (A) and -0.13 ns (B). In
       B it was +0.095 ns from global route to the flow's final report and
       -0.225 ns from there to sign-off, so an endpoint that loses 0.03 ns in
       detailed routing instead of gaining ends below the +0.2 ns floor. The
       floor is not a target of any check, so a layout at +0.1 ns would
       still pass.
     - serious
     - The setup slack of sign-off at the slow corner in ``func`` must be at
       least +0.2 ns, as a goal of both release 1.2 configurations. A repair
       stage on the routed layout repairs setup to 0.45 ns on extracted wires,
       and the flow holds every edge to 1.2 ns from global routing on, because
       weak drivers on long nets had put revision B at -0.018 ns in sign-off
       against +0.500 ns in the flow. No endpoint comparison table was made.
     - whole sign-off runs of both release 1.2 layouts (goal on setup slack)
   * - W8
     - Recovery may size any cell down, and nothing keeps it off the delay
       cells of hold repair or the memory inputs. By function a delay cell
       is a buffer. ``sg13g2_dlygate4sd3_1`` takes 0.71 ns at the slow corner
       into 23 fF and ``sg13g2_buf_1`` 0.22 ns, while a memory input must
       hold up to 1.08 + 0.05 - 0.8 = 0.33 ns after the launching edge.
       Removing a setup buffer also speeds the branch that it isolated, and
       raises the slew at the memory address pins, already the worst of the
       block (0.347 of 0.595 ns). The hold repair after recovery puts delay
       back on paths left at 0.45 ns and is not said to keep that margin,
       and the gain read at global route may be taken before it.
     - serious
     - The hold cells and the drivers of memory inputs are held through area
       recovery, and hold is repaired after it within the 0.45 ns setup margin.
       The recovered area is read after that repair.
     - whole sign-off runs of both release 1.2 layouts (hold at every corner,
       slew and capacitance limits)
   * - W9
     - The 0.08 ns limit and the expected spread contradict each other. If
       the limit also bounds what routing adds, the expected routed spread
       of 0.085 to 0.095 ns breaks it. If it bounds only the tree, a tree at
       0.079 ns plus the 45 to 50 ps that routing added in release 1.0 gives
       0.124 to 0.129 ns, over the clock report's 0.10 ns, and the 20 ps in
       hand holds only if routing adds nothing. Whether the spare flops
       (1.3% more sinks, placed on a grid instead of with the logic) count
       in the spread is not stated.
     - serious
     - The limit of 0.08 ns held the tree to 39 to 68 ps, but routing still
       added up to 60 ps. The routed repair stage balances the register tree on
       extracted wires, with the memory clock pins off it, and the spread is
       taken over every register, the spare flops included, since a change may
       use them. The clock report fails a spread above 0.10 ns. Sign-off's
       clock skew is a goal of at most 0.10 ns in A and is recorded without a
       bound in B, where three attempts left it at 0.106 ns.
     - clock report on both release 1.2 layouts (0.088 ns in A, 0.099 ns in B
       at the slow corner, on sign-off's extraction); sign-off's clock skew
       (0.090 ns in A, 0.106 ns in B, open)
   * - W10
     - The memory lead keeps its aim of 0.90 ns while the register tree under
       it changes. In release 1.0 the latest memory pin in the clock report
       led by 0.085 ns (A) and 0.084 ns (B) more than the tree stage's mean
       (0.936 against 0.851 ns and 0.986 against 0.902 ns). A chain that
       lands on the aim therefore gives about 0.985 ns at the worst pin,
       and B was 14 ps inside 1.0 ns. A tree with a tighter limit, more
       buffers and 56 more sinks needs to widen that step by only 15 ps to
       fail the clock report.
     - serious
     - The aim stays 0.90 ns. After the routed balance one cell of the delay
       chain is removed or swapped so that the lead comes back near the aim,
       timed at the slow corner with sign-off's extraction, and the clock
       report judges the lead at every memory clock pin.
     - clock report on both release 1.2 layouts (0.920 to 0.942 ns in A, 0.862
       to 0.883 ns in B); memory input hold in the whole sign-off runs
   * - W11
     - The section says that every row is within 103.2 um of a VDD strap and
       105.6 um of a VSS strap. That holds only near the edges. Between two
       inner straps of one net, 302.4 um apart, a row is 151.2 um from
       either (x 418.08 um for VDD, x 266.88 um for VSS), so a floorplan
       check with those bounds fails every layout. Every row is within half
       a pitch of a strap of each net, which is what matters. The mean-load
       estimate at the west rail end falls from 1.95 to about 0.38 mV (a
       stack carrying 16 uA and 50.4 um of rail), under the 1.03 mV in the
       middle, so the expected drops hold as estimates.
     - minor
     - The bound is half a pitch, 151.2 um, for both nets, judged in the rows
       within half a pitch of either core edge. The worst row over the whole
       core is reported as well (171.4 um to VDD and 223.7 um to VSS where
       straps end over memories, as in release 1.0).
     - floorplan check on both release 1.2 layouts; static IR drop in the whole
       sign-off runs
   * - W12
     - Release 1.2 is not a drop-in abstract. The integration notes leave
       TopMetal1 between the block's straps free for the chip and obstruct
       it only where the straps run. The new straps at x 60.48 and
       2,579.52 um (4 um wide) lie in TopMetal1 that release 1.1 left free,
       west of the first VSS strap (115.68 um) and east of the last
       (2,534.88 um). Chip straps or fill placed there would short to them
       or break spacing, although ports, pins and outline are unchanged.
     - serious
     - The view comparison names every obstruction rectangle added or removed,
       and the integration notes list the two new straps and the moved slot
       strap as obstructions that the chip must keep clear.
     - ``make r12-compare-views`` on both revisions (pin file the same, three
       TopMetal1 rectangles added and one removed)
   * - W13
     - A tighter register tree, a new delay chain and the spare sinks move
       the register mean insertion delay (1.572 ns in A and 1.556 ns in B at
       the slow corner, which release 1.1 kept within 1 ps). Port budgets
       count from that mean and the chip's tree must allow for it, so a
       shift of some tens of ps retimes every port at the chip. The section
       gives no bound.
     - minor
     - The new means are given in the integration notes, on the extraction that
       sign-off uses: 1.592 ns in A and 1.464 ns in B at the slow corner,
       against release 1.1's 1.586 and 1.569 ns on the same extraction, with
       the advice to take the views of release 1.2 whole. Revision B's mean
       moved by 0.105 ns, because one delay cell of the chain was taken out to
       keep the memory lead in its window.
     - clock report on both release 1.2 layouts
   * - W14
     - From release 1.1's 50.6% and 56.4%, the tie saving (24,500 um2), the
       spares (7,824 and 6,985 um2) and recovery (5,000 to 10,000 um2) give
       666,000 to 671,000 um2 in A (48.7% to 49.0%) and 667,000 to
       672,000 um2 in B (54.2% to 54.6%). The 55.5% target of revision B
       appears in no other document, and the half point in hand matches 55%
       (0.4 points), not 55.5% (0.9). Revision A ends 1.0 to 1.3 points
       under the requirements' 50% in the same outline, and the documents
       do not give the band that the floorplan check holds. The table gives
       revision B 4,197 ties in release 1.1, against its 4,198.
     - minor
     - Revision B's target stays 55.5%, the target of this release, and its tie
       count is 4,198. The floorplan check keeps its band of 3 points about 50%
       (A) and 55.5% (B).
     - floorplan check; utilization of the final databases (49.7% in A, 54.9%
       in B)
   * - W15
     - Release 1.2 stitches release 1.1's ten registers by location with the
       rest. With seven on ``core_clk`` and three on ``fab_clk``, chains 0 to
       6 hold 4,202 flops, 600 or 601 each, and chain 7 holds 373. *Scan* and
       the integration notes still give 599 or 600 and 370, and a load of
       601 flops takes 24.04 us.
     - note
     - The integration notes give the chains of release 1.2 (600 or 601 core
       flops each, 373 fabric flops).
     - scan shift simulation on both release 1.2 layouts, 8 of 8 chains

Seventh review
--------------

The change under review was the *Release 1.3* section of the physical design
guide as first written, a metal-only change that adds ``STATUS`` bit 7
through spare cells, with the requirements, the register map, the
integration notes, the plan and the RTL patch. The cases were worked by
reading and arithmetic, from release 1.2's final netlists, layouts,
parasitics and timing reports and the kit's slow and fast cell libraries,
with the read-data logic of the final netlists evaluated from the cells'
Liberty functions. No layout, timing run, simulation or equivalence check was
made for the review, so every delay, slew and capacitance of the change below
is an estimate; the release 1.2 figures are read from its reports. The
planning script itself was not read for the review.

Some cases held. A ``STATUS`` read in the transfer right after a
``CIR_SYMBOLS`` write sees the new count in the gate change as in the RTL,
because both read the same ``cir_symbols`` and ``data_addr`` registers through
logic without a register. The ``STATUS`` decode (``u_regs._0067_``) equals
``data_addr == 3`` at all 1,024 word addresses, and the old bit 7 is 0 there
and equals the RTL's bit 7 at every other address. The read path of bit 7
keeps about +2.7 ns of setup at the slow corner in both revisions, and hold
at the fast corner stays about +0.37 ns on the new paths. The spares are not
flops, so no chain changes; the count nets are chain links, and the longer
wire only helps shift hold. After a fabric reset every new node is known.
The cluster's tie cells drop from 8 and 7 loads to 4 and 5, and no spare
input is left open. The touched nets end with at most 6 loads against the
limit of 8. The decode toggles at most once a transfer, a few microwatts.
Glitches on ``ahb_hrdata[7]`` while ``ahb_hready`` is low fall outside any
data phase that a master samples.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - X1
     - The planned NAND2 makes bit 7 from inverted count bits. Bits 0 to 5
       of ``CIR_SYMBOLS`` reset to 1 and ``sg13g2_sdfrbpq_1`` has only a
       clear, so synthesis stores them inverted: in both revisions'
       release 1.2 netlists ``u_regs._0005_`` and ``u_regs._0006_`` carry
       ``~count[0]`` and ``~count[1]``, and the read-back and the D logic
       invert them again. The NAND2 of these nets is ``count[0] |
       count[1]``. A write of 63 and a ``STATUS`` read return bit 7 at 1
       where the RTL returns 0, a write of 64 returns 0 where the RTL
       returns 1, and after every fabric reset the bit reads 1 against the
       specified 0. The planning script's check works on the nets it chose,
       so it passes, and the four-state simulation sees a known value.
     - serious
     - The flag is made as ``~(q0 | q1)`` by the cluster's NOR2, inverted by
       its ``inv0`` into mux A1: the same nets, three spares. The script
       tells each register's polarity from the ``CIR_SYMBOLS`` read-back and
       its reset value, and evaluates the chosen spares from their Liberty
       functions against ``~&count[1:0]`` on the register values. A NAND2 of
       the existing inverters' outputs was not taken, since one of them has
       Metal5 wire in revision A.
     - ``make spare-eco-fault`` (the first plan fails on the flag); the
       equivalence check of both final netlists against the release 1.3 RTL
       and the gate-level bench runs in the release 1.3 sign-off runs
   * - X2
     - The section says that the decode and the count nets lose only a few
       picoseconds. In revision B the decode's ``sg13g2_nor3_1`` gains about
       150 um of wire and the mux S pin: its load goes from about 25 to 55 to
       62 fF at the slow corner, its rising delay from 0.54 to 0.96 to
       1.05 ns and its rising slew from 0.54 to 1.10 to 1.23 ns, against the
       1.2 ns edge bound of the release 1.2 flow. In A the slew is 0.76 to
       0.81 ns. The count registers' clock-to-output grows from about 0.37
       to 0.47 to 0.49 ns. The decode also feeds the read of ``STATUS`` bits
       1, 3 and 6 and the clear decodes, which keep about 2.9 ns.
     - minor
     - The section gives the added load, delay and slew, and states that
       sign-off holds the touched nets to the library's limit while the flow's
       1.2 ns bound, which rewiring cannot meet by sizing, is reported but not
       enforced. No nearer cluster exists in B; the next lies 233 um from the
       decode's driver.
     - sign-off's slew, capacitance and fanout checks and slow setup on both
       release 1.3 layouts
   * - X3
     - The port budget of the section is wrong: with 0.39 ns of setup
       uncertainty the block keeps 13.0208 - 6.5 - 0.39 = 6.13 ns from the
       mean ``fab_clk`` arrival, as the integration notes give, not 6.52 ns.
       Port delays count from the mean register clock arrival, so the clock
       latency neither comes off the budget nor adds to the new paths' hold,
       which is the launching register's offset from the mean, its
       clock-to-output and the logic, less 0.05 ns: about +0.37 ns at the
       fast corner.
     - minor
     - The section gives 6.13 ns and the expected slack of bit 7 from release
       1.2's +2.974 ns (A) and +3.266 ns (B) less about 0.26 ns (A) and 0.40
       to 0.50 ns (B).
     - sign-off's port budgets, slow setup and fast hold on both release 1.3
       layouts
   * - X4
     - The section names three layer checks but not the antenna check of the
       new branches. The clusters hold no diode, so a fault can only be
       repaired by rewiring within Metal4. The longest new branch (to
       ``count[1]``, about 170 um in A) at 0.2 um width is about 34 um2 of
       metal, against 200 times the gate area of the input it reaches.
     - note
     - The section names the antenna check and rewiring to Metal4 near the gate
       as the only repair.
     - sign-off's antenna check on both release 1.3 layouts
   * - X5
     - The section does not say which views change. The pin file and the LEF
       should stay, since the net from the output buffer to the port is
       unchanged; the netlist, parasitics, GDS and timing models change, and
       the slow ``ahb_hrdata[7]`` arc grows by about 0.26 ns (A) and 0.4 to
       0.5 ns (B).
     - note
     - The section lists the views that change, and the views are compared
       with release 1.2's.
     - ``make r13-compare-views`` on both revisions

Eighth review
-------------

The change under review was the *Release 1.4* section of the physical design
guide as first written (clock gates in front of the register groups that load
rarely, with the spare flops behind gates of their own), with the
requirements, the specification, the register map, the clock tree and spare
scripts of the flow, the constraints, release 1.3's RTL and the kit's cell
libraries and models. The cases were worked by reading and arithmetic; no
tree, layout, simulation or equivalence check was run for the review.

Some cases held. An enable that changes in the cycle before a capture opens
the gate for exactly that capture, because the latch holds what it saw while
the clock was low. A core reset with the fabric running leaves the crossing's
words in their asynchronous resets, and a transfer in the first cycle after
the reset opens its gate as any other. The memory wrappers' ``read_issued``
flops have no reset, but they are known after the first clock edge in reset,
before any gate behind them matters. The ping-pong switch of the CIR banks
changes only which bank's capture gate opens. The crossing's capture words,
gated on the synchronized request, fit sign-off's qualified scheme. The
enables checked against the RTL (notch ``held``, search ``entry`` and
``previous``, regenerator ``coef``, CIR ``period``) cover every load of
their registers.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Y1
     - Revision B's memory lead can't take up the gates' delay. The delay
       chain in front of the register tree is one ``sg13g2_dlygate4sd1_1``
       (about 0.33 ns at the slow corner) and the lead after the tree is
       0.902 ns, so without the chain it is about 0.57 ns. If the tree
       delays the free flops to match the gated ones by 0.45 to 0.55 ns, the
       lead starts at 1.02 to 1.12 ns before any chain cell. The chain can
       only delay the registers, and the tree stage stops above 1.0 ns.
     - serious
     - The tree stage of release 1.4 delays the memory branch as well: where
       the lead without a chain lies above the aim, delay cells go between the
       port and the memory branch's root, the one that comes nearest 0.90 ns
       at each step, before the lead is checked against its window.
     - the tree stage's lead check and the clock report in both revisions
   * - Y2
     - The plan relies on the tree builder to hold gated and free flops
       within its 0.08 ns bound. The gate's ``GCLK`` takes 0.22 to 0.29 ns
       at the slow corner and 0.10 to 0.15 ns at the fast one, so a tree
       balanced at one corner is off at the other, and the project's notes
       on the tools report gated branches balanced to 133 ps on a small
       block and 270 to 330 ps at 17,000 cells. Release 1.3 already sits at
       0.090 to 0.106 ns. The same offset would hurt the port registers
       behind ``u_gate_out`` and hold on scan paths from a free flop into a
       gated one at the fast corner.
     - serious
     - The tree stage reports the register spread with the gates in place,
       and the layout is judged there before routing. If the spread exceeds
       the bound, the tree builder is allowed to copy the gates so that each
       copy drives one leaf cluster of at most 8 flops, which makes a gate
       stand where a leaf buffer stood. The routed balance of release 1.2
       then works on gated and free sinks alike.
     - the tree stage's clock report; sign-off's clock skew, port skew and
       hold in ``shift``; the scan shift simulation
   * - Y3
     - A spare flop behind its own gate sits one ``sg13g2_lgcp_1`` delay
       (about 0.18 ns at the slow corner) behind the tree point that is
       balanced, if the tree takes the gate's ``CLK`` as its sink. The 56
       (A) and 50 (B) spare flops count among the registers of the clock
       report and of sign-off's skew, so that alone would break 0.10 ns, and
       a later metal-only change would inherit the offset. ``tie1`` now
       drives exactly 8 loads, the fanout limit.
     - serious
     - The tree stage's clock report gives the spare flops' arrivals apart.
       If they lie outside the register spread, the spare gates are dropped
       and the spare flops are clocked from the register tree as in release
       1.2. A metal-only change that opens a gate removes a load from
       ``tie1``.
     - the tree stage's clock report; sign-off's clock skew
   * - Y4
     - The enable budget takes the gate's setup as 0.10 to 0.15 ns and OCV as
       0.08 ns. The slow Liberty gives 0.15 to 0.25 ns of setup at the
       expected slews, and 5% on both the launch and the capture path up to
       0.14 ns. The ``cor_tap_ready`` figure leaves OCV out (3.23 ns, not
       3.47), and the AHB figure takes a clock-to-output where an input has
       none, while ``fab_clk``'s whole tree is only 0.43 to 0.53 ns deep.
     - minor
     - The budgets are given with the Liberty figures and two-sided OCV. The
       tap link's gates open on registered terms only (``skid_valid |
       take`` and ``take``), and the registers keep their own enables, so no
       port path ends on a gate.
     - sign-off's gating checks at the slow corner and the port budgets
   * - Y5
     - The clock network goal of 7.5 mW in A is below what the plan's own
       table allows: 8.70 - 2.0 + 0.17 + 1.0 = 7.87 mW, and about 8.0 mW
       with the spare gates, which fall in the clock network. The saving
       table also adds to -11.78 mW at best, not -11.6.
     - moderate
     - The goals are taken from the table: the clock network at most 8.0 mW
       (A) and 7.3 mW (B), the workload at most 50.7 mW (A) and 50.1 mW (B).
     - sign-off's power by group on the workload
   * - Y6
     - No model of the gate is planned for lint and simulation. The kit's
       Verilog model of ``sg13g2_slgcp_1`` drives its ``delayed_*`` nets only
       from its specify block, which the project's simulations switch off,
       and the lint run has no view of the cell. Synthesis must also keep an
       instantiated cell that the kit marks ``dont_use``.
     - moderate
     - The project's simulator, run with the timing blocks off, connects the
       kit model's ``delayed_*`` nets to the pins, so the kit's model serves
       the RTL and netlist simulations as it stands: a trial with the enable
       and the test enable raised in turn passed exactly the clock edges of
       the open cycles. The lint run gets a port shell of the cell.
       Synthesis keeps the instantiated cells with a warning, and the
       synthesized netlist is checked to hold every ``u_gate_*`` cell.
     - the release 1.4 bench runs, the gate checks, lint and the netlist's
       gate count
   * - Y7
     - The counts disagree. The gate table holds 43 gates, not 42, in front of
       2,027 bits (44% of the flops), not about 2,160, and the saving table's
       bit counts do not match it. Without the hold multiplexers utilization
       falls about 1.9 points (A) and 2.1 (B), not 3.5.
     - minor
     - The counts are corrected.
     - the synthesized netlist's counts
   * - Y8
     - The CIR, FFT and residue groups load in 0.46 to 0.49 of the workload's
       cycles by estimate, against a rule of under half, and a longer
       accumulation would leave them open in most cycles.
     - minor
     - They keep their gates. A gate open in 90% of cycles still saves 32 x
       5.6 uW x 0.1 = 18 uW against its own 3 to 4 uW, so none costs power
       unless it never closes. The load fractions are measured on the
       workload by the breakdown.
     - the breakdown's load fractions; sign-off's power on the workload

Ninth review
------------

The change under review was the *Release 1.5* section of the physical design
guide as first written (release 1.4's clock tree built anew without skew on
purpose, the tree's double-spacing rule above the registers, clock wire
values fitted to release 1.4's clock nets and every cut layer's resistance in
the flow's extraction), read with the *Release 1.4* section that it builds
on, the requirements, the specification's locked limits, the constraints of
both modes, release 1.5's sign-off configurations and the flow scripts that
the section relies on. The cases were worked by reading and arithmetic and
then checked on layouts. Release 1.4's layouts are those of run r14_record,
with the cause report of ``make r15-cause``. Release 1.5's layouts are those
that the flow variant ``RELEASE=1.5`` had made before the review, with their
stage reports and logs. On them the review ran, without changing them, the
project's clock arrival script (``flow/clock_arrivals.tcl``) at the tree
stage, the global route, the routed layout and the final layout, the last two
extracted again with every cut layer's resistance, and the cause report built
from those arrivals. It also ran a timing session for the gating checks, one
for the spare flops with their gates opened by case analysis, and a power
report at the typical corner with the timing tool's default activity, each
on release 1.4's layouts as well. A whole sign-off run of release 1.5's
layouts was still going during the review. Its timing at every corner had
been written and is quoted below as sign-off's, but its power, IR drop and
verdict had not, so the clock power below is an estimate and the power and
IR drop goals were not checked. No layout or sign-off run was started for the
review.

Some cases held. The clock nets keep Metal2 to Metal5, and no net is pushed
onto a layer that the memories or the straps close. Over a memory only
Metal5 is open, between the memory grid's 2 um straps at a 30 um pitch, and
the routes show that the rule fits there. Global routing overflowed 2 (A)
and 1 (B) gcell edges, as release 1.4 did (3 and 0), the router left no
violation, and 9.7 um of the rule next to pins became taper on 3 nets in A.
The rule took 269 (A) and 340 (B) nets, as planned. Hold at the fast corner
after the balance at the slow corner reads +0.091 ns (A) and +0.075 ns (B)
in sign-off's timing, now at memory data inputs, and slow setup in ``func``
reads +0.320 and +0.358 ns against the 0.2 ns goal. The spare gates hold.
The tree builder clocks each spare gate one gate delay (0.149 to 0.179 ns at
the slow corner) ahead of the registers, so that with every gate opened the
spare flops arrive within 1.910 to 1.976 ns in A (registers 1.906 to
2.000 ns) and 1.752 to 1.838 ns in B (registers 1.758 to 1.869 ns). The new
reading of the technology LEF finds all seven cut layers, the finishing
stage saves them in its database, and the views inherit them from it. The
flow's final register spread now lies 4 to 6 ps under sign-off's (0.094
against 0.098 ns in A and 0.111 against 0.117 ns in B at the slow corner),
where release 1.4's final report read 7 to 20 ps under. The clock power of
the spaced rule stays inside its goal by estimate. At the typical corner with
the default activity the clock network rises from 8.31 to 8.50 mW in A and
from 7.74 to 7.78 mW in B, because the rule's 8% (A) and 3% (B) less
switching power is outweighed by the internal power of larger tree cells (279
``sg13g2_buf_8`` and 49 ``sg13g2_buf_16`` in A, against 82 and 22). Added to
release 1.4's 7.16 and 6.50 mW, that gives about 7.35 and 6.54 mW against
goals of 8.0 and 7.3 mW. A rule of double width, which the plan does not
take, would raise the wire capacitance instead. The ports, pins, pin order
and outline are release 1.3's, because release 1.5's placement is release
1.4's DEF to the byte and release 1.4's was held to release 1.3 by sign-off's
frozen check. The plan's own figures were reproduced where the layouts allow
it. The tree stage's spread falls from 0.114 to 0.070 ns in A and from 0.084
to 0.078 ns in B, sign-off's register mean in A grows by 0.31 ns, and the
tree stage predicts A's routed arrivals with a standard deviation of
0.016 ns.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Z1
     - Revision B misses the 0.10 ns skew goal with every measure of the plan
       in place. Its tree stage reads 0.078 ns, and the tree builder itself
       warns that routing may add 51.8 ps. Routed, the branches beside the
       memory channels move most again (``u_fft1`` captures +0.162 ns,
       ``u_detector`` peaks +0.155, ``u_fft0`` captures +0.141 and
       ``u_cir2`` captures +0.127 at the slow corner, against +0.063 for the
       regenerator's ``coef`` group), the spread reaches 0.177 ns (release
       1.4: 0.159), and the routed balance stops at 0.111 ns in the flow and
       0.117 ns in sign-off. Metal5 still carries 44% of the clock wire (64.7
       of 147.1 mm). The branch moves span 0.099 ns, as in release 1.4
       (0.103). In A they span 0.065 ns against 0.118, and the same measures
       suffice there.
     - serious
     - Before the layout of record the plan needs a measure aimed at the
       trunk over the memories in B, such as upper levels kept in the channel
       and off the memory footprints, or a trunk of the flow's own along the
       channel with the tree builder's branches below it, judged by B's cause
       report (``make r15-clock``). If B stays above 0.10 ns after three
       well-founded attempts, the goal goes into ``signoff/pending`` with its
       figure.
     - run r15_record (revision B ``SIGNOFF OPEN`` at 0.1175 ns), the pending
       row ``nbis-r15-revb:goals:clock_skew_ns`` and the attempts and trials
       in the run record, *Release 1.5*, *Clock skew*. Upper levels kept off
       the memories were tried as trunks on Metal2 and Metal3 (0.129 ns in B,
       2.2 ns of insertion); a trunk of the flow's own was not tried, because
       the tree builder does not balance gated branches below a fixed trunk.
       Still open
   * - Z2
     - The routed balance is judged at the slow corner alone, and the clock
       report holds the spread to 0.10 ns only there, but sign-off's
       ``clock_skew_ns`` takes the largest spread over every corner, the
       typical one included, which the flow never reports. The plan expects
       0.05 to 0.07 ns at the fast corner. B reads 0.105 ns at the fast
       corner and 0.112 ns at the typical one in sign-off (0.102 ns fast in
       the flow), so it would miss the goal with the slow corner met. A reads
       0.088 ns (fast) and 0.093 ns (typical).
     - serious
     - The balance is judged by the largest spread over the slow, typical
       and fast corners, or each balance round is checked at all three, the
       flow reports the typical corner, and the clock report holds the
       register spread to 0.10 ns at every corner.
     - ``make clock-report VARIANT=revb RELEASE=1.5`` now holds the spread at
       every corner and prints all three core clock spreads as pending
       (0.111, 0.105, 0.102 ns; without the pending flag it fails), and the
       pending row names each corner; the routed balance still judges the
       slow corner only, open
   * - Z3
     - The clock wire values were fitted to release 1.4's nets as the flow
       extracted them then, with Via2 to TopVia2 at a tenth of their
       resistance, but every routed stage of release 1.5 extracts those vias
       at the LEF's values, and the prediction is quoted for A only. On
       release 1.5's layouts the tree stage's arrivals differ from the routed
       ones with a standard deviation of 0.016 ns in A but 0.030 ns in B,
       worse than release 1.4's tree in B (0.025 ns). The tree stage also
       reads the routed register mean 0.184 ns (A) and 0.106 ns (B) early,
       against 0.030 and 0.080 ns in release 1.4.
     - moderate
     - The values are fitted to release 1.4's clock nets extracted with every
       cut layer's resistance, for each revision, and a fit is judged in both
       revisions by the difference at each pin and by the mean move, which
       sets the memory lead.
     - the run record's trials with fits that take each via at its own
       resistance (prediction 0.024 ns in A, no better; final 0.113 and
       0.108 ns), and the plan's wording of the fit's source
   * - Z4
     - In A the tree stage leaves the memory lead at 0.847 ns with no delay
       cell, 47 ps above the window's floor, because the smallest step on the
       register side (``sg13g2_buf_8``) would give 1.017 ns. Routing then
       moves the registers by +0.184 ns and the memory pins by +0.052 ns, so
       the lead reaches 0.979 ns before the balance (0.965 to 0.997 ns at the
       pins) and 0.994 ns after it, where the plan allows for 30 to 40 ps.
       Only the routed adjustment's ``sg13g2_buf_8`` on the memory branch
       brings it back (0.884 ns). That adjustment lowers the lead with a
       memory-side cell and can raise it only by removing or swapping a chain
       cell, so in a layout like A, with no chain cell, a lead that routing
       moves below the window stays there until the clock report fails it.
     - moderate
     - The routed adjustment may also add a delay cell in front of the
       register tree, the repair stage fails if any memory pin's lead lies
       outside 0.8 to 1.0 ns after it, and the plan gives the routed move of
       the lead measured on release 1.5 (+0.13 ns in A, +0.03 ns in B).
     - the clock report's memory lead of run r15_record (0.870 to 0.903 ns in A,
       0.841 to 0.885 ns in B); the flow still cannot raise a lead that
       routing lowers, open
   * - Z5
     - The drop-in is checked on ports, pins, pin order and outline alone,
       and those hold, but the insertion delay that the chip's tree is
       balanced to moves. In sign-off's timing the ``core_clk`` register mean
       at the slow corner is 1.655 ns (A) and 1.523 ns (B) in release 1.3,
       1.658 and 1.754 ns in release 1.4 and 1.964 and 1.792 ns in release
       1.5, and the ``fab_clk`` mean in A goes from 0.482 to 1.084 ns. In A
       the ``core_clk`` pin now drives the register tree's root 700 um into
       the core (x 711 um), since no delay cell stands at the pin, and its
       net carries 87 fF of wire against 3.5 fF in release 1.4 (``fab_clk``
       65 fF against 18 fF). The plan names neither change, and the view
       comparison looks only at the abstract and the pin file.
     - moderate
     - The plan and the integration notes give release 1.5's register means
       and clock pin loads against release 1.3's as a change that the chip
       must take up, and a cell at the ``core_clk`` pin keeps the port net
       short in both revisions.
     - the integration notes, *Release 1.5*, which give the new latencies and
       the clock ports' load; the views carry the latency
   * - Z6
     - The plan's cause and trials rest on the run record's *Release 1.5*
       section, which the repository does not hold, and the cause reports of
       ``make r15-cause`` lie only in the build folder. The trials that
       decided the layers (0.159 and 0.129 ns, 0.166 against 0.144 ns), the
       double-cut rule (0.104 against 0.094 ns) and the fit with every via
       (0.024 against 0.016 ns) can't be traced to a run, a setting or a
       layout.
     - moderate
     - The run record of release 1.5 is written with the cause report's
       tables and each trial's settings and figures before the layout of
       record, and the plan cites it.
     - ``runs/release_1_5.rst``, which lists each trial with its figures and
       names the runs
   * - Z7
     - The plan keeps the gating checks' margins because the gates move with
       their branches, and release 1.4's enable budget takes a gate's clock
       pin 0.45 to 0.55 ns ahead of its flops. Measured, that lead runs up to
       0.78 ns in A and 0.90 ns in B (``u_cdc.u_status_send.u_gate_held``).
       The gate of the latest enable, ``u_detector.u_search`` ``entry``, went
       from 0.55 to 0.83 ns in B, so its slow setup fell from +1.046 to
       +0.721 ns in the flow and from +1.095 to +0.755 ns in sign-off. Every
       gate still passes, with gating hold of at least +0.252 ns at the fast
       corner.
     - minor
     - The budget takes the measured lead of up to 0.90 ns, which leaves
       8.013 - 0.24 - 0.14 - 0.90 - 0.25 - 0.45 = 6.03 ns for the logic in
       front of a gate, and the tree stage reports each gate's lead and
       gating slack.
     - ``make r15-gating`` on run r15_record's layouts (worst slow setup
       +1.598 ns in A and +0.721 ns in B, fast hold +0.285 and +0.252 ns)
   * - Z8
     - A meets the goal by 2 ps in sign-off (0.098 ns at the slow corner).
       The balance stopped at 0.094 ns against its own bound of 0.08 ns,
       sign-off reads 4 ps more than the flow, and the plan itself counts
       0.010 ns as the run-to-run range of the balance when it sets the
       double-cut rule aside. A rebuild with a changed input or a later
       metal-only change can put A over 0.10 ns.
     - minor
     - The plan states that A meets the goal without margin, and the
       balance's bound and the plan's expectation keep the gap to sign-off
       and that range in hand.
     - run r15_record (0.098 ns); the margin is named in the run record
   * - Z9
     - From release 1.5 the routing stage extracts with every cut layer's
       resistance so that its figures read as sign-off's, but it reads the
       SPEF at both corners without the 12% capacitance scaling that the
       later stages and sign-off apply. Its report reads the register mean
       0.083 ns (A) and 0.060 ns (B) earlier than the repair stage on the
       same wires (1.876 against 1.959 ns in A), and the spread 0.005 and
       0.018 ns lower.
     - minor
     - The routing stage reads its SPEF through ``read_corner_spef``, or its
       comment says that its figures are unscaled.
     - ``flow/route.tcl`` reads release 1.5's routed wires on the corners'
       scaled capacitance
   * - Z10
     - ``with_clock_wires`` restores the platform's values by sourcing the
       platform's wire file, which also sets Via1 to TopVia2 in the database
       back to a tenth of the LEF's resistance, as ``5_route.odb`` holds
       them. No stage calls it after ``use_lef_cut_resistance`` today, but a
       report or repair that does so on a routed layout extracts with the old
       vias without a message.
     - minor
     - The procedure restores only the four metal layers that it changed, or
       calls ``use_lef_cut_resistance`` again when ``all_cut_layers`` is set.
     - not changed: no stage extracts after the clock wire values are
       restored, and every routed stage takes each cut layer's resistance
       again after reading the constraints

Tenth review
-------------

The change under review was release 2.0, the speed grade with the core clock
at 137.28 MHz (7.2843 ns), as the sections *137.28 MHz speed grade* of the
specification and of the physical design guide state it, with the *Release
1.5* and *Release 1.4* sections that they build on. The review read them with
the requirements, the rest of the specification, the register map, the
integration notes, the speed grade's locked limits beside the rated ones, its
sign-off configurations, the RTL patch against release 1.4's RTL, the
constraints of both modes, the flow scripts that the sections rely on and the
model's grade. The cases were worked by reading and arithmetic and checked
against results that existed before the review: the timing of release 1.5's
layouts at 7.2843 ns from ``make r20-paths``, release 1.5's sign-off IR drop
maps, the bench logs of the patched RTL at both periods, and trial layouts of
the patched netlist made with the flow variant ``RELEASE=2.0``, whose stage
reports and metrics are quoted as they stood before they were rebuilt during
the review. The review ran two simulations of its own without changing any
file: the locked bench's ``test=resets`` on release 1.4's RTL at 7.2843 ns,
and a testbench that drives the notch channel of release 1.4 and of release
2.0 alone, with symbol words 18, 19 and 20 words apart. No layout,
synthesis, equivalence check or sign-off run was made for the review, so
every power, IR drop and sign-off figure below is an estimate, and every
slack of the trial layouts is the flow's.

Some cases held. The notch update takes 6 cycles with or without contention.
An adapted or written amplitude applies from word ``S + 5``, a load still
zeroes the amplitude at ``S + 4``, a busy CIR changes neither, and the bench
reports 6 cycles at both periods, within the limit of 8. The patch leaves the
CIR accumulator, the power accumulation and the butterfly schedule alone, so
their read-add-write latencies and the butterfly's 5-cycle pipeline against
its 128-cycle gap are release 1.4's, and no tap or bin is touched twice
within them. At 7.2843 ns no read-add-write endpoint of release 1.5's layouts
lies below +0.2 ns, and the butterfly's endpoints of the trial layouts lie
above it. The lane product's split is exact. The old constant ``0x2018000``
shifted by 5 bits is the new ``0x100c00``, the low group keeps bits 4 to 0 for
the exact test, and the reset partial sums (``0x0f800`` and ``0x0f0000``) are
those of a zero amplitude, which round to zero and are not exact, as the
single stage reset. The per-lane copies load in every cycle in which the
amplitude or the activity can change (``go_zero``, ``late_write``,
``late_update``), so they always hold the multiples of the amplitude in
force, and they reset to those of a zero amplitude. ``freq3`` stays three
times ``freq`` modulo 2^20 through restarts and loop steps, shifts of 19 bits
and more included. The residue's registered cosine and sine take the lane
that the lane register will hold in the next cycle, so word ``m`` still meets
its own phasor. Hold at the fast corner reads +0.089 ns (A) and +0.106 ns
(B) in the trial layouts. Their memory lead ends at 0.835 and 0.857 ns at the
slow corner and 0.361 and 0.347 ns at the fast one, inside the new window and
band. The crossings hold at the new ratio. Held data is launched with its
request and captured at least two receiver periods later, its bound is one
core period, and the settle counts (7 fabric or 15 core cycles, 91 and
109 ns) still exceed a round trip of about 60 ns. The port buffers leave
1.2 fF (``core_clk``) and 3.4 fF (``fab_clk``) of wire on the pins in A and
1.4 and 3.1 fF in B, under release 1.4's 3.5 and 18 fF. The drop-in holds
for either grade, because the floorplan, pin and grid scripts are release
1.5's and sign-off's frozen check holds the speed grade's ports, pins, pin
order and outline to release 1.3's layout of each revision. Static IR drop
stays inside its goal by estimate. Release 1.5's worst drops (3.94 mV in A,
4.26 mV in B) scaled by 1.155, the power goal's allowance, give 0.38% and
0.41% against 0.413% and 0.442%, and the core clock's new ``sg13g2_buf_16``
at x 14.4 um stands 46 um from the west edge strap, where release 1.5's A reads
at most 2.3 mV, so it adds about 0.5 mV away from the worst point. The core
scan ports follow the period (1.82 ns), and chain 7 keeps the fabric's
3.25 ns.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - AA1
     - The plan keeps the 0.10 ns register clock skew goal in both revisions
       with no measure for the gated groups, which release 1.5's routed
       balance does not move, although revision B of release 1.5 already
       reads 0.1175 ns and is pending. The trial layouts of the patched
       netlist read 0.135 ns (A) and 0.121 ns (B) at the slow corner after
       the routed balance (0.097 and 0.098 ns at the fast corner), where
       release 1.5's A read 0.094 ns in the flow. The spread now sets the
       worst paths. In B the worst path runs from the gated read capture
       ``u_psd.a_rdata[3]`` (clock at 2.009 ns) into
       ``u_detector.u_search.candidate_bin[3]`` (1.798 ns) at +0.195 ns,
       under the +0.2 ns goal in the flow, a class that the plan does not
       name. In A the worst lane product path is launched 0.243 ns after its
       capture clock (2.118 against 1.875 ns). Sign-off read release 1.5
       about 0.075 ns above the flow, so B's setup is not yet shown to miss.
     - serious
     - Before the layout of record the plan gives a measure aimed at the
       gated groups, such as a routed balance that moves a gated group as
       one through a delay cell in front of its gate, judged by the routed
       spread of both revisions at every corner. If a revision stays above
       0.10 ns after three well-founded attempts, the goal goes into
       ``signoff/pending`` with its figure.
     - the run record, *Release 2.0*, *Clock skew*: three attempts (a tighter
       tree bound, a balance on the global routes, no ``sg13g2_buf_1`` or
       ``sg13g2_buf_2`` in the tree), none of which brought either revision
       to 0.10 ns. Run r20_record reads 0.132 ns (A) and 0.114 ns (B), and
       the goal stands in ``signoff/pending`` with that figure, open
   * - AA2
     - Sign-off runs every bench run at the first clock's period, 7.2843 ns,
       and ``test=resets`` fails there. The cause is the clock ratio, not the
       patch: release 1.4's RTL with the rated cases fails in the same way
       at 7.2843 ns, with the same miss at 218,161.3 ns (``STATUS`` reads
       ``0x14``, ``cir_busy`` still set, in the read after
       ``config_pending`` clears behind a 508-beat stream), and passes at
       8.0128 ns. The specification gives no bound from a stream's last
       beat to ``cir_busy`` reading 0, so that read rests on the phase of a
       status transfer against the configuration's landing, which the new
       ratio moves. The plan states that every other cycle count at the
       ports is the rated grade's and does not name the run.
     - serious
     - The read is traced against the status transfers at both ratios. The
       specification then bounds, in core and fabric cycles, when
       ``cir_busy`` reads 0 after the last beat, and the RTL meets that
       bound in either grade, for example by clearing ``config_pending``
       only with a status transfer that starts after the landing. Until
       then the run stands in the pending list with its cause.
     - ``release_2_0/misses.txt``, which ``make r20-sim`` and the gate checks
       hold to the run's one listed miss (``make r20-misses-fault`` shows the
       check failing on three bad logs), the pending rows for the bench,
       coverage, mutants and gate-level runs, and the configuration
       ``nbis-137mhz-rated-bench``, which runs the bench, coverage and
       mutants on the speed grade's RTL at 8.0128 ns. The specification
       still gives no bound, open
   * - AA3
     - The frequency loop's turn starts one cycle later, but the
       specification still puts only symbol words closer than 18 words
       apart outside its scope. At exactly 18 words the speed grade's turn
       is not ready. In the review's testbench (the notch channel alone,
       active, adapting, loop enabled, 40 symbol words) release 1.4 made 25
       loop steps with symbol words 18 apart and release 2.0 made 1, while
       19 and 20 words apart gave 34 and 31 steps in both. The model flags
       the case as ambiguous (``LOOP_TURN_CYCLES`` plus ``AMP_LATE`` is 19).
     - moderate
     - Either the speed grade's specification, register map and
       integration notes put symbol words closer than 19 words apart
       outside the specification, or the turn takes the new amplitude from
       ``new_amp`` and starts at ``go_update``, with ``amp_prev`` loaded
       there, as in release 1.4, so that 18 words hold.
     - the specification, *137.28 MHz speed grade* (symbol words at least 19
       words apart for a loop step), and the register map's speed grade
       section
   * - AA4
     - The register map and the integration notes are unchanged, although
       a change of cycles at the ports belongs in both. The port table gives
       ``core_clk`` as 124.8 MHz, and the integration notes give 8.0128 ns,
       4.57 and 4.17 ns inside the block for the ``adc_*`` and ``cor_*``
       ports (7.284 - 3.2 - 0.24 = 3.84 ns and 3.44 ns in the speed grade),
       a reset bound of 8.013 ns (7.284 ns), 2.0 ns on the core scan ports
       (1.82 ns) and release 1.5's clock latencies and pin loads. In the
       trial layouts the ``fab_clk`` register mean is 1.543 ns in A against
       release 1.5's 1.084 ns, and the ``core_clk`` mean in B is 1.929
       against 1.792 ns. Neither document gives the 6-cycle update or the
       spacing of AA3.
     - moderate
     - The register map and the integration notes gain a speed grade
       section with the clock, the budgets inside the block, the scan and
       reset figures, the latencies and pin loads measured on the layouts of
       record, the update's 6 cycles and the symbol spacing.
     - the register map's speed grade section and the integration notes,
       *Release 2.0*
   * - AA5
     - The clock network goals add 5% to release 1.5's 7.10 mW (A) and
       6.55 mW (B) times 1.1, which is 0.39 and 0.36 mW. The patch adds 587
       registers: 224 in the lane products' first stage, 340 per-lane copies
       behind the new gate in place of 51 free-running multiples, 34 for
       ``new_amp``, ``late_write`` and ``late_update``, 20 for ``freq3``
       behind the symbol gate and 20 for the residue's cosine and sine. That
       leaves about 227 more registers on the free clock. At release 1.3's
       1.9 uW of clock network for each free sink (8.70 mW over 4,565) or
       release 1.5's 2.75 uW (7.10 mW over 2,578), times 1.1, they add 0.47
       to 0.69 mW before the port buffers, over the allowance in both
       revisions. The workload goals' 5% (2.68 mW in A) covers those flops'
       own 1.40 mW and the clock network only just. Most of the new
       registers are the per-lane copies, not the lane products as the plan
       says, and the IR drop goals scale by 10% where the power goals allow
       15.5%.
     - moderate
     - The goals are derived from the register count of the patched RTL,
       split into free and gated registers, and from release 1.5's power
       per free sink, with the port buffers added, and the IR drop goals
       take the same current.
     - the run record, *Release 2.0*, *Power*, with the clock network power
       measured in run r20_record (8.378 mW in A and 8.592 mW in B against
       8.2 and 7.6 mW). Both miss and stand in ``signoff/pending``, open
   * - AA6
     - The plan cites the run record *Release 2.0*, *Paths*, which the
       repository does not hold: the report lies only in the build folder.
       Its statement that every failing endpoint at 7.2843 ns is in the
       notch bank contradicts that report, which counts 1 failing endpoint
       in ``u_detector`` in A (-0.015 ns) and 3 in B (-0.156 ns). The trial
       layouts were taken past global routing to the finished layout, but
       the plan quotes none of their figures (setup +0.314 and +0.195 ns,
       skew 0.135 and 0.121 ns, lead 0.835 and 0.857 ns, the latencies).
     - moderate
     - The run record of release 2.0 is written with the paths report and
       the trial layouts' figures and settings before the layout of record,
       the plan cites it, and the statement on the failing endpoints is
       corrected.
     - ``runs/release_2_0.rst``, *Paths* and *Layout and attempts*, and the
       specification's corrected sentence on the failing endpoints
   * - AA7
     - The lead window's derivation leaves out the 5% derate on the
       access, which the rated derivation takes (6.61 x 1.05). With it, a
       read of 6.73 ns and 0.3 ns of setup needs about 0.52 ns of lead for
       the 0.2 ns goal, not 0.35 ns, and the paths report gives 0.59 ns,
       since ``u_psd`` keeps +0.501 ns at a lead of 0.890 ns in A. The window
       still serves: at 0.70 ns the read keeps about +0.31 ns, and at
       1.00 ns the worst memory input (``u_fft1`` ``A_ADDR[6]``, +0.338 ns at
       0.873 ns) keeps about +0.21 ns. "0.3 ns or more" therefore holds only
       near the lead of record, and the enables' 5.31 ns also leaves the
       derate out.
     - minor
     - The derivation takes the derate and the measured slacks, and states
       that the memory inputs lie about 0.01 ns over the setup goal at the
       window's top.
     - the corrected derivation of the lead window in the physical design
       guide, *137.28 MHz speed grade*
   * - AA8
     - The plan does not derive the gating budget again. Release 1.5's 6.03
       ns for the logic in front of a gate becomes 7.284 - 0.24 - 0.14 -
       0.90 - 0.25 - 0.45 = 5.30 ns, and the trial's tree stage reports a
       gate 0.915 ns ahead of its last register. At 7.2843 ns release 1.5's
       B layout reads +0.026 ns on the enable of ``u_detector.u_search``
       ``u_gate_entry``, from ``cfg_threshold`` through the compares, under
       the 0.2 ns goal, and the trial's A reads +0.337 ns there.
     - minor
     - The plan gives the budget at 7.2843 ns with the measured gate lead,
       names the entry enable as a path class, and judges the gating checks
       of the trial layouts in both revisions.
     - the budget derived again at 7.2843 ns in the physical design guide,
       *137.28 MHz speed grade*, and the gating checks of both revisions
       (``make r20-gating``)
   * - AA9
     - Review row Z4 asked that the repair stage fail when a memory pin's
       lead lies outside its window. The speed grade's stage can now add a
       delay cell in front of the register tree, but it judges the mean lead
       only, runs the routed repair after the adjustment and fails on
       nothing, so only the clock report on the views catches a pin outside
       0.70 to 1.00 ns. The trial's memory pins spread 0.038 ns in A.
     - minor
     - The repair stage fails if any memory clock pin's lead lies outside
       the window after the routed repair.
     - the clock report, which holds every memory clock pin's lead to 0.70 to
       1.00 ns (``LEAD_WINDOW``) at the slow corner and above zero at the
       fast one
   * - AA10
     - The lane product, the residue and ``freq3`` keep every cycle at their
       ports, so each could be proved equal to release 1.4's unit, but the
       plan rests them on the bench alone. The review found them equal by
       reading, but a product that ends on an exact half in a negated
       quadrant, or a period start in which the residue's lane steps, is a
       corner case that the bench's one-notch cases are not shown to reach.
     - minor
     - The plan names a proof of the three changed units against release
       1.4's, ``freq3`` by its invariant, each with a failing copy.
     - ``make r20-proof-changed``: ``lane_product`` and ``notch_residue``
       proved equal to release 1.4's from reset, the residue in functional
       mode only (``test_enable`` at 0). ``freq3`` rests on the bench

Eleventh review
---------------

The change under review was the set of rules that releases 1.6 and 2.1
settle in the specification: the frequency loop's step clearing the count of
updates, with the region of ``mu``, step and tone amplitude in which the loop
holds the notch near a tone, and the residue limit over the offsets that it
leaves; ``STATUS`` bit 5 held until a taken bundle is acknowledged; a
frequency written to a disabled notch kept; and the fabric sampling both
edges of ``core_rst_n`` through a two-flop synchronizer. The review read the
requirements, the specification and a statement of these changes, and no
RTL, bench, model or other document. The cases were worked by reading and
arithmetic, with a short script of the specification's own loop figures. No
simulation, synthesis or layout was made for the review.

Some cases held. The update's largest step of ``2^(11.5 - mu)`` LSB matches
508 error terms of ``511 * sqrt(2)`` on the ``2^7`` scale of ``w``, and the sum
never reaches its 24-bit saturation. A step at ``S0`` leaves the update at
``S0`` uncounted, so the next step comes at ``S0`` plus three symbol words,
and its turn rests on an error sum that lies wholly after the step in both
grades. The loop is frozen while the CIR is busy, so the frequency is
constant over a window's projection and its regeneration. A two-flop
synchronizer gives the second or third fabric edge after the fall, and the
core's 15 idle cycles after its release (120.2 ns rated, 109.3 ns in the
speed grade) outlast the fabric's latency of at most 39 ns, so a dropped
request can't be captured. A synchronizer without reset keeps the core's
status through a fabric reset alone. The notch update stays at 5 and 6
cycles.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - AB1
     - ``core_rst_n`` falls 0.1 ns after a fabric edge. ``core_ready`` falls
       after the second or third fabric edge, so a ``COMMAND`` write whose
       data phase starts at the first edge ends OKAY although the core has
       been in reset since the fall, and is then dropped. The specification's
       rules for "while ``core_rst_n`` is low" fail for up to 39 ns.
     - serious
     - None in the RTL. The fabric can see an assertion that has no relation
       to its clock only at its own edges, so the rules are stated for the
       core as the fabric sees it, from the third fabric edge after the fall,
       and a command answered OKAY before it and not landed is dropped like
       a command still waiting. The window is the synchronizer's two or
       three cycles.
     - the specification, *Reset of one domain alone*, and the register map,
       *Crossing timing*; ``test=reset_commands``, which measures the
       refusal from the third edge at 8 phases of the fall
   * - AB2
     - ``COMMAND.spectrum`` is written and answered OKAY, and a core reset
       drops it. After the release the configuration lands and bit 5 reads
       0, which reads as "every command written before has landed", yet no
       spectrum runs.
     - moderate
     - Bit 5 at 0 is stated to cover the writes since the last core reset
       that the fabric saw. A sticky bit for a dropped command would be a new
       feature, so software repeats a command after any core reset, as the
       integration notes ask.
     - the register map, *STATUS fields*, and the integration notes,
       *Resets*
   * - AB3
     - The specification still said that a reset of the receiving side
       after a landing and before the acknowledge lands the same bundle
       again, so that a command can act twice. For a core reset the fabric
       now drops the request, and the command acts at most once.
     - moderate
     - The sentence is kept for the status direction and the fabric reset,
       and a core reset is stated to let a command act at most once.
     - the specification, *Register file and crossings*;
       ``test=reset_commands``, in which no command from before a reset acts
       after it
   * - AB4
     - Only the fall of ``core_ready`` was given. With ``core_clk`` stopped
       and a short pulse of ``core_rst_n``, a ``core_ready`` that followed the
       synchronizer's release would show the core ready while it stays in
       reset.
     - moderate
     - None needed in the RTL: ``core_ready`` rises only when a bundle taken
       after the reset has been acknowledged by the core. The specification
       now says so, with the bound from the release.
     - the register map, *Crossing timing* (18 core plus 4 fabric cycles);
       ``test=pending`` with the core clock stopped
   * - AB5
     - A core reset shorter than the synchronizer can see, or one while
       ``fab_clk`` stands, resets the core, which then waits for its first
       configuration, while the fabric never saw it and sends nothing. The
       core waits with no symptom at the ports.
     - moderate
     - None in the RTL. A minimum width of two ``fab_clk`` cycles with the
       fabric clock running is stated with the failure that a shorter pulse
       causes. A pulse catcher set asynchronously by the reset would carry an
       asynchronous entry into the fabric again, which release 1.6 removes.
     - the integration notes, *Resets*, and the register map, *Crossing
       timing*. Listed as a weakness in the run record, Release 1.6
   * - AB6
     - The first statement of the loop's region broke its own criterion:
       with ``mu`` 7 the update of about 22 LSB is not below a 20 LSB tone,
       and with ``mu`` 9 at step 6 the update of about 5.6 LSB falls short of
       the turn of a 50 LSB tone (9.7 LSB). The limit was scoped to the
       largest offset of runs without noise, 69 LSBs, 1 LSB under the figure
       given.
     - moderate
     - The criterion is given as the edges of the region only, the region
       is the one measured on the model with and without noise, and the
       residue limit is stated over a fixed range of 96 LSBs, which takes in
       the 68 LSBs that the loop leaves there with margin.
     - the specification, *Frequency loop* and *Residue projection*; ``make
       r16-loop-probe``; ``test=loop_residue`` on the RTL of both grades
   * - AB7
     - A load and a loop step at the same symbol word had no stated
       outcome, and neither had a turn of exactly zero for the count.
     - moderate
     - A load that restarts or releases the notch at ``S`` cancels the step
       at ``S``, as an amplitude write does. A turn of zero is no step and
       keeps the count.
     - the specification, *Frequency loop*; the model's rule for the count
       (``model/test_model.py``, loop steps at most every third symbol)
   * - AB8
     - Symbol words 18 apart are inside the specification, but the speed
       grade's loop step needs 19, and the loop's outcome at 18 was not
       stated.
     - moderate
     - In the speed grade, symbol words closer than 19 words apart are
       outside the specification while the loop is enabled.
     - the specification, *Frequency loop*
   * - AB9
     - "The change acts together with the amplitude update" is false in the
       speed grade, in which the step acts from word ``S + 4`` and the
       amplitude from ``S + 5``.
     - minor
     - The step acts from ``S + D`` in both grades, with the amplitude in
       the rated grade and one word before it in the speed grade.
     - the specification, *Frequency loop*
   * - AB10
     - A frequency write taken first in a decision and a pick that then
       releases the notch leave "the frequency it last ran at" open, and so
       does the time at which a write to a disabled notch reads back.
     - minor
     - A notch that a decision leaves holding no frequency reads back the
       frequency it held before the decision. Read-backs of a decision at
       ``S`` change from word ``S + 1``.
     - the register map, ``NOTCH_FREQ``; ``test=disabled_freq``

Twelfth review
--------------

The change under review was the frequency loop of releases 1.7 and 2.2: a
step clears the count of updates only at ``mu`` 7 to 9 with steps of 16 LSBs
or more, and the loop steps as release 1.4's did elsewhere, with the table of
measured offsets by ``mu`` and step and the residue limit's range widened to
cover them. The review read the requirements, the specification and a
statement of the change, and no RTL, bench, model or other document. The
cases were worked by arithmetic and with a behavioural sketch of the loop
written from the specification's text, which gave the table's figures within
a step in most cells.

Some cases held. Every entry of the table can be reached from the starts in
steps of ``2^step``, every run that never pulled in stays above three steps,
and no pull-in time is shorter than the rule allows (160 symbols from 900
LSBs at step 4 with the wait). The update's bound of ``2^(11.5 - mu)`` LSB and
the scale's 1.36% hold. Leaving the waiting range in mid-run only delays the
next step. A turn of zero, an amplitude write and a busy CIR behave as
stated, and the speed grade's spacing of 19 words is unaffected.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - AC1
     - The range was first widened to 256 LSBs. A notch with ``w`` = 0 (adapt
       off after a load) leaves ``A N (1 - 0.9864 |D|^2)`` of a tone at the
       tone's frequency, with ``D`` the mean of the offset's phasor over 508
       taps: 6.25% at 256 LSBs, and the limit is first broken at 221. Even a
       perfect amplitude leaves 4.96% at 256.
     - serious
     - The range is 192 LSBs (4.14% with ``w`` = 0), which takes in the
       region's 156.
     - the specification, *Residue projection*; ``make residue-probe``, at
       most 0.6% up to 192 LSBs with the amplitude adapting at ``mu`` 7 and
       9. No run holds a notch that does not adapt at an offset
   * - AC2
     - At ``mu`` 10 and 11 with steps 4 and 5, waiting after each step, as
       release 1.6 does, leaves the notch closer than release 1.7 does (in
       the sketch 44 against 140 and 36 against 260 LSBs at ``mu`` 10), and
       ``mu`` 10 at step 5 leaves it beyond the residue limit's range.
     - moderate
     - None in the RTL. On the model, waiting there pulls in about twice as
       slowly as release 1.4's loop (217 against 91 symbols at ``mu`` 10,
       step 4, and 121 against 59 at step 5), and the loop must pull in as
       soon as release 1.4's did at ``mu`` 10 to 12. The table states both
       figures for every setting, and the region is where the limit is
       stated.
     - the specification, *Frequency loop*; ``make loop-probe``; listed in
       the run record, Releases 1.7 and 2.2
   * - AC3
     - At ``mu`` 12 and step 5 the loop steps at symbol word 59 and keeps the
       count. ``mu`` 8 is written and in force at word 60, where the count
       is still 2 and the turn was measured before the step, so the loop
       steps again, against "at most at every third symbol word".
     - minor
     - A change of ``mu`` or ``LOOP.step`` is stated not to clear the count,
       so the first step after a change into the waiting range can follow
       the last one at once. A clear on a change would be a new rule that
       the change does not need.
     - the specification, *Frequency loop*
   * - AC4
     - "Steps of 4 or more" takes in steps up to the field's 31, which no
       measurement supports. At ``mu`` 9 and step 7 the waiting loop left a
       tone 2,308 LSBs away.
     - minor
     - The table gives step 7, and the specification states that steps of 7
       and more leave the notch at least a step away at every ``mu``. A
       trial at steps 7 and 8 gave the waiting loop smaller offsets than
       release 1.4's in five of six cells, so the RTL rule stays.
     - the specification, *Frequency loop*; run record, Releases 1.7 and
       2.2
   * - AC5
     - "A load clears the count" left open whether a load without effect
       (a ``NOTCH_FREQ`` write of the current frequency, or a pick that
       matches) does.
     - minor
     - Only a load that restarts or releases the notch clears the count.
     - the specification, *Frequency loop*
   * - AC6
     - The rough bounds were called the edges of the usable settings, yet
       the table shows good offsets where they exclude a tone (``mu`` 7 with
       a 20 LSB tone, ``mu`` 12 at step 4).
     - minor
     - They are called rough estimates.
     - the specification, *Frequency loop*
   * - AC7
     - The speed grade's section still named release 2.1 as built from
       release 1.6, and the loop's rule carried no release.
     - minor
     - The section names release 2.2 and its cases' rules, and the rule
       names the releases that hold it and the earlier ones.
     - the specification, *Frequency loop* and *137.28 MHz speed grade*

Thirteenth review
-----------------

The change under review was the frequency loop of releases 1.8 and 2.3, in
its first form: at ``mu`` 7 to 9 and steps of 4 or more a step waits for a
fresh turn only when the turn that decided it is under an eighth of a
circle, so that far from the tone the loop steps as release 1.4's did. After
RB1 the rule holds at ``mu`` 9 and steps 4 to 7 only. The review read the requirements,
the specification and a statement of the change, and no RTL, bench, model or
other document. The cases were worked by arithmetic and with a behavioural
sketch of one notch written from the specification's text, 96 to 240 runs a
setting; its tones, seeds and noise differ from the reference model's, so a
difference of one run or one step is within chance.

Some cases held. ``d > |t|`` holds exactly for a turn under 45 degrees, and a
turn beyond a quarter circle (``d <= 0``) keeps the count. A turn of zero makes
no step, and the zero amplitude after a load or a write never enters a turn.
On the residue case of release 1.6 (28 LSB, ``mu`` 9, step 6) the sketch gave
260 LSBs for release 1.4's loop and 60 for releases 1.7 and 1.8. With strong
tones at steps 6 and 7 in the rated grade the new rule lost no run of 16
settings (30 to 50 LSB, both starts), where release 1.7's lost up to 9 of
192. At ``mu`` 7 to 9 and steps 4 to 6 the largest offsets of the two rules
were equal or within one step. A busy CIR, an amplitude write of zero and a
notch written half a circle out behave as under release 1.7, and the notch
update's cycles are untouched.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RB1
     - At ``mu`` 9 and step 8, notch 900 LSBs above, the rule lost 8, 17 and
       7 of 96 runs at 28, 30 and 50 LSB, where release 1.7's lost none: a
       step kept on a turn two steps old lands 254 LSBs past the tone, the
       turn there reads under an eighth of a circle, and the loop waits and
       drifts to the alias.
     - serious
     - At steps of 8 and more every step waits, as in release 1.7: a step of
       256 LSBs turns ``w`` by about an eighth of a circle a symbol by
       itself. The model's loop probe of the first rule also showed two
       cells of the table worse than release 1.7's at ``mu`` 7 and 8, where
       release 1.7 loses no strong-tone run, so the rule now holds only at
       ``mu`` 9.
     - the specification, *Frequency loop*; ``loop_strong`` run 10 (step 8,
       seed 3, which misses with 1,156 LSBs when the RTL leaves the
       exception out); ``make strong-probe`` at step 8
   * - RB2
     - Beyond half a circle a symbol (1,032 LSBs) the turn aliases and 90 to
       97% of the steps there waited, as under release 1.7. In the sketch
       of the speed grade one run of 192 (35 LSB, step 7) went to the alias
       under the new rule.
     - moderate
     - The rationale is limited to notches within about 1,032 LSBs of the
       tone, and the strong-tone figures are given for both grades.
     - the specification, *Frequency loop*; ``make strong-probe --grade
       137mhz``. No run starts beyond 1,032 LSBs
   * - RB3
     - Sixteen serial cycles of ``d`` after the update end after the closest
       symbol words that the specification allows (18 and 19 words), so a
       compare at the next symbol word could read an unfinished ``d``.
     - moderate
     - None in the RTL: ``d`` is shifted in the same cycles as ``t`` and is
       ready with it, and the loop steps only on a ready turn, so the
       compare is never used on an unfinished ``d``. The specification now
       says so.
     - the specification, *Frequency loop*. No bench run spaces symbol words
       closer than 127 words with the loop on
   * - RB4
     - "Near the tone the loop steps at most at every third symbol word" is
       not true at ``mu`` 7, step 4, where the update's own movement gave
       turns of 45 degrees or more in 5.1% of the steps near the tone.
     - minor
     - The rule now holds only at ``mu`` 9 (see RB1), so ``mu`` 7 waits
       after every step as in release 1.7, and the text says that the loop
       steps at most at every third symbol word while it waits.
     - the specification, *Frequency loop*
   * - RB5
     - The compare sits beside the speed grade's turn path, which the
       specification lists at -0.08 ns before layout, and its cycle was not
       stated.
     - minor
     - The speed grade's section states that the compare feeds only the
       count of updates, registered at the symbol word.
     - the specification, *137.28 MHz speed grade*; sign-off slack of
       releases 2.3 A and B
