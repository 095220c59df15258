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

The routed top level (run `karlo_tfm_final`, the last picture drawn): the
four lanes in the east, the spine with the cosine SRAM between the lane rows,
and the west column with the previous-line and window SRAMs turned by 90
degrees. The release run's layout has the same floorplan.

## Status

Release 1.0 is **not signed off**. The release run `release_1_0`
(`runs/release_1_0.rst`) built both levels to GDS and hand-off views with
`make signoff` from a clean clone, ending at commit `263e2d3`, and every
figure below without another run name comes from it. Its own checks run
after the top's sign-off. Scan shift, four-state reset, memory BIST,
pass-through, flat timing and clock spread had run when this file was
written, and the power, SRAM-enable, clock-gate and IR-budget figures
still come from earlier runs and are named so.

- `karlo_tfm`: SIGNOFF FAIL, 28 checks passing, among them DRC, LVS, IR drop (0.415%),
  hold (+0.158 ns), gate-level simulation and power (219.9 mW). Open on the pending list: setup
  -0.535 ns on 5 endpoints and -0.584 ns on `scan_out[7]` at the slow
  corner, because every round of the ECO stopped in setup repair inside
  the incremental router (GRT-0703) and ran again without it; slew on 4
  pins (up to 2.66 ns against 2.507 ns) and 67.6 fF on one cosine SRAM
  output. Failed and not yet on the list when sign-off ran: clock slew of
  227 ps against 150 ps at the typical corner on 5 register clock pins
  driven by a subtree delay cell. Hold passes in every mode.
- `fit_lane`: all 29 applicable sign-off checks pass on the release
  database (setup +0.047 ns, hold +0.094 ns, power 52.5 mW over the
  sustained workload, IR drop 0.048%). The only failure of the first
  sign-off run was `record`, since the cell area grew by 2.1% with the new
  parasitics, and the release run writes `runs/signoff.csv` with
  `--record`.

Every miss stands in `signoff/pending` with its figure and cause.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| lane cycles a pixel (workload) | at most 4,206 | 4,170 | `release_1_0` |
| testbench runs | 11 of 11 pass | 15 of 15 sign-off bench items at the top, 14 of 14 in the lane | `release_1_0` |
| gate-level runs, final netlists | pass | 22 of 22 items at each level | `release_1_0` |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | 26 of 30 / 17 of 20 in the lane's run | `release_1_0` |
| coverage, lines / branches | 90% / 90% | 98.8% / 98.1% | `release_1_0` |
| setup and hold, lane, sign-off | 0 ns or more | +0.047 / +0.094 ns | `release_1_0` |
| setup and hold, top, sign-off | 0 ns or more | -0.535 ns (5 endpoints), -0.584 ns on `scan_out[7]` / +0.158 ns | `release_1_0` |
| clock slew at register pins, top | at most 150 ps | 227 ps on 5 pins at the typical corner | `release_1_0` |
| lane clock arrival (register mean), slow / typical / fast | | 2.23 / 1.43 / 0.99 ns | `release_1_0` |
| top clock arrival at its port registers, slow / typical / fast | | 3.53 / 2.26 / 1.56 ns (`clk`), 0.71 / 0.46 / 0.32 ns (`pclk`) | `release_1_0` |
| scan chains, flat final netlists | every chain shifts | 12 chains, 18,902 flops, all shift | `release_1_0` |
| supply taps of the top | five a rail on TopMetal2, north edge, open in the abstract | 5 and 5, all open | `release_1_0` |
| setup and hold, flat | 0 ns or more | -0.599 / +0.065 ns | `release_1_0` |
| insertion delay from `clk`, flat | at most 5.1 ns, aimed at 4.6 ns | 4.560 ns slow, 2.076 ns fast | `release_1_0` |
| skew, flat | at most 0.8 ns, aimed at 0.65 ns | 0.989 ns slow, 0.505 ns fast | `release_1_0` |
| memory BIST on every SRAM, final netlist | passes | 11 of 11 in the top with the lane netlists, 2 of 2 in the lane alone | `release_1_0` |
| flops behind clock gates | at least 90% | 99.30% flat (lane 97.78%, top alone 89.23%) | `karlo_tfm_closure` |
| SRAM enabled without access | none | none, RTL and final netlists, 11 runs | `karlo_tfm_final` |
| standard-cell power, full / partial / idle | | 210.4 / 60.9 / 8.23 mW | `karlo_tfm_final` |
| partial and idle against full load | 40% and 15% | 29.0% and 3.9% | `karlo_tfm_final` |
| power at sign-off, lane / top | | 52.5 mW / 219.9 mW (each lane counted at its own 52.5 mW) | `release_1_0` |
| static IR drop, lane / top | 0.6% / 1.0% | 0.048% / 0.415% | `release_1_0` |
| static IR drop at 1.25 times full load, lane plus straps plus top | 2% | 1.149% on VDD, 1.127% on VSS | `karlo_tfm_closure` |
| DRC and LVS | clean | clean at both levels, top LVS with the lanes merged | `release_1_0` |
| cells a lane (`DATAPATHS` = 3) | about 18,000 planned, 36,000 size guard | 35,497 synthesized, 41,658 placed with buffers | `release_1_0` |
| die outline | about twice as wide as tall | 3,810.24 x 1,905.12 um | `release_1_0` |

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
listed in `doc/verification.rst`. It takes about three and a half hours on
8 threads. A release run adds `SIGNOFF_ARGS=--record`, so that sign-off
writes `runs/signoff.csv`. `make tap-currents` gives the current of each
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
| `doc/` | specification, interface, verification, floorplan, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

- The top's setup: the ECO's setup repair stops inside the incremental
  router (GRT-0703) in every round, and setup repair on the top's global
  routes stops at legalization (DPL-0036), so the routed top keeps -0.535 ns
  on 5 endpoints and -0.584 ns on `scan_out[7]`.
- The top's slew on 4 long spine nets, 67.6 fF on one cosine SRAM output,
  and clock slew behind a subtree delay cell of the result collector.
- Flat setup -0.599 ns (lane to top and inside the lanes) and flat skew
  0.989 ns, since the routed lane trunks came out 0.29 ns apart. Flat hold
  (+0.065 ns) and insertion delay (4.560 ns) pass.
- The own checks for workload power, SRAM enables, clock gates and the IR
  budget had not ended on the release databases when this file was
  written.
- The lane's flow reads setup -0.110 ns after routing behind a chain of 20
  repair buffers that sign-off reads at +0.047 ns. The top's ECO stage,
  tried on the release lane outside the run, ended at +0.125 ns in one
  round, and the lane has no ECO stage yet.
- Committed copies of the hand-off views for sign-off's `rebuilt` check,
  and `signoff run --release` at both levels.
