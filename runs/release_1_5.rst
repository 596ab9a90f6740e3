Release 1.5: clock tree re-closed
=================================

Release 1.5 builds and routes release 1.4's clock tree anew (physical design
guide, *Release 1.5*). The RTL and the synthesized netlist are release
1.4's, and the flow variant ``RELEASE=1.5`` lays both revisions out under
``build/release_1_5`` from release 1.4's floorplan, grid, edge straps, shared
ties, spare clusters with their gates and pins, keeping the routed repair
stage. Its placement is release 1.4's to the byte. Each revision is signed
off with ``signoff/nbis_r15_reva.toml`` or ``signoff/nbis_r15_revb.toml``,
whose ``[frozen]`` section holds ports, pins, pin order and outline to
release 1.3's final DEF.

Runs
----

The runs marked trial ran scripts or settings that were dropped after them
and are not in the repository; their figures come from the flow's reports and
from the project's arrival script on their layouts.

==================  ========  =====================================================
run                 commit    what it was
==================  ========  =====================================================
r15_cause           1b91ac1   ``make r15-cause`` on release 1.4's and 1.3's final
                              layouts (runs r14_record and r13_record): every
                              register clock pin's arrival at the tree stage, on
                              the global routes, routed and final, at both corners
r15_trials          trial     tree-stage and routed trials from release 1.4's
                              placement, listed under *Clock skew*
r15_attempt1        trial     both layouts with the plan's tree settings, before
                              the fix of the flow's cut resistance; sign-off timing
                              only
r15_attempt2        1b91ac1   both layouts with the fix, whole sign-off runs
r15_attempt3        trial     attempt 2 with a trim of the branches outside a
                              window on the routed layout
r15_record          ca5dd36   whole sign-off runs of attempt 2's layouts with
                              ``--record``, after the review; the layouts are
                              attempt 2's to the byte
r15_release         f092d90   ``make release-1.5 THREADS=6
                              SIGNOFF_FLAGS=--release`` in a fresh clone beside the
                              project's checkout
==================  ========  =====================================================

Cause
-----

``make r15-cause`` times release 1.4's layouts four times with
``flow/clock_arrivals.tcl``: at the tree stage on the placement estimate, on
the global routes, on the routed layout before the balance and on the final
layout. The routed layouts are extracted again with every cut layer at the
technology LEF's resistance, as sign-off extracts them, and the final
figures then agree with sign-off's to within 6 ps. ``scripts/clock_cause.py``
writes the tables (``build/release_1_5/cause/r14-reva.rst`` and
``r14-revb.rst``). Excerpts, core clock:

==================  ===================  ===================
checkpoint          A slow / fast (ns)   B slow / fast (ns)
==================  ===================  ===================
tree stage          0.114 / 0.097        0.084 / 0.105
global route        0.202 / 0.113        0.172 / 0.108
routed              0.228 / 0.083        0.159 / 0.086
final               0.149 / 0.081        0.113 / 0.081
release 1.3 final   0.089 / 0.054        0.108 / 0.063
==================  ===================  ===================

The fabric clock spreads 0.065 ns (A) and 0.114 ns (B) at the slow corner on
the final layouts. Sign-off reads ``clock_skew_ns`` as the largest spread
over both clocks and all three corners: the core clock at the slow corner in
A (0.152 ns, from ``u_regenerator.u_link.skid_data[14]``, behind the gate
``u_gate_skid``, to ``u_cir_accum.sample_add[63]``, a free flop) and the
fabric clock at the slow corner in B (0.120 ns, from a free synchronizer
flop to ``u_cdc.f_st_active``, behind ``u_cdc.u_gate_status``). No spare
flop is ever an extreme: its closed gate leaves it unclocked.

Routing moved whole branches by different amounts. At the slow corner the
branches moved from -0.009 to +0.109 ns in A and from +0.040 to +0.143 ns in
B. The most moved are gated groups and free clusters beside the memory
channels (``u_fft0``, ``u_cir0`` to ``u_cir3``, ``u_cdc.u_status_send``):
their nets climb to Metal5 to cross the memories. The twenty pins that moved
most are the crossing's status words behind
``u_cdc.u_status_send.u_gate_held`` in both revisions (+0.126 to +0.138 ns in
A, +0.172 to +0.175 ns in B), then the read captures of ``u_fft0`` in A
(+0.118 ns, under ``clknet_3_0__f_core_clk`` and ``clknet_4_3__f_core_clk``)
and free flops of the CIR accumulator in B (+0.164 ns, under
``clknet_3_0_0_core_clk`` to ``clknet_5_2__f_core_clk``). By level, the move is mostly in the cells' delay (+0.029 ns
at B's third level alone), with a spread of 4 to 6 ps at each of the lower
levels, which adds up over 10 to 12 levels.

Clock wire by layer on the final layouts (um):

===============  ======  ======  ======  ======  =======  ======
layout           Metal2  Metal3  Metal4  Metal5  total    cuts
===============  ======  ======  ======  ======  =======  ======
release 1.3 A    24,884  22,916  23,340  33,059  104,199
release 1.4 A    25,162  29,450  34,458  69,224  158,293  19,530
release 1.3 B    23,584  21,565  21,943  31,033  98,125
release 1.4 B    22,936  25,660  30,536  66,313  145,445  18,218
===============  ======  ======  ======  ======  =======  ======

Wire values per micron, the platform's that the tree builder prices the
clock with, against a least-squares fit to release 1.4's extracted clock nets
over 20 um (1,328 nets in A, 1,001 in B), with the vias taken off first at
the LEF's resistance:

=========  ==========  ==============  ==========  ================
layer      platform R  extracted R     platform C  extracted C
           (ohm/um)    (A / B)         (fF/um)     (A / B)
=========  ==========  ==============  ==========  ================
Metal2     2.54        0.43 / 0.43     0.169       0.117 / 0.121
Metal3     1.54        0.44 / 0.44     0.183       0.124 / 0.122
Metal4     0.63        0.44 / 0.44     0.166       0.109 / 0.106
Metal5     0.68        0.44 / 0.44     0.086       0.118 / 0.119
=========  ==========  ==============  ==========  ================

The vias make 85% of the clock nets' resistance, at 20 ohm a cut, and the
platform's values put each via at 2 ohm. The tree builder ignores the plain
clock wire values (``set_wire_rc -clock``): a trial with them changed no
arrival, and the tool's own message says that it prices clock wires by the
layers they will take.

The flow's own extraction gave Via2 to TopVia2 almost no resistance (0.002
ohm). ``use_lef_cut_resistance`` read the technology LEF with one pattern
whose later quantifier took the greed of the first, so it found only Cont and
Via1, and the constraints' wire values had set the rest. The routed balance
and the routed repair of release 1.4 therefore judged a tree whose upper vias
were free. On release 1.4's layouts that cost little (0.145 against 0.152 ns
in A), but on release 1.5's first layouts the flow read 0.097 and 0.109 ns
where sign-off read 0.116 and 0.157 ns. The fix takes every cut layer from
the LEF line by line and fails if a cut layer has no value; given a copy of
the LEF without Via3's resistance it stopped with ``no resistance in
/tmp/ext/bad_tech.lef for cut layers Via3``. Releases up to 1.4 keep the old
reading, so that they rebuild to their sums.

The gates delay their groups by 0.138 to 0.233 ns (A) and 0.129 to 0.286 ns
(B) at the slow corner, 0.056 to 0.116 ns at the fast one, and each drives 9
to 113 flops. The register tree's mean insertion at the slow corner equals
release 1.3's in A (1.664 against 1.661 ns) and is 0.23 ns longer in B
(1.763 against 1.533 ns), because the memory lead sets it. The fabric
clock's insertion is about twice release 1.3's (0.987 against 0.470 ns in A).

Clock skew
----------

==============================  =================  =================  =================  =================
layout                          tree stage, slow   routed, slow       final, slow        sign-off
                                (A / B)            (A / B)            (A / B)            (A / B)
==============================  =================  =================  =================  =================
release 1.4 (r14_record)        0.114 / 0.084      0.228 / 0.159      0.149 / 0.113      0.152 / 0.120
attempt 1: no skew on purpose,  0.070 / 0.078      0.121 / 0.128 *    0.097 / 0.109 *    0.116 / 0.157
rule on every level, fitted
values
attempt 2: and every cut        0.070 / 0.078      0.120 / 0.177      0.094 / 0.111      0.098 / 0.1175
layer's resistance
attempt 3: and a trim of        0.070 / 0.078      0.120 / 0.177      0.094 / 0.107 **   not run
branches on the routed layout
==============================  =================  =================  =================  =================

\* on the flow's own extraction before the fix, which sign-off does not
follow. \*\* core clock; the fabric clock rose from 0.072 to 0.107 ns.

Attempt 1 took the plan's tree measures: no skew on purpose, the rule on
every level and the fitted wire values. The tree stage fell to 0.070 and
0.078 ns, but sign-off read 0.02 (A) and 0.05 ns (B) more than the flow,
which led to the cut-resistance fault above. Attempt 2 is the layout of
record: with every via counted, the routed balance works on sign-off's
wires, and A meets the goal (0.098 ns) while B stops at 0.1175 ns at the
slow corner (0.112 at the typical and 0.105 ns at the fast corner). Attempt
3 swapped the drive of the tree cells whose registers all lay outside a
window of 0.085 ns about the middle arrival, one cell family at a time, kept
each swap that lowered the clock's whole spread, then placed the cells again
and routed their nets. In B the swaps promised 0.106 ns, but routing the
swapped cells' input nets again moved their siblings, and the core clock
ended at 0.107 ns and the fabric clock at 0.107 ns; in A no cell qualified.
The script was dropped.

The trials from release 1.4's placement that shaped the plan (flow figures,
slow corner, core clock):

==========================================  ====================================================
trial                                       result
==========================================  ====================================================
the tree without skew on purpose            tree stage 0.114 to 0.078 ns (A), routed 0.213 to
                                            0.144 ns on the old extraction
and the rule on every level                 routed 0.136, after the balance 0.086 ns (A), 0.128 ns
                                            (B), old extraction
``set_wire_rc -clock`` fitted               no arrival changed
tree limit 0.05 ns in place of 0.08         the same tree
estimate from the extraction rules          tree stage 0.153 (A) and 0.248 ns (B)
clock trunks on Metal4 and Metal5           tree stage 0.068, routed 0.166 ns (A)
clock trunks on Metal2 and Metal3           final 0.159 (A) and 0.129 ns (B), insertion 2.2 ns
rule with double-cut vias                   final 0.104 ns (A), against 0.094
estimate with every via at 20 ohm           final 0.113 (A) and 0.108 ns (B); prediction
                                            0.024 ns (A), against 0.016
fits with the vias taken off, vias as the   final 0.113 (A) and 0.150 ns (B)
platform's
a second routed balance                     no change (B)
routed balance to 0.05 ns                   no change (B)
==========================================  ====================================================

The results of the routed balance vary by about 0.01 ns with small changes
of its start, as the last rows show, so the trials were judged by their
cause and not ranked by their last figure. What limits B is the routed
balance. Its rounds stop when one no longer lowers the spread (round 3 in
every run), the free flops alone spread 0.086 ns after it, and the latest
registers are whole gated groups of the detector and the crossing behind
their gates, which the balance does not move.

Before and after
----------------

Release 1.3 is run r13_record, release 1.4 run r14_record and release 1.5
run r15_record. The tables are written by ``scripts/release_compare.py`` from
the whole sign-off runs (spread and extremes from their timing at each
corner, slack in ``func`` and ``shift``, power on the workload at the typical
corner), the clock arrivals and clock wires of ``make r15-cause`` and ``make
r15-clock`` (clock wire and tree cells, without the gates) and the gating
checks of ``make r15-gating``.

Revision A:

==================================  ====================================  ================================================  =================================================================================
figure                              1.3 (r13_record)                      1.4 (r14_record)                                  1.5 (r15_record)
==================================  ====================================  ================================================  =================================================================================
verdict                             PASS                                  OPEN                                              PASS
clock_skew_ns                       0.090                                 0.152                                             0.098
core_clk spread, slow               0.090                                 0.152                                             0.098
core_clk spread, typ                0.063                                 0.100                                             0.093
core_clk spread, fast               0.055                                 0.078                                             0.088
fab_clk spread, slow                0.024                                 0.071                                             0.058
fab_clk spread, typ                 0.016                                 0.070                                             0.043
fab_clk spread, fast                0.013                                 0.073                                             0.037
core_clk earliest, slow             u_cdc.core_settle[1]$_DFFE_PN0P_/CLK  u_regenerator.u_link.skid_data[14]$_DFFE_PP_/CLK  u_cir_accum.period_limit[2]$_DFFE_PN0P_/CLK
core_clk latest, slow               u_cir2.a_rdata[3]$_DFFE_PP_/CLK       u_cir_accum.sample_add[63]$_DFF_P_/CLK            u_notch_bank.g_notch[0].u_channel.g_lane[2].u_product.rounded_im[9]$_DFF_PN0_/CLK
clock latency, slow (ns)            1.655                                 1.658                                             1.964
power on the workload (mW)          58.34                                 48.72                                             48.66
clock network (mW)                  8.70                                  7.16                                              7.10
sequential (mW)                     27.78                                 19.37                                             19.34
combinational (mW)                  10.23                                 10.56                                             10.60
memories (mW)                       11.63                                 11.62                                             11.62
clock wire, Metal2 (um)             24884                                 25162                                             23112
clock wire, Metal3 (um)             22916                                 29450                                             27267
clock wire, Metal4 (um)             23340                                 34458                                             35817
clock wire, Metal5 (um)             33059                                 69224                                             65128
clock nets with the spacing rule    16 of 964                             42 of 1494                                        269 of 993
clock tree cells                    962                                   1393                                              892
setup func slow (ns)                +0.389                                +0.279                                            +0.320
hold func slow (ns)                 +0.307                                +0.289                                            +0.185
setup func typ (ns)                 +2.425                                +2.646                                            +2.576
hold func typ (ns)                  +0.173                                +0.187                                            +0.141
setup func fast (ns)                +3.055                                +3.174                                            +3.120
hold func fast (ns)                 +0.069                                +0.092                                            +0.091
setup shift slow (ns)               +5.404                                +5.568                                            +5.668
hold shift slow (ns)                +0.307                                +0.289                                            +0.185
setup shift typ (ns)                +6.483                                +6.580                                            +6.641
hold shift typ (ns)                 +0.173                                +0.187                                            +0.141
setup shift fast (ns)               +7.079                                +7.160                                            +7.194
hold shift fast (ns)                +0.069                                +0.092                                            +0.091
gating setup slow / hold fast (ns)  no gates                              +1.509 / +0.240                                   +1.598 / +0.285
static IR drop (%)                  0.3753                                0.3141                                            0.3280
DRC, LVS, antennas                  pass, pass, pass                      pass, pass, pass                                  pass, pass, pass
==================================  ====================================  ================================================  =================================================================================

Revision B:

==================================  =======================================  ================================================================  ==============================================
figure                              1.3 (r13_record)                         1.4 (r14_record)                                                  1.5 (r15_record)
==================================  =======================================  ================================================================  ==============================================
verdict                             PASS                                     OPEN                                                              OPEN
clock_skew_ns                       0.106                                    0.120                                                             0.117
core_clk spread, slow               0.106                                    0.113                                                             0.117
core_clk spread, typ                0.075                                    0.095                                                             0.112
core_clk spread, fast               0.062                                    0.087                                                             0.105
fab_clk spread, slow                0.012                                    0.120                                                             0.077
fab_clk spread, typ                 0.010                                    0.073                                                             0.073
fab_clk spread, fast                0.011                                    0.057                                                             0.076
core_clk earliest, slow             u_cir_accum.cir_b_wdata[46]$_DFF_P_/CLK  u_notch_bank.g_notch[0].u_residue.period_phasor[9]$_DFF_PN0_/CLK  u_detector.u_refine.peak_root[2]$_DFFE_PP_/CLK
core_clk latest, slow               u_cir_accum.sample_add[45]$_DFF_P_/CLK   u_cdc.u_status_send.held[82]$_DFF_P_/CLK                          u_cdc.u_status_send.held[84]$_DFF_P_/CLK
clock latency, slow (ns)            1.523                                    1.754                                                             1.792
power on the workload (mW)          57.63                                    48.23                                                             47.95
clock network (mW)                  7.90                                     6.50                                                              6.55
sequential (mW)                     27.86                                    19.43                                                             19.38
combinational (mW)                  10.24                                    10.68                                                             10.40
memories (mW)                       11.63                                    11.62                                                             11.62
clock wire, Metal2 (um)             23584                                    22936                                                             21996
clock wire, Metal3 (um)             21565                                    25660                                                             26428
clock wire, Metal4 (um)             21943                                    30536                                                             33913
clock wire, Metal5 (um)             31033                                    66313                                                             64721
clock nets with the spacing rule    15 of 891                                38 of 1189                                                        340 of 1115
clock tree cells                    889                                      1094                                                              1020
setup func slow (ns)                +0.304                                   +0.373                                                            +0.358
hold func slow (ns)                 +0.308                                   +0.303                                                            +0.200
setup func typ (ns)                 +2.320                                   +2.627                                                            +2.596
hold func typ (ns)                  +0.174                                   +0.168                                                            +0.151
setup func fast (ns)                +2.975                                   +3.265                                                            +3.169
hold func fast (ns)                 +0.097                                   +0.091                                                            +0.075
setup shift slow (ns)               +5.130                                   +5.070                                                            +5.407
hold shift slow (ns)                +0.308                                   +0.303                                                            +0.200
setup shift typ (ns)                +6.346                                   +6.302                                                            +6.490
hold shift typ (ns)                 +0.174                                   +0.168                                                            +0.152
setup shift fast (ns)               +7.001                                   +6.991                                                            +7.102
hold shift fast (ns)                +0.097                                   +0.091                                                            +0.075
gating setup slow / hold fast (ns)  no gates                                 +1.046 / +0.251                                                   +0.721 / +0.252
static IR drop (%)                  0.4019                                   0.3896                                                            0.3553
DRC, LVS, antennas                  pass, pass, pass                         pass, pass, pass                                                  pass, pass, pass
==================================  =======================================  ================================================================  ==============================================

The memory lead at the slow corner (clock report, every memory clock pin
against the register mean) is 0.870 to 0.903 ns in A and 0.841 to 0.885 ns
in B, against 0.890 to 0.913 and 0.898 to 0.917 ns in release 1.4, inside
the 0.8 to 1.0 ns window. The fast corner's hold moved to the memory data
inputs and stays above the 0.05 ns margin (+0.091 and +0.075 ns). Revision
B's worst gating check lost 0.33 ns at the slow corner and keeps +0.721 ns,
because the gates now sit up to 0.90 ns ahead of their registers in the tree
(review row Z7). The longer insertion (1.964 against 1.658 ns in A) comes from the
tree without skew on purpose, which needed no delay chain in front of the
register tree in A.

Power by operating state, ``make r13-states``, ``make r14-states`` and ``make
r15-states`` with the script as fixed (see *State power*), mW at the typical
corner:

==========================  =======================  =======================
state                       A 1.3 / 1.4 / 1.5        B 1.3 / 1.4 / 1.5
==========================  =======================  =======================
idle: clocks running,       33.11 / 20.94 / 20.83    32.20 / 20.24 / 20.25
``adc_valid`` low
hunting, spectrum running   56.72 / 45.32 / 45.22    56.03 / 44.86 / 44.63
notch alone                 48.56 / 37.12 / 37.01    47.91 / 36.66 / 36.28
preamble accumulation       72.50 / 62.40 / 62.33    71.69 / 61.84 / 61.73
SFD streaming               54.07 / 44.32 / 44.28    53.28 / 43.77 / 43.62
==========================  =======================  =======================

Goals of release 1.5, set in the plan before the layout of record:

======================================  ======================  ======================
goal                                    revision A              revision B
======================================  ======================  ======================
register clock skew at most 0.10 ns     0.098 ns                0.1175 ns, **open**
setup func slow at least +0.2 ns        +0.320 ns               +0.358 ns
power at most 50.7 / 50.1 mW            48.66 mW                47.95 mW
clock network at most 8.0 / 7.3 mW      7.10 mW                 6.55 mW
IR drop at most release 1.3's           0.3280% (max 0.3753)    0.3553% (max 0.4019)
die area equal to release 1.3's         2,323,200 um2           2,183,491.2 um2
======================================  ======================  ======================

Proof against release 1.3
-------------------------

``make r14-equiv`` compared release 1.4's whole synthesized netlist with
release 1.3's whole RTL and ended undecided in every form tried. ``make
r15-proof`` proves the two RTLs equal unit by unit instead. A generator
(``scripts/gates_as_enables.py``) rewrites a copy of release 1.4's RTL so that
each clock gate becomes the enable of its registers, which then run on the
gate's own clock; the target counts 43 gates in a reference of the whole
design before the rewrite and none after. Each unit is synthesized once from
the rewritten copy, and that netlist is proved equal to release 1.4's RTL,
with its clock gates taken as enables, and to release 1.3's RTL, with
``test_enable`` held at 0. The first proof checks the rewrite, so the result
does not rest on the generator. The regenerator's ``slot[k]`` is paired with
release 1.3's ``slot[k / 32][k % 32]`` (160 flops), and the top level is
proved with the changed units as boxes, after each of the 14 boxes has been
checked to take ``test_enable`` from ``scan_en``.

The equivalence checker was kept for every unit. It does not take an RTL on
both sides, and with the real gates against release 1.3's regenerator it
left 81 points open after 600 s, so the form above is the one that decides. The tool's lines for each form are in
``tools/proof_r15.rst``.

========================  =============  =============  =====================  ======
unit                      against 1.4    against 1.3    registers against 1.3  time
========================  =============  =============  =====================  ======
regenerator               equivalent     equivalent     587 by name            54 s
notch_bank                equivalent     equivalent     1,187 by name          93 s
detector                  equivalent     equivalent     1,143 free             11 s
cir_accum                 equivalent     equivalent     451 by name            4 s
cdc                       equivalent     equivalent     479 free               2 s
regs                      equivalent     equivalent     134 by name            2 s
sram_sp512x64             equivalent     equivalent     65 by name             1 s
sram_tp256x32 (6)         equivalent     equivalent     33 by name             1 s
sram_tp512x32             equivalent     equivalent     66 by name             1 s
nbis, units as boxes      equivalent     equivalent     296 by name            1 s
========================  =============  =============  =====================  ======

The times are those of the run in the project's checkout (``r15-proof: 10 of
10 units equivalent``, 93 s with two units side by side on 4 threads). The
proof fails on bad inputs, as it must. ``make r15-proof-widened`` ORs
``pop`` into the enable of the regenerator's first slot gate, and the
checker finds 104 differing points against release 1.3, ``slot[0]`` among
them. ``make r15-proof-address`` ties the register file's address gate open,
and the checker finds the difference at ``ahb_hrdata``. ``make
r15-enables-fault`` feeds a gated net to a clock pin outside its blocks, and
the generator refuses it. Together with the proofs of the synthesized and
final netlists against release 1.4's RTL (sign-off's equivalence check and
``make r14-equiv-placed``), this ties the final netlists to release 1.3's
function.

No point stays undecided. Weaker than it looks:

- The detector and the crossing are proved with free registers, at their
  outputs from the first cycle on, not register by register. The detector's
  reference reads past the end of a one-entry array in ``peak_refine``, an x
  that the checker takes as any value only with free registers, and the
  crossing's registers that reset to 1 are stored complemented behind its
  own synchronized reset.
- In seven units a register may hold its partner's complement.
- The crossing and the top level are proved with the rule on clock and reset
  glitches off, so crossings are left to sign-off's own check.
- The memories are boxes, compared at their pins, and only functional mode
  is proved (``scan_en`` at 0).
- With the address gate held open, ``ahb_hrdata`` differs only in cycles
  without a read data phase, where the bus does not sample it.

State power
-----------

The state script read release 1.3's workload in A at 48.46 mW, 17% below
sign-off's 58.34 mW, all of it in the registers' internal power. The
activity was not the cause: pin by pin, the dump that the router reads and
sign-off's own counts agree on the flops (CLK 2.417e8 edges per second and
duty 0.500 in both, SCE held at 0 in both), and every pin is annotated. The
cause is the router's power report. The flops' CLK, D and Q pins carry
several internal power tables under ``when`` conditions and one without.
OpenROAD's timer, which sign-off uses, adds the unconditioned table in full;
the router counts it only for the share of time in which no condition holds.
A spare flop with D, RESET_B and Q at 0 shows it: 2.76 uW from the router,
the ``(!D*!RESET_B*!Q)`` table alone, against 6.70 uW from the timer and
sign-off, which add the unconditioned table's 0.01578 pJ a clock edge.

======================  =======  =====  ========
flop internal power     router   timer  sign-off
(mW, 1.3 A, workload)
======================  =======  =====  ========
CLK, with Q             12.31    20.58
D                       1.47     2.21
SCD                     1.46     1.46
all                     15.25    24.25  24.39
======================  =======  =====  ========

The script now runs in two steps: the router reads the dump and writes each
pin's activity, and OpenROAD's timer takes the power by group. Two more
changes follow sign-off's own setup: a run-time copy of each memory's typical
Liberty has the read arc made combinational, without which 930 read-data pins
kept no activity, and the power step defines no clock, so that no clock rate
passes through those arcs. The power step fails if a written pin does not
hold its activity, and ``make state-power-workload WORKLOAD_SIGNOFF_RUN=...``
holds the workload to sign-off's figure within 2%. Each check failed once on
a bad input (an activity file with 100 pins left out, a clock cell not in the
layout, a memory view without the read arc, a copy of the script whose sums
left out the memories, and the earlier result at -16.93%).

==============  ======================  ======================
group (mW)      1.3 A before / after /  1.4 A before / after /
                sign-off                sign-off
==============  ======================  ======================
clock           8.84 / 8.84 / 8.70      7.26 / 7.26 / 7.16
sequential      18.10 / 27.63 / 27.78   13.49 / 19.21 / 19.37
combinational   10.12 / 10.18 / 10.23   10.34 / 10.52 / 10.56
memories        11.40 / 11.40 / 11.63   11.40 / 11.40 / 11.62
total           48.46 / 58.05 / 58.34   42.49 / 48.38 / 48.72
==============  ======================  ======================

In B the totals are 57.34 against 57.63 mW (1.3) and 47.89 against 48.23 mW
(1.4). Release 1.5's workload: ``make r15-states-workload`` reads 48.29 mW against
sign-off's 48.66 mW in A (-0.74%) and 47.59 against 47.95 mW in B (-0.75%). What remains, 0.5 to 0.7%, lies in
the clock nets' extraction (12.55 pF against sign-off's 11.78 pF) and in the
CIR accumulator's read-add-write path, whose write data switch less in the
four-state netlist simulation, which starts from unknown values, than in
sign-off's, which starts from random ones; the last 0.24 mW was not traced.

Every state reads 11 to 12 mW more than the table of release 1.4's record,
all in the registers, and idle now comes to 63% of release 1.3's in both
revisions (the table under *Before and after*).

Review
------

The ninth review (rows Z1 to Z10 in the design review) worked the plan's
cases on release 1.5's layouts before the layout of record; its rows are
summarised here, with what covers each.

====  ========  ==================================================  ============================================
row   severity  failing case                                        covered by
====  ========  ==================================================  ============================================
Z1    serious   B misses the skew goal; the branches beside the     r15_record, the pending row, *Clock skew*;
                memory channels move most when routed               open
Z2    serious   the balance and the clock report judge the slow     the clock report now holds every corner (B
                corner alone, and B also misses at the fast and     pending at all three); the balance's corner
                typical corners                                     is open
Z3    moderate  the wire values were fitted to the old extraction   the trials with fits on every via
Z4    moderate  the memory lead rests on the routed stage's         the clock report's lead; open
                memory-side cell
Z5    moderate  the clock ports' load and the registers' latency    the integration notes, *Release 1.5*
                move
Z6    moderate  the plan's trials had no run record                 this record
Z7    minor     the gates lead their flops by up to 0.90 ns         ``make r15-gating``
Z8    minor     A passes by 2 ps                                    r15_record
Z9    minor     the routing stage's report skips the corners'       fixed in the routing stage
                scaling
Z10   minor     restoring the platform's values puts the vias back  not changed, with the reason in the row
====  ========  ==================================================  ============================================

Checks
------

The release run (``make release-1.5 THREADS=6 SIGNOFF_FLAGS=--release``) ran
as one command in a fresh clone of f092d90 beside the project's checkout,
with an empty build folder and HOME, and took 48 minutes 34 seconds on 15
cores, beside a CI run. It ended with ``make release-1.5: 1 parts failed``,
revision B's release run::

    r15-run-sources: 13 passed, 0 failed
    r15-run-reva, r15-run-revb: 9 passed each
    r15-run-r14-reva, r15-run-r14-revb, r12-run-reva, r12-run-revb, r12-run-release: every step passed
    checkpoint sums of releases 1.0 to 1.2: 28 OK
    runs/release_1_3.md5, runs/release_1_4.md5 and runs/release_1_5.md5: 18 checkpoints OK
    r15-run-clock: 4 passed, 0 failed
    SIGNOFF PASS nbis-r15-reva: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL nbis-r15-revb (not signed off): 30 passed; failed: goals
    r15-run-proof: 3 passed, 0 failed
    r15-run-report: 8 passed, 0 failed

The release bars allow no pending row, so B's skew goal fails there, as it
is open in r15_record. Every other check of both release runs passed, the
lock among them. The layouts of the release run are MD5-identical to those of
r15_record. Each ran on the layouts of r15_record or of the release run,
which are the same:

==========================================  =============================================
check                                       result
==========================================  =============================================
scan shift, every chain                     8 of 8 chains in each revision
four-state reset                            374 checks, 0 failed, on the synthesized and
                                            the final netlist of each revision
gate-level bench on the synthesized and     sign-off's gate-level runs, both revisions
final netlists
gate checks on both final netlists          43 of 43 gates open and close
                                            (``make r14-gates-netlist``)
clock report, every corner                  A passes at all three; B pending at all three
                                            (0.111, 0.105, 0.102 ns)
floorplan check                             12 passed in A, 13 in B; utilization pending
views against release 1.3 and 1.4           pin placement and abstract the same; antenna
                                            figures changed on 258 and 145 pins (A), 262
                                            and 198 (B)
density rules on the views                  every global density but GatPoly under the
                                            kit's minimum (Activ 34.1%, Metal5 11.4% in
                                            A), fill being left to the chip
state power, workload against sign-off      -0.74% (A), -0.75% (B), within 2%
CI (``.ci/run``, clean clone of f092d90,    33 of 33 steps in 21 minutes 50 seconds,
empty HOME)                                 beside the release run
==========================================  =============================================

CI runs release 1.5's bench and gate checks (release 1.4's RTL, unchanged),
synthesis, both revisions through the tree stage with the spread printed
(``make r15-tree``: 0.070 ns in A and 0.078 ns in B at the slow corner) and
the proof with its two failing copies. It leaves the routed layouts, their
checks, the reports and the sign-off runs to ``make release-1.5``.

Checks written for this release, each seen to fail once on a bad input: the
LEF reading of every cut layer (a LEF without Via3's resistance), the clock
report's spread at every corner (B without the pending flag, at the fast
corner), the gating checks (release 1.3's layout, which has no gate), the
clock picture (a DEF without clock nets, an unrouted DEF, mismatched
arrivals, no gates, no sinks), the state script's checks (listed under *State
power*) and the proof's failing copies.

Clock tree pictures
-------------------

``runs/release_1_5_clock_reva.png`` and ``runs/release_1_5_clock_revb.png``
(``make r15-picture`` on run r15_record's layouts) draw every routed clock
net by its level over the layout, the memories in grey, the 43 gates as
hollow squares, the spare gates as small ones, and the earliest (circle) and
latest (diamond) register of the core clock at the slow corner. The core
clock enters at the west edge and the fabric clock at the north edge.

Not checked
-----------

- Revision B's register clock skew is 0.1175 ns against the 0.10 ns goal
  (pending row ``nbis-r15-revb:goals:clock_skew_ns``), so B is not signed
  off and its release run cannot pass.
- The routed balance judges the slow corner alone (review row Z2); B's fast
  and typical spreads (0.105 and 0.112 ns) are reported, not balanced.
- If routing lowered the memory lead below the window, no stage could raise
  it again (review row Z4).
- Utilization stays under the outline's target, as in release 1.4
  (``floorplan-utilization-r14``).
- The state script reads 0.5 to 0.7% under sign-off; the last 0.24 mW in
  the CIR accumulator's path was not traced. Idle power is 63% of release
  1.3's, not half.
- Sign-off's mutant draw still lists survivor 101 (``cfg_auto_pick`` held
  at 1), which the project's own pick test catches; sign-off does not run
  that test. Survivors 6, 8 and 94 are as before.
- The proof ties the RTLs; the detector and the crossing are proved at their
  outputs with free registers, complements are allowed in seven units, and
  the crossings' glitch rule is left to sign-off (see *Proof against release
  1.3*).
- Fill and density are left to the chip, and the memories are black boxes
  in DRC and LVS, as before.
- The leaf and branch trim of attempt 3 and the trials were judged on the
  flow's figures only; none had a sign-off run but attempts 1 and 2.
