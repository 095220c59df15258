# Karlo-TFM

Karlo-TFM is the resonance thickness-mapping engine of a phased-array corrosion
inspection instrument. It takes one gate of 512 focused samples for every map
pixel, measures the spacing of the plate's resonance comb with Goertzel filters
on a tracked harmonic comb, and converts that spacing to a wall thickness with
the change from the previous scan line. It is built in IHP SG13G2 at 136 MHz as
two hardened levels: the partition `fit_lane`, placed four times, and the top
level `karlo_tfm` with the input, window, dealer, cosine server, result
collector, APB interface, memory BIST and eleven SRAMs in all.

![Routed top level](runs/karlo_tfm_final.png)

The routed top level of the release run `release_1_0d`: the four lanes in
the east, the spine with the cosine SRAM between the lane rows, and the
west column with the previous-line and window SRAMs turned by 90 degrees.

## Status

Release 1.0 is **not complete**. The release run `release_1_0d`
(`runs/release_1_0d.rst`) ran `make signoff` from a clean clone of commit
`300bc3d` in 2 h 44 min, and every figure below comes from it unless the
row names another run. In that run every own check passed, flat timing
included, and every sign-off check of both levels passed except these:

- `fit_lane` `electrical`: one clock buffer of a gated datapath tree drove
  16 sinks against the fanout limit of 8. The lane's flow now splits such
  nets after the tree (commit `aca8b65`). The lane built with that change
  from the release run's placement (run `lane_split`) passes every
  sign-off check (setup +0.512 ns, hold +0.129 ns), and
  the flat check of that lane in the release run's top passes (setup
  +0.329 ns, hold +0.098 ns).
- `rebuilt` at both levels: `views/` held the views of the previous release
  run, which this run's lane and top no longer match. The views of the
  lane of run `lane_split` and of the top of run `release_1_0d` are now
  committed.
- `karlo_tfm` `levels`, because the lane's run failed.

The lane of the present commit is signed off: `signoff run --release` on
the build of run `lane_split` gives SIGNOFF PASS at `fit_lane` (31 checks).

Commit `aca8b65` also changes the top's ECO stage, so that its rounds run
to the end and the best round stands (run `eco_rounds`). No clean release
run has been made of a commit with these changes, so the design is not
signed off. That run is the main open item. Besides `aca8b65`, the commits
after `300bc3d` add run records, documents, the committed views and the
sign-off record, and change no input of a flow stage.

- `fit_lane`, run `release_1_0d`: setup +0.382 ns, hold +0.127 ns, power
  51.97 mW over the sustained workload, 28 of 30 checks pass.
- `fit_lane`, run `lane_split`: setup +0.512 ns, hold +0.129 ns, power 52.05 mW,
  DRC and LVS clean, every check passes but `rebuilt` and `record`, which
  compared it with the committed views and figures of the run before.
  With its views and figures committed, `signoff run --release` on its
  build gives SIGNOFF PASS (31 checks).
- `karlo_tfm`, run `release_1_0d`: setup +0.589 ns, hold +0.148 ns, power
  217.66 mW, IR drop 0.415%, DRC and LVS clean, 30 of 32 checks pass.
- Own checks, run `release_1_0d`: scan shift, four-state reset, memory BIST on the final
  netlists, lane timing, flat timing (setup +0.213 ns, hold +0.096 ns),
  clock spread, workload power, SRAM enables, clock gates, pass-through
  and IR budget all pass.

Closed since run `release_1_0c`: the lane's setup at its cause (no chain
of repair buffers is left, the lane's own timing reads +0.213 ns in
`func`, against -0.110 ns, run `lane_repair`), the flat setup miss, the
spine detours round a lane row (run `spine_straps`), and the ECO's stop
on DRT-0206 (run `eco_rounds`, not yet in a release run).

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| lane cycles a pixel (workload) | at most 4,206 | 4,170 | `release_1_0d` |
| testbench runs | 11 of 11 pass | 15 of 15 sign-off bench items at the top, 14 of 14 in the lane | `release_1_0d` |
| gate-level runs, final netlists | pass | 22 of 22 items at each level | `release_1_0d` |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | 26 of 30 / 16 of 20 at the top, 26 of 30 / 17 of 20 in the lane | `release_1_0d` |
| coverage, lines / branches | 90% / 90% | 99.2% / 98.7% at the top, 98.8% / 98.1% in the lane | `release_1_0d` |
| setup and hold, lane, sign-off | 0 ns or more | +0.382 / +0.127 ns (`release_1_0d`), +0.512 / +0.129 ns (`lane_split`) | both |
| setup and hold, lane, own timing (PDK Liberty) | 0.05 ns or more | +0.213 / +0.090 ns (`release_1_0d`), +0.329 / +0.098 ns (`lane_split`) | both |
| setup and hold, top, sign-off | 0 ns or more | +0.589 / +0.148 ns | `release_1_0d` |
| setup and hold, flat | 0 ns or more | +0.213 / +0.096 ns (`release_1_0d`), +0.329 / +0.098 ns with the `lane_split` lane | both |
| fanout, lane clock nets | at most 8 | 16 on one buffer (`release_1_0d`), none over (`lane_split`) | both |
| DRC and LVS, both levels | clean | clean | `release_1_0d` |
| clock slew at register pins, top | at most 150 ps | 65 ps | `release_1_0d` |
| insertion delay from `clk`, flat | at most 5.1 ns, aimed at 4.6 ns | 4.491 ns slow, 1.941 ns fast | `release_1_0d` |
| skew, flat | at most 0.8 ns, aimed at 0.65 ns | 0.719 ns slow, 0.276 ns fast | `release_1_0d` |
| lane clock arrival (register mean), slow / typical / fast | | 1.97 / 1.27 / 0.89 ns in the views | `release_1_0d` |
| top clock arrival at its registers, slow / typical / fast | | 3.70 / 2.34 / 1.60 ns (`clk`), 0.71 / 0.46 / 0.32 ns (`pclk`) in the views; 3.89 / 2.46 / 1.68 ns (`clk`) at sign-off | `release_1_0d` |
| scan chains, flat final netlists | every chain shifts | 12 chains, 18,914 flops, all shift | `release_1_0d` |
| supply taps of the top | five a rail on TopMetal2, north edge | 5 and 5, 194.8 mA on VDD and 181.4 mA on VSS | `release_1_0d` |
| memory BIST on every SRAM, final netlist | passes | 11 of 11 in the top with the lane netlists, 2 of 2 in the lane alone | `release_1_0d` |
| flops behind clock gates | at least 90% | 99.30% flat (lane 97.85%, top alone 89.23%) | `release_1_0d` |
| SRAM enabled without access | none | none in 11 runs on the final netlists, and on the RTL in `make test` | `release_1_0d` |
| standard-cell power, full / partial / idle | | 212.7 / 60.6 / 6.9 mW | `release_1_0d` |
| partial and idle against full load | 40% and 15% | 28.5% and 3.2% | `release_1_0d` |
| power at sign-off, lane / top | | 51.97 mW / 217.66 mW (each lane counted at its own 51.97 mW) | `release_1_0d` |
| static IR drop, lane / top | 0.6% / 1.0% | 0.052% / 0.415% | `release_1_0d` |
| static IR drop at 1.25 times full load, lane plus straps plus top | 2% | 1.088% on VDD, 1.142% on VSS | `release_1_0d` |
| cells a lane (`DATAPATHS` = 3) | about 18,000 planned, 36,000 size guard | 35,725 synthesized, 42,080 placed with buffers | `release_1_0d` |
| die outline | about twice as wide as tall | 3,810.24 x 1,905.12 um | `release_1_0d` |

Own timing figures read the PDK's standard-cell Liberty (revision 0.1.4)
and sign-off's the flow platform's copy (revision 0.1.3). The PDK's
revision gives input pins a capacitance range, so the own figures are the
stricter ones (`doc/verification.rst`, section Liberty revisions).

## RTL freeze

The RTL is frozen at commit `4e3698d`. Later RTL changes need a reason from
a report, a review or a failing test. Two have been made since, both for
the gate-level runs from random start states, which stopped on a lane that
was never clocked in reset: each lane clock gate is held open by a flop of
its own while its lane reset is held (`rtl/top/clock_reset.sv`), and the
datapath's simulation checks wait for a reset (`rtl/lane/goertzel_datapath.sv`,
which leaves the lane netlist unchanged). Design review row C7 covers them.
A third holds the fit's energy select one-hot as well as binary
(`rtl/lane/comb_fit.sv`), because its decoder cost the lane's worst path
0.6 ns (run `lane_repair`, design review row C8). The fit's cycles are
unchanged. The lane's outline stays the frozen one, set in its flow settings.
At freeze the die is 3,810.24 x 1,905.12 um and its core
3,774.72 x 1,867.32 um. The lanes' 54% starting utilization gives each lane
a core of 1,525.44 x 790.02 um (1,206,444 um2 for 552,503 um2 of cells and
98,977 um2 of SRAM, in the planned lane's proportions) and a die of
1,545.60 x 812.70 um. Two lane rows and the 240 um spine set the top's core
height, and the die is twice as wide as tall. The derivation is in
`doc/floorplan.rst`.

## Building and testing

The test command is

    make test

It runs the reference model's own tests, checks that the committed vectors
equal the model's, runs `signoff run --only lock,design,bench`, coverage and
the mutation check on the top level, builds the lane through detailed
placement and holds it to the floorplan and scan targets, synthesizes the
top, runs `signoff run --early` on both levels, and runs three own checks:
the four-state reset simulation of the RTL, the SRAM enable count of every
testbench run, and a scan shift through the placed lane. `.ci/run` installs
what it needs and calls it.

`make signoff` rebuilds both levels from the sources to GDS with their
hand-off views, runs `signoff run` on each level and then the own checks
listed in `doc/verification.rst`. The lane's sign-off runs beside the
top's flow, and the top's beside the own checks that read only the final
databases. The release run `release_1_0d` took 2 h 44 min on 8 threads. A
release run adds `SIGNOFF_ARGS=--record`, so that sign-off writes
`runs/signoff.csv`, and `make views-copy` then copies the hand-off views
that sign-off's `rebuilt` check compares into `views/`. Note that
`rebuilt` passes only on a build of the commit whose views are committed,
so a release run of a changed design fails it until its own views are
committed and `signoff run --release` runs again on its build. `make
tap-currents` gives the current of each supply tap of the top from
sign-off's IR drop run, and `make liberty-case` compares the PDK's
standard-cell Liberty with the flow platform's copy on one small case.
`make lane-timing LANE_TIMING_BUILD=DIR` times a routed lane in another
build folder.
Other targets: `make handoff` writes each level's GDS, LEF abstract, Liberty
view of each corner, netlist, SPEF of each RC corner, SDC of each mode and
pin order under `build/LEVEL/handoff/`, with a manifest of checksums in
`build/handoff/`, `make LEVEL-STAGE` runs the flow up to one stage
(`synth`, `floorplan`, `macros`, `pins`, `pdn`, `place`, `cts`, `grt`,
`route`, `eco` for the top, `finish`), `make vectors` regenerates `tests/cases/` and `make
pictures` draws the layout pictures of the run records. Each stage saves its
database under `build/LEVEL/` and is redone only when the content of its
inputs changes.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also needs OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout, Python 3.11 with pytest, and the IHP SG13G2 PDK in
`$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the lane (`lane/`), the top (`top/`) and the wrappers (`common/`) |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-accurate reference model and the vector generator |
| `tests/cases/` | generated vectors, `tests/faults/` the sign-off fault |
| `constraints/` | SDC by level and mode (`func`, `mbist`, `shift`) |
| `flow/` | synthesis settings, the Tcl stages and the view writer |
| `scripts/` | the own checks and the layout picture |
| `signoff/` | sign-off configurations and the pending list |
| `views/` | the release run's LEF, Liberty, pin order and SDC of each level, with its manifest (generated) |
| `doc/` | specification, interface, verification, floorplan, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

- One clean release run of a commit with the lane's clock split and the
  ECO's round fixes (`aca8b65` or later), followed by `signoff run
  --release` at both levels with its views committed. Until then the
  design is not signed off. Run `release_1_0d` passed every own check and
  every sign-off check but the lane's clock fanout (fixed in `aca8b65`,
  run `lane_split`), `rebuilt` (views of the run before) and the top's
  `levels` (which follows the lane's verdict). The parts of `aca8b65` were
  each run on their own: the lane from the release run's placement with
  full sign-off (run `lane_split`) and the flat check in the release run's
  top, and the ECO stage on the top of run `release_1_0c` with sign-off's
  timing, electrical, clock and routing checks (run `eco_rounds`).
- The detailed router cuts a lane clock trunk net in the ECO's rounds
  without a marker. The ECO routes it again after every round, which
  costs an extraction and a route each time. Why the router cuts it was not
  found (run `eco_rounds`).
- The fit path loses about 0.45 ns to the lane's clock, because its launch
  and capture registers hang on branches that part at the lane's clock
  port, and the 5% derates apply to both whole branches (run
  `lane_repair`). The path has +0.21 ns or more in the lane's own timing.
