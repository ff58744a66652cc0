# Doppler velocity engine

`doppler_engine` is the phase-resolved Doppler OCT velocity engine of an
ophthalmic OCT processor. It takes the FFT engine's complex A-scans (1,024
samples, two a beat), forms the Kasai autocorrelation of each depth with the
previous A-scan in two lanes, takes phase and magnitude with two pipelined
CORDICs, removes the bulk phase found as the mode of a weighted phase histogram,
crops the 256-pixel retinal band into 16-column tiles, unwraps each tile with a
quality-guided flood fill, streams the unwrapped phase out and integrates it over
up to 16 vessel spans a B-scan. It is one flat block on ASAP7 with a 941 ps core
clock and seven SRAM macros.

![placed layout](runs/layout.png)

The picture is the placed design of run place-2 (runs/place_2.rst): the line
and delay buffers on the west edge, tile-bank pair 1 and pair 0 in two columns,
and the queue in the north-east corner beside its placement strip.

**The block is not signed off.** The RTL, the reference model and the testbench
are complete at full size, and every bench run matches the model bit for bit.
The frozen RTL meets 941 ps at SS after placement and after the clock tree
(estimated wires), and its global route has no overflow. The flow's stages run
on through detailed routing to the GDS and the hand-off views, but no routed
database has been finished: the first detailed routing (route-1, of the RTL
before the unwrapper was re-pipelined) was stopped after its first iteration. Sign-off's netlist checks (structure, equivalence, crossings and
gate-level simulation) pass on that RTL's stitched, hold-repaired netlist. Each
open item of sign-off is listed with its reason in `signoff/pending`. The block
is flat, so sign-off's own timing is its flat timing.

## Targets and results

Figures come from commit c5a4050 (run place-2 and the source checks) unless
the run named is older. Timing at placement uses ideal clocks and estimated
wire parasitics; the clock-tree figures use estimated wires.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock setup at SS, 5% OCV, 28 ps uncertainty | 941 ps | WNS +2.6 ps, TNS 0 after setup repair in LVT (-61.6 ps on 272 endpoints before repair), ideal clocks | place-2 | met at placement |
| Core clock setup after the tree | 941 ps | +0.013 ps after repair with propagated clocks (-146.7 ps before); -49.7 ps on 677 endpoints at global route, before that stage's repair | route-2 | open |
| Core clock hold at FF, 8 ps uncertainty | 0 ps | +9.3 ps after hold repair (11,696 buffers, estimated wires); -2.6 ps at global route | route-2 | open |
| Ring clock, asynchronous, 300 ps setup uncertainty | 10 ns | met at placement | place-2 | estimate |
| Modes func and shift, port budgets (376 ps west, 470 ps east, 4.5 ns south) | locked limits | `--early`: sdc, constrained, exceptions and taps pass | ci | met before routing |
| Outline | 1 : 1.5, 56% start | die 181.12 x 270.54 um (49,000 um2), core 178.96 x 268.38 um, 1.500, 56.0% at start, 59.1% placed | place-2 | met |
| Pins | input west, output east, ring and scan south, clocks north | 157 pins, 0 misplaced | place-2 | met |
| Layers | signals M1 to M7, M8 and M9 power | signals M2 to M7, supply on M1, M2, M3, M5, M6, M8, M9 | place-2 | met at placement |
| SLVT share | at most 25% of cells | 0% (0 of 110,454 cells) | place-2 | met at placement |
| Static IR drop | 2% per rail | not measured: no routed database | - | open |
| Kasai input rate | 2 samples a cycle | 2.0 | bench workload | met |
| Unwrapper rate | at most 3.5 cycles a pixel | 3.24 (port measure, an upper bound) | bench workload | met |
| Histogram file | report area and loop slack at SS | 4,025 cells, 598.8 um2; loop slack +303.2 ps | place-2, `make hist-report` | reported |
| Scan | eight chains, 0 to 6 on core_clk, 7 on ring_clk | 2,440 to 2,445 flops a chain; shift simulation passes on all eight | route-2, `make scan-shift` | met |
| Four-state reset | no control output unknown after reset | passes | `make reset-xcheck` | met |
| Clock skew (own limit, 10% of the period) | 94.1 ps | 152.7 ps at SS, 113.5 ps at FF, insertion 480 to 626 ps at SS (estimated wires) | route-2, `make clock-report` | open |
| Routing | no overflow, no DRC | global route: no overflow, 1,178,068 um; detailed routing not run on this RTL | route-2 | open |
| Bench, coverage, mutants | sign-off bars | pass; lines 99.7%, branches 99.1%; 5 mutant survivors, each argued in runs/source_checks.rst | source checks | met |
| Netlist checks | structure, equiv, crossings, gatesim | pass | netlist-1 (earlier RTL) | met on the earlier RTL |
| Cells | about 50,000 (estimate) | 113,878 at synthesis | place-2 | see below |
| Sign-off | SIGNOFF PASS | no whole run yet | - | open |

The size is about 114,000 cells at synthesis against the estimate of 50,000:
the unwrapper (about 49,600 cells, its queue chains, write ring and word cache
in flip-flops), the control unit with four copies of the 904-bit register set
(28,200) and the front end (17,200). `HIST_BINS` is 32, the value within 32 to
64 that comes nearest the estimate.

## RTL freeze

The RTL is frozen at commit c5a4050. Its synthesis has 113,878 cells and
15,083 um2 of standard cells beside 11,814 um2 of macros, with `HIST_BINS` at
32. At 56% starting utilization and a core 1.5 times as tall as wide, the die
is 181.116 um wide and 270.540 um tall (49,000 um2), and the core, 1.08 um
inside it, is 178.956 by 268.380 um (48,028 um2). The outline stands as goals
in `signoff/doppler_engine.toml`. A later RTL change needs a reason from a
report, a review or a failing test, recorded in runs/.

## Layout of the repository

| Path | Contents |
|---|---|
| rtl/ | the RTL, one module a file; `doppler_engine.v` is the top |
| tb/ | the top-level testbench and the whole-word models of the two SRAM macros |
| model/ | the bit-exact reference model, the test-case generator and the unwrapper's cycle trace |
| tests/cases/ | test cases written by `model/make_cases.py`, and a bad floorplan for the floorplan check |
| doc/ | the specification, interface, microarchitecture, floorplan and verification documents, and the design review |
| flow/ | synthesis settings, constraints by mode, and the Tcl stages from floorplan to GDS and the hand-off views |
| scripts/ | the project's own checks: floorplan and scan targets, scan shift, four-state reset, clock tree |
| signoff/ | the sign-off configuration and the locked limits |
| runs/ | the table of runs, their records and the layout picture |

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys, Verilator,
Icarus Verilog and Python 3 with NumPy. The figures above come from these tools
as installed on the build machine.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: the sign-off checks on sources (lock, design, bench, mutants, coverage), the flow through placement, the floorplan and scan check (and its check on a bad floorplan), and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make global`, `make place`, `make cts`, `make stitch`, `make hold`, `make route`, `make gds`, `make views` | the flow stages; each saves a database under `build/flow/` and restarts from the stage before it |
| `make signoff` | the flow to GDS and the views, `signoff run` on the result, then the project's own checks (`RECORD=--record` renews runs/signoff.csv) |
| `make scan-shift`, `make reset-xcheck`, `make clock-report` | the project's own checks, each with a `-bad` target that shows it failing on a bad input |
| `make hist-report` | the histogram register file's cell area and the worst setup slack of its accumulate loop at SS |
| `python3 model/make_cases.py` | regenerates `tests/cases/` |
| `python3 model/unwrap_trace.py` | regenerates `doc/unwrap_trace.txt` |

`build/` is a scratch folder and is not committed.
