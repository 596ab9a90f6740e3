One clean make signoff
======================

Commit ``080611c`` was cloned into an empty folder, with ``build`` a link to
an empty folder under ``/var/cache`` and an empty ``HOME``, and built by one
command::

    make signoff THREADS=6 SIGNOFF_FLAGS=--record

It synthesized the RTL frozen at ``440e2e5``, built both revisions to GDS with
the flow of ``ebb980f``, ran the own checks and the hand-off views of each,
and then ran the whole sign-off runs ``nbis-reva`` and ``nbis-revb`` and the
long residue test side by side. Everything passed, and both sign-off runs
ended in ``SIGNOFF PASS``. The runs wrote their figures into
``runs/signoff.csv``, which is committed from this run. The machine had 15
cores and 48 GB. The layout pictures ``runs/reva_routed.png`` and
``runs/revb_routed.png`` are this run's ``route.png``.

Three earlier attempts did not give a result. In the first, the targets
``signoff-reva`` and ``signoff-revb`` were plain pattern rules on phony
names, so make ran nothing for them. The second passed ``--record`` and
``--release`` together, which the sign-off command refuses. The third
passed the preparation and 27 checks of each sign-off run and was cut off by
a machine stop during DRC.

Stage times
-----------

The preparation ran the steps one after another, from 14:19:37 to 14:25:58,
in 6 minutes 21 seconds:

=====================  ==========  ==========
step                   revision A  revision B
=====================  ==========  ==========
synthesis              25 s        (shared)
layout, netlist to     114 s       82 s
GDS
floorplan check        5 s         3 s
scan shift simulation  5 s         5 s
reset simulation       2 s         2 s
clock report, three    24 s        22 s
corners
cell growth            6 s         7 s
hand-off views         38 s        40 s
=====================  ==========  ==========

The parallel part started at 14:25:59:

==========================  =========  ===========================
branch                      time       result
==========================  =========  ===========================
``nbis-reva``               3,504 s    ``SIGNOFF PASS``, 29 passed
``nbis-revb``               3,435 s    ``SIGNOFF PASS``, 29 passed
``make offgrid-long``       183 s      0 misses at five offsets
==========================  =========  ===========================

The whole command took 64 minutes 48 seconds. DRC is most of each sign-off
run (3,493 s in A, 3,426 s in B, counted from the run's start, against
1,578 s and 2,151 s for the check before it)::

    PASS  mutants      2 of 2 items passed, 1578 s
    PASS  drc          3 of 3 items passed, 3493 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       42 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nbis-reva: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  drc          3 of 3 items passed, 3426 s
    SIGNOFF PASS nbis-revb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Results
-------

Slacks are in ns. "Flow" is the flow's final report with nominal extraction,
"sign-off" the worst over every mode and corner of the whole run (the
scenario table in the physical design page, *Scenarios*, gives each).

========================================  ==================  ==================
figure                                    revision A          revision B
========================================  ==================  ==================
die                                       2,640 x 880 um      2,640 x 827.08 um
cells, synthesized                        40,356              40,356
cells, routed                             48,710              48,480
standard-cell area, routed                692,185 um2         693,099 um2
utilization, routed                       50.5%               56.3%
global-route overflow before detailed     0                   0
routing
router violations                         0                   0
setup, func slow (flow / sign-off)        +0.611 / +0.549     +0.904 / +0.679
setup, func fast (flow / sign-off)        +3.273 / +3.278     +3.258 / +3.300
setup, shift, worst corner (sign-off)     +5.081              +4.775
hold, func slow (flow / sign-off)         +0.196 / +0.229     +0.216 / +0.255
hold, func fast (flow / sign-off)         +0.096 / +0.085     +0.094 / +0.069
hold, shift, worst corner (sign-off)      +0.085              +0.069
static IR drop, VDD                       6.41 mV (0.53%)     6.22 mV (0.52%)
static IR drop, VSS                       4.27 mV (0.36%)     4.93 mV (0.41%)
power on the workload, typical            57.96 mW            58.12 mW
DRC, main and extra rules (862)           0 markers           0 markers
LVS                                       pass, 106,646       pass, 94,564
                                          instances           instances
antennas                                  0 nets              0 nets
rtl check                                 422 of 16,274       416 of 16,274
                                          points on random    points on random
                                          cycles              cycles
excepted endpoints                        5,562 of 24,142     5,566 of 24,144
memory clock lead, slow (clock report)    0.905 to 0.936      0.957 to 0.986
========================================  ==================  ==================

The worst setup path of A runs from the notch's step size
(``mu_symbol[3]``) to the sum register ``sum[15]`` of the canceller, and that
of B from ``sum[13]`` into a lane product (``rounded_im[8]``). Hold binds at
the fast corner on port paths: ``adc_data[32]`` into ``u_sample_in`` in A,
and ``scan_in[5]`` into a scan input of the regenerator in B. The worst VDD
drop lies at the west core edge in A (the register clock root,
``clkbuf_0_core_clk``) and in B (a hold cell at x 11.5 um), where the rails
reach their first VDD strap 256.8 um to the east.

The bench figures match the limits: 4 notched samples and 1 tap per cycle, a
notch update 5 cycles after a symbol's last sample, 10,651 cycles for the
spectrum. The offgrid case left 0.39% to 1.04% of the tone's sum after the
subtraction at 48 periods, and ``make offgrid-long`` 0.09% to 0.14% at
1,024 periods, against the specification's 5%.

Against the flow
----------------

The flow's final reports and its own checks agree in every figure with the
closure layouts, built earlier from the same netlist with the same flow, and
with the figures of the physical design page. Sign-off reads setup 0.062 ns
worse than the flow in A and 0.225 ns worse in B at the slow corner, where it
scales the extracted capacitance by 1.12 and the flow does not. Hold at the
fast corner reads 0.011 ns (A) and 0.025 ns (B) worse in sign-off. Both
revisions still keep +0.549 and +0.679 ns of setup and +0.085 and +0.069 ns
of hold. Against the limit_margins layouts that were signed off before
(+0.718 and +0.836 ns, +0.109 and +0.087 ns), setup is 0.17 ns lower in both
revisions, on a netlist with the residue projection and with the grid and
placement settings of zero_overflow_frozen and closure. The VDD drop rose
from 1.6 and 2.7 mV to 6.4 and 6.2 mV. TopMetal1 now runs at twice the pitch
and the rail via stacks are four cuts wide (run record *Global-route overflow
at the strap via stacks*), and the physical design page had estimated about
8 mV (A) and 14 mV (B) at the west rail ends from that change. The drop uses 36% (A) and 35% (B) of the 18 mV
that the block takes of the specification's 3%.

Not checked
-----------

Sign-off's DRC did not check the density rules, and the memories are the
kit's black boxes in DRC and LVS. The density of both GDS views was measured
apart, with ``make density`` (integration notes, *Metal fill and density*),
and not in this run. The rtl check rests 422 (A) and 416 (B) of
its 16,274 compare points, in the butterfly's multiplier, on 20,000 random
cycles instead of a proof. Five mutants survive, as listed in
the verification page, *Mutants*.
