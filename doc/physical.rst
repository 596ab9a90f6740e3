Physical design
===============

``nbis`` is one flat hard block, a 3:1 strip between the MAC fabric to the
north and the STS correlator to the south. Eight kit SRAMs stand in two rows
along the long edges with their pins turned inwards, and the logic fills the
channel between the rows. Samples enter at the west end, the notched samples
and the CIR taps leave at the east end, and the AHB-Lite slave sits at the
north-east corner. The function is specified in :doc:`plan`, and what the chip
needs at the boundary is in :doc:`integration`.

Figures on this page come from the runs below or from the kit's views, or
are estimates, and each says which. The runs are recorded under ``runs/``.

====================  ========================================================
run                   what it is
====================  ========================================================
synth-2               first synthesis of the whole design, ``NOTCHES = 2``,
                      slow corner, before scan and layout
place-2               the synth-2 netlist placed in both outlines of the plan
                      (run record *First placement of the full netlist*)
synth-1               synthesis of the first frozen RTL (commit 397a181),
                      ``NOTCHES = 1``, slow corner
first_route           a one-notch netlist routed in the planned 2,700 x 900 um
                      outline (run record *First routed layout of revision A*)
outline_50            both revisions routed in the 2,640 x 880 um outline (run
                      record *Outline for 50% after routing*)
capture_flops         both revisions routed from the synth-1 netlist with the
                      read-data flops at the memory pins, commit 8f826d3 (run
                      record *Read-data capture at the memory pins*)
limit_margins         both revisions routed with slew and load margins in
                      repair and the shift-mode reset bound, commit cf00e72
                      (run record *Limit margins and the shift-mode reset
                      bound*), and signed off (run record *Sign-off of both
                      revisions*)
zero_overflow         the netlist of 3b566ec routed with four-cut rail via
                      stacks and global routing as a stage of its own (run
                      record *Global-route overflow at the strap via stacks*)
synth-frozen          synthesis of the RTL frozen again at 440e2e5, the residue
                      projection (run record *Residue projection (review case
                      S2)*), ``NOTCHES = 1``, slow corner, in ``build/synth``
zero_overflow_frozen  the synth-frozen netlist routed with TopMetal1 at twice
                      the pitch and placement density 0.55, commit 3e754b4
                      (the same record, *On the frozen netlist*)
closure               both revisions of the synth-frozen netlist routed with
                      the flow of commit ebb980f, before clean_signoff
clean_signoff         ``make signoff`` as one command in a fresh clone of
                      commit 080611c (the flow of ebb980f): both layouts,
                      their own checks, clock reports and hand-off views, and
                      the whole sign-off runs ``nbis-reva`` and ``nbis-revb``,
                      both ``SIGNOFF PASS`` (run record *One clean make
                      signoff*)
====================  ========================================================

Unless a figure names another run, it comes from the layouts of
clean_signoff, and every synthesis figure from synth-frozen. The flow's final
reports of closure and clean_signoff agree in every figure, so the few
figures below that were read on the closure databases are named as such.

Design size
-----------

synth-frozen by unit (``build/synth/units.rpt``):

==========================  ======  =========  =========
unit                        cells   area um2   registers
==========================  ======  =========  =========
``u_sample_in``             239     8,593      161
``u_notch_bank``            19,994  237,999    1,187
``u_detector``              8,650   126,173    1,143
``u_cir_accum``             1,393   31,193     446
``u_regenerator``           6,665   85,467     587
``u_regs``                  681     11,231     132
``u_cdc``                   1,560   32,462     476
SRAM wrappers (eight)       299     14,648     299
reset synchronizer          2       98         2
top level (sample bus)      873     12,705     132
standard cells              40,356  560,570    4,565
memories                    8       878,352
==========================  ======  =========  =========

The plan's first estimate was 32,000 cells. synth-2, at the planned two
notches, came to 73,768 cells, and place-2 filled the planned outline to
74.8% (revision A) and 82.9% (revision B) against 50% and 55%. The choice of
``NOTCHES`` rests on these synthesized sizes:

====================================  ============  ==========================
netlist                               cells         basis
====================================  ============  ==========================
``NOTCHES = 2``, first notch bank     73,768        synth-2
``NOTCHES = 2``, reduced notch bank   about 58,000  synth-1, with the reduced
                                                    notch bank synthesized at
                                                    two notches (37,354 cells)
``NOTCHES = 1``                       40,059        synth-1
====================================  ============  ==========================

``NOTCHES = 1`` is the nearest to that estimate of the values that the
requirements accept, so the block is built with one notch, and the plan now
gives its synthesized size, about 40,400 cells, as the planned size. The residue projection added
305 cells to the synth-1 netlist, and ``u_notch_bank`` grew by 333. Scan, ties,
port buffers, the clock tree and repair bring synth-frozen to 48,710 cells and
692,185 um2 of standard cells in revision A after routing, and to 48,480 cells
and 693,099 um2 in revision B (run record *Cell growth from synthesis to the
routed layout*).

Utilization and outline
-----------------------

Utilization is the standard-cell area over the core area less the macro
footprints (halos not taken off). Every placed standard cell counts, scan
flops, ties, buffers and the clock tree included.

The planned 2,700 x 900 um outline gave the one-notch netlist 45.7% after
placement and 46.5% after routing (first_route, 684,386 um2 of cells), so the
die was made smaller to bring revision A to 50% after routing. The core must
hold the routed cells at 50% plus the memories: 0.684 / 0.50 + 0.878 =
2.247 mm2. As a 3:1 strip with a margin of 10.08 um (a whole number of tracks
in both directions) that is a die of 2,640 x 880 um, whose core is
2.248 mm2. Rows of 3.78 um snap the core's south edge to 11.34 um. The
routed netlist of clean_signoff holds 692,185 um2 in revision A, which gives
692,185 / (2,247,980 - 878,352) = 50.5%.

=========================  ====================  ====================
figure                     revision A            revision B
=========================  ====================  ====================
die (um)                   2,640 x 880           2,640 x 827.08
core x (um)                10.08 to 2,629.92     10.08 to 2,629.92
core y (um)                11.34 to 869.40       11.34 to 816.48
rows                       227                   213
core area                  2.248 mm2             2.109 mm2
core less memories         1.370 mm2             1.231 mm2
cells after placement      678,279 um2 (49.5%)   675,837 um2 (54.9%)
cells after routing        692,185 um2 (50.5%)   693,099 um2 (56.3%)
=========================  ====================  ====================

Revision B ends 1.3 points above the plan's 55% after routing. The repairs
after placement add 17,262 um2 to it against 13,906 um2 in revision A.

Revision B removes the south 6% of the height. 6% of 880 um is 52.8 um,
rounded up to 126 tracks of 0.42 um, so the cut is 52.92 um (6.01%) and every
west and east pin stays on a track. The north edge stays where it is.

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

The memories cover 0.878 mm2, 39% of the revision A core. Signal pins include
the BIST pins, which are tied inactive.

Every signal pin of these views lies on the south edge (the lowest 0.26 um),
on Metal2, so R0 turns the pins south and MX turns them north. The supplies are
upright Metal4 stripes. VSS! runs the full height, VDDARRAY! covers the array,
and VDD! is mostly short stripes within 39 um (single-port) or 47 um
(two-port) of the pin edge, with four or eight full-height ones. Metal1 to
Metal4 are obstructed over the whole macro, and Metal5 runs east to west, so no
signal crosses a memory north to south.

Placement (lower-left corner, um):

=============  ======  ==================  ==================  ==========
instance       orient  revision A          revision B          pins face
=============  ======  ==================  ==================  ==========
``u_snap``     R0      10.08, 678.06       10.08, 625.14       south
``u_fft0``     R0      844.80, 732.43      844.80, 679.51      south
``u_fft1``     R0      1,597.92, 732.43    1,597.92, 679.51    south
``u_psd``      MX      10.08, 11.34        10.08, 11.34        north
``u_cir0``     MX      745.92, 11.34       745.92, 11.34       north
``u_cir1``     R0      745.92, 228.31      745.92, 228.31      south
``u_cir2``     MX      1,499.04, 11.34     1,499.04, 11.34     north
``u_cir3``     R0      1,499.04, 228.31    1,499.04, 228.31    south
=============  ======  ==================  ==================  ==========

The north row sits flush with the north core edge and the south row with the
south core edge, so the channel between them is one piece. ``u_psd`` lies
under ``u_snap`` at the west end, where the spectrum engine works between
them. Each pair of CIR banks serves two lanes. The banks of a pair face each
other across an 80 um channel, which holds those lanes' accumulators. Their
744 pins face that channel. Half of ``u_cir_accum`` is about 15,600 um2 at
synth-frozen, which fills the 50 um of rows under a pair to 44%.

Neighbours in a row are 50 um apart, rounded up to a 0.48 um track. Each
memory has a keep-out of 10 um at its sides and 15 um above and below, where
the escape routes of about 370 pins need room. The 50 um slots between
neighbours end at the die edge and carry no logic of their own, so soft
blockages keep the placer out of them. Macro positions are found by instance
path and master, and the floorplan fails if a memory is off the grid, outside
the core, overlapping another or facing the wrong way.

Read-data capture
-----------------

Read data leaves every memory into a flop at the memory's pin edge (see
*Clocks*). A load-enable gate or two sits between the pin and the flop. After
global placement the flow takes out any buffer or inverter pair on these
paths, moves each flop with its enable gates into the three rows just outside
the keep-out, centred on its pin, and holds them there while the placement is
improved. It then fails if a read-data pin no longer reaches its
flop through the enable gates alone or if any cell of that path lies more than
45 um from the pin. 45 um of wire adds less than 10 fF to the pin.

=========================================  ============  ============
figure                                     revision A    revision B
=========================================  ============  ============
capture flops                              290           290
farthest capture flop from its pin         35.1 um       34.9 um
farthest cell of a read-data path          44.1 um       44.3 um
worst read-data pin load, slow corner      11.2 fF       11.2 fF
worst read-data setup slack, slow corner   +1.101 ns     +1.157 ns
                                           (``u_psd``)   (``u_psd``)
=========================================  ============  ============

The distances come from the placement stage's own check, which holds every
cell of a path within 45 um of its pin, so the farthest cells lie less than
1 um inside the bound. The kit limits a read-data pin to 64 fF. Before the
flops were moved, the first whole sign-off run found three pins of ``u_fft1``
at up to 74.15 fF (run record *Read-data capture at the memory pins*). The
loads and slacks were read in a timing session on the routed databases of
closure, the loads with the slow parasitics of the hand-off views (capacitance
scaled by 1.12 as sign-off scales it), the slacks with the flow's own
extraction. In revision A the setup repair of the clock tree stage rebuilt 46
of the enable gates on the read-data paths of ``u_snap``, ``u_psd`` and
``u_fft1``, and they lie within 30 um of the pin edge.

Logic channel
-------------

==================================  ================  ================
region                              revision A (um)   revision B (um)
==================================  ================  ================
under ``u_snap``, over ``u_psd``    446.95            394.03
under the FFT banks, over the CIR   367.15            314.23
pairs
east of ``u_fft1`` (x > 2,300.75)   858.06            805.14
==================================  ================  ================

Take 30 um off each height for the keep-outs. The notch bank belongs in the
west part of the channel next to the input pins, the butterfly below the
junction of ``u_fft0`` and ``u_fft1``, and the regenerator and the output
registers at the east end, with ``u_regs`` under the AHB-Lite pins. The
notched sample bus runs east along the channel with register stages at the
notch bank's output, near mid-strip and at the east edge. The flow sets no
regions, so only the pins, the memories and the capture rows hold the units
there.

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
                2,620 um                ``ahb_htrans``, ``ahb_hwrite``,
                                        ``ahb_hsize``, ``ahb_hburst``,
                                        ``ahb_hprot``, ``ahb_hready``,
                                        ``ahb_haddr``, ``ahb_hwdata``,
                                        ``ahb_hrdata``, ``ahb_hreadyout``,
                                        ``ahb_hresp``, ``irq``
south  Metal4   x 2,300 to        18    ``scan_en``, ``scan_mode``, then
                2,620 um                ``scan_in[k]``, ``scan_out[k]`` for k =
                                        0 to 7
=====  =======  ================  ====  ==========================================

Buses run in bit order. Every pin sits on a track of its layer (0.42 um in y,
0.48 um in x) and is fixed by the pin script, which checks every port's
edge, its position and the 105 um rule below. The pin tables of the hand-off
views give the pin centres:

=====  ===============================  ===============================
edge   revision A                       revision B
=====  ===============================  ===============================
west   y 300.30 to 679.98               y 247.38 to 627.06
east   y 200.34 to 699.72               y 147.42 to 646.80
north  x 2,300.16 to 2,619.84, y 880    x 2,300.16 to 2,619.84, y 827.08
south  x 2,300.16 to 2,619.84, y 0      x 2,300.16 to 2,619.84, y 0
=====  ===============================  ===============================

``core_clk`` enters at the west edge at y 487.20 um (revision A), between the
two halves of the sample bus, and ``fab_clk`` at the north edge at x 2,300.16
um.

Revision B keeps the north edge, so west and east pins keep their distance
from the north-west corner (their y drops by the 52.92 um cut) and north pins
keep x and y relative to that corner. South pins keep their x and order on
the new south edge.

No west or east pin may lie within 105 um of the revision A south edge. The
bottom 6% of revision A is 52.8 um, and the bottom 6% of revision B ends
0.06 x 827.08 = 49.62 um above its south edge, which is 52.92 + 49.62 =
102.54 um above the revision A south edge. A pin above 105 um is therefore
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
TopMetal1  core straps                  4.0      302.4        north-south
TopMetal2  core straps, the block's     4.0      100.8        east-west
           VDD and VSS pins
=========  ===========================  =======  ===========  ==========

The rails meet the TopMetal1 straps through via stacks four cuts wide (four
cuts at each of Via1 to Via4 and four TopVia1 cuts), and TopMetal1 meets
TopMetal2 through 2 x 2 TopVia2 cuts. Over each memory, Metal5 straps start
5 um from its edge and cross every Metal4 stripe, VDD! included, and join the
TopMetal1 straps above. VDD!, VDDARRAY! and VSS! of the memories go to VDD,
VDD and VSS. The TopMetal1 straps start 105.6 um from the west core edge, VSS
at x 115.68 + 302.4 k um and VDD half a pitch further east, and the same x
hold in both revisions. Two or three straps of each net cross every memory.
Short straps of both nets also run in the slots between neighbouring memories
(near x 713 to 725, 818 to 825, 1,468 to 1,477 and 1,570 to 1,577 um). No
signal uses TopMetal1 or TopMetal2.

The TopMetal1 pitch and the width of the rail via stacks are set by the
signal routing, not by the drop (run record *Global-route overflow at the
strap via stacks*). Every stack blocks Metal2 to Metal4 under its strap at
every rail of its net, and global routing overflowed in those strap columns
where they cross the notch bank, whose cells carry the most pins per area.
Stacks as wide as the strap (ten cuts) closed 10 of the 15 Metal2 and Metal4
tracks of a 7.2 um routing column, and four cuts close 4. The first grid ran
TopMetal1 at 151.2 um. Twice that pitch halves the strap columns, and the
offset of 105.6 um places the straps about 75 um either side of the notch
bank's densest column (x 1,240 um) instead of through it. With a placement
density of 0.55 and a Metal3 adjustment of 0.30 in global routing, both
revisions of clean_signoff route with no overflow.

The TopMetal2 straps are the block's supply pins. They run the width of the
core, x 10.08 to 2,629.92 um, and count from the core's south edge:

==========  ============================  ============================
net         revision A (y, um)            revision B (y, um)
==========  ============================  ============================
VSS         31.34 + 100.8 k, k = 0 to 8   31.34 + 100.8 k, k = 0 to 7
VDD         81.74 + 100.8 k, k = 0 to 7   81.74 + 100.8 k, k = 0 to 7
==========  ============================  ============================

The whole sign-off runs of clean_signoff measured the static drop of this
grid on the workload run at the typical corner, with the supply held ideal
along the whole length of every pin. The limit_margins runs had measured the
first grid (TopMetal1 at 151.2 um, ten-cut stacks) the same way:

==========================  ============  ============  ============  ============
figure                      A, first      A, this grid  B, first      B, this grid
                            grid                        grid
==========================  ============  ============  ============  ============
power, workload, typical    56.6 mW       57.96 mW      56.4 mW       58.12 mW
of which the memories       11.6 mW       11.63 mW      11.6 mW       11.63 mW
static drop, VDD            1.59 mV       6.41 mV       2.67 mV       6.22 mV
                            (0.13%)       (0.53%)       (0.22%)       (0.52%)
static drop, VSS            1.50 mV       4.27 mV       1.78 mV       4.93 mV
                            (0.13%)       (0.36%)       (0.15%)       (0.41%)
==========================  ============  ============  ============  ============

The worst VDD drop lies at the west core edge in both grids and revisions, at
the register clock root (``clkbuf_0_core_clk``) in A and at a hold cell at
x 11.5 um in B on this grid. The estimate below takes the logic's mean load,
45 mW (37.5 mA) over the 1.370 mm2 outside the memories, which puts 0.104 uA
on each um of Metal1 rail (0.31 ohm/um). A stack has about 10 ohm with ten
cuts and 21 ohm with four. The drops, in mV:

==============================================  ==========  =========
term, mean load                                 first grid  this grid
==============================================  ==========  =========
rail midway between two straps of its net       0.09        0.37
stack of one rail into its strap                0.16        0.66
VDD rail end at the west core edge, rail and    0.37        1.95
stack (fed from one side, 105.6 um and then
256.8 um from the first strap)
TopMetal1 between TopMetal2 straps              0.03        0.05
==============================================  ==========  =========

The doubled pitch moves the first VDD strap from 105.6 to 256.8 um from the
west core edge (the last one lies 246.2 um from the east edge), and the ends
of the VDD rails then carry the largest drop. Sign-off measured 4.3 (A) and
7.3 (B) times the mean-load estimate at the west edge of the first grid, and
3.3 (A) and 3.2 (B) times it on this grid, where the input buffers and the
clock roots stand. Scaling the first grid's ratios had put this grid at about
8 mV (A) and 14 mV (B). It measured 6.4 and 6.2 mV, 36% and 35% of the 18 mV
(1.5%) that the block takes of the specification's 3% (see
:doc:`integration`).

Those figures hold the supply ideal along the TopMetal2 straps. Fed only at
the west and east ends, a strap with a uniform load drops I R / 8 at its
middle. At 58 mW (48 mA at 1.2 V) over eight straps of one net, with
0.0145 ohm per square over 2,619.84 um of 4 um strap (9.5 ohm), that adds
about 7 mV, an estimate, which brings either revision to about 14 mV.
Revision B has the same straps per net and the same length.

Clocks
------

``core_clk`` (8.0128 ns) enters at the middle of the west edge and clocks
4,195 core flops and the 15 memory clock pins, from ``u_sample_in`` at the
west edge to the output registers at the east edge 2,620 um away. ``fab_clk``
(13.0208 ns) enters at the west end of the north pins and clocks only
``u_regs`` and the fabric side of ``u_cdc`` (370 flops), in the north-east
corner. The two trees share nothing. Up to release 1.3 no flop has a clock
gate. From release 1.4, 43 gates stand in front of the register groups that
load rarely, 39 on ``core_clk`` and 4 on ``fab_clk``, each inside the
register tree of its clock (see *Release 1.4*).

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
macro's pin edge (see *Read-data capture*), and the memory clock pins are
clocked early by a designed offset of 0.8 to 1.0 ns at the slow corner. The
address and data inputs afford it, because their setup is negative. The
enables, with 0.53 ns of setup, must arrive 8.013 - 1.0 - 0.53 - 0.24 =
6.24 ns after the launching edge.

The offset also serves hold. With an on-time clock, data into a memory must
hold for up to 1.08 ns after the edge. With the memory clock 0.8 to 1.0 ns
early, a flop feeding a memory must hold only 1.08 + 0.05 - 0.8 = 0.33 ns at
worst, about the flop's own clock-to-output (0.32 to 0.47 ns at the slow
corner), and hold repair adds delay cells on the shortest memory inputs.

The memory clock pins sit on a branch of their own from the ``core_clk``
port, a ``sg13g2_buf_16`` root and 14 clock inverters. The register tree is
delayed instead, by a chain of delay cells between the port and its root,
because the memory branch can't get faster across the 2 mm to the far banks.
The clock tree stage tries every delay cell at each step and keeps the one
that comes nearest an aim of 0.90 ns without passing it, legalizes, and fails
if the offset then lies outside 0.8 to 1.0 ns. The aim sits in the middle of
the window because routing moves the mean lead by 30 to 40 ps after the tree
(down on the synth-1 netlist, up on synth-frozen), and the memory clock pins
spread by up to 40 ps about the mean. The chain and the memory branch are
held against timing repair.

=============================  ==================================  ========================
figure                         revision A                          revision B
=============================  ==================================  ========================
delay chain                    ``sg13g2_dlygate4sd2_1``,           ``sg13g2_dlygate4sd1_1``
                               ``sg13g2_buf_2``
lead after the tree, slow      0.851 ns                            0.902 ns
lead after routing, slow       0.901 ns                            0.941 ns
=============================  ==================================  ========================

The leads are the flow's means (``4_cts.metrics`` and ``final.metrics``).

Arrivals after routing, in ns. The flow's figures are means over each group,
on its own extraction. The clock report (``make clock-report``) gives each
memory pin, on the hand-off parasitics, whose capacitance is scaled by 1.12
at the slow corner and 0.88 at the fast one:

=========================================  ======  ======  ======  ======
figure                                     A slow  A fast  B slow  B fast
=========================================  ======  ======  ======  ======
register mean (flow)                       1.526   0.694   1.504   0.667
register skew (flow)                       0.096   0.034   0.081   0.032
memory mean (flow)                         0.625   0.307   0.563   0.280
memory lead, mean (flow)                   0.901   0.387   0.941   0.387
register mean (clock report)               1.572   0.673   1.556   0.645
register spread (clock report)             0.105   0.030   0.088   0.030
memory lead at each pin (clock report)     0.905   0.377   0.957   0.375
                                           to      to      to      to
                                           0.936   0.389   0.986   0.384
port registers from the mean (clock        0.054   0.015   0.046   0.011
report)
``fab_clk`` register mean (flow)           0.530   0.242   0.431   0.196
``fab_clk`` skew (flow)                    0.027   0.013   0.016   0.013
=========================================  ======  ======  ======  ======

The offset is buffer delay, so it shrinks with the corner, to about 0.38 ns
at the fast corner. Memory hold there is at most 0.42 ns, which the offset
and a flop's clock-to-output of 0.15 to 0.20 ns cover. The clock report
checks the slow offset against 0.8 to 1.0 ns at every memory pin and the fast
one against zero, and passed 17 checks at each corner in both revisions. The
highest lead, 0.986 ns at ``u_snap`` in revision B, lies 14 ps inside the
window.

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
skew and clock-path OCV                            -0.10
left for logic and wires at 5% OCV                 6.96
logic and wires at nominal delay (6.96 / 1.05)     6.63
=================================================  ========

After routing, the flow measures a register skew of 0.096 ns (revision A)
and 0.081 ns (revision B) at the slow corner, inside the 0.10 ns allowed. The
clock report, on parasitics scaled for the slow corner, reads a spread of
0.105 ns over the 4,195 register clock pins of revision A, 5 ps above the
allowance. The spread only bounds the skew of a path from above, and the
worst setup slack of revision A (+0.611 ns in the flow, +0.549 ns in
sign-off) covers the difference. The complex multiplies of the cancellers, the butterfly and
the regenerator are split over two stages to stay inside the budget.

The power-spectrum read is the tightest memory path. With an on-time memory
clock it has 8.013 - 0.24 - 0.36 - 6.61 x 1.05 = 0.47 ns (access at 0.1 ns
clock slew and a short wire, derated), and the early clock adds 0.8 to
1.0 ns. After routing, ``u_psd``'s read data reaches its capture flops with
+1.101 ns of setup slack in revision A and +1.157 ns in revision B, the least
of any memory (see *Read-data capture*).

Timing exceptions
-----------------

Every path exception stands in ``constraints/ports.sdc``, which both modes
read, and each mode's own file holds its case analysis. That makes ten
statements. The table gives the endpoints that each one covers in each mode
of revision A, from the whole sign-off run ``nbis-reva`` of clean_signoff.
Revision B gives the same counts but for the reset, whose statements cover
one endpoint more in each mode (7 and 2,318):

====================  ========================================  =====  =====  ====================================
exception             statement and the paths it matches        func   shift  reason
====================  ========================================  =====  =====  ====================================
scan_mode held        ``set_case_analysis`` on ``scan_mode``,   0      0      The pin is static, 0 in operation
                      0 in func and 1 in shift, on the selects                and 1 throughout test.
                      of the reset synchronizer bypass
scan_en held          ``set_case_analysis`` on ``scan_en``,     0      0      Low in operation, high while the
                      0 in func and 1 in shift, on the scan                   chains shift.
                      multiplexers of all 4,565 flops
reset bound           ``set_max_delay -ignore_clock_latency``   6      2,317  The reset is asserted at any time.
                      from ``core_rst_n``, 8.0128 ns in func                  In func it meets the flops of both
                      and 40 ns in shift                                      reset synchronizers and the held
                                                                              bypass multiplexers. In shift it
                                                                              passes the bypass to the reset
                                                                              pins and handshake logic of both
                                                                              domains, and the tester changes it
                                                                              only between shift cycles.
reset hold cut        ``set_false_path -hold`` from             6      2,317  An input that is not clocked has
                      ``core_rst_n``                                          no hold check.
core to fabric bound  ``set_max_delay 8.0128                    114    114    The clocks are unrelated. Held data
                      -ignore_clock_latency`` from                            settles within one core period,
                      ``core_clk`` to ``fab_clk``                             long before the synchronized
                                                                              request is seen.
core to fabric cut    ``set_false_path -hold`` from             114    114    Hold would depend on the phase of
                      ``core_clk`` to ``fab_clk``                             two unrelated clocks.
fabric to core bound  the same bound, ``fab_clk`` to            115    115    As for core to fabric.
                      ``core_clk``
fabric to core cut    the same cut, ``fab_clk`` to              115    115    As for core to fabric.
                      ``core_clk``
sum                                                             470    5,092  470 + 5,092 = 5,562
====================  ========================================  =====  =====  ====================================

Sign-off reports the same sum as ``excepted_endpoints`` (5,562 in A and
5,566 in B, in ``runs/signoff.csv``) with ``exceptions`` (10). Its check
``exceptions`` sums the per-statement counts that its constraint audit writes
for each mode, the ``covers`` lines of
``timing/MODE/slow_1p08V_125C/audit.tsv`` in the run folder. The run times
24,142 endpoints in A and 24,144 in B, over both modes.

On the layouts of limit_margins the same counts were also taken in one
OpenROAD session for each mode and revision, on a copy of the final DEF with
the slow views and the mode's SDC, and they matched sign-off's. For each
bound, ``find_timing_paths`` with the statement's ``-from`` and ``-to``, one
path per endpoint and no limit on the number of paths, gave the paths that it
matches, and their distinct endpoint pins were counted. Each hold cut was
lifted with ``unset_path_exceptions -hold``, the hold paths that it had
removed were counted the same way, and the cut was set again. That session
was not repeated on clean_signoff, so the figures below that come from it
name limit_margins.

Two things in the sum do not add up to what it seems to say:

* The reset's hold cuts cover no hold check. ``core_rst_n`` has no input
  delay, so no hold path starts at it, and lifting the cut added none in the
  limit_margins session. Sign-off counts a statement by the endpoints of all
  paths that its filter matches, so each cut carries its bound's count, and
  2,323 of the 5,562 in A are hold checks that do not exist. The cuts stay
  because sign-off asks for one beside every bound on an asynchronous input.
* The sum counts an endpoint once for each statement and each mode. Each
  bound and its cut share a filter, so 5,562 is twice 2,781. Counted once
  each, 235 endpoints of func and 2,546 of shift are excepted in A.

No path exception lies inside one clock. The crossing bounds and cuts join
the two clocks, and sign-off's crossing check holds their structure to the
synchronizer and qualified-data schemes of ``signoff/nbis.toml``, with the
testbench's ``test=resets`` runs covering held data under reset (design
review, case S6). The reset's exceptions start at a port that has no clock.
The case analysis comes nearest, since it fixes selects inside each clock,
but it leaves no endpoint untimed. Sign-off's audit lists 11,467 register data
pins in each mode of clean_signoff. In the limit_margins session every one of
the 11,455 register data pins of that netlist was timed in both modes, and
12,060 endpoints were timed in func with the case analysis and 12,058 without
it. In shift, ``scan_mode`` held high routes the reset around the
synchronizers, so 2,190 reset pins were reached from ``core_rst_n`` alone
and had no removal check there (9,860 endpoints on the hold side against
12,050 in func). Func times the removal check of every one of them, from the
synchronizers' last flops, at the slow and fast corners.

The shift-mode reset bound rests on the tester, which must hold
``core_rst_n`` steady while the chains shift (see :doc:`integration`,
*Test*). The scan shift simulation releases it before the first shift and
holds it high while shifting, and the testbench checks what a reset pulse in
test mode does to a running tap stream (``test=resets``, a core reset between
two edges in test mode). No assertion checks the tester's rule itself.

Scenarios
---------

Sign-off times both modes at the slow, typical and fast corners, six
scenarios, each with its own extraction. It takes the kit's nominal RC rules
at the typical corner and scales their capacitance by 1.12 at the slow
corner (max RC) and by 0.88 at the fast one (min RC). The tables below come
from the whole sign-off runs ``nbis-reva`` and ``nbis-revb`` of clean_signoff,
and ``scripts/scenario_table.py`` generated them from those runs' folders
with::

    python3 scripts/scenario_table.py build/signoff/nbis-reva build/signoff/nbis-revb \
        --flow build/layout/reva/final.metrics build/layout/revb/final.metrics \
        --kept func:slow func:fast

Slacks are in ns. TNS adds the negative setup slack of every endpoint. The
second table names the scenario that binds each figure, with any that tie
within 1 ps. Slew and load are ranked by the worst pin's share of its limit,
and the port figures cover the paths from ports with an input delay and to
ports with an output delay, and the spread of the port registers' clock
arrival about the mean.

.. Generated by scripts/scenario_table.py from the sign-off runs nbis-reva (nbis-reva, PASS), nbis-revb (nbis-revb, PASS).

=====  ===============  ==========  ===============  =============  ==============  ===============  =============  ==============
mode   corner           extraction  nbis-reva setup  nbis-reva TNS  nbis-reva hold  nbis-revb setup  nbis-revb TNS  nbis-revb hold
=====  ===============  ==========  ===============  =============  ==============  ===============  =============  ==============
func   slow_1p08V_125C  max RC      +0.549           0.000          +0.229          +0.679           0.000          +0.255
func   typ_1p20V_25C    nom RC      +2.787           0.000          +0.176          +2.805           0.000          +0.166
func   fast_1p32V_m40C  min RC      +3.278           0.000          +0.085          +3.300           0.000          +0.069
shift  slow_1p08V_125C  max RC      +5.081           0.000          +0.229          +4.775           0.000          +0.255
shift  typ_1p20V_25C    nom RC      +6.301           0.000          +0.176          +6.168           0.000          +0.166
shift  fast_1p32V_m40C  min RC      +6.950           0.000          +0.085          +6.855           0.000          +0.069
=====  ===============  ==========  ===============  =============  ==============  ===============  =============  ==============

============================  =====================  =======================  =====================  =======================
figure                        nbis-reva scenario     nbis-reva worst          nbis-revb scenario     nbis-revb worst
============================  =====================  =======================  =====================  =======================
setup slack (ns)              func slow              +0.549                   func slow              +0.679
hold slack (ns)               func fast, shift fast  +0.085                   func fast, shift fast  +0.069
slew                          func slow, shift slow  0.3465 of 0.5952 ns      func slow, shift slow  0.3222 of 0.5952 ns
capacitance                   func slow, shift slow  11.19 of 64 fF           func slow, shift slow  260.7 of 300 fF
input port setup slack (ns)   func slow              +1.930                   func slow              +1.912
output port setup slack (ns)  func slow              +2.412                   func slow              +2.926
port hold slack (ns)          func fast, shift fast  +0.085                   func fast, shift fast  +0.069
port register skew (ns)       func slow              0.054 of 0.5 (core_clk)  func slow              0.036 of 0.5 (core_clk)
============================  =====================  =======================  =====================  =======================

=========  =====  ==============  ==================  ====================  ==============  ==================  ====================
scenario   check  nbis-reva flow  nbis-reva sign-off  nbis-reva difference  nbis-revb flow  nbis-revb sign-off  nbis-revb difference
=========  =====  ==============  ==================  ====================  ==============  ==================  ====================
func slow  setup  +0.611          +0.549              +0.062                +0.904          +0.679              +0.225
func slow  hold   +0.196          +0.229              -0.033                +0.216          +0.255              -0.039
func fast  setup  +3.273          +3.278              -0.005                +3.258          +3.300              -0.042
func fast  hold   +0.096          +0.085              +0.011                +0.094          +0.069              +0.025
=========  =====  ==============  ==================  ====================  ==============  ==================  ====================

Largest difference: +0.225 ns (nbis-revb func slow setup), flow less sign-off.

==========  =====  ===============  ====================  =====================  ===============  ====================  =====================
left out    check  nbis-reva owned  nbis-reva below kept  nbis-reva least slack  nbis-revb owned  nbis-revb below kept  nbis-revb least slack
==========  =====  ===============  ====================  =====================  ===============  ====================  =====================
func typ    setup  0                none                  none                   0                none                  none
func typ    hold   0                none                  none                   0                none                  none
shift slow  setup  0                none                  none                   0                none                  none
shift slow  hold   0                none                  none                   0                none                  none
shift typ   setup  0                none                  none                   0                none                  none
shift typ   hold   0                none                  none                   0                none                  none
shift fast  setup  0                none                  none                   0                none                  none
shift fast  hold   0                none                  none                   0                none                  none
==========  =====  ===============  ====================  =====================  ===============  ====================  =====================

Setup binds at func slow in both revisions, hold at the fast corner, where
func and shift tie because the hold paths and clocks are the same in both
modes. Slew and load bind at the slow corner. The worst slew is at a memory
address pin in both revisions (0.347 of 0.595 ns at ``u_cir2`` in A, 0.322 at
``u_psd`` in B). The worst load is a memory read-data pin in A (11.2 of 64 fF
at ``u_cir1``) and a gate that drives 260.7 of 300 fF in B. The port budgets bind at func slow for setup and at
the fast corner for hold, on ``adc_data[32]`` in A and ``scan_in[5]`` in B.

The flow repairs against a pruned set: functional mode alone, at the slow
and fast corners. Every layout stage reads ``constraints/func.sdc``, which
``flow/flow.mk`` passes as ``SDC``. Placement repairs at the slow corner
alone. ``flow/corners.tcl`` defines the corners slow and fast, and the clock
tree, routing and finishing stages load both and report both, while
``flow/cts.tcl`` and ``flow/route.tcl`` repair setup and hold against both.
Wires are estimated from placement and then from the global routes, and after
detailed routing the flow extracts them with the nominal rules at both
corners. Shift mode, the typical corner and the scaling of RC by corner are
left out.

The third table holds the flow's final report (``final.metrics``) against
sign-off on the same scenarios. The largest difference, 0.225 ns at func slow
setup in revision B, is the tolerance that the pruned set keeps (0.062 ns in
revision A). The flow reads slow-corner setup that much better than sign-off,
because it extracts nominal RC where sign-off takes max RC, so setup must be
closed in the flow with at least 0.225 ns in hand. It reads fast-corner hold
0.011 ns (A) and 0.025 ns (B) better than sign-off, which the flow's hold
repair margin of 0.1 ns covers, and slow-corner hold 0.033 and 0.039 ns
worse.

The last table compares each scenario that the flow leaves out with the kept
ones endpoint by endpoint. An endpoint counts as owned by a left-out scenario
where its slack lies more than 1 ps below the least slack of func slow and
func fast at that endpoint. No left-out scenario owns an endpoint in either
revision, for setup or for hold, so each is dominated at every endpoint and
none needs the tolerance. Shift setup has 4.7 ns or more in hand because its
period is 40 ns, and at no endpoint is the typical corner worse than both
the slow and the fast one. The test is the endpoint ownership of *Dominant Corner
Analysis* applied as in *Pruning Scenarios* (both in the DenseChip static
timing course, part *Multi-Corner Multi-Mode Signoff*, section *Corner and
Mode Matrix Design*), where a scenario is one mode at one corner with its own
parasitics, as *What is a scenario in multi-corner, multi-mode analysis?*
(PDVerse STA Mentor Guide) defines it. Sign-off still runs every scenario.

Scan
----

Every flop is swapped for its scan twin after the floorplan
(``sg13g2_dfrbpq_1`` to ``sg13g2_sdfrbpq_1``, 4,471 flops, and
``sg13g2_dfrbpq_2`` to ``sg13g2_sdfrbpq_2``, 94), with its SCE on
``scan_en``.
The chains are stitched by location after global placement, so that no chain
mixes clocks:

========  ==========  ================================
chain     clock       flops
========  ==========  ================================
0 to 6    core_clk    4,195 in all, 599 or 600 each
7         fab_clk     370
========  ==========  ================================

Chain k runs from ``scan_in[k]`` to ``scan_out[k]`` at the south-east pins.
In shift both clock ports carry the 25 MHz tester clock, and ``scan_mode``
bypasses the reset synchronizers, so the tester holds ``core_rst_n`` and
``fab_rst_n`` steady while it shifts. A load of 600 flops takes 24 us.
``scan_en`` reaches every scan flop through a buffer tree. All 4,565 flops are
scan flops, and the floorplan check traces every chain from its input to its
output in both revisions.

Revisions
---------

Both revisions start from the same frozen netlist.

==========================  ==============================  ===========================
item                        revision A                      revision B
==========================  ==============================  ===========================
die                         2,640 x 880 um                  2,640 x 827.08 um
core less memories          1.370 mm2                       1.231 mm2
utilization target          50%                             about 55%
utilization after routing   50.5%                           56.3%
north row                   y 678.06 (``u_snap``),          y 625.14, 679.51 (down
                            732.43 (FFT banks)              52.92 um, 14 rows)
south row                   as listed                       unchanged
channel under FFT banks     367.15 um                       314.23 um
west and east pins          as listed                       y less 52.92 um
north pins                  y 880                           y 827.08, same x
south pins                  y 0                             y 0, same x and order
TopMetal1 straps            x 115.68 + 302.4 k um, VSS      same x
                            first
TopMetal2 straps            9 VSS, 8 VDD                    8 per net
==========================  ==============================  ===========================

The memories may move in revision B, and only the north row does, by whole
rows, to stay flush with the lower north core edge. The supply straps count
from the south core edge in both revisions, so they do not keep their place
against the north-west corner.

ECO of release 1.1
------------------

Release 1.1 adds the ``cir_saturated`` flag as an ECO on the routed databases
of release 1.0. The frozen RTL, netlist and flow stay as they are, so ``make``
still rebuilds release 1.0, and ``make eco-layout VARIANT=reva`` (or
``revb``) then patches a copy of that revision's final database under
``build/eco/layout/<revision>``. The steps are:

1. Synthesis of the patched RTL (``make eco-synth``), with the frozen
   synthesis script.
2. A connectivity dump of the release database and of the new netlist
   (``flow/eco_dump.tcl``).
3. The patch (``scripts/eco_patch.py``). Both netlists are simulated with
   65,536 random patterns from their registers, memory outputs and inputs,
   so every net has a signature. A register input or output port whose
   signature differs is changed, and a register that the database lacks is
   new. Each changed input is rebuilt from the new netlist's cells, copied
   only until a net reaches a signature that the database already carries.
   The copy then takes a database net, never a port net, and keeps it within
   the fanout limit of 8, or adds a buffer that takes over one load of a
   full net. New registers become scan flops and join the chain of their
   clock ahead of the nearest flop of that chain, and the chain list is
   written anew.
4. The ECO stage (``flow/eco.tcl``). It removes the fill, starts an
   incremental global route, applies the patch and removes the logic that the
   change leaves without loads. Each new register is placed at the logic that
   drives it, and the new cells are legalized with every other cell locked.
   With every start cell and net held dont_touch, the new nets are repaired
   for slew, load and timing. The wires of every net whose pins changed are
   removed, the incremental global route gives them new guides, and the
   detailed router routes them. Antennas are checked, and repaired with
   diodes only if needed.
5. The flow's own finishing stage (fill, extraction, final timing), the GDS
   and the picture, then ``make eco-checks``, ``make eco-handoff``, ``make
   eco-compare-views``, ``make eco-clock-report`` and ``make eco-density``.

The patch is found by simulation, not by proof. Sign-off's ``equiv`` check
then proves the ECO netlist equal to the synthesized patched RTL, and its
``frozen`` check holds ports, pins, pin order, outline, placement and clock
tree to release 1.0, with the new registers and the removed gates listed in
``signoff/nbis_eco.toml``.

==============================  ===============  ===============
figure (ECO stage)              revision A       revision B
==============================  ===============  ===============
registers added                 10               10
gates added (cir_accum, cdc,    33, 8, 16        33, 8, 16
regs)
fanout buffers added            0                2
cells removed                   6                6
cells moved or resized          0                0
nets routed again               163              157
router and antenna violations   0 and 0          0 and 0
cells after the ECO (flow)      48,761           48,533
setup, slow corner (flow)       +0.611 ns        +0.904 ns
==============================  ===============  ===============

The six removed gates are those of the old ``irq`` and ``ahb_hrdata[6]``
cones in ``u_regs``. The size of the patch depends on how synthesis maps the
patched RTL: the unchanged units can come out mapped differently, and the
copy reaches deeper into the lane adders where the new netlist's nets have no
counterpart. Over the three versions of the change that were laid out, the
patch added 49 to 77 cells. The stage takes about 10 s of router time on
each revision, most of it in the detailed route.

Results
-------

Slacks are in ns, on extracted wires after routing, with 5% OCV. The flow's
figures are its own final reports, with nominal extraction at both corners.
Sign-off's figures come from the whole sign-off runs ``nbis-reva`` and
``nbis-revb`` of clean_signoff, over every mode and corner with its own
extraction (see *Scenarios*), and their verdicts are in ``runs/signoff.csv``.
The own checks ran in the same ``make signoff``. Each layout took about 2
minutes from the netlist to GDS at 6 threads.

=================================  ============  ============
figure                             revision A    revision B
=================================  ============  ============
cells after routing                48,710        48,480
standard-cell area after routing   692,185 um2   693,099 um2
utilization after placement        49.5%         54.9%
utilization after routing          50.5%         56.3%
global-route overflow, first       0             0
route (edges)
global-route overflow, before      0             0
detailed routing (edges)
router violations                  0             0
setup, slow (flow)                 +0.611        +0.904
hold, slow (flow)                  +0.196        +0.216
setup, fast (flow)                 +3.273        +3.258
hold, fast (flow)                  +0.096        +0.094
setup, every scenario (sign-off)   +0.549        +0.679
hold, every scenario (sign-off)    +0.085        +0.069
static IR drop, VDD (sign-off)     6.41 mV       6.22 mV
                                   (0.53%)       (0.52%)
static IR drop, VSS (sign-off)     4.27 mV       4.93 mV
                                   (0.36%)       (0.41%)
power on the workload (sign-off)   57.96 mW      58.12 mW
DRC markers, main and extra rules  0             0
LVS                                pass          pass
whole sign-off run                 ``SIGNOFF     ``SIGNOFF
                                   PASS``        PASS``
floorplan check                    9 passed      10 passed
scan shift simulation              8 of 8        8 of 8
                                   chains        chains
reset simulation                   2 passed      2 passed
clock report, slow and fast        17 passed     17 passed
                                   each          each
cell growth                        passed        passed
=================================  ============  ============

The worst setup path of revision A in the flow runs from the step size of
the notch into the register that holds the sum of the new amplitude's parts
for the lane products, and that of revision B into a lane product of the
canceller. Sign-off's worst setup paths end at the same registers of the
canceller, from the step size (``mu_symbol[3]``) into ``sum[15]`` in A and
from ``sum[13]`` into a lane product (``rounded_im[8]``) in B.

The first whole sign-off run, on the revision A layout of outline_50, gave
setup +0.875 ns and hold +0.084 ns over every mode and corner, DRC with 0
markers and LVS passed with the memories as black boxes. Its one failure, the
read-data pin load, is fixed in capture_flops. The layouts of limit_margins,
on the synth-1 netlist and the first power grid, were signed off with setup
+0.718 and +0.836 ns and hold +0.109 and +0.087 ns (run record *Sign-off of
both revisions*).

Release 1.2
-----------

Release 1.2 is a new layout of release 1.1's function, from synthesis of the
patched RTL (the frozen ``rtl/`` with the patches of ``eco/``) to GDS, in the
same two outlines. It replaces release 1.1 at the chip with the same ports,
pin shapes, pin order and outline. Its changes are settings of a flow variant
of their own (``flow/release_1_2.tcl``), chosen by ``RELEASE=1.2`` on make's
command line, so that the flow without it still rebuilds releases 1.0 and 1.1
to the checkpoint sums of their release runs. Each change below gives its
basis, from the cell growth record and the whole sign-off runs of release 1.1
(run eco_bench), and the figure that it was expected to reach. The plan was
reviewed before the first run (:doc:`design_review`, *Sixth review*), and the
rows that changed it are named where they apply.

Tie sharing
~~~~~~~~~~~

Release 1.1 gives every tied pin its own tie cell, 4,197 in revision A and
4,198 in revision B (2,224 on the resets of flops without one, 1,969 or 1,970
on memory pins and 4 others), at 7.26 um2 each, about 30,500 um2. In release
1.2 the per-pin ties are still made before global placement, so that each one
is placed beside its load, and are merged once the placement is legal and
improved. A load that has no tie yet starts a group, and the nearest free
loads of the same tie value join until the group has 8 (the cells' fanout
limit). Loads join within 30 um of the first one, or 20 um along a memory's
pin edge, where no two pins of a group may lie closer than 2 um. The tie of
the load nearest the group's median is kept and moved to the median, and a
load farther than 52 um from there is left to a later group. The 2 um rule
came from the first whole sign-off runs: the router had joined neighbouring
pins of one tie net with Metal2 just inside the edge of the upper CIR banks,
where the nearest track runs 0.1 um below the pins, and the kit's deck found
25 (A) and 35 (B) notches against the pin shapes (rule M2.b). With the rule
it finds none. A tie among the read-data capture cells keeps its place in their rows.
The shared ties are then held (dont_touch), because later repairs would give
each load its own tie again, and legalized with the capture cells fixed.

The placement stage fails if a tie drives more than 8 pins or stands more
than 60 um from a load. The bound was 45 um in the plan (review row W1). A
memory pin's tie must stand beyond the 15 um keep-out and the four capture
rows, about 31 um from the pin edge, so groups along a memory edge reach
47 um. The same grouping on release 1.1's revision B gave 822 ties in the
plan's trial. The flow makes 1,242 (A) and 1,193 (B) shared ties, besides
the spare clusters' own 168 and 150, so 2,955 (A) and 3,005 (B) tie cells
and about 21,500 um2 go. A shared tie holds only pins that never
switch (resets held inactive, the D input of the reset synchronizers' first
stage and memory test and delay pins), so neither scan shift nor capture
sees it.

Spare cells
~~~~~~~~~~~

Spare cells stand in clusters at the nodes of a grid of 201.6 um (420 sites)
by 151.2 um (40 rows), counted from half a pitch inside the core's south-west
corner. A cluster takes one stretch of a row, and a node whose nearest stretch
lies on a memory, its keep-out or the read-data capture rows beyond it (four
rows and one more) takes the nearest free stretch within half a pitch in both
directions (review row W2). A node with none is left out. The grid gives 56
clusters in revision A and 50 in revision B. The farthest point of the rows
from a cluster's centre lies 289.7 um (A) and 286.0 um (B) away (Manhattan),
at the far end of the 50 um slot between ``u_snap`` and ``u_fft0``, and the
floorplan check holds it to 300 um.

The mix follows what release 1.1's change took (57 cells: 10 flops, 22 NAND,
NOR and AND-OR gates, 7 XOR and XNOR, 2 inverters and 16 others), with a
second buffer and a tie-high added after review (row W3). Every cluster
holds the cells below in one row, 42.72 um long, with places fixed and named
``spare_cC_rR_KIND`` by their grid column and row.

==================  ==================  =====================================
cell (KIND)         master              inputs
==================  ==================  =====================================
inverters (inv0,    ``sg13g2_inv_2``    A low
inv1)
NAND2 (nand2)       ``sg13g2_nand2_1``  A, B low
NOR2 (nor2)         ``sg13g2_nor2_1``   A, B low
2:1 mux (mux2)      ``sg13g2_mux2_1``   A0, A1, S low
XOR2 (xor2)         ``sg13g2_xor2_1``   A, B low
buffers (buf0,      ``sg13g2_buf_4``    A low
buf1)
flop (flop)         ``sg13g2_dfrbpq_1`` D low, RESET_B low, CLK on
                                        ``core_clk``
tie-high (high)     ``sg13g2_tiehi``    output open, for a change to use
ties (tie0, tie1)   ``sg13g2_tielo``    drive the inputs above, 8 and 7
==================  ==================  =====================================

A cluster covers 161.5 um2, so the spares take 9,043 um2 in revision A and
8,074 um2 in revision B (0.66 points of B's utilization). A buffer drives one
grid pitch of wire, about 40 fF, with a slew under 0.25 ns at the slow
corner. Every output but the ties' is left open.

The spare flops are clocked from the ``core_clk`` register tree. Its leaves
already drive 8 pins each, the fanout limit, so a metal-only change can't
hang a new flop on them, and a flop that stands clocked and balanced with the
other registers needs no tree change. Held in reset by its tied ``RESET_B``,
the flop reads 0 from power-up, takes no part in reset or scan, and is in no
chain, so scan shift and the four-state reset simulation see only a constant.
A change that uses it moves ``RESET_B`` to the cluster's tie-high or to a
reset net. The spare flop is not a scan flop, so a change that uses it leaves
that flop outside the chains (row W5 asked for a scan flop, which would add
813 um2 in A, and was not taken).

Area recovery
~~~~~~~~~~~~~

In release 1.1, setup repair left 672 buffers (4,407 um2) and 492 rebuilt
gates (4,844 um2) in revision A, and the final setup slack is +0.549 ns
(A) and +0.679 ns (B) at the slow corner in ``func``. Release 1.2 recovers
area at the global route stage, after hold repair, with
``repair_timing -recover_power 100`` and a setup margin of 0.45 ns. It may
size any cell down and remove the buffers of setup repair on paths with
slack above the margin. The clock trees, the memory clock branch and its
delay chain, the ties and the spares are not changed, and the hold cells and
the drivers of memory inputs are held through it, because they carry the
memories' hold (row W8). Hold repair runs again afterwards within the same
setup margin. Recovery took 2,061 um2 (A) and 3,993 um2 (B), less than the
plan's 5,000 to 10,000 um2, because the 1.2 ns slew limit below keeps it off
the drivers of long nets.

Routing moves some long nets far from their global routes (the worst path of
revision B read +0.57 ns at global route and -0.48 ns after routing), so a
repair stage on the routed layout (``5_2_eco``) repairs setup to 0.45 ns and
hold to 0.05 ns on extracted wires, and the finishing stage starts from it.
Sign-off holds the setup slack at the slow corner in ``func`` to at least
+0.2 ns as a goal (row W7).

The first whole sign-off run of revision B still failed: -0.018 ns of setup
and two pins at 2.6 ns of slew against the library's 2.507 ns, where the flow
read +0.500 ns and no slew over the limit. Both were long nets that recovery
had left on weak drivers (an ``sg13g2_inv_1`` into 191 fF), where sign-off's
12% more capacitance at the slow corner counts most. Against release 1.1,
revision B had 75 pins over 1.5 ns of slew instead of none. From global
routing on, the release 1.2 flow therefore holds every edge to 1.2 ns, which
release 1.1 met on all but 41 pins. Recovery then leaves those drivers alone
and the repairs buffer the long nets, and sign-off's setup slack reads
+0.332 ns (A) and +0.268 ns (B).

Clock spread
~~~~~~~~~~~~

The register tree was built with a skew limit of 0.15 ns, which the tree
builder reads as the limit on its own skew and on what routing may add. In
release 1.0, revision A's tree stood at 61 ps after the tree stage and its
register clock pins spread over 0.105 ns after routing (0.037 and 0.088 ns
in B). Release 1.2 builds the tree with a limit of 0.08 ns. That gave 39 ps
(A) and 68 ps (B) after the tree, but routing still added 40 to 60 ps, and
revision B came to 0.127 ns. The global routes showed it before the detailed
route: the upper levels of the tree run on Metal4 and Metal5, and the
branches far from the clock pin (east of x 2,100 um) arrive 0.05 ns before
the rest. A balance of the tree on global routes did not hold after detailed
routing, and the clock wire values of the tree stage and the non-default
rules of the tree changed nothing.

The routed repair stage therefore balances the register tree on the
extracted wires, with the memory clock pins off the tree for the balance,
because their designed lead would count as skew, and routes the memory clock
nets to their pins again. The balance moves the register mean and with it
the memory lead (to 0.986 ns in B), so one cell of the delay chain is then
removed or swapped for a delay cell of the same width, the change that brings
the lead nearest 0.90 ns, and only its nets are routed again. The clock
report fails a register spread above 0.10 ns at the slow corner, and sign-off
holds its clock skew to 0.10 ns as a goal. The memory lead keeps its window
of 0.8 to 1.0 ns at every memory clock pin (row W10).

The first whole sign-off runs then read the register clock skew at 0.104 ns
(A) and 0.107 ns (B), where the clock report read 0.082 and 0.080 ns. The
flow's database holds every via at a tenth of the technology LEF's
resistance (2 ohm for Via1 to Via4 against 20), because the platform's wire
values set it so, and the views had scaled only the capacitance for the slow
corner. The clock report, run on sign-off's own extraction, read 0.104 ns in
A as sign-off did. From release 1.2 the routed repair stage, the finishing
stage and the views extract with the LEF's via resistance, and the repair and
finishing stages time the slow corner with 12% more capacitance and the fast
corner with 12% less, as sign-off reads this kit's one extraction model. The
estimates before routing keep the platform's values, because with the LEF's
values there revision B's tree came out no better (0.092 ns in the flow), and
a tighter limit on the routed balance (0.05 ns) stopped at the same 89 ps.

Power grid at the core edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The TopMetal1 straps lie at x 115.68 + 302.4 k um (VSS) and 266.88 +
302.4 k um (VDD), so the first VDD strap is 256.8 um from the west core edge
and the last one 246.2 um from the east core edge. Half a strap pitch is
151.2 um. Release 1.2 adds one VDD strap 50.4 um inside each core edge (x
60.48 and 2,579.52 um), with the same width and via stacks. Every row within
half a pitch of either core edge then lies within 100.8 um of a VDD strap and
105.6 um of a VSS strap, and the floorplan check holds both to 151.2 um (row
W11). Over the whole core, two places stay farther, as in release 1.0:
straps that end over a memory leave the south-east corner rows 171.4 um from
VDD and the two top rows east of ``u_fft1`` 223.7 um from VSS. The new
straps are TopMetal1 obstructions of the abstract that release 1.1 did not
have (row W12, see :doc:`integration`).

In release 1.1 the worst VDD drop lay at the west edge (6.41 mV in A, 6.22 mV
in B), against at most 4.3 mV (A) and 5.1 mV (B) of VDD and 4.3 mV (A) and
4.9 mV (B) of VSS anywhere from x 400 to 2,200 um. With the edge straps the
worst drop was expected at about 4.3 mV (0.36%) in A and 5.1 mV (0.43%) in B.

Results
~~~~~~~

The figures come from the whole sign-off runs of run r12_record and the
project's own checks on the same layouts (run record *Release 1.2*).

==================================  ===================  ===================
figure, expected / measured         revision A           revision B
==================================  ===================  ===================
ties (release 1.1: 4,197, 4,198)    about 820 / 1,242    about 820 / 1,193
spare clusters, area um2            56, 7,824 /          50, 6,985 /
                                    56, 9,043            50, 8,074
standard-cell area after routing    about 670,000 /      about 670,000 /
                                    680,202 um2          675,869 um2
utilization after routing           about 49% / 49.7%    about 55% / 54.9%
register spread, slow               0.085 to 0.095 /     0.085 to 0.095 /
                                    0.088 ns             0.099 ns
setup, slow, ``func`` (sign-off)    at least +0.3 /      at least +0.3 /
                                    +0.389 ns            +0.304 ns
static IR drop                      about 0.36% / 0.38%  about 0.43% / 0.40%
power on the workload               about 58.0 /         about 58.2 /
                                    58.34 mW             57.63 mW
==================================  ===================  ===================

Revision B ends at 54.9%, under the 55.5% target. Revision A's power is over
release 1.1's by 0.29 mW, and the 56 clocked spare flops take 0.375 mW of it,
where the plan had estimated 0.1 to 0.2 mW. Revision B's register skew reads
0.106 ns in sign-off, over the budget. Both stay open.

Metal-only changes
~~~~~~~~~~~~~~~~~~

``make spare-trial VARIANT=reva`` (or ``revb``) makes a trial metal-only
change on a copy of the routed database: a cluster's mux goes in front of a
register's D input, the old D net also drives the spare flop, the flop's Q
goes to the mux's other input, the select stays on its tie, and the flop's
``RESET_B`` moves to the cluster's tie-high. No cell moves, so the change
routes clean in seconds. It costs setup at the slow corner, and hold at the
fast corner only improves. On the final release 1.2 layouts, with the
cluster 116 (A) and 73 um (B) from the register, the path into the register
lost 0.50 and 0.33 ns, and with a cluster 252 (A) and 300 um (B) away 0.87
and 0.82 ns. Most of that is the mux itself (0.25 to 0.47 ns), and the rest
is the old driver, which now also drives the wire to the cluster. A path
that may need such a change should therefore keep about 0.9 ns of slow setup
if its nearest free cluster can be 300 um away, and about 0.5 ns if one
stands within about 100 um. A path left at the 0.45 ns recovery margin can take the
change only from a nearby cluster. The spares serve small changes, about one flop
and a few gates at a place. A change the size of release 1.1's, with ten
flops in three units, and any change on ``fab_clk`` still need the base
layers (row W4).


Release 1.3
-----------

Release 1.3 adds ``STATUS`` bit 7, ``cir_count_unaligned`` (:doc:`interface`,
*Register map*), to both release 1.2 layouts by a metal-only change: two
spare cells of one cluster are wired in, and no cell is added, removed, moved
or resized. The change starts from release 1.2's final database of each
revision, which must carry the checkpoint sum of release 1.2's run
(``runs/release_1_2.md5``), and runs under ``build/release_1_3`` with release
1.2's flow settings, so the flow without it still rebuilds releases 1.0 to
1.2. The RTL gets the same bit from its own patch set (``release_1_3/``),
applied after release 1.1's, and the equivalence check of each final netlist
is against that RTL resynthesized.

This plan was written before the layouts of record were made. Trial layouts
of the same change, by the same scripts, had been made in an earlier session
before the plan existed, so for those the order was missed; the figures below
come from the release 1.2 database and the spare trial, not from them.

The logic
~~~~~~~~~

In release 1.2, bit 7 of the read data reads 0 at the ``STATUS`` address,
since ``status_word`` has no bit 7. The change puts a 2:1 mux in front of
the output buffer of ``ahb_hrdata[7]``::

    read_bit7 = status_read ? cir_count_unaligned : old bit 7     spare mux2

where ``status_read`` is the existing decode of ``data_addr == 0x003`` (the
registered data-phase address). Everywhere but ``STATUS`` the mux passes the
old bit; at ``STATUS`` the old bit is 0, so the mux gives the flag.

``CIR_SYMBOLS.count[5:0]`` resets to 1 and the kit's scan flop has only a
clear, so synthesis stores those bits inverted: the count registers' output
nets carry ``~count[0]`` and ``~count[1]``, and an inverter follows each of
them. The flag ``~(count[0] & count[1])`` is therefore the OR of the two
register nets, made from a spare NOR2 and a spare inverter::

    cir_count_aligned   = ~(q0 | q1)                              spare NOR2
    cir_count_unaligned = ~cir_count_aligned                      spare inverter

The plan first took the register nets as the bits and made the flag from
one NAND2. That gives ``count[0] | count[1]``: bit 7 would read 1 after every
fabric reset and for a count of 63, and 0 for a count of 64 (review row X1).
A NAND2 of the existing inverters' outputs would be right too, but one of
them has wire on Metal5 in revision A.

The planning script (``scripts/spare_eco.py``) finds each net by its
function, not its name. It evaluates the netlist of the routed database over
every combination of the ten address bits and the two count registers, with
every other source random. It tells whether each count register holds its
bit or its inverse from the read-back of ``CIR_SYMBOLS`` (read-data bits 0 and
1 at its address), and requires the register's reset value to say the same.
It finds the nets that equal the ``STATUS`` decode, checks that the read-data
net in front of the buffer is 0 wherever the decode is 1, and evaluates the
chosen spares from their Liberty functions: the flag must equal
``~&count[1:0]`` on the register values, and the mux output the old bit OR'd
with the flag at the ``STATUS`` address. It refuses a decode or count net
already at the fanout limit of 8. ``make spare-eco-fault`` runs it with the
register nets taken as the bits, the plan of row X1, and it must fail on the
flag.

Nets cut and made
~~~~~~~~~~~~~~~~~

Net names are those of each revision's routed database. The decode and
count nets come from synthesis and are the same in both; the read-data net
and its output buffer come from the flow's port buffering and differ.

======================================  ==========================  ==========================
net                                     revision A                  revision B
======================================  ==========================  ==========================
read-data bit 7, cut at the buffer      ``net9751`` (into           ``net9690`` (into
                                        ``output9751``)             ``output9690``)
``STATUS`` decode, gains mux S          ``u_regs._0067_``           ``u_regs._0067_``
``~count[0]``, gains NOR2 A             ``u_regs._0005_``           ``u_regs._0005_``
``~count[1]``, gains NOR2 B             ``u_regs._0006_``           ``u_regs._0006_``
new: NOR2 Y to the inverter's A         ``u_regs.cir_count_aligned``
new: inverter Y to mux A1               ``u_regs.cir_count_unaligned``
new: mux X to the buffer's A            ``u_regs.read_bit7``
======================================  ==========================  ==========================

The old read-data net keeps its driver, loses the buffer and gains the mux's
A0. The buffer stays where it is and keeps its output net to the port. The
mux's A0, A1 and S, the NOR2's A and B and the inverter's A leave their
cluster's tie nets; the two tie cells stay and keep the cluster's other
spares' inputs, so the freed ties only lose loads (8 and 7 loads before, 4
and 5 after, by the review's count).

Spares used
~~~~~~~~~~~

The script takes the cluster with a free NOR2, inverter and mux2 whose pins
are nearest, summed, to the buffer, the old bit's driver, the decode's
driver and the two count registers, with the three spares chained.
Distances are Manhattan, from the mux (cell origins), on the release 1.2
databases, as the script's plan report gives them. The touched nets before
the change are the four above and the two tie nets of the cluster; none had
wire on Via4 or above.

============================  ======================  ======================
                              revision A              revision B
============================  ======================  ======================
cluster                       ``spare_c12_r05``       ``spare_c12_r04``
cells                         ``_nor2``, ``_inv0``,   ``_nor2``, ``_inv0``,
                              ``_mux2``               ``_mux2``
to the output buffer          18.1 um                 100.8 um
to the old bit's driver       14.7 um                 82.7 um
to the decode's driver        59.5 um                 153.1 um
to the count registers        128.5 and 169.0 um      158.0 and 145.1 um
============================  ======================  ======================

Layers
~~~~~~

The touched nets' wires are removed and routed again incrementally, with
the rest of the routing fixed. The change may alter Metal1 to Metal4 and
Via1 to Via3 only; Via4, Metal5 and the TopMetal layers, with the power grid
on them, must stay as they were. The planning script therefore refuses a
touched net that had wire on Via4 or above before the change, and the new
routes are held to Metal4 and below. Three checks hold it afterwards: the
route comparison of the DEFs (``scripts/route_changes.py``), sign-off's
``[frozen]`` section with Via4 to TopMetal2 under ``layers``, and the mask
comparison of the release 1.2 and 1.3 GDS, layer by layer
(``make r13-masks``), which fails on any change outside those seven layers.
The clusters hold no diode, so an antenna fault on a new branch (the longest,
to ``count[1]`` in A, is about 170 um) can only be repaired by rewiring, with
a jump to Metal4 near the gate; sign-off's antenna check judges it (row X4).
Any repair is by rewiring only.

Expected cost
~~~~~~~~~~~~~

The new paths run from the ``fab_clk`` address and count registers through
the decode or the NOR2 and inverter, the mux and the output buffer to
``ahb_hrdata[7]``. Port delays count from the mean ``fab_clk`` register
arrival, so with 6.5 ns outside the block and 0.39 ns of setup uncertainty
the block has 13.0208 - 6.5 - 0.39 = 6.13 ns (:doc:`integration`, *Port
budgets*). In release 1.2 the slowest path to ``ahb_hrdata[7]`` has +2.974 ns
(A) and +3.266 ns (B) at the slow corner in the flow's final report. The old
bit's paths gain the mux and the wire to it. In the spare trial a mux and its
wire cost 0.33 to 0.50 ns at the slow corner with a cluster 73 to 116 um
away, and 0.82 to 0.87 ns at about 250 to 300 um; the mux alone took 0.25 to
0.47 ns. The review's estimate from the Liberty tables is 0.26 ns in A and
0.40 to 0.50 ns in B, so bit 7 should keep about +2.7 ns in both, and the
paths from the count registers, with two gates more but no decode, about
+4.9 ns.

The touched nets gain wire and one input each. In revision B the decode's
driver, an ``sg13g2_nor3_1``, gains about 150 um: its load rises from about
25 fF to 55 to 62 fF at the slow corner, its rising delay from 0.54 to about
1.0 ns and its rising slew from 0.54 to 1.1 to 1.23 ns, by the review's
estimate. In A the slew is about 0.8 ns. The count registers' clock-to-output
grows from about 0.37 to 0.48 ns. The decode also feeds the read of
``STATUS`` bits 1, 3 and 6 and the interrupt clear decodes, which keep about
2.9 ns. Sign-off holds every pin to the library's limit (2.507 ns at the slow
corner). The release 1.2 flow's own 1.2 ns edge bound, which a change made by
rewiring cannot meet by sizing, is reported for the touched nets but not
enforced (row X2).

Hold at the fast corner can only improve on the old paths, since the mux adds
delay. The new paths end on a port with no minimum delay outside the block,
and port delays count from the mean register clock arrival, so their hold is
the launching register's offset from the mean, its clock-to-output and the
gates to the port, less 0.05 ns of hold uncertainty: about +0.37 ns.

Neither spare is a flop, so scan chains, shift timing and the clock tree do
not change. The count nets are links of the scan chains, and the longer wire
only delays them, which helps hold in shift. In the four-state reset
simulation both count registers clear, the NOR2 reads 1 and the inverter 0,
and the mux passes a known value; bit 7 reads 0 after a fabric reset because
the registers hold the inverse of 63's low bits. The three cells were placed
and tied in release 1.2, so their leakage is already counted; they switch
only when ``CIR_SYMBOLS`` is written or the read address changes, a few
microwatts on the workload, so power and IR drop are expected to stay at
release 1.2's.

Views
~~~~~

The net from the output buffer to the port does not change, so the pin file
and the LEF abstract are expected to stay as in release 1.2. The netlist,
parasitics, GDS and timing models change, and the slow ``ahb_hrdata[7]`` arc
grows by about 0.26 ns (A) and 0.4 to 0.5 ns (B) (row X5). The views are
compared with release 1.2's by ``make r13-compare-views``.

Results
~~~~~~~

The figures come from the whole sign-off runs of run r13_record and the
project's own checks on the same layouts (run record *Release 1.3*). Both
revisions are as planned: the three spares of the table above, the nets of
the net table, and nothing else but one neighbour in revision A.

==================================  ======================  ======================
figure                              revision A              revision B
==================================  ======================  ======================
cells added, removed, moved,        0, 0, 0, 0              0, 0, 0, 0
resized (sign-off)
nets routed again                   10                      9
wire added                          +336.4 um               +542.3 um
masks changed                       Metal2 to Metal4,       Metal2 to Metal4,
                                    Via1 to Via3            Via1 to Via3
new logic, slow setup, ``func``     +2.800 ns (mux),        +2.860 ns (mux),
                                    +4.964 ns (NOR2)        +4.858 ns (NOR2)
new logic, fast hold, ``func``      +0.304 ns               +0.334 ns
decode slew, slow                   0.766 ns                1.016 ns
design slow setup, ``func``         +0.389 ns, as 1.2       +0.304 ns, as 1.2
design fast hold                    +0.069 ns, as 1.2       +0.097 ns (1.2:
                                                            +0.0967)
==================================  ======================  ======================

The cost came in under the plan's estimate. The mux path of bit 7 was the
slowest path to ``ahb_hrdata[7]`` in both revisions, and its slack fell from
the +2.974 ns (A) and +3.266 ns (B) of release 1.2's flow report to +2.800
and +2.860 ns, a loss of 0.17 and 0.41 ns against the estimated 0.26 and 0.40
to 0.50 ns. The new paths' hold at the fast corner is +0.304 and +0.334 ns,
against the estimated +0.37 ns. The decode's slew in B stayed under the flow's
1.2 ns bound (row X2).

In revision A the detailed router moved one wire of a neighbouring net,
``_0460_``, on Metal2 (+0.97 um) to clear the spacing of the new routes. No
other net outside the touched nets changed.

The first route of the change, with the design's layers open to Metal5, put
66 um of Metal5 and two Via4 cuts on ``u_regs._0005_`` in A, and Metal5 on
the count and decode nets in B, though the global route had kept their
guides on Metal1 to Metal4. Limiting the whole detailed route to Metal4
instead made the router route anew the 4,655 nets that have wire above it.
The route step now gives the touched nets alone the layers Metal2 to Metal4,
and the router then keeps to them.

Release 1.4
-----------

Release 1.4 lays out release 1.3's function anew in both outlines with clock
gates in front of the register groups that load rarely, to cut the power on
the workload. At the chip it replaces release 1.3 as a drop-in: the ports,
pins, pin order, outline, registers and function are release 1.3's, cycle for
cycle. The RTL change is a patch set of its own (``release_1_4/``), applied
after release 1.1's and release 1.3's, and the layouts are made by the flow
variant ``RELEASE=1.4`` under ``build/release_1_4``, which starts from release
1.2's floorplan, grid, edge straps, shared ties, spare clusters and pins and
keeps the routed repair stage.

This plan was written from the power breakdown of release 1.3 (run record
*Release 1.4*, *Breakdown*) before any RTL or layout of release 1.4 was made.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Sign-off's power check of release 1.3 (run r13_record, typical corner,
workload run ``test=vectors,case=workload``) gives:

===========================  ============  ============
group (mW)                   revision A    revision B
===========================  ============  ============
clock network                8.70          7.90
sequential                   27.78         27.86
combinational                10.23         10.24
memories                     11.63         11.63
leakage                      0.01          0.01
total                        58.34         57.63
===========================  ============  ============

The registers take almost half. A core flop whose value never changes still
draws about 5.6 uW at the typical corner (``u_cdc.cfg_threshold``: 32 bits,
0.180 mW, no toggle on the workload), and a fabric flop about 3.3 uW, all of
it in the clock pin. The clock network's share lies mostly in the leaf nets
and the cells that drive them.

Of the 4,195 core and 370 fabric flops, 2,401 bits (10.2 mW) have a load
enable in the RTL, and most of them load in well under 5% of the workload's
cycles: configuration copies, crossing words, peak and refinement results,
the regenerator's queue and coefficients, and the memory read-data captures.
The other 2,164 bits (17.6 mW) are free-running pipelines of the notch bank,
the sample input, the CIR accumulator and the FFT butterfly, which load in
every cycle whatever their data, so that a gate in front of them would change
their contents between valid samples. They keep their clocks. The memories
are already disabled in every cycle without an access (each wrapper drives
the macro's enables from the access), and their 11.6 mW is access power.

Gate cell
~~~~~~~~~

Every gate is the kit's latch-based integrated clock gate with a test enable,
``sg13g2_slgcp_1`` (``GCLK = CLK & (GATE | SCE)``, with ``GATE | SCE``
latched while ``CLK`` is low), behind the wrapper module ``clock_gate``
(ports ``clock``, ``enable``, ``test_enable``, ``gated_clock``), one
instance for each register group, named ``u_gate_<group>`` inside its unit.
The gates stand in the RTL, and not as the synthesis tool's own gating of
the RTL's enables, for three reasons:

* Clock gates stand behind wrappers in the RTL, like the memories and the
  synchronizers, so each gate has a name, an enable and a test that finds it.
* A trial synthesis of release 1.3's RTL with the tool's own gating, run for
  this plan, gated only 554 bits: none inside the units that synthesis keeps
  apart, and none behind the crossing words, whose paths carry exceptions.
* The tool ties the gate's test enable low, so scan would need a later edit
  of every gate.

The wrapper's ``test_enable`` is the ``scan_en`` port, so every gate is open
while the chains shift and the scan flops see every shift clock. In capture
(``scan_en`` low) a gate follows its functional enable.

Gated register groups
~~~~~~~~~~~~~~~~~~~~~

A group gets a gate when it holds 8 bits or more under one load enable of
the RTL, or joins a group with the same enable, and loads in under half of
the workload's cycles. Where a gate serves registers of exactly one enable,
the registers lose their own enable and load at every gated edge, and their
hold multiplexers go. Where a gate's enable is the OR of several registers'
enables, each register keeps its own. Either way each register loads in
exactly the cycles in which it loaded in release 1.3, so the registers stay
equal one by one.

The gates and their enables, by unit (bits and power are release 1.3's on
the workload, from sign-off's per-instance table of run r13_record,
revision A; the load fraction is the share of the workload's core or
fabric cycles in which the enable is true, estimated from the workload's
schedule, about 35,000 core cycles with two spectra, two accumulations and
two streams):

=============================  ==========================  ======================================  =====  ======  ========
unit                           gate (``u_gate_...``)       enable, as the RTL writes it            bits   mW      loads
=============================  ==========================  ======================================  =====  ======  ========
``u_regenerator``              ``coef``                    ``rg_start``                            93     0.422   2 loads
``u_regenerator``              ``stream``                  ``rg_start | issue``                    38     0.185   0.029
``u_regenerator``              ``slot0`` to ``slot4``      ``beat_valid & write_slot[i]``          160    0.746   0.006 each
``u_regenerator.u_link``       ``out``                     ``skid_valid | take``                   32     0.153   0.029
``u_regenerator.u_link``       ``skid``                    ``take``                                33     0.177   0.029
``u_cir_accum``                ``period``                  ``acquire | start``                     20     0.095   0.004
``u_snap``                     ``rdata``                   ``read_issued``                         64     0.303   0.029
``u_psd``                      ``a_rdata``, ``b_rdata``    ``a_read_issued``, ``b_read_issued``    64     0.269   0.10, 0.015
``u_fft0``, ``u_fft1``         ``a_rdata``                 ``a_read_issued``                       64     0.396   0.47
``u_cir0`` to ``u_cir3``       ``a_rdata``                 ``a_read_issued``                       128    0.914   0.49
``u_detector``                 ``peaks``                   ``finish``                              55     0.282   2 loads
``u_detector.u_schedule``      ``power_count``             ``bfly_end | (~power_end & power_...``  9      0.045   0.10
``u_detector.u_butterfly``     ``hold_a``, ``hold_b``      first-lane reads of each pass           80     0.363   0.015
``u_detector.u_search``        ``read``                    ``go | reading``                        20     0.103   0.015
``u_detector.u_search``        ``previous``                ``pipe_valid[2]``                       51     0.269   0.015
``u_detector.u_search``        ``entry``                   ``accept & beats[0]``                   60     0.304   rare
``u_detector.u_refine``        ``result``                  root or divide done at its step         33     0.164   4 loads
``...u_refine.u_root``         ``root``                    ``start | running``                     58     0.296   0.002
``...u_refine.u_divide``       ``divide``                  ``start | running``                     39     0.197   0.0005
``u_notch_bank``               ``held``                    ``freq_wr[0] | amp_wr[0]``              52     0.282   writes
``...g_notch.u_channel``       ``symbol``                  ``symbol``                              25     0.129   0.008
``...g_notch.u_channel``       ``amp_prev``                ``go_update & ~go_zero & ~go_write``    32     0.136   0.008
``...g_notch.u_channel``       ``turn``                    update or turn running                  38     0.191   0.09
``...g_notch.u_residue``       ``phasor``                  ``res_add``                             22     0.100   0.004
``...g_notch.u_residue``       ``multiply``                ``res_last | word end | running``       65     0.293   0.08
``...g_notch.u_residue``       ``total``                   ``res_first | running``                 72     0.306   0.073
``...g_notch.u_residue``       ``period``                  ``word_on``                             50     0.270   0.46
``u_cdc``, core side           ``status``                  ``taken`` of the status sender          113    0.546   0.08
``u_cdc``, core side           ``config``                  ``cfg_land``                            111    0.60    rare
``u_cdc``, fabric side         ``config``                  ``taken`` of the configuration sender   113    0.374   rare
``u_cdc``, fabric side         ``status``                  ``status_land``                         110    0.33    0.08
``u_regs``                     ``address``                 ``start`` (an AHB transfer)             10     0.032   0.026
``u_regs``                     ``config``                  ``write_phase``                         113    0.371   writes
=============================  ==========================  ======================================  =====  ======  ========

That is 43 gates (39 on ``core_clk``, 4 on ``fab_clk``) in front of about
2,030 of the 4,565 flops (44%), which drew 9.7 mW on the workload. The tap
link's two gates open on its registered terms only, and its registers keep
their own enables, which also take the ready input ``cor_tap_ready``, so no
port path ends on a gate (review row Y4). The
crossing's words are gated where they are loaded, never at the synchronizer
flops or the request and acknowledge flops, and a capture word's gate opens
on the synchronized request, which sign-off's crossing check accepts for
held data.

Not gated: the free-running pipelines above; registers of under 8 bits with
an enable of their own (169 bits, 0.78 mW); the counters that step in most
cycles while their unit works (``u_detector.tick``,
``u_detector.u_schedule.bfly_count``, ``u_cir_accum.word_t``); the reset
synchronizers, the crossing synchronizers and the handshake flops of
``u_cdc``; and the memories' clock pins (see *Memory branch* below).

Enables and their timing
~~~~~~~~~~~~~~~~~~~~~~~~

Each enable is the RTL's own load condition, or an OR of such conditions,
made in the cycle before the capture. Most come from registers of the same
unit through one to six levels of logic. The latch of the gate samples the
enable while ``CLK`` is low, so it must be stable by the rising edge at the
gate's ``CLK`` pin, which comes earlier than the flops' edge by the gate's
own delay and its subtree. At the slow corner (1.08 V, 125 C) that is about
0.20 ns for the gate and 0.25 to 0.35 ns for one or two buffer levels below
it. With the 0.24 ns setup uncertainty, 5% OCV on the launch and capture
paths (up to 0.14 ns), the gate's setup from the slow Liberty (0.15 to
0.25 ns at the expected slews) and a launching clock-to-output of about
0.45 ns, the logic in front of a gate has::

    8.013 - 0.24 - 0.14 - 0.55 - 0.25 - 0.45 = 6.38 ns

against the 7.09 ns that a flop's data input has with the same launch. The
latest enables are these:

* ``u_detector.u_search`` ``entry``: two 25-bit compares, a 9-bit compare
  and subtract and the threshold, 12 to 14 levels, about 3.5 ns.
* ``u_regenerator`` ``stream``: ``issue``, about 8 levels.
* ``u_regs`` ``address``: from the AHB inputs through one level. The fabric
  tree is only 0.43 to 0.53 ns deep, so the gate leads its flops by at most
  that, and 13.021 - 6.5 - 0.39 - 0.53 - 0.25 = 5.35 ns are left.

The notch channel's frequency register loads on ``restart | loop_now``,
which passes the pick logic and a 20-bit compare, so its gate opens on
``symbol``, which both terms contain, and the register keeps its own
enable. Sign-off times every gate as a setup and hold check on its ``GATE``
pin.

An enable that changes in the cycle before a capture opens the gate for
exactly that capture: the latch holds the value it saw before the edge,
and the register takes its data at the same edge as in release 1.3.

Register tree through the gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gates are placed by the placer with their groups, as ordinary cells.
The tree builder then takes each gate as a branch point: it drives the
gate's ``CLK`` from the register tree and builds a subtree from its
``GCLK`` to the group's flops, with leaves of 8 sinks at most (the
library's fanout limit) and the register tree's skew bound of 0.08 ns over
gated and free sinks alike. The gates' delay sits inside the register tree,
so the gated flops are balanced against the free ones by the tree builder
and again by the routed balance of the repair stage. The bound of 0.10 ns on
the register clock spread after routing stays, and is a goal in both
revisions (release 1.2's open target in revision B).

The gate's own delay (0.22 to 0.29 ns at the slow corner, 0.10 to 0.15 ns
at the fast one) scales unlike a buffer's, so a tree balanced at one corner
can be off at the other (review row Y2). The tree stage therefore reports
the register spread with the gates in place, and the layout is judged there
before routing. If the spread exceeds the bound, the tree builder is let copy
the gates, so that each copy drives one leaf cluster of at most 8 flops and
stands where a leaf buffer stood.

Memory branch
~~~~~~~~~~~~~

The memory clock pins keep their own branch from the ``core_clk`` port and
their lead of 0.8 to 1.0 ns over the register mean at the slow corner,
tuned by the delay chain in front of the register tree as before. The gates
add their delay to the register tree, and the chain takes up the change
where it can. In revision B the chain was one delay cell (about 0.33 ns), and
a register tree later by 0.45 to 0.55 ns would put the lead above 1.0 ns
before any chain cell (review row Y1). Where the lead without a chain lies
above the aim, the tree stage puts delay cells between the port and the
memory branch's root instead, the one that comes nearest 0.90 ns at each
step, and then checks the lead against its window as before. No memory clock is gated: the macros are disabled in every cycle
without an access already, and a gate on their branch would move their
lead by its own delay at each corner.

Spare flops
~~~~~~~~~~~

Each spare cluster gains one ``sg13g2_lgcp_1`` gate (no test enable, since
the spare flops are outside the chains), with ``GATE`` on the cluster's tie
cell ``tie1`` and ``GCLK`` on the cluster's flop. The gate's ``CLK`` is a
sink of the register tree in place of the flop. A metal-only change that
uses the spare flop reties ``GATE`` to the cluster's ``high`` tie cell, or to
an enable of its own, and reroutes the gate's net only. The gate draws about
2.9 uW on a running clock (16 fJ a cycle in its clock pin and 5 fF of pin
load), against about 5.6 uW for the flop, so the 56 (A) and 50 (B) clusters
save about 0.15 mW between them, and take about 1,500 um2. ``tie1`` then
drives 8 loads, the fanout limit.

The spare flops count among the registers of the clock report and of
sign-off's skew. If the tree takes the gate's ``CLK`` as its sink, each spare
flop sits one gate delay (about 0.18 ns) behind it (review row Y3). The
tree stage's clock report gives the spare flops' arrivals apart; if they lie
outside the register spread, the spare gates are dropped and the spare flops
are clocked from the register tree as in release 1.2.

Fabric domain
~~~~~~~~~~~~~

``fab_clk`` clocks ``u_regs`` and the fabric half of ``u_cdc`` (370 flops).
The register file's configuration words load on a write to their address,
and the crossing's fabric words on a handshake, so they get gates on
``fab_clk`` by the same rules. The fabric tree stays separate from the core
tree.

Scan and reset
~~~~~~~~~~~~~~

In shift mode ``scan_en`` is held at 1 by the constraints, so every gate
passes the tester clock and every chain shifts, which the scan shift
simulation checks through all eight chains. In capture mode the gates
follow their enables, which come from scan flops themselves.

Every gated register with a reset has an asynchronous one, so a closed gate
does not hold off a reset. No register of the design is loaded
synchronously under reset. After a core reset, the core-side gates' enables
are made from registers that the reset clears, so the gates are closed until
the first load. The fabric keeps running through a core reset, and its
gates follow its own enables. A transfer in the first cycle after either
reset opens its gate as any other. In the four-state reset simulation an
enable that is unknown leaves its gate's clock unknown until the reset
holds; the registers behind it are cleared by their reset pins, and the
simulation requires no control output to be unknown after reset.

Equivalence and tests
~~~~~~~~~~~~~~~~~~~~~

Because each register loads in the same cycles as before, the equivalence
checker proves release 1.4's synthesized netlist equal to release 1.3's RTL
register by register, with each gate taken as an enable. Sign-off's
equivalence check of each final netlist is against release 1.3's synthesized
netlist, and its RTL check against release 1.4's RTL.

The kit's simulation model of the gate drives its inner nets from its
timing block, which the project's simulations switch off. The simulator then
connects those nets to the pins, so the kit's model serves the RTL and
netlist simulations, and the lint run gets a port shell of the cell (review
row Y6). Synthesis keeps the instantiated cells, which the
kit marks as not for use, with a warning, and the synthesized netlist must
hold every ``u_gate_*`` cell.

A gate that never closes changes no function, so a bench of its own
(``tests/gates``) watches every gate during a workload run: each must close
while its group is idle and open in every cycle in which its group loads. It
fails on a copy of the patch set with one enable held high.

Expected saving and cost
~~~~~~~~~~~~~~~~~~~~~~~~

The saving of each measure is estimated from sign-off's per-instance power of
release 1.3 in revision A (revision B's registers and memories are the same,
and its clock network is 9% smaller). A flop behind a closed gate draws
nothing in its clock pin, so it saves its power times the share of cycles
in which its gate is closed. The leaf level of the register tree (the
cells that drive the flops and the nets to their clock pins) takes about
three quarters of the clock network's power, and 44% of its sinks lie
behind gates closed for most of the workload.

=============================================  ==================  ========================
measure                                        power (mW)          area (um2)
=============================================  ==================  ========================
gates on groups that load rarely (1,480 bits)  -6.0                gates +1,000
gates on the memory read captures and the      -0.8                gates +300
residue periods (242 bits, closed about half)
gates on the crossing's words (447 bits)       -1.8                gates +120
leaf clock cells and nets behind closed gates  -2.0 to -2.9        fewer leaf cells
spare flops behind their gates                 -0.31               +1,520
the functional gates' own clock pins           +0.17
the spare gates' clock pins                    +0.16
balance of the free branches against the       0 to +1.0           delay cells
gates' delay
hold multiplexers removed (about 1,600)        -0.1 to -0.3        about -29,000
total                                          -9.7 to -11.8       about -26,000
=============================================  ==================  ========================

That puts the workload at about 46.5 to 48.6 mW in revision A and 46.1 to
48.1 mW in B, 17 to 20% below release 1.3. The clock network, where the
gates' own clock pins are counted, comes to about 6.1 to 8.0 mW in A and 5.5
to 7.3 mW in B. The largest unknowns are the tree's balance of gated against
free branches and the leaf share, so the goal on the total allows 2 mW more
than the upper estimate.

Timing changes little. The gated registers' data paths lose their
multiplexer, the enables get the gating checks derived above, and the
register tree gains one cell in each gated branch, which the tree builder
balances. Hold between gated and free flops at the fast corner is held by
the same skew bound and repaired as before. Utilization falls by about 1.9
points (A) and 2.1 points (B) with the multiplexers gone, which eases
routing.

In the operating states that the project's own script measures (run record
*Release 1.4*, *Breakdown*), release 1.3 draws 20.9 mW (A) with clocks
running, ``adc_valid`` low and nothing enabled, all of it in the clock
network (8.8 mW) and the flops' clock pins (12.0 mW). The gates stop about
47% of the flops and most of the leaf clock power behind them, so that
state is expected at about 14 to 15 mW, about 70% of release 1.3's. Half of
release 1.3's would need the free-running pipelines gated as well, which
would change their contents between valid samples and the ``cor_smp_data``
that they pass to the correlator while ``adc_valid`` is low, so release 1.4
does not reach it and lists it as open.

Power recovery on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.2 setup repair grew the cell area by about 10,300 um2 (A) and
13,700 um2 (B), and area recovery at global route took back what slack
allowed. Downsizing on the routed database would act only on combinational
cells, 10.2 mW in all, and the cells that repair upsized are on the slowest
paths, so it could take perhaps 0.2 to 0.3 mW at the cost of a second routed
repair and of setup margin. Release 1.4 does not add it. The gates, at
about a tenth of the total, are the measure worth taking, and the routed
repair stage keeps its margins of release 1.2.

Goals
~~~~~

Each revision's sign-off configuration holds these goals, set from this
plan before the layout run:

===================================  ==============  ==============  ==========================================
figure                               revision A      revision B      reason
===================================  ==============  ==============  ==========================================
``power_mw``                         at most 50.7    at most 50.1    the plan's upper estimate plus 2 mW, and
                                                                     8% below release 1.3 (53.67 and 53.02)
``clock_power_mw``                   at most 8.0     at most 7.3     the plan's upper estimate, with the
                                                                     gates' own clock pins
slow setup slack in ``func``         at least +0.2   at least +0.2   room for metal-only changes, as in
                                                                     release 1.2
``clock_skew_ns``                    at most 0.10    at most 0.10    the register spread budget, open in B
                                                                     since release 1.2
``ir_drop_pct``                      at most 0.3753  at most 0.4019  release 1.3's
``die_area_um2``                     2,323,200       2,183,491.2     a drop-in for release 1.3
===================================  ==============  ==============  ==========================================

A goal that is missed after three well-founded attempts goes into
``signoff/pending`` with its figure and reason.

Results
~~~~~~~

The figures come from the whole sign-off runs of run r14_record and the
project's own checks on the same layouts (run record *Release 1.4*).

==================================  ======================  ======================
figure                              revision A              revision B
==================================  ======================  ======================
power on the workload               48.72 mW (-16.5%)       48.23 mW (-16.3%)
clock network                       7.16 mW                 6.50 mW
sequential                          19.37 mW                19.43 mW
clock gates, flops behind them      43, 1,997 (44%)         43, 1,997 (44%)
cell area                           661,851 um2 (-18,351)   658,992 um2 (-16,877)
slow setup, ``func``                +0.279 ns               +0.373 ns
fast hold                           +0.092 ns               +0.091 ns
gating checks, slow setup / fast    +1.51 / +0.29 ns        +1.05 / +0.28 ns
hold (flow)
register clock skew                 0.152 ns, **open**      0.120 ns, **open**
memory lead, slow (clock report)    0.890 to 0.913 ns       0.897 to 0.917 ns
static IR drop                      0.314%                  0.390%
==================================  ======================  ======================

The saving came in at 9.6 mW (A) and 9.4 mW (B), at the low end of the
plan's 9.7 to 11.8 mW. The flops behind closed gates saved what the plan
expected (sequential power fell by 8.4 mW), but the clock network fell by
only 1.5 mW (A) and 1.4 mW (B), against 2.0 to 2.9 mW, because the tree
builder balanced the gated branches with about 430 (A) and 200 (B) more
clock cells than release 1.3's tree. Combinational power rose by 0.3 to
0.4 mW with the enable logic of the gates and the longer tree.

The register clock skew misses its goal in both revisions. The tree builder
balanced the tree with the gates to about 0.1 ns at the tree stage, against
0.04 to 0.07 ns without them, and routing added 0.06 to 0.15 ns, which the
routed balance took back only in part. Neither letting the tree builder copy
the gates, a buffer beside each gate, nor copies of each gate at its leaves
brought it under 0.10 ns; the run record gives each attempt. The memory lead
needed the new delay on the memory branch in revision B (review row Y1), and
the spare flops, whose gates are closed by a tie, are unclocked in timing,
so they do not count in the skew (review row Y3).

The equivalence checker proved each netlist equal to release 1.4's RTL, but
not release 1.4's synthesized netlist equal to release 1.3's RTL: the proof
ended undecided in every form tried. On the netlist of record it finds no
partner for the 116 bits of the regenerator's packed slots, which release
1.3 names by element, and with the names matching (a trial with the slots
unpacked) 65 to 68 points in the regenerator's ``sum_cos`` products stay
open at the end of its budget. The function rests on release 1.3's locked bench,
which passes on release 1.4's RTL and netlists, and on the gate checks.

Release 1.5
-----------

Release 1.5 builds and routes release 1.4's clock tree anew, so that the
register clock skew meets its 0.10 ns goal. The RTL, the synthesized netlist,
the ports, pins, pin order, outline, registers and function are release
1.4's, and so release 1.3's at the chip. The layouts come from the flow
variant ``RELEASE=1.5`` under ``build/release_1_5``, which starts from
release 1.4's floorplan, grid, edge straps, shared ties, spare clusters with
their gates and pins, and keeps the routed repair stage. Its placement is
release 1.4's to the byte, since nothing before the tree stage changes.

This plan was written from the measurements of release 1.4's layouts in the
run record (*Release 1.5*, *Cause*), taken with ``make r15-cause``, and from
short trials of the tree stage and the routed stages that the run record
lists. The layout of record followed the review of this section.

Cause
~~~~~

Sign-off reads ``clock_skew_ns`` as the largest spread of register clock
pins over both clocks and every corner. In release 1.4 that is the core
clock at the slow corner in A (0.152 ns) and the fabric clock at the slow
corner in B (0.120 ns, with the core clock at 0.113 ns). The extremes are
gated and free flops alike, never a spare flop, whose closed gate leaves it
unclocked. Four causes were found:

* The tree builder spent skew on setup paths. With that turned off the tree
  stage's spread fell from 0.114 to 0.078 ns in A with the same netlist.
* Routing moved whole branches by different amounts: from -0.009 to +0.109
  ns in A and from +0.040 to +0.143 ns in B at the slow corner. The branches
  that moved most are the gated groups and free clusters beside the memory
  channels, whose trunks climb to Metal5 to cross the memories.
* The tree builder priced the wires with the platform's layer values (2.54
  ohm/um on Metal2, 0.68 on Metal5) and each via at 2 ohm. Extracted, every
  signal layer has about 0.44 ohm/um, a via 20 ohm, and the vias make 85% of
  a clock net's resistance (19,530 cuts in A's tree). Release 1.4's clock
  wire was 158 mm in A, 44% of it on Metal5, twice release 1.3's Metal5.
* The flow's own extraction gave Via2 to TopVia2 almost no resistance,
  because the routine that reads the technology LEF stopped after Via1. The
  routed balance and the routed repair therefore judged a tree whose
  upper-level vias were free, and sign-off read up to 0.05 ns more spread
  than the flow.

The gates themselves delay their groups by 0.13 to 0.29 ns at the slow
corner and 0.06 to 0.12 ns at the fast one. The tree builder balances that
delay, and the insertion delay of the register tree is set by the memory
lead, so release 1.4's mean insertion equals release 1.3's within 0.01 ns
in A. In B it is 0.23 ns longer, and the fabric clock's is twice release
1.3's in both, because its four gates sit in a tree of 373 flops.

Measures
~~~~~~~~

==============================  =================================================  ===================================
measure                         expected effect on the skew                        cost
==============================  =================================================  ===================================
every cut layer's resistance    the routed balance, the routed repair and the      none in the layout; the flow's
from the technology LEF in      flow's reports read the wires as sign-off does,    routed setup slack reads lower by
the flow's extraction           so what the balance reaches is sign-off's figure   the vias' delay
no skew on purpose at the tree  the tree stage's spread falls by 0.006 (B) to      insertion delay grows by about
stage, the tree built without   0.036 ns (A)                                       0.3 ns in A, which the memory lead
looking at the data paths                                                          takes up; setup slack moves by
                                                                                   under 0.05 ns, hold is repaired
                                                                                   as before
the tree's double-spacing rule  less coupling on the long nets, so that routing    about 270 (A) and 340 (B) nets
on every level above the        moves branches less                                take two tracks' room; clock wire
registers                                                                          capacitance falls by 2 to 8%
clock wire values fitted to     the tree stage's arrivals predict the routed       none
release 1.4's extracted clock   ones better (standard deviation of the
nets for the tree stage         difference 0.016 ns in A, against 0.026 for
                                release 1.4's tree)
==============================  =================================================  ===================================

The items that the plan also had to settle:

* Routing layers. The clock nets keep Metal2 to Metal5, the signal layers.
  Keeping the upper levels on Metal2 and Metal3 would save vias, but those
  layers are closed over the memories, so the trunks detour round the
  memory channels. A trial gave 0.159 ns in A and 0.129 ns in B, with 2.2 ns
  of insertion. Keeping them on Metal4 and Metal5 adds via stacks at every
  tap (a trial gave 0.166 ns before the balance, against 0.144).
* Wire estimate. The tree builder ignores the plain clock wire values
  (``set_wire_rc -clock``) and prices each wire by the layers it will take,
  so the fitted values are given per layer for the tree stage and its
  reports, and the platform's values stand for every other estimate. Fits
  with each via at its own 20 ohm predicted no better (0.024 ns against
  0.016 ns in A) and are not used.
* Routing rule. The rule is the tree builder's own: default width and
  twice the spacing on Metal2 to Metal5. A rule with double-cut vias, which
  would halve the vias' resistance, gave 0.104 ns in A against 0.094, within
  the run-to-run range of the balance, and is not used. The kit has no
  shielding cells and the flow no shielding command.
* Trunk. The west clock port's net drives the delay chain and the memory
  branch; the tree builder builds the trunk along the 2,640 um strip from
  there, and it crosses the memories on Metal5, the only layer open over
  them. No trunk of the flow's own is built: the tree builder's trunk is
  balanced with its branches, which a fixed trunk is not.
* Gates. The gates stay where the placer put them, with their groups. A
  copy of each gate at its leaves was tried in release 1.4 and made the
  spread worse.
* Corner. The tree is built and balanced at the slow corner, where sign-off
  reads the largest spread. The fast corner's spread is reported beside it
  and is expected at about 0.05 to 0.07 ns.
* Routed balance. The balance runs on the extracted wires as before, now
  with every via's resistance, judged by skew at the slow corner, with the
  memory pins off the tree while it runs.
* Memory branch. The branch, its delay chain and the 0.8 to 1.0 ns lead are
  release 1.4's. The longer insertion delay is taken up by the delay chain
  at the tree stage and by the routed lead adjustment.
* Hold and gating checks. Hold is repaired after the tree and after routing
  as in release 1.4, and the gating checks keep their margins since the
  gates move with their branches.

Goals
~~~~~

Each revision's configuration (``signoff/nbis_r15_reva.toml`` and
``signoff/nbis_r15_revb.toml``) holds these goals, set from this plan
before the layout of record:

===================================  ==============  ==============  ==========================================
figure                               revision A      revision B      reason
===================================  ==============  ==============  ==========================================
``clock_skew_ns``                    at most 0.10    at most 0.10    the register spread budget, missed by
                                                                     release 1.4
slow setup slack in ``func``         at least +0.2   at least +0.2   room for metal-only changes
``power_mw``                         at most 50.7    at most 50.1    release 1.4's goal: only the tree changes
``clock_power_mw``                   at most 8.0     at most 7.3     release 1.4's goal, with the rule's cost
``ir_drop_pct``                      at most 0.3753  at most 0.4019  release 1.3's
``die_area_um2``                     2,323,200       2,183,491.2     a drop-in for release 1.3
===================================  ==============  ==============  ==========================================

A goal that is missed after three well-founded attempts goes into
``signoff/pending`` with its figure and reason.

Results
~~~~~~~

The figures come from the whole sign-off runs of run r15_record and the
project's own checks on the same layouts (run record *Release 1.5*).

==================================  ======================  ======================
figure                              revision A              revision B
==================================  ======================  ======================
sign-off verdict                    ``SIGNOFF PASS``        ``SIGNOFF OPEN``
register clock skew                 0.098 ns                0.1175 ns, **open**
spread slow / typical / fast, core  0.098 / 0.093 / 0.088   0.117 / 0.112 / 0.105
clock (ns)
tree stage, routed, final (flow,    0.070, 0.120, 0.094     0.078, 0.177, 0.111
slow, ns)
register latency, slow              1.964 ns (1.658)        1.792 ns (1.754)
power on the workload               48.66 mW (48.72)        47.95 mW (48.23)
clock network                       7.10 mW (7.16)          6.55 mW (6.50)
clock tree cells, gates apart       892 (1,393)             1,020 (1,094)
clock wire                          151 mm (158)            147 mm (145)
slow setup, ``func``                +0.320 ns (+0.279)      +0.358 ns (+0.373)
fast hold                           +0.091 ns (+0.092)      +0.075 ns (+0.091)
gating checks, slow setup / fast    +1.598 / +0.285 ns      +0.721 / +0.252 ns
hold (flow)
memory lead, slow (clock report)    0.870 to 0.903 ns       0.841 to 0.885 ns
static IR drop                      0.328% (0.314%)         0.355% (0.390%)
==================================  ======================  ======================

Release 1.4's figures are in parentheses. Revision A meets every goal. In B
the routed balance stops at 0.111 ns in the flow, and sign-off reads 0.1175
ns at the slow corner and 0.105 ns at the fast one. The cut-resistance fault
was the largest single cause that the plan found: before it was fixed the
flow read 0.097 and 0.109 ns where sign-off read 0.116 and 0.157 ns. In B
the latest registers are whole gated groups of the detector and the
crossing, and the balance does not move a gated group as one. A trim of
the branches outside a window on the routed layout was tried as a third
attempt and dropped, because routing the swapped cells' input nets again
moved their siblings by more than the swaps gained. B's goal is listed in
``signoff/pending``.

137.28 MHz speed grade
----------------------

Release 2.0 is a speed grade of the block, with the core clock at 7.2843 ns.
It lays out the speed grade's netlist in both outlines with the flow variant
``RELEASE=2.0`` under ``build/release_2_0``, which is release 1.5's flow with
the changes below. The RTL changes and the cycles that they add are given in
the specification (:doc:`plan`, *137.28 MHz speed grade*). This plan was
written from the timing of release 1.5's final layouts at the new period
(``make r20-paths``, run record *Release 2.0*, *Paths*) and from layouts of
the patched netlist taken to global routing.

Constraints
~~~~~~~~~~~

The constraints stay one file for each mode. ``func.sdc`` takes the core
period from ``CORE_PERIOD_NS``, which make sets from
``release_2_0/design.json`` for every step of ``RELEASE=2.0`` and which the
speed grade's sign-off configuration sets for its ``func`` mode. Without it
the file gives the rated period. These figures follow from the period:

=================================  ==============  ==============
figure                             rated           speed grade
=================================  ==============  ==============
core period                        8.0128 ns       7.2843 ns
core reset to its synchronizers    8.0128 ns       7.2843 ns
paths between the clocks, func     8.0128 ns       7.2843 ns
paths between the clocks, shift    8.0128 ns       8.0128 ns
core scan ports, a quarter period  2.00 ns         1.82 ns
memory lead window, slow           0.80 to 1.00    0.70 to 1.00
                                   ns, aim 0.90    ns, aim 0.85
routed lead band                   0.85 to 0.95    0.80 to 0.90
                                   ns              ns
=================================  ==============  ==============

The port budgets in ns are the rated grade's. The memory lead window is
derived again at 7.2843 ns. A read of up to 6.73 ns, 7.07 ns with the 5%
late derate, into a capture flop with 0.3 ns of setup and the 0.24 ns
uncertainty needs 7.07 + 0.3 + 0.24 + 0.2 - 7.284 = 0.52 ns of lead for the
0.2 ns setup goal. The enables, with 0.53 ns of setup, must arrive
7.284 - 1.00 - 0.53 - 0.24 - 0.2 = 5.31 ns after the launching edge at the
highest lead, and the address and data inputs keep about 0.2 ns there.
Hold sets the low end: at 0.70 ns a flop that feeds a memory must hold for
1.08 + 0.05 - 0.70 = 0.43 ns, which hold repair covers with delay cells on
the shortest memory inputs. The clock gates' enables lose the same
0.73 ns, so their budget from the launching edge falls from 6.03 ns to
5.30 ns.

Floorplan
~~~~~~~~~

The outline, pins, pin order, macro places, power grid and spare grid are
release 1.5's. The timing at the new period shows no memory path that the
lead leaves short, so the macros stay where they are. The patch adds about
590 registers, most of them in the lane products, inside the notch bank's
region.

Clock
~~~~~

* Port buffers. A ``sg13g2_buf_2`` stands at each clock pin and drives a
  ``sg13g2_buf_16`` beside it, which drives the tree's root and the memory
  branch. The pins then see one cell input of 2.5 fF and a short wire,
  against 87 fF (core clock) and 65 fF (fabric clock) of wire in release 1.5
  (review row Z5), and 3.5 fF and 18 fF in release 1.4. Both cells are
  held against repair.
* Memory lead. The delay chain is set at the tree stage to the new window,
  and the routed stage brings the lead back into its band. From release 2.0
  that stage can also put a delay cell before the register tree, so that a
  lead lowered by routing can be raised again (review row Z4).
* Corners. The tree builder and the routed balance judge the slow corner
  only, and neither takes a corner. The clock report holds the spread to
  0.10 ns at the slow, typical and fast corners, and sign-off's skew is the
  largest of them (review row Z2).
* Gated groups. The gates stay with their groups, as in release 1.5.
* Tie cells. A tie whose loads lay far apart could keep a far load when its
  net was already held by an earlier group. From release 2.0 such a load gets
  a tie of its own beside it.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The faster clock draws about 10% more current. The grid is release 1.5's,
whose static drop was 0.328% in A and 0.355% in B, so the drop is expected
near 0.36% and 0.39%. The goals take release 1.3's drop, the goal of release
1.5, scaled by the same 10%.

Goals
~~~~~

===========================  ==============  ==============  ======================================
figure                       A               B               reason
===========================  ==============  ==============  ======================================
setup slack, slow, ``func``  at least        at least        room for a metal-only change through
                             +0.2 ns         +0.2 ns         the spares, as since release 1.2
register clock skew          at most         at most         the plan's skew budget
                             0.10 ns         0.10 ns
power on the workload        at most         at most         release 1.5's energy per cycle at the
                             56.2 mW         55.4 mW         faster clock, plus 5% for the added
                                                             registers
clock network power          at most         at most         the same for the clock network, plus
                             8.2 mW          7.6 mW          5% for the added registers and the
                                                             port buffers
static IR drop               at most         at most         release 1.3's drop scaled by 10%
                             0.413%          0.442%
die area                     2,323,200 um2   2,183,491 um2   release 1.3's, for the drop-in
===========================  ==============  ==============  ======================================

Results
~~~~~~~

Both layouts of run r20_record end their whole sign-off runs ``SIGNOFF
OPEN``. Setup, hold, the gating checks, the workload power of A, the IR drop
and the die meet their goals, and the clock skew, the clock network power and
B's workload power do not:

==================================  ======================  ======================
figure                              revision A              revision B
==================================  ======================  ======================
slow setup, ``func``                +0.335 ns               +0.342 ns
fast hold                           +0.095 ns               +0.086 ns
gating checks, slow setup / fast    +0.322 / +0.240 ns      +0.650 / +0.255 ns
hold (flow)
register clock skew                 0.132 ns, **open**      0.114 ns, **open**
spread slow / typical / fast,       0.134 / 0.076 / 0.067   0.121 / 0.092 / 0.091
clock report (ns)
memory lead, slow (clock report)    0.808 to 0.851 ns       0.804 to 0.864 ns
register latency, slow              2.010 ns                2.013 ns
power on the workload               55.40 mW                55.81 mW, **open**
clock network                       8.38 mW, **open**       8.59 mW, **open**
static IR drop                      0.287%                  0.250%
==================================  ======================  ======================

Routing about doubles each branch's distance from the register mean, so the
tree stage's 0.08 ns becomes 0.13 to 0.16 ns, and the routed balance takes
none of it back: its rounds make the core clock worse and are undone. Three
attempts at that cause (a tree stage bound of 0.04 ns, a balance on the
global routes, and no ``sg13g2_buf_1`` or ``buf_2`` in the tree) gave 0.114
to 0.136 ns in the flow, and only the first is kept. Halving the TopMetal1
strap pitch to 151.2 um took the worst drop, at the lane products, from
0.434% and 0.466% to 0.287% and 0.250%. The clock network's power moves by
0.5 mW between layouts of the same netlist and stays above goals that
allowed too little for the 587 added registers (review row AA5). The run
record gives every attempt with its figures (run record, *Release 2.0*).

Releases 1.6 and 2.1
--------------------

Releases 1.6 and 2.1 lay out the netlists of the four mends (see
:doc:`plan`) with the flow settings of the release that each replaces. The
flow variant ``RELEASE=1.6`` takes release 1.5's settings (``FLOW_RELEASE``
1.5), and ``RELEASE=2.1`` takes release 2.0's, at 7.2843 ns. Outline, pins,
pin order, macro places, power grid, spare grid and clock structure are
therefore those releases', and so are the drop-in views: release 1.6's
abstract equals release 1.5's but for antenna figures, and release 2.1's
equals release 2.0's.

The mends add no register to the rated netlist. The fabric's reset
synchronizer of ``core_rst_n`` becomes two flops without reset that take the
port at a data input. The reset bound of ``ports.sdc`` times that input once
the port has an arrival, so the constraints give the port an input delay of
0 ns on ``fab_clk`` when the design holds the new first stage
(``u_cdc.u_core_rst_fab.sample_first``). The query finds nothing in releases
before 1.6, whose layouts rebuild to their checkpoint sums.

Results
~~~~~~~

The whole sign-off runs of run r16_record end ``SIGNOFF OPEN``:

==================================  ==========  ==========  ==========  ==========
figure                              1.6 A       1.6 B       2.1 A       2.1 B
==================================  ==========  ==========  ==========  ==========
slow setup, ``func``                +0.251 ns   +0.242 ns   +0.402 ns   +0.352 ns
hold                                +0.095 ns   +0.098 ns   +0.104 ns   +0.097 ns
register clock skew                 0.131 ns,   0.118 ns,   0.116 ns,   0.126 ns,
                                    **open**    **open**    **open**    **open**
power on the workload               48.49 mW    48.02 mW    54.81 mW    55.44 mW,
                                                                        **open**
clock network                       7.14 mW     6.60 mW     7.81 mW     8.16 mW,
                                                                        **open**
static IR drop                      0.384%,     0.419%,     0.267%      0.347%
                                    **open**    **open**
==================================  ==========  ==========  ==========  ==========

The tree stage spreads the register clock pins over 0.065 to 0.087 ns, and
routing takes that to 0.11 to 0.15 ns, as in releases 1.4 to 2.0. The drop of
release 1.6 lies above release 1.3's at the lane products, where release 2.0
halved the TopMetal1 strap pitch. Release 1.6 keeps release 1.5's grid, and
so its abstract, to stay a drop-in for release 1.5. The run record gives the
figures of every check (run record, *Releases 1.6 and 2.1*).

Releases 1.7 and 2.2
--------------------

Releases 1.7 and 2.2 lay out the netlists with the frequency loop's mend
with the settings of releases 1.6 and 2.1: ``RELEASE=1.7`` takes release
1.5's (``FLOW_RELEASE`` 1.5) and ``RELEASE=2.2`` release 2.0's, at 7.2843 ns.
The mend adds a compare of ``mu`` and ``LOOP.step`` to each notch channel and
no register. Synthesis gives 37,434 cells for release 1.7 and 38,182 for
release 2.2, 4,575 and 5,162 registers as before. Release 1.7's abstract
equals releases 1.3's and 1.6's but for antenna figures, and release 2.2's
equals release 2.1's.

The whole sign-off runs of run r17_record end ``SIGNOFF OPEN``:

==================================  ==========  ==========  ==========  ==========
figure                              1.7 A       1.7 B       2.2 A       2.2 B
==================================  ==========  ==========  ==========  ==========
slow setup, ``func``                +0.317 ns   +0.297 ns   +0.388 ns   +0.404 ns
hold                                +0.092 ns   +0.096 ns   +0.091 ns   +0.106 ns
register clock skew                 0.133 ns,   0.109 ns,   0.119 ns,   0.138 ns,
                                    **open**    **open**    **open**    **open**
power on the workload               48.28 mW    47.57 mW    55.37 mW    55.89 mW,
                                                                        **open**
clock network                       6.72 mW     6.23 mW     8.30 mW,    8.71 mW,
                                                            **open**    **open**
static IR drop                      0.382%,     0.348%      0.241%      0.252%
                                    **open**
==================================  ==========  ==========  ==========  ==========

The tree stage spreads the register clock pins over 0.071 to 0.092 ns, and
the routed balance leaves 0.107 to 0.136 ns, as in releases 1.4 to 2.1. The
clock network of the speed grade reads 0.5 mW above release 2.1's in both
outlines, and release 1.7's 0.4 mW below release 1.6's: the same settings on
netlists that differ by a compare give clock trees that differ by that much.
The run record gives the figures of every check (run record, *Releases 1.7
and 2.2*).

Releases 1.8 and 2.3
--------------------

Releases 1.8 and 2.3 lay out the netlists with the frequency loop's rule at
``mu`` 9 with the settings of releases 1.7 and 2.2: ``RELEASE=1.8`` takes
release 1.5's (``FLOW_RELEASE`` 1.5) and ``RELEASE=2.3`` release 2.0's, at
7.2843 ns. The rule adds a 34-bit dot-product register with its adder and a
compare to each notch channel. Synthesis gives 38,081 cells for release 1.8
and 38,978 for release 2.3, 4,609 and 5,196 registers. Release 1.8's
abstract equals releases 1.3's and 1.7's but for antenna figures, and release
2.3's equals release 2.2's.

The whole sign-off runs of run r18_record ended ``SIGNOFF FAIL`` on their
goal rows alone, and end ``SIGNOFF OPEN`` run again with those rows in
``signoff/pending``:

==================================  ==========  ==========  ==========  ==========
figure                              1.8 A       1.8 B       2.3 A       2.3 B
==================================  ==========  ==========  ==========  ==========
slow setup, ``func``                +0.225 ns   +0.290 ns   +0.299 ns   +0.363 ns
hold                                +0.086 ns   +0.089 ns   +0.093 ns   +0.103 ns
register clock skew                 0.131 ns,   0.124 ns,   0.097 ns    0.115 ns,
                                    **open**    **open**                **open**
power on the workload               48.75 mW    47.89 mW    55.53 mW    55.16 mW
clock network                       7.34 mW     6.46 mW     8.22 mW,    7.96 mW,
                                                            **open**    **open**
static IR drop                      0.364%      0.407%,     0.220%      0.292%
                                                **open**
==================================  ==========  ==========  ==========  ==========

Against releases 1.7 and 2.2 the same settings on a netlist of about 640
more cells moved each open goal by up to a few per cent either way: release
1.8 A's drop and release 2.3 A's skew and 2.3 B's workload now meet their
goals, and release 1.8 B's drop (0.407% against 0.348%) no longer does. No
layout was tried again for the open goals. The run record gives the figures
of every check (run record, *Releases 1.8 and 2.3*).

