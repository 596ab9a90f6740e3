Release 2.0: the 137.28 MHz speed grade
=======================================

Release 2.0 runs the core clock at 7.2843 ns (physical design guide and
specification, *137.28 MHz speed grade*). It is release 1.4's RTL with
``release_2_0/rtl.patch``, synthesized at the new period and laid out in both
outlines by the flow variant ``RELEASE=2.0`` under ``build/release_2_0``.
Each revision is signed off with ``signoff/nbis_137mhz_reva.toml`` or
``signoff/nbis_137mhz_revb.toml``, whose ``[frozen]`` section holds ports,
pins, pin order and outline to release 1.3's final DEF.

Runs
----

==================  ========  =====================================================
run                 commit    what it was
==================  ========  =====================================================
r20_paths           4c4dab6       ``make r20-paths`` on release 1.5's final layouts
                              (run r15_record) and release 1.4's synthesized
                              netlist, timed at 7.2843 ns
the first layouts   4c4dab6       both layouts of the patched netlist with the flow
                              as first written, without the tree bound and the
                              strap pitch, with whole sign-off runs
attempts            trial     skew and IR drop attempts on a copy of the first
                              layouts' flow, same netlist, listed under *Layout
                              and attempts*
r20_record          bd63500       both layouts rebuilt with the tree bound and the
                              straps, whole sign-off runs with ``--record``
==================  ========  =====================================================

The build
---------

Run r20_record was built from commit bd63500 with ``RELEASE=2.0``. Before it, a
rebuild of releases 1.0 to 1.5 in a fresh clone at commit 33d81c6 (``make
release-1.5 THREADS=6``) met all 46 checkpoint sums, 28 of releases 1.0 to
1.2 and 18 of releases 1.3 to 1.5, so moving the router's own commands into
the hooks of ``tools/`` changed no layout. ``make router-commands`` found 19
router commands and options in 7 layout scripts on its first run, and each
now sits in a hook.

Paths
-----

Run r20_paths times release 1.5's final layouts as sign-off times them, at
the new period and with nothing repaired for it
(``build/release_2_0/paths/report.rst``). At the slow corner in ``func``:

==========  ========  =========  =======  =============  ===========
revision    WNS (ns)  TNS (ns)   failing  below +0.2 ns  at 8.0128 ns
==========  ========  =========  =======  =============  ===========
A           -0.409    -11.074    78       144            +0.320
B           -0.370    -11.377    74       181            +0.358
==========  ========  =========  =======  =============  ===========

By path class (failing, below +0.2 ns, worst slack in ns, TNS in ns):

================  ===============================  ===============================
class             A                                B
================  ===============================  ===============================
notch products    41, 60, -0.409, -7.680           32, 52, -0.370, -6.798
canceller update  23, 34, -0.216, -2.204           21, 33, -0.284, -2.845
other             13, 46, -0.199, -1.175           18, 87, -0.195, -1.476
FFT butterfly     1, 4, -0.015, -0.015             3, 9, -0.156, -0.257
memory read,      none below +0.2 ns               none below +0.2 ns
memory inputs,
read-add-write,
ports, crossings
================  ===============================  ===============================

The class *other* holds the oscillator's ``freq`` into ``stage_phasor``, the
error phasor into ``error_re`` and ``error_im``, and the residue's lane into
``word_re`` and ``word_im``. The 20 worst paths of each revision run through
26 to 32 logic cells with 2 to 5 buffers, about 77% of their arrival is cell
delay and at most 1% wire RC, so the fix lies in the RTL and not in the
placement.

The memory lead reads 0.873 to 0.906 ns (A) and 0.836 to 0.879 ns (B). The
worst memory read keeps +0.501 ns (A) and +0.509 ns (B) at ``u_psd``
(+1.229 and +1.237 ns at 8.0128 ns), and the worst memory input +0.338 ns
(A) and +0.443 ns (B) at the address of ``u_fft1``. Hold is +0.091 ns (A) and
+0.075 ns (B) at the fast corner, as rated. The gating checks read +0.948 ns
(A) and +0.026 ns (B) of slow setup, B's at
``u_detector.u_search.g_entry[0].u_gate_entry``, and +0.293 and +0.263 ns
of fast hold. The ports keep (A / B, ns): ``adc_*`` +0.901 / +0.606,
``cor_*`` inputs +0.849 / +0.928, ``cor_*`` outputs +1.047 / +1.338,
``ahb_*`` inputs +4.376 / +4.274, ``ahb_*`` outputs +2.893 / +1.789,
``irq`` +5.392 / +5.436.

Release 1.4's synthesized netlist at 7.2843 ns, with ideal clocks and no
wires, reads -0.045 ns (TNS -2.245 ns, 50 failing), every failing path a read
of ``u_psd``, which has no memory lead without a tree. The logic alone fits
the period, and the layouts' misses come from the notch bank's depth.

RTL changes
-----------

The patch changes 4 files of the notch bank:

* Each lane product adds rows 0 to 4 and 5 to 8 in two stages and registers
  both partial sums, which reset to those of a zero amplitude.
* Each lane takes its own registered copy of ``plus_re``, ``plus_im``,
  ``minus_im``, ``sum`` and ``difference``, behind the new gate
  ``u_gate_multiples`` (enable ``go_zero | late_write | late_update``).
* ``new_amp``, ``late_write`` and ``late_update`` register a written or
  adapted amplitude a cycle before it applies, so the notch update takes 6
  cycles (bench figure ``notch_update_cycles`` 6, limit 8).
* ``freq3`` holds three times the frequency.
* The residue takes the next lane's phasor a cycle early
  (``early_phasor``) and registers its cosine and sine.

Registers rise from 4,575 to 5,162 (+587): 312 partial sums in place of 88
rounded and exact bits, 340 lane copies in place of 51, 32 for ``new_amp``,
20 for ``freq3``, 20 for the residue's cosine and sine, and 2 pulses. The
gates rise from 43 to 44.

==============================================  =================  =================
layout (flow, global route)                     worst A (ns)       worst B (ns)
==============================================  =================  =================
release 1.5 at 7.2843 ns (run r20_paths,        -0.409             -0.370
sign-off timing)
patched netlist, one shared set of multiples                       +0.283
patched netlist, lane copies                    +0.453             +0.270
==============================================  =================  =================

With the lane copies the worst paths are stage A of the products
(``minus_im`` into ``part_low_re``) and the read capture
``u_psd.a_rdata`` into ``u_detector.u_search.candidate_bin``.

Bench
-----

``make r20-sim`` passes 23 of 24 runs at 7.2843 and 8.0128 ns. At 7.2843 ns
``test=resets`` fails with one miss::

    read status: count restored at 00c: 00000014, expected 00000010 (mask 000000df)

Release 1.4's RTL fails the same way at 7.2843 ns and passes at 8.0128 ns.
The trace shows the cause. ``cir_busy`` falls in the core 2 core cycles after
the last beat. The four-phase status transfer runs every 14 to 15 core cycles
at 7.2843 ns (13 at 8.0128 ns), and it took one bundle 5 core cycles before
the fall and the next 9 cycles after it. That bundle lands on the fabric edge
that samples the bench's read, one fabric cycle too late. A sweep of the
core period in 0.02 ns steps from 7.2843 to 8.0128 ns fails at 16 of 38
periods (7.2843, 7.32, 7.36, 7.40, 7.44, 7.48, 7.50, 7.54, 7.56, 7.60, 7.64,
7.66, 7.74, 7.80, 7.86 and 7.90 ns), and beyond the rated period at 8.04,
8.08 and 8.20 ns, so the rated grade passes by its phase alone.

A faster crossing for ``STATUS`` bit 2 was tried on a copy and broke the
saturation check at 8.0128 ns, because bit 6 then arrived within one status
transfer of ``cir_busy``. The design was kept. The run is listed in
``release_2_0/misses.txt``, and the bench, coverage, mutant and gate-level
checks of both revisions stand in ``signoff/pending``.

Sign-off cannot run coverage and mutants at 7.2843 ns, since a run fails
without a mutant. The configuration ``nbis-137mhz-rated-bench``
(``signoff/nbis_137mhz_rated_bench.toml``, with
``release_2_0/design_rated.json`` at 8.0128 ns) runs lock, design, bench,
coverage and mutants on the speed grade's RTL. The mutant check catches
93.3% (28 of 30) of all mutants and 90% (18 of 20) of the control mutants,
release 1.5's figures. The survivors are 7, 8, 94 and 100 (release 1.5: 6, 8,
94 and 101). Survivor 100 holds ``cfg_auto_pick`` at 1, which the project's
pick test catches (``make r20-pick-mutant``).

Proofs
------

========================  ==========================================  ======
target                    result                                      time
========================  ==========================================  ======
``make r20-proof``        10 of 10 unchanged units equal to release   20 s
                          1.4's RTL
``r20-proof-changed``     ``lane_product`` equal from reset           22 s
                          ``notch_residue`` equal from reset with     102 s
                          ``test_enable`` at 0
fault copies              the register file, the lane product and     1 to
                          the residue, each not equal, as it must     10 s
``make r20-equiv``        synthesized netlist equal to release 2.0's  13 s
                          RTL
========================  ==========================================  ======

``notch_channel`` and ``notch_bank`` are not equal to release 1.4's, since
the amplitude applies a cycle later. The bench on the grade's cases and the
model cover them.

Layout and attempts
-------------------

The flow variant adds to release 1.5's flow a ``sg13g2_buf_2`` at each clock
pin driving a ``sg13g2_buf_16``, the memory lead window of 0.70 to 1.00 ns
(aim 0.85 ns) with the routed band of 0.80 to 0.90 ns and a register-side
delay cell allowed in the routed stage, a tie of its own for a far load, a
tree-stage bound of 0.04 ns and TopMetal1 straps at 151.2 um (302.4 um
before). The first layouts had neither the bound nor the new pitch. Their
sign-off runs read:

==========  ========  =======  ==========  ==========  =========  ========
revision    setup     hold     power (mW)  clock (mW)  skew (ns)  IR drop
==========  ========  =======  ==========  ==========  =========  ========
A           +0.343    +0.097   55.46       8.458       0.156      0.434%
B           +0.393    +0.089   55.22       8.026       0.143      0.466%
==========  ========  =======  ==========  ==========  =========  ========

They failed bench, coverage, mutants and gate-level simulation (the resets
run), the clock power, skew and IR drop goals, and the record. The attempts
ran on a copy of the flow with the same netlist. Their figures are the
flow's unless marked sign-off:

=====================  ==============================  ==========================  ==========
attempt                cause aimed at                  result                      kept
=====================  ==============================  ==========================  ==========
skew 1, tree-stage     routing doubles each branch's   skew A 0.153 to 0.114 ns,   yes
bound 0.04 ns          deviation                       B 0.136 to 0.136 ns;
                                                       sign-off A clock 8.10 mW,
                                                       IR 0.397%, setup +0.355
skew 2, balance on     the global route already shows  A 0.119, B 0.117 ns; the    no
the global routes      0.131 of A's routed 0.156 ns    round was undone (146.3 to
                                                       153.1 ps)
skew 3, no             half the sinks hang on          A 0.125, B 0.129 ns         no
``sg13g2_buf_1`` or    ``sg13g2_buf_2`` leaves, which
``buf_2`` in the tree  move most when routed
IR 1, TopMetal1 strap  the worst drop lies midway      sign-off IR A 0.287%,       yes
pitch 151.2 um         between straps 302.4 um apart   B 0.250%; clock A 8.38,
                                                       B 8.59 mW; skew A 0.134,
                                                       B 0.121 ns
=====================  ==============================  ==========================  ==========

Clock skew
----------

Routing about doubles each branch's distance from the mean. In A the latest
sinks are the partial sums of lane 3's product (+0.03 ns at the tree stage,
+0.09 ns routed) and the earliest the regenerator's ``slot3`` gated group
(-0.03 to -0.063 ns). The tree-stage bound of attempt 1 took A from 0.153 to
0.114 ns, and it does not bind in B, whose tree stage reads 0.084 ns either
way. Attempt 2 balanced on the global routes, which already show 0.131 of
the routed 0.156 ns in A with a standard deviation per sink of 0.016 to
0.018 ns. The routed balance's round is undone (137.5 to 139.9 ps), and the
tool's round on the estimate was also undone for ``core_clk`` (146.3 to
153.1 ps), so the core tree did not change. Attempt 3 left the small leaves
out, because the routed change of a ``sg13g2_buf_2`` leaf has a standard
deviation of 0.025 ns against 0.019 ns for ``buf_4`` and ``buf_8`` leaves, and
the latest sinks sit behind two cascaded ``buf_2`` leaves. It ended higher.

Run r20_record ends, for both revisions::

    SIGNOFF OPEN nbis-137mhz-reva (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, goals
    fail clock_skew_ns: 0.13233 (at most 0.1)
    SIGNOFF OPEN nbis-137mhz-revb (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, goals
    fail clock_skew_ns: 0.11408 (at most 0.1)

Three well-founded attempts missed the 0.10 ns goal, so it stands in
``signoff/pending`` with run r20_record's figure: 0.132 ns (A) and 0.114 ns (B).

IR drop
-------

The first layouts' worst drop lay at the lane products (x 806 to 1,452 um,
y 389 to 685 um, 5.2 mV on VSS), on the Metal1 rails midway between straps
302.4 um apart, where the added registers sit. Halving the TopMetal1 pitch
to 151.2 um brought sign-off's drop to 0.287% (A) and 0.250% (B), inside the
goals of 0.413% and 0.442%. Run r20_record reads 0.287% and 0.250%.

Power
-----

The clock network varies from 8.03 to 8.59 mW between layouts of the same
netlist. The patch adds 587 registers, about 250 of them on the free clock,
which the 5% allowance of the goals does not cover, as review row AA5
predicted. Run r20_record reads 8.378 mW (A) and 8.592 mW (B) against the
goals of 8.2 and 7.6 mW, and on the workload 55.40 and 55.81 mW against 56.2
and 55.4 mW. B's workload misses by 0.7%, with its clock network 1.0 mW over
its own goal. The three missed goals stand in ``signoff/pending``.

The state script on the first layouts read the workload at 55.10 mW in A
against sign-off's 55.46 mW (-0.66%). Its states at the typical corner (mW,
A / B):

==========  ==============  ==============  ==============
state       release 1.5     first layouts   r20_record
==========  ==============  ==============  ==============
idle        20.83 / 20.25   24.84 / 24.48   24.82 / 24.98
hunt        45.22 / 44.64   51.49 / 51.33   51.49 / 51.85
notch       37.01 / 36.28   42.88 / 42.75   42.83 / 43.27
accumulate  62.33 / 61.73   70.33 / 70.03   70.21 / 70.66
sfd         44.28 / 43.63   50.60 / 50.19   50.36 / 50.80
==========  ==============  ==============  ==============

Before and after
----------------

Release 1.5 is run r15_record at 8.0128 ns, and release 2.0 is run
r20_record at 7.2843 ns, except where a row names the first layouts.

==================================  =================  =================  =================  =================
figure                              1.5 A              2.0 A              1.5 B              2.0 B
==================================  =================  =================  =================  =================
verdict                             PASS               OPEN               OPEN               OPEN
setup func slow (ns)                +0.320             +0.335             +0.358             +0.342
setup func typ (ns)                 +2.576             +2.051             +2.596             +2.044
setup func fast (ns)                +3.120             +2.538             +3.169             +2.530
setup shift slow (ns)               +5.668             +5.107             +5.407             +5.250
notch products, worst (ns)          -0.409 at 7.2843   +0.398             -0.370 at 7.2843   +0.371
canceller update, worst (ns)        -0.216 at 7.2843   +0.472             -0.284 at 7.2843   +0.539
other, worst (ns)                   -0.199 at 7.2843   +0.335             -0.195 at 7.2843   +0.342
FFT butterfly, worst (ns)           -0.015 at 7.2843   +0.555             -0.156 at 7.2843   +0.532
hold, worst (ns)                    +0.091             +0.095             +0.075             +0.086
gating setup slow / hold fast (ns)  +1.598 / +0.285    +0.322 / +0.240    +0.721 / +0.252    +0.650 / +0.255
gating, first layouts (ns)                             +0.330 / +0.236                       +0.534 / +0.229
clock_skew_ns                       0.098              0.132              0.117              0.114
core_clk spread, slow (ns)          0.098              0.134              0.117              0.121
core_clk spread, typ (ns)           0.093              0.076              0.112              0.092
core_clk spread, fast (ns)          0.088              0.067              0.105              0.091
clock pin load, core / fab (fF)     87 / 65            2.5 + wire each    3 / 27             2.5 + wire each
core_clk latency, slow (ns)         1.964              2.010              1.792              2.013
fab_clk latency, slow (ns)          1.084              1.237              0.856              1.159
power on the workload (mW)          48.66              55.40              47.95              55.81
clock network (mW)                  7.10               8.38               6.55               8.59
sequential (mW)                     19.34              23.05              19.38              23.17
combinational (mW)                  10.60              11.22              10.40              11.29
memories (mW)                       11.62              12.76              11.62              12.76
idle state (mW)                     20.83              24.82              20.25              24.98
static IR drop (%)                  0.3280             0.2873             0.3553             0.2500
cells placed                        43,731             44,946             43,413             44,676
utilization after routing           48.3%              51.5%              53.3%              57.3%
DRC, LVS, antennas                  pass, pass, pass   pass, pass, pass   pass, pass, pass   pass, pass, pass
==================================  =================  =================  =================  =================

The path class rows of release 1.5 come from run r20_paths at 7.2843 ns, and
those of release 2.0 from sign-off's parasitics of run r20_record in an
OpenROAD session of the same SDC. The class *other* is led by the search
entry gate's enable in A (``candidate_bin`` into ``u_gate_entry``) and by the
oscillator's phase into ``stage_phasor`` in B. The spreads per corner are the
clock report's on the hand-off parasitics, and utilization is the flow's,
spares included.

Release run
-----------

``make release-2.0 THREADS=6 SIGNOFF_FLAGS=--release`` ran as one command in
a fresh clone of commit 7c4cea1, with an empty build folder and HOME, and
ended with 3 parts failed in 57 minutes:

::

    checkpoint sums of releases 1.0 to 1.2: 28 OK
    SIGNOFF FAIL nbis-137mhz-reva (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim, goals
    SIGNOFF FAIL nbis-137mhz-revb (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim, goals
    SIGNOFF PASS nbis-r15-reva: 31 passed
    SIGNOFF FAIL nbis-r15-revb (not signed off): 30 passed; failed: goals
    r15-proof: 10 of 10 units equivalent
    make release-2.0: 3 parts failed in 57 minutes

The three failed parts are release runs, which allow nothing pending. Every
other part passed, and the 24 checkpoint sums of releases 1.3, 1.4, 1.5 and
2.0 read OK, so both release 2.0 layouts are MD5-identical to run
r20_record's. A first release run of commit 4ef2b0c had failed two more
parts: the proof of release 1.4's RTL left ``notch_bank`` undecided when its
time budget ran out beside four sign-off runs, and the clock report of
release 2.0 lacked release 1.5's arrivals, which that target had not made.
Commit 7c4cea1 runs the proof on its own and makes the arrivals first. CI on
commit 7c4cea1 passed 44 of 44 steps in 1,198 s, run beside the release run.

Layout pictures
---------------

``runs/release_2_0_reva.png`` and ``runs/release_2_0_revb.png`` show run
r20_record's layouts by unit, with the new pipeline registers marked
(``make r20-picture``).

Failed and fixed
----------------

* The tie split at placement. On the first placement of revision A a shared
  tie kept a load 977.9 um away, because its net was already held by an
  earlier group. Such a load now gets a tie of its own beside it.
* The clock source net. ``clock_source_net``, which the memory lead's delay
  cell and the routed stage use, still returned the port's own net after the
  port buffers were added, and that net now drives only the first buffer. It
  now follows the port buffers to the net that feeds the register tree and
  the memory branch.
* The listed-miss check first took the simulator's exit 1, which a failing
  bench run gives, as a crash, so the listed resets run counted as a fault.
  It now tells a bench fail with the listed miss from a crash, and ``make
  r20-misses-fault`` shows it failing on three bad logs.

Not checked
-----------

* The register clock skew misses the 0.10 ns goal in both revisions after
  three attempts (review row AA1), and stands in ``signoff/pending``.
* The resets run at 7.2843 ns stays a listed miss on the RTL and on both
  netlists. The specification gives no bound from a stream's last beat to
  ``cir_busy`` reading 0 (review row AA2).
* Coverage and mutants run only at 8.0128 ns, in the stand-in configuration.
* ``freq3`` rests on the bench alone, and the residue is proved in
  functional mode only.
* The gate checks on run r20_record's final netlists pass, 44 of 44 gates in
  each, with the resets run counted as its listed miss.
* Fill and density are left to the chip, and the memories are black boxes in
  DRC and LVS, as before.
* The attempts other than 1 and IR 1 were judged on the flow's figures only.
