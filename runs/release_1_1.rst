Release 1.1: the saturation flag as an ECO
==========================================

Release 1.1 adds the sticky ``cir_saturated`` flag (``STATUS`` bit 6, with
its enable in ``IRQ_ENABLE``) to both signed-off layouts of release 1.0, as a
functional ECO on their routed databases. The frozen RTL, netlist and flow are
unchanged, so ``make`` still rebuilds release 1.0. The RTL and bench changes
are patches in ``eco/``, and the ECO stage is described in
the physical design page (*ECO of release 1.1*). The change went through four
layouts before it held. Each was judged at its flow figures and by
sign-off runs of its own configuration, ``signoff/nbis_eco.toml``.

First layout: a port net and full nets reused
---------------------------------------------

The first patch added 49 cells to revision A (39 gates, 10 registers), removed
6, moved none and routed 145 nets again. Its whole sign-off run failed two
items of the electrical check:

.. code-block:: text

   fail fanout/func/slow_1p08V_125C: 5 pins over; worst rebuffer5089/X 10 (at most 8), u_cir_accum._1488_/Y 10 (at most 8)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: ahb_hwdata[6]

The patch had taken the nearest net that carried each signal, with no regard
to its loads, and the nearest copy of ``ahb_hwdata[6]`` was the port net
itself, ahead of its input buffer. The same port net then gave the abstract
new antenna figures for ``ahb_hwdata[6]``, which the first version of ``make
eco-compare-views`` caught. The patch now passes over port nets, keeps every
reused net under the fanout limit of 8, and adds a buffer that takes over one
load of a full net where no copy has room.

Second and third layouts: the reviewed change
---------------------------------------------

The fifth design review (design review page, V1 to V12) and the
extended saturation test (V13) changed the RTL twice, gating bit 6 and then
its term of ``irq`` with ``core_ready``. Each change was synthesized again,
and synthesis mapped the lane adders of ``u_cir_accum`` differently each
time, so the patch had to reach deeper into them: 76 and 77 cells, then 57
and 59. Revision A's abstract once differed in the antenna figures of
``ahb_hrdata[2]``, whose port wire the router moved to make way for the new
wires, which the pin-by-pin listing of ``make eco-compare-views`` now names.

In the third layout, revision A's slow-corner setup slack in the flow fell
from +0.611 to +0.147 ns:

.. code-block:: text

   Startpoint: u_cir_accum.add_first[1]$_DFF_PN0_
   Endpoint: u_cir_accum.lane_saturated[1]$_DFF_PN0_
        1    0.071    0.452    0.550    6.682 ^ eco_u_cir_accum._1262_/X (sg13g2_and2_1)
        1    0.092    0.874    0.672    7.354 v eco_u_cir_accum._1263_/Y (sg13g2_a21oi_1)
        1    0.077    1.062    1.210    8.565 ^ eco_u_cir_accum._1264_/Y (sg13g2_nor2b_1)
                                        0.147   slack (MET)

Lane 1's overflow logic had been spread over 1.1 mm between its adder and a
flag register placed near the other lanes, with single-drive gates on the
long wires. The patch now puts each new register at the gate that drives it,
and pulls a new gate toward the nearest buffered copy of each signal that it
reads, so a net that spans the block no longer drags it across. The ECO
stage also repairs the new nets for slew, load and timing with every start
cell and net held dont_touch. The slack came back to +0.611 ns, and the
repair found nothing left to do.

Fourth layout: clock leaves at the fanout limit
-----------------------------------------------

The recorded whole sign-off run of revision B failed the fanout items again,
on the clock tree:

.. code-block:: text

   fail fanout/func/slow_1p08V_125C: 4 pins over; worst clkbuf_leaf_15_fab_clk/Y 9 (at most 8), clkbuf_leaf_27_fab_clk/Y 9 (at most 8)

The patch had exempted clock pins from the fanout limit, which sign-off holds
clock nets to as well. A new register now takes the nearest clock leaf with
room, and no buffer is ever added to the tree. Revision A's choices had room
already, so its patch and layout did not change.

Recorded run: eco_record
------------------------

Run eco_record is the fourth layout of each revision, built by ``make
eco-layout``, ``eco-checks``, ``eco-handoff`` and ``eco-compare-views`` on release 1.0's
layouts, and its whole sign-off runs ``make signoff-eco-reva
signoff-eco-revb SIGNOFF_FLAGS=--record THREADS=6``, side by side, in about
65 minutes. It was made on an earlier machine, from a working tree whose
commits did not land: the change was committed again from that tree, and the
release run below, at the committed change, is the run that stands for it.
The final DEF, netlist and SPEF of eco_record have these MD5 sums, which the
release run compares with its own: ``169c8f731321``, ``21cc634fe7ee``,
``449d4286a251`` (A) and ``932646ec9774``, ``353a85cd5e1b``,
``812e1bd5966c`` (B). Both ended in ``SIGNOFF PASS`` with 30 checks
passed (rebuilt, levels, faults and record not applicable), and their
figures are the rows of ``nbis-eco-reva`` and ``nbis-eco-revb`` in
``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed      (4575 of 4575 registers)
   PASS  goals        7 of 7 items passed      cells_added 57 (at most 90), cells_moved 0 (at most 0), nets_rerouted 191 (at most 250)
   SIGNOFF PASS nbis-eco-reva: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  goals        7 of 7 items passed      cells_added 59 (at most 90), cells_moved 0 (at most 0), nets_rerouted 186 (at most 250)
   SIGNOFF PASS nbis-eco-revb: 30 passed; not applicable: rebuilt, levels, faults, record

The goals were set from the patch before the run: 90 cells for the 57 and 59
that the patch adds, with room for antenna diodes, no cell moved, since every
start cell is locked, and 250 nets for the 186 that the patch touches.
Sign-off counts 191 and 186 nets with changed wires, against the stage's 163
and 157 nets routed again, because the router also moved a few neighbours
(among them some clock leaves and, in the second layout, the port wire of
``ahb_hrdata[2]``). The project's own checks passed on both ECO layouts: the
scan shift simulation through all 8 chains (chains 3 to 5 now hold 601, 602
and 601 flops in A and 602, 601 and 601 in B, and chain 7 holds 373), the
four-state reset simulation of the
patched synthesized netlist and of the final one, with ``STATUS`` and
``IRQ_ENABLE`` read as known and bit 6 clear, and ``make eco-compare-views``:

.. code-block:: text

   pin placement the same as release 1.0: build/eco/views/reva/nbis_pins.txt
   abstract the same as release 1.0 but for antenna figures: build/eco/views/reva/nbis.lef
   antenna figures changed on 0 pins: none

and the same for revision B. The picture ``reva_release_1_1_eco.png`` marks
the added cells of revision A: the lane flags and their logic in the channel
between the CIR banks, and the crossing and register file cells in the
north-east corner.

Release 1.0 against release 1.1
-------------------------------

From the whole sign-off runs of clean_signoff (release 1.0) and eco_record
(release 1.1):

==================================  ====================  ====================
figure                              revision A            revision B
                                    1.0 / 1.1             1.0 / 1.1
==================================  ====================  ====================
cells after routing (flow)          48,710 / 48,761       48,480 / 48,533
standard-cell area, um2             692,206 / 693,255     693,115 / 694,180
nets (LVS)                          49,367 / 49,418       49,137 / 49,190
registers (equiv)                   4,565 / 4,575         4,565 / 4,575
setup func, slow                    +0.549 / +0.549 ns    +0.679 / +0.679 ns
setup func, typ                     +2.787 / +2.787 ns    +2.805 / +2.805 ns
setup func, fast                    +3.278 / +3.278 ns    +3.300 / +3.300 ns
setup shift, slow                   +5.081 / +5.081 ns    +4.775 / +4.775 ns
setup shift, typ                    +6.301 / +6.301 ns    +6.168 / +6.168 ns
setup shift, fast                   +6.950 / +6.950 ns    +6.855 / +6.855 ns
hold func and shift, slow           +0.229 / +0.226 ns    +0.255 / +0.259 ns
hold func and shift, typ            +0.176 / +0.176 ns    +0.166 / +0.166 ns
hold func and shift, fast           +0.085 / +0.086 ns    +0.069 / +0.069 ns
static drop VDD                     6.41 / 6.41 mV        6.22 / 6.22 mV
static drop VSS                     4.27 / 4.27 mV        4.93 / 4.93 mV
power on the workload               57.96 / 58.05 mW      58.12 / 58.21 mW
DRC, 862 rules                      0 / 0 markers         0 / 0 markers
LVS                                 pass / pass           pass / pass
antennas                            0 / 0 nets            0 / 0 nets
mutants, all and control            26 of 30, 19 of 20    26 of 30, 19 of 20
                                    both                  both
coverage, lines                     98.3% / 98.6%         98.3% / 98.6%
==================================  ====================  ====================

The worst path of every mode and corner ends outside the new logic. The new
lines of the RTL are all covered, and the lines of the saturation function
that release 1.0's bench never reached are now reached too.

Not checked
-----------

* The incremental global route of the ECO reports no overflow, so the
  overflow column of the table of runs is NA for the ECO layouts. The
  detailed route ended with 0 violations on both.
* The patch is found by random simulation of 65,536 patterns, not by proof.
  Sign-off's ``equiv`` proves the result equal to the synthesized patched
  RTL, and ``rtl`` compares it with the patched RTL (421 of 4,575 registers
  in A and 418 in B on random cycles, the butterfly's multiplier as in
  release 1.0).
* Sign-off's default mutant draw has no mutant in the new logic. Three more
  draws were run as a probe (the verification page, *Release 1.1*): two new
  mutants were caught, but 15 survivors in logic of release 1.0 are left
  open, and seed 3 caught 23 of 30. After the release, the testbench was
  extended for them (run record *Release 1.1: the extended testbench and the
  ECO layouts' own checks*).
* The clock report and the cell growth record were not run on the ECO
  layouts. The clock tree gained only the 10 new sinks, on leaves with room.
  The clock report was run on them after the release, in run eco_bench.
* The density rules were not run on the ECO layouts' GDS. Fill is left to the
  chip, as in release 1.0. They were run after the release, in run
  eco_bench.

Release run
-----------

Release 1.1 is commit ``2ca0046``. It was cloned into an empty folder beside
the lock, with ``build`` a link to an empty folder under ``/var/cache`` and an
empty ``HOME``, on a machine with no build of the project, and built by one
command::

    make signoff THREADS=6 SIGNOFF_FLAGS=--release

It rebuilt release 1.0, applied the ECO and signed off all four runs, with
every part passing, in 55 minutes 17 seconds on 15 cores:

.. code-block:: text

   == release-sums passed in 3 s
   SIGNOFF PASS nbis-reva: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS nbis-revb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS nbis-eco-reva: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS nbis-eco-revb: 31 passed; not applicable: rebuilt, levels, faults
   make signoff: 0 of 6 parts failed

Release 1.0 rebuilt unchanged: ``make release-sums`` found all 16
checkpoints of both revisions (``2_4_pdn.def`` to ``final.spef``) equal to
the sums of release 1.0's release run in ``runs/release_1_0.md5``, and the
release runs of ``nbis-reva`` and ``nbis-revb`` passed their record checks
(44 of 44 items). The ECO layouts of the release run are the files of
eco_record: the final DEF, netlist and SPEF of both revisions have the six
MD5 sums given above. Both ECO release runs passed their record checks (50
of 50 items), ``frozen`` (7 of 7, no change to ports, pins, pin order,
outline, placement or clock tree outside the listed cells), ``equiv`` (4,575
of 4,575 registers, 135 outputs and 2,444 memory inputs proved equal to the
synthesized patched RTL) and ``goals``:

.. code-block:: text

   nbis-eco-reva goals: 57 (at most 90); 0 (at most 0); 191 (at most 250)
   nbis-eco-revb goals: 59 (at most 90); 0 (at most 0); 186 (at most 250)
   nbis-eco-reva lvs: compared 106642 instances, 49418 nets and 288 ports
   nbis-eco-revb lvs: compared 94567 instances, 49190 nets and 288 ports

Also passed: the project's own checks of both releases, the twelve bench
runs of release 1.1 in the simulator and the two that must fail on the
frozen RTL, ``make offgrid-long`` and ``make density`` on both views of
release 1.0 (52 and 45 markers of 12 rules, left to the chip's fill).

As in release 1.0, the release runs' DRC ran the kit's 590 main rules, which
sign-off keeps to for a release of this size, with 0 markers. The extra
rules (862 in all) ran with 0 markers in the whole runs of eco_record on the
same layouts.

CI (``.ci/run`` with an empty ``HOME``) passed in 20 minutes 44 seconds in
another clean clone of ``2ca0046``, beside the release run.
