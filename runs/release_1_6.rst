Releases 1.6 and 2.1: four mends in both grades
===============================================

Release 1.6 is release 1.4's RTL with ``release_1_6/rtl.patch``, the rated
grade, and release 2.1 is release 1.6's RTL with ``release_2_1/rtl.patch``,
the speed grade's patch of release 2.0 on release 1.6's sources, at 7.2843
ns. Each is laid out anew in both outlines, release 1.6 by the flow variant
``RELEASE=1.6`` with release 1.5's settings and release 2.1 by ``RELEASE=2.1``
with release 2.0's. Each revision is signed off with
``signoff/nbis_r16_reva.toml``, ``signoff/nbis_r16_revb.toml``,
``signoff/nbis_137mhz_r21_reva.toml`` or ``signoff/nbis_137mhz_r21_revb.toml``,
whose ``[frozen]`` section holds ports, pins, pin order and outline to release
1.3's final DEF. The four layouts of run r16_record have the checkpoint sums
in ``runs/release_1_6.md5``.

The defects
-----------

Four defects of release 1.4's RTL reached both grades.

* ``STATUS`` bit 5 (``config_pending``) was ``cfg_send`` alone, and the
  register file cleared what waited to be sent in the cycle in which the
  crossing took the bundle into its held data. The bit fell one or two
  fabric cycles after a write, before the core had the bundle, and with
  ``core_clk`` stopped it read 0 although nothing could cross. Bit 5 is now
  the OR of ``cfg_send`` and the configuration handshake's request, which
  stays high until the core's acknowledge has returned.
* A ``NOTCH_FREQ`` write decided for a notch that ends the decision disabled
  set ``holding`` in the notch bank, but the channel's frequency register
  loaded only on a restart, so enabling the notch restarted it at its old
  frequency (0 after a reset). The channel now also loads the decided
  frequency for a notch that holds one and stays inactive.
* The frequency loop measured the turn of ``w`` between two updates that
  straddle its own previous step, so it stepped again on a turn that the step
  had not yet reached and overshot. On a 28 LSB tone with ``mu`` 9 and step 6
  it wandered 260 LSBs from the tone. A step now clears the loop's count of
  updates, so the next turn is measured between two updates after the step.
  The plan specified the old loop, so the mend changed the specification
  (*Frequency loop*), and the eleventh review (AB1 to AB10 in
  ``doc/design_review.rst``) reviewed the changed rules.
* The fabric's copy of the core reset was asserted asynchronously by
  ``core_rst_n`` and cleared ``core_ready`` and the fabric's status copy at
  any point of the fabric cycle, which reached ``ahb_hreadyout``,
  ``ahb_hresp``, ``ahb_hrdata`` and the configuration handshake's take
  unsynchronized. ``rtl/reset_cross.sv`` now samples both edges of
  ``core_rst_n`` with two flops on ``fab_clk``, which have no reset so that a
  fabric reset alone leaves the core ready. While the fabric sees the core in
  reset, the configuration request is dropped, so a command that had not
  landed does not land again after the reset. The first stage takes the port
  at a data input, and ``constraints/ports.sdc`` gives the port an arrival so
  that the reset bound times that input.

The notch update stays 5 cycles in the rated grade and 6 in the speed grade.
Synthesis gives 37,272 cells and 4,575 registers for release 1.6 (release
1.4: 37,163 and 4,575) and 38,075 cells and 5,162 registers for release 2.1.

Bench
-----

Four tests of the project's own bench (``release_1_6/tb.patch``) each fail on
release 1.4's RTL and pass on release 1.6's and 2.1's (``make r16-sim-old``,
``make r16-sim``, ``make r21-sim``):

==================  =========================================  ======================
test                release 1.4                                releases 1.6 and 2.1
==================  =========================================  ======================
``pending``         13 misses, ``STATUS 00000010`` with the    pass
                    clock stopped, bit 5 at 0 two fabric
                    cycles after each of the 8 registers'
                    writes
``disabled_freq``   6 misses, ``NOTCH_FREQ`` 0 for 300000,     pass
                    100000 for 200000 and for 250000
``reset_commands``  16 misses, writes refused from the first   pass, refused from the
                    fabric edge, and an old bundle landing     third edge at all 8
                    again after the reset (``NOTCH_FREQ``      phases
                    98304, a spectrum running)
``loop_residue``    3 misses of 25 windows                     at most 0.94% (1.6),
                                                               0.94% (2.1)
==================  =========================================  ======================

The share of the tone's sum that a window keeps, by the notch's offset from
the tone while the window accumulates (``test=loop_residue``):

==========================  ==========  ===========
offset (frequency LSBs)     release     release 1.6
                            1.4
==========================  ==========  ===========
-251.6                      6.17%       not reached
-187.6                      4.05%       not reached
-123.6                      2.42%       not reached
-59.6                       0.71%       0.45%
4.4                         0.09%       0.05%
68.4                        1.10%       0.95%
132.4                       2.61%       not reached
196.4                       4.25%       not reached
==========================  ==========  ===========

The test catches release 1.4 only where a window happens to fall at the
loop's largest offset. In a trial with the windows in another order it caught
none.

The locked bench's ``test=saturation`` now misses at each of its four phases::

    MISS 1668849.7 ns: phase 0: core_ready read 1 25.5 ns after core_rst_n fell
    MISS 1936449.8 ns: phase 1: core_ready read 1 22.3 ns after core_rst_n fell
    MISS 2204062.9 ns: phase 2: core_ready read 1 19.0 ns after core_rst_n fell
    MISS 2471675.9 ns: phase 3: core_ready read 1 15.8 ns after core_rst_n fell

It expects ``core_ready`` to read 0 in the first read sampled after
``core_rst_n`` falls, which only the removed asynchronous path can give, and
the bench is locked. The run stands in ``release_1_6/misses.txt`` and
``release_2_1/misses.txt`` with its four expected misses, and in
``signoff/pending`` with the coverage, mutant and gate-level checks that need
every run to pass. ``nbis-r16-bench`` and ``nbis-137mhz-r21-bench`` run those
groups without it: 15 of 15 bench items, coverage 3 of 3, mutants 93.3% of
all and 90% of the control mutants in both, with release 1.5's survivors 6, 8,
94 and 101.

The locked ``test=resets``, listed in release 2.0 at 7.2843 ns, passes in
release 2.1, and ``make r21-resets-sweep`` passes it at all 41 periods from
7.28 to 8.20 ns, where release 2.0 missed at 19. Its last ``STATUS`` read
follows a wait for bit 5 to fall. With the first defect, bit 5 fell before
the configuration had landed, so the read could meet the status crossing
before it carried ``cir_busy``'s fall. The miss was this defect and not the
clock ratio that release 2.0's record names.

The sign-off bench allows 12 runs, so the four tests run as one,
``+test=mends``, and the overrun and amplitude-write cases share a run.

Reset crossings
---------------

``scripts/check_reset_crossings.py`` traces ``core_rst_n`` and ``fab_rst_n``
through a synthesized netlist with ``scan_mode`` and ``scan_en`` at 0,
through logic and through asynchronous set and clear arcs, and fails on any
entry into the other domain that is not the first stage of a synchronizer::

    RESET CROSSINGS FAIL: 161 unsynchronized entries (core_rst_n 161, fab_rst_n 0) in build/release_1_4/synth/nbis.v, 2.3 s
    RESET CROSSINGS PASS: 0 unsynchronized entries (core_rst_n 0, fab_rst_n 0) in build/release_1_6/synth/nbis.v, 3.3 s
    RESET CROSSINGS PASS: 0 unsynchronized entries (core_rst_n 0, fab_rst_n 0) in build/release_2_1/synth/nbis.v, 2.1 s

In release 1.4 the 161 entries are 114 reset pins (the fabric's reset
synchronizer, ``cfg_fresh``, ``f_core_ready`` and 110 flops of the status
copy), 14 data inputs (``write_phase``, ``error_first``, the sticky bits, the
command flags, ``irq`` and the request), the held data's clock gate and the 32
bits of ``ahb_hrdata``. ``fab_rst_n`` reaches the core only through the two
handshakes' first synchronizer stages in all three netlists. The check stops
on the final netlists, whose clock tree it can't place in a domain, and
sign-off's crossing check passes on them with the new reason for
``core_rst_n``.

Frequency loop
--------------

``make r16-loop-probe`` runs the model from 900 LSBs above and 700 below
three tones of 20, 28 and 50 LSB, with and without 1.5 LSB rms of noise, and
reads the largest offset over symbols 200 to 400 (frequency LSBs, ``mu`` 7 to
9)::

    probe: rules 1.4 step 4: 43.9 LSBs, 2.74 times 2^step
    probe: rules 1.4 step 5: 196.4 LSBs, 6.14 times 2^step
    probe: rules 1.4 step 6: 324.4 LSBs, 5.07 times 2^step
    probe: rules 1.6 step 4: 43.9 LSBs, 2.74 times 2^step
    probe: rules 1.6 step 5: 68.4 LSBs, 2.14 times 2^step
    probe: rules 1.6 step 6: 68.4 LSBs, 1.07 times 2^step

Outside ``mu`` 7 to 9 the new loop still stalls (``mu`` 5 and below) or
wanders (``mu`` 10 to 12 with a 50 LSB tone, up to 33 steps), and step 3
does not pull in from 900 LSBs within 200 symbols. The specification gives
that region and states the residue limit up to 96 LSBs.

Layout and sign-off
-------------------

The four layouts reuse the flow settings of releases 1.5 and 2.0 unchanged,
so the drop-in views keep those releases' abstracts: ``make
r16-compare-views`` finds release 1.6's pins and abstract equal to release
1.3's and 1.5's but for antenna figures, and ``make r21-compare-views`` finds
release 2.1's equal to release 2.0's. Every own check of the run steps passed
in each revision: floorplan, scan shift through 8 of 8 chains, the four-state
reset simulation, the views, the clock report (core clock spread pending),
density, the state power, the gating checks and the equivalence of the
placed netlist of revision A.

The whole sign-off runs of run r16_record end ``SIGNOFF OPEN`` with the
items below pending:

==================================  ==========  ==========  ==========  ==========
figure                              1.6 A       1.6 B       2.1 A       2.1 B
==================================  ==========  ==========  ==========  ==========
slow setup, ``func`` (goal +0.2)    +0.251 ns   +0.242 ns   +0.402 ns   +0.352 ns
hold                                +0.095 ns   +0.098 ns   +0.104 ns   +0.097 ns
register clock skew (0.10)          0.131,      0.118,      0.116,      0.126,
                                    **open**    **open**    **open**    **open**
power on the workload (mW)          48.49       48.02       54.81       55.44,
                                                                        **open**
goal                                50.7        50.1        56.2        55.4
clock network (mW)                  7.14        6.60        7.81        8.16,
                                                                        **open**
goal                                8.0         7.3         8.2         7.6
static IR drop                      0.384%,     0.419%,     0.267%      0.347%
                                    **open**    **open**
goal                                0.3753%     0.4019%     0.413%      0.442%
gating, slow setup / fast hold      +0.500 /    +0.183 /    +0.506 /    +0.382 /
(flow, ns)                          +0.244      +0.228      +0.260      +0.261
placed cells                        43,425      43,648      44,639      44,702
DRC, LVS, antennas                  0, pass, 0  0, pass, 0  0, pass, 0  0, pass, 0
==================================  ==========  ==========  ==========  ==========

Release 1.5's layouts read 0.098 and 0.1175 ns of skew, 0.33% and 0.36% of
drop, and release 2.0's 0.132 and 0.114 ns, 0.287% and 0.250%.

The register tree spreads 0.082 ns (1.6 A), 0.087, 0.081 and 0.065 ns at the
tree stage. Routing takes that to 0.146, 0.128, 0.112 and 0.117 ns, and the
routed balance back to 0.134, 0.119, 0.117 and 0.117 ns in the flow, the
mechanism that the records of releases 1.4, 1.5 and 2.0 give. Release 1.5's
revision A met the goal with the same settings and release 1.4's netlist, so
the figure moves with the placement of a netlist that differs by a few
cells. One trial on copies of release 1.6's placed layouts set the tree-stage
bound to 0.04 ns under release 1.5's settings: every stage's spread and slack
came out the same (0.134 and 0.119 ns), since those settings build the tree
without a skew target. No other skew attempt was made for these releases.

The drop's worst point lies on VDD among the lane products in the middle of
the notch bank (x 1,613 um, y 469 um in 1.6 A), where release 2.0 found its
own. Release 2.0 took it down by halving the TopMetal1 strap pitch, which
changes the abstract's TopMetal1 obstructions, so release 1.6, which drops
in for release 1.5, keeps release 1.5's grid and the goal stays open.

Release run
-----------

``make release-2.1 THREADS=6 SIGNOFF_FLAGS=--release``, run as one command in
a fresh clone of commit 6dd5f6d with an empty build folder and HOME, ended
with 8 parts failed in 79 minutes on 15 cores. Every step of the sources
passed (the benches of releases 1.4 to 2.1 with their lists of misses, the
mend tests on release 1.4's RTL, the resets sweep with 0 of 41 periods
missed, synthesis, equivalence and the reset crossings), every layout's own
checks passed but the view comparison below, and all 64 checkpoint sums of
releases 1.0 to 2.1 were met, the 12 of releases 1.6 and 2.1 among them, so
the release run's layouts are those of run r16_record. The failed parts:

* the four release sign-off runs, ``SIGNOFF FAIL`` as their pending items
  require, and on the record check, since the rows of run r16_record landed
  after that commit;
* the two stand-in bench runs, because the target passed ``--release`` to a
  run with ``--only``, which sign-off refuses;
* the four workload comparisons, for the same missing rows, with figures
  0.66% to 0.76% under sign-off's;
* release 1.6's view comparison in both revisions, which the revision steps
  ran beside release 1.3's change, before its views existed.

The targets were fixed (commits 11e2d98 and b108ac4: the views compared in
``make r21-run-views`` after release 1.3's change, and only ``--record``
passed to the stand-in runs), and the failed parts other than the release
sign-off runs ran again in the same build at commit b108ac4: the four view
comparisons passed, both stand-in runs passed lock, design, 15 of 15 bench
items, coverage and mutants, and the four workloads read 48.12, 47.66, 54.42
and 55.07 mW, within 0.8% of sign-off.

Open
----

* The locked ``test=saturation`` misses by design in both releases, and with
  it the sign-off bench, coverage, mutant and gate-level checks stay pending.
* The register clock skew in all four layouts, the static drop of release
  1.6 and the clock network and workload power of release 2.1's revision B
  are pending goals, with the figures above.
* A ``core_rst_n`` pulse shorter than two fabric cycles, or one while
  ``fab_clk`` stands, resets the core without the fabric seeing it, and the
  core then waits for a configuration that never comes. The integration
  notes set the minimum width, and no test or check holds the design to it
  (review row AB5).
* The reset-crossing check reads synthesized netlists only.
* The gate checks of release 1.4 were not run on releases 1.6 and 2.1, and
  the state power of the new layouts was run (``make r16-states``, ``make
  r21-states``) but not compared with release 1.5's or 2.0's.
