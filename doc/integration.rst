Integration notes
=================

``nbis`` comes to the chip as one flat hard block, a strip 2,640 um wide that
sits with the MAC fabric along its north edge and the STS correlator along its
south edge. Revision A is 880 um tall. Revision B, for the stepping in which
the correlator grows, is 827.08 um tall, because its south 52.92 um is cut
away. It has the same netlist, and its west, east and north pins keep their
places against the north-west corner. Both revisions are built from the RTL
frozen at commit 440e2e5 with the layout flow of commit ebb980f, and both are
signed off. Release 1.1 adds one register bit to both by an ECO (see *Release
1.1* below), release 1.2 lays that function out anew (see *Release 1.2*), and
release 1.3 adds a status bit for the window count (see *Release 1.3*).
Releases 1.6 and 2.1 change rules of the crossing, the core reset and the
notch bank (see *Releases 1.6 and 2.1*), and releases 1.7 and 2.2 the
frequency loop's (see *Releases 1.7 and 2.2*). The function is in :doc:`plan`, the
ports and registers in :doc:`interface`, and the floorplan in
:doc:`physical`.

Every measured figure on this page comes from ``make signoff`` run as one
command in a fresh clone of commit 080611c (run clean_signoff, record *One
clean make signoff*), which rebuilt both layouts and then ran the steps below
on them. Each table names its step:

=====================  =========================================================
step                   what it is
=====================  =========================================================
``nbis-reva``,         the whole sign-off runs, which ended in ``SIGNOFF PASS``
``nbis-revb``          and put their figures in ``runs/signoff.csv``
views                  ``make handoff`` on each revision's final database
clock report           ``make clock-report`` on the same databases, with the
                       parasitics of the views
density                the kit's density rules alone on each revision's GDS
                       view, outside ``make signoff``
=====================  =========================================================

Release 1.1
-----------

Release 1.1 is release 1.0 with one late functional change, made as an ECO on
the routed databases of both revisions: the sticky ``cir_saturated`` flag.
Take the views of release 1.1 from ``build/eco/views/<revision>/``, which
``make eco-handoff VARIANT=reva`` (or ``revb``) writes with the same steps and
file names as the views below. ``make signoff`` builds release 1.0, then the
ECO, and writes both sets.

For software the change is two register bits (:doc:`interface`, *CIR
saturation flag*):

==============  ===  ======  =================================================
register        bit  access  meaning
==============  ===  ======  =================================================
``STATUS``      6    W1C     ``cir_saturated``: an add of the accumulating
                             window saturated, in I or Q of any lane
``IRQ_ENABLE``  6    RW      enables ``cir_saturated`` onto ``irq`` (reset 0)
==============  ===  ======  =================================================

A driver written for release 1.0 must write 0 to both new bits. One that wrote
all ones to ``IRQ_ENABLE`` and cleared ``STATUS`` with ``0x0A`` would now get
an interrupt that it never clears.

For the chip the change is confined to the inside of the block. The ECO added
cells and routed only the nets whose pins changed, with every other cell
locked (see :doc:`physical`, *ECO of release 1.1*):

=================================  ==============  ==============
change against release 1.0         revision A      revision B
=================================  ==============  ==============
registers added (new clock sinks)  10              10
other cells added                  47              49 (2 of them
                                                   fanout buffers)
cells removed                      6               6
cells moved or resized             0               0
nets routed again                  163             157
cells in the final netlist         48,761          48,533
=================================  ==============  ==============

The outline, the pins and their order, the memories, the power grid and the
clock tree's cells and places are those of release 1.0, as sign-off's
``frozen`` check held them. ``make eco-compare-views`` compares the views of
both releases: the pin file of each revision is the same file, and so is the
LEF abstract, antenna figures included. The netlist, parasitics, timing
models and GDS differ, so take all of them from release 1.1.

The whole sign-off runs of the ECO layouts (``nbis-eco-reva`` and
``nbis-eco-revb`` of run eco_record, see the run record *Release 1.1*) ended
in ``SIGNOFF PASS``. Against release 1.0 (run clean_signoff):

=================================  ===================  ===================
figure                             revision A           revision B
                                   1.0 / 1.1            1.0 / 1.1
=================================  ===================  ===================
setup, func, slow / typ / fast     unchanged, +0.549 /  unchanged, +0.679 /
                                   +2.787 / +3.278 ns   +2.805 / +3.300 ns
setup, shift, slow                 +5.081 / +5.081 ns   +4.775 / +4.775 ns
hold, slow / typ / fast            +0.229 / +0.176 /    +0.255 / +0.166 /
(release 1.0)                      +0.085 ns            +0.069 ns
hold, slow / typ / fast            +0.226 / +0.176 /    +0.259 / +0.166 /
(release 1.1)                      +0.086 ns            +0.069 ns
static drop VDD / VSS              unchanged, 6.41 /    unchanged, 6.22 /
                                   4.27 mV              4.93 mV
power on the workload              57.96 / 58.05 mW     58.12 / 58.21 mW
DRC, 862 rules                     0 / 0 markers        0 / 0 markers
LVS instances, nets                106,646, 49,367 /    94,564, 49,137 /
                                   106,642, 49,418      94,567, 49,190
=================================  ===================  ===================

The worst setup and hold path of every mode and corner ends at a register or
memory pin of release 1.0, none in the new logic, so every new path has more
slack than these. The slow-corner hold slack into the memories moved by a
few ps, with the coupling of the new wires that pass them. The timing models and SPEF of release 1.1
differ from release 1.0's only on the paths through the changed logic, but
take them whole.

The clock report and the density rules also ran on the ECO layouts (run
eco_bench, see the run record *Release 1.1: the extended testbench and the
ECO layouts' own checks*). At the slow corner the memories lead the register
mean by 0.900 to 0.936 ns (A) and 0.958 to 0.986 ns (B), and the register
mean of ``core_clk`` moved by 1 ps at most (1.572 ns in A, 1.556 to 1.557 ns
in B). The spread of
``fab_clk`` in revision B rose from 0.022 to 0.051 ns with its three new
sinks. The global densities of the ECO views are within 0.04 points of
release 1.0's, so the table under *Metal fill and density* holds for both
releases.

Release 1.2
-----------

Release 1.2 is release 1.1's function laid out anew from synthesis in both
outlines, with shared ties, spare cells, area recovery, a balanced register
tree and a VDD strap inside each core edge (see :doc:`physical`, *Release
1.2*). It replaces release 1.1 as a drop-in: the ports, the pin shapes and
their order and the outline are release 1.1's, and sign-off holds them to
release 1.1's final DEF of the same revision. The function, the registers and
the testbench are release 1.1's. Take its views from
``build/release_1_2/views/<revision>/``, which ``make handoff VARIANT=reva
RELEASE=1.2`` (or ``revb``) writes with the same steps and file names as the
views below, plus the spare-cell map.

``make r12-compare-views`` holds the views to release 1.1's. The pin file is
the same. The abstract is the same but for the antenna figures of most pins,
which follow the new routing, and three TopMetal1 obstruction rectangles:

=========================================  ==================  ==================
TopMetal1 obstruction                      revision A (um)     revision B (um)
=========================================  ==================  ==================
new VDD strap inside the west core edge    x 58.48 to 62.48,   x 58.48 to 62.48,
                                           y 30.34 to 849.06   y 30.34 to 796.14
new VDD strap inside the east core edge    x 2,577.52 to       x 2,577.52 to
                                           2,581.52, y 14.49   2,581.52, y 14.49
                                           to 870.03           to 817.11
short strap in the slot west of ``u_cir0``  y 211.05 to 250.11  y 211.05 to 250.11
(x 711 to 715)                             (was 180.54)        (was 180.54)
=========================================  ==================  ==================

Keep your TopMetal1 straps and fill off the two new straps, as off the
block's other straps.

Sign-off of release 1.2 (run r12_record):

=================================  ==================  ==================
figure                             ``nbis-r12-reva``   ``nbis-r12-revb``
=================================  ==================  ==================
setup, slow corner, ``func``       +0.389 ns           +0.304 ns
hold, every mode and corner        +0.069 ns           +0.097 ns
power on the workload              58.34 mW            57.63 mW
of which the spare flops           0.375 mW            0.334 mW
static drop, worst rail            4.50 mV (0.38%)     4.82 mV (0.40%)
register clock skew                0.090 ns            0.106 ns
=================================  ==================  ==================

The timing views change with the new layout. From release 1.2 the views are
extracted with the technology LEF's via resistance, as sign-off extracts,
where release 1.1's took the database's, a tenth of it (see :doc:`physical`,
*Clock spread*). On that extraction the register mean of ``core_clk`` at the
slow corner moves from 1.586 to 1.592 ns in revision A and from 1.569 to
1.464 ns in revision B, where one cell of the delay chain was taken out. The
SDC views carry the new means, so take the views of release 1.2 whole rather
than mixing them with release 1.1's, and allow for the earlier clock of
revision B at the ports.

=======================================  ======  ======  ======  ======  ======  ======
release 1.2, from the clock report       A slow  A typ   A fast  B slow  B typ   B fast
=======================================  ======  ======  ======  ======  ======  ======
``core_clk`` registers, mean             1.592   1.019   0.691   1.464   0.919   0.608
``core_clk`` registers, spread           0.088   0.052   0.033   0.099   0.060   0.043
``core_clk`` memory clock pins, mean     0.665   0.433   0.300   0.595   0.389   0.273
``fab_clk`` registers, mean              0.470   0.296   0.196   0.449   0.283   0.189
``fab_clk`` registers, spread            0.024   0.015   0.010   0.008   0.005   0.005
=======================================  ======  ======  ======  ======  ======  ======

At the slow corner the memory clock pins lead the register mean by 0.920 to
0.942 ns (A) and 0.862 to 0.883 ns (B), and the registers on paths to and
from the ports lie within 0.053 ns (A) and 0.043 ns (B) of the mean. On the
same extraction release 1.1's registers spread over 0.105 ns (A) and 0.086 ns
(B), so revision B's spread grew by 13 ps. Sign-off reads revision B's
register skew at 0.106 ns, over the 0.10 ns budget (see *Release 1.2* in the
README's open items).

Scan is as in release 1.1: chains 0 to 6 hold the 4,202 core flops, 600 or
601 each, and chain 7 the 373 fabric flops. The spare flops are in no chain.

Spare cells
~~~~~~~~~~~

Each revision holds spare clusters on a grid of 201.6 by 151.2 um, 56 in
revision A and 50 in revision B, so that a late change can be made in the
metal layers alone. Every point of the standard-cell rows lies within 300 um
(Manhattan) of a cluster's centre. ``nbis_spares.txt`` among the views lists
every spare cell with its master, its place (lower-left corner, um) and its
orientation. A cluster ``spare_cC_rR`` holds these cells, named
``spare_cC_rR_KIND``:

=========  ==================  ==================================================
KIND       master              state as delivered
=========  ==================  ==================================================
inv0,      ``sg13g2_inv_2``    input on tie0, output open
inv1
nand2      ``sg13g2_nand2_1``  inputs on tie0, output open
nor2       ``sg13g2_nor2_1``   inputs on tie0, output open
mux2       ``sg13g2_mux2_1``   A0 on tie0, A1 and S on tie1, output open
xor2       ``sg13g2_xor2_1``   inputs on tie1, output open
buf0,      ``sg13g2_buf_4``    input on tie1 (buf0) or tie0 (buf1), output open
buf1
flop       ``sg13g2_dfrbpq_1`` D and RESET_B on tie1 (held in reset), CLK on a
                               leaf of the ``core_clk`` register tree, Q open
high       ``sg13g2_tiehi``    output open
tie0,      ``sg13g2_tielo``    drive the inputs above
tie1
=========  ==================  ==================================================

To use a spare in a metal-only change, disconnect the inputs that you need
from their tie and connect them to the logic, connect the output, and leave
every cell where it stands. A used flop needs its ``RESET_B`` moved to the
cluster's tie-high or to a reset net of its domain. Its clock is already
balanced with the other registers. It is not a scan flop and stays outside
the chains. A change that adds a mux and a flop in front of a register cost
0.33 to 0.50 ns of setup at the slow corner from a cluster 73 to 116 um
away, and 0.82 to 0.87 ns from one 252 to 300 um away
(``make spare-trial``, see :doc:`physical`, *Metal-only changes*). Every
change must pass sign-off again. Spares serve small changes, about one flop
and a few gates at a place, and none is on ``fab_clk``.

Release 1.3
-----------

Release 1.3 adds one read-only bit to release 1.1's function. It is a
metal-only change on release 1.2's layouts, made with three spare cells of
each revision, so that the base masks stay: only Metal2 to Metal4 and Via1 to
Via3 differ from release 1.2's GDS (:doc:`physical`, *Release 1.3*). It
replaces release 1.2 as a drop-in: ports, pin shapes, pin order, outline and
the pin file are the same, and the view comparison finds the abstract the
same as release 1.2's, antenna figures of the pins included.

==========  ===  ======  ===================================================
register    bit  access  meaning
==========  ===  ======  ===================================================
``STATUS``  7    RO      ``cir_count_unaligned``: ``CIR_SYMBOLS.count + 1``
                         is not a multiple of 4
==========  ===  ======  ===================================================

The residue that the regenerator takes out is exact only when
``CIR_SYMBOLS.count + 1`` is a multiple of 4 (:doc:`interface`, *Register
map*). Up to release 1.2 the block accepted any count and gave no sign of
one that breaks this rule. From release 1.3 you can check it:

* Write ``CIR_SYMBOLS``, then read ``STATUS`` before you start a capture
  (before ``cor_acq`` rises). Bit 7 reads 1 while the count breaks the rule.
  The bit follows the written value at once, so the read may come in the
  transfer right after the write, and it reads the same while the core is in
  reset.
* Treat bit 7 at 1 as a driver fault and write a count whose two low bits are
  ones (3, 7, 11 and so on) before the capture.
* Do not enable it as an interrupt. Bit 7 has no enable, and ``IRQ_ENABLE``
  bit 7 stays reserved and reads 0.
* Writes to ``STATUS`` bit 7 are ignored, so a W1C write that clears bits 1,
  3 or 6 may carry bit 7 at either value. A driver that masks ``STATUS`` with
  ``0x7F`` sees what it saw before.

Nothing else of the function changes. A window whose count breaks the rule
still accumulates and streams as before, with the residue error that
:doc:`plan` (*Residue projection*) gives.

The timing models change on one arc: ``ahb_hrdata[7]`` now goes through the
new mux, and its slow clock-to-output is longer. The block still meets the
6.13 ns budget of the bus outputs with +2.800 ns (A) and +2.860 ns (B) of
slack at the slow corner on that pin. Take release 1.3's views whole.

Three spares of one cluster are used in each revision and are gone for later
changes. The spare-cell map (``nbis_spares.txt``) marks them ``used`` with the
nets they now serve, lists every other spare as ``free``, and ends with the
free count by master (669 cells left in A, 597 in B):

==========  ================================  ================================
revision    used spares                       nets served
==========  ================================  ================================
A           ``spare_c12_r05_nor2``,           ``u_regs._0005_``,
            ``spare_c12_r05_inv0``,           ``u_regs._0006_``,
            ``spare_c12_r05_mux2``            ``u_regs._0067_``, ``net9751``
                                              and the new nets
B           ``spare_c12_r04_nor2``,           ``u_regs._0005_``,
            ``spare_c12_r04_inv0``,           ``u_regs._0006_``,
            ``spare_c12_r04_mux2``            ``u_regs._0067_``, ``net9690``
                                              and the new nets
==========  ================================  ================================

The new nets are ``u_regs.cir_count_aligned``, ``u_regs.cir_count_unaligned``
and ``u_regs.read_bit7``. The rest of those two clusters (the NAND2, XOR2,
second inverter, buffers, flop and tie-high) stays free, on the same ties.

Release 1.4
-----------

Release 1.4 is release 1.3's function laid out anew in both outlines with 43
clock gates in front of the register groups that load rarely (:doc:`physical`,
*Release 1.4*). It replaces release 1.3 as a drop-in: ports, pin shapes, pin
order, outline, registers and function are release 1.3's, and the view
comparison finds the pin file and the abstract the same but for the pins'
antenna figures. Take release 1.4's views whole, since every cell moved.
Software sees no change.

Power
~~~~~

The block draws power in proportion to what it does, so the state that you
leave it in between packets counts. The table gives each operating state of
releases 1.3, 1.4 and 1.5 in revision A, measured by ``make r13-states``,
``make r14-states`` and ``make r15-states`` at the typical corner (1.20 V,
25 C) on the final netlists with their parasitics and the activity of a
netlist simulation of each state (revision B lies 0.1 to 0.9 mW lower in
every state):

==========================================  =============  =============  =============
state (revision A, mW)                      release 1.3    release 1.4    release 1.5
==========================================  =============  =============  =============
idle: clocks running, ``adc_valid`` low,    33.1           20.9           20.8
nothing enabled
hunting with the spectrum running           56.7           45.3           45.2
the notch alone                             48.6           37.1           37.0
preamble accumulation                       72.5           62.4           62.3
SFD streaming                               54.1           44.3           44.3
==========================================  =============  =============  =============

The same script reads the whole workload within 0.5 to 0.8% of sign-off's
power check (48.29 against 48.66 mW for release 1.5 in A). Before release
1.5 it read 17% lower, because the router's power report counted less of the
flops' internal power than the timer that sign-off uses, and this table
replaces the one given with release 1.4. On the workload sign-off gives
48.66 mW (A) and 47.95 mW (B) for release 1.5 in run r15_record, 48.72 and
48.23 mW for release 1.4, and 58.34 and 57.63 mW for release 1.3.

In idle the clock trees and the clock pins of the free-running pipelines
draw almost all of it. The gates close while their groups hold, so a state
costs what its units move. What software can do:

* Stop ``core_clk`` at the chip's clock controller whenever the receiver is
  off. The core keeps its configuration while its clock stands, and a
  configuration that the fabric writes meanwhile waits in the crossing's
  handshake until the clock runs again. ``STATUS`` bit 5 reads 1 until it
  has landed.
* Keep ``adc_valid`` low and the notch disabled between packets. The
  notch's pipelines then hold still, and only their clocks draw power.
* Start a spectrum only when you need a new pick. Hunting with the spectrum
  running takes about 24 mW more than idle.
* Keep ``CIR_SYMBOLS`` no larger than the ranging exchange needs. Each
  accumulation period reads and writes a CIR bank in every cycle, the most
  costly state.
* Poll ``STATUS`` no more often than you need. Each read starts a transfer on
  ``fab_clk``, though the register file's gates keep its cost small.

Clocks
~~~~~~

The gates sit inside the register trees, so the block's clock pins are as
before, and every timing arc of the views is timed through the gates. The
register clock skew is above the 0.10 ns budget in both revisions
(0.152 ns in A and 0.120 ns in B in run r14_record), which the chip's timing closure must allow for at the
ports' registers. The memory clock pins still lead the register mean by 0.8
to 1.0 ns at the slow corner. Every gate has its test enable on ``scan_en``,
so the chains shift as before.

Spare flops
~~~~~~~~~~~

Each spare cluster holds one more cell, a clock gate without a test enable
(``sg13g2_lgcp_1``, kind ``gate``), whose ``GCLK`` clocks the cluster's flop
and whose ``GATE`` is on the cluster's tie ``tie1``, so the spare flop's
clock is stopped. To use a spare flop in a metal-only change, move ``GATE``
to the cluster's ``high`` tie (or to an enable of your own) and route the
gate's and the flop's nets; the flop is then clocked one gate delay after
the gate's ``CLK``, which sits on the register tree. The spare-cell map
lists the gates with the rest.

Release 1.5
-----------

Release 1.5 is release 1.4's RTL and netlist with its clock tree built and
routed anew (:doc:`physical`, *Release 1.5*). It replaces release 1.3 and
release 1.4 as a drop-in: ports, pin shapes, pin order, outline, registers
and function are theirs, and the view comparison finds the pin file and the
abstract the same as both but for the pins' antenna figures (258 and 145
pins in A, 262 and 198 in B against release 1.3 and 1.4). Take release 1.5's
views whole. Software sees no change, and the power of each operating state
is within 0.4 mW of release 1.4's.

The clocks reach the registers later, which matters where the chip balances
its tree to the block's. Sign-off's register latency at the slow corner in
``func`` (ns):

===============  ===============  ===============  ===============
clock, revision  release 1.3      release 1.4      release 1.5
===============  ===============  ===============  ===============
``core_clk``, A  1.655            1.658            1.964
``fab_clk``, A   0.482            0.983            1.084
``core_clk``, B  1.523            1.754            1.792
``fab_clk``, B   0.459            1.008            0.856
===============  ===============  ===============  ===============

The timing views carry these latencies, so a chip that times the block from
its views needs no change beyond taking the new views. In revision A the
clock ports now drive the tree's first cells directly across the strip:
``core_clk`` carries 87 fF of wire and ``fab_clk`` 65 fF, against 3.5 and
18 fF in release 1.4 (review row Z5). Drive them as you drive any clock pin
of that load. Revision B's ports carry 3 and 27 fF.

The register clock skew is 0.098 ns in A, inside its 0.10 ns budget, and
0.1175 ns in B (0.105 ns at the fast corner), which the chip's timing
closure must allow for at the ports' registers of revision B. The memory
clock pins lead the register mean by 0.87 to 0.90 ns (A) and 0.84 to 0.89 ns
(B) at the slow corner.

Release 2.0
-----------

Release 2.0 is the 137.28 MHz speed grade of the block. ``core_clk`` runs at
7.2843 ns in place of 8.0128 ns, and the fabric clock, scan shift and the
port budgets in ns stay as rated. It is release 1.4's RTL with the speed
grade's patch, laid out anew in both outlines (:doc:`physical`, *137.28 MHz
speed grade*). Ports, pin shapes, pin order, outline and registers are
release 1.3's. On the first layouts the view comparison found the pin file
the same as release 1.5's and the abstract the same but for the antenna
figures of 258 pins (A) and 262 pins (B). Take release 2.0's views whole.

Deliver ``core_clk`` at 137.28 MHz from the ADC clock's divider, with the same
uncertainties as the rated grade (240 ps setup, 50 ps hold). Software sees
the register map of the rated grade, but a written or adapted amplitude
applies one symbol word later, the notch update takes 6 cycles, and a
frequency loop step needs symbol words at least 19 words apart. The table is
in :doc:`interface`, *137.28 MHz speed grade*.

Each clock pin now drives one cell input, a ``sg13g2_buf_2`` beside the pin
that drives a ``sg13g2_buf_16``, so the pin sees about 2.5 fF and a short
wire, against 87 fF (``core_clk``) and 65 fF (``fab_clk``) in release 1.5's
revision A (review row Z5). Sign-off's register latency at the slow corner in
``func`` (run r20_record, in ns):

===============  ===============  ===============
clock, revision  release 1.5      release 2.0
===============  ===============  ===============
``core_clk``, A  1.964            2.010
``fab_clk``, A   1.084            1.237
``core_clk``, B  1.792            2.013
``fab_clk``, B   0.856            1.159
===============  ===============  ===============

The insertion delay from each clock pin, in ns, from the clock report on
release 2.0's views:

=======================================  ======  ======  ======  ======  ======  ======
figure                                   A slow  A typ   A fast  B slow  B typ   B fast
=======================================  ======  ======  ======  ======  ======  ======
``core_clk`` registers, mean             2.016   1.287   0.883   2.019   1.305   0.903
``core_clk`` registers, spread           0.134   0.076   0.067   0.121   0.092   0.091
``core_clk`` memory clock pins, mean     1.187   0.779   0.548   1.186   0.773   0.539
``fab_clk`` registers, mean              1.244   0.789   0.533   1.165   0.740   0.503
``fab_clk`` registers, spread            0.055   0.063   0.083   0.030   0.050   0.062
=======================================  ======  ======  ======  ======  ======  ======

The register clock skew is above the 0.10 ns budget in both revisions
(0.132 ns in A and 0.114 ns in B in run r20_record), which the chip's timing
closure must allow for at the ports' registers. The memory clock pins lead
the registers by 0.808 to 0.851 ns (A) and 0.804 to 0.864 ns (B) at the slow
corner, inside the speed grade's window of 0.70 to 1.00 ns.

The port budgets that you must meet are those of *Port budgets* below. What
the block keeps for itself shrinks with the core period:

=====================================  ==============  ==============
ports                                  rated           speed grade
=====================================  ==============  ==============
``adc_data``, ``adc_valid``,           4.57 ns         3.84 ns
``adc_sym``
``cor_*`` inputs and outputs           4.17 ns         3.44 ns
``core_rst_n``, bound inside           8.013 ns        7.284 ns
``scan_in[0:6]``, ``scan_out[0:6]``    2.0 ns, 5.77    1.82 ns,
in functional mode                     ns inside       5.22 ns inside
=====================================  ==============  ==============

In the speed grade 7.284 - 3.2 - 0.24 = 3.84 ns, for example, and the core
scan ports take a quarter of the period, 7.284 - 1.82 - 0.24 = 5.22 ns. The
fabric ports, ``scan_in[7]`` and ``scan_out[7]`` and shift mode keep their
figures.

The power of each operating state at the new clock, measured by ``make
r20-states`` at the typical corner on the final netlists of run r20_record
(mW):

==========================================  =============  =============  =============  =============
state                                       1.5, A         2.0, A         1.5, B         2.0, B
==========================================  =============  =============  =============  =============
idle: clocks running, ``adc_valid`` low,    20.83          24.82          20.25          24.98
nothing enabled
hunting with the spectrum running           45.22          51.49          44.64          51.85
the notch alone                             37.01          42.83          36.28          43.27
preamble accumulation                       62.33          70.21          61.73          70.66
SFD streaming                               44.28          50.36          43.63          50.80
==========================================  =============  =============  =============  =============

Release 1.5's figures are at 124.8 MHz. The faster clock and the 587 added
registers raise every state, most of all idle, where the clocks draw almost
all of the power.

Either grade drops in for release 1.3's pins and outline. Take release 1.5
where the ADC clock gives 124.8 MHz, since it draws less power and revision
A of it is signed off. Take release 2.0 only where the core clock must run at
137.28 MHz. Its open goals stand in ``signoff/pending``, and neither of its
revisions passes sign-off while they stay there.

Releases 1.6 and 2.1
--------------------

Release 1.6 is release 1.4's RTL with the patch ``release_1_6/rtl.patch``,
and release 2.1 is the 137.28 MHz speed grade built from it with the speed
grade's patch (:doc:`plan`, *137.28 MHz speed grade*). They take the place of
releases 1.5 and 2.0 as the rated grade and the speed grade. Ports, pins,
registers and fields are unchanged, and :doc:`plan` and :doc:`interface`
state their rules. Where earlier releases behaved differently, the chip and
its software must allow for it:

==============================  ================================  ================================
subject                         releases 1.6 and 2.1              earlier releases
==============================  ================================  ================================
``core_rst_n`` in the fabric    taken through a two-flop          taken at once, so
                                synchronizer on ``fab_clk``, so   ``core_ready`` and the core's
                                ``core_ready`` and the core's     values changed at any point of
                                values change on ``fab_clk``      a ``fab_clk`` cycle
                                edges (:doc:`interface`,
                                *Crossing timing*)
shortest ``core_rst_n`` pulse   2 ``fab_clk`` cycles, with        any glitch-free pulse
                                ``fab_clk`` running
a command written just before   dropped unless it landed before   could land again after the
a core reset                    the fabric saw the reset          reset and act twice
``STATUS`` bit 5 at 0           every earlier configuration and   the crossing had taken the
                                command write has landed in the   bundle, which could still be on
                                core (:doc:`interface`, STATUS    its way to the core
                                fields)
``NOTCH_FREQ`` written to a     kept and read back, and the       lost, so enabling the notch
disabled notch                  notch starts there when it is     restarted it at its earlier
                                enabled                           frequency
frequency loop                  a step clears the count of        a step could follow the last
                                updates at every setting, so the  one at the next symbol word and
                                loop steps at most at every       overshoot, and the notch
                                third symbol word. At ``mu`` 10   wandered up to 4 steps from the
                                to 12 it leaves the notch up to   tone, where a window kept up to
                                740 frequency LSBs from a tone,   6.5% of the tone
                                and below step 4 it pulls in
                                three times more slowly
                                (releases 1.7 and 2.2 mend it)
==============================  ================================  ================================

The reference model writes the test cases of both releases under their notch
rules (see :doc:`model`).

Releases 1.7 and 2.2
--------------------

Release 1.7 is release 1.6's RTL with ``release_1_7/rtl.patch``, and release
2.2 is the speed grade built from it with the speed grade's patch. They take
the place of releases 1.6 and 2.1 and keep their ports, pins, pin order,
outline, registers and rules, but one. A step of the frequency loop clears
the count of updates only at ``mu`` 7 to 9 with ``LOOP.step`` of 4 or more.
There the loop steps at most at every third symbol word, as in release 1.6.
At every other setting, ``mu`` 12 (the reset value) among them, it steps as
releases 1.4 and 2.0 did, at up to every symbol word, so it pulls in as fast
and holds the notch as close. :doc:`plan`, *Frequency loop*, gives the
offsets that the loop leaves at each ``mu`` and step. In its region (``mu``
7 to 9, steps 4 to 6, the tone amplitudes that each ``mu`` allows, and tones
at least 1,500 frequency LSBs from a multiple of a quarter of the sample
rate) they stay inside the offsets over which the residue limit holds. Near
a quarter of the sample rate the loop of every release can leave the notch
further away, or far away for good (within 300 LSBs of it a quarter of the
model's runs never pull in).

Releases 1.8 and 2.3
--------------------

Release 1.8 is release 1.7's RTL with ``release_1_8/rtl.patch``, and release
2.3 the speed grade built from it. They take the place of releases 1.7 and
2.2 and keep their ports, pins, pin order, outline and rules, but one: at
``mu`` 9 with ``LOOP.step`` 4 to 7, a step of the frequency loop waits for a
turn measured after it only when the turn that decided it is under an eighth
of a circle, that is near the tone. Further away the loop steps at up to
every symbol word, as releases 1.4 and 2.0 did. At every other setting the
loop is release 1.7's. With a strong tone at
``mu`` 9 and steps 6 and 7, release 1.7's loop could leave the notch at the
symbol-rate alias, about 2,064 LSBs from the tone, for good; release 1.8's
pulls in as release 1.4's did and holds the notch as close as release 1.7's
(:doc:`plan`, *Frequency loop*). Each notch channel gains a 34-bit register.

Take release 1.8 where the core clock runs at 124.8 MHz and release 2.3
where it must run at 137.28 MHz. Both carry the mends of releases 1.6 and
1.7, which releases 1.5 and 2.0 lack. No revision of either passes sign-off
while its open goals stand in ``signoff/pending`` (clock skew in three of the four layouts, the static drop of release 1.8's
revision B and the clock power of release 2.3).

Views
-----

``make handoff VARIANT=reva`` (or ``revb``) writes the views of a revision to
``build/views/<revision>/``. It reads the final database and GDS of the layout
flow (``make reva-gds`` or ``make revb-gds``) and runs ``flow/handoff.tcl``
once for each make step below, in 38 s (A) and 40 s (B) at two threads. The
sizes are those of the views of clean_signoff.

=====================  ===============================  =============  ===========  ===========
view                   files                            make step      revision A   revision B
=====================  ===============================  =============  ===========  ===========
GDS                    ``nbis.gds``                     copy of the    53.5 MB      53.2 MB
                                                        flow's GDS
LEF abstract           ``nbis.lef``                     views-layout   122 kB       121 kB
netlist                ``nbis.v``                       views-layout   8.0 MB       8.0 MB
netlist with fill and  ``nbis_physical.v``              views-layout   12.9 MB      12.2 MB
supplies
pin placement          ``nbis_pins.txt``                views-layout   17 kB        17 kB
SPEF                   ``nbis_slow.spef``,              views-layout   62.9 MB      63.8 MB
                       ``nbis_typ.spef``,                              each         each
                       ``nbis_fast.spef``
SDC                    ``nbis_func_slow.sdc``,          views-sdc      87 kB        87 kB
                       ``nbis_shift_slow.sdc`` and the                 each         each
                       same for typ and fast
Liberty timing model   ``nbis_slow.lib``,               views-timing   0.90 MB      0.90 MB
                       ``nbis_typ.lib``,                               each         each
                       ``nbis_fast.lib``
=====================  ===============================  =============  ===========  ===========

The GDS is the routed block with the kit's cell and memory layouts merged into
it. The LEF gives the outline, every signal pin with its antenna figures, and
the supply pins on TopMetal2. Metal1 to Metal5 are obstructed over the whole
block, and TopMetal1 where the block's own straps run. The netlist leaves out
the fill cells and keeps the antenna diodes, which the SPEF names. The eight
memories are instances of the kit's macros in both netlists. The LEF leaves
TopMetal1 between the block's straps, and TopMetal2 between its supply pins,
free for the chip.

The views-layout step extracts the routed wires once, with the flow's
extraction rules, and writes that as the typical SPEF. The slow and fast SPEF
are the same file with the capacitance scaled by 1.12 and 0.88, as sign-off
does for this kit.

The constraints in the repository find the mean clock arrival at the block's
registers with a procedure of the sign-off command. The SDC views have that
resolved, so they stand alone: each port delay is written against the clock
port, with the mean arrival of that corner added (see *Clocks*). There is one
file for each mode (functional, scan shift) and corner.

Each corner's Liberty model is written in a session of its own, in which only
that corner's cell and memory views are loaded. With several corners loaded,
the fast model can take the slow clock-to-output and hide hold misses at the
chip. The models time the functional mode from a copy of its SDC without the
port drivers, so that the clock pin's driver is not counted into every arc. A
few clock-to-output arcs of the views, in ns, at the first point of each table
(no clock slew, the least load):

=========================  ======  ======  ======  ======  ======  ======
output                     A slow  A typ   A fast  B slow  B typ   B fast
=========================  ======  ======  ======  ======  ======  ======
``cor_smp_data[0]``        2.181   1.366   0.906   2.151   1.337   0.876
``cor_tap_valid``          2.230   1.397   0.927   2.260   1.404   0.918
``ahb_hrdata[0]``          1.533   0.958   0.626   1.359   0.842   0.552
``irq``                    0.973   0.615   0.410   0.794   0.498   0.336
=========================  ======  ======  ======  ======  ======  ======

Each figure is the later of the rising and the falling arc.

The kit gives its memories Liberty views at all three corners, so no figure
of the models rests on a typical-only or abstract memory model, and none is an
estimate on that ground. The fast model pairs the cells at -40 C with the
memories at -55 C, the coldest corner that the kit gives them, as sign-off
does. The model leaves out path exceptions given with ``-through`` or ``-to``,
so it can be tighter than the block.

Pins
----

Pins on the west and east edges are on Metal3 and those on the north and south
edges on Metal4, each on a routing track. The table gives the pin centres of
each group in um, along the edge, from the views' pin tables. Take the exact
position of every pin from ``nbis_pins.txt`` or the LEF of its revision.

====================  =====  ====  ========================  ========================
ports                 edge   pins  revision A                revision B
====================  =====  ====  ========================  ========================
``adc_data[0:31]``    west   32    y 300.30 to 475.86        y 247.38 to 422.94
``adc_valid``         west   1     y 481.32                  y 428.40
``core_clk``          west   1     y 487.20                  y 434.28
``core_rst_n``        west   1     y 492.66                  y 439.74
``adc_sym``           west   1     y 498.54                  y 445.62
``adc_data[32:63]``   west   32    y 504.00 to 679.98        y 451.08 to 627.06
``cor_tap_data``      east   32    y 200.34 to 350.28        y 147.42 to 297.36
``cor_tap_valid``     east   1     y 355.32                  y 302.40
``cor_tap_last``      east   1     y 360.36                  y 307.44
``cor_tap_ready``     east   1     y 364.98                  y 312.06
``cor_sfd``           east   1     y 370.02                  y 317.10
``cor_acq``           east   1     y 374.64                  y 321.72
``cor_hunt``          east   1     y 379.68                  y 326.76
``cor_smp_sym``       east   1     y 384.30                  y 331.38
``cor_smp_valid``     east   1     y 389.34                  y 336.42
``cor_smp_data``      east   64    y 394.38 to 699.72        y 341.46 to 646.80
``fab_clk``           north  1     x 2,300.16                x 2,300.16
``fab_rst_n``         north  1     x 2,303.52                x 2,303.52
``ahb_hsel``          north  1     x 2,306.88                x 2,306.88
``ahb_htrans``        north  2     x 2,310.24 to 2,313.60    x 2,310.24 to 2,313.60
``ahb_hwrite``        north  1     x 2,316.96                x 2,316.96
``ahb_hsize``         north  3     x 2,320.32 to 2,327.04    x 2,320.32 to 2,327.04
``ahb_hburst``        north  3     x 2,330.40 to 2,337.12    x 2,330.40 to 2,337.12
``ahb_hprot``         north  4     x 2,340.48 to 2,350.56    x 2,340.48 to 2,350.56
``ahb_hready``        north  1     x 2,353.92                x 2,353.92
``ahb_haddr``         north  12    x 2,357.28 to 2,394.24    x 2,357.28 to 2,394.24
``ahb_hwdata``        north  32    x 2,397.60 to 2,502.24    x 2,397.60 to 2,502.24
``ahb_hrdata``        north  32    x 2,505.60 to 2,609.76    x 2,505.60 to 2,609.76
``ahb_hreadyout``     north  1     x 2,613.12                x 2,613.12
``ahb_hresp``         north  1     x 2,616.48                x 2,616.48
``irq``               north  1     x 2,619.84                x 2,619.84
``scan_en``           south  1     x 2,300.16                x 2,300.16
``scan_mode``         south  1     x 2,318.88                x 2,318.88
``scan_in[k]``,       south  16    x 2,337.60 to 2,619.84,   x 2,337.60 to 2,619.84,
``scan_out[k]``                    in the order              in the order
                                   ``scan_in[0]``,           ``scan_in[0]``,
                                   ``scan_out[0]``,          ``scan_out[0]``,
                                   ``scan_in[1]`` and so on  ``scan_in[1]`` and so on
====================  =====  ====  ========================  ========================

Buses run in bit order, from south to north and from west to east. The west
pins are centred at x 0.36 um and the east pins at x 2,639.64 um. The north
pins are centred at y 879.64 um in revision A and 826.72 um in revision B, and
the south pins at y 0.36 um.

If you keep the block's north edge where it is, every functional pin stays in
place between the revisions, and only the scan pins move, 52.92 um north with
the south edge. No west or east pin lies within 105 um of the revision A south
edge, so none falls in the bottom 6% of either outline.

Supplies
--------

The block has one supply, VDD and VSS at 1.2 V. Its supply pins are its
TopMetal2 straps, 4 um wide, which run the width of the core (x 10.08 to
2,629.92 um). The two nets alternate every 50.4 um, counted from the core's
south edge:

=====  =============================  =============================
net    revision A (strap centre, y)   revision B (strap centre, y)
=====  =============================  =============================
VSS    31.34 + 100.8 k um, k = 0..8   31.34 + 100.8 k um, k = 0..7
VDD    81.74 + 100.8 k um, k = 0..7   81.74 + 100.8 k um, k = 0..7
=====  =============================  =============================

Because the straps count from the south edge, they do not keep their place
against the north-west corner in revision B. Inside, the TopMetal2 straps meet
north-south TopMetal1 straps, which reach the Metal1 rails through via stacks
and the memories through Metal5 straps. The memories' VDD!, VDDARRAY! and VSS!
are joined to VDD, VDD and VSS inside the block (see :doc:`physical`, *Power
grid*).

Join the chip grid to the block by running your own TopMetal2 straps of the
same net over each supply pin, for its whole length, at the y positions above.
Sign-off measured the block's drop with the supply held ideal along the whole
length of every pin, which is what such straps give. If you join a strap only
at its west and east ends, add the drop along it (see *IR drop*).

IR drop
-------

The specification allows a static drop of 3% on each rail, 36 mV at 1.2 V.
The drops of the chip and of the block add, so the budget is split:

===========================================================  =====  =====
part                                                         share  mV
===========================================================  =====  =====
chip, from its supply to the block's TopMetal2 pins          1.5%   18
block, from its TopMetal2 pins to every cell and memory      1.5%   18
===========================================================  =====  =====

The whole sign-off runs measured the block's part on the workload run at the
typical corner, with the supply ideal along every pin:

=================================  ==================  ==================
figure                             ``nbis-reva``       ``nbis-revb``
=================================  ==================  ==================
power on the workload              57.96 mW            58.12 mW
of which the memories              11.63 mW            11.63 mW
static drop, VDD                   6.41 mV (0.53%)     6.22 mV (0.52%)
static drop, VSS                   4.27 mV (0.36%)     4.93 mV (0.41%)
worst rail, share of the 18 mV     36%                 35%
=================================  ==================  ==================

The worst VDD drop lies at the west core edge in both revisions, where the
rails run 256.8 um to their first VDD strap on TopMetal1.

58 mW is about 48 mA on each rail. Fed only at its two ends, a strap with an
even load drops I R / 8 at its middle. With 48 mA over eight straps of one
net, each 2,619.84 um long and 4 um wide at 0.0145 ohm per square (9.5 ohm),
that adds about 7 mV, an estimate. The block would then use about 14 mV of its
18 mV in either revision, so each strap must be joined at both ends at least.

Clocks
------

==========  =====  ==========  ============================================
clock       pin    period      source
==========  =====  ==========  ============================================
core_clk    west   8.0128 ns   the ADC clock divided by 4
fab_clk     north  13.0208 ns  the MAC fabric, asynchronous to ``core_clk``
==========  =====  ==========  ============================================

Deliver ``core_clk`` itself, after the divider, and launch ``adc_*`` in the
front end from that clock, so that the budgets below hold as they are. The
block allows 240 ps of setup uncertainty on ``core_clk``, 390 ps on
``fab_clk`` and 50 ps of hold uncertainty on both, and your jitter and skew to
the block must fit inside them. No flop of the block uses the falling edge. In
scan shift both clock pins carry the tester clock, 25 MHz.

The insertion delay from each clock pin, in ns, from the clock report. The
mean is over the clock pins of a group, and the spread is the last arrival
less the first. Each clock pin is driven by ``sg13g2_buf_4``, as the SDC
assumes.

=======================================  ======  ======  ======  ======  ======  ======
figure                                   A slow  A typ   A fast  B slow  B typ   B fast
=======================================  ======  ======  ======  ======  ======  ======
``core_clk`` registers, mean             1.572   0.999   0.673   1.556   0.976   0.645
``core_clk`` registers, spread           0.105   0.059   0.030   0.088   0.048   0.030
``core_clk`` memory clock pins, mean     0.656   0.422   0.290   0.590   0.382   0.266
``core_clk`` memory clock pins, spread   0.031   0.019   0.013   0.028   0.015   0.010
``fab_clk`` registers, mean              0.545   0.350   0.236   0.443   0.283   0.191
``fab_clk`` registers, spread            0.038   0.016   0.009   0.022   0.010   0.010
=======================================  ======  ======  ======  ======  ======  ======

The SDC views were written with these means, to within 0.004 ns. The
registers on paths to and from the ports lie within 0.054 ns (A) and 0.046 ns
(B) of the ``core_clk`` mean at the slow corner. The memory clock pins lead
the registers by design, 0.905 to 0.936 ns (A) and 0.957 to 0.986 ns (B) at
the slow corner, which stays inside the block (see :doc:`physical`,
*Clocks*).

Your clock tree must allow for the register mean, so that your launching and
capturing flops and the block's registers see the clock at the budgeted
times. The Liberty models give the insertion delay from the pin itself as a
function of its slew, without the assumed driver, and their shortest clock
path is the one to the memories.

Port budgets
------------

Port delays count from the mean clock arrival at the block's registers. Every
input is taken as driven by ``sg13g2_buf_4`` and every output as driving
10 fF (``constraints/ports.sdc`` and ``signoff/nbis.toml``). If your driver is
weaker or your load larger, time the ports with the Liberty models instead of
these figures.

=====================================  =====================================  ==============  ==========
ports                                  what you must meet                     clock           inside
=====================================  =====================================  ==============  ==========
``adc_data``, ``adc_valid``,           arrive by 3.2 ns, change no earlier    ``core_clk``    4.57 ns
``adc_sym``                            than the block's clock
``cor_tap_ready``, ``cor_hunt``,       arrive by 3.6 ns, change no earlier    ``core_clk``    4.17 ns
``cor_acq``, ``cor_sfd``               than the block's clock
``cor_smp_*``, ``cor_tap_data``,       3.6 ns from the block's clock to       ``core_clk``    4.17 ns
``cor_tap_valid``, ``cor_tap_last``    your capturing flop, hold 0 ns
``ahb_*`` inputs, ``fab_rst_n``        arrive by 6.5 ns, change no earlier    ``fab_clk``     6.13 ns
                                       than the block's clock
``ahb_hrdata``, ``ahb_hreadyout``,     6.5 ns from the block's clock to       ``fab_clk``     6.13 ns
``ahb_hresp``, ``irq``                 your capturing flop, hold 0 ns
``core_rst_n``                         asynchronous, bounded inside to        none            8.013 ns
                                       8.013 ns (40 ns in shift)
``scan_in[0:6]``, ``scan_out[0:6]``    2.0 ns in functional mode, 10 ns in    ``core_clk``    5.77 ns,
                                       shift                                                  29.61 ns
                                                                                              in shift
``scan_in[7]``, ``scan_out[7]``        3.25 ns in functional mode, 10 ns in   ``fab_clk``     9.38 ns,
                                       shift                                                  29.61 ns
                                                                                              in shift
``scan_en``, ``scan_mode``             static in each mode                    none
=====================================  =====================================  ==============  ==========

The last column is what the block keeps for itself after the setup
uncertainty: 8.013 - 3.2 - 0.24 = 4.57 ns, for example, and 40 - 10 - 0.39 =
29.61 ns in shift. Shift mode keeps the functional delays on the other ports.

Resets
------

``core_rst_n`` may be asserted at any time, with no relation to a clock, and
must be free of glitches. Its release passes a two-flop synchronizer, and the
first sample word processed is the one presented at the third rising edge of
``core_clk`` after the release. The fabric takes both of its edges through a
two-flop synchronizer on ``fab_clk``, so hold ``core_rst_n`` low for at least
2 ``fab_clk`` cycles with ``fab_clk`` running, or the fabric does not see the
reset. At power-up, hold both resets low together with both clocks running.
``fab_rst_n`` is the AHB-Lite HRESETn. Release
it synchronously to ``fab_clk``, from a flop of the fabric, because the
register file uses it directly and takes a transfer in the first cycle after
the release. Either reset may be applied alone. The rules are in :doc:`plan`
(*Reset of one domain alone*) and :doc:`interface` (*AHB-Lite slave*,
*Crossing timing*, *When requests meet*).

While ``core_rst_n`` is low, the notched samples are zero with their valid and
symbol flags low, and the tap link offers no beat. A stream that was running
ends without ``cor_tap_last``. From the ``fab_clk`` edge at which the fabric
sees the reset until the first configuration after it has landed, the core's
status reads as its reset value, ``core_ready`` (``STATUS`` bit 4) is low, and
a write to ``COMMAND``, ``NOTCH_FREQ`` or ``NOTCH_AMP`` ends with an ERROR
response and has no effect. Writes to the other registers are stored. After
the release the fabric sends its whole configuration to the core once, at
least 15 core cycles later, and the core starts no spectrum, notch update or
accumulation until it has landed. After a core reset:

* The correlator must discard the cut stream, which has no
  ``cor_tap_last``.
* Software must wait for ``core_ready`` before it writes a command, and
  repeat any command that was refused or had not landed when the fabric saw
  the reset. Such a command is dropped even if it was answered OKAY, so no
  command written before the reset acts after it.
* Peak and notch readings read as zero, and the sticky status bits are
  cleared, until ``core_ready`` is high.

While ``fab_rst_n`` is low, the core keeps its last configuration and keeps
processing, and ``irq`` is low. When the reset ends, the register file's reset
values cross to the core and replace its configuration, so the notches are
disabled (the enable of ``NOTCH_CTRL`` resets to 0). ``core_ready`` stays
high, and the first transfer after the release is taken. After a fabric
reset, software must write the whole configuration again (thresholds, loop
settings, notches and ``IRQ_ENABLE``) to resume.

In operation, tie ``scan_mode`` and ``scan_en`` to 0. With ``scan_mode`` at 1
the reset synchronizers are bypassed, so ``core_rst_n`` then acts on the core
flops directly and must be held steady while the chains shift.

Sample and tap links
--------------------

The front end must present one sample word on ``adc_data`` in every
``core_clk`` cycle, with ``adc_valid`` low on words that hold no samples and
``adc_sym`` on the word that holds a symbol's first sample (every 127 words,
never closer than 18). The notched word leaves on ``cor_smp_data`` 3 cycles
later, with ``cor_smp_valid`` and ``cor_smp_sym`` delayed alike.
``cor_hunt``, ``cor_acq`` and ``cor_sfd`` act on their rising edges, 8 cycles
later.

The tap link is a valid/ready interface. ``cor_tap_ready`` reaches only the
flops of a two-entry skid buffer at the east edge, so the leading-edge detector
may drive it late in the cycle. A full stream is 508 beats in symbol order and
ends with ``cor_tap_last``. A shorter stream that ends with ``cor_tap_last``
is an overrun, and the receiver must discard it. The AHB-Lite slave answers
without wait states (see :doc:`interface`).

Test
----

The block has eight scan chains, ``scan_in[k]`` to ``scan_out[k]``. Chains 0
to 6 hold the 4,195 core flops, 599 or 600 each, and chain 7 the 370 fabric
flops, so no chain mixes clocks. A load of 600 flops takes 24 us at 25 MHz.
Hold ``scan_mode`` high throughout the test and ``scan_en`` high to shift.

Metal fill and density
----------------------

Every gap in the standard-cell rows holds the kit's plain fill cells (no decap
cells). No metal, Activ or GatPoly fill is inserted, and sign-off's DRC did not
check density. Fill and the density rules are left to the chip, over the
block as elsewhere. ``make density VARIANT=reva`` (or ``revb``) runs the kit's
density rules alone on the revision's GDS view, with the memories' layouts
merged, and writes ``density.txt`` beside the views (about 15 minutes at two
threads). It gave these global densities over the block's outline:

==========  ==============  ===========  ===========
layer       kit's range     revision A   revision B
==========  ==============  ===========  ===========
Activ       35% to 55%      34.3%        34.7%
GatPoly     at least 15%    19.8%        18.8%
Metal1      35% to 60%      29.3%        30.4%
Metal2      35% to 60%      19.9%        21.0%
Metal3      35% to 60%      23.8%        25.0%
Metal4      35% to 60%      20.9%        22.1%
Metal5      35% to 60%      11.6%        12.1%
TopMetal1   25% to 70%      2.7%         2.7%
TopMetal2   25% to 70%      7.7%         7.7%
==========  ==============  ===========  ===========

Every layer but GatPoly is under its minimum. Metal2 to Metal5 are also under
the 25% that the kit asks of each 800 x 800 um window in parts of the block
(44 markers in A, 37 in B, rules M2Fil.h to M5Fil.h). Your fill must bring
Activ, Metal1 to Metal5, TopMetal1 and TopMetal2 up over the block as well.
TopMetal1 between the block's straps and TopMetal2 between its supply pins are
free for the chip's own grid and fill.

DRC and LVS
-----------

=============================  ==============================  ==============================
figure                         ``nbis-reva``                   ``nbis-revb``
=============================  ==============================  ==============================
DRC, main and extra rules      0 markers (862 rules)           0 markers (862 rules)
GDS against the database       0 missing shapes, 0 differing   0 missing shapes, 0 differing
                               cells                           cells
LVS                            pass, 106,646 instances,        pass, 94,564 instances,
                               49,367 nets, 288 ports          49,137 nets, 288 ports
opens and shorts               0 and 0                         0 and 0
memory edges                   0 faults                        0 faults
antennas                       0 nets break a rule             0 nets break a rule
=============================  ==============================  ==============================

The memories are the kit's black boxes in DRC and LVS. Their layouts are
merged from the kit and checked at their edges only, not inside. The
instance counts include the fill cells.

Not signed off
--------------

Both revisions passed every check of the sign-off command. These are left
outside it:

* Metal fill and the density rules, which are left to the chip (see *Metal
  fill and density*).
* The inside of the memories in DRC and LVS.
* Part of the proof of the final netlist against the RTL. The sign-off check
  rests 422 (A) and 416 (B) of its 16,274 compare points, in the butterfly's
  multiplier, on 20,000 random cycles (see :doc:`verification`).
* The drop along the TopMetal2 straps, which depends on how you join them (an
  estimate above).

The block has one notch (``NOTCHES = 1``), not the plan's two, so the notch
registers exist for ``k = 0`` only. The residue correction is exact for a
window of whole groups of four periods, so software must program
``CIR_SYMBOLS.count + 1`` as a multiple of 4 (see :doc:`interface`). Its
limits for a window whose taps saturate, and for the preamble's own content
at the notch frequency, are in :doc:`plan` (*Residue projection*). Release 1.1
flags a window whose taps saturate but does not correct its residue, and one
short bench case (``owncontent``, one path over 8 periods) compares the own
content's effect with the model.
