Cell growth from synthesis to the routed layout
===============================================

The synthesized netlist holds 40,051 standard cells, and the routed layouts
hold 48,575 (revision A) and 48,131 (revision B). This record breaks that
growth down by what added each cell. The figures come from the layouts of
commit cf00e72, the ones signed off in *Sign-off of both revisions*, and will
be renewed on the new netlist.

``make cell-growth VARIANT=reva`` (or ``revb``) runs ``scripts/cell_growth.py``
on ``build/synth/nbis.v`` and the checkpoints in ``build/layout/VARIANT``. It
sorts every cell of the final DEF that synthesis did not make by its instance
name, its master and the first checkpoint that holds it. Hold cells are sorted
further by the pins that they lead to, and tie cells by the pins that they
drive. The script stops on any added cell that matches no class, and it checks
that the classes add up to the routed count and area. Areas are LEF
footprints, so the synthesized area reads 555,885 um2 against the 555,701 um2
that synthesis reports from Liberty.

Breakdown
---------

Cells added, at their final size:

============================================  ======  =========  ======  =========
class                                         A       A (um2)    B       B (um2)
============================================  ======  =========  ======  =========
clock tree, ``core_clk`` registers            818     10,083     713     9,613
clock tree, ``fab_clk`` registers             60      936        60      1,207
memory clock branch                           15      270        15      267
memory clock delay chain                      2       29         1       15
hold, memory write data and address           221     1,947      107     1,031
hold, scan inputs of flops                    1       7          4       29
hold, other flop inputs                       10      82         45      327
hold, output ports                            0       0          1       7
rebuffering in timing-driven placement        4,066   28,989     3,520   24,427
setup repair, buffers                         0       0          631     4,307
setup repair, rebuilt logic                   0       0          732     7,328
slew, load and fanout repair, placement       466     3,781      210     1,738
slew, load and fanout repair, global route    261     1,972      306     2,253
port buffers, inputs                          130     1,305      129     1,052
port buffers, outputs                         143     1,100      143     1,070
ties, flop resets                             2,224   16,141     2,224   16,141
ties, memory pins                             1,969   14,290     1,969   14,290
ties, other                                   4       29         4       29
antenna diodes                                4       22         2       11
added                                         10,394  80,982     10,816  85,143
============================================  ======  =========  ======  =========

Cells removed or resized:

============================================  ======  =========  ======  =========
class                                         A       A (um2)    B       B (um2)
============================================  ======  =========  ======  =========
buffers and inverters removed in placement    -1,864  -14,889    -1,893  -15,041
buffers removed by setup repair               0       0          -196    -1,101
gates replaced by setup repair                0       0          -643    -6,662
shared ties of synthesis removed              -2      -15        -2      -15
flops swapped for scan flops                  4,561   +66,204    4,561   +66,204
resized in placement                          786     +501       678     +564
resized at the clock tree stage               635     +992       982     +1,357
resized at global route                       11      -20        50      -116
============================================  ======  =========  ======  =========

==========================  ====================  ====================
figure                      revision A            revision B
==========================  ====================  ====================
synthesized                 40,051, 555,885 um2   40,051, 555,885 um2
routed                      48,575, 689,619 um2   48,131, 686,206 um2
growth                      +8,524, +133,734 um2  +8,080, +130,321 um2
fill, not counted above     57,602, 532,940 um2   46,753, 397,722 um2
==========================  ====================  ====================

The routed figures leave out fill and antenna diodes, as the flow's
``final.metrics`` does. With the diodes they are 689,641 um2 and 686,217 um2,
sign-off's ``cell_area_um2``. No scan chain buffer survives to the routed
layout, and the kit has no tap cells. The capture flops of the read-data
paths add no cell. The 107 buffers and inverters that the capture step
removes in revision A had been added by placement's own repair, so none of
them is a cell of synthesis. Each of the 290 capture flops has no reset and
owns one of the flop-reset ties.

Scan is the largest single item. The swap to scan flops adds 66,204 um2,
half of the growth in area, and no cell. Revision B differs from A mainly in
setup repair at the clock tree stage. Its repair found no failing endpoint,
yet it rebuilt 422 cones of logic and replaced 974 buffers with 745, which
revision A's repair, facing six failing endpoints, did not do.

The early memory clock
----------------------

The memories are clocked 0.8 to 1.0 ns ahead of the registers at the slow
corner. That costs the delay chain in front of the register tree (two cells
in A, one ``sg13g2_dlygate4sd2_1`` in B) and the memory branch (a
``sg13g2_buf_16`` root and 14 clock buffers). On the register tree the 15
memory clock pins would have needed about two leaf buffers, so the offset
costs about 15 cells and 280 um2 in A, and one cell fewer in B.

It causes no hold cell. Every hold cell on a memory input sits on write data
(``B_DIN`` of the CIR banks, ``A_DIN`` of ``u_snap`` and ``u_psd``), driven
straight from a flop, and no hold cell sits on a read-data path, where the
early launch could shorten hold. The reports show the offset helping the
memory inputs, not costing them. Before the hold repair at global route the
worst memory input of revision A read, from
``5_route_global_slow_hold.rpt`` and ``5_route_global_fast_hold.rpt``:

=======  ==============  =============  ============  =========  =========
corner   register clock  memory clock   memory hold   slack      slack, no
         (ns)            (ns)           (ns)          (ns)       offset
=======  ==============  =============  ============  =========  =========
slow     1.464           0.767          0.922         +0.087     -0.610
fast     0.728           0.434          0.359         +0.035     -0.259
=======  ==============  =============  ============  =========  =========

Revision B read +0.050 ns (slow) and +0.013 ns (fast) at ``u_cir2`` and
``u_cir3``. The offset is buffer delay, so it falls from about 0.7 ns at the
slow corner to 0.3 ns at the fast one, while the memories' hold falls from
about 0.93 to 0.36 ns. What is left is a positive slack below the repair's
0.1 ns margin. No endpoint was below zero before either hold repair in
either revision (worst +0.016 and +0.035 ns in A, +0.010 and +0.013 ns in B),
so all 232 hold cells of A and 157 of B were placed for the margin. Without
the offset every flop-to-memory write would miss hold by up to 0.6 ns.

Classes larger than their cause
-------------------------------

The ties are. Placement gives each tied pin a tie cell of its own
(``repair_tie_fanout -separation 1.0``), so 4,197 ties drive 4,197 pins and
take 30,460 um2, 4.4% of the routed cell area and 23% of the growth. The
cause is only that one tie net must not cross the strip, and a tie can drive
up to eight pins under the kit's fanout limit. Grouping the placed ties of
one row within 20 um, eight at most, leaves 2,347 in A and 2,304 in B, so
1,850 and 1,893 cells (13,400 and 13,700 um2) fewer. This estimate rests on the tie positions
in ``final.def`` and was not built. Sharing ties is the first area-recovery
step on the new netlist.

The hold cells are small and were all placed for the 0.1 ns margin, which
sign-off then left at +0.109 ns (A) and +0.087 ns (B) at the fast corner, so
the margin is in use and is not a candidate. The rebuffering of timing-driven
placement is the largest buffer class (4,066 cells against 1,864 buffers of
synthesis removed in A) and the next place to look, but no run has shown
what it can give up without losing setup slack.

Not checked
-----------

The tie estimate was not built and timed. The classes come from the names
that the flow's tools give their cells (``rebuffer``, ``hold``, ``fanout``,
``clkbuf``, ``remap`` and so on), so a tool version that renames them makes
the script stop rather than miscount.
