Cell growth from synthesis to the routed layout
===============================================

The netlist of the RTL frozen at ``440e2e5`` holds 40,356 standard cells, and
its routed layouts hold 48,710 (revision A) and 48,480 (revision B). This
record breaks that growth down by what added each cell. The "after" figures
come from the layouts that ``make signoff`` built in a fresh clone of commit
``080611c`` with the flow of ``ebb980f`` (run clean_signoff, record *One clean
make signoff*), where the target ran as a step of its own. The "before"
figures come from the layouts of commit ``cf00e72`` (run limit_margins,
40,051 cells of synthesis), the ones signed off in *Sign-off of both
revisions*.

``make cell-growth VARIANT=reva`` (or ``revb``) runs ``scripts/cell_growth.py``
on ``build/synth/nbis.v`` and the checkpoints in ``build/layout/VARIANT``. It
sorts every cell of the final DEF that synthesis did not make by its instance
name, its master and the first checkpoint that holds it. Hold cells are sorted
further by the pins that they lead to, and tie cells by the pins that they
drive. The script stops on any added cell that matches no class, and it checks
that the classes add up to the routed count and area. Areas are LEF
footprints, so the synthesized area reads 560,749 um2 against the 560,570 um2
that synthesis reports from Liberty.

The first reading of these layouts, with the flow of ``ebb980f``, failed on
revision B::

    cell growth: unclassified fanout11099 (sg13g2_buf_1, first at 4_cts)
    cell growth: unclassified load_slew11094 (sg13g2_buf_8, first at 4_cts)
    cell growth: FAIL: 61 added cells match no class

The 61 cells carry the names that the repair gives to slew and fanout
buffers, but they first appear at the clock tree stage, and the script knew
such names at placement and global route alone. It now has the class "slew,
load and fanout repair, clock tree stage". In clean_signoff both revisions add
up to the routed count and area, and revision A puts no cell in that class::

    cell growth: the classes add up to the routed cell count and area
    == cell-growth:VARIANT=revb passed in 7 s

Breakdown
---------

Revision A, cells and area at their final size:

==============================================  ======  =========  ======  =========
class                                           before  before     after   after
                                                        (um2)              (um2)
==============================================  ======  =========  ======  =========
clock tree, ``core_clk`` registers              818     10,083     896     10,776
clock tree, ``fab_clk`` registers               60      936        73      1,089
memory clock branch                             15      270        15      270
memory clock delay chain                        2       29         2       24
hold, memory write data and address             221     1,947      211     2,032
hold, scan inputs of flops                      1       7          2       15
hold, other flop inputs                         10      82         9       65
hold, output ports                              0       0          0       0
rebuffering in timing-driven placement          4,066   28,989     3,430   23,669
setup repair, buffers                           0       0          672     4,407
setup repair, rebuilt logic                     0       0          492     4,844
slew, load and fanout repair, placement         466     3,781      308     2,498
slew, load and fanout repair, clock tree stage  0       0          0       0
slew, load and fanout repair, global route      261     1,972      308     2,279
port buffers, inputs                            130     1,305      129     1,123
port buffers, outputs                           143     1,100      143     1,070
ties, flop resets                               2,224   16,141     2,224   16,141
ties, memory pins                               1,969   14,290     1,969   14,290
ties, other                                     4       29         4       29
antenna diodes                                  4       22         4       22
added                                           10,394  80,982     10,891  84,644
buffers and inverters removed in placement      -1,864  -14,889    -1,907  -15,196
buffers and inverters removed by setup repair   0       0          -211    -1,216
gates replaced by setup repair                  0       0          -413    -4,342
shared ties of synthesis removed                -2      -15        -2      -15
flops swapped for scan flops                    4,561   +66,204    4,565   +66,262
resized in placement                            786     +501       758     +595
resized at the clock tree stage                 635     +992       890     +807
resized at global route                         11      -20        40      -83
==============================================  ======  =========  ======  =========

Revision B:

==============================================  ======  =========  ======  =========
class                                           before  before     after   after
                                                        (um2)              (um2)
==============================================  ======  =========  ======  =========
clock tree, ``core_clk`` registers              713     9,613      703     10,583
clock tree, ``fab_clk`` registers               60      1,207      60      1,317
memory clock branch                             15      267        15      274
memory clock delay chain                        1       15         1       15
hold, memory write data and address             107     1,031      256     2,185
hold, scan inputs of flops                      4       29         11      111
hold, other flop inputs                         45      327        20      152
hold, output ports                              1       7          16      116
rebuffering in timing-driven placement          3,520   24,427     3,544   25,073
setup repair, buffers                           631     4,307      378     2,566
setup repair, rebuilt logic                     732     7,328      0       0
slew, load and fanout repair, placement         210     1,738      275     2,228
slew, load and fanout repair, clock tree stage  0       0          61      601
slew, load and fanout repair, global route      306     2,253      276     2,019
port buffers, inputs                            129     1,052      129     1,014
port buffers, outputs                           143     1,070      143     1,089
ties, flop resets                               2,224   16,141     2,224   16,141
ties, memory pins                               1,969   14,290     1,969   14,290
ties, other                                     4       29         4       29
antenna diodes                                  2       11         3       16
added                                           10,816  85,143     10,088  79,819
buffers and inverters removed in placement      -1,893  -15,041    -1,849  -14,867
buffers and inverters removed by setup repair   -196    -1,101     -110    -617
gates replaced by setup repair                  -643    -6,662     0       0
shared ties of synthesis removed                -2      -15        -2      -15
flops swapped for scan flops                    4,561   +66,204    4,565   +66,262
resized in placement                            678     +564       755     +419
resized at the clock tree stage                 982     +1,357     897     +1,457
resized at global route                         50      -116       38      -93
==============================================  ======  =========  ======  =========

Totals:

==========================  ============  ============  ============  ============
figure                      A before      A after       B before      B after
==========================  ============  ============  ============  ============
synthesized cells           40,051        40,356        40,051        40,356
synthesized area (um2)      555,885       560,749       555,885       560,749
routed cells                48,575        48,710        48,131        48,480
routed area (um2)           689,619       692,185       686,206       693,099
growth, cells               +8,524        +8,354        +8,080        +8,124
growth, area (um2)          +133,734      +131,435      +130,321      +132,350
fill, not counted (cells)   57,602        57,924        46,753        46,073
fill, not counted (um2)     532,940       530,375       397,722       390,824
==========================  ============  ============  ============  ============

The routed figures leave out fill and antenna diodes, as the flow's
``final.metrics`` does. With the diodes the clean_signoff layouts hold 692,207 um2
(A) and 693,115 um2 (B). No scan chain buffer survives to the routed layout,
and the kit has no tap cells. The capture flops of the read-data paths add no
cell. The 115 (A) and 114 (B) buffers and inverters that the capture step
removes had been added by placement's own repair, so none of them is a cell of
synthesis. In revision A the setup repair at the clock tree stage then rebuilt
46 of the 599 cells on the read-data paths (38 pins of ``u_snap``, ``u_psd``
and ``u_fft1``), and they lie within 30 um of the pin edge. Each of the 290
capture flops has no reset and owns one of the flop-reset ties.

What changed
------------

Scan is still the largest single item. The swap to scan flops adds
66,262 um2, half of the growth in area, and no cell. The ties, 4,197 cells in
three classes, are the largest group of added cells, and rebuffering in
timing-driven placement is the largest single class (3,430 cells and
23,669 um2 in A, 3,544 and 25,073 um2 in B).

The netlist grew by 305 cells and four flops (the residue unit alone by 391
cells), but revision A's routed layout holds only 135 cells more than before.
Placement rebuffered less (636 cells fewer), and the clock tree stage now
repairs setup in A. Its tree left 34 failing endpoints (worst -0.610 ns in
``4_cts.metrics``), and the repair rebuilt logic and buffers there, adding 672
buffers and 492 gates and taking out 211 buffers and 413 gates of synthesis.
On cf00e72 revision B did this and A did not. Now revision B's repair at the
clock tree stage finds no failing endpoint, rebuilds no logic, and adds 439
buffers (378 named as setup buffers, 61 as slew and fanout buffers), so B
holds 349 cells more than before.

Revision B places almost twice as many hold cells as before (303 against 157,
A 222 against 232). Before its hold repair at the clock tree stage one
endpoint of B failed hold at the fast corner (``u_sample_in.receiver_now[2]``,
-0.008 ns in ``4_cts_unrepaired_fast_hold.rpt``), and before the repair at
global route its worst fast hold was +0.029 ns against +0.070 ns in A. The
global route repair then added 91 hold cells in B and 7 in A. Most of B's
added hold cells sit on memory write data (256 against 107), and 16 on output
ports and 11 on scan inputs (1 and 4 before).

The clock tree stage now aims at a memory clock lead of 0.90 ns instead of
0.95 ns. Its delay chain is ``sg13g2_dlygate4sd2_1`` and ``sg13g2_buf_2`` in
A, and one ``sg13g2_dlygate4sd1_1`` in B.

The early memory clock
----------------------

The memories are clocked 0.8 to 1.0 ns ahead of the registers at the slow
corner. That costs the delay chain in front of the register tree and the
memory branch (a ``sg13g2_buf_16`` root and 14 clock inverters). On the
register tree the 15 memory clock pins would have needed about two leaf
buffers, so the offset costs about 15 cells and 270 um2 in A, and one cell
fewer in B.

It causes no hold cell. Every hold cell on a memory input sits on write data
(``B_DIN`` of the CIR banks, ``A_DIN`` of ``u_snap``, and in B ``A_DIN`` and
``B_DIN`` of ``u_psd``) or on a write address (one cell at ``u_cir2`` in each
revision, two at ``u_cir3`` in B), and no hold cell sits on a read-data path,
where the early launch could shorten hold. In A every one of them is driven
through buffers from a flop, in B 233 of the 256, and 23 follow a gate. The
worst memory input before the first hold repair, from
``4_cts_unrepaired_slow_hold.rpt`` and ``4_cts_unrepaired_fast_hold.rpt`` of
the clean_signoff layouts:

=========  ===================  ==============  ============  ===========  =======  =========
revision,  pin                  register clock  memory clock  memory hold  slack    slack, no
corner                          (ns)            (ns)          (ns)         (ns)     offset (ns)
=========  ===================  ==============  ============  ===========  =======  =========
A, slow    ``u_cir1`` B_DIN     1.509           0.853         0.940        +0.055   -0.601
A, fast    ``u_snap`` A_DIN     0.753           0.513         0.373        +0.014   -0.226
B, slow    ``u_cir3`` B_DIN     1.493           0.755         0.952        +0.122   -0.616
B, fast    ``u_snap`` A_DIN     0.695           0.458         0.372        +0.010   -0.227
=========  ===================  ==============  ============  ===========  =======  =========

Before the hold repair at global route, where the record of cf00e72 read
them, the worst memory inputs had +0.187 and +0.099 ns in A (+0.087 and
+0.035 ns before) and +0.213 and +0.059 ns in B (+0.050 and +0.013 ns
before), in ``5_1_grt_global_slow_hold.rpt`` and
``5_1_grt_global_fast_hold.rpt``. The offset is buffer delay, so it falls from
about 0.7 ns at the slow corner to 0.24 ns at the fast one in these checks,
while the memories' hold falls from about 0.95 to 0.37 ns. What is left is a
positive slack below the repair's 0.1 ns margin, so the memory inputs get
their hold cells for the margin. Without the offset every flop-to-memory write
would miss hold by up to 0.6 ns.

Classes larger than their cause
-------------------------------

The ties are. Placement gives each tied pin a tie cell of its own
(``repair_tie_fanout -separation 1.0``), so 4,197 ties drive 4,197 pins and
take 30,460 um2, 4.4% of the routed cell area and 23% of the growth in both
revisions. The cause is only that one tie net must not cross the strip, and a
tie can drive up to eight pins under the kit's fanout limit. Grouping the
placed ties of one kind and one row, eight at most within 20 um of a group's
first, leaves 2,386 in A and 2,333 in B, so 1,811 and 1,864 cells (about
13,100 and 13,500 um2) fewer. This estimate rests on the tie positions in the
``final.def`` of the closure layouts, built with the same flow as
clean_signoff and with the same flow reports, and was not built. The record of cf00e72 found
2,347 and 2,304 with a rule that named no kind. Sharing the ties is still the
first area-recovery step.

The hold cells are small and most were placed for the 0.1 ns margin, so the
margin is in use and is not a candidate. The rebuffering of timing-driven
placement is the largest buffer class (3,430 cells against 1,907 buffers of
synthesis removed in A) and the next place to look, but no run has shown what
it can give up without losing setup slack.

Not checked
-----------

The script's summary line for the capture flops says that no cell was added
without counting them, and the 46 rebuilt gates of revision A above were
found apart from it. The tie estimate was not built and timed, and the
grouping rule of the cf00e72 estimate was not kept, so the two estimates may
differ in method. The classes come from the names that the flow's tools give
their cells (``rebuffer``, ``hold``, ``fanout``, ``clkbuf``, ``remap`` and so
on), so a tool version that renames them makes the script stop rather than
miscount.
