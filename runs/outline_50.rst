Outline for 50% after routing
=============================

The planned outline of 2,700 x 900 um was sized from an estimate of the cells
after the clock tree and repair. The one-notch netlist filled it to 45.7%
after placement and 46.5% after routing (run record *First routed layout of
revision A*, 684,386 um2 of cells), short of the specification's 50% for
revision A. This run resized the die from the routed figure and took both
revisions from the netlist to GDS in the new outline, at commit 5a3da1d,
on 4 threads.

Sizing
------

At 50% the core must hold the routed cells twice over plus the memories:
0.684 / 0.50 + 0.878 = 2.247 mm2. A 3:1 die of 2,640 x 880 um with the
10.08 um margin gives a core of 2,619.84 x 858.06 um (2.248 mm2). Revision B
removes 6% of 880 um, 52.8 um, rounded up to 126 tracks of 0.42 um, so its
die is 2,640 x 827.08 um. The pin ranges on the north and south edges were
moved to x 2,300 to 2,620 um to stay inside the narrower die. The memories
keep their x positions, and the north row moves down with the north core
edge.

Early memory clock
------------------

The first try of revision A in the new outline stopped in the clock tree stage. The stage
added delay cells ahead of the register tree's root until the memories' lead
came within 50 ps of its 0.95 ns aim, and the last cell took the lead to
1.003 ns, outside the planned 0.8 to 1.0 ns, so the stage failed on its own
window check. The search now tries every delay cell at each step and keeps
the one that comes nearest the aim without passing it by more than 30 ps
(commit e394a7b). Both revisions then ended inside the window:

==========  ======================  =================  ==================
revision    delay cells             lead after tree    lead after routing
==========  ======================  =================  ==================
A           ``dlygate4sd2_1``,      0.924 ns           0.963 ns
            ``dlygate4sd1_1``
B           ``dlygate4sd2_1``       0.914 ns           0.951 ns
==========  ======================  =================  ==================

Results
-------

Slacks are in ns at the slow corner unless marked, on extracted wires after
routing, with 5% OCV. Hold is the worst of the slow and fast corners, which
was the fast one in every row.

================  ===========  ======  ======  ======  =======  ========  ======
run               outline um   cells   util.   setup   hold     overflow  router
                                                                          errors
================  ===========  ======  ======  ======  =======  ========  ======
first_route, A    2700 x 900   47,878  46.5%   +0.911  +0.092   6         0
outline_50, A     2640 x 880   48,304  50.4%   +0.921  +0.089   2         0
outline_50, B     2640 x       48,052  55.8%   +0.891  +0.094   8         0
                  827.08
================  ===========  ======  ======  ======  =======  ========  ======

Both revisions are within 3% of their targets (50% and 55%). The smaller die
did not cost setup slack, and the fast-corner hold stayed near +0.09 ns in
both.

Not checked
-----------

The first whole sign-off run was made on this revision A layout and is
recorded in *Read-data capture at the memory pins*. It found the read-data
pins of ``u_fft1`` over the kit's load limit, which this layout still has.
No sign-off ran on this revision B layout.
