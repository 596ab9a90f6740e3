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

![Revision A of release 1.2, routed](runs/reva_release_1_2.png)

*Revision A of release 1.2 after routing, Metal2 to Metal5, from the layout
of run `r12_record` (see [runs/release_1_2.rst](runs/release_1_2.rst)). Its
spare cells are marked in
[runs/reva_release_1_2_spares.png](runs/reva_release_1_2_spares.png) and
[runs/revb_release_1_2_spares.png](runs/revb_release_1_2_spares.png).*

## Targets and results

Release 1.3 is release 1.2's layouts with the metal-only change of
`flow/release_1_3.mk`, from the RTL frozen at commit `440e2e5` with the
patches of `eco/` and then of `release_1_3/`. Its figures come from the whole
sign-off runs `nbis-r13-reva` and `nbis-r13-revb` of run `r13_record` (rows
in [runs/signoff.csv](runs/signoff.csv)), which the release run
`r13_release` rebuilt to the same layouts, and from the project's own checks
on those layouts, as the last column says. Bench figures are those of the
release 1.3 testbench on the patched RTL. Release 1.2's figures, where they
differ, are in [runs/release_1_3.rst](runs/release_1_3.rst).

| target | specification | revision A | revision B | from |
|---|---|---|---|---|
| core clock, setup at the slow corner in func (5% OCV, 240 ps) | 8.0128 ns, slack >= 0; from release 1.2: >= +0.2 ns | +0.389 ns | +0.304 ns | r13_record slack, goal |
| fabric clock and scan shift | 13.0208 ns and 40 ns, slack >= 0 | met | met | r13_record slack |
| hold, every mode and corner (50 ps) | slack >= 0 | +0.069 ns | +0.097 ns | r13_record slack |
| port budgets (adc 3.2 ns, cor 3.6 ns, ahb 6.5 ns) | as stated | met | met | r13_record sdc, slack |
| `STATUS` bit 7 logic, every mode and corner | met, slack named | slow setup +2.800 ns, fast hold +0.304 ns | +2.860 ns, +0.334 ns | new-path report on r13_record's layouts |
| metal-only change | no cell added, removed, moved or resized; only Metal1 to Metal4 and Via1 to Via3 change | 0 cells; Metal2 to Metal4, Via1 to Via3; 10 nets, +336 um | 0 cells; same layers; 9 nets, +542 um | r13_record frozen, goals; `make r13-masks` |
| static IR drop | 3%; release 1.3: release 1.2's + 0.001 points | 0.38% (4.5 mV) | 0.40% (4.8 mV) | r13_record ir, goal |
| power on the workload | release 1.2: at or below release 1.1's (58.05, 58.21 mW); release 1.3: release 1.2's + 0.01 mW | 58.34 mW, **open** against release 1.1 | 57.63 mW | r13_record power, goal |
| utilization after routing, spares included | 50% (A), about 55% (B); release 1.2: B at most 55.5% | 49.7% (49.0% without the spares' 9,043 um2) | 54.9% (54.2% without the spares' 8,074 um2) | flow, final database |
| register clock spread at the slow corner | release 1.2: at most 0.10 ns | 0.088 ns (sign-off's skew 0.090) | 0.099 ns (sign-off's skew 0.106, **open**) | clock report; r13_record clocks |
| SRAM clock lead, slow corner | 0.8 to 1.0 ns (plan) | 0.920 to 0.942 ns | 0.862 to 0.883 ns | clock report |
| rows at the core edges within half a strap pitch (151.2 um) of each net | release 1.2 | 100.8 um (VDD), 105.6 um (VSS) | same | floorplan check |
| spare cells | clusters on a grid, fixed, tied, mapped | 56 clusters of 12 cells, 3 used, 669 free | 50 clusters, 3 used, 597 free | `nbis_spares.txt` of the release 1.3 views |
| ports, pins, pin order, outline, clock tree against release 1.2 | unchanged | unchanged | unchanged | r13_record frozen; `make r13-compare-views` |
| outline (3:1) | strip, B without the south 6% | 2,640 x 880 um | 2,640 x 827.08 um | r13_record goals |
| cells | about 40,400 synthesized (ceiling 64,000); release 1.3: placed cells as release 1.2 | 40,476 synthesized, 46,634 placed | 46,260 placed | r13_record size, goals |
| notched samples per cycle, CIR taps per cycle | at least 4, at least 1 | 4, 1 | same netlist | release 1.3 bench, workload |
| notch update after a symbol's last sample | at most 8 cycles | 5 | same netlist | release 1.3 bench |
| CIR saturation flag, sampling edge to `STATUS` bit 6 | at most 239.4 ns | 212.4 ns | same netlist | release 1.3 bench, saturation |
| scan chains (7 on core_clk, 1 on fab_clk) | every flop but the spares | 8 of 8 shift | 8 of 8 shift | scan shift simulation |
| routing | no overflow, no violations | 0 | 0 | flow, r13_record routing |
| DRC, LVS, antennas | clean | 0 markers (862 rules), pass, 0 | same | r13_record drc, lvs, antenna |

## Status

**Release 1.3**, commit `de46903` (built by the release run; its record and these notes landed after it). Both revisions are signed off. `make release-1.3 THREADS=6 SIGNOFF_FLAGS=--release`, run as one command in a fresh clone with an empty build folder and HOME, synthesized and simulated release 1.3's RTL (12 of 12 bench runs pass, and the new cases miss on release 1.2's RTL and on the mutant), rebuilt releases 1.0, 1.1 and 1.2 to all 28 checkpoint sums of their release runs, built both release 1.3 layouts (MD5-identical to those of run `r13_record`, `runs/release_1_3.md5`), passed every one of the project's own release 1.3 checks (scan shift 8 of 8 chains, four-state reset 2 of 2, views, clock report, view comparison, new-path report at every mode and corner, mask comparison and the four fault cases), and ended both release runs `nbis-r13-reva` and `nbis-r13-revb` in `SIGNOFF PASS` (30 checks passed each, goals 15 of 15 and record 56 of 56 among them), in 23 minutes 39 seconds on 15 cores; its clone stood outside the project's workspace, so sign-off's lock check had nothing to compare there (N/A), and it passed in run `r13_record` ([runs/release_1_3.rst](runs/release_1_3.rst)). Release 1.2 stays commit `7119796`, release 1.1 commit `2ca0046` and release 1.0 commit `bdb9a95`; all three rebuild to the checkpoint sums of their release runs inside `make release-1.3` (release 1.2's two layouts with their checks, 3 minutes side by side; releases 1.0 and 1.1, 3.5 minutes beside them), and releases 1.0 and 1.1 alone in about 10 minutes (`make rebuild-releases`).

What changed from release 1.2 (ports, pins, pin order, outline, the clock tree and every cell did not):

- `STATUS` bit 7, `cir_count_unaligned`, read-only: 1 while `CIR_SYMBOLS.count[1:0]` is not `2'b11`, at once after the write and whatever `core_ready` is; no interrupt, and `IRQ_ENABLE` bit 7 stays reserved ([doc/interface.rst](doc/interface.rst), *Register map*; how software uses it in [doc/integration.rst](doc/integration.rst), *Release 1.3*).
- In the RTL, the patch set of `release_1_3/`, applied after release 1.1's; the locked `eco/*.patch` files are as they were. New bench cases in `test=ahb` and `test=resets` pass on it and miss on release 1.2's RTL and on a mutant of the flag.
- In the layouts, a NOR2, an inverter and a 2:1 mux of one spare cluster (`spare_c12_r05` in A, `spare_c12_r04` in B) rewired in front of the output buffer of `ahb_hrdata[7]`, on Metal2 to Metal4 and Via1 to Via3 only: 10 nets routed again and +336 um of wire in A, 9 nets and +542 um in B. The STATUS bit 7 paths meet every mode and corner, with +2.800 ns (A) and +2.860 ns (B) of slow setup and +0.304 and +0.334 ns of fast hold; every other sign-off figure is release 1.2's or within 0.001 ns and 0.001 mW of it.
- The plan, the seventh review (X1 to X5 in [doc/design_review.rst](doc/design_review.rst)) and the results are in [doc/physical.rst](doc/physical.rst), *Release 1.3*. Review row X1 found the planned NAND2 wrong (the count registers are stored inverted); the change was built as planned after the fix.

Open:

- Release 1.2's two open targets stay: revision A's power on the workload is 58.34 mW, over release 1.1's 58.05 mW (the 56 clocked spare flops take 0.375 mW), and revision B's register clock skew in sign-off's reading is 0.106 ns, over the 0.10 ns budget (the clock report reads 0.099 ns). Release 1.3 changes neither, and neither has a goal in release 1.3's configurations, since the issue for it asked for the goals listed there.
- In revision A the router moved 0.97 um of one neighbouring net, `_0460_`, on Metal2, beside the touched nets.
- The density rules were not run on the release 1.3 views (fill is left to the chip, as before), and glitches on `ahb_hrdata[7]` outside a sampled data phase are judged by no check.
- Two places of the core stay farther than half a strap pitch from a strap (171.4 um to VDD, 223.7 um to VSS), where straps end over memories.
- The spares serve small changes (about one flop and a few gates at a place), none is on `fab_clk`, and a used spare flop is outside the scan chains. 669 (A) and 597 (B) spares stay free.
- As before: the block has one notch, not the plan's two (R2, R12, T3 and U5 can't be tested); T2 is compared in one short case; T6's residue is flagged, not corrected; U1 is a software rule, which `STATUS` bit 7 now lets software check; seed 3 of the mutant draws is just over the bar, and sign-off's default draw leaves five survivors explained in [doc/verification.rst](doc/verification.rst), *Mutants*; the rtl check rests on random cycles for 431 (A) and 435 (B) multiplier registers; fill and density are left to the chip and the memories are black boxes in DRC and LVS.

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
check's fault copies, and the release 1.3 bench with its runs that must miss. It took 12 minutes 26 seconds on 15 cores in a clean clone of `de46903` with an empty HOME, beside the release run of release 1.3.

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
