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

The routed top level of the release run `release_1_0c`: the four lanes in
the east, the spine with the cosine SRAM between the lane rows, and the
west column with the previous-line and window SRAMs turned by 90 degrees.

## Status

Both levels are signed off: `signoff` gives SIGNOFF PASS at `fit_lane`
and `karlo_tfm`, and again with `--release`. Release 1.0 is **not
complete**, because the own flat timing check misses setup by 0.105 ns on
one path inside each lane, which stays open. The
release run `release_1_0c` (`runs/release_1_0c.rst`) ran `make signoff`
from a clean clone of commit `287845c` in 2 h 57 min, and every figure
below comes from it. The commits after `287845c` add records, documents,
comments, the committed hand-off views with their `make views-copy`
target, and let `sram-enables` depend on the final databases instead of
the power run. None changes an input of a flow stage.

- `fit_lane`: SIGNOFF PASS, 29 checks (setup +0.047 ns, hold +0.094 ns,
  power 52.5 mW over the sustained workload, IR drop 0.048%).
- `karlo_tfm`: SIGNOFF PASS, 31 checks (setup +0.202 ns, hold +0.094 ns,
  clock slew 90 ps, power 220.0 mW, IR drop 0.417%, DRC and LVS clean).
- `signoff run --release` on the run's build, with the committed views
  under `views/` for the `rebuilt` check: SIGNOFF PASS at `fit_lane`
  (31 checks) and at `karlo_tfm` (33 checks).
- Own checks: scan shift, four-state reset, memory BIST on the final
  netlists, workload power, SRAM enables, clock gates, clock spread,
  pass-through and IR budget pass. Flat timing fails: setup -0.105 ns at
  the slow corner on one path inside each lane, with hold +0.065 ns and
  every path between the levels passing.

Closed: both levels sign off from one clean build, with the clock
designed for its insertion delay (4.595 ns flat against 5.1 ns) and skew
(0.693 ns against 0.8 ns, aimed at 0.65 ns), and every hand-off view,
power, BIST, scan and clock figure of the release taken from that build.
Open: the flat setup miss (see below). Every miss stands in
`signoff/pending` with its figure, cause and the attempts made.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| lane cycles a pixel (workload) | at most 4,206 | 4,170 | `release_1_0c` |
| testbench runs | 11 of 11 pass | 15 of 15 sign-off bench items at the top, 14 of 14 in the lane | `release_1_0c` |
| gate-level runs, final netlists | pass | 22 of 22 items at each level | `release_1_0c` |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | 26 of 30 / 16 of 20 at the top, 26 of 30 / 17 of 20 in the lane | `release_1_0c` |
| coverage, lines / branches | 90% / 90% | 99.2% / 98.7% at the top, 98.8% / 98.1% in the lane | `release_1_0c` |
| setup and hold, lane, sign-off | 0 ns or more | +0.047 / +0.094 ns | `release_1_0c` |
| setup and hold, top, sign-off | 0 ns or more | +0.202 / +0.094 ns | `release_1_0c` |
| setup and hold, flat | 0 ns or more | -0.105 ns (one path inside each lane) / +0.065 ns | `release_1_0c` |
| DRC and LVS, both levels | clean | clean | `release_1_0c` |
| clock slew at register pins, top | at most 150 ps | 90 ps | `release_1_0c` |
| insertion delay from `clk`, flat | at most 5.1 ns, aimed at 4.6 ns | 4.595 ns slow, 2.072 ns fast | `release_1_0c` |
| skew, flat | at most 0.8 ns, aimed at 0.65 ns | 0.693 ns slow, 0.329 ns fast | `release_1_0c` |
| lane clock arrival (register mean), slow / typical / fast | | 2.14 / 1.38 / 0.96 ns in the views | `release_1_0c` |
| top clock arrival at its registers, slow / typical / fast | | 3.83 / 2.43 / 1.66 ns (`clk`), 0.71 / 0.46 / 0.32 ns (`pclk`) in the views; 4.02 ns (`clk`, slow) at sign-off | `release_1_0c` |
| scan chains, flat final netlists | every chain shifts | 12 chains, 18,902 flops, all shift | `release_1_0c` |
| supply taps of the top | five a rail on TopMetal2, north edge | 5 and 5, 196.9 mA on VDD and 183.3 mA on VSS | `release_1_0c` |
| memory BIST on every SRAM, final netlist | passes | 11 of 11 in the top with the lane netlists, 2 of 2 in the lane alone | `release_1_0c` |
| flops behind clock gates | at least 90% | 99.30% flat (lane 97.78%, top alone 89.23%) | `release_1_0c` |
| SRAM enabled without access | none | none in 11 runs on the final netlists, and on the RTL in `make test` | `release_1_0c` |
| standard-cell power, full / partial / idle | | 215.1 / 61.3 / 7.0 mW | `release_1_0c` |
| partial and idle against full load | 40% and 15% | 28.5% and 3.2% | `release_1_0c` |
| power at sign-off, lane / top | | 52.5 mW / 220.0 mW (each lane counted at its own 52.5 mW) | `release_1_0c` |
| static IR drop, lane / top | 0.6% / 1.0% | 0.048% / 0.417% | `release_1_0c` |
| static IR drop at 1.25 times full load, lane plus straps plus top | 2% | 1.081% on VDD, 1.154% on VSS | `release_1_0c` |
| cells a lane (`DATAPATHS` = 3) | about 18,000 planned, 36,000 size guard | 35,497 synthesized, 41,658 placed with buffers | `release_1_0c` |
| die outline | about twice as wide as tall | 3,810.24 x 1,905.12 um | `release_1_0c` |

## RTL freeze

The RTL is frozen at commit `4e3698d`. Later RTL changes need a reason from
a report, a review or a failing test. Two have been made since, both for
the gate-level runs from random start states, which stopped on a lane that
was never clocked in reset: each lane clock gate is held open by a flop of
its own while its lane reset is held (`rtl/top/clock_reset.sv`), and the
datapath's simulation checks wait for a reset (`rtl/lane/goertzel_datapath.sv`,
which leaves the lane netlist unchanged). Design review row C7 covers them.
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
databases. The release run `release_1_0c` took 2 h 57 min on 8 threads. A release
run adds `SIGNOFF_ARGS=--record`, so that sign-off writes
`runs/signoff.csv`, and `make views-copy` then copies the hand-off views
that sign-off's `rebuilt` check compares into `views/`. `make tap-currents` gives the current of each
supply tap of the top from sign-off's IR drop run.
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

- Flat setup -0.105 ns at the slow corner on one path inside each lane
  (`fit/_5906_` to `fit/_5743_`, behind 29 repair buffers in series). An
  OpenSTA session on the lane alone, with its own constraints and sign-off
  parasitics, reads the same path at -0.107 ns, where the lane's sign-off
  reads +0.047 ns, so the miss belongs to the lane and not to its flat
  context. Three attempts did not close it (`runs/lane_eco.rst`): an ECO
  stage on the routed lane, the same with the ECO's renaming fault fixed,
  and removing repair's buffer chains in the lane's global route.
  What limits it is the lane's setup repair, which strings buffers in
  series on side paths that read faster at placement than once routed, and
  the 0.15 ns by which OpenSTA on the project's side reads this lane path
  slower than sign-off does.
- A few spine nets still go round a lane row where the band between the
  south lane row and the cosine SRAM is full (`runs/eco_balance.rst`).
  The largest buffer on each keeps their slew within the cells' limits.
- The ECO's second round stops in the detailed router (DRT-0206) on a lane
  clock trunk net, so the first round's result stands, and its open-net
  check then routes that net again.
