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
MHz (7.2843 ns). Releases 1.8 (rated) and 2.3 (speed grade) are the current
ones. They are releases 1.7 and 2.2 with one rule of the frequency loop
changed: at `mu` 9 with steps of 16 to 128 LSBs, a loop step waits for a turn
measured after it only when the turn that decided it is under an eighth of a
circle, that is near the tone. With a strong tone there, releases 1.7 and 2.2
could leave the notch at the symbol-rate alias, about 2,064 LSBs from the
tone, for good; releases 1.8 and 2.3 pull in as release 1.4 did and hold the
notch as close as release 1.7. At every other setting the loop is release
1.7's: it waits after every step at `mu` 7 to 9 with steps of 16 LSBs or
more, and steps as release 1.4's did elsewhere. Releases 1.6 and 2.1 had
mended four defects of release 1.4's RTL in both grades (`STATUS` bit 5, a
frequency written to a disabled notch, the loop's overshoot and the
unsynchronized core reset in the fabric). Each current release is laid out
anew in both outlines with the flow settings of the release that it
replaces, whose ports, pins, pin order and outline it keeps, so it drops in
for it.

![Revision A of release 1.8 by unit](runs/release_1_8_reva.png)

*Revision A of release 1.8, the rated grade, drawn by `make r18-picture` from the layout of run
`r18_record`: the units in colour and the memories in grey (see
[runs/release_1_8.rst](runs/release_1_8.rst); revision B and release 2.3's
layouts in [runs/release_1_8_revb.png](runs/release_1_8_revb.png),
[runs/release_2_3_reva.png](runs/release_2_3_reva.png) and
[runs/release_2_3_revb.png](runs/release_2_3_revb.png)).*

## Targets and results

The figures come from the whole sign-off runs `nbis-r18-reva`,
`nbis-r18-revb`, `nbis-137mhz-r23-reva` and `nbis-137mhz-r23-revb` of run
`r18_record` (rows in [runs/signoff.csv](runs/signoff.csv)) and from the
project's own checks on those layouts, as the last column says.

| target | specification | 1.8 A | 1.8 B | 2.3 A | 2.3 B | from |
|---|---|---|---|---|---|---|
| core clock, setup at the slow corner in func (5% OCV, 240 ps) | 8.0128 ns rated, 7.2843 ns speed grade, slack >= 0; goal >= +0.2 ns | +0.225 ns | +0.290 ns | +0.299 ns | +0.363 ns | r18_record slack, goal |
| fabric clock and scan shift | 13.0208 ns and 40 ns, slack >= 0 | met | met | met | met | r18_record slack |
| hold, every mode and corner (50 ps) | slack >= 0 | +0.086 ns | +0.089 ns | +0.093 ns | +0.103 ns | r18_record slack |
| port budgets (adc 3.2 ns, cor 3.6 ns, ahb 6.5 ns) | as stated | met | met | met | met | r18_record sdc, slack |
| clock gating checks, slow setup / fast hold | met | +1.055 / +0.275 ns | +1.258 / +0.284 ns | +0.257 / +0.271 ns | +0.327 / +0.275 ns | `make r18-gating`, `make r23-gating` |
| register clock skew | goal at most 0.10 ns | 0.131 ns, **open** | 0.124 ns, **open** | 0.097 ns | 0.115 ns, **open** | r18_record clocks, goal |
| power on the workload | goal at most 50.7, 50.1, 56.2 and 55.4 mW | 48.75 mW | 47.89 mW | 55.53 mW | 55.16 mW | r18_record power, goal |
| clock network power | goal at most 8.0, 7.3, 8.2 and 7.6 mW | 7.34 mW | 6.46 mW | 8.22 mW, **open** | 7.96 mW, **open** | r18_record power, goal |
| static IR drop | 3%; goal at most 0.3753%, 0.4019%, 0.413% and 0.442% | 0.364% | 0.407%, **open** | 0.220% | 0.292% | r18_record ir, goal |
| notch update after a symbol's last sample | at most 8 cycles | 5 | 5 | 6 | 6 | bench, workload (r18_record) |
| notched samples per cycle, CIR taps per cycle | at least 4, at least 1 | 4, 1 | same RTL | 4, 1 | same RTL | bench, workload (r18_record) |
| locked bench | every run passes | 12 of 12 | same RTL | 24 of 24 at 7.2843 and 8.0128 ns | same RTL | `make r18-sim`, `make r23-sim`, r18_record bench |
| the mends in the project's bench | each test fails on the release before and passes | 6 of 6 pass; `loop_strong` misses on 1.7, `loop_slow` on 1.6, the other four on 1.4 | same RTL | 6 of 6 pass at both periods | same RTL | `make r18-sim`, `make r18-sim-old`, `make r17-sim-old`, `make r16-sim-old`, `make r23-sim` |
| a strong tone at `mu` 9, steps 6 to 8 (50 LSB, notch 900 LSBs above) | pull in as release 1.4 did | 11 of 11 bench runs within three steps, then within 68 to 132 LSBs (release 1.7: 6 never) | same RTL | 11 of 11 | same RTL | bench `test=loop_strong`; model: `make strong-probe` |
| residue with the frequency loop on | at most 5% of the tone's sum | at most 0.95% (`loop_residue`, `mu` 9, step 6) and 2.38% (`loop_slow`, `mu` 12, step 4) | same RTL | at most 0.95% and 2.38% | same RTL | bench `test=mends` |
| reset entries into the other clock's domain | only at a synchronizer's first stage | 0 (release 1.4: 161) | same netlist | 0 | same netlist | `make reset-crossings` |
| coverage and mutants | as release 1.5 | 3 of 3; 93.3% all, 85% control | 3 of 3; 93.3%, 85% | 3 of 3; 96.7%, 90% | 3 of 3; 93.3%, 90% | r18_record coverage, mutants |
| gate-level runs | every run passes | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24 | r18_record gatesim |
| equivalence, crossings | proved, listed schemes | pass | pass | pass | pass | r18_record equiv, rtl, crossings |
| ports, pins, pin order, outline against release 1.3 | unchanged | unchanged | unchanged | unchanged | unchanged | r18_record frozen; `make r18-compare-views`, `make r23-compare-views` |
| cells | ceiling 64,000 | 38,073 synthesized, 44,363 placed | 44,544 placed | 38,970 synthesized, 45,802 placed | 45,325 placed | r18_record size |
| routing, DRC, LVS, antennas | clean | 0, 0 markers, pass, 0 | same | same | same | r18_record |

## Status

**Releases 1.8 and 2.3**, the rated grade and the speed grade with the
frequency loop's step rule mended far from the tone at `mu` 9. No revision
is signed off: each whole run of record (`r18_record`) ended `SIGNOFF FAIL`
on its goal rows alone, and run again on the same layouts with those rows in
`signoff/pending` each ends `SIGNOFF OPEN` (30 groups passed) with the same
figures.
Setup (+0.23 to +0.36 ns against the +0.2 ns goal), hold, the port budgets,
the gating checks, the locked bench with coverage, mutants and gate-level
runs, equivalence, crossings, the frozen pins and outline, DRC, LVS and
antennas are met in all four.

What changed from releases 1.7 and 2.2 (ports, pins, pin order, outline and
the notch update's cycles did not; each notch channel gains a 34-bit
register):

- At `mu` 9 with steps of 16 to 128 LSBs a loop step waits for a fresh turn
  only when the turn that decided it is under an eighth of a circle, the dot
  product of the last two amplitudes above the turn's magnitude. On a 50 LSB
  tone, notch 900 LSBs above, the model's 192 runs a step lose none at steps
  6, 7 and 8, where release 1.7's lost 11 and 36 at steps 6 and 7 to the
  symbol-rate alias and release 1.4's left the notch up to 324 and 636 LSBs
  away; the project's `loop_strong` runs eleven of them in the bench, and
  release 1.7's RTL loses six. At `mu` 7 and 8, and at steps of 256 LSBs and
  more, every step still waits, as in release 1.7, so the specification's
  table is release 1.7's there ([doc/plan.rst](doc/plan.rst), *Frequency
  loop*; the thirteenth review, RB1 to RB5, in
  [doc/design_review.rst](doc/design_review.rst)).
- The frequency loop's region now leaves out tones within 1,500 LSBs of a
  multiple of a quarter of the sample rate (262,144 LSBs), where the four
  lanes' phasors stand a quarter turn apart: there the loop can leave the
  notch further away than the region's figures, or far away for good, as in
  every release (`make loop-probe`: within 300 LSBs of them 235 of 972
  model runs never pull in, and from 300 to 600 LSBs 20 do not and the
  others end up to 772 LSBs away). The residue limit's range of 192 LSBs still
  takes in the region's offsets.

Open:

- The register clock skew of three layouts (0.115 to 0.131 ns against
  0.10 ns; release 2.3 A reads 0.097 ns): routing doubles the tree stage's
  spread, as in releases 1.4 to 2.2.
- Release 1.8's static drop in revision B (0.407%) lies above release 1.3's
  0.4019%, because it keeps release 1.5's power grid for the drop-in.
- Release 2.3's clock network reads 8.22 and 7.96 mW against 8.2 and 7.6 mW.
- At `mu` 10 and 11 with step 5 the loop leaves the notch further from a
  tone than release 1.6's did (260 and 316 against 36 and 132 LSBs in the
  model), because it pulls in about twice as fast there, as release 1.4's
  did. Outside the region the specification states no residue limit.
- The rule helps only while the notch is within about 1,032 LSBs of the
  tone; no run starts further away, and the bench's strong-tone runs use one
  tone frequency.
- A `core_rst_n` pulse shorter than two fabric cycles resets the core
  without the fabric seeing it. The integration notes set the minimum, and
  no check holds the design to it.
- The reset-crossing check reads synthesized netlists only, and release 1.4's
  gate checks were not run on the RTL of releases 1.6 to 2.3.
- One control mutant of release 1.8 (survivor 99, `go_zero` held at 0 where
  it clears the turn's ready flag) survives; by reasoning no allowed input
  can observe it, since the count of updates that a step needs is cleared by
  the same load and rebuilt only by updates that restart the turn, but it
  was not proved.
- `make release-2.3`, which rebuilds releases 1.0 to 2.3 and signs off
  releases 1.7 to 2.3, was not run; the layouts of record have their
  checkpoint sums in `runs/release_1_8.md5`, not yet held to a rebuild.

**Releases 1.7 and 2.2** are commit `70ebecc`, laid out and signed off in
run `r17_record` ([runs/release_1_7.rst](runs/release_1_7.rst)); each ends
`SIGNOFF OPEN` on its goals. `make release-2.2 THREADS=6
SIGNOFF_FLAGS=--record`, run as one command in a fresh clone of `70a927b`,
rebuilt releases 1.0 to 2.2 to all 76 of their checkpoint sums in 136
minutes with 0 parts failed. Their loop can leave a strong tone at `mu` 9
and steps of 64 LSBs or more for good, which releases 1.8 and 2.3 mend.

**Releases 1.6 and 2.1** are commit `12e8271`, laid out and signed off in run
`r16_record` ([runs/release_1_6.rst](runs/release_1_6.rst)). Neither is
signed off. With the locked bench's saturation bound, their bench, coverage,
mutant and gate-level checks pass in all four revisions on the layouts of
that run.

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
router-command check, release 2.0's bench, synthesis and placement, the
bench of releases 1.6 and 2.1 with the listed-miss check's fault case, the
four mend tests on release 1.4's RTL and the reset-crossing checks, the
bench of releases 1.7 and 2.2 with the loop test on release 1.6's RTL, and
for releases 1.8 and 2.3 the bench, the strong-tone test on release 1.7's
RTL, synthesis, the reset-crossing check, placement of both revisions with
the floorplan check, the early sign-off and the equivalence of revision A's
placed netlist. It took 61 minutes on 15 cores in a clean clone of
`90f2872` with an empty HOME (74 of 74 steps), beside four sign-off runs and
the loop probe; the checks of releases 1.7 and 2.2 had taken 41 minutes on
an idle machine. It leaves to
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
| `make release-2.2` | releases 1.7 and 2.2 as one command: the sources, bench runs and checks of releases 2.0, 1.5, 1.6, 2.1, 1.7 and 2.2, the four new layouts with their own checks beside the layouts of releases 1.6, 2.1, 2.0, 1.5, 1.4 and 1.2 and the rebuild of releases 1.0 and 1.1, release 1.3's change, the checkpoint sums of releases 1.0 to 2.2, the views of releases 1.6 to 2.2 against the earlier ones, the four sign-off runs of releases 1.7 and 2.2, and the workload of each new layout against its sign-off; `SIGNOFF_FLAGS=--release` or `--record` is passed to the sign-off runs |
| `make release-2.3` | releases 1.8 and 2.3 as one command: what `make release-2.2` does, with the sources, bench runs and checks of releases 1.8 and 2.3 and their four layouts beside the others, the checkpoint sums of releases 1.0 to 2.3, the views of releases 1.8 and 2.3 against releases 1.3, 1.7 and 2.2, the sign-off runs of releases 1.7 and 2.2 and then of 1.8 and 2.3, and the workload of each layout of releases 1.7 to 2.3 against its sign-off; not run yet |
| `make layout VARIANT=reva RELEASE=1.8`, `make r18-run-reva`, `make signoff-r18-reva` | the same as below for release 1.8 under `build/release_1_8/`, and `RELEASE=2.3`, `r23-run-reva` and `signoff-r23-reva` for release 2.3; `make r23-run-views` holds the views of releases 1.8 and 2.3 to the earlier releases' |
| `make r18-sim`, `make r18-sim-old`, `make r18-sim-new`, `make r23-sim` | the bench of releases 1.8 and 2.3 with their lists of misses, and the strong-tone test alone on release 1.7's RTL (it must miss) and on release 1.8's |
| `make layout VARIANT=reva RELEASE=1.7`, `make r17-run-reva`, `make signoff-r17-reva` | one release 1.7 layout under `build/release_1_7/layout/<revision>/`, the same with its own checks (floorplan, scan shift, reset, views, clock report, density, state power, picture, gating), and its whole sign-off run; `RELEASE=2.2`, `r22-run-reva` and `signoff-r22-reva` do the same for release 2.2, `RELEASE=1.6` and `2.1` with `r16-` and `r21-` for releases 1.6 and 2.1, and `make r22-run-views` holds the views of releases 1.6 to 2.2 to the earlier releases' |
| `make r17-sim`, `make r17-sim-old`, `make r17-sim-new`, `make r22-sim` | the bench of releases 1.7 and 2.2 with their lists of misses, and the loop test alone on release 1.6's RTL (it must miss) and on release 1.7's |
| `make r16-sim`, `make r16-sim-old`, `make r21-sim`, `make r21-resets-sweep` | the bench of releases 1.6 and 2.1, the four mend tests of release 1.6 alone on release 1.4's RTL (each must miss), and the locked resets run at 41 core periods |
| `make r16-reset-crossings`, `make r16-reset-crossings-old`, `make reset-crossings RESET_CROSSINGS_NETLIST=...` | the reset-crossing check on release 1.6's synthesized netlist, on release 1.4's (which must fail), and on any netlist |
| `make loop-probe`, `make residue-probe`, `make strong-probe` | the offsets that the frequency loop leaves, by `mu` and step and near a quarter of the sample rate, with release 1.8's rules, the tone that a notch leaves at offsets up to the residue limit's range, and the strong-tone runs of releases 1.7 and 1.8 that give the bench's seeds, from the reference model |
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
