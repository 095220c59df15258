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

The routed top level of the release run `release_1_2c`: the four lanes in
the east, the spine with the cosine SRAM between the lane rows, and the
west column with the previous-line and window SRAMs turned by 90 degrees.

## Status

Release 1.2 is the release 1.1 engine with five faults at its ports
mended, and both levels laid out again in a new run at 136 MHz. It is
**signed off**: SIGNOFF PASS at both levels with `--release`, and every
own check passes. The top's timing ECO times the path from `rst_n`
through the reset bypass to the lanes' reset pins as shift does, 28.8 ns
in place of the flow's one core period (`flow/karlo_tfm/eco.sdc`), and
its first round now stands. It repaired hold, the reset synchronizer's
removal in shift and the lanes' clock balance.

The figures come from the release run `release_1_2c`
(`runs/release_1_2c.rst`): the clone of the release run `release_1_2b`,
moved to commit `83a0eff`, where `make release-signoff` redid only the
top's ECO stage and what follows it. Sign-off with `--release` of both
levels ran on that build at commit `758892e`, with the run's views and
record committed. The clone has no locked limits beside it, so `lock`
was not applicable there, and `--only lock` passed at both levels in the
project checkout. The register map and `ID` are those of release 1.1.

- A gate's first beat is taken only in the cycle in which the gate is
  dealt, so `wave_ready` stays low for it while its lane has no credit,
  while no lane is enabled or while the order FIFO is full, and the lane
  enables of that cycle choose its lane.
- A BIST start is decided on the input's state of the same cycle and
  blocks the input from then on, so a first beat never meets it halfway.
- The core's answer to an APB access and the APB side's held access have
  no reset. An access that meets a core reset completes with
  `apb_pslverr` or with the answer the core gave, and the core performs an
  access that meets an APB reset whole or not at all.
- A pixel that resumes a line takes the smaller of the line's search width
  and `K_max`, so every candidate stays between `S_min` and `S_max` after
  a write lowers `K_max`.

Each mend has a testbench run that fails on the release 1.1 RTL and passes
now: `enables` (first beats held with no credit and with no lane enabled,
and enables written while a first beat waits), `mbist` (a BIST start swept
over the arrival of a first beat), `resets` (a core reset swept over the
handshake of reads and writes) and `search` (`K_max` lowered within a
line). `make apb-reset-rtl` delays each held bit into the core on its own
around an APB reset, and failed 662 of 1,024 trials on the release 1.1 RTL
and none now. CI runs all of them. Sign-off's bench takes at most 12 runs, so
`enables`, `mbist` and `resets` carry the new cases.

The lane's layout needed two more changes (runs `release_1_2a` and
`release_1_2b`). The search width limit shifts the step two ways side by
side, which keeps its compare off the chosen context's and the port's
paths, and the lane has the top's timing ECO stage with a 0.05 ns setup
goal, which took its routed setup from -0.174 ns to +0.105 ns in the
flow's timing.

### Release 2.0, the 150 MHz grade

Release 2.0 is the release engine built again at a 6.66 ns core clock, a
drop-in for the chip with the same function, register map, `ID`,
outlines, pins, pin order and memories. It is **not signed off**, and its
work waits behind release 1.2: its release run has not been made, and the
one build of both grade levels gives SIGNOFF FAIL at both, as does the
lane's later build. The grade's
sources are the release 1.2 sources with the grade's patches, so they
carry the mends, and CI runs the grade's bench on them. The figures below
come from development runs at commit `3dd3402`, on the release 1.1
sources before the mends (`runs/grade_lane.rst`, `runs/grade_clock.rst`,
`runs/grade_top_probe.rst`, `runs/grade_top.rst`), except where runs
`grade_lane_h` and `grade_lane_i` are named: the grade's lane built by
`make` from the mended sources with the lane's timing ECO stage, and
signed off, at commit `6892726` (`runs/grade_lane_h.rst`) and, with the
tracker's start width from registered compares, at commit `96c6416`
(`runs/grade_lane_i.rst`). The grade's top has not been built from the
mended sources.

- The grade is configured in `signoff/fit_lane_150.toml` and
  `signoff/karlo_tfm_150.toml` with the locked limits of those names,
  built in `build/fit_lane_150/` and `build/karlo_tfm_150/` from the
  release sources with `grade/lane.patch` and `grade/top.patch`
  (`make grade-src`), and the module names stay `fit_lane` and
  `karlo_tfm`. The constraints, flow scripts and settings are the
  release ones, which take the core period from `KARLO_CLK_PERIOD_NS`
  (7.35 ns when unset). The lane's settings that differ from release 1.x
  are in `grade/fit_lane_stages.tcl` and `grade/fit_lane_backend.tcl`.
- RTL: the fit unit registers its selected energy, forms its subtractions
  in halves, and the bin power square and the sample subtraction move
  between existing loop registers. The tracker compares the chosen
  context's search width with each width when it registers the choice,
  so that a pixel start waits neither for the context select nor for the
  compare with `K_max`, and it asserts in simulation that the registered
  compares agree with that context's width. The lane takes 4,171 cycles
  a pixel (4,170 in release 1.x, at most 4,206) and its turnaround 75 of
  110 cycles, and the Goertzel loop keeps its eight registers. The window
  multiply of the top is recoded over its existing stages and adds no
  cycle. On the grade's RTL with the mends, the bench passes 16 of 16
  items at 6.66 ns (`make grade-bench`), and `resets` and `registers`
  pass at 7.35, 6.9 and 6.66 ns (`make grade-periods`).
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
  0.287 ns in its own timing. The lane built again by `make` with its
  timing ECO stage misses by 0.465 ns at sign-off (run `grade_lane_h`,
  commit `6892726`), and meets setup at sign-off by +0.001 ns with the
  tracker's start width from registered compares (run `grade_lane_i`,
  commit `96c6416`, -0.299 ns in its own timing). No top was built on
  either. The table compares the first build with release 1.1 (run
  `release_1_1c`):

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

### Releases 1.1 and 1.0

Release 1.1 (commit `ea610cf`, run `release_1_1c`, `runs/release_1_1c.rst`)
added `THIN_LIMIT`, `THIN_COUNT`, `COMMAND` bit 3 and `ID` 0x4B540002 to
release 1.0 by a functional ECO on the routed release 1.0 top. It was
signed off: SIGNOFF PASS on `signoff/karlo_tfm_eco.toml`, `fit_lane` and
`karlo_tfm` with `--release`, and every own check passing on the ECO top
(setup +0.322 ns, hold +0.160 ns, 218.38 mW, IR drop 0.4185%). Its views
stay in `views/karlo_tfm_eco/` with `views/manifest_karlo_tfm_eco.csv`.

Release 1.0 (commit `2cb7eac`, run `release_1_0e`, `runs/release_1_0e.rst`)
was signed off with SIGNOFF PASS at both levels with `--release` and
every own check passing: `fit_lane` setup +0.512 ns and hold +0.129 ns,
`karlo_tfm` setup +0.553 ns and hold +0.152 ns, flat timing +0.329 /
+0.098 ns.

Both releases carry the five faults that release 1.2 mends.

## Targets

The measured column gives release 1.2 (run `release_1_2c`). Releases 1.0
and 1.1 are in their run records.

| Target | Limit | Measured |
|---|---|---|
| lane cycles a pixel (workload) | at most 4,206 | 4,170 |
| testbench runs | 11 of 11 pass | 12 of 12 runs, 16 of 16 sign-off bench items at the top, 15 of 15 in the lane |
| gate-level runs, final netlists | pass | 24 of 24 items at each level |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | 26 of 30 / 16 of 20 at the top, 26 of 30 / 17 of 20 in the lane |
| coverage, lines / branches | 90% / 90% | 99.5% / 99.1% at the top, 99.3% / 98.9% in the lane |
| setup and hold, lane, sign-off | 0 ns or more | +0.358 / +0.136 ns |
| setup and hold, lane, own timing (PDK Liberty) | 0.05 ns or more | +0.178 / +0.113 ns |
| setup and hold, top, sign-off | 0 ns or more | +0.367 / +0.143 ns |
| setup and hold, flat | 0 ns or more | +0.183 / +0.113 ns |
| fanout, clock nets, both levels (sign-off) | at most 8 | none over |
| DRC and LVS, both levels | clean | clean |
| clock slew at register pins, lane / top | at most 150 ps | 121 / 72 ps |
| insertion delay from `clk`, flat | at most 5.1 ns, aimed at 4.6 ns | 4.360 ns slow, 2.004 ns fast |
| skew, flat | at most 0.8 ns, aimed at 0.65 ns | 0.506 ns slow, 0.344 ns fast |
| lane clock arrival (register mean), slow / typical / fast | | 1.93 / 1.25 / 0.87 ns in the views |
| top clock arrival at its registers, slow / typical / fast | | 3.67 / 2.32 / 1.59 ns (`clk`), 0.71 / 0.47 / 0.32 ns (`pclk`) in the views; 3.86 / 2.44 / 1.67 ns (`clk`) at sign-off |
| scan chains, flat final netlists | every chain shifts | 12 chains, 18,950 flops, all shift |
| supply taps of the top | five a rail on TopMetal2, north edge | 5 and 5, 193.1 mA on VDD and 179.9 mA on VSS |
| memory BIST on every SRAM, final netlist | passes | 11 of 11 in the top with the lane netlists, 2 of 2 in the lane alone |
| flops behind clock gates | at least 90% | 99.29% flat (lane 97.85%, top alone 89.30%) |
| SRAM enabled without access | none | none in 12 runs on the final netlists, and on the RTL in `make test` |
| power of the workloads, full / partial / idle | | 211.0 / 60.0 / 6.4 mW (SRAMs 0.7 mW or less) |
| partial and idle against full load | 40% and 15% | 28.4% and 3.0% |
| power at sign-off, lane / top | | 51.60 mW / 215.81 mW (each lane counted at its own 51.60 mW) |
| static IR drop, lane / top | 0.6% / 1.0% | 0.046% / 0.416% |
| static IR drop at 1.25 times full load, lane plus straps plus top | 2% | 1.071% on VDD, 1.140% on VSS |
| cells a lane (`DATAPATHS` = 3) | about 18,000 planned, 36,000 size guard | 35,865 synthesized, 42,207 placed with buffers |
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
unchanged. Release 1.2 changes the RTL for the five faults that driving the
top through its ports found in release 1.1 (`rtl/top/window_unit.sv`,
`rtl/top/dealer.sv`, `rtl/top/core_registers.sv`,
`rtl/top/apb_interface.sv`, `rtl/top/karlo_tfm.sv`, `rtl/lane/tracker.sv`),
each with a testbench run that fails without it. The lane's outline stays
the frozen one, set in its flow settings.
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
equal the model's, runs `signoff run --only lock,design,bench`, the planted
faults of `tests/faults/`, coverage and the mutation check on the top level,
builds the lane through detailed placement and holds it to the floorplan and
scan targets, synthesizes the top, runs `signoff run --early` on both
levels, and runs four own checks: the four-state reset simulation of the
RTL, the APB reset simulation around the core's copy of an access (`make
apb-reset-rtl`), the SRAM enable count of every testbench run, and a scan
shift through the placed lane. Beside these it runs the 150 MHz grade's
checks (`make test-grade`, log in `build/test_grade.log`): sign-off's bench
and planted faults on the grade's RTL at 6.66 ns, the grade's lane built
through placement and held to the floorplan and scan targets and to release
1.0's outline, pins and macro places, and `signoff run --early` on the
grade's placed lane and synthesized top. `.ci/run` installs what it needs
and calls it. On this machine the whole test took 14 min 11 s at commit
`db052e5`, with sign-off and own checks of the release run beside it.

`make release-signoff` rebuilds both levels of the release from the
sources to GDS with their hand-off views, runs `signoff run` on each level
and then the own checks listed in `doc/verification.rst`. The lane's
sign-off runs beside the top's flow, and the top's beside the own checks
that read only the final databases. `make signoff` runs it beside the
150 MHz grade (`make grade-signoff`, log in `build/signoff/grade.log`):
the grade's lane, its sign-off beside the grade's top, the top's sign-off
beside the grade's own checks, and the floorplan and abstract comparisons
with release 1.0, with `make grade-handoff` writing the grade's hand-off
views and manifest in `build/grade/handoff/`. A release run adds
`SIGNOFF_ARGS=--record`, so that sign-off writes `runs/signoff.csv`, and
`make views-copy` then copies the hand-off views that sign-off's `rebuilt`
check compares into `views/`. Note that `rebuilt` passes only on a build
of the commit whose views are committed, so a release run of a changed
design fails it until its own views are committed and `signoff run
--release` runs again on its build. `make power-window` measures the
sustained windows of the workload run that both sign-off configurations
give under `[power]`, and must be run again whenever the RTL, the
testbench or the vectors change. `make tap-currents` gives the current of
each supply tap of the top from sign-off's IR drop run, and `make
liberty-case` compares the PDK's standard-cell Liberty with the flow
platform's copy on one small case. `make lane-timing
LANE_TIMING_BUILD=DIR` times a routed lane in another build folder.
Other targets: `make handoff` writes each level's GDS, LEF abstract, Liberty
view of each corner, netlist, SPEF of each RC corner, SDC of each mode and
pin order under `build/LEVEL/handoff/`, with a manifest of checksums in
`build/handoff/`, `make LEVEL-STAGE` runs the flow up to one stage
(`synth`, `floorplan`, `macros`, `pins`, `pdn`, `place`, `cts`, `grt`,
`route`, `eco` for the top, `finish`), `make vectors` regenerates
`tests/cases/` and `make pictures` draws the layout pictures of the run
records. Each stage saves its database under `build/LEVEL/` and is redone
only when the content of its inputs changes.

The release 1.1 ECO (`eco/`, `signoff/karlo_tfm_eco.toml`,
`designs/karlo_tfm_eco.json`, `tests/faults/stuck_sram_bit_eco.patch`)
is no longer part of the build or of CI, because the sources carry its
changes and release 1.2 lays both levels out again. Its scripts and
patches run at commit `ea610cf`, whose `make signoff` builds release 1.0
and then the ECO on it.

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
| `tests/cases/` | generated vectors (`*.thin.hex` for the thin-wall count), `tests/faults/` the sign-off faults |
| `constraints/` | SDC by level and mode (`func`, `mbist`, `shift`) |
| `flow/` | synthesis settings, the Tcl stages and the view writer |
| `eco/` | release 1.1's ECO on the release 1.0 top: the RTL and testbench patches, the cone finder and the ECO stages, which run at commit `ea610cf` and are outside the build |
| `grade/` | release 2.0: the lane and top patches on the release sources, the lane's stage and back-end settings of the grade, release 1.0's macro places, and the grade's make rules and own checks |
| `scripts/` | the own checks and the layout picture |
| `signoff/` | sign-off configurations and the pending list |
| `views/` | the release run's LEF, Liberty, pin order and SDC of each level, with its manifest (generated), and release 1.1's ECO top in `karlo_tfm_eco/` |
| `doc/` | specification, interface, verification, floorplan, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

### Release 1.2

Release 1.2 is signed off. These parts of it are open or were not
measured:

- The top's flow keeps the one core period bound from `rst_n` through the
  reset bypass to the lanes' reset pins, which no sign-off mode has, and
  only its ECO stage bounds that path as shift does. The flow's finish
  report of run `release_1_2c` therefore reads -0.357 ns of setup there,
  on the path that the ECO's first round lengthened.
- The bound of 3 `pclk` cycles, within which an access that the core
  answered before a core reset can still complete without `apb_pslverr`
  (Interface, section Resets), was counted from the synchronizer stages.
  No simulation measured it.
- `make apb-reset-rtl` simulates the APB interface, the core registers,
  both reset synchronizers and the bit synchronizer, not the whole top,
  and reads two names inside the core registers. It covers a master that
  keeps the APB protocol during `presetn`, and not one that changes
  `apb_paddr` with `apb_psel` high while `presetn` is low.
- The dealing mend relies on the source holding a first beat until it is
  taken, as the input's handshake requires.
- The `mbist` run sweeps the BIST start over offsets 0 to 15 and fails
  unless it sees both outcomes. The race lies at offsets 6 and 7 of the
  mended RTL. A change of the APB synchronizers' latency can move it out
  of the sweep, which then fails rather than passing.
- A new mutant survives at the top: `first_in` stuck at 1 in the window
  unit's `waiting` term, which only reloads the held line in the middle
  of a gate. The top still catches 26 of 30.
- The three forms of the search width limit were compared on the flow's
  own timing only (`runs/release_1_2a.rst`).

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
  of the own checks flat timing and lane timing fail. The lane built by
  `make` with its timing ECO stage (run `grade_lane_h`, signed off at
  commit `6892726`) gives SIGNOFF FAIL on `electrical`, now listed, and
  open `slack`, `mutants`, `rebuilt` and `record`. The lane built again
  with the tracker's start width from registered compares (run
  `grade_lane_i`, commit `96c6416`) passes `slack` and gives SIGNOFF FAIL
  on `electrical`, `mutants`, `rebuilt` and `record`, each open under a
  row of `signoff/pending`.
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
- Electrical closure of the lane. The lane of run `grade_lane_i`, built
  by `make` with the lane's timing ECO stage (`grade/fit_lane_backend.tcl`),
  meets setup at sign-off by +0.001 ns in a Goertzel datapath (-0.299 ns
  in the flow's timing after routing) and recovery by +1.081 ns. The
  ECO's first round took the flow's setup to -2.248 ns and was dropped,
  so the routed lane stands, and with it the one capacitance miss: the
  gate buffer SRAM's `A_DOUT[3]` drives 88.1 fF against 64 fF. That round
  lost setup because its setup repair, unlike the lane's own repairs,
  uses `repair_timing`'s buffer move, and strung 38 buffers in series on
  a datapath side path (`runs/grade_lane_i.rst`). The ECO's step that
  buffers SRAM outputs passes over every SRAM pin of the lane without a
  word, because it looks pins up by the name that timing prints, without
  the escaped brackets of the lane's instance names
  (`runs/grade_lane_h.rst`).
- Timing closure of the top. The top's `clk` paths meet setup on the
  routed top of run `grade_top` (+0.03 ns), but its timing ECO gained
  nothing on the first round, so the ECO's slew, capacitance and fanout
  misses and a fast-corner hold miss of the routed top stand
  (`runs/grade_top.rst`).
- Mutants of the grade's lane: 25 of 30 caught against the bar of 26
  (`fit_lane_150:mutants`, run `grade_lane_i`), with three survivors on
  logic of `grade/lane.patch` and two on release lines. No run has been
  added for these survivors.

### Other items

None of the following stands in the way of release 1.2's sign-off.

- The detailed router cuts a lane clock trunk net in the ECO's rounds
  without a marker (`u_lane1_trunk_net10234` in both rounds of run
  `release_1_0e`, `clock_trunk_net10294` in runs `release_1_2b` and `release_1_2c`). The ECO routes it again after every round, which costs
  an extraction and a route each time. A dump of the router's workers
  shows that the lost piece lies wholly in one worker and begins on the
  edge it shares with the worker that rerouted the rest, and routes
  stopped after each iteration show the cut made in iteration 3 of 8.
  Which worker removes the piece, and why, was not found (run
  `eco_rounds`).
- The fit path loses about 0.45 ns to the lane's clock, because its launch
  and capture registers hang on branches that part at the lane's clock
  port, and the 5% derates apply to both whole branches (run
  `lane_repair`). The path had +0.329 ns in release 1.0's lane timing.
- A probe of the release 1.0 GDS with a stricter copy of the kit's
  antenna deck, in which only a real diode protects a net, found the lane
  clean and two Metal2 nets of the top's spine at ratios of 200.5 and
  200.6 against 200 (run `antenna_strict`). They were left as they were.
  The same probe found no marker on either level's GDS of run
  `release_1_2c`.
- Not analysed: the flat design's IR drop in one piece, dynamic IR drop
  and electromigration, and scan capture (no test patterns or fault
  coverage). The integration notes list these under their limits.
