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

The layout above is the placed design of run place-1 (runs/place_1.rst): the
line and delay buffers on the west edge, tile-bank pair 1 and pair 0 in two
columns, and the queue in the north-east corner beside its placement strip.

**The block is not signed off.** The RTL, the reference model and the testbench
are complete at full size, and every bench run matches the model bit for bit.
The flow runs through placement; clock tree, routing, GDS and a whole sign-off
run have not been done. Setup at SS misses by 915 ps after placement, on paths
inside the unwrapper, and that is the next work. Each open item of sign-off is
listed with its reason in `signoff/pending`. The size is about 124,000 cells at
synthesis, against the estimate of 50,000; `HIST_BINS` is 32, the value that
comes nearest it.

## Targets and results

Figures come from commit 85a8aa2 (the source checks and run ci-85a8aa2, which
places without setup repair) and from run place-1 (the RTL of commit 32fe4fa,
synthesized before the queue's functions were made automatic, placed with setup
repair). Timing at placement uses ideal clocks and estimated
wire parasitics.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock setup at SS, 5% OCV, 28 ps uncertainty | 941 ps | WNS -915.4 ps, TNS -3,290 ns after setup repair, all 4,377 failing endpoints in the unwrapper; -1,511.6 ps without setup repair | place-1; ci-85a8aa2 | open |
| Core clock hold at FF, 8 ps uncertainty | 0 ps | not measured: no clock tree yet | - | open |
| Ring clock, asynchronous, 300 ps setup uncertainty | 10 ns | met at placement | place-1 | estimate |
| Modes func and shift, port budgets (376 ps west, 470 ps east, 4.5 ns south) | locked limits | `--early`: sdc, constrained, exceptions and taps pass | ci-85a8aa2 | met before routing |
| Outline | 1 : 1.5, 56% start | 181.66 x 272.43 um core, 1.500, 56.0% at start, 60.2% placed | ci-85a8aa2 | met |
| Pins | input west, output east, ring and scan south, clocks north | 157 pins, 0 misplaced | place-1 | met |
| Layers | signals M1 to M7, M8 and M9 power | signals M2 to M7, supply on M1, M2, M3, M5, M6, M8, M9 | place-1 | met at placement |
| SLVT share | at most 25% of cells | 2.3% (3,058 of 131,545) | place-1 | met at placement |
| Static IR drop | 2% per rail | not measured | - | open |
| Kasai input rate | 2 samples a cycle | 2.0 | bench workload, 85a8aa2 | met |
| Unwrapper rate | at most 3.5 cycles a pixel | 3.20 (port measure, an upper bound) | bench workload, 85a8aa2 | met |
| Histogram file | report area and loop slack at SS | 4,027 cells, 598.7 um2; loop slack +321.7 ps | place-1, `make hist-report` | reported |
| Same-bin run | passes | passes | bench samebin, 85a8aa2 | met |
| Bench, coverage, mutants | sign-off bars | pass (mutants 8 survivors, listed in runs/source_checks.rst) | 85a8aa2 | met |
| Cells | about 50,000 (estimate) | 124,404 at synthesis | ci-85a8aa2 | see above |
| Sign-off | SIGNOFF PASS | no whole run yet | - | open |

## Layout of the repository

| Path | Contents |
|---|---|
| rtl/ | the RTL, one module a file; `doppler_engine.v` is the top |
| tb/ | the top-level testbench and the whole-word models of the two SRAM macros |
| model/ | the bit-exact reference model, the test-case generator and the unwrapper's cycle trace |
| tests/cases/ | test cases written by `model/make_cases.py`, and a bad floorplan for the floorplan check |
| doc/ | the specification, interface, microarchitecture, floorplan and verification documents, and the design review |
| flow/ | synthesis settings, constraints by mode, and the Tcl stages from floorplan to placement |
| scripts/ | the floorplan and scan target check |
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
| `make synth`, `make floorplan`, `make place` | the flow stages; each saves a database under `build/flow/` and restarts from the stage before it |
| `make hist-report` | the histogram register file's cell area and the worst setup slack of its accumulate loop at SS |
| `python3 model/make_cases.py` | regenerates `tests/cases/` |
| `python3 model/unwrap_trace.py` | regenerates `doc/unwrap_trace.txt` |

`build/` is a scratch folder and is not committed.
