Global-route overflow at the strap via stacks
=============================================

Both revisions of the run *Limit margins and the shift-mode reset bound*
ended global routing with overflow and went on to detailed routing, 2 edges
in revision A and 8 in revision B, against the rule that detailed routing
starts only at zero overflow. The figures below come from the netlist of
commit 3b566ec built with the flow of the working tree on 4 threads. Built
with the flow of that commit, the netlist gives the limit_margins figures
again exactly, and those are the "before" columns.

Where the edges were
--------------------

The router's layer summary and congestion report after the second global
route (revision B)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Metal2          116530         44540           38.22%             0 /  1 /  3
    Metal3          200257         82328           41.11%             1 /  0 /  2
    Metal4          275549         66799           24.24%             0 /  1 /  3
    Metal5          541740        127880           23.61%             0 /  0 /  0
    Total          1134076        321547           28.35%             1 /  2 /  8

    violation type: Vertical congestion
        comment: capacity:5 usage:6 congestion:1
        bbox = (1396.8000, 446.4000) - (1404.0000, 453.6000) on Layer -

The eight edges lie in the logic channel between x 1,245 and 1,706 um, among
the cells of the notch bank, and every one of them is in a 7.2 um routing
column crossed by a TopMetal1 strap of the core grid: the VSS straps at
x 1,249.68, 1,400.88 and 1,703.28 um. The two edges of revision A lie at the
strap at x 1,400.88 um and next to the VDD strap at x 1,325.28 um. None lies
at a memory pin edge, in a slot between memories or in the south channel.

Each strap meets every Metal1 rail of its net through a via stack from Via1
to TopVia1. The stacks were as wide as the strap, ten cuts, so they closed
Metal2 to Metal4 over 4 um at every second row. A global route of the
placed design with its signal nets taken out shows what the grid alone takes
from a column at a VSS strap:

=======  ===========  ===============  ===============
layer    tracks in a  closed by the    closed by the
         column       ten-cut stacks   four-cut stacks
=======  ===========  ===============  ===============
Metal2   15           10               4
Metal3   17           1                1
Metal4   15           10               4
Metal5   17           3                3
=======  ===========  ===============  ===============

A VDD strap straddles two columns and takes about as much from the pair. A
strap column had a third of the vertical capacity of its neighbours, and the
notch bank, whose cells carry the most pins per area of any unit (28 per
100 um2), fills the channel there. The picture ``runs/zero_overflow.png``
shows the Metal2 and Metal4 use of each column in that part of revision B
before (top) and after (bottom) the change. The strap columns are the pale
stripes, red marks a vertical overflow edge and blue a horizontal one.

Changes
-------

The rail via stacks are held to four cuts (``add_pdn_connect -max_columns
4``), which closes 4 of the 15 vertical tracks. Via1 to Via4 have 20 ohm a
cut, so a stack has about 21 ohm where it had 10, about 1 mV at the 50 uA
that the grid was sized for, and 12.5 uA a cut against the 0.4 mA limit of
Via1.

Global routing is a stage of its own, ``make grt``, whose checkpoint
``5_1_grt.odb`` carries the routing guides, so that a change can be judged
there. The detailed route reads it. The stage writes ``5_1_grt.metrics``
with the overflow of both routes and the timing before and after the repairs
on the global routes, and ``5_route.metrics`` carries them on.

The placement stage's congestion estimate now runs with the routing stage's
layer capacities. Without them it read 0 overflow in both revisions of the
run before.

Results
-------

Slacks are in ns from the flow's own reports. "Global route" is the first
global route of the routing stage, before its repairs. Hold is the worst of
the slow and fast corners.

==================================  =========  =========  =========  =========
figure                              A before   A after    B before   B after
==================================  =========  =========  =========  =========
overflow, placement estimate        0 (1)      2          0 (1)      0
overflow, first global route        5          3          7          0
overflow, before detailed routing   2          1          8          2
setup, global route                 +0.626     +0.709     +0.797     +0.519
hold, global route                  +0.035     +0.082     +0.013     +0.082
setup after repair, global route    +0.668     +0.764     +0.869     +0.573
setup, slow, routed                 +0.830     +0.838     +0.944     +0.706
hold, routed                        +0.088     +0.095     +0.071     +0.083
router violations                   0          0          0          0
utilization after placement         49.1%      49.1%      54.6%      54.6%
utilization after routing           50.4%      50.3%      55.7%      55.8%
cells after routing                 48,575     48,433     48,131     48,164
==================================  =========  =========  =========  =========

(1) Without the routing stage's layer capacities.

The vertical overflow edges, one in revision A and six in revision B, are
gone. Three horizontal edges remain, one in revision A and two in revision
B, each one track over its capacity, and again in strap columns inside the
notch bank. There the Metal5 pads of
TopVia1 (a 0.42 um cut with 0.1 um of Metal5 round it) close 3 of the 17
Metal5 tracks, and the cut count does not change that. The router reports
free tracks at each of them, and the detailed router ended with 0 violations
in both revisions, but the rule is not met yet.

Revision B lost 0.24 ns of setup slack after routing. Its worst path moved
from the canceller's error difference to an FFT address into ``u_fft1``
(+0.706) and a lane product of the canceller (+0.709). The slack after the
clock tree was nearly the same (+0.899 against +0.926), so the loss comes
from the global routes in the crowded part of the notch bank. Another
placement draw (seed 2 for the flow before, seed 3 for the flow after,
revision B) shows how far the figure moves with the placement alone:

==================================  ==============  ==============
figure, revision B                  before, seed 2  after, seed 3
==================================  ==============  ==============
overflow, first global route        5               2
overflow, before detailed routing   10              2
setup, slow, routed                 +0.805          +0.980
hold, routed                        +0.091          +0.083
router violations                   0               0
==================================  ==============  ==============

The ten edges of the earlier draw lie in strap columns too. With four-cut
stacks a strap column still has 12 vertical tracks of capacity against 17
elsewhere, and the seed 3 draw left one vertical edge at the strap at
x 1,249.68 um besides a horizontal one.

Tried and not kept
------------------

Each was run to the end of global routing on one placement, and none gave
zero overflow in both revisions:

=================================================  ==========  ==========
change, on top of the four-cut stacks              A           B
=================================================  ==========  ==========
none (the change above)                            1           2
routing stage's layer capacities in placement      3           2
partial blockages at 45% density over each strap   2           0
column during global placement
the same, with one site of padding on the notch    3           failed (2)
bank's cells
Metal3 at 0.40 instead of 0.50                     7           0
the partial blockages, Metal3 at 0.40              3           0
Metal3 at 0.30                                     2           0
the partial blockages, Metal3 at 0.30              1           0
the same, with the repairs routed incrementally    1           1
the same, with stacks of two cuts                  3           failed (3)
100 congestion iterations                          1           2
no timing weight in global routing                 5           1
=================================================  ==========  ==========

(2) The scan stitching found a synchronizer's first stage with no flop after
it. (3) A gate of a read-data path of ``u_cir0`` came out 45.5 um from its
pin, over the 45 um bound.

Without the four-cut stacks, the layer capacities in placement gave 6 and
12 edges. The remaining horizontal edges move with the placement, but they
stay in strap columns in the middle of the notch bank, where the horizontal
demand of a plain global route is about equal to the capacity that the layer
adjustments leave.

On the frozen netlist
---------------------

The netlist of the RTL frozen at ``440e2e5`` (40,364 cells) brought the
horizontal edges back in revision A: 6 after the first global route and 7
after the repairs, with the placement of that draw. Every edge again lay in
the notch bank, next to the strap column at x 1,249.68 um (the VSS strap of
the grid of ``0a76498``, shifted by the wider pitch below) or at the next
strap, and two in the north-east corner by the AHB pins. Each change below
was judged at the end of global routing, on both revisions:

=================================================  =========  =========  =======  =======
change, on top of the four-cut stacks              A first    A after    A setup  B after
                                                                         (ns)
=================================================  =========  =========  =======  =======
TopMetal1 at 151.2 um (the grid of ``0a76498``)    5          4          +0.744   1
TopMetal1 at 302.4 um                              6          7          +0.766   0
the same, layer capacities during placement        4          5          +0.749   failed (1)
302.4 um, placement density 0.55                   4          2          +0.860   0
302.4 um, density 0.55, Metal3 at 0.40             0          1          +0.861   0
302.4 um, density 0.55, Metal3 at 0.30             0          0          +0.861   0
302.4 um offset to 105.6 um, density 0.55,         0          0          +0.703   0
Metal3 at 0.40
=================================================  =========  =========  =======  =======

(1) Two read-data path cells came out beyond the 45 um bound at placement.

"First" is the first global route and "after" the route after the repairs
on it. The last row was kept. Doubling the TopMetal1 pitch halves the strap
columns (the grid's drop stays far below the limit, and each memory keeps
two straps of each net), and the offset puts the straps about 75 um either
side of the notch bank's densest column instead of through it. The lower
placement density spreads revision A's notch bank (revision B's utilization
lies above 0.55, so its placement does not change), and Metal3 keeps 60% of
its tracks for global routing instead of half, which gives about 1.7 more
horizontal tracks at each edge of a 7.2 um cell. Metal3 at 0.30 also reached
zero, with the straps through the column. It was not kept, because the
offset removes the cause rather than the shortfall.

With the kept flow (``3e754b4``), both revisions run to GDS with 0 overflow
before and after the repairs, and the router ends with 0 violations:

=================================  ===========  ===========
figure                             revision A   revision B
=================================  ===========  ===========
overflow, placement estimate       1            1
overflow, first global route       0            0
overflow, before detailed routing  0            0
setup, slow, routed (ns)           +0.702       +0.863
hold, routed (ns)                  +0.089       +0.093
router violations                  0            0
utilization after routing          50.5%        56.3%
cells after routing                48,633       48,491
=================================  ===========  ===========

Not checked
-----------

Both revisions were taken through fill (revision B by running the fill
stage's script on its routed checkpoint), with the same slacks as after
routing. Sign-off's grid check passed on both (7 of 7 items each). The
static IR check did not run, because the workload test of the newer bench
fails on this older netlist before the drop is computed. Neither revision has
GDS, DRC, LVS, current density or sign-off timing with the narrower via
stacks. Apart from the two draws above, each figure rests on one placement.
