Read-data capture at the memory pins
====================================

.. image:: reva_routed.png
   :alt: Routed revision A, 2,640 x 880 um: SNAP, FFT0 and FFT1 along the
         north edge, PSD and the two CIR pairs along the south edge, Metal5
         along the channel between the rows

.. image:: revb_routed.png
   :alt: Routed revision B, 2,640 x 827.08 um: the same arrangement with the
         north row 52.92 um lower and a shorter channel

The pictures show each revision's final DEF of this run, drawn by
``flow/picture.tcl`` 900 pixels wide.

The first whole sign-off run (``reva_full``) took the revision A layout of
the run *Outline for 50% after routing*, with the sign-off configuration of
commit 5a3da1d. Every check passed its own items except the electrical
check::

    FAIL  electrical   15 of 19 items passed, 233 s
            fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_fft1.u_mem/A_DOUT[21] 74.15 fF (at most 64), u_fft1.u_mem/A_DOUT[18] 73.96 fF (at most 64)
            fail capacitance/func/typ_1p20V_25C: 2 pins over; worst u_fft1.u_mem/A_DOUT[21] 66.57 fF (at most 64), u_fft1.u_mem/A_DOUT[18] 66.49 fF (at most 64)
            fail capacitance/shift/slow_1p08V_125C: 3 pins over; worst u_fft1.u_mem/A_DOUT[21] 74.15 fF (at most 64), u_fft1.u_mem/A_DOUT[18] 73.96 fF (at most 64)
            fail capacitance/shift/typ_1p20V_25C: 2 pins over; worst u_fft1.u_mem/A_DOUT[21] 66.57 fF (at most 64), u_fft1.u_mem/A_DOUT[18] 66.49 fF (at most 64)

The fast corner passed at 59.06 fF. This run fixes that failure and builds
both revisions again from the frozen netlist, at commit 8f826d3.

Cause and fix
-------------

The kit limits each memory output to 64 fF. Every read-data bit must be
captured by a flop at the memory's pin edge, behind a load-enable gate or
two, but nothing in the flow held the flops there. Timing-driven placement
pulled them towards the logic that they feed and mended the long nets with
buffers or inverter pairs, so three outputs of ``u_fft1`` (``A_DOUT[21]``,
``A_DOUT[18]`` and ``A_DOUT[20]``) drove 74.15, 73.96 and 69.32 fF of wire and
pins at the slow corner.

After global placement the flow now takes the buffers and inverter pairs off
the read-data paths (107 cells in revision A), moves each capture flop with
its enable gates into the three rows just outside the memory's keep-out,
centred on its pin (1,161 cells in revision A), and holds them while the
placement is improved. After legalization it fails if a read-data pin
reaches its flop through anything but the enable gates, or if any cell of
that path lies over 45 um from the pin. The farthest flop is 34.6 um from its
pin in revision A and 36.8 um in revision B. Sign-off's electrical check,
run alone on the new revision A layout, passed::

    capacitance/func/slow_1p08V_125C pass 0 pins over; worst u_cir1.u_mem/A_DOUT[24] 10.27 fF (at most 64)

Early memory clock in revision B
--------------------------------

The first revision B build with the moved flops stopped in the clock tree
stage. The delay-cell search kept a cell up to 30 ps above its 0.95 ns aim,
and the detailed placement that follows added about 25 ps, so the memories'
lead reached 1.002 ns after detailed placement, outside 0.8 to 1.0 ns. The
search now keeps the cell that comes nearest the aim without passing it,
which leaves 50 ps for the detailed placement. Revision B took
``dlygate4sd2_1`` (0.789 ns) and ``buf_2`` (0.879 ns), and the lead was
0.892 ns after detailed placement and 0.870 ns after routing.

Results
-------

Slacks are in ns, on extracted wires after routing, with 5% OCV. The pin
load is the worst read-data pin at the slow corner, from sign-off.

===========================  ==========  ==========  ==========  ==========
figure                       A before    A after     B before    B after
===========================  ==========  ==========  ==========  ==========
cells                        48,304      48,306      48,052      48,298
utilization                  50.4%       50.4%       55.8%       55.9%
setup, slow                  +0.921      +1.044      +0.891      +0.822
hold, slow                   +0.193      +0.230      +0.246      +0.165
hold, fast                   +0.089      +0.097      +0.094      +0.087
overflow (edges)             2           6           8           14
router violations            0           0           0           0
memory lead, slow            0.963       0.950       0.951       0.870
worst read-data pin load     74.15 fF    10.27 fF    not run     not run
===========================  ==========  ==========  ==========  ==========

"Before" is the run *Outline for 50% after routing*. Revision B lost 69 ps of
setup slack, in a lane product of the canceller, and its lead dropped to
0.870 ns, still inside the window.

The project's own checks passed on both final layouts: the floorplan and scan
check (9 passed in revision A, 10 in revision B with the pins against
revision A), the scan shift simulation through 8 of 8 chains, the four-state
reset simulation (2 passed), and the clock report at the slow and fast
corners (17 passed each). In revision A the clock report gives memory leads of
0.956 to 0.978 ns at the slow corner and 0.388 to 0.397 ns at the fast corner.

First whole sign-off run
------------------------

The summary of ``reva_full``, on the earlier revision A layout::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 24 s
    OPEN  structure    5 of 6 items passed, 58 s
    PASS  bench        16 of 16 items passed, 107 s
    PASS  placement    3 of 3 items passed, 166 s
    PASS  coverage     3 of 3 items passed, 187 s
    FAIL  crossings    6 of 7 items passed, 189 s
    FAIL  equiv        6 of 7 items passed, 228 s
    FAIL  electrical   15 of 19 items passed, 233 s
    PASS  parasitics   3 of 3 items passed, 233 s
    PASS  antenna      1 of 1 items passed, 237 s
    PASS  slack        42 of 42 items passed, 238 s
    PASS  corners      12 of 12 items passed, 240 s
    PASS  grid         7 of 7 items passed, 247 s
    PASS  clocks       16 of 16 items passed, 398 s
    PASS  exceptions   3 of 3 items passed, 398 s
    PASS  constrained  19 of 19 items passed, 398 s
    PASS  sdc          21 of 21 items passed, 400 s
    FAIL  gatesim      24 of 25 items passed, 536 s
    PASS  power        4 of 4 items passed, 574 s
    PASS  macros       15 of 15 items passed, 614 s
    PASS  routing      6 of 6 items passed, 746 s
    PASS  ir           2 of 2 items passed, 785 s
    FAIL  rtl          7 of 8 items passed, 905 s
    PASS  mutants      2 of 2 items passed, 951 s
    FAIL  lvs          12 of 13 items passed, 1043 s
    FAIL  drc          3 of 4 items passed, 3229 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL nbis-reva (not signed off): 21 passed; failed: gatesim, equiv, rtl, crossings, drc, lvs, electrical; open: structure, record; not applicable: frozen, rebuilt, levels, faults

Apart from the electrical check, crossings, equiv, gatesim, rtl, lvs and drc
failed only on a pending row that no longer covered a fault, and those rows
have been removed. The structure check listed eight AHB-Lite inputs that the
register file does not read (the bits of ``ahb_hburst`` and ``ahb_hprot``
among them), which are now allowed with their reason. The record check waits for the first run
with ``--record``. The run gave setup +0.875 ns and hold +0.084 ns over every
mode and corner, 57.4 mW on the workload, a static drop of 0.220% (VSS), and
mutants caught 26 of 30 and 19 of 20. DRC ran 862 KLayout rules with 0
markers, and LVS compared 106,530 instances, 48,961 nets and 288 ports.

Not checked
-----------

DRC and LVS treat the memories as black boxes, and DRC did not check
density. The ``rtl`` check rests 452 of 16,262 compare points, in the
butterfly's multiplier, on 20,000 random cycles. The electrical check alone
was not run on revision B. The whole sign-off runs on both revisions of this
run were stopped when revision B failed two checks, which the run *Limit
margins and the shift-mode reset bound* fixes.
