Integration notes
=================

``nbis`` comes to the chip as one hard block, placed as a 2,640 um strip with
the MAC fabric along its north edge and the STS correlator along its south
edge. Revision A is 880 um tall. Revision B, for the stepping in which the
correlator grows, is 827.08 um tall and has the same netlist, the same west,
east and north pins in the same places, and its south edge 52.92 um higher.
The floorplan behind these notes is in :doc:`physical`, the ports and
registers in :doc:`interface`, and the function in :doc:`plan`.

Deliverables
------------

Each revision is delivered as the views below, built from one frozen RTL
(commit 397a181) and the routed layout of that revision. ``make handoff
VARIANT=reva`` (or ``revb``) writes them to ``build/views/<revision>/``, and
both revisions have been built at commit 8f826d3.

====================  ================================================  ==========================
view                  contents                                          file
====================  ================================================  ==========================
GDS                   the routed block with the kit's SRAM layouts      ``nbis.gds``
                      merged
LEF abstract          outline, signal pins, supply pins on TopMetal2,   ``nbis.lef``
                      obstructions
Liberty timing model  one file per corner: slow (1.08 V, 125 C),        ``nbis_slow.lib``,
                      typical (1.2 V, 25 C) and fast (1.32 V, -40 C)    ``nbis_typ.lib``,
                                                                        ``nbis_fast.lib``
netlist               the routed Verilog netlist with the eight         ``nbis.v``,
                      memory instances, and a copy that also lists      ``nbis_physical.v``
                      the fill cells
SPEF                  parasitics extracted from the routed block, one   ``nbis_slow.spef`` and
                      file per corner                                   the same for typ, fast
SDC                   functional and shift modes at each corner, with   ``nbis_func_slow.sdc``,
                      the port budgets, drivers and loads below         ``nbis_shift_slow.sdc``
                                                                        and the same for typ,
                                                                        fast
pin placement         every signal pin with its edge, layer and centre  ``nbis_pins.txt``
====================  ================================================  ==========================

The constraints in the repository take the mean clock arrival at the
registers from a procedure of the sign-off tool. The SDC views have that
resolved: each port delay is written against the clock port with the mean
arrival of that corner added, so they stand alone. The Liberty views are
written one corner in each session, because a session with several corners
loaded gives the fast view the slow clock-to-output and hides hold misses at
the chip.

Pins
----

Pins are on Metal3 on the west and east edges and on Metal4 on the north and
south edges, each on a routing track. The groups, their order and their
ranges are in :doc:`physical` (*Pins*), and the exact positions of each
revision are in its pin placement and LEF.

======  ======================================  =================================
edge    ports                                   revision B against revision A
======  ======================================  =================================
west    ``adc_*``, ``core_clk``,                same place against the north-west
        ``core_rst_n``                          corner (y less 52.92 um)
east    ``cor_*``                               same place against the north-west
                                                corner (y less 52.92 um)
north   ``ahb_*``, ``irq``, ``fab_clk``,        same x, on the same north edge
        ``fab_rst_n``
south   ``scan_*``                              same x and order, on the new
                                                south edge
======  ======================================  =================================

If you keep the block's north edge where it is, every functional connection
stays put between the revisions and only the scan pins move, 52.92 um north.
No west or east pin lies in the bottom 6% of either outline (none is within
105 um of the revision A south edge). Plan no chip routing over the block.
It uses Metal1 to Metal5 for signals and TopMetal1 and TopMetal2 for its grid.

Power
-----

VDD and VSS are the block's TopMetal2 straps, 4 um wide, running the full
width of the core (x 10.08 to 2,629.92 um), the two nets alternating every
50.4 um. Revision A has nine VSS and eight VDD straps, and revision B eight of
each. The straps count from the south core edge, so in revision B they do not
keep their place against the north-west corner. Take their positions from
each revision's LEF. The memories' VDD!, VDDARRAY! and VSS! are joined to VDD
and VSS inside.

The first whole sign-off run measured 57.4 mW on the workload run at the
typical corner (revision A, before the read-data flops were moved), about
48 mA on each rail at 1.2 V, of which the memories take 11.7 mW.

The specification allows a static drop of 3% on each rail, 36 mV at 1.2 V.
The drops of the chip and the block add, so the limit is split:

=======================================================  =======  ======
part                                                     share    mV
=======================================================  =======  ======
chip, from its supply to the ends of the block's         1.5%     18
TopMetal2 straps
block, from its TopMetal2 pins to every cell and memory  1.5%     18
=======================================================  =======  ======

The same run measured 1.6 mV on VDD and 2.64 mV on VSS with the supplies
ideal along the whole length of the pins. When each strap is fed only at its
west and east ends, the drop along the straps adds about 7 mV (an estimate,
see :doc:`physical`, *Power grid*), which stays within the block's share.
Join every strap at both ends at least, and count the drop along the straps
in the block's share when you join only at the ends.

Clocks
------

==========  =========  ================  ================================
clock       pin        period            source
==========  =========  ================  ================================
core_clk    west       8.0128 ns         the ADC clock divided by 4
fab_clk     north      13.0208 ns        the MAC fabric, asynchronous to
                                         ``core_clk``
==========  =========  ================  ================================

Deliver ``core_clk`` itself, after the divider, and launch ``adc_*`` in the
front end from that clock, so that the budgets below hold as they are. The
block allows 240 ps of setup uncertainty on ``core_clk``, 390 ps on
``fab_clk`` and 50 ps of hold uncertainty on both, and your jitter and skew to
the block must fit inside them. No flop of the block uses the falling edge.

Port delays count from the mean clock arrival at the block's registers. The
Liberty model gives the block's insertion delay on each clock, and your tree
must allow for it, so that the launching flops outside and the registers
inside see the clock at the budgeted times. The mean arrivals that the SDC
views were written with are, in ns:

==========  ==========  ===========  ==========  ==========  ===========  ==========
clock       A slow      A typical    A fast      B slow      B typical    B fast
==========  ==========  ===========  ==========  ==========  ===========  ==========
core_clk    1.651       1.043        0.697       1.578       1.008        0.681
fab_clk     0.580       0.362        0.239       0.630       0.389        0.253
==========  ==========  ===========  ==========  ==========  ===========  ==========

The memories' clock pins lead the ``core_clk`` registers by design (0.95 ns at
the slow corner in revision A), which stays inside the block.

In scan shift both clock pins carry the tester clock, 25 MHz.

Resets
------

``core_rst_n`` may be asserted at any time, with no relation to a clock. Its
release is synchronized inside by a two-flop synchronizer, so you need not
time it, but it must be free of glitches. Paths from the pin are bounded to
8.013 ns inside. The first sample word processed after the release is given in
:doc:`plan` (*Clocks and resets*).

``fab_rst_n`` is the AHB-Lite HRESETn. It must be released synchronously to
``fab_clk``, by a flop of the fabric, because the register file uses it
directly and takes a transfer in the cycle after the release. It is timed like
the bus (6.5 ns input delay).

Either reset may be applied alone. What each does to the other domain and to
the ports is in :doc:`plan` (*Reset of one domain alone*).

Tie ``scan_mode`` and ``scan_en`` to 0 in operation. In test, ``scan_mode``
held at 1 bypasses the reset synchronizer, so ``core_rst_n`` then acts on the
core flops directly and must be held steady while the chains shift.

Port timing
-----------

Every input is assumed driven by ``sg13g2_buf_4`` and every output to drive
10 fF. If your driver is weaker or your load larger, time the ports with the
block's Liberty model instead of these figures.

=====================================  ================================  ==========
ports                                  what you must meet                inside
=====================================  ================================  ==========
``adc_data``, ``adc_valid``,           arrive by 3.2 ns after the        4.57 ns
``adc_sym``                            block's clock, change no earlier
                                       than the edge
``cor_tap_ready``, ``cor_hunt``,       arrive by 3.6 ns, change no       4.17 ns
``cor_acq``, ``cor_sfd``               earlier than the edge
``cor_smp_*``, ``cor_tap_data``,       3.6 ns from the block's pin to    4.17 ns
``cor_tap_valid``, ``cor_tap_last``    your capturing flop, hold 0 ns
``ahb_*`` inputs, ``fab_rst_n``        arrive by 6.5 ns after the        6.13 ns
                                       block's ``fab_clk``
``ahb_hrdata``, ``ahb_hreadyout``,     6.5 ns from the pin to your       6.13 ns
``ahb_hresp``, ``irq``                 capturing flop
``core_rst_n``                         asynchronous                      8.013 ns
``scan_in``, ``scan_out``, shift       10 ns at 40 ns                    29.61 ns
=====================================  ================================  ==========

The third column is what the block keeps for itself, after 240 ps (core) or
390 ps (fabric) of setup uncertainty.

Sample and tap interfaces
-------------------------

The front end must present one sample word on ``adc_data`` in every
``core_clk`` cycle, with ``adc_valid`` low on words that hold no samples and
``adc_sym`` on the word that holds a symbol's first sample (every 127 words,
never closer than 18). The notched word leaves on ``cor_smp_data`` 3 cycles
later, in every cycle, with ``cor_smp_valid`` and ``cor_smp_sym`` delayed
alike, in the same format as the input.
``cor_hunt``, ``cor_acq`` and ``cor_sfd`` are levels on ``core_clk`` whose
rising edges act 8 cycles later.

The tap link is a valid/ready interface. ``cor_tap_ready`` reaches only flops
of a two-entry skid buffer at the east edge, so the leading-edge detector may
drive it from its own logic late in the cycle. A stream is 508 beats in symbol
order, one per cycle while ready is high, and ends with ``cor_tap_last``. A
stream that ends with ``cor_tap_last`` before 508 beats is an overrun, and a
stream cut by a core reset ends without ``cor_tap_last``. The receiver must
discard both. The rules are in :doc:`interface` (*Sample and tap
interfaces*).

The AHB-Lite slave answers without wait states, and its responses, ERROR
included, are given in :doc:`interface` (*AHB-Lite slave*).

Test
----

The block has eight scan chains, ``scan_in[k]`` to ``scan_out[k]`` at the
south-east pins. Chains 0 to 6 hold the 4,191 core flops, 598 or 599 each, and
chain 7 the 370 fabric flops, so no chain mixes clocks. A load of 599 flops
takes 24 us at 25 MHz. Hold ``scan_en`` high to shift and ``scan_mode`` high
throughout the test.

Status
------

Both revisions are signed off. Their layouts and hand-off views come from
commit cf00e72, and the whole sign-off runs on them ended in ``SIGNOFF PASS``
(run record *Sign-off of both revisions*). On each revision's final layout
the floorplan and scan check, the scan shift simulation through all eight
chains, the four-state reset simulation and the clock report at the slow and
fast corners pass (see :doc:`verification`, *Results*). Rebuild the views of
a revision with ``make handoff VARIANT=reva`` or ``VARIANT=revb``.
