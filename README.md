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

The routed top level of the release run `release_1_0e`: the four lanes in
the east, the spine with the cosine SRAM between the lane rows, and the
west column with the previous-line and window SRAMs turned by 90 degrees.

## Status

Release 1.0 is **signed off** (commit `2cb7eac`, run `release_1_0e`).
Release 1.1, the thin-wall count added by a functional ECO on the routed
release 1.0 top, is **signed off**: SIGNOFF PASS on
`signoff/karlo_tfm_eco.toml` with `--release`, `fit_lane` and `karlo_tfm`
SIGNOFF PASS with `--release` in the same run, and every own check
passing on the ECO top. Release 1.1 is commit `ea610cf`. Its figures
come from the release run `release_1_1c` (`runs/release_1_1c.rst`), which
built release 1.0 and then the ECO from a clean clone of `ea610cf` in one
`make` run, and from `signoff run --release` on that run's build at the
same commit. The commits after `ea610cf` change only the ECO top's
manifest, documents and run records, and no input of a flow stage.

### Release 2.0, the 150 MHz grade

Release 2.0 is the release 1.1 engine built again at a 6.66 ns core clock,
a drop-in for the chip with the same function, register map, `ID`,
outlines, pins, pin order and memories. It is **not signed off**: its
release run has not been made, and the one build of both grade levels
gives SIGNOFF FAIL at both. The grade's sources, configurations, flow
settings and own checks are in place, and the figures below come from
development runs at commit `3dd3402` (`runs/grade_lane.rst`,
`runs/grade_clock.rst`, `runs/grade_top_probe.rst`, `runs/grade_top.rst`).
Commit `2eca903` adds the lane's timing ECO stage, which has not run
through `make`.

- The grade is configured in `signoff/fit_lane_150.toml` and
  `signoff/karlo_tfm_150.toml` with the locked limits of those names,
  built in `build/fit_lane_150/` and `build/karlo_tfm_150/` from the
  release 1.1 sources with `grade/lane.patch` and `grade/top.patch`
  (`make grade-src`), and the module names stay `fit_lane` and
  `karlo_tfm`. The constraints, flow scripts and settings are the
  release ones, which take the core period from `KARLO_CLK_PERIOD_NS`
  (7.35 ns when unset). The lane's settings that differ from release 1.x
  are in `grade/fit_lane_stages.tcl` and `grade/fit_lane_backend.tcl`.
- RTL: the fit unit registers its selected energy, forms its subtractions
  in halves, and the bin power square and the sample subtraction move
  between existing loop registers. The lane takes 4,171 cycles a pixel
  (4,170 in release 1.x, at most 4,206) and its turnaround 75 of 110
  cycles, and the Goertzel loop keeps its eight registers. The window
  multiply of the top is recoded over its existing stages and adds no
  cycle. On the grade's RTL the bench passes 15 of 15 items at 6.66 ns
  (`make grade-bench`), and `resets` and `registers` pass at 7.35, 6.9
  and 6.66 ns (`make grade-periods`).
- The lane's tree repeats its trunk every 500 um instead of 100 um, which
  brings the lane's mean register arrival to 1.75 ns at the tree stage
  (2.09 ns with the release settings, 1.98 ns in release 1.0).
- The placed grade lane meets the release 1.0 outline, pin layers and
  shapes, pin order and macro places (`make fit_lane_150-check`, in CI),
  and so does the placed top (`make karlo_tfm_150-check`). Both grade
  abstracts have release 1.0's outline and pins, supply pins included
  (`make grade-lef-compare`), and their pin files are the same byte for
  byte.
- One build of both grade levels (runs `grade_lane_g` and `grade_top`,
  commit `3dd3402`, 6 threads) was signed off and checked by hand. It is
  not closed: the lane misses setup by 0.183 ns at sign-off and by
  0.287 ns in its own timing. Against release 1.1 (run `release_1_1c`):

| Figure | Release 1.1 | Grade build |
|---|---|---|
| core clock | 7.35 ns | 6.66 ns |
| setup, lane sign-off / own timing | +0.512 / +0.329 ns | -0.183 / -0.287 ns |
| setup, top sign-off (ECO top in 1.1) | +0.322 ns | +0.062 ns |
| setup / hold, flat | +0.205 / +0.098 ns | -0.281 / +0.001 ns |
| hold, lane / top sign-off | +0.129 / +0.160 ns | +0.113 / -0.035 ns (removal in shift) |
| lane mean register arrival, slow (views) | 1.98 ns | 1.59 ns |
| insertion / skew from `clk`, flat, slow | 4.273 / 0.538 ns | 3.901 / 0.786 ns |
| cells, lane placed / top placed (sign-off) | 42,121 / 13,733 | 43,954 / 11,725 |
| lane cycles a pixel | 4,170 | 4,171 |
| power full / partial / idle (standard cells) | 213.3 / 61.0 / 7.2 mW (1.0) | 238.3 / 67.0 / 6.6 mW |
| power at sign-off, lane / top | 52.05 / 218.38 mW | 58.23 / 243.39 mW |
| IR at 1.25 times full load, VDD / VSS | 1.102 / 1.147% | 1.204 / 1.273% |

### Release 1.1

Release 1.1 adds `THIN_LIMIT`, `THIN_COUNT`, `COMMAND` bit 3 and `ID`
0x4B540002 to the top (`doc/interface.rst`, `eco/`). The release 1.0
sources, constraints, flow and sign-off configuration are unchanged, and
`make` still builds release 1.0 from them. The RTL and testbench changes
are `eco/rtl.patch` and `eco/tb.patch`, which `make eco-src` applies to a
copy. The ECO has its own sign-off configuration,
`signoff/karlo_tfm_eco.toml`, with the locked limits, a `[frozen]` table
whose start is the release 1.0 top, and the patched synthesis as
`files.synth`.

- Run `release_1_1c`: `make FLOW_THREADS=8 JOBS=4 SIGNOFF_ARGS=--record
  signoff` from a clean clone of `ea610cf` took 4 h 46 min (release 1.0
  2 h 13 min, the ECO 2 h 33 min), and `make handoff` followed. It
  repeats run `release_1_1b` (`runs/release_1_1b.rst`), whose clone moved
  to two later ECO script commits while it ran, and gave the same ECO
  database byte for byte.
- Release 1.0 in that run: SIGNOFF PASS at `fit_lane` and `karlo_tfm`,
  also with `--release`, every own check passing, and the ECO's start
  checked against the release 1.0 manifest.
- On the patched RTL, sign-off's bench passes 15 of 15 items, coverage
  is 99.2% of lines and 98.7% of branches, and the mutants score 26 of 30
  and 16 of 20. CI runs all three (`make test`). Saturation of
  `THIN_COUNT` at 0xFFFF is beyond the bench's length and is covered by
  the model's tests only.
- The cone finder (`eco/cones.py`) finds 53 changed register inputs and
  2 changed gate enables; the patch copies 599 cells (564 cone cells, 33
  registers, 2 clock gates) of a synthesis that is 143 cells larger than
  release 1.0's (6,105 against 5,962).
- The patch stage (`eco/thin_patch.tcl`, 3,261 s) removes the 358 cells
  the cones replace (353 listed under `[frozen]`, 5 antenna diodes),
  places the copies at the mean of their connections, again with
  connections weighed by setup slack, spread to the top's placement
  density, hangs each new clock gate on the release leaf that brings its
  registers nearest the release's mean arrival, stitches the 33 new
  registers into chain 9, repairs the patch on placement estimates and
  routes it with antenna diodes of its own. Three timing rounds
  (`eco/rounds.py`, 4,027 s) took setup from -0.505 ns to -0.144 ns and
  +0.052 ns; the third gained nothing, so the second round's database
  stands.
- Sign-off of the ECO top: setup +0.322 ns, hold +0.160 ns, power 218.38
  mW, IR drop 0.4185%, DRC and LVS clean, `equiv`, `rtl`, `frozen`,
  `structure` and `crossings` pass; `frozen`: cells_added 939,
  cells_removed 353, cells_resized 19, cells_moved 0, nets_rerouted
  2,506, against 143 cells more in synthesis. Within the run it gave
  SIGNOFF PASS with 32 checks (`rebuilt` among them), and
  `signoff run signoff/karlo_tfm_eco.toml --release` on the run's build
  gave SIGNOFF PASS with 33 checks, `rebuilt`, `record`, `faults` and
  `mutants` among them (`lock`, not applicable in the clone, passes in
  the project's checkout).
- Own checks on the ECO top with the release 1.0 lanes all pass: flat
  timing (setup +0.205 ns, hold +0.098 ns), clock spread (4.273 ns
  insertion, 0.538 ns skew slow, 0.277 ns fast), scan shift (all 12
  chains, chain 9 413 flops, +33), four-state reset, memory BIST 11 of
  11, clock gates (99.30% flat, the top's own 89.52% against 89.23%),
  workload power (idle 3.4%, partial 28.6% of full load), SRAM enables
  and IR budget (1.102% on VDD, 1.147% on VSS at 1.25 times full load).
- The ECO top's views and manifest are in `views/karlo_tfm_eco/` and
  `views/manifest_karlo_tfm_eco.csv`, and `runs/karlo_tfm_eco_new_cells.png`
  shows its layout with the new cells marked. The integration notes say
  what changed for the integrator.

### Release 1.0

Release 1.0 is commit `2cb7eac`. The release run `release_1_0e`
(`runs/release_1_0e.rst`) ran `make signoff` from a clean clone of commit
`2cb7eac` in 2 h 7 min, and every figure below comes from it. In that run
every own check passed, flat timing included. Sign-off gave SIGNOFF PASS at
`fit_lane` (30 checks). At `karlo_tfm` 31 checks passed. `rebuilt` was
open and `record` failed there, both because `views/` and the pending list
still held the top's views of run `release_1_0d`. The run's views and
figures were then committed with an empty pending list (commit `b151e94`,
which changes no flow input), and `signoff run --release` on the run's
build gave SIGNOFF PASS at both levels: `fit_lane` with 31 checks and
`karlo_tfm` with 33, `rebuilt`, `levels` and `record` among them.
`make signoff` builds the hand-off views and manifest through `make
handoff` within the same run. The commits after `2cb7eac` change only the
committed views, the sign-off record, the pending list, documents and run
records, and no input of a flow stage.

- `fit_lane`: setup +0.512 ns, hold +0.129 ns, power 52.05 mW over the
  sustained workload, IR drop 0.052%, DRC and LVS clean.
- `karlo_tfm`: setup +0.553 ns, hold +0.152 ns, power 218.27 mW, IR drop
  0.423%, DRC and LVS clean.
- Own checks: scan shift, four-state reset, memory BIST on the final
  netlists, lane timing (+0.329 ns setup, +0.098 ns hold), flat timing
  (setup +0.329 ns, hold +0.098 ns), clock spread, workload power, SRAM
  enables, clock gates, pass-through and IR budget all pass.

The ECO stage ran until a round gained nothing, as it should. The
detailed router still cuts a lane trunk net in each round, and the ECO
routes it again (see Open items).

## Targets

The measured column gives release 1.0 (run `release_1_0e`). Release 1.1's
figures, from run `release_1_1c`, are in the list under Release 1.1 and
in `runs/release_1_1c.rst`, with a table against release 1.0.

| Target | Limit | Measured |
|---|---|---|
| lane cycles a pixel (workload) | at most 4,206 | 4,170 |
| testbench runs | 11 of 11 pass | 15 of 15 sign-off bench items at the top, 14 of 14 in the lane |
| gate-level runs, final netlists | pass | 22 of 22 items at each level |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | 26 of 30 / 16 of 20 at the top, 26 of 30 / 17 of 20 in the lane |
| coverage, lines / branches | 90% / 90% | 99.2% / 98.7% at the top, 98.8% / 98.1% in the lane |
| setup and hold, lane, sign-off | 0 ns or more | +0.512 / +0.129 ns |
| setup and hold, lane, own timing (PDK Liberty) | 0.05 ns or more | +0.329 / +0.098 ns |
| setup and hold, top, sign-off | 0 ns or more | +0.553 / +0.152 ns |
| setup and hold, flat | 0 ns or more | +0.329 / +0.098 ns |
| fanout, clock nets, both levels (sign-off) | at most 8 | none over |
| DRC and LVS, both levels | clean | clean |
| clock slew at register pins, lane / top | at most 150 ps | 129 / 101 ps |
| insertion delay from `clk`, flat | at most 5.1 ns, aimed at 4.6 ns | 4.243 ns slow, 1.883 ns fast |
| skew, flat | at most 0.8 ns, aimed at 0.65 ns | 0.523 ns slow, 0.274 ns fast |
| lane clock arrival (register mean), slow / typical / fast | | 1.98 / 1.28 / 0.89 ns in the views |
| top clock arrival at its registers, slow / typical / fast | | 3.58 / 2.27 / 1.55 ns (`clk`), 0.71 / 0.46 / 0.32 ns (`pclk`) in the views; 3.77 / 2.39 / 1.62 ns (`clk`) at sign-off |
| scan chains, flat final netlists | every chain shifts | 12 chains, 18,914 flops, all shift |
| supply taps of the top | five a rail on TopMetal2, north edge | 5 and 5, 195.3 mA on VDD and 181.9 mA on VSS |
| memory BIST on every SRAM, final netlist | passes | 11 of 11 in the top with the lane netlists, 2 of 2 in the lane alone |
| flops behind clock gates | at least 90% | 99.30% flat (lane 97.85%, top alone 89.23%) |
| SRAM enabled without access | none | none in 11 runs on the final netlists, and on the RTL in `make test` |
| standard-cell power, full / partial / idle | | 213.3 / 61.0 / 7.2 mW |
| partial and idle against full load | 40% and 15% | 28.6% and 3.4% |
| power at sign-off, lane / top | | 52.05 mW / 218.27 mW (each lane counted at its own 52.05 mW) |
| static IR drop, lane / top | 0.6% / 1.0% | 0.052% / 0.423% |
| static IR drop at 1.25 times full load, lane plus straps plus top | 2% | 1.100% on VDD, 1.153% on VSS |
| cells a lane (`DATAPATHS` = 3) | about 18,000 planned, 36,000 size guard | 35,725 synthesized, 42,121 placed with buffers |
| die outline | about twice as wide as tall | 3,810.24 x 1,905.12 um |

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
the mutation check on the top level, the same three on the release 1.1
top's patched RTL, builds the lane through detailed
placement and holds it to the floorplan and scan targets, synthesizes the
top, runs `signoff run --early` on both levels, and runs three own checks:
the four-state reset simulation of the RTL, the SRAM enable count of every
testbench run, and a scan shift through the placed lane. Beside these it
runs the 150 MHz grade's checks (`make test-grade`, log in
`build/test_grade.log`): sign-off's bench on the grade's RTL at 6.66 ns,
the grade's lane built through placement and held to the floorplan and
scan targets and to release 1.0's outline, pins and macro places, and
`signoff run --early` on the grade's placed lane and synthesized top.
`.ci/run` installs what it needs and calls it. On this machine the whole
test took 16 min 52 s at commit `6d7d441`.

`make signoff` builds the 150 MHz grade (`make grade-signoff`, log in
`build/signoff/grade.log`) beside releases 1.0 and 1.1
(`make release-signoff`): the grade's lane, its sign-off beside the
grade's top, the top's sign-off beside the grade's own checks, and the
floorplan and abstract comparisons with release 1.0, and `make
grade-handoff` writes the grade's hand-off views and manifest in
`build/grade/handoff/`. `make release-signoff` rebuilds both levels from the sources to GDS with their
hand-off views, runs `signoff run` on each level and then the own checks
listed in `doc/verification.rst`. The lane's sign-off runs beside the
top's flow, and the top's beside the own checks that read only the final
databases. It then builds the release 1.1 ECO on the release 1.0 top
(`make eco`: synthesis of the patched RTL, cone finder, patch with its
repair and route, timing rounds and finish, in `build/karlo_tfm_eco/`),
writes its views and hand-off (`make eco-views eco-handoff`), and signs it
off with its own checks (`make eco-signoff`); `make eco-views-copy`
copies its views into `views/karlo_tfm_eco/`. Run `release_1_1c` ran both
parts in one make run in 4 h 46 min. The release run `release_1_0e` took 2 h 7 min on 8 threads. A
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
| `tests/cases/` | generated vectors (`*.thin.hex` for release 1.1), `tests/faults/` the sign-off faults |
| `constraints/` | SDC by level and mode (`func`, `mbist`, `shift`) |
| `flow/` | synthesis settings, the Tcl stages and the view writer of release 1.0 |
| `eco/` | release 1.1: the RTL and testbench patches, the cone finder and the ECO stages on the release 1.0 top |
| `grade/` | release 2.0: the lane and top patches, the lane's stage and back-end settings of the grade, release 1.0's macro places, and the grade's make rules and own checks |
| `scripts/` | the own checks and the layout picture |
| `signoff/` | sign-off configurations and the pending list |
| `views/` | the release run's LEF, Liberty, pin order and SDC of each level, with its manifest (generated) |
| `doc/` | specification, interface, verification, floorplan, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

### Release 2.0

Release 2.0 is not signed off, and these parts of it are open:

- The release run: one `make signoff` from a clean checkout of one
  commit, which builds release 1.0, the release 1.1 ECO and the grade,
  then `make handoff`, recorded in `runs/` with its wall time and a
  table of the grade against release 1.1. Not made.
- Sign-off of `fit_lane_150` and `karlo_tfm_150`, also with `--release`,
  and the grade's own checks on its final databases (`make
  grade-own-checks`). Both levels were signed off once by hand on the
  builds of runs `grade_lane_g` and `grade_top` (commit `3dd3402`): the
  lane gave SIGNOFF FAIL on `slack`, `mutants`, `rebuilt` and `record`,
  the top on `slack`, `electrical`, `levels`, `rebuilt` and `record`, and
  of the own checks flat timing and lane timing fail. `signoff/pending`
  lists each of these.
- The hand-off views of both grade levels. `views/fit_lane_150/`,
  `views/karlo_tfm_150/` and `views/manifest_150.csv` are not committed,
  so `rebuilt` fails in both grade configurations until a release run's
  views are copied in (`make grade-views-copy`). The integration notes do
  not cover the grade yet.
- The lane's clock tree does not give each unit's registers a branch of
  their own down to the unit's clock gates. Run `grade_clock` built such
  branches five ways: they either left some registers 4.9 ns late or,
  with local trees, raised the lane's mean register arrival to 1.98 to
  2.15 ns (1.98 ns is the bound) for no gain in reconvergence credit on
  the fit unit's paths (0.09 to 0.10 ns against 0.10 to 0.11 ns). The
  grade's tree meets the mean arrival bound by its trunk spacing alone
  (1.753 ns at the tree stage).
- Timing closure of the lane. The routed lane of run `grade_lane_g`
  misses setup at six endpoints (-0.287 ns in the flow's timing with the
  PDK Liberty, -0.183 ns at sign-off, on the tracker's weak drive, a bin
  power path and `lane_busy`). The release's timing ECO, tried on that
  lane in a folder of its own, left one miss: `lane_busy` at -0.067 ns
  against its 5.5 ns output budget, whose register drives logic inside
  the lane as well as the pin and is clocked 0.18 ns after the mean. The
  lane's ECO stage is in the grade's settings from commit `2eca903`
  (`grade/fit_lane_backend.tcl`) and has not yet run through `make`.
- Timing closure of the top. The top's `clk` paths meet setup on the
  routed top of run `grade_top` (+0.03 ns), but its timing ECO gained
  nothing on the first round, so the ECO's slew, capacitance and fanout
  misses and a fast-corner hold miss of the routed top stand
  (`runs/grade_top.rst`).
- Mutants of the grade's lane: 24 of 30 caught against the bar of 26
  (`fit_lane_150:mutants`), with four survivors on logic of
  `grade/lane.patch`. The testbench is locked, so the grade cannot add a
  run for them.

### Releases 1.0 and 1.1

The pending list holds only rows of the grade. What is weak or was not
done for release 1.1:

- The timing rounds repair the patch's endpoints with 0.35 ns more setup
  uncertainty than the constraints give, a figure taken from one round of
  the eighth development build as the gap between repair's placement
  estimates and the route (`runs/eco_patch.rst`). In run `release_1_1c`
  the gap was at least 0.49 ns in the first round and at least 0.30 ns in
  the second, so the allowance fell short once and the second round made
  up the rest (`runs/release_1_1c.rst`, section Route allowance).
- The rounds' own fanout figure counts antenna diodes, as the timer does,
  and the stage's rule allows 10 such misses, the release's count: the
  result has 12, and sign-off, which sets diodes aside, finds no net over
  8 loads. The rounds kept going for that figure alone.
- `eco/thin_patch.tcl` and `eco/thin_round.tcl` repeat a few lines of the
  frozen `flow/scripts/eco.tcl` (net pin lists), because that file is
  part of release 1.0 and cannot be split.

None of the following stands in the way of either release's sign-off.

- The detailed router cuts a lane clock trunk net in the ECO's rounds
  without a marker (`u_lane1_trunk_net10234` in both rounds of run
  `release_1_0e`). The ECO routes it again after every round, which costs
  an extraction and a route each time. A dump of the router's workers
  shows that the lost piece lies wholly in one worker and begins on the
  edge it shares with the worker that rerouted the rest, and routes
  stopped after each iteration show the cut made in iteration 3 of 8.
  Which worker removes the piece, and why, was not found (run
  `eco_rounds`).
- The fit path loses about 0.45 ns to the lane's clock, because its launch
  and capture registers hang on branches that part at the lane's clock
  port, and the 5% derates apply to both whole branches (run
  `lane_repair`). The path has +0.329 ns in the lane's own timing.
- A probe of the release GDS with a stricter copy of the kit's antenna
  deck, in which only a real diode protects a net, found the lane clean
  and two Metal2 nets of the top's spine at ratios of 200.5 and 200.6
  against 200 (run `antenna_strict`). They are left as they are.
- Not analysed: the flat design's IR drop in one piece, dynamic IR drop
  and electromigration, and scan capture (no test patterns or fault
  coverage). The integration notes list these under their limits.
