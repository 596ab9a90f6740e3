Design review
=============

The plan was reviewed before design work, from the requirements and the plan
alone, by working concrete cases through it. A second set of cases came from
a later reading of the plan. Each row gives the failing case, its severity,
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
     - sign-off hold at the slow and fast corners: +0.084 ns in the first
       whole run, and memory clock leads of 0.956 to 0.978 ns (slow) and
       0.388 to 0.397 ns (fast) in the clock report, revision A
   * - R10
     - Two budgets left out the 5% derate.
     - minor
     - Budgets corrected in :doc:`physical`.
     - placed and routed timing at the slow corner: setup +1.044 ns after
       routing, revision A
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
     - Not fixed. The 20-bit frequency word makes the turn 16 times smaller
       than with 16 bits, but a frequency loop step of several LSBs leaves the
       same fault. Listed as open.
     - open; the reference model's probe (``model/probe_residue.py``): with
       the notch 4 frequency LSBs from a 40 LSB tone, the regenerated window
       keeps 32.5% of the tone that it holds without a notch, and 52.9% at 16
       LSBs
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
