# Karlo-TFM

Karlo-TFM is the resonance thickness-mapping engine of a phased-array corrosion
inspection instrument. It takes one gate of 512 focused samples for every map
pixel, measures the spacing of the plate's resonance comb with Goertzel filters
on a tracked harmonic comb, and converts that spacing to a wall thickness with
the change from the previous scan line. It is built in IHP SG13G2 at 136 MHz as
two hardened levels: the partition `fit_lane`, placed four times, and the top
level `karlo_tfm` with the input, window, dealer, cosine server, result
collector, APB interface, memory BIST and eleven SRAMs in all.

![Placed top level](runs/karlo_tfm_place.png)

The placed top level (run `karlo_tfm_place`): the four lanes in the east, the
spine with the cosine SRAM between the lane rows, and the west column with the
previous-line and window SRAMs turned by 90 degrees.

## Status

The RTL, testbench, reference model, constraints and flow through detailed
placement of both levels are in place, and the design is **not signed off**.
The lane also has a clock tree, routing and a GDS (run `fit_lane_route`).
Its full `signoff run` on the final database passed 26 checks, DRC and LVS
among them, and left only the slew on two SRAM inputs open, once two
configuration faults that it found were fixed. The top has no clock
tree, routing or GDS yet, so its power, IR-drop and clock figures are open.
The figures below come from commit `03157e4`, whose RTL, constraints and
flow scripts are those of this commit, and from the runs named in each row,
which are described in `runs/`. The routed lane predates the placement
stage's tie-cell change (run `fit_lane_route`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| lane cycles a pixel (workload) | at most 4,206 | 4,170 | `bench` |
| testbench runs | 11 of 11 pass | 11 of 11 (15 of 15 items) | `bench` |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | 27 of 30 / 16 of 20 | `bench` |
| coverage, lines / branches | 90% / 90% | 99.0% / 98.6% | `bench` |
| memory BIST on a faulty SRAM model | fails | cosine SRAM and 8 buffers reported failed | `bench` |
| cells a lane (`DATAPATHS` = 3) | about 18,000 planned | 33,881 placed, 37,675 with buffers | `fit_lane_place` |
| cells in all | about 85,000 planned | 141,594 placed, 158,705 with buffers | `fit_lane_place`, `karlo_tfm_place` |
| lane setup at the slow corner, placed | WNS no worse than -0.37 ns | +0.022 ns, TNS 0 | `fit_lane_place` |
| top setup at the slow corner, placed | WNS no worse than -0.37 ns | +0.038 ns, TNS 0 | `karlo_tfm_place` |
| die outline | about twice as wide as tall | 3,810.24 x 1,905.12 um | `karlo_tfm_place` |
| lane utilization at the floorplan | 54% | 54.1% (56.5% placed) | `fit_lane_place` |
| flops behind clock gates | at least 90% | 97.8% in the lane | `fit_lane_place` |
| lane routed, sign-off timing | setup and hold 0 ns or more | setup +0.079 ns, hold +0.014 ns | `fit_lane_route` |
| lane clock arrival, slow corner | part of the 5.1 ns | 1.99 ns mean at the registers | `fit_lane_route` |
| insertion delay and skew, flat | 5.1 ns and 0.8 ns | not measured (no top clock tree) | |
| idle and partial power against full load | 15% and 40% | not measured (no routed design) | |
| static IR drop, top | 1.0% | not measured | |
| SRAM enabled without access | none | not measured | |
| DRC and LVS | clean | lane passes; top not run | `fit_lane_route` |
| lane power in the workload | | 29.9 mW | `fit_lane_route` |
| lane static IR drop | 0.6% | passes (`ir` check) | `fit_lane_route` |

The lane is almost twice its planned size because a Goertzel datapath
synthesizes to about 8,600 cells instead of the planned 3,000. `DATAPATHS` is
set to 3, the allowed value nearest 18,000 cells a lane (run `datapaths`).

## Building and testing

The test command is

    make test

It runs the reference model's own tests, checks that the committed vectors
equal the model's, runs `signoff run --only lock,design,bench` and the mutation
check on the top level, builds the lane through detailed placement and holds
it to the floorplan and scan targets, synthesizes the top, and runs
`signoff run --early` on both levels. `.ci/run` installs what it needs and
calls it.

Other targets: `make vectors` regenerates `tests/cases/` from the model,
`make fit_lane-place` and `make karlo_tfm-place` run the flow stages of a
level, and `make lane-views` writes the lane's abstract and timing views for
the top. Each stage saves its database under `build/LEVEL/` and is redone only
when the content of its inputs changes.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also needs OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5,
Python 3.11 with pytest, and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the lane (`lane/`), the top (`top/`) and the wrappers (`common/`) |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-accurate reference model and the vector generator |
| `tests/cases/` | generated vectors, `tests/faults/` the sign-off fault |
| `constraints/` | SDC by level and mode (`func`, `mbist`, `shift`) |
| `flow/` | synthesis settings and the Tcl stages of both levels |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, verification, floorplan, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

- The top's clock tree, routing and GDS, and a full `signoff run` at both
  levels on the final databases. The lane's open sign-off items are in
  `signoff/pending`.
- Power, IR drop, insertion delay and skew figures, which need the routed
  design.
- The scan shift simulation and the four-state reset simulation as project
  scripts.
- The locked planned sizes are twice the requirements' estimates (listed in
  `signoff/pending`).
