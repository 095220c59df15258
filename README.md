# Karlo-TFM

Karlo-TFM is the resonance thickness-mapping engine of a phased-array corrosion
inspection instrument. It takes one gate of 512 focused samples for every map
pixel, measures the spacing of the plate's resonance comb with Goertzel filters
on a tracked harmonic comb, and converts that spacing to a wall thickness with
the change from the previous scan line. It is built in IHP SG13G2 at 136 MHz as
two hardened levels: the partition `fit_lane`, placed four times, and the top
level `karlo_tfm` with the input, window, dealer, cosine server, result
collector, APB interface, memory BIST and eleven SRAMs in all.

![Routed top level](runs/karlo_tfm_route.png)

The routed top level (run `karlo_tfm_route`): the four lanes in the east, the
spine with the cosine SRAM between the lane rows, and the west column with the
previous-line and window SRAMs turned by 90 degrees.

## Status

The design is **not signed off**. Both levels are routed to GDS from the
sources with `make`, the lane's GDS is merged into the top's, and a full
`signoff run` has been made at both levels.

- `fit_lane`: SIGNOFF PASS, all 29 applicable checks (run `fit_lane_final`).
- `karlo_tfm`: SIGNOFF FAIL on its first routed database (run
  `karlo_tfm_route`). 22 checks pass, DRC-clean except the grid, LVS passes
  with the lanes merged. Setup misses by 2.4 ns and hold by 0.09 ns, the
  long nets to the lanes break slew and capacitance limits, the VDD drop is
  1.46% against 1.0%, and the TopMetal2 grid has 57 DRC errors. Every
  testbench run, memory BIST included, passes on the final netlist, but the
  runs on the synthesized netlist stop from random starts on a lane
  assertion at the first clock edge. The structure and crossing checks
  failed on missing configuration entries, which were added after the run
  and pass in a partial run on the same database.
- The own checks pass for scan shift, four-state reset, SRAM enables,
  clock-gate share and workload power, and fail for flat timing, clock skew
  and the pass-through drop, which follow from the top's open items.

Every miss stands in `signoff/pending` with its figure and cause. The
figures below come from runs made with the scripts of commit `76d9391`, which built both
databases, except that the lane was built with the scripts of `d2d0d65`,
whose later changes touch only the top's steps, and the top's clock tree
was built before its global-route settings last changed (see
`runs/karlo_tfm_route.rst`).

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| lane cycles a pixel (workload) | at most 4,206 | 4,170 | `bench` |
| testbench runs | 11 of 11 pass | 11 of 11 on RTL and on the lane's netlists | `fit_lane_final` |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | 27 of 30 / 16 of 20 | `bench` |
| coverage, lines / branches | 90% / 90% | 99.0% / 98.6% | `bench` |
| memory BIST on every SRAM, final netlist | passes | passes at both levels | `fit_lane_final`, `karlo_tfm_route` |
| cells a lane (`DATAPATHS` = 3) | about 18,000 planned | 34,086 routed, 39,956 with buffers | `fit_lane_final` |
| cells of the top level | about 13,000 planned | 7,438 routed, 10,924 with buffers | `karlo_tfm_route` |
| setup and hold, lane, sign-off | 0 ns or more | +0.116 / +0.008 ns | `fit_lane_final` |
| setup and hold, top, sign-off | 0 ns or more | -2.445 / -0.093 ns (removal -0.447 ns in shift) | `karlo_tfm_route` |
| setup and hold, flat | 0 ns or more | -3.315 / -0.137 ns | `karlo_tfm_route` |
| insertion delay from `clk`, flat | at most 5.1 ns | 4.993 ns | `karlo_tfm_route` |
| skew, flat | at most 0.8 ns | 1.348 ns slow, 0.592 ns fast | `karlo_tfm_route` |
| flops behind clock gates | at least 90% | 99.3% flat (lane 97.8%, top alone 89.3%) | `karlo_tfm_route` |
| SRAM enabled without access | none | none, RTL and final netlists, 11 runs | `karlo_tfm_route` |
| standard-cell power, full / partial / idle | | 209.9 / 60.4 / 7.66 mW | `karlo_tfm_route` |
| partial and idle against full load | 40% and 15% | 28.8% and 3.6% | `karlo_tfm_route` |
| static IR drop, lane / top | 0.6% / 1.0% | lane passes; top VDD 1.46% | `fit_lane_final`, `karlo_tfm_route` |
| pass-through drop in the lane straps | within the top's 1.0% | 0.19%, with the top already over | `karlo_tfm_route` |
| DRC and LVS | clean | lane clean; top LVS passes, 57 DRC errors in its TopMetal2 grid | `fit_lane_final`, `karlo_tfm_route` |
| die outline | about twice as wide as tall | 3,810.24 x 1,905.12 um | `karlo_tfm_route` |

The lane is almost twice its planned size because a Goertzel datapath
synthesizes to about 8,600 cells instead of the planned 3,000. `DATAPATHS`
is 3, the allowed value nearest 18,000 cells a lane (run `datapaths`).
Power is the flat design's at the typical corner with the flow's nominal
extraction, from a gate-level simulation of each workload's window. The
top's own `power` check, which reads the lanes as views, gives 129.7 mW.

## RTL freeze

The RTL is frozen at commit `4e3698d`. Its last change there only delays
the start of the datapath's simulation checks, and the synthesized lane
netlist stayed the same. Later RTL changes need a reason from a report, a review or
a failing test. At freeze the die is 3,810.24 x 1,905.12 um and its core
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
listed in `doc/verification.rst`. It takes about three hours on 8 threads.
Other targets: `make handoff` writes each level's GDS, LEF abstract, Liberty
view of each corner, netlist, SPEF, SDC and pin order under
`build/LEVEL/views/`, `make LEVEL-STAGE` runs the flow up to one stage
(`synth`, `floorplan`, `macros`, `pins`, `pdn`, `place`, `cts`, `grt`,
`route`, `finish`), `make vectors` regenerates `tests/cases/` and `make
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

- The top's timing: an ECO stage on the routed database that repairs setup
  and hold with the extracted parasitics, then flat timing again.
- The top's slew, capacitance and clock slew on the long nets to the lanes
  and in the subtree delay cells, and the top's clock skew of 1.35 ns.
- The top's IR drop and its TopMetal2 grid (spacing and tap grid), which
  need the grid redrawn from the placement stage on.
- The lane assertions that stop the top's synthesized-netlist runs from a
  random start.
- A full top sign-off run after these, which also shows the configuration
  fixes in one run.
- The locked planned sizes are twice the requirements' estimates (listed
  in `signoff/pending`).
