# nbis: narrowband-interference suppressor

`nbis` sits between the ADC front end and the preamble correlator of an IEEE
802.15.4z HRP UWB ranging receiver. It takes four complex samples per cycle of
the 124.8 MHz core clock, finds narrowband tones with a four-FFT spectrum
engine, cancels them with an adaptive notch (an oscillator and a sign-error LMS
canceller in all four lanes), passes the notched samples to the correlator,
accumulates the preamble into a channel impulse response and streams it during
the SFD with the notch's residue removed. Software reaches it over AHB-Lite on
the 76.8 MHz fabric clock.

The block is implemented flat on IHP SG13G2 with eight SRAM macros, as a 3:1
strip in two outlines (revision A, and revision B without the south 6%).
Release 1.1 added a sticky CIR saturation flag to both revisions as an ECO on
their routed layouts. Release 1.2 lays out release 1.1's function anew in the
same outlines, with shared ties, spare-cell clusters for metal-only changes,
area recovery, a register tree balanced on the routed wires and a VDD strap
inside each core edge, and replaces release 1.1 at the chip as a drop-in.
Release 1.3 adds `STATUS` bit 7, `cir_count_unaligned`, to both release 1.2
layouts by a metal-only change through three spare cells of each revision.
Release 1.4 lays out release 1.3's function anew in both outlines with 43 clock
gates in front of the register groups that load rarely, 16% below release
1.3's power on the workload. Release 1.5 builds and routes release 1.4's
clock tree anew, so that revision A meets the register clock skew goal, and
replaces releases 1.3 and 1.4 at the chip as a drop-in. Release 2.0 is a
speed grade of the same block, with the core clock at 137.28 MHz (7.2843 ns),
10% above the rated 124.8 MHz, in both outlines and with release 1.3's pins.

![Revision A of release 2.0 by unit, with the new pipeline registers](runs/release_2_0_reva.png)

*Revision A of release 2.0, the 137.28 MHz speed grade, from the layout of
run `r20_record`: the units in colour, the memories in grey and the 724
registers that the speed grade's RTL change adds, by kind (see
[runs/release_2_0.rst](runs/release_2_0.rst); revision B in
[runs/release_2_0_revb.png](runs/release_2_0_revb.png)).*

![Revision A of release 1.5, routed clock tree by level](runs/release_1_5_clock_reva.png)

*Revision A of release 1.5 from the layout of run `r15_record`: every routed
clock net coloured by its tree level, the memories in grey, the 43 clock
gates as squares and the earliest and latest core clock registers at the
slow corner (see [runs/release_1_5.rst](runs/release_1_5.rst); revision B in
[runs/release_1_5_clock_revb.png](runs/release_1_5_clock_revb.png)). The
gates of release 1.4 are marked in
[runs/reva_release_1_4_gates.png](runs/reva_release_1_4_gates.png) and the
routed layout of release 1.2 is in
[runs/reva_release_1_2.png](runs/reva_release_1_2.png).*

## Targets and results

Two grades ship. The rated grade is release 1.5 at 124.8 MHz, and the speed
grade is release 2.0 at 137.28 MHz. Release 2.0's figures come from the whole
sign-off runs `nbis-137mhz-reva` and `nbis-137mhz-revb` of run `r20_record`
(rows in [runs/signoff.csv](runs/signoff.csv)) and from the project's own
checks on those layouts.

| target (speed grade) | specification | revision A | revision B | from |
|---|---|---|---|---|
| core clock, setup at the slow corner in func (5% OCV, 240 ps) | 7.2843 ns, slack >= 0; goal >= +0.2 ns | +0.335 ns | +0.342 ns | r20_record slack, goal |
| fabric clock and scan shift | 13.0208 ns and 40 ns, slack >= 0 | met | met | r20_record slack |
| hold, every mode and corner (50 ps) | slack >= 0 | +0.095 ns | +0.086 ns | r20_record slack |
| port budgets (adc 3.2 ns, cor 3.6 ns, ahb 6.5 ns) | as rated | met | met | r20_record sdc, slack |
| clock gating checks | met | slow setup +0.322 ns, fast hold +0.240 ns | +0.650 ns, +0.255 ns | `make r20-gating` |
| register clock skew | goal at most 0.10 ns | 0.132 ns, **open** | 0.114 ns, **open** | r20_record clocks, goal |
| power on the workload | goal at most 56.2 and 55.4 mW | 55.40 mW | 55.81 mW, **open** | r20_record power, goal |
| clock network power | goal at most 8.2 and 7.6 mW | 8.38 mW, **open** | 8.59 mW, **open** | r20_record power, goal |
| state script against sign-off on the workload | within 2% | 55.02 against 55.40 mW (-0.68%) | 55.44 against 55.81 mW (-0.65%) | `make r20-states-workload` |
| static IR drop | 3%; goal at most 0.413% and 0.442% | 0.287% (3.4 mV) | 0.250% (3.0 mV) | r20_record ir, goal |
| clock pin loads | release 1.4's 3.5 and 18 fF or lower | one buffer input each (2.5 fF) | same | clock report, final DEF |
| SRAM clock lead, slow corner | 0.70 to 1.00 ns (plan at 7.2843 ns) | 0.808 to 0.851 ns | 0.804 to 0.864 ns | clock report |
| notch update after a symbol's last sample | at most 8 cycles | 6 | same RTL | bench, workload (r20_record) |
| notched samples per cycle, CIR taps per cycle | at least 4, at least 1 | 4, 1 | same RTL | bench, workload (r20_record) |
| locked bench at 7.2843 ns and 8.0128 ns | every run passes | 23 of 24; `test=resets` at 7.2843 ns **open** | same RTL | `make r20-sim`, r20_record bench |
| mutants (at 8.0128 ns, stand-in) | as release 1.5 | 93.3% all, 90% control | same RTL | `nbis-137mhz-rated-bench` mutants |
| function against release 1.4 | unchanged units equal | 10 of 10 units, lane product and residue from reset | same RTL | `make r20-proof`, `make r20-proof-changed` |
| ports, pins, pin order, outline against release 1.3 | unchanged | unchanged | unchanged | r20_record frozen; `make r20-compare-views` |
| cells | ceiling 64,000 | 38,172 synthesized, 44,946 placed | 44,676 placed | r20_record size |
| routing, DRC, LVS, antennas | clean | 0, 0 markers, pass, 0 | same | r20_record |

The rated grade:

Release 1.5 is release 1.4's RTL and synthesized netlist (release 1.3's
function with 43 clock gates), laid out anew by the flow variant
`RELEASE=1.5`. Its figures come from the whole sign-off runs `nbis-r15-reva`
and `nbis-r15-revb` of run `r15_record` (rows in
[runs/signoff.csv](runs/signoff.csv)) and from the project's own checks on
those layouts, as the last column says. Releases 1.3's and 1.4's figures are
in [runs/release_1_5.rst](runs/release_1_5.rst), beside release 1.5's.

| target | specification | revision A | revision B | from |
|---|---|---|---|---|
| core clock, setup at the slow corner in func (5% OCV, 240 ps) | 8.0128 ns, slack >= 0; from release 1.2: >= +0.2 ns | +0.320 ns | +0.358 ns | r15_record slack, goal |
| fabric clock and scan shift | 13.0208 ns and 40 ns, slack >= 0 | met | met | r15_record slack |
| hold, every mode and corner (50 ps) | slack >= 0 | +0.091 ns | +0.075 ns | r15_record slack |
| port budgets (adc 3.2 ns, cor 3.6 ns, ahb 6.5 ns) | as stated | met | met | r15_record sdc, slack |
| clock gating checks | met | slow setup +1.598 ns, fast hold +0.285 ns | +0.721 ns, +0.252 ns | `make r15-gating` |
| register clock skew | release 1.2: at most 0.10 ns | 0.098 ns (flow spread 0.094 ns) | 0.1175 ns, **open** (0.111 ns) | r15_record clocks, goal; clock report |
| power on the workload | release 1.5: at most release 1.4's goals, 50.7 and 50.1 mW | 48.66 mW (-16.6% from release 1.3) | 47.95 mW (-16.8%) | r15_record power, goal |
| clock network power | release 1.5: at most 8.0 and 7.3 mW | 7.10 mW | 6.55 mW | r15_record power, goal |
| power with clocks running, `adc_valid` low | release 1.4: at most half of release 1.3's | 20.83 mW against 33.11 mW (63%), **open** | 20.25 against 32.20 mW (63%), **open** | `make r15-states`, `make r13-states` |
| state script against sign-off on the workload | within 2% | 48.29 against 48.66 mW (-0.74%) | 47.59 against 47.95 mW (-0.75%) | `make r15-states-workload` |
| static IR drop | 3%; release 1.5: at most release 1.3's | 0.33% (3.9 mV) | 0.36% (4.3 mV) | r15_record ir, goal |
| utilization after routing, spares included | 50% (A), about 55% (B) | 48.3%, **open** (release 1.3's outline) | 53.3%, **open** | flow, final database |
| SRAM clock lead, slow corner | 0.8 to 1.0 ns (plan) | 0.870 to 0.903 ns | 0.841 to 0.885 ns | clock report |
| clock gates | release 1.4: every register group of 8 bits or more under one load enable | 43 gates, 1,997 of 4,575 flops (44%) | same netlist | clock report, `make r14-gates` |
| function against release 1.3 | equal | proved, 10 of 10 units | same RTL | `make r15-proof` |
| rows at the core edges within half a strap pitch (151.2 um) of each net | release 1.2 | 100.8 um (VDD), 105.6 um (VSS) | same | floorplan check |
| spare cells | clusters on a grid, fixed, tied, mapped; release 1.4: flop behind a closed gate | 56 clusters of 13 cells | 50 clusters | floorplan check, `nbis_spares.txt` |
| ports, pins, pin order, outline against release 1.3 | unchanged | unchanged | unchanged | r15_record frozen; `make r15-compare-views` |
| outline (3:1) | strip, B without the south 6% | 2,640 x 880 um | 2,640 x 827.08 um | r15_record goals |
| cells | about 40,400 synthesized (ceiling 64,000) | 37,155 synthesized, 43,731 placed | 43,413 placed | r15_record size |
| notched samples per cycle, CIR taps per cycle | at least 4, at least 1 | 4, 1 | same netlist | release 1.4 bench, workload (r15_record) |
| notch update after a symbol's last sample | at most 8 cycles | 5 | same netlist | release 1.4 bench (r15_record) |
| CIR saturation flag, sampling edge to `STATUS` bit 6 | at most 239.4 ns | 212.4 ns | same netlist | release 1.4 bench, saturation (r15_record) |
| scan chains (7 on core_clk, 1 on fab_clk) | every flop but the spares | 8 of 8 shift | 8 of 8 shift | scan shift simulation |
| routing | no overflow, no violations | 0 | 0 | flow, r15_record routing |
| DRC, LVS, antennas | clean | 0 markers, pass, 0 | same | r15_record drc, lvs, antenna |

## Status

**Release 2.0**, the 137.28 MHz speed grade, commit `7c4cea1` (built by the release run; its record and these notes landed after it). Neither revision is signed off: both whole runs of record (`r20_record`) end `SIGNOFF OPEN`, with the locked bench's resets run and the goals below pending. Setup (+0.335 and +0.342 ns against the +0.2 ns goal), hold, the gating checks, IR drop, the die, DRC, LVS and antennas are met. `make release-2.0 THREADS=6 SIGNOFF_FLAGS=--release`, run as one command in a fresh clone beside the checkout with an empty build folder and HOME, wrote the speed grade's cases and ran its bench at both periods (23 of 24 runs, the resets run failed as listed), synthesized it at 7.2843 ns, proved it, ran the gate and pick checks, built both release 2.0 layouts with their own checks passing (MD5-identical to run `r20_record`, `runs/release_2_0.md5`), rebuilt releases 1.0 to 1.5 to all 46 of their checkpoint sums, proved release 1.4's RTL against release 1.3's again, and ended with 3 parts failed in 57 minutes on 15 cores: the release runs of both release 2.0 revisions and of release 1.5's revision B end `SIGNOFF FAIL`, as their pending items require, and release 1.5's revision A `SIGNOFF PASS`. CI on the same commit passed 44 of 44 steps in 20 minutes, run beside the release run.

What changed from release 1.5 (ports, pins, pin order, outline and function are release 1.3's, but for the notch update's one cycle):

- The RTL, as `release_2_0/rtl.patch` on release 1.4's RTL, splits each lane product into two stages, gives each lane its own copy of the amplitude multiples behind a 44th clock gate, registers a written or adapted amplitude one cycle before it applies (the notch update takes 6 cycles of the 8 allowed), keeps three times the frequency in a register and takes the residue's phasor a cycle early. These are the path classes that missed by up to 0.41 ns when release 1.5 was timed at 7.2843 ns (`make r20-paths`, [runs/release_2_0.rst](runs/release_2_0.rst)).
- The constraints take the core period from make, the flow variant `RELEASE=2.0` puts a buffer at each clock pin, derives the memory lead window again, aims the tree stage at half the skew bound, halves the TopMetal1 strap pitch and gives a far tie load a tie of its own ([doc/physical.rst](doc/physical.rst), *137.28 MHz speed grade*).
- The router's own commands and options now stand in hooks under [tools/](tools/README.rst), and `make router-commands` holds every layout script to OpenROAD's own help; releases 1.0 to 1.5 rebuilt to all 46 checkpoint sums after the move.
- The tenth review (AA1 to AA10) is in [doc/design_review.rst](doc/design_review.rst); the grade's registers and cycles are in [doc/interface.rst](doc/interface.rst) and its latencies, budgets and state power in [doc/integration.rst](doc/integration.rst).

Open:

- The locked bench's `test=resets` run misses at 7.2843 ns, on release 1.4's RTL as well: its last `STATUS` read races the status crossing, whose phase at this clock ratio puts the landing of `cir_busy`'s fall on the very edge that samples the read. The design keeps the specification's lag of one status transfer, and the bench can't change. The run is listed in `release_2_0/misses.txt` and `signoff/pending`, and with it the sign-off checks that need every run to pass (coverage, mutants, gate-level simulation). Coverage and mutants run on the speed grade's RTL at 8.0128 ns instead, in `nbis-137mhz-rated-bench`: 93.3% and 90%, release 1.5's figures.
- The register clock skew is 0.132 ns (A) and 0.114 ns (B) against 0.10 ns, after three attempts at its cause; the routed balance takes nothing back.
- The clock network draws 8.38 and 8.59 mW against 8.2 and 7.6 mW, and B's workload 55.81 mW against 55.4 mW; the goals' 5% allowed too little for the 587 added registers (review row AA5).
- A loop step of the frequency loop now needs symbol words at least 19 words apart, one more than the rated grade (review row AA3).
- The residue is proved equal in functional mode only, and `freq3` rests on the bench.

**Release 1.5**, the rated grade, commit `f092d90` (built by the release run; its record and these notes landed with it). Revision A is signed off: its whole run of record ends `SIGNOFF PASS` with every goal met, the register clock skew at 0.098 ns among them. Revision B is not: its whole run ends `SIGNOFF OPEN` with the skew goal pending (0.1175 ns). `make release-1.5 THREADS=6 SIGNOFF_FLAGS=--release`, run as one command in a fresh clone beside the checkout with an empty build folder and HOME, synthesized and simulated the RTL (12 of 12 bench runs, the gate checks 43 of 43 on the RTL, the synthesized netlist and both final netlists, the held-open gate caught), built both release 1.5 layouts with every one of their own checks passing (MD5-identical to those of run `r15_record`, `runs/release_1_5.md5`), rebuilt releases 1.0 to 1.4 to all 40 of their checkpoint sums, proved release 1.4's RTL against release 1.3's (10 of 10 units, both failing copies caught), and ended with 1 part failed in 48 minutes 34 seconds on 15 cores: revision A's release run `SIGNOFF PASS` (31 checks, the lock among them) and revision B's `SIGNOFF FAIL` on the skew goal alone ([runs/release_1_5.rst](runs/release_1_5.rst)). Release 1.4 stays commit `36af2c1`, release 1.3 `de46903`, release 1.2 `7119796`, release 1.1 `2ca0046` and release 1.0 `bdb9a95`.

What changed from release 1.4 (RTL, netlist, ports, pins, pin order, outline, registers and function did not):

- The register tree is built without skew on purpose, with the tree's double-spacing rule on every level above the registers and clock wire values fitted to release 1.4's extracted clock nets for the tree stage ([doc/physical.rst](doc/physical.rst), *Release 1.5*).
- The flow's extraction now takes every cut layer's resistance from the technology LEF, as sign-off does. It took only Cont and Via1 before, so the routed balance and repair of release 1.4 judged a tree whose upper vias were free; releases up to 1.4 keep the old reading so that they rebuild to their sums.
- The clock report holds the register spread to the budget at every corner, and `make r15-cause` and `make r15-clock` give every register clock pin's arrival at the tree stage, on the global routes, routed and final, with the clock wire by layer and each gate's delay, insertion and fanout.
- Release 1.4's RTL is proved equal to release 1.3's unit by unit, with each clock gate taken as its enable (`make r15-proof`, 10 of 10 units, and two failing copies).
- The state script takes its power from the timer that sign-off uses and reads the workload within 0.8% of sign-off, where it read 17% under; the state tables of releases 1.3, 1.4 and 1.5 were run again with it.
- The cause, plan, trials, attempts, ninth review (Z1 to Z10 in [doc/design_review.rst](doc/design_review.rst)) and results are in [runs/release_1_5.rst](runs/release_1_5.rst); the new latencies and port loads for the chip are in [doc/integration.rst](doc/integration.rst), *Release 1.5*.

Open:

- Revision B's register clock skew is 0.1175 ns against the 0.10 ns goal (0.112 ns at the typical and 0.105 ns at the fast corner), listed in `signoff/pending`, so B's whole run ends `SIGNOFF OPEN` and its release run cannot pass. The routed balance stops at 0.111 ns; the latest registers are whole gated groups of the detector and the crossing, which it does not move. Three attempts and the trials are in the run record. Revision A passes by 2 ps.
- The routed balance judges the slow corner alone, and if routing lowered the memory lead below its window, no stage would raise it again (review rows Z2 and Z4).
- In revision A the clock ports now drive 87 fF (`core_clk`) and 65 fF (`fab_clk`) of wire, against 3.5 and 18 fF in release 1.4, and the core clock's latency rose by 0.31 ns; the chip must take the new views (review row Z5).
- Idle power (clocks running, `adc_valid` low) is 63% of release 1.3's in both revisions, not half: the free-running pipelines keep their clocks.
- Utilization is 48.3% (A) and 53.3% (B) after routing, under the outline's 50% and about 55%, because release 1.3's outline is kept for the drop-in (`floorplan-utilization-r14` in `signoff/pending`).
- The proof against release 1.3 takes the detector and the crossing at their outputs with free registers, allows complements in seven units and leaves the crossings' glitch rule to sign-off; `make r14-equiv`, the whole netlist against release 1.3's RTL, stays undecided.
- The state script reads 0.5 to 0.8% under sign-off on the workload; the last 0.24 mW, in the CIR accumulator's path, was not traced.
- Sign-off's default mutant draw leaves survivor 101, `cfg_auto_pick` held at 1, with no case in the locked bench. A bench of its own catches it (`make r14-pick-mutant`), but sign-off does not run that bench. Survivors 6, 8 and 94 are as explained before.
- As before: the block has one notch, not the plan's two (R2, R12, T3 and U5 can't be tested); T2 is compared in one short case; T6's residue is flagged, not corrected; the RTL check rests on random cycles for 405 (A) and 404 (B) multiplier compare points; fill and density are left to the chip (every global density lies under the kit's minimum) and the memories are black boxes in DRC and LVS; two places of the core stay farther than half a strap pitch from a strap.

Release 1.4 (commit `36af2c1`) laid out release 1.3's function anew with 43 clock gates, 16% below release 1.3's power on the workload, with the register clock skew open in both revisions and no proof against release 1.3's RTL ([runs/release_1_4.rst](runs/release_1_4.rst)).

Release 1.3 (commit `de46903`) added `STATUS` bit 7 to release 1.2's layouts by a metal-only change through three spare cells ([runs/release_1_3.rst](runs/release_1_3.rst)). Release 1.2's two open targets, revision A's power against release 1.1 and revision B's clock skew, stayed open in it; release 1.4 took A's power 9.6 mW under release 1.1's, and release 1.5 closes the skew in A.

Release 1.2 (commit `7119796`) laid out release 1.1's function anew with shared ties, spare-cell clusters, area recovery, a routed register-tree balance and edge VDD straps ([runs/release_1_2.rst](runs/release_1_2.rst)).

Release 1.1 (commit `2ca0046`) added the sticky `cir_saturated` flag
(`STATUS` bit 6 and `IRQ_ENABLE` bit 6) as an ECO on release 1.0's routed
layouts ([runs/release_1_1.rst](runs/release_1_1.rst)).

## Using the repository

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the sign-off command's lock, design, bench, coverage and mutant
checks on release 1.0 and on the patched design of release 1.1, the two
release 1.1 runs that must fail on the frozen RTL, the long residue test
(`make offgrid-long`), synthesis, the layout flow through placement, the
equivalence check of the placed netlist against the RTL, the early sign-off of
the constraints on the placed design, the floorplan and scan check, and the
release 1.2 placement of both revisions with its floorplan check and the
check's fault copies, the release 1.3 bench with its runs that must miss, and
release 1.4's bench, gate checks with their failing copy, synthesis,
placement of both revisions with the floorplan check, and the equivalence of
revision A's placed netlist with release 1.4's RTL, the automatic pick test
with its failing copy, both revisions of release 1.5 through the tree stage
with the register spread printed, and the unit-by-unit proof of release 1.4's
RTL against release 1.3's with its two failing copies. It took 21 minutes 50 seconds on 15 cores in a clean clone of `f092d90` with an empty HOME (33 of 33 steps), beside the release run. It leaves to
the release targets the routed layouts, their own checks and views, the
cause and clock reports, the state power, the rebuild of the earlier
releases and the sign-off runs.

| target | what it does |
|---|---|
| `make synth` | synthesis at the slow corner into `build/synth/` |
| `make reva-gds`, `make revb-gds` | one revision from the netlist to GDS, under `build/layout/<revision>/` |
| `make handoff VARIANT=reva` | GDS, LEF, netlists, SPEF, SDC and Liberty of a revision, under `build/views/<revision>/` |
| `make sim` | every testbench run in the simulator |
| `make cases` | the test vectors from the reference model |
| `make scan-sim`, `make reset-sim`, `make clock-report`, `make floorplan-check`, `make cell-growth` | the project's own checks of a layout |
| `make density VARIANT=reva` | the kit's density rules on a revision's GDS view (fill is left to the chip) |
| `make eco-sim`, `make eco-sim-frozen` | the release 1.1 testbench on the patched RTL, and its saturation runs on the frozen RTL, where they must fail |
| `make eco-layout VARIANT=reva` | the ECO of release 1.1 on a copy of the revision's release 1.0 database, to GDS, under `build/eco/layout/<revision>/` |
| `make eco-checks`, `make eco-handoff`, `make eco-compare-views` | scan shift and reset simulations, hand-off views under `build/eco/views/<revision>/`, and the views held to release 1.0's |
| `make eco-clock-report`, `make eco-density` | the clock report and the density rules on a revision's ECO layout and views |
| `make release-sums` | release 1.0's rebuilt layouts held to the checkpoint sums of its release run |
| `make release-1.2` | release 1.2 as one command: both layouts with their own checks and views beside the rebuild of releases 1.0 and 1.1 against their checkpoint sums, then both release 1.2 sign-off runs, the floorplan check and its fault copies, the spare trial, the cell growth against release 1.1, the view comparison and the density rules; `SIGNOFF_FLAGS=--release` or `--record` is passed to both sign-off runs (39 minutes on 15 cores with `THREADS=6`) |
| `make release-1.3` | release 1.3 as one command: its sources, bench runs and mutant, release 1.2's layouts beside the rebuild of releases 1.0 and 1.1, the checkpoint sums of all three, each revision's metal-only change with its checks, views, new-path report, mask comparison and fault cases, the sums of run `r13_record`, and both release 1.3 sign-off runs; `SIGNOFF_FLAGS=--release` or `--record` is passed to both (24 minutes on 15 cores with `THREADS=6`) |
| `make r13-layout VARIANT=reva`, `make r13-checks VARIANT=reva` | the metal-only change of release 1.3 on the revision's release 1.2 database, under `build/release_1_3/layout/<revision>/`, and its scan, reset, views, clock, view-comparison and new-path checks |
| `make r13-sim`, `make r13-sim-old`, `make r13-mutant`, `make r13-synth` | the release 1.3 bench on its patched RTL, its new cases on release 1.2's RTL and on a mutant (both must miss), and synthesis of the patched RTL |
| `make r13-masks`, `make mask-compare-fault`, `make spare-map-fault`, `make spare-eco-fault`, `make new-paths-fault` | release 1.3's GDS against release 1.2's layer by layer, and the failing cases of the project's own release 1.3 checks |
| `make release-1.4` | release 1.4 as one command: its sources, bench runs, gate checks and equivalence proofs, both release 1.4 layouts with their own checks, views, density and state power beside the rebuild of releases 1.0 to 1.2 against their checkpoint sums, release 1.3's change with its checks, density and state power and its sums, and both release 1.4 sign-off runs; `SIGNOFF_FLAGS=--release` or `--record` is passed to both (36 minutes on 15 cores with `THREADS=6`) |
| `make layout VARIANT=reva RELEASE=1.4`, `make r14-run-reva` | one release 1.4 layout from its synthesized netlist, under `build/release_1_4/layout/<revision>/`, and the same with its own checks (floorplan, scan shift, reset, views, clock report, view comparison with release 1.3, density, state power) |
| `make r14-sim`, `make r14-gates`, `make r14-gates-mutant`, `make r14-synth`, `make r14-gates-netlist` | the release 1.4 bench on its patched RTL, the gate checks on it and on a copy with one gate held open (which must fail), synthesis of the patched RTL, and the gate checks on a netlist (`GATE_NETLIST=`) |
| `make r14-pick`, `make r14-pick-mutant` | the automatic pick test on release 1.4's RTL, and on a copy with `cfg_auto_pick` held at 1, where it must fail |
| `make r14-equiv`, `make r14-equiv-placed VARIANT=reva` | release 1.4's synthesized netlist against release 1.3's RTL, and a placed release 1.4 netlist against release 1.4's RTL |
| `make r14-breakdown`, `make r13-states VARIANT=reva`, `make r14-states VARIANT=reva` | release 1.3's power by group, unit and register group with the load fractions of the workload (about half an hour), and the power of each operating state of release 1.3 and release 1.4 |
| `make release-1.5` | release 1.5 as one command: its sources, bench runs and gate checks, both release 1.5 layouts with their own checks (floorplan, scan shift, reset, views, clock report at every corner, density, state power, gate checks on the final netlist) beside release 1.4's layouts and views and the rebuild of releases 1.0 to 1.2, release 1.3's change, the checkpoint sums of releases 1.0 to 1.5, the cause report of release 1.4's tree and the view comparison, both release 1.5 sign-off runs beside the proof against release 1.3's RTL, and last the clock reports, pictures, gating checks and the workload against sign-off; `SIGNOFF_FLAGS=--release` or `--record` is passed to both (48 minutes on 15 cores with `THREADS=6`) |
| `make layout VARIANT=reva RELEASE=1.5`, `make r15-run-reva`, `make r15-tree VARIANT=reva` | one release 1.5 layout from release 1.4's synthesized netlist, under `build/release_1_5/layout/<revision>/`, the same with its own checks, and the tree stage alone with the spread printed |
| `make r15-cause VARIANT=reva`, `make r15-clock VARIANT=reva`, `make r15-picture VARIANT=reva` | every register clock pin's arrival on release 1.4's layout at the tree stage, on the global routes, routed and final, with the clock wire by layer, the wire values and the gates (`build/release_1_5/cause/`), the same for release 1.5 against release 1.4, and the picture of release 1.5's routed clock tree |
| `make r15-proof`, `make r15-proof-widened`, `make r15-proof-address` | release 1.4's RTL proved equal to release 1.3's unit by unit, with the gates taken as enables, and two failing copies (a gate's enable widened, the register file's address gate held open) |
| `make r15-gating VARIANT=reva`, `make r15-states VARIANT=reva`, `make r15-states-workload VARIANT=reva` | the clock gating checks of a final layout (`GATING_RELEASE=1.4` for release 1.4's), the power of each operating state, and the whole workload held to sign-off's figure within 2% |
| `make layout VARIANT=reva RELEASE=1.2` | one release 1.2 layout, under `build/release_1_2/layout/<revision>/`; every layout target takes `RELEASE=1.2` |
| `make rebuild-releases` | releases 1.0 and 1.1 rebuilt and held to `runs/release_1_0.md5` and `runs/release_1_1.md5` (about 10 minutes) |
| `make spare-trial`, `make spare-trial-fault`, `make floorplan-faults`, `make r12-compare-views` | the trial metal-only change, its failing case, the floorplan check's fault copies and the views held to release 1.1's |
| `make signoff` | release 1.0 from a clean checkout to GDS with the project's own checks, hand-off views, both whole sign-off runs, the long residue test and the density of both views, then the ECO of release 1.1 with its checks, views, clock report and density and both ECO sign-off runs; `SIGNOFF_FLAGS=--record` or `--release` is passed to all four sign-off runs |

`build/` is a link to a folder under `/var/cache` on the team's machines, and
a plain folder elsewhere.

Tools needed:

- `signoff`, the sign-off command. Only its `SIGNOFF PASS` counts as signed off.
- Synthesis, place and route, simulation and equivalence checking, named in
  [tools/README.rst](tools/README.rst) with their versions.
- Verilator, OpenROAD (pictures and the state power's timer), KLayout (the
  GDS merge, and its Python module for the clock tree picture), Python 3 with
  NumPy (the reference model and the clock reports) and GNU make.
- The IHP SG13G2 PDK in `$PDK_ROOT` and the OpenROAD flow's platform for it in
  `$FLOW_HOME`.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification.
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome of
  colliding requests.
- [doc/physical.rst](doc/physical.rst): floorplan, clocking, power grid and
  budgets.
- [doc/design_review.rst](doc/design_review.rst): the review findings and what
  covers each.
- [doc/model.rst](doc/model.rst) and [doc/verification.rst](doc/verification.rst):
  the reference model, the testbench and the checks.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [runs/](runs/): the table of runs and a record of each run that decided
  something.
