First routed layout of revision A
=================================

.. image:: first_route.png
   :alt: Routed revision A, Metal2 to Metal5: the channel between the memory
         rows is filled with Metal5 along the strip, and no signal crosses a
         memory

This run took revision A from placement through the clock tree, routing and
fill to a merged GDS, twice. The first run used the two-notch netlist of the
first placement (73,768 cells). The second used the one-notch netlist
(40,265 cells, synthesized before the CIR lane flag change) in the same
2700 x 900 um outline, so its utilization is below the 50% that the outline
will be resized to. Each stage ran on 4 threads. The second run went from the
netlist to GDS and the routed picture in 1 minute 34 seconds.

Results
-------

Slacks are in ns, on extracted wires after routing, with 5% OCV. Overflow
counts the gcell edges over the reduced global routing capacity, all of which
still had free tracks.

==========  =======  =====  ======  ======  ======  ========  ===  =======
netlist     cells    util   setup   hold    hold    overflow  DRC  antenna
                            slow    slow    fast
==========  =======  =====  ======  ======  ======  ========  ===  =======
two notch   83,220   76.1%  +0.648  +0.117  +0.053  22        0    0
one notch   47,878   46.5%  +0.911  +0.193  +0.092  6         0    0
==========  =======  =====  ======  ======  ======  ========  ===  =======

The worst setup paths after routing are in the notch channel (``turn_bit``
into ``turn`` at +0.91 ns, ``error_sign`` into ``error_re`` at +1.02 ns).
Right after the tree, before repair, the same netlist missed by 1.39 ns
(TNS -22.1 ns), and repair brought it to +0.86 ns. The worst hold paths are
the CIR write data into the B ports of the CIR banks at both corners.

Stage times in the second run were 3 s for the floorplan, pins, scan swap
and grid, 13 s for placement, 29 s for the clock tree, 20 s for routing, 7 s
for fill and the final views, and 15 s for the GDS merge.

Clock tree
----------

The memories sit on a branch of their own from the core clock port, and a
chain of two delay cells between the port and the register tree's root sets
how far they lead. Arrivals after routing, one-notch netlist, in ns:

=========  ======  ==============  =====  =====  =====
clock      corner  pins            mean   skew   lead
=========  ======  ==============  =====  =====  =====
core_clk   slow    registers       1.540  0.122
core_clk   slow    port registers  1.529  0.108
core_clk   slow    memories        0.579  0.103  0.961
core_clk   fast    registers       0.706  0.039
core_clk   fast    port registers  0.703  0.033
core_clk   fast    memories        0.287  0.073  0.418
fab_clk    slow    registers       0.493  0.018
fab_clk    fast    registers       0.224  0.011
=========  ======  ==============  =====  =====  =====

Port registers lie within 62 ps of the register mean at the slow corner and
20 ps at the fast corner.

Memory clock offset
-------------------

With the memory pins on a tree of their own and nothing else, the memories
led the registers by only 0.45 to 0.48 ns at the slow corner (register tree
1.16 ns, memory branch 0.69 ns), short of the planned 0.8 to 1.0 ns. The
memory branch can't get faster across the 2 mm to the far banks, so the
register tree is delayed instead. The clock tree stage adds delay cells
ahead of the register tree's root until the lead is within 50 ps of its aim
and fails if it ends outside the planned window.

The first routed run aimed at 0.90 ns. Routing then took the lead from
0.865 to 0.825 ns, and the memory branch's own skew rose from 9 to 105 ps,
so hold from ``cir_b_wdata`` into ``u_cir1`` ``B_DIN`` ended at 0.000 ns at
the slow corner, against a library hold time of 0.95 ns. With the aim raised
to 0.95 ns the routed lead was 0.945 ns and that hold slack +0.117 ns.

========================  ==========  ============  ===========  ===========
aim (two-notch netlist)   lead, tree  lead, routed  hold slow    hold fast
========================  ==========  ============  ===========  ===========
0.90 ns                   0.865       0.825         0.000        +0.030
0.95 ns                   0.973       0.945         +0.117       +0.053
========================  ==========  ============  ===========  ===========

Sign-off
--------

Sign-off ran with the timing and layout groups only. On the two-notch layout
every check passed its own items except one::

    OPEN  electrical   18 of 19 items passed, 730 s
            fail port_buffers: 136 ports meet logic with no buffer or pad between:
            adc_data[0], adc_data[10], adc_data[11], adc_data[12], adc_data[13] and 131 more

Placement now puts a buffer on every port after scan stitching (129 input
and 143 output buffers). Hold repair later turns some input buffers into
delay cells, which still count as buffers. On the one-notch layout every
check of both groups passed its own items, and each failed only on a pending
row that no longer covers a fault::

    FAIL  electrical   19 of 20 items passed, 272 s
            fail pending/*: nothing fails under the pending row nbis:electrical: remove the row
    FAIL  slack        42 of 43 items passed, 272 s
            fail pending/*: nothing fails under the pending row nbis:slack: remove the row
    figures: ... cell_area_um2=6.8442e+05 wire_length_um=2.4094e+06 power_mw=57.006
    period_ns=8.0128 setup_slack_ns=0.26116 hold_slack_ns=0.095434 ...

Sign-off's slacks agree with the flow's own within 40 ps:

=======================  ========  ========
check                    flow      sign-off
=======================  ========  ========
setup, func, slow        +0.911    +0.891
hold, func, slow         +0.193    +0.230
hold, func, fast         +0.092    +0.095
register skew, slow      0.122     0.120
=======================  ========  ========

The worst setup slack over all modes, +0.261 ns, is the shift-mode bound
from ``core_rst_n`` to the held configuration data in the crossing unit.
Hold in shift mode is +0.095 ns, although the flow repairs hold in the
functional mode only. Static IR drop is 0.13% and power 57.0 mW.

Not checked
-----------

DRC and LVS on the GDS were not run, and neither was revision B. The snapshot
memory's ``A_DOUT`` pins carry a capacitance limit of 6.4e-14 pF in the kit's
Liberty, which all 64 of them exceed in the flow's reports. Sign-off's
electrical check does not flag them. The first sign-off attempt stopped at
once, because the project then held two lists of open items. The two-notch
results come from a copy of the project without the second list, which was
empty.
