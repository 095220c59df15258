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
converges on the routed top (run `karlo_tfm_closure`, scripts of the commit
that adds that record).

- `fit_lane`: SIGNOFF PASS, all 29 applicable checks, setup +0.087 ns and
  hold +0.034 ns at sign-off, power 51.6 mW over the sustained workload
  (run `karlo_tfm_closure`). Its database was built with an `sg13g2_buf_16`
  clock driver in its constraints and is signed off with the
  `sg13g2_buf_8` that sign-off accepts.
- `karlo_tfm`: routed, ECO converged in three incremental rounds (flow after
  extraction with the kit's rules: setup +0.113 ns, hold +0.131 ns, 10 slew
  misses on long spine nets), GDS written. Its sign-off and the own checks
  on this database had not finished when this was written. The last
  finished top sign-off is `karlo_tfm_final` (SIGNOFF FAIL, 29 checks
  passing).
- The clock now runs as five trunks from the port, so the lanes' clock pins
  arrive at about 1.5 ns and the registers of both levels meet at about
  3.3 ns at the clock-tree stage, against 2.9 and 4.5 ns before. The flat
  insertion delay and skew of the routed design are not measured yet.

Every miss and every check not yet run on the current databases stands in
`signoff/pending` with its best figure. The figures in the table below come
from `karlo_tfm_final` unless a row names `karlo_tfm_closure`; the own
checks' figures in it are from the earlier databases.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| lane cycles a pixel (workload) | at most 4,206 | 4,170 | `bench` |
| testbench runs | 11 of 11 pass | 11 of 11 on RTL and on every netlist, four start states | `fit_lane_final`, `karlo_tfm_final` |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | 27 of 30 / 16 of 20 | `bench` |
| coverage, lines / branches | 90% / 90% | 99.0% / 98.6% | `bench` |
| memory BIST on every SRAM, final netlist | passes | passes at both levels | `fit_lane_final`, `karlo_tfm_final` |
| cells a lane (`DATAPATHS` = 3) | about 18,000 planned | 34,086 routed, 39,956 with buffers | `fit_lane_final` |
| cells of the top level | about 13,000 planned | 7,407 routed, 12,487 with buffers and diodes | `karlo_tfm_final` |
| setup and hold, lane, sign-off | 0 ns or more | +0.087 / +0.034 ns | `karlo_tfm_closure` |
| setup and hold, top, sign-off | 0 ns or more | -0.463 ns (3 endpoints) / +0.126 ns | `karlo_tfm_final` |
| setup and hold, flat | 0 ns or more | -0.651 / -0.018 ns | `karlo_tfm_final` |
| insertion delay from `clk`, flat | at most 5.1 ns | 5.492 ns | `karlo_tfm_final` |
| skew, flat | at most 0.8 ns | 1.210 ns slow, 0.543 ns fast | `karlo_tfm_final` |
| flops behind clock gates | at least 90% | 99.3% flat (lane 97.8%, top alone 89.2%) | `karlo_tfm_final` |
| SRAM enabled without access | none | none, RTL and final netlists, 11 runs | `karlo_tfm_final` |
| standard-cell power, full / partial / idle | | 210.4 / 60.9 / 8.23 mW | `karlo_tfm_final` |
| partial and idle against full load | 40% and 15% | 29.0% and 3.9% | `karlo_tfm_final` |
| static IR drop, lane / top | 0.6% / 1.0% | both pass; top 0.39% on VDD, 0.34% on VSS | `fit_lane_final`, `karlo_tfm_final` |
| pass-through drop in the lane straps | within the top's 1.0% | 0.18% on VDD, 0.19% on VSS, within the 0.61% the top leaves | `karlo_tfm_final` |
| DRC and LVS | clean | both clean, top LVS with the lanes merged | `fit_lane_final`, `karlo_tfm_final` |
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

- Sign-off of the current top database, then flat timing, the flat clock
  figures, the IR budget at 1.25 times full load and the other own checks
  on both current databases (`make signoff` from a clean checkout).
- Ten slew misses on long spine nets that the ECO's repair leaves, and the
  congestion beside the cosine SRAM that routes some spine nets round the
  south lane row.
- The top's abstract covers its TopMetal2 supply taps with its own
  TopMetal2 obstruction, so the hand-off LEF must leave the taps open.
- Hand-off manifest, integration notes with per-corner clock latency, and
  the release.
