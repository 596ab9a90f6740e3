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
strip in two outlines (revision A, and revision B without the south 6%). It
ships in two grades: the rated grade at 124.8 MHz and a speed grade at 137.28
MHz (7.2843 ns). Releases 1.6 (rated) and 2.1 (speed grade) are the current
ones. They mend four defects of release 1.4's RTL that both grades carried:
`STATUS` bit 5 fell before a configuration had crossed, a frequency written to
a disabled notch was lost, the frequency loop overshot and left a window with
more than 5% of a tone, and the core reset reached the fabric's bus logic
unsynchronized. Both are laid out anew in both outlines with the flow settings
of releases 1.5 and 2.0, whose ports, pins, pin order and outline they keep,
so each drops in for the release that it replaces.

![Revision A of release 1.6 by unit](runs/release_1_6_reva.png)

*Revision A of release 1.6, the rated grade, drawn by `make r16-picture` from the layout of run
`r16_record`: the units in colour and the memories in grey (see
[runs/release_1_6.rst](runs/release_1_6.rst); revision B and release 2.1's
layouts in [runs/release_1_6_revb.png](runs/release_1_6_revb.png),
[runs/release_2_1_reva.png](runs/release_2_1_reva.png) and
[runs/release_2_1_revb.png](runs/release_2_1_revb.png)).*

## Targets and results

The figures come from the whole sign-off runs `nbis-r16-reva`,
`nbis-r16-revb`, `nbis-137mhz-r21-reva` and `nbis-137mhz-r21-revb` of run
`r16_record` (rows in [runs/signoff.csv](runs/signoff.csv)) and from the
project's own checks on those layouts, as the last column says.

| target | specification | 1.6 A | 1.6 B | 2.1 A | 2.1 B | from |
|---|---|---|---|---|---|---|
| core clock, setup at the slow corner in func (5% OCV, 240 ps) | 8.0128 ns rated, 7.2843 ns speed grade, slack >= 0; goal >= +0.2 ns | +0.251 ns | +0.242 ns | +0.402 ns | +0.352 ns | r16_record slack, goal |
| fabric clock and scan shift | 13.0208 ns and 40 ns, slack >= 0 | met | met | met | met | r16_record slack |
| hold, every mode and corner (50 ps) | slack >= 0 | +0.095 ns | +0.098 ns | +0.104 ns | +0.097 ns | r16_record slack |
| port budgets (adc 3.2 ns, cor 3.6 ns, ahb 6.5 ns) | as stated | met | met | met | met | r16_record sdc, slack |
| clock gating checks, slow setup / fast hold | met | +0.500 / +0.244 ns | +0.183 / +0.228 ns | +0.506 / +0.260 ns | +0.382 / +0.261 ns | `make r16-gating`, `make r21-gating` |
| register clock skew | goal at most 0.10 ns | 0.131 ns, **open** | 0.118 ns, **open** | 0.116 ns, **open** | 0.126 ns, **open** | r16_record clocks, goal |
| power on the workload | goal at most 50.7, 50.1, 56.2 and 55.4 mW | 48.49 mW | 48.02 mW | 54.81 mW | 55.44 mW, **open** | r16_record power, goal |
| clock network power | goal at most 8.0, 7.3, 8.2 and 7.6 mW | 7.14 mW | 6.60 mW | 7.81 mW | 8.16 mW, **open** | r16_record power, goal |
| static IR drop | 3%; goal at most 0.3753%, 0.4019%, 0.413% and 0.442% | 0.384%, **open** | 0.419%, **open** | 0.267% | 0.347% | r16_record ir, goal |
| notch update after a symbol's last sample | at most 8 cycles | 5 | 5 | 6 | 6 | bench, workload (r16_record) |
| notched samples per cycle, CIR taps per cycle | at least 4, at least 1 | 4, 1 | same RTL | 4, 1 | same RTL | bench, workload (r16_record) |
| locked bench | every run passes | 11 of 12; `test=saturation` **open** | same RTL | 22 of 24 at 7.2843 and 8.0128 ns; `test=saturation` **open** | same RTL | `make r16-sim`, `make r21-sim`, r16_record bench |
| the four mends in the project's bench | each test fails on release 1.4's RTL and passes | 4 of 4 pass, 4 of 4 miss on 1.4 | same RTL | 4 of 4 pass at both periods | same RTL | `make r16-sim`, `make r16-sim-old`, `make r21-sim` |
| residue with the frequency loop on | at most 5% of the tone's sum | at most 0.94% over 25 windows (release 1.4: 6.17%) | same RTL | at most 0.94% | same RTL | bench `test=mends` |
| reset entries into the other clock's domain | only at a synchronizer's first stage | 0 (release 1.4: 161) | same netlist | 0 | same netlist | `make r16-reset-crossings` |
| coverage and mutants (without the locked saturation run, stand-in) | as release 1.5 | 3 of 3; 93.3% all, 90% control | same RTL | 3 of 3; 93.3%, 90% | same RTL | `nbis-r16-bench`, `nbis-137mhz-r21-bench` |
| equivalence, crossings | proved, listed schemes | pass | pass | pass | pass | r16_record equiv, rtl, crossings |
| ports, pins, pin order, outline against release 1.3 | unchanged | unchanged | unchanged | unchanged | unchanged | r16_record frozen; `make r16-compare-views`, `make r21-compare-views` |
| cells | ceiling 64,000 | 37,272 synthesized, 43,425 placed | 43,648 placed | 38,075 synthesized, 44,639 placed | 44,702 placed | r16_record size |
| routing, DRC, LVS, antennas | clean | 0, 0 markers, pass, 0 | same | same | same | r16_record |

## Status

**Releases 1.6 and 2.1**, the rated grade and the speed grade with the four
mends. No revision is signed off: each whole run of record (`r16_record`)
ends `SIGNOFF OPEN`, with the items below in `signoff/pending`. Setup (+0.24
to +0.40 ns against the +0.2 ns goal), hold, the port budgets, the gating
checks, equivalence, crossings, the frozen pins and outline, DRC, LVS and
antennas are met in all four.

What changed from releases 1.5 and 2.0 (ports, pins, pin order, outline,
registers and the notch update's cycles did not):

- `STATUS` bit 5 stays 1 until the core has acknowledged the bundle that
  carries a write, so at 0 every earlier write has landed
  ([doc/interface.rst](doc/interface.rst), *STATUS fields* and *Crossing
  timing*).
- A frequency written to a disabled notch is kept and starts the notch when it
  is enabled ([doc/plan.rst](doc/plan.rst), *Loads*).
- A step of the frequency loop clears its count of updates, so the loop steps
  at most every third symbol word and, with `mu` 7 to 9 and steps 4 to 6,
  holds the notch within 68 frequency LSBs of a tone, where it wandered 260.
  The specification gives that region and the residue limit over it
  (*Frequency loop*, *Residue projection*; the eleventh review, AB1 to AB10,
  in [doc/design_review.rst](doc/design_review.rst)).
- The fabric samples both edges of `core_rst_n` through a two-flop
  synchronizer and drops a configuration request that the core has not
  acknowledged while it sees the core in reset. Command writes are refused
  from the third fabric edge after the fall, and `core_rst_n` must stay low
  for at least two fabric cycles ([doc/integration.rst](doc/integration.rst),
  *Resets* and *Releases 1.6 and 2.1*).
- The locked `test=resets` run that release 2.0 listed at 7.2843 ns passes,
  at all 41 periods of `make r21-resets-sweep`: its miss was the early fall of
  bit 5.

Open:

- The locked bench's `test=saturation` expects `core_ready` to read 0 in the
  first read after `core_rst_n` falls, which only the removed asynchronous
  path can give. It is listed in `release_1_6/misses.txt`,
  `release_2_1/misses.txt` and `signoff/pending`, with the coverage, mutant
  and gate-level checks that need every run to pass. Coverage and mutants
  run without it in `nbis-r16-bench` and `nbis-137mhz-r21-bench`.
- The register clock skew of all four layouts (0.116 to 0.131 ns against
  0.10 ns): routing doubles the tree stage's spread, as in releases 1.4 to
  2.0.
- Release 1.6's static drop (0.384% and 0.419%) lies above release 1.3's,
  because it keeps release 1.5's power grid for the drop-in, and release
  2.1's revision B reads 55.44 mW and 8.16 mW of clock against 55.4 and 7.6
  mW.
- A `core_rst_n` pulse shorter than two fabric cycles resets the core
  without the fabric seeing it. The integration notes set the minimum, and
  no check holds the design to it.
- The reset-crossing check reads synthesized netlists only, and release 1.4's
  gate checks were not run on the new RTL.

`make release-2.1 THREADS=6 SIGNOFF_FLAGS=--release`, run as one command in
a fresh clone of `6dd5f6d` with an empty build folder and HOME, rebuilt
releases 1.0 to 2.1 to all 64 of their checkpoint sums in 79 minutes on 15
cores, with 8 parts failed: the four release sign-off runs, as their pending
items require, and four parts that the targets or that commit's missing
sign-off rows failed. Those targets were fixed, and the parts passed again
in the same build. The records are in
[runs/release_1_6.rst](runs/release_1_6.rst).

**Earlier releases.** Release 2.0, the first speed grade, is commit
`7c4cea1`; neither revision is signed off ([runs/release_2_0.rst](runs/release_2_0.rst)).
Release 1.5, release 1.4's RTL with its clock tree built anew, is commit
`f092d90`; revision A is signed off and B is open on the clock skew
([runs/release_1_5.rst](runs/release_1_5.rst)). Release 1.4 stays commit
`36af2c1`, release 1.3 `de46903`, release 1.2 `7119796`, release 1.1
`2ca0046` and release 1.0 `bdb9a95`. Releases 1.1 and 1.3 were an ECO and a
metal-only change on the routed layouts of releases 1.0 and 1.2, and every
later release lays its netlist out anew, so none of them needs those two
changes' layout scripts. The scripts stay in the tree, ran as releases at
`2ca0046` and `de46903`, and run again only in `make signoff` and the release
targets, which hold their layouts to the checkpoint sums.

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
RTL against release 1.3's with its two failing copies. It also runs the
router-command check, release 2.0's bench, synthesis and placement, and for
releases 1.6 and 2.1 the bench with the list of misses and its fault case,
the four mend tests on release 1.4's RTL, the reset-crossing check on both
netlists, synthesis, placement of both revisions with the floorplan check,
the early sign-off and the equivalence of revision A's placed netlist. It took 32 minutes on 15 cores in a clean clone of `b108ac4` with an empty HOME (64 of 64 steps), its first 18 minutes beside the release run's last parts. It leaves to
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
| `make release-2.1` | releases 1.6 and 2.1 as one command: the sources, bench runs and checks of releases 2.0, 1.5, 1.6 and 2.1, the four new layouts with their own checks beside the layouts of releases 2.0, 1.5, 1.4 and 1.2 and the rebuild of releases 1.0 and 1.1, release 1.3's change, the checkpoint sums of releases 1.0 to 2.1, the views of the new releases against the earlier ones, the four sign-off runs of releases 1.6 and 2.1 beside the bench groups without the locked saturation run, and the workload of each new layout against its sign-off; `SIGNOFF_FLAGS=--release` or `--record` is passed to the sign-off runs |
| `make layout VARIANT=reva RELEASE=1.6`, `make r16-run-reva`, `make signoff-r16-reva` | one release 1.6 layout under `build/release_1_6/layout/<revision>/`, the same with its own checks (floorplan, scan shift, reset, views, clock report, density, state power, picture, gating), and its whole sign-off run; `RELEASE=2.1`, `r21-run-reva` and `signoff-r21-reva` do the same for release 2.1, and `make r21-run-views` holds the views of both releases to those of releases 1.3, 1.5 and 2.0 |
| `make r16-sim`, `make r16-sim-old`, `make r21-sim`, `make r21-resets-sweep` | the bench of releases 1.6 and 2.1 with their lists of misses, the four mend tests alone on release 1.4's RTL (each must miss), and the locked resets run at 41 core periods |
| `make r16-reset-crossings`, `make r16-reset-crossings-old`, `make reset-crossings RESET_CROSSINGS_NETLIST=...` | the reset-crossing check on release 1.6's synthesized netlist, on release 1.4's (which must fail), and on any netlist |
| `make r16-loop-probe` | the offsets that the frequency loop leaves, by notch rules, step, amplitude and `mu`, from the reference model |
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
