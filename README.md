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
strip in two outlines (revision A, and revision B without the south 6%) built
from one frozen netlist. Release 1.1 adds a sticky CIR saturation flag to both
revisions as an ECO on their routed layouts.

![Revision A of release 1.1, routed](runs/reva_release_1_1.png)

*Revision A of release 1.1 after routing, Metal2 to Metal5, from the ECO
layout of run `eco_record` (see [runs/release_1_1.rst](runs/release_1_1.rst)).
Its added cells are marked in
[runs/reva_release_1_1_eco.png](runs/reva_release_1_1_eco.png).*

## Targets and results

Release 1.1 is release 1.0, built from the netlist of the RTL frozen at
commit `440e2e5` with the layout flow of commit `ebb980f`, with the ECO of
`eco/` applied to each revision's routed database. The figures of the ECO
layouts come from their whole sign-off runs `nbis-eco-reva` and
`nbis-eco-revb` of run `eco_record` (rows in [runs/signoff.csv](runs/signoff.csv)),
from the release 1.1 testbench, and from the project's own checks, as the
last column says. Figures that the ECO leaves as they were come from release
1.0 (run `clean_signoff`).

| target | specification | revision A | revision B | from |
|---|---|---|---|---|
| core clock, setup at the slow corner (5% OCV, 240 ps) | 8.0128 ns, slack >= 0 | +0.549 ns | +0.679 ns | ECO sign-off slack |
| fabric clock and scan shift | 13.0208 ns and 40 ns, slack >= 0 | met | met | ECO sign-off slack |
| hold, slow and fast corners (50 ps) | slack >= 0 | +0.086 ns | +0.069 ns | ECO sign-off slack |
| port budgets (adc 3.2 ns, cor 3.6 ns, ahb 6.5 ns) | as stated | met | met | ECO sign-off sdc, slack |
| static IR drop per rail | 3% | 0.53% (6.4 mV) | 0.52% (6.2 mV) | ECO sign-off ir |
| utilization (cells over core less macros) | 50% (A), about 55% (B) | 50.6% | 56.4% | flow, ECO final database |
| outline (3:1) | strip, B without the south 6%; die at most 2,323,200 um2 | 2,640 x 880 um | 2,640 x 827.08 um | flow, ECO sign-off goals |
| cells | about 40,400 synthesized at one notch (ceiling 64,000) | 40,471 synthesized, 48,761 placed | 48,533 placed | ECO sign-off, flow |
| ECO size, set before the run | at most 90 cells added, none moved, 250 nets rerouted | 57 added, 6 removed, 0 moved, 191 nets | 59 added, 6 removed, 0 moved, 186 nets | ECO sign-off frozen, goals |
| abstract and pins against release 1.0 | unchanged | same pin file and LEF | same pin file and LEF | `make eco-compare-views` |
| notched samples per cycle | at least 4 | 4 | same netlist | release 1.1 bench, workload |
| CIR taps per cycle | at least 1 | 1 | same netlist | release 1.1 bench, workload |
| notch update after a symbol's last sample | at most 8 cycles | 5 | same netlist | release 1.1 bench, update and workload |
| spectrum | about 10,000 cycles | 10,651 | same netlist | release 1.1 bench, workload |
| CIR saturation flag, sampling edge to `STATUS` bit 6 | at most 12 core plus 11 fabric cycles (239.4 ns) | 212.4 ns | same netlist | release 1.1 bench, saturation |
| tone left after the residue correction, 0 to 64 LSB off the notch | at most 5% of amplitude times periods | 0.39% to 1.04% at 48 periods, 0.09% to 0.14% at 1,024 | same netlist | bench offgrid, `make offgrid-long` (release 1.0 RTL; the ECO does not touch the residue logic) |
| SRAM clock lead, slow corner | 0.8 to 1.0 ns (plan) | 0.900 to 0.936 ns | 0.958 to 0.986 ns | clock report of the ECO layouts (run eco_bench) |
| pins by edge, B pins as in A | plan | pass | pass | floorplan check of release 1.0, pin files unchanged |
| scan chains (7 on core_clk, 1 on fab_clk) | every flop | 8 of 8 shift | 8 of 8 shift | scan shift simulation of the ECO layouts |
| routing | no global-route overflow, no violations | 0 violations | 0 violations | flow (overflow of release 1.0: 0; the ECO's incremental route reports none) |
| DRC, LVS, antennas | clean | 0 markers, LVS and antennas pass | 0 markers, LVS and antennas pass | ECO sign-off drc, lvs, antenna |
| power on the workload | (none) | 58.05 mW | 58.21 mW | ECO sign-off power |

## Status

**Release 1.1**, commit `2ca0046`. Both revisions are signed off.
`make signoff SIGNOFF_FLAGS=--release`, run as one command in a fresh clone
of that commit on a machine with no earlier build, rebuilt release 1.0 with
every checkpoint equal to its release run, applied the ECO, passed every one
of the project's own checks, and ended all four release runs in `SIGNOFF
PASS`: `nbis-reva` and `nbis-revb` of release 1.0 (30 checks passed each)
and `nbis-eco-reva` and `nbis-eco-revb` of release 1.1 (31 each, with
`frozen`, the ECO goals and the record check among them), in 55 minutes on
15 cores ([runs/release_1_1.rst](runs/release_1_1.rst)). The figures above
come from the recorded run `eco_record`, whose layouts have the same MD5
sums as the release's. Release 1.0 stays commit `bdb9a95`.

Since release 1.1 the design and layouts are unchanged, and the commits after
`2ca0046` add tests and checks: the release 1.1 testbench has three more
model cases (`oneperiod` for review finding U4, `owncontent` for T2 and
`peaks`) and more steps in its reset and saturation tests, written for the
mutants that extra draws left alive, and `make signoff` also runs the clock
report and the density rules on both ECO layouts. The specification's
figure for the preamble's own content at the notch frequency was corrected
(about 340 LSB rms, not 1,000, for a 30 LSB path over 1,024 periods). The
whole `make signoff SIGNOFF_FLAGS=--record` of commit `021bb0e`, in a fresh
clone, ended all four sign-off runs in `SIGNOFF PASS` with the ECO layouts
unchanged (the same MD5 sums), in 2 hours 9 minutes
([runs/release_1_1_bench.rst](runs/release_1_1_bench.rst)).

What changed from release 1.0:

- `STATUS` bit 6 `cir_saturated` (W1C) and its enable, `IRQ_ENABLE` bit 6,
  set when an add of the accumulating CIR window saturates
  ([doc/interface.rst](doc/interface.rst), *CIR saturation flag*). This
  answers review case T6 by flagging the window; its residue is still not
  corrected.
- Made as an ECO on each revision's routed database: 57 (A) and 59 (B) cells
  added, 6 removed, none moved or resized, the clock tree's cells and places
  unchanged with 10 new sinks, and the same abstract and pin file
  ([doc/integration.rst](doc/integration.rst), *Release 1.1*).
- The RTL and bench changes are patches in `eco/`, so `make` still rebuilds
  release 1.0, and `make release-sums` holds its layouts to the sums of its
  release run. The fifth review (V1 to V13 in
  [doc/design_review.rst](doc/design_review.rst)) led to two gates of the
  flag with `core_ready` and to the specification's present text.

Open:

- The block has one notch, not the plan's two, and the planned size is now
  that of trial synthesis at one notch, about 40,400 cells, against a first
  estimate of 32,000. Sharing the 4,197 tie cells, about 1,800 cells fewer,
  is the first area-recovery step ([runs/cell_growth.rst](runs/cell_growth.rst)).
- Revision B ends at 56.4% after routing, 1.4 points above the plan's
  "about 55%".
- With one notch, the second-notch parts of review findings R2 and R12, and
  the two-notch limits of the residue projection (T3 and U5), can't be shown
  by a test. The preamble's own content at the notch frequency (T2) is
  compared in one short bench case only (one path, 8 periods). A saturated
  window is flagged but its residue is not corrected (T6).
- The residue projection's lane rotation is exact only when
  `CIR_SYMBOLS.count + 1` is a multiple of 4 (U1), which software must keep.
- Mutant draws other than sign-off's default (seeds 1 to 3) left 15
  survivors in logic of release 1.0. The release 1.1 testbench now catches 7,
  the other 8 change no output under any allowed input, and seed 3 catches
  26 of 30, just over the bar. Two of the new checks need a core reset pulse
  in test mode ([doc/verification.rst](doc/verification.rst), *Release 1.1*).
- The ECO patch is found by random simulation and then proved by sign-off's
  equivalence check. Its size depends on how synthesis maps the patched RTL
  (49 to 77 cells over the versions of the change).
- Metal fill and the density rules are left to the chip, and the memories are
  the kit's black boxes in DRC and LVS.
- The sign-off rtl check is not a full proof: 421 (A) and 418 (B) registers,
  in the butterfly's multiplier, rest on random cycles.
- At the slow corner the register clock pins of revision A spread by 0.105 ns
  in release 1.0's clock report and 0.106 ns in the ECO layout's, 5 to 6 ps
  above the 0.10 ns skew budget. Sign-off setup slack covers it.

## Using the repository

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the sign-off command's lock, design, bench, coverage and mutant
checks on release 1.0 and on the patched design of release 1.1, the two
release 1.1 runs that must fail on the frozen RTL, the long residue test
(`make offgrid-long`), synthesis, the layout flow through placement, the
equivalence check of the placed netlist against the RTL, the early sign-off of
the constraints on the placed design, and the floorplan and scan check. It
took 21 minutes on 15 cores in a clean clone of `2ca0046` and 17 in one of
`021bb0e`, each beside a sign-off run.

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
