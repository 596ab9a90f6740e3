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
from one frozen netlist.

![Revision A, routed](runs/reva_routed.png)

*Revision A after routing, Metal2 to Metal5, from `make signoff` in a fresh
clone of commit 080611c (run `clean_signoff`; see
[runs/clean_signoff.rst](runs/clean_signoff.rst)). Revision B is in
[runs/revb_routed.png](runs/revb_routed.png).*

## Targets and results

Revision A and revision B are built from the netlist of the RTL frozen at
commit `440e2e5`, with the layout flow of commit `ebb980f`. Every figure comes
from one command, `make signoff`, run in a fresh clone of commit `080611c`
(run `clean_signoff`): from its whole sign-off runs `nbis-reva` and
`nbis-revb` (rows in [runs/signoff.csv](runs/signoff.csv)), their testbench
runs, and the project's own checks on the same layouts, as the last column
says.

| target | specification | revision A | revision B | from |
|---|---|---|---|---|
| core clock, setup at the slow corner (5% OCV, 240 ps) | 8.0128 ns, slack >= 0 | +0.549 ns | +0.679 ns | sign-off slack |
| fabric clock and scan shift | 13.0208 ns and 40 ns, slack >= 0 | met | met | sign-off slack |
| hold, slow and fast corners (50 ps) | slack >= 0 | +0.085 ns | +0.069 ns | sign-off slack |
| port budgets (adc 3.2 ns, cor 3.6 ns, ahb 6.5 ns) | as stated | met | met | sign-off sdc, slack |
| static IR drop per rail | 3% | 0.53% (6.4 mV) | 0.52% (6.2 mV) | sign-off ir |
| utilization (cells over core less macros) | 50% (A), about 55% (B) | 50.5% | 56.3% | flow, final database |
| outline (3:1) | strip, B without the south 6%; die at most 2,323,200 um2 | 2,640 x 880 um | 2,640 x 827.08 um | flow, sign-off goals |
| cells | about 32,000 (ceiling 64,000) | 40,356 synthesized, 48,710 placed | 48,480 placed | synthesis, flow |
| notched samples per cycle | at least 4 | 4 | same netlist | bench workload |
| CIR taps per cycle | at least 1 | 1 | same netlist | bench workload |
| notch update after a symbol's last sample | at most 8 cycles | 5 | same netlist | bench update, workload |
| spectrum | about 10,000 cycles | 10,651 | same netlist | bench workload |
| tone left after the residue correction, 0 to 64 LSB off the notch | at most 5% of amplitude times periods | 0.39% to 1.04% at 48 periods, 0.09% to 0.14% at 1,024 | same netlist | bench offgrid, `make offgrid-long` |
| SRAM clock lead, slow corner | 0.8 to 1.0 ns (plan) | 0.905 to 0.936 ns | 0.957 to 0.986 ns | clock report |
| pins by edge, B pins as in A | plan | pass | pass | floorplan check |
| scan chains (7 on core_clk, 1 on fab_clk) | every flop | 8 of 8 shift | 8 of 8 shift | scan shift simulation |
| global-route overflow before detailed routing | none | 0 | 0 | flow |
| DRC, LVS, antennas | clean | 0 markers, LVS and antennas pass | 0 markers, LVS and antennas pass | sign-off drc, lvs, antenna |
| power on the workload | (none) | 58.0 mW | 58.1 mW | sign-off power |

## Status

**Release 1.0**, commit `bdb9a95` (tag `v1.0`). Both revisions are signed
off. `make signoff SIGNOFF_FLAGS=--release`, run as one command in a fresh
clone of that commit, rebuilt both layouts, passed every one of the
project's own checks, and ended the release runs `nbis-reva` and `nbis-revb`
in `SIGNOFF PASS` (30 checks passed each, the record check among them;
frozen, rebuilt, levels and faults not applicable), in 33 minutes on 15
cores ([runs/release_1_0.rst](runs/release_1_0.rst)). The figures above come
from the recorded run of `080611c` (`clean_signoff`, 29 checks passed each,
with the kit's extra DRC rules, which a release run of this size leaves
out), whose DEF files, netlists and parasitics are the same files as the
release's. The RTL is
frozen at `440e2e5` (see [doc/plan.rst](doc/plan.rst), *RTL freeze*).

Closed: the specification and its four reviews, the reference model and
testbench (twelve runs, the offgrid case among them, with coverage and
mutants), synthesis, scan, floorplan, power grid, clock tree with early SRAM
clocks, routing with no global-route overflow, GDS of both revisions,
equivalence of the final netlists, the project's own checks (floorplan and
scan, scan shift, four-state reset, clock report, cell growth) and the
hand-off views (`make handoff`). Review case S2 (a tone between oscillator
steps) is fixed at its cause by the residue projection
([runs/residue_projection.rst](runs/residue_projection.rst)).

Open:

- The block has one notch, not the plan's two. At two notches the netlist
  had 73,768 cells, about 58,000 after the notch bank was made smaller, so
  `NOTCHES = 1` (40,356 cells) came nearest the planned 32,000. The design is
  still about a quarter above that size. Sharing the 4,197 tie cells, about
  1,800 cells fewer, is the first area-recovery step
  ([runs/cell_growth.rst](runs/cell_growth.rst)).
- Revision B ends at 56.3% after routing, 1.3 points above the plan's
  "about 55%", because its repairs add more area than revision A's.
- With one notch, the second-notch parts of review findings R2 and R12, and
  the two-notch limits of the residue projection (review cases T3 and U5),
  can't be shown by a test.
- The residue projection has limits that no bench run shows: a window whose
  taps saturate (T6) and the preamble's own content at the notch frequency
  (T2). Its lane rotation is exact only when `CIR_SYMBOLS.count + 1` is a
  multiple of 4 (U1), which software must keep, as the register map says.
- No case ends a one-period window while the previous window still streams
  (review case U4).
- Metal fill and the density rules are left to the chip, and the memories
  are the kit's black boxes in DRC and LVS
  ([doc/integration.rst](doc/integration.rst)).
- The sign-off rtl check is not a full proof: 422 (A) and 416 (B) of its
  16,274 compare points, in the butterfly's multiplier, rest on random
  cycles ([doc/verification.rst](doc/verification.rst)).
- At the slow corner the register clock pins of revision A spread by
  0.105 ns in the clock report, 5 ps above the 0.10 ns that the timing
  budget allows for skew ([doc/physical.rst](doc/physical.rst), *Timing
  budgets*). Sign-off setup slack covers it.

## Using the repository

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the long residue test (`make offgrid-long`), synthesis, the layout
flow through placement, the equivalence check of the placed netlist against
the RTL, the early sign-off of the constraints on the placed design, and the
floorplan and scan check. It took 8 to 12 minutes on 15 cores.

| target | what it does |
|---|---|
| `make synth` | synthesis at the slow corner into `build/synth/` |
| `make reva-gds`, `make revb-gds` | one revision from the netlist to GDS, under `build/layout/<revision>/` |
| `make handoff VARIANT=reva` | GDS, LEF, netlists, SPEF, SDC and Liberty of a revision, under `build/views/<revision>/` |
| `make sim` | every testbench run in the simulator |
| `make cases` | the test vectors from the reference model |
| `make scan-sim`, `make reset-sim`, `make clock-report`, `make floorplan-check`, `make cell-growth` | the project's own checks of a layout |
| `make density VARIANT=reva` | the kit's density rules on a revision's GDS view (fill is left to the chip) |
| `make signoff` | both revisions from a clean checkout to GDS, the project's own checks, the hand-off views, both whole sign-off runs, the long residue test and the density of both views; `SIGNOFF_FLAGS=--record` or `--release` is passed to the sign-off runs |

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
