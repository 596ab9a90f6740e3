First placement of the full netlist
===================================

.. image:: first_placement.png
   :alt: Placed revision A: SNAP, FFT0 and FFT1 along the north edge, PSD and
         the two CIR pairs along the south edge, cells in the channel between

This run took the first netlist of the whole design through the floorplan,
pins, scan swap, power grid and global and detailed placement, in both
outlines. The netlist was synthesized from the unit RTL as it stood on top of
commit e18cd4e, before those units were committed. Timing is at the slow
corner with 5% OCV, ideal clocks and placement parasitics. Each stage ran on 4
threads, and a repeat of the placement gave the same DEF. The early sign-off
run on the revision A DEF passed (``SIGNOFF PARTIAL``, 21 of 21 sdc and 19 of
19 constrained items).

Results
-------

=========  ============  ========  ========  ========  ========  ===========
variant    outline um    WNS ns    TNS ns    hold ns   overflow  utilization
=========  ============  ========  ========  ========  ========  ===========
reva       2700 x 900    +0.062    0.000     -0.673    0         74.8%
revb       2700 x 845.8  +0.100    0.000     -0.658    0         82.9%
trial      3060 x 1035   -0.549    -6.250    -0.653    0         50.2%
=========  ============  ========  ========  ========  ========  ===========

Overflow is that of a global route made only to measure it. The trial row
is revision A with the die scaled up and nothing else changed.

The netlist has 73,768 cells and 6,560 registers, against the plan's 32,000
and about 5,000, and after scan, ties and repair the cells take 1.10 mm2
against the 0.73 mm2 that sized the outline. The notch bank alone holds
44,689 cells (0.51 mm2). In the planned outline this gives 74.8% in revision
A and 82.9% in revision B, where the rows are filled to 85% and 90%. The
floorplan check fails on that figure alone::

    FAIL floorplan-utilization: 74.8% (1101158 um2 of cells over 1471760 um2), target 50 +- 3%
    7 passed, 1 failed, 1 skipped

A die of 3060 x 1035 um (core 3.08 mm2) brings the same netlist to 50.2%, and
every floorplan check passes there with the pins at their planned places.
Either the outline grows to about that size, or the notch bank must shrink
by about 0.37 mm2 for the planned outline to hold.

Worst paths
-----------

Every endpoint meets setup in the planned outline. The closest ones, by unit:

==========================================  ========  ===================
unit                                        slack ns  endpoint
==========================================  ========  ===================
``u_notch_bank.g_notch[1].u_residue``       +0.06     ``acc_im[30]``
``u_psd`` read-data capture                 +0.35     ``b_rdata[9]``
``u_snap`` read-data capture                +0.40     ``rdata[57]``
``u_notch_bank.g_notch[1].u_channel``       +0.46     ``high_rs[8]``
``u_notch_bank.g_notch[0].u_channel``       +0.57     ``high_is[28]``
``u_regenerator``                           +0.60     ``im_cos[0][23]``
==========================================  ========  ===================

The residue path runs from ``bit_index`` through the operand select and a
38-bit add into ``acc`` and ``sum2``, about 40 gates in one stage. Its slack
moved between -0.14 and +0.24 ns over placements that differed only in a few
pins, so it sits on the edge of the period. Registering the selected operand
before the accumulation would give it a stage of its own.

In the larger trial die the worst path is a different one: ``add_first`` in
``u_cir_accum`` drives all 128 write-data bits of the four CIR banks, whose
two pairs lie 750 um apart, and misses by 0.55 ns. A copy of that register
for each pair of banks would keep the path local.

The memory read paths gain the planned early macro clock (0.8 to 1.0 ns) once
the clock tree is built. The hold figure comes from the same memories (data
inputs against a hold time of 0.93 ns with an ideal clock), which the early
clock and hold repair address.

Not checked
-----------

No clock tree, routing, DRC or extraction was run, so the DRC count is not
known. The scan chains are not stitched, and each scan flop shifts its own
output. The placement-stage timing uses the slow corner only.
