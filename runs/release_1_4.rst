Release 1.4: clock gating
=========================

Release 1.4 lays out release 1.3's function anew in both outlines with 43
clock gates in front of the register groups that load rarely (physical design
guide, *Release 1.4*). The RTL change is the patch set of ``release_1_4/``,
applied after release 1.1's and release 1.3's; the layouts come from the flow
variant ``RELEASE=1.4`` under ``build/release_1_4``, which starts from
release 1.2's floorplan, grid, edge straps, shared ties, spare clusters and
pins and keeps the routed repair stage. Each revision is signed off with
``signoff/nbis_r14_reva.toml`` or ``signoff/nbis_r14_revb.toml``, whose
``[frozen]`` section holds ports, pins, pin order and outline to release
1.3's final DEF.

Runs
----

The runs marked trial ran scripts that were dropped after them and are not
in the repository; their figures come from the flow's logs.

==================  ========  =====================================================
run                 commit    what it was
==================  ========  =====================================================
r14_breakdown       2fcee9f   release 1.3's power by group, unit and register
                              group, with load fractions from a dumped workload
                              run of the RTL (``make r14-breakdown``), and each
                              operating state (``make r13-states``)
r14_layout1         726db42   first layouts of both revisions; register spread
                              after the routed balance 0.113 ns (A) and 0.167 ns
                              (B) in the flow's clock report
r14_tree_copies     trial     the tree builder allowed to copy the gates (review
                              row Y2): the tree came out the same, no gate copied
r14_gate_drive      trial     a buffer beside each gate and a tree balance before
                              routing: spread after the tree 0.185 ns (A) and
                              0.148 ns (B), against 0.098 and 0.104 ns without
r14_first           726db42   whole sign-off run of r14_layout1, revision A:
                              ``SIGNOFF FAIL`` on the RTL check (the regenerator's
                              slots read as a memory with five write clocks), the
                              equivalence check against release 1.3's synthesized
                              netlist and the clock skew goal (0.124 ns); 48.27 mW
r14_layout2         38cfe13   layouts with the slots in one packed word; spread
                              0.145 ns (A) and 0.111 ns (B)
r14_first_b         38cfe13   whole sign-off run of revision B on r14_layout2,
                              stopped in its equivalence check against release
                              1.3's netlist once r14_first had shown that pairing
                              fail; its RTL check passed (7 of 7) and its power
                              read 48.23 mW
r14_leaf_copies     trial     each gate copied once for every 8 flops, placed at
                              its leaf: spread 0.203 ns (A) and 0.169 ns (B)
r14_leaf_drives     trial     the same with a buffer beside each copy: 0.146 ns
                              (A) and 0.156 ns (B)
r14_record          1a04174   whole sign-off runs of r14_layout2 with
                              ``--record``, equivalence against release 1.4's
                              synthesized netlist: both ``SIGNOFF OPEN``, with
                              the clock skew goal pending and every other check
                              passed
r14_release         36af2c1   ``make release-1.4 SIGNOFF_FLAGS=--release`` in a
                              fresh clone beside the project's checkout
==================  ========  =====================================================

The release run (``make release-1.4 THREADS=6 SIGNOFF_FLAGS=--release``) ran
as one command in a fresh clone beside the project's checkout, with an empty
build folder and HOME, and took 35 minutes 57 seconds on 15 cores. It ended
with ``make release-1.4: 3 parts failed``, the two sign-off runs and the
proof against release 1.3's RTL::

    r14-run-sources: 11 passed, 0 failed
    r14-run-reva, r14-run-revb: every step passed
    r12-run-reva, r12-run-revb: 5 passed each; r12-run-release: 2 passed
    checkpoint sums of releases 1.0 to 1.2: 28 OK
    r14-run-r13-reva, r14-run-r13-revb: every step passed
    runs/release_1_3.md5 and runs/release_1_4.md5: 12 checkpoints OK
    SIGNOFF FAIL nbis-r14-reva (not signed off): 30 passed; failed: goals
    SIGNOFF FAIL nbis-r14-revb (not signed off): 30 passed; failed: goals
    r14-run-proof: 2 passed, 1 failed (r14-equiv, INCONCLUSIVE)

The release bars allow no pending row, so the clock skew goal fails there,
as it is open in r14_record. Every other check of both release runs passed,
the lock (2 of 2) and the record (56 of 56) among them. The parts took:
sources, bench runs, gate checks and synthesis 4 minutes; the release 1.4
layouts with their checks 13 minutes (5.5 of them the density rules) beside
release 1.2's layouts and checks (3.5 minutes) and the rebuild of releases
1.0 and 1.1 (3.5 minutes); release 1.3's change with its checks, density and
state power 8.5 minutes; the two sign-off runs 10.6 minutes beside the
proofs. CI (``.ci/run``, empty HOME, clean clone of 36af2c1) passed in 15
minutes 12 seconds beside it (26 of 26 steps), and again on a clean clone of
f19bbd0, which adds the automatic pick test, in 15 minutes 12 seconds (28 of
28 steps).

Breakdown
---------

Sign-off's power check of release 1.3 (run r13_record) at the typical corner
on the workload run ``test=vectors,case=workload`` (34,991 core cycles):

====================  ==============  ==============
group (mW)            revision A      revision B
====================  ==============  ==============
clock network         8.701 (14.9%)   7.901 (13.7%)
sequential            27.783 (47.6%)  27.860 (48.3%)
combinational         10.227 (17.5%)  10.244 (17.8%)
memories              11.626 (19.9%)  11.627 (20.2%)
leakage (in the       0.010           0.010
above)
total                 58.338          57.632
====================  ==============  ==============

By unit, revision A (mW; the eight memory wrappers together; revision B is
within 0.16 mW in every unit but the clock tree):

===============  ==========  =============  ========  ======
unit             sequential  combinational  memories  total
===============  ==========  =============  ========  ======
u_notch_bank     7.855       5.744                    13.599
u_detector       6.443       1.237                    7.680
u_cir_accum      3.363       0.318                    3.681
u_regenerator    2.848       0.195                    3.043
u_cdc            1.997       0.002                    1.999
u_sample_in      1.369       0.096                    1.466
u_regs           0.442       0.001                    0.444
memory wrappers  1.684                      9.587     11.556
top level        1.160       2.633                    3.793
clock tree                                            8.701
spares           0.375                                0.376
===============  ==========  =============  ========  ======

169 of the 369 register groups have a load enable in the RTL. They drew
10.36 mW (A) and 10.38 mW (B), and take a new value in 4.5% of the workload's
cycles on average (10.1% weighted by power). A flop that holds still draws
about 5.6 uW in its clock pin alone (``u_cdc.cfg_threshold``: 32 bits,
0.180 mW, no new value). The groups that the plan gates, with the share of
core cycles in which they take a new value:

====================================  ====  ========  =========
register group (revision A)           bits  mW        new value
====================================  ====  ========  =========
u_regenerator.slot                    160   0.746     0.029
u_cdc.u_status_send.held              113   0.546     0.0056
u_cdc.u_cfg_send.held (fab_clk)       113   0.374     0.0002
u_snap.rdata                          64    0.303     0.029
u_detector.u_butterfly.hold_a         64    0.292     0.015
u_cir0 to u_cir3 a_rdata              128   0.914     0.464
u_fft0, u_fft1 a_rdata                48    0.396     0.466
u_cdc.cfg_threshold, amp_val          64    0.355     0
u_notch_bank.amp_held                 32    0.175     0
u_regenerator.u_link.skid_data        32    0.172     0
u_notch_bank ... u_channel.turn       34    0.172     0.073
====================================  ====  ========  =========

The free-running pipelines take new values in most cycles
(``u_notch_bank.nb_data`` 0.983, the notch channel's phasor stages 0.690,
``u_cir_accum.cir_b_wdata`` 0.580) and keep their clocks. The memories'
enables are high in 48.6% (CIR read), 46.5% (CIR write), 46.8% (FFT), 11.7%
(power spectrum) and 5.9% (snapshot) of the cycles, and each wrapper already
drives its macro's enables from the access.

Cause and fix
-------------

**The RTL check could not read the regenerator's slots (r14_first).** The
five beat slots were an unpacked array, each element loaded on its own gated
clock. Sign-off's reader took the array for a memory with five write clocks,
which it could not map::

    error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

The slots are now one packed word (commit 63d2b00); the bench runs and the
gate checks passed again, and the RTL check passed in r14_record (7 of 7).

**The equivalence check against release 1.3's synthesized netlist failed
(r14_first).** It could not pair the registers that each synthesis kept,
merged or dropped on its own, such as the constant high bits of the crossing's
held words, and then read them and what they feed as different::

    fail registers: 202 of 4579 registers' next states differ from the synthesised netlist
    note: 37 registers of the final netlist have no partner: u_cdc.cfg_loop_en, ...

The configurations now hold each final netlist to release 1.4's synthesized
netlist, which passed in r14_record, and release 1.4's function against
release 1.3's rests on the project's own proofs and the bench (see
*Equivalence*).

**Clock skew.** The tree builder balanced the register tree with the gates
to 0.098 ns (A) and 0.104 ns (B) at the tree stage, against 0.038 and
0.068 ns for release 1.2 without gates, and routing then added 0.06 to
0.15 ns, which the routed balance took back only in part:

=====================================  ==============  ==============
attempt (register spread, flow, ns)    A               B
=====================================  ==============  ==============
r14_layout1: tree builder as is        0.113           0.167
r14_tree_copies: gate copies allowed   no change       no change
r14_gate_drive: buffer at each gate    0.185 (tree)    0.148 (tree)
r14_layout2: packed slots              0.145           0.111
r14_leaf_copies: gates at the leaves   0.203           0.169
r14_leaf_drives: leaves with buffers   0.146           0.156
=====================================  ==============  ==============

The extremes of r14_layout2 are free flops at the west and east ends of the
strip in A (``u_sample_in.raw_data`` at 1.536 ns, ``mid_data`` at
1.681 ns) and gated groups in B, so no one group decides it. Sign-off read
0.152 ns (A) and 0.120 ns (B) in r14_record. The goal stays in both
configurations, listed in ``signoff/pending`` with these figures.

**Memory lead.** In revision B the tree with the gates put the lead at
1.061 ns before any delay cell, above the window, as review row Y1 foresaw.
The tree stage now delays the memory branch instead (one ``sg13g2_buf_2``,
0.908 ns), and after the routed balance the repair stage added an
``sg13g2_buf_8`` there, which brought the lead from 1.011 to 0.906 ns.

**Scan enable and ties.** Synthesis fed the gates' test enables through
inverter pairs, which the scan stage now removes, and joins every test enable
to ``scan_en``. A tie whose loads lay far apart came up twice as a group's
keeper; the second group now keeps its own ties.

Before and after
----------------

Release 1.3 is run r13_record, release 1.4 run r14_record (sign-off figures
unless marked):

==========================================  ======================  ======================
figure                                      A 1.3 / 1.4             B 1.3 / 1.4
==========================================  ======================  ======================
power on the workload                       58.338 / 48.721 mW      57.632 / 48.231 mW
                                            (-16.5%)                (-16.3%)
clock network                               8.701 / 7.161 mW        7.901 / 6.498 mW
sequential                                  27.783 / 19.374 mW      27.860 / 19.430 mW
combinational                               10.227 / 10.564 mW      10.244 / 10.683 mW
memories                                    11.626 / 11.622 mW      11.627 / 11.621 mW
clock gates, flops behind them              0 / 43, 1,997 of 4,575  0 / 43, 1,997 of 4,575
                                            (44%)                   (44%)
spare flops behind a gate                   0 / 56                  0 / 50
placed cells                                46,634 / 44,201         46,260 / 43,576
flops, logic, buffers and delay cells       4,575, 35,796, 3,385 /  4,575, 35,535, 3,466 /
(final DEF)                                 4,575, 32,627, 3,604    4,575, 32,479, 3,557
clock tree cells (final DEF)                962 / 1,393             889 / 1,094
cell area                                   680,202 / 661,851 um2   675,869 / 658,992 um2
utilization, spares included (flow)         49.7% / 48.3%           54.9% / 53.5%
setup func slow / typ / fast, ns            +0.389 / +2.425 /       +0.304 / +2.320 /
                                            +3.055 to +0.279 /      +2.975 to +0.373 /
                                            +2.646 / +3.174         +2.627 / +3.265
setup shift slow / fast, ns                 +5.404 / +7.079 to      +5.130 / +7.001 to
                                            +5.568 / +7.160         +5.070 / +6.991
hold func slow / typ / fast, ns             +0.307 / +0.173 /       +0.308 / +0.174 /
                                            +0.069 to +0.289 /      +0.097 to +0.303 /
                                            +0.187 / +0.092         +0.168 / +0.091
clock gating setup slow / hold fast, ns     none / +1.51, +0.29     none / +1.05, +0.28
(flow, worst gate)
register clock skew                         0.090 / 0.152           0.106 / 0.120
register clock spread slow (flow)           0.088 / 0.145           0.099 / 0.111
memory lead slow (clock report)             0.920 to 0.942 /        0.862 to 0.883 /
                                            0.890 to 0.913 ns       0.897 to 0.917 ns
static IR drop                              0.375% / 0.314%         0.402% / 0.390%
DRC, LVS, antennas                          0, pass, 0 both         0, pass, 0 both
==========================================  ======================  ======================

The gates' own delay is 0.138 to 0.231 ns (A) and 0.128 to 0.285 ns (B) at
the slow corner, and each drives 9 to 113 flops through a subtree of its own
(the clock report lists each gate with its flops' arrivals). The latest
enable is the peak search's entry load, whose gating check keeps +1.51 ns
(A) and +1.05 ns (B) at the slow corner.

The power of each operating state, by ``make r13-states`` and ``make
r14-states`` (mW, typical corner):

==========================  ==============  ==============
state                       A 1.3 / 1.4     B 1.3 / 1.4
==========================  ==============  ==============
idle: clocks running,       20.89 / 13.97   20.03 / 13.28
``adc_valid`` low
hunting, spectrum running   45.12 / 38.74   44.48 / 38.29
notch alone                 36.96 / 30.57   36.37 / 30.13
preamble accumulation       60.87 / 55.16   60.12 / 54.61
SFD streaming               42.56 / 37.05   41.83 / 36.51
==========================  ==============  ==============

Idle comes to 67% (A) and 66% (B) of release 1.3's, not the half that the
check asks for, as the plan expected: the free-running pipelines keep their
clocks. The script reads the whole workload 17% below sign-off (48.46 mW
against 58.34 mW for release 1.3 in A), all of it in the scan flops' internal
power; its switching power and clock network agree with sign-off's, and the
cause of the difference was not found, so its states compare with each other
and not with sign-off's figure. The cause was found later, in the router's
power report, and the fixed script's tables replace these (run record
*Release 1.5*, *State power*).

Goals
-----

Set in the plan and committed before r14_layout1, each with its reason in the
configuration:

======================================  ======================  ======================
goal                                    revision A              revision B
======================================  ======================  ======================
power at most the plan's estimate       48.721 (max 50.7)       48.231 (max 50.1)
clock network at most the estimate      7.161 (max 8.0)         6.498 (max 7.3)
setup func slow at least +0.2 ns        +0.279 ns               +0.373 ns
register clock skew at most 0.10 ns     0.152 ns, **open**      0.120 ns, **open**
IR drop at most release 1.3's           0.3141% (max 0.3753)    0.3896% (max 0.4019)
die area equal to release 1.3's         2,323,200 um2           2,183,491.2 um2
======================================  ======================  ======================

Equivalence
-----------

- Sign-off's RTL check held each final netlist to release 1.4's RTL, and its
  equivalence check to release 1.4's synthesized netlist, in r14_record: both
  passed.
- ``make r14-equiv-placed VARIANT=reva``: the placed netlist against release
  1.4's RTL, ``EQUIVALENT`` in about 40 s.
- ``make r14-equiv``: release 1.4's synthesized netlist against release 1.3's
  RTL, with each gate taken as an enable. INCONCLUSIVE (exit 2) in every form tried: register by register
  (68 compare points undecided at the end of its 30-minute budget) and with
  the registers free to pair by behaviour (no relation found, 862 registers
  of release 1.3 without a reset left unknown). On the netlist of record
  the run stops after about 100 s with no relation found, because the
  packed slots are named ``slot[0]`` to ``slot[159]`` where release 1.3 has
  ``slot[i][j]``, which leaves 116 bits on each side without a partner. With
  the names matching (the netlist before the packing, and a trial copy with
  the slots unpacked) it ran to the end of its budget with 68 and 65 points
  open, all those named in ``u_regenerator.sum_cos[0]``, the products of the
  gated ``coef_sum`` registers. No proof ties release 1.4's function to
  release 1.3's. The proof does fail on a bad input: with the register
  file's address gate held open it ended ``NOT-EQUIVALENT`` (exit 1) at
  ``ahb_hrdata[0]`` in 31 s, in a run by hand that no target repeats. What stands in: both netlists are proved against release
  1.4's RTL, release 1.4's RTL passes all twelve runs of release 1.3's locked
  bench, sign-off's gate-level runs pass on both netlists, and every gate
  opens only where its registers load in those runs.

Checks
------

Each ran on the layouts of r14_record:

- The bench on the RTL: ``make r14-sim`` 12 of 12 runs.
- Gate checks: ``make r14-gates`` (RTL) and ``make r14-gates-netlist`` (the
  synthesized netlist and both final netlists): each of the 43 gates opens at
  least once and closes while its group holds over the 12 runs, and no edge
  passes a closed gate. The gates are open in 0.004% (the regenerator's
  coefficients) to 67.8% (the CIR read captures) of their clock's edges in
  the RTL runs. ``make r14-gates-mutant``, with the register file's
  configuration gate held open, fails on that gate alone, as it must.
- Sign-off's gate-level simulation ran the 12 runs on the synthesized and the
  final netlist of each revision from four start states (24 of 24).
- Scan shift simulation, 8 of 8 chains, through every gate with ``scan_en``
  high, and the four-state reset simulation, 2 of 2, in both revisions.
- The floorplan check (``make floorplan-check RELEASE=1.4``): 12 of 13 (A) and
  13 of 14 (B) pass, and the utilization, 46.9% (A) and 51.9% (B) at
  placement against the outline's 50% and 55.5%, is listed as pending,
  because the outline is release 1.3's.
- The floorplan check's rules for the spare gates fail, as they must, on a
  copy of revision A's placed DEF with one spare gate renamed (``FAIL
  floorplan-spares: spare_c00_r01_gatex is not named as a cluster cell;
  spare_c00_r01 lacks gate``), a run by hand that no target repeats.
- The clock report at three corners: fabric spread 0.046 ns (A) and 0.100 ns
  (B), port registers and memory lead within their bounds, and the core
  register spread over 0.10 ns in both, which fails the report's own bound.
- The hand-off views, compared with release 1.3's (``make
  r14-compare-views``): the pin file is the same, and the abstract is the same
  but for the antenna figures of 257 (A) and 248 (B) pins.
- The density rules on the release 1.3 and release 1.4 views: every global
  density lies below the kit's minimum, as for the earlier releases, since
  fill is left to the chip. Release 1.3 in A reads Activ 34.2%, Metal1 29.2%,
  Metal2 19.8% and Metal5 11.4%, and release 1.4 in A 34.1%, 29.0%, 19.7%
  and 11.4%; revision B lies within 1.2 points of A on every layer in both
  releases.
- Sign-off's mutant check on release 1.4's RTL: 28 of 30 and 18 of 20
  caught, one equivalent, survivors 6, 8 and 94 as before and 101
  (``cfg_auto_pick`` stuck at 1), none in the gates or their enables; two of
  the drawn mutants lay in the new logic (the register file's gate enable
  stuck at 0, the refinement's gate enable inverted) and were caught.

Layout pictures
---------------

.. image:: reva_release_1_4_gates.png

*Revision A of release 1.4 (run r14_record): the 43 clock gates and the 56
spare gates in green over the placed rows and the TopMetal1 straps.*

Not checked
-----------

- The register clock skew goal is missed in both revisions (0.152 and
  0.120 ns against 0.10 ns); see *Cause and fix*.
- Idle power is 67% of release 1.3's, not half.
- The project's state script reads 17% below sign-off on the whole workload,
  for a cause not found.
- Sign-off's default mutant draw leaves survivor 101, ``cfg_auto_pick`` held
  at 1, for which the locked bench has no case. A bench of its own (``make
  r14-pick``) catches it (``make r14-pick-mutant``), but sign-off does not
  run that bench, so its draw still lists the survivor.
- Power recovery on the routed database was not tried (the plan's reasons).
- The crossings' held words are gated at their loads; the crossing check
  passed, and their stability across the gate is left to the bench, as
  before.
