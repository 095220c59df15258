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

The routed top level (run `karlo_tfm_final`): the four lanes in the east, the
spine with the cosine SRAM between the lane rows, and the west column with the
previous-line and window SRAMs turned by 90 degrees.

## Status

The design is **not signed off**. Both levels are routed to GDS from the
sources with `make`, with a new clock distribution and an ECO stage that
converges on the routed top (run `karlo_tfm_closure`).

- `fit_lane`: SIGNOFF PASS, all 29 applicable checks, setup +0.087 ns and
  hold +0.034 ns at sign-off, power 51.6 mW over the sustained workload.
  Its database was built with an `sg13g2_buf_16` clock driver in its
  constraints and is signed off with the `sg13g2_buf_8` that sign-off
  accepts.
- `karlo_tfm`: SIGNOFF OPEN (every failure is on the pending list), 29
  checks passing, among them DRC, LVS,
  IR drop, hold (+0.150 ns), clocks, gate-level simulation and power
  (216.1 mW over the sustained workload). Setup misses by 0.064 ns on one
  endpoint (`lane_busy` of the southeast lane to its clock gate at the
  port), and one cosine SRAM output drives 65.1 fF against 64 fF.
- Own checks on these databases: four-state reset (now on the top netlist
  with the lane netlists), memory BIST on all eleven SRAMs, clock-gate share
  (99.30%) and the IR budget (1.149% on VDD and 1.127% on VSS at 1.25 times
  full load, against 2%) pass. Flat hold passes in every mode (+0.008 ns),
  flat setup misses by 0.606 ns, and the flat clock passes insertion delay
  (4.149 ns against 5.1 ns) and misses skew (1.105 ns against 0.8 ns).
  Scan shift, workload power, SRAM enables and pass-through were not rerun
  on these databases.

Every miss stands in `signoff/pending` with its figure and cause. Figures
named `karlo_tfm_closure` come from the scripts of the commit that adds
this paragraph; the others come from the earlier run `karlo_tfm_final`.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| lane cycles a pixel (workload) | at most 4,206 | 4,170 | `bench` |
| testbench runs | 11 of 11 pass | 11 of 11 on RTL and on every netlist, four start states | `fit_lane_final`, `karlo_tfm_final` |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | 27 of 30 / 16 of 20 | `bench` |
| coverage, lines / branches | 90% / 90% | 99.0% / 98.6% | `bench` |
| memory BIST on every SRAM, final netlist | passes | 11 of 11 in the top with the lane netlists, 2 of 2 in the lane alone | `karlo_tfm_closure` |
| cells a lane (`DATAPATHS` = 3) | about 18,000 planned | 34,086 routed, 39,956 with buffers | `fit_lane_final` |
| cells of the top level | about 13,000 planned | 7,407 routed, 12,487 with buffers and diodes | `karlo_tfm_final` |
| setup and hold, lane, sign-off | 0 ns or more | +0.087 / +0.034 ns | `karlo_tfm_closure` |
| setup and hold, top, sign-off | 0 ns or more | -0.064 ns (1 endpoint) / +0.150 ns | `karlo_tfm_closure` |
| setup and hold, flat | 0 ns or more | -0.606 / +0.008 ns | `karlo_tfm_closure` |
| insertion delay from `clk`, flat | at most 5.1 ns | 4.149 ns | `karlo_tfm_closure` |
| skew, flat | at most 0.8 ns | 1.105 ns slow, 0.564 ns fast | `karlo_tfm_closure` |
| flops behind clock gates | at least 90% | 99.30% flat (lane 97.78%, top alone 89.23%) | `karlo_tfm_closure` |
| SRAM enabled without access | none | none, RTL and final netlists, 11 runs | `karlo_tfm_final` |
| standard-cell power, full / partial / idle | | 210.4 / 60.9 / 8.23 mW | `karlo_tfm_final` |
| partial and idle against full load | 40% and 15% | 29.0% and 3.9% | `karlo_tfm_final` |
| static IR drop, lane / top | 0.6% / 1.0% | both pass; lane 0.042% / 0.037%, top 0.45% / 0.41% on VDD / VSS | `karlo_tfm_closure` |
| static IR drop at 1.25 times full load, lane plus straps plus top | 2% | 1.149% on VDD, 1.127% on VSS | `karlo_tfm_closure` |
| pass-through drop in the lane straps | within the top's 1.0% | 0.18% on VDD, 0.19% on VSS, within the 0.61% the top leaves | `karlo_tfm_final` |
| DRC and LVS | clean | both clean, top LVS with the lanes merged | `karlo_tfm_closure` |
| die outline | about twice as wide as tall | 3,810.24 x 1,905.12 um | `karlo_tfm_final` |

The lane is almost twice its planned size because a Goertzel datapath
synthesizes to about 8,600 cells instead of the planned 3,000. `DATAPATHS`
is 3, the allowed value nearest 18,000 cells a lane (run `datapaths`).
Power is the flat design's at the typical corner with the flow's nominal
extraction, from a gate-level simulation of each workload's window. The
top's own `power` check, which reads the lanes as views, gives 130.2 mW.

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
listed in `doc/verification.rst`. It takes about three hours on 8 threads.
Other targets: `make handoff` writes each level's GDS, LEF abstract, Liberty
view of each corner, netlist, SPEF, SDC and pin order under
`build/LEVEL/views/`, `make LEVEL-STAGE` runs the flow up to one stage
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

- The top's one setup endpoint (`lane_busy` to its lane gate) and one SRAM
  output load, and flat setup on the same path.
- Flat skew: the top's registers and the previous-line SRAM arrive 0.35 to
  0.8 ns before the lanes' registers once routed, so the balance needs the
  extracted trunks, for example as a step of the ECO stage.
- Scan shift, workload power, SRAM enables and pass-through on the current
  databases, and one `make signoff` from a clean checkout.
- The top's abstract covers its TopMetal2 supply taps with its own
  TopMetal2 obstruction, so the hand-off LEF must leave the taps open.
- Integration notes with per-corner clock latency, and the release.
