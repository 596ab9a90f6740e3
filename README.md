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

*Revision A after routing, Metal2 to Metal5 (run `capture_flops`, commit
8f826d3; see [runs/capture_flops.rst](runs/capture_flops.rst)).*

## Targets and results

Revision A and revision B are built from the netlist of the RTL frozen at
commit `397a181`, with the layout flow of commit `cf00e72`. Figures come from
the whole sign-off runs `nbis-reva` and `nbis-revb` of that commit (rows in
[runs/signoff.csv](runs/signoff.csv)), from the testbench's workload run, and
from the project's own checks on the same layouts, as the last column says.

| target | specification | revision A | revision B | from |
|---|---|---|---|---|
| core clock, setup at the slow corner (5% OCV, 240 ps) | 8.0128 ns, slack >= 0 | +0.718 ns | +0.836 ns | sign-off slack |
| fabric clock and scan shift | 13.0208 ns and 40 ns, slack >= 0 | met | met | sign-off slack |
| hold, slow and fast corners (50 ps) | slack >= 0 | +0.109 ns | +0.087 ns | sign-off slack |
| port budgets (adc 3.2 ns, cor 3.6 ns, ahb 6.5 ns) | as stated | met | met | sign-off sdc, slack |
| static IR drop per rail | 3% | 0.13% (1.6 mV) | 0.22% (2.6 mV) | sign-off ir |
| utilization (cells over core less macros) | 50% (A), about 55% (B) | 50.4% | 55.7% | flow, final database |
| outline (3:1) | strip, B without the south 6% | 2,640 x 880 um | 2,640 x 827.08 um | flow |
| cells | about 32,000 (ceiling 64,000) | 40,059 synthesized, 48,575 placed | 48,131 placed | synthesis, flow |
| notched samples per cycle | at least 4 | 4.000 | same netlist | bench workload |
| CIR taps per cycle | at least 1 | 1.000 | same netlist | bench workload |
| notch update after a symbol's last sample | at most 8 cycles | 5 | same netlist | bench update, workload |
| spectrum | about 10,000 cycles | 10,651 | same netlist | bench workload |
| SRAM clock lead, slow corner | 0.8 to 1.0 ns (plan) | 0.871 to 0.905 ns | 0.897 to 0.930 ns | clock report |
| pins by edge, B pins as in A | plan | pass | pass | floorplan check |
| scan chains (7 on core_clk, 1 on fab_clk) | every flop | 8 of 8 shift | 8 of 8 shift | scan shift simulation |
| DRC, LVS, antennas | clean | 0 markers, LVS and antennas pass | 0 markers, LVS and antennas pass | sign-off drc, lvs, antenna |
| power on the workload | (none) | 56.6 mW | 56.4 mW | sign-off power |

## Status

Both revisions are signed off: the whole sign-off runs `final-reva` and
`final-revb`, on the layouts of commit `cf00e72`, ended in `SIGNOFF PASS`
(30 checks passed each; frozen, rebuilt, levels and faults not applicable).
Their hand-off views are built (`make handoff`). The runs and their lines are
in [runs/signoff_final.rst](runs/signoff_final.rst).

Closed: the specification and its review, the reference model and testbench
(twelve runs, coverage, mutants 26 of 30 and 19 of 20), synthesis, scan,
floorplan, power grid, clock tree with early SRAM clocks, routing and GDS of
both revisions, equivalence of the final netlists, the own checks (floorplan
and scan, scan shift, four-state reset, clock report).

Open:

- The block has one notch, not the plan's two. At two notches the netlist
  had 73,768 cells, about 58,000 after the notch bank was made smaller, so
  `NOTCHES = 1` (40,059 cells) came nearest the planned 32,000. The design is
  still about a quarter above that size.
- Review case S2 (a tone between oscillator steps): the residue correction
  assumes that the tone keeps its phase against the frozen oscillator. With
  the notch 4 frequency steps off a tone, the regenerated window keeps about a
  third of the tone that it holds without a notch (`model/probe_residue.py`).
  It is listed in [doc/design_review.rst](doc/design_review.rst) and not fixed.
- With one notch, the second-notch parts of review findings R2 and R12 can't be
  shown by a test.
- `make signoff` has been run as its steps, each on the same commit, and not
  yet as one command from a clean checkout.
- The RTL is frozen at `397a181` (see [doc/plan.rst](doc/plan.rst), *RTL
  freeze*). The outline of revision A above is the one that gives 50% after
  routing.

## Using the repository

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the sign-off command's lock, design, bench, coverage and mutant
checks, synthesis, the layout flow through placement, the equivalence check of
the placed netlist against the RTL, the early sign-off of the constraints on
the placed design, and the floorplan and scan check.

| target | what it does |
|---|---|
| `make synth` | synthesis at the slow corner into `build/synth/` |
| `make reva-gds`, `make revb-gds` | one revision from the netlist to GDS, under `build/layout/<revision>/` |
| `make handoff VARIANT=reva` | GDS, LEF, netlists, SPEF, SDC and Liberty of a revision, under `build/views/<revision>/` |
| `make sim` | every testbench run in the simulator |
| `make cases` | the test vectors from the reference model |
| `make scan-sim`, `make reset-sim`, `make clock-report`, `make floorplan-check` | the project's own checks of a layout |
| `make signoff` | both revisions from a clean checkout to GDS, the project's own checks and the whole sign-off run |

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
