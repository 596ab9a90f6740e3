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
1.3's power on the workload, and replaces release 1.3 at the chip as a
drop-in.

![Revision A of release 1.4, clock gates marked](runs/reva_release_1_4_gates.png)

*Revision A of release 1.4 from the layout of run `r14_record`, with its 43
clock gates and 56 spare gates in green over the rows and the TopMetal1
straps (see [runs/release_1_4.rst](runs/release_1_4.rst)). The routed layout
of release 1.2 is in [runs/reva_release_1_2.png](runs/reva_release_1_2.png).*

## Targets and results

Release 1.4 is release 1.3's RTL with the patch set of `release_1_4/` (43
clock gates), laid out anew by the flow variant `RELEASE=1.4`. Its figures
come from the whole sign-off runs `nbis-r14-reva` and `nbis-r14-revb` of run
`r14_record` (rows in [runs/signoff.csv](runs/signoff.csv)) and from the
project's own checks on those layouts, as the last column says. Release
1.3's figures are in [runs/release_1_4.rst](runs/release_1_4.rst), beside
release 1.4's.

| target | specification | revision A | revision B | from |
|---|---|---|---|---|
| core clock, setup at the slow corner in func (5% OCV, 240 ps) | 8.0128 ns, slack >= 0; from release 1.2: >= +0.2 ns | +0.279 ns | +0.373 ns | r14_record slack, goal |
| fabric clock and scan shift | 13.0208 ns and 40 ns, slack >= 0 | met | met | r14_record slack |
| hold, every mode and corner (50 ps) | slack >= 0 | +0.092 ns | +0.091 ns | r14_record slack |
| port budgets (adc 3.2 ns, cor 3.6 ns, ahb 6.5 ns) | as stated | met | met | r14_record sdc, slack |
| clock gating checks | met | slow setup +1.51 ns, fast hold +0.29 ns | +1.05 ns, +0.28 ns | flow, final database |
| power on the workload | release 1.4: at most the plan's 50.7 and 50.1 mW, 8% below release 1.3 | 48.72 mW (-16.5%) | 48.23 mW (-16.3%) | r14_record power, goal |
| clock network power | release 1.4: at most 8.0 and 7.3 mW | 7.16 mW | 6.50 mW | r14_record power, goal |
| power with clocks running, `adc_valid` low | release 1.4: at most half of release 1.3's | 13.97 mW against 20.89 mW, **open** | 13.28 against 20.03 mW, **open** | `make r14-states`, `make r13-states` |
| static IR drop | 3%; release 1.4: at most release 1.3's | 0.31% (3.8 mV) | 0.39% (4.7 mV) | r14_record ir, goal |
| utilization after routing, spares included | 50% (A), about 55% (B) | 48.3%, **open** (release 1.3's outline) | 53.5%, **open** | flow, final database |
| register clock skew | release 1.2: at most 0.10 ns | 0.152 ns, **open** (flow spread 0.145 ns) | 0.120 ns, **open** (0.111 ns) | r14_record clocks, goal; clock report |
| SRAM clock lead, slow corner | 0.8 to 1.0 ns (plan) | 0.890 to 0.913 ns | 0.897 to 0.917 ns | clock report |
| clock gates | release 1.4: every register group of 8 bits or more under one load enable | 43 gates, 1,997 of 4,575 flops (44%) | same netlist | clock report, `make r14-gates` |
| rows at the core edges within half a strap pitch (151.2 um) of each net | release 1.2 | 100.8 um (VDD), 105.6 um (VSS) | same | floorplan check |
| spare cells | clusters on a grid, fixed, tied, mapped; release 1.4: flop behind a closed gate | 56 clusters of 13 cells | 50 clusters | floorplan check, `nbis_spares.txt` |
| ports, pins, pin order, outline against release 1.3 | unchanged | unchanged | unchanged | r14_record frozen; `make r14-compare-views` |
| outline (3:1) | strip, B without the south 6% | 2,640 x 880 um | 2,640 x 827.08 um | r14_record goals |
| cells | about 40,400 synthesized (ceiling 64,000) | 37,155 synthesized, 44,201 placed | 43,576 placed | r14_record size |
| notched samples per cycle, CIR taps per cycle | at least 4, at least 1 | 4, 1 | same netlist | release 1.4 bench, workload (r14_record) |
| notch update after a symbol's last sample | at most 8 cycles | 5 | same netlist | release 1.4 bench (r14_record) |
| CIR saturation flag, sampling edge to `STATUS` bit 6 | at most 239.4 ns | 212.4 ns | same netlist | release 1.4 bench, saturation (r14_record) |
| scan chains (7 on core_clk, 1 on fab_clk) | every flop but the spares | 8 of 8 shift | 8 of 8 shift | scan shift simulation |
| routing | no overflow, no violations | 0 | 0 | flow, r14_record routing |
| DRC, LVS, antennas | clean | 0 markers, pass, 0 | same | r14_record drc, lvs, antenna |

## Status

**Release 1.4**, commit `36af2c1` (built by the release run; its record and these notes landed after it). Neither revision is signed off: both whole runs of record end `SIGNOFF OPEN` with the register clock skew goal pending, and both release runs `SIGNOFF FAIL` on that goal alone (30 checks passed each, lock and record 56 of 56 among them). `make release-1.4 THREADS=6 SIGNOFF_FLAGS=--release`, run as one command in a fresh clone beside the checkout with an empty build folder and HOME, synthesized and simulated release 1.4's RTL (12 of 12 bench runs, the gate checks 43 of 43 on the RTL and the synthesized netlist, the held-open gate caught), built both release 1.4 layouts (MD5-identical to those of run `r14_record`, `runs/release_1_4.md5`) with every one of their own checks passing, rebuilt releases 1.0 to 1.3 to all 34 checkpoint sums of their release runs, proved both placed netlists against release 1.4's RTL, and ended with 3 parts failed (the two sign-off runs on the skew goal and the undecided proof against release 1.3's RTL) in 35 minutes 57 seconds on 15 cores ([runs/release_1_4.rst](runs/release_1_4.rst)). Release 1.3 stays commit `de46903`, release 1.2 `7119796`, release 1.1 `2ca0046` and release 1.0 `bdb9a95`. Inside `make release-1.4`, release 1.2's layouts with their checks take 3.5 minutes, releases 1.0 and 1.1 3.5 minutes beside them, and release 1.3's change with its checks 3 minutes (8.5 with its density rules and state power); `make release-1.3` alone takes 24 minutes and `make rebuild-releases` (releases 1.0 and 1.1) about 10.

What changed from release 1.3 (ports, pins, pin order, outline, registers and function did not):

- In the RTL, the patch set of `release_1_4/`, applied after release 1.1's and release 1.3's: 43 clock gates (`clock_gate`, a wrapper on the kit's `sg13g2_slgcp_1`) in front of the register groups of 8 bits or more that load under one enable, 39 on `core_clk` and 4 on `fab_clk`, 1,997 of the 4,575 flops. Each gate opens on its registers' own load condition and has its test enable on `scan_en`; every register keeps its name, reset and load cycles. The regenerator's five beat slots became one packed word.
- The layouts are new (flow variant `RELEASE=1.4`), on release 1.2's floorplan, grid, straps, ties and pins; each spare cluster gained a gate that holds the spare flop's clock stopped. The memory branch may now be delayed as well, where the register tree with the gates passes the memory lead's aim.
- Power on the workload fell from 58.34 to 48.72 mW (A) and from 57.63 to 48.23 mW (B), all other sign-off figures met but the register clock skew; the power of each operating state and what software can do to lower it are in [doc/integration.rst](doc/integration.rst), *Release 1.4*.
- The breakdown of release 1.3's power, the plan, the eighth review (Y1 to Y8 in [doc/design_review.rst](doc/design_review.rst)) and the results are in [runs/release_1_4.rst](runs/release_1_4.rst) and [doc/physical.rst](doc/physical.rst), *Release 1.4*.

Open:

- The register clock skew is 0.152 ns (A) and 0.120 ns (B) against the 0.10 ns goal, listed in `signoff/pending`, so the whole runs end `SIGNOFF OPEN` and the release runs cannot pass. The tree builder balances the gated branches to about 0.1 ns before routing, and routing adds more than the routed balance takes back; five attempts are in the run record.
- Idle power (clocks running, `adc_valid` low) is 67% (A) and 66% (B) of release 1.3's, not half: the free-running pipelines keep their clocks, as the plan said.
- Utilization is 48.3% (A) and 53.5% (B) after routing, under the outline's 50% and about 55%, because release 1.3's outline is kept for the drop-in and the gates took the place of about 1,600 multiplexers (`floorplan-utilization-r14` in `signoff/pending`).
- The equivalence checker did not decide release 1.4's synthesized netlist against release 1.3's RTL (`make r14-equiv` ends INCONCLUSIVE): on the netlist of record it finds no partner for the regenerator's packed slots, and with their names matching (a trial with the slots unpacked) 65 to 68 points in the regenerator's `sum_cos` products stay open at the end of its budget. Both netlists are proved against release 1.4's RTL, which passes every run of release 1.3's locked bench; no proof ties the two RTLs.
- The project's state-power script reads 17% below sign-off on the whole workload (sequential internal power), for a cause not found; its states compare with each other only.
- Sign-off's default mutant draw on release 1.4's RTL leaves survivor 101, `cfg_auto_pick` held at 1, with no case in the locked bench. A bench of its own catches it (`make r14-pick-mutant`), but sign-off does not run that bench. Survivors 6, 8 and 94 are as explained before.
- As before: the block has one notch, not the plan's two (R2, R12, T3 and U5 can't be tested); T2 is compared in one short case; T6's residue is flagged, not corrected; the RTL check rests on random cycles for 408 (A) and 404 (B) multiplier compare points; fill and density are left to the chip (every global density lies under the kit's minimum on the release 1.3 and 1.4 views) and the memories are black boxes in DRC and LVS; two places of the core stay farther than half a strap pitch from a strap.

Release 1.3 (commit `de46903`) added `STATUS` bit 7 to release 1.2's layouts by a metal-only change through three spare cells ([runs/release_1_3.rst](runs/release_1_3.rst)). Release 1.2's two open targets, revision A's power against release 1.1 and revision B's clock skew, stayed open in it; release 1.4 takes A's power 9.6 mW under release 1.1's and leaves the skew open in both revisions.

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
revision A's placed netlist with release 1.4's RTL, and the automatic pick
test with its failing copy. It took 15 minutes 12
seconds on 15 cores in a clean clone of `f19bbd0` with an empty HOME (28 of 28
steps). It leaves to the release targets the routed
layouts, their own checks and views, the proof against release 1.3's RTL, the
rebuild of the earlier releases and the sign-off runs.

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
- Verilator, OpenROAD (pictures), KLayout (the GDS merge), Python 3 with NumPy
  (the reference model) and GNU make.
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
