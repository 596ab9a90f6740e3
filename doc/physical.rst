Physical design
===============

``nbis`` is one flat hard block, a 3:1 strip between the MAC fabric to the
north and the STS correlator to the south. Eight kit SRAMs stand in two rows
along the long edges with their pins turned inwards, and the logic fills the
channel between the rows. Samples enter at the west end, the notched samples
and the CIR taps leave at the east end, and the AHB-Lite slave sits at the
north-east corner. The function is specified in :doc:`plan`, and what the chip
needs at the boundary is in :doc:`integration`.

Figures on this page come from the runs below, from the kit's views, or are
estimates, and each says which.

=========  ====================================================================
run        what it is
=========  ====================================================================
synth-2    first synthesis of the whole design, ``NOTCHES = 2``, slow corner,
           before scan and layout
place-2    the synth-2 netlist placed in both outlines, with scan flops, tie
           cells and repair buffers, ideal clocks (run record *First placement
           of the full netlist*)
=========  ====================================================================

No run of the built size, ``NOTCHES = 1``, has been made yet.

Design size
-----------

synth-2 by unit:

==========================  ======  =========  =========
unit                        cells   area um2   registers
==========================  ======  =========  =========
``u_sample_in``             239     8,598      161
``u_notch_bank``            44,689  513,580    2,365
``u_detector``              9,593   140,258    1,289
``u_cir_accum``             1,411   31,049     442
``u_regenerator``           12,878  154,917    860
``u_regs``                  1,037   16,914     194
``u_cdc``                   2,696   55,660     816
SRAM wrappers (eight)       299     14,651     299
reset synchronizer          2       98         2
top level (sample bus)      916     13,130     132
standard cells              73,760  948,854    6,560
memories                    8       878,352
==========================  ======  =========  =========

The plan sized the block for 32,000 cells and about 0.62 mm2 of cells after
synthesis. synth-2 came to 1.5 times that area, and the notch bank alone
held 0.51 mm2. Each notch is an NCO, a canceller in four lanes, the error
reduction and the residue sums, about 22,300 cells and 0.26 mm2 (half the
notch bank). place-2 gave 74.8% utilization in revision A and 82.9% in
revision B, against 50% and 55%, and a die of 3,060 x 1,035 um would have
been needed for 50%. The outline was kept and ``NOTCHES`` was set to 1, the
lowest value that the requirements accept.

The one-notch size below is an estimate. It takes half the notch bank off
synth-2, and between nothing and half of the regenerator, whose residue
multipliers are per notch. The growth from synthesis to placement is
place-2's (16%: scan flops, tie cells and repair buffers), before the clock
tree and hold buffers.

==============================  ====================  ===================
figure (estimate)               one notch             basis
==============================  ====================  ===================
cells after synthesis           45,000 to 51,400      synth-2 less a notch
cell area after synthesis       0.61 to 0.69 mm2      synth-2 less a notch
cell area after placement       0.71 to 0.80 mm2      x 1.16, as place-2
utilization, revision A         49% to 55%            over 1.472 mm2
utilization, revision B         54% to 60%            over 1.330 mm2
core flops, fabric flops        about 4,800, under    synth-2 less 1,087
                                600
==============================  ====================  ===================

Even the low end leaves little room within 50% for the clock tree and the
hold buffers, so the one-notch netlist must come in at or below it.

Utilization and outline
-----------------------

Utilization is the standard-cell area over the core area less the macro
footprints (halos not taken off). Every placed standard cell counts, scan
flops, ties, buffers and the clock tree included.

The outline was sized from the plan's estimate of 0.73 mm2 of cells after the
tree and repair. At 50%, the core holds 0.878 + 0.73 / 0.50 = 2.34 mm2. As a
3:1 strip that is about 2,650 x 883 um, and with a margin of 10.08 um (a whole
number of tracks in both directions) the die is 2,700 x 900 um. Rows of
3.78 um snap the core's south edge to 11.34 um.

=========================  ====================  ====================
figure                     revision A            revision B
=========================  ====================  ====================
die (um)                   2,700 x 900           2,700 x 845.82
core x (um)                10.08 to 2,689.92     10.08 to 2,689.92
core y (um)                11.34 to 888.30       11.34 to 835.38
rows                       232                   218
core area                  2.350 mm2             2.208 mm2
core less memories         1.472 mm2             1.330 mm2
cells at the target        0.736 mm2 (50%)       0.736 mm2 (55.3%)
=========================  ====================  ====================

Revision B removes the south 6% of the height. 6% of 900 um is 54 um, rounded
up to 129 tracks of 0.42 um, so the cut is 54.18 um and every west and east
pin stays on a track. The north edge stays where it is.

Memories
--------

The kit's memory views give these sizes and pins:

=================================  ================  ======  ======================
macro                              size (um)         signal  instances
                                                     pins
=================================  ================  ======  ======================
RM_IHPSG13_1P_512x64_c2_bm_bist    784.48 x 191.34   348     ``u_snap``
RM_IHPSG13_2P_256x32_c2_bm_bist    702.83 x 136.97   372     ``u_fft0``, ``u_fft1``,
                                                             ``u_cir0`` to ``u_cir3``
RM_IHPSG13_2P_512x32_c2_bm_bist    685.49 x 219.77   376     ``u_psd``
=================================  ================  ======  ======================

The memories cover 0.878 mm2, 37% of the revision A core. Signal pins include
the BIST pins, which are tied inactive.

Every signal pin of these views lies on the south edge (the lowest 0.26 um),
on Metal2, so R0 turns the pins south and MX turns them north. The supplies are
upright Metal4 stripes. VSS! runs the full height, VDDARRAY! covers the array,
and VDD! is mostly short stripes within 39 um (single-port) or 47 um
(two-port) of the pin edge, with four or eight full-height ones. Metal1 to
Metal4 are obstructed over the whole macro, and Metal5 runs east to west, so no
signal crosses a memory north to south.

Placement in revision A (lower-left corner, um):

=============  ======  ==================  ==============
instance       orient  at                  pins face
=============  ======  ==================  ==============
``u_snap``     R0      10.08, 696.96       south
``u_fft0``     R0      844.80, 751.33      south
``u_fft1``     R0      1,597.92, 751.33    south
``u_psd``      MX      10.08, 11.34        north
``u_cir0``     MX      745.92, 11.34       north
``u_cir1``     R0      745.92, 228.31      south
``u_cir2``     MX      1,499.04, 11.34     north
``u_cir3``     R0      1,499.04, 228.31    south
=============  ======  ==================  ==============

The north row sits flush with the north core edge and the south row with the
south core edge, so the channel between them is one piece. ``u_psd`` lies
under ``u_snap`` at the west end, where the spectrum engine works between
them. Each pair of CIR banks serves two lanes. The banks of a pair face each
other across an 80 um channel, which holds those lanes' accumulators. Their
744 pins face that channel. At synth-2, half of ``u_cir_accum`` is about
15,500 um2, which fills 50 um of rows under a pair to 44%.

Neighbours in a row are 50 um apart, rounded up to a 0.48 um track. Each
memory has a keep-out of 10 um at its sides and 15 um above and below, where
the escape routes of about 370 pins need room. The 50 um slots between
neighbours end at the die edge and carry no logic of their own, so soft
blockages keep the placer out of them.

Read data leaves every memory into a flop at the memory's pin edge, with no
logic in between (see *Clocks*). Macro positions are found by instance path
and master, and the floorplan fails if a memory is off the grid, outside the
core, overlapping another or facing the wrong way.

Logic channel
-------------

==================================  ================  ================
region                              revision A (um)   revision B (um)
==================================  ================  ================
under ``u_snap``, over ``u_psd``    465.85            412.93
under the FFT banks, over the CIR   386.05            333.13
pairs
east of ``u_fft1`` (x > 2,300.75)   876.96            824.04
==================================  ================  ================

Take 30 um off each height for the keep-outs. The notch bank belongs in the
west part of the channel next to the input pins, the butterfly below the
junction of ``u_fft0`` and ``u_fft1``, and the regenerator and the output
registers at the east end, with ``u_regs`` under the AHB-Lite pins. The
notched sample bus runs east along the channel with register stages at the
notch bank's output, near mid-strip and at the east edge. The flow sets no
regions, so only the pins and memories hold the units there. In place-2, at
75% utilization, the detector took the west end, the notch bank spread over
the whole channel, and the FFT wrappers' capture flops sat west of their
memories (``u_fft0`` cells at x 399 to 845 um against the macro at 845 to
1,548 um), which breaks the rule on read-data flops.

Pins
----

=====  =======  ================  ====  ==========================================
edge   layer    range (rev. A)    pins  order (south to north, west to east)
=====  =======  ================  ====  ==========================================
west   Metal3   y 300 to 680 um   68    ``adc_data[0:31]``, ``adc_valid``,
                                        ``core_clk``, ``core_rst_n``,
                                        ``adc_sym``, ``adc_data[32:63]``
east   Metal3   y 200 to 700 um   104   ``cor_tap_data``, ``cor_tap_valid``,
                                        ``cor_tap_last``, ``cor_tap_ready``,
                                        ``cor_sfd``, ``cor_acq``, ``cor_hunt``,
                                        ``cor_smp_sym``, ``cor_smp_valid``,
                                        ``cor_smp_data``
north  Metal4   x 2,300 to        96    ``fab_clk``, ``fab_rst_n``, ``ahb_hsel``,
                2,680 um                ``ahb_htrans``, ``ahb_hwrite``,
                                        ``ahb_hsize``, ``ahb_hburst``,
                                        ``ahb_hprot``, ``ahb_hready``,
                                        ``ahb_haddr``, ``ahb_hwdata``,
                                        ``ahb_hrdata``, ``ahb_hreadyout``,
                                        ``ahb_hresp``, ``irq``
south  Metal4   x 2,300 to        18    ``scan_en``, ``scan_mode``, then
                2,680 um                ``scan_in[k]``, ``scan_out[k]`` for k =
                                        0 to 7
=====  =======  ================  ====  ==========================================

Buses run in bit order. Every pin sits on a track of its layer (0.42 um in y,
0.48 um in x) and is fixed by the pin script, which checks every port's
edge, its position and the 105 um rule below. In place-2 the pins lie at:

=====  ===============================  ===============================
edge   revision A                       revision B
=====  ===============================  ===============================
west   y 300.30 to 635.04               y 246.12 to 580.86
east   y 200.34 to 611.94               y 146.16 to 557.76
north  x 2,300.16 to 2,679.84, y 900    x 2,300.16 to 2,679.84, y 845.82
south  x 2,300.16 to 2,674.08, y 0      x 2,300.16 to 2,674.08, y 0
=====  ===============================  ===============================

``core_clk`` enters at the west edge at y 464.94 um (revision A), between the
two halves of the sample bus, and ``fab_clk`` at the north edge at x 2,300.16
um.

Revision B keeps the north edge, so west and east pins keep their distance
from the north-west corner (their y drops by the 54.18 um cut) and north pins
keep x and y relative to that corner. South pins keep their x and order on
the new south edge.

No west or east pin may lie within 105 um of the revision A south edge. The
bottom 6% of revision A is 54 um, and the bottom 6% of revision B ends
0.06 x 845.82 = 50.75 um above its south edge, which is 54.18 + 50.75 =
104.93 um above the revision A south edge. A pin above 105 um is therefore
clear of both. The lowest such pin, ``cor_tap_data[0]``, is at 200.34 um.

Power grid
----------

=========  ===========================  =======  ===========  ==========
layer      use                          width    pitch (one   direction
                                        (um)     net, um)
=========  ===========================  =======  ===========  ==========
Metal1     cell rails on the rows       0.44     3.78         east-west
Metal4     the memories' own stripes    2.81 or  (kit view)   north-south
                                        4.42
Metal5     straps over each memory      2.0      30           east-west
TopMetal1  core straps                  4.0      151.2        north-south
TopMetal2  core straps, the block's     4.0      100.8        east-west
           VDD and VSS pins
=========  ===========================  =======  ===========  ==========

The rails meet the TopMetal1 straps through via stacks (ten cuts at each of
Via1 to Via4, four TopVia1 cuts), and TopMetal1 meets TopMetal2 through 2 x 2
TopVia2 cuts. Over each memory, Metal5 straps start 5 um from its edge and
cross every Metal4 stripe, VDD! included, and join the TopMetal1 straps above.
VDD!, VDDARRAY! and VSS! of the memories go to VDD, VDD and VSS. The straps of
one net alternate with the other's at half the pitch. The TopMetal1 pitch puts
four or five straps of each net over every memory. No signal uses TopMetal1 or
TopMetal2.

The TopMetal2 straps are the block's supply pins. They run the width of the
core, x 10.08 to 2,689.92 um, and count from the core's south edge:

==========  ============================  ============================
net         revision A (y, um)            revision B (y, um)
==========  ============================  ============================
VSS         31.34 + 100.8 k, k = 0 to 8   31.34 + 100.8 k, k = 0 to 7
VDD         81.74 + 100.8 k, k = 0 to 8   81.74 + 100.8 k, k = 0 to 7
==========  ============================  ============================

The static IR drop has not been measured yet. The estimate below assumes
100 mA on each rail, spread evenly over the core. The memories take at most
63 mW, with all 15 ports accessed every cycle (the kit's typical-corner energy
per access is 26.0 and 33.4 pJ for a read and a write of a 256x32, 36.0 and
42.3 pJ for the 512x32, 68.9 and 80.0 pJ for the 512x64), which happens only
while a spectrum overlaps an accumulation. The standard cells are estimated at
about 40 mW at one notch, from place-2's switched capacitance (651 pF of input
pins and 2.86 m of wire at 0.173 fF/um, scaled to one notch) at a toggle rate
of 0.2 per cycle, doubled for internal power, plus about 55 pF of clock
switching every cycle. That is about 90 mA at 1.2 V.

Resistances are the kit's: Metal1 0.135, TopMetal1 0.021 and TopMetal2 0.0145
ohm per square, 20 ohm a cut of Via1 to Via4, 4 ohm of TopVia1 and 2.2 ohm of
TopVia2.

============================================  ==========  ==========
drop per rail, estimate at 100 mA             revision A  revision B
============================================  ==========  ==========
TopMetal2 strap, fed at both ends             13.5 mV     15.2 mV
TopVia2 at a strap crossing (0.65 mA)         0.4 mV      0.4 mV
TopMetal1 strap between TopMetal2 straps      0.04 mV     0.05 mV
via stack at a rail crossing (24 uA, 9 ohm)   0.2 mV      0.2 mV
Metal1 rail between stacks                    0.14 mV     0.15 mV
total                                         14.3 mV     16.0 mV
share of 1.2 V                                1.2%        1.3%
============================================  ==========  ==========

Almost all of the drop lies along the TopMetal2 straps, so it depends on where
the chip feeds them. Fed along their length, the block's own drop is under
1 mV. Fed only at the west and east ends, it reaches the figures above,
within the 1.5% that the block takes of the specification's 3% (see
:doc:`integration`).

Clocks
------

``core_clk`` (8.0128 ns) enters at the middle of the west edge and clocks
every core flop and every memory clock pin. At synth-2 that is 5,958 flops
and 15 memory clock pins, from ``u_sample_in`` at the west edge to the output
registers at the east edge 2,680 um away. ``fab_clk`` (13.0208 ns) enters at
the west end of the north pins and clocks only ``u_regs`` and the fabric side
of ``u_cdc`` (602 flops at synth-2), which belong in the north-east corner. The two
trees share nothing, and no flop has a clock gate. The trees are not built
yet, so insertion delay and skew are not measured.

The memories are slow against the period. The kit's memory views give, at the
slow corner (1.08 V, 125 C):

=================================  ==========  ==========  ==========
figure                             256x32      512x64      512x32
=================================  ==========  ==========  ==========
access, clock slew 0.008 ns,       5.25 to     6.42 to     6.56 to
0.8 to 64 fF                       5.39 ns     6.56 ns     6.70 ns
access, clock slew 0.107 ns,       5.29 to     6.45 to     6.59 to
0.8 to 64 fF                       5.43 ns     6.59 ns     6.73 ns
address hold                       0.85 to     0.85 to     0.85 to
                                   0.94 ns     0.94 ns     0.94 ns
data and mask hold                 0.98 to     0.99 to     0.98 to
                                   1.07 ns     1.08 ns     1.06 ns
enable setup (MEN, WEN, REN)       up to       up to       up to
                                   0.53 ns     0.53 ns     0.53 ns
address and data setup             -0.52 ns    -0.52 ns    -0.52 ns
                                   or less     or less     or less
=================================  ==========  ==========  ==========

Hold and setup are at 0.107 ns clock slew and 0.008 to 0.107 ns data slew
(setup up to 0.19 ns). At the fast corner (1.32 V, -55 C) the same holds are
0.34 to 0.39 ns (address) and 0.35 to 0.42 ns (data).

Against an 8.01 ns period, an access of up to 6.73 ns leaves no room for logic
after the memory. So every read-data bit goes straight into a flop at the
macro's pin edge, and the memory clock pins are clocked early by a designed
offset of 0.8 to 1.0 ns at the slow corner, made of the buffers that the flops'
branches have and the memories' branch lacks. The address and data inputs
afford it, because their setup is negative. The enables, with 0.53 ns of
setup, must arrive 8.013 - 1.0 - 0.53 - 0.24 = 6.24 ns after the launching
edge.

The offset also serves hold. With an on-time clock, data into a memory must
hold for up to 1.08 ns after the edge, and place-2 (ideal clocks) missed hold
into ``u_snap`` by 0.67 ns. With the memory clock 0.8 to 1.0 ns early, a flop
feeding a memory must hold only 1.08 + 0.05 - 0.8 = 0.33 ns at worst, about
the flop's own clock-to-output (0.32 to 0.47 ns at the slow corner), so delay
cells are budgeted on the memory inputs for the shortest paths. An offset of
0.5 ns would leave about 0.3 ns to mend on some 440 inputs.

The offset is buffer delay, so it shrinks with the corner. The kit's buffers
are about twice as fast at the fast corner (``sg13g2_buf_4`` 0.14 ns against
0.27 ns), so the offset is about 0.4 to 0.5 ns there. Memory hold there is at
most 0.42 ns, which the offset and a flop's clock-to-output of 0.15 to 0.20 ns
cover. Hold is checked again at the fast corner.

Timing budgets
--------------

Port delays count from the mean clock arrival at the block's registers, so the
block's own insertion delay does not come out of the budgets. All figures are
at the slow corner.

=============================================  ==============================
path                                           budget inside the block
=============================================  ==============================
``adc_*`` (3.2 ns input delay) to the first    8.013 - 3.2 - 0.24 = 4.57 ns
flop
output flop to ``cor_smp_*``, ``cor_tap_*``    8.013 - 3.6 - 0.24 = 4.17 ns
(3.6 ns output delay)
``cor_tap_ready``, ``cor_hunt``, ``cor_acq``,  4.17 ns
``cor_sfd`` (3.6 ns input delay) to a flop
``ahb_*``, ``fab_rst_n`` (6.5 ns input         13.021 - 6.5 - 0.39 = 6.13 ns
delay), and to ``ahb_hrdata``,
``ahb_hreadyout``, ``ahb_hresp``, ``irq``
(6.5 ns output delay)
``core_rst_n`` to the reset synchronizers      8.013 ns (maximum delay)
between the clocks, each direction             8.013 ns (maximum delay)
``scan_*``, functional mode                    2.0 ns delay on chains 0 to 6,
                                               3.25 ns on chain 7
``scan_*``, shift at 40 ns                     10.0 ns delay
=============================================  ==============================

Register-to-register logic gets about 6.6 ns:

=================================================  ========
term                                               ns
=================================================  ========
period                                             8.013
setup uncertainty                                  -0.24
clock-to-output, ``sg13g2_sdfrbpq_1`` (place-2)    -0.35
setup, ``sg13g2_sdfrbpq_1`` (place-2)              -0.36
skew and clock-path OCV (estimate)                 -0.10
left for logic and wires at 5% OCV                 6.96
logic and wires at nominal delay (6.96 / 1.05)     6.63
=================================================  ========

The complex multiplies of the cancellers, the butterfly and the regenerator
are split over two stages to stay inside it. place-2's worst setup slack was
+0.06 ns, in the notch residue sums.

The power-spectrum read is the tightest memory path. With an on-time memory
clock it has 8.013 - 0.24 - 0.36 - 6.61 x 1.05 = 0.47 ns (access at 0.1 ns
clock slew and a short wire, derated), and the early clock adds 0.8 to
1.0 ns. place-2 gave +0.35 ns at ``u_psd``'s capture flops and +0.40 ns at
``u_snap``'s with ideal clocks. The snapshot buffer's read (6.59 ns) has
about the same margin, and the other memories over 1 ns more.

Scan
----

Every flop is swapped for its scan twin after the floorplan
(``sg13g2_dfrbpq_1`` to ``sg13g2_sdfrbpq_1``), with its SCE on ``scan_en``.
The chains are stitched by location after global placement, so that no chain
mixes clocks:

========  ==========  ========================  ==========================
chain     clock       flops at synth-2          one notch (estimate)
========  ==========  ========================  ==========================
0 to 6    core_clk    5,958 in all, about 850   about 4,800 in all, about
                      each                      690 each
7         fab_clk     602                       under 600
========  ==========  ========================  ==========================

Chain k runs from ``scan_in[k]`` to ``scan_out[k]`` at the south-east pins.
In shift both clock ports carry the 25 MHz tester clock, and ``scan_mode``
bypasses the reset synchronizers, so the tester holds ``core_rst_n`` and
``fab_rst_n`` steady while it shifts. A load of 850 flops takes 34 us.
``scan_en`` reaches every scan flop through a buffer tree. In place-2 all 6,560
flops were swapped and the chains were not yet stitched.

Revisions
---------

Both revisions start from the same frozen netlist.

==========================  ==============================  ===========================
item                        revision A                      revision B
==========================  ==============================  ===========================
die                         2,700 x 900 um                  2,700 x 845.82 um
core less memories          1.472 mm2                       1.330 mm2
utilization target          50%                             about 55%
utilization, place-2        74.8%                           82.9%
north row                   y 696.96 (``u_snap``),          y 644.04, 698.41 (down
                            751.33 (FFT banks)              52.92 um, 14 rows)
south row                   as listed                       unchanged
channel under FFT banks     386.05 um                       333.13 um
west and east pins          as listed                       y less 54.18 um
north pins                  y 900                           y 845.82, same x
south pins                  y 0                             y 0, same x and order
TopMetal2 straps            9 per net                       8 per net
==========================  ==============================  ===========================

The memories may move in revision B, and only the north row does, by whole
rows, to stay flush with the lower north core edge. The supply straps count
from the south core edge in both revisions, so they do not keep their place
against the north-west corner.
