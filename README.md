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

![routed layout](runs/layout.png)

The picture is the routed design of run route-4 before its hold repair
(runs/route_4.rst), supply nets hidden: the line and delay buffers on the west
edge, tile-bank pair 1 and pair 0 in two columns with a channel between the
upper and lower bank of each, the queue on the east edge, and the wires
between them (M3 and M5 carry most of it).

**The block is not signed off.** The RTL, the reference model and the testbench
are complete at full size, and every bench run matches the model bit for bit.
The frozen RTL was routed five times. Run route-3 (flow of commit 932dbb0) went
through a whole `signoff run` in both modes, recorded in runs/signoff.csv:
setup met at every corner after SLVT swaps, hold, clock and port-buffer misses
open. Run route-4 (flow of commit 378dee6) fixed route-3's layout misses at
their causes, and its routed database passed sign-off's routing, drc and lvs
checks with no marker. Run route-5 (flow of commit 9b3ef18) balances the clock
tree after it is built, and sign-off's clocks check passes on its routed
database in both modes: every port register within 33.1 ps of the mean at SS
(limit 47.05 ps) and 50.8 ps of clock-pin slew at TT (limit 60 ps). Run route-6
(flow of commit b4f3c28) reads the constraints after the parasitics in every
stage and repairs slew with a margin; it routed to 0 violations with -55.7 ps
of setup and -5.6 ps of hold on the flow's extraction before the ECO stages
(route-5: -100.4 ps and -3.6 ps at sign-off), and its worst setup path now lies
inside the unwrapper, where no input port's hold buffer sits. Its routed hold
repair put in 302 hold buffers (hold +8.0 ps on the flow's extraction), and
the incremental detailed route then stopped three times at the start of its
third iteration with DRT-1231, each time on a scan flop's D pin that the
repair had not touched, in rows it had not changed (runs/route_6.rst). The
stage now routes the whole block again along the kept guides, in a session of
its own; that run, the setup swaps, the final database and a whole sign-off
run of route-6 are still to come. Sign-off's slack and electrical checks on
route-6's routed database, before those stages, read the same -55.7 ps of
setup and -5.6 ps of hold as the flow's extraction, pass the shift mode's
hold at SS and TT, and pass every slew, load and port-buffer item. Every check that fails stands with its figure in
`signoff/pending`. The block is flat, so sign-off's own timing is its flat
timing.

## Targets and results

Figures come from commit c5a4050 (run place-2 and the source checks), from
the flow of commit 932dbb0 on that RTL (run route-3), from the flow of commit
378dee6 (run route-4), from the flow of commit 9b3ef18 (run route-5), from the
flow of commit b4f3c28 (run route-6), or from the older run named. Timing at placement uses
ideal clocks and estimated wire parasitics; route-3's figures use wires
extracted after detailed routing.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock setup at SS, 5% OCV, 28 ps uncertainty | 941 ps | WNS +2.6 ps, TNS 0 after setup repair in LVT (-61.6 ps on 272 endpoints before repair), ideal clocks | place-2 | met at placement |
| Core clock setup, routed and extracted | 941 ps | route-3 at sign-off: met in both modes at every corner; flow +0.2 ps, TNS 0, after the ECO stage's SLVT swaps (-45.2 ps, TNS -8,404 ps before). Route-6's routed database at sign-off, before its ECO stages: -55.7 ps at SS in func (907 endpoints, inside the unwrapper), met at TT, FF and in shift | route-3, route-6 | met on route-3; open on route-6 |
| Core clock hold at FF, 8 ps uncertainty | 0 ps | route-6's routed database at sign-off, before the routed hold repair: -5.6 ps at FF in both modes (49 endpoints in func, the line buffer's delayed samples), shift at SS +4.3 ps from scan_in[3] (route-3: -19.9 ps); the flow's extraction reads the same -5.6 ps, and +8.0 ps after the repair with 302 buffers, whose detailed route has not yet run to its end | route-6, `signoff run --only slack,electrical` | open |
| Ring clock, asynchronous, 300 ps setup uncertainty | 10 ns | met at placement | place-2 | estimate |
| Modes func and shift, port budgets (376 ps west, 470 ps east, 4.5 ns south) | locked limits | `--early`: sdc, constrained, exceptions and taps pass | ci | met before routing |
| Outline | 1 : 1.5, 56% start | die 181.12 x 270.54 um (49,000 um2), core 178.96 x 268.38 um, 1.500, 56.0% at start, 59.1% placed | place-2 | met |
| Pins | input west, output east, ring and scan south, clocks north | 157 pins, 0 misplaced | place-2 | met |
| Layers | signals M1 to M7, M8 and M9 power | signals M2 to M7, supply on M1, M2, M3, M5, M6, M8, M9 | place-2 | met at placement |
| SLVT share | at most 25% of cells | 1.7% (2,191 of 126,607 cells) on the final database | route-3 | met |
| Static IR drop | 2% per rail | VDD 0.87%, VSS 0.68% at the workload's power, fed over the M9 block pins | route-3 | met |
| Kasai input rate | 2 samples a cycle | 2.0 | bench workload | met |
| Unwrapper rate | at most 3.5 cycles a pixel | 3.24 (port measure, an upper bound) | bench workload | met |
| Histogram file | report area and loop slack at SS | 4,025 cells, 598.8 um2; loop slack +303.2 ps | place-2, `make hist-report` | reported |
| Scan | eight chains, 0 to 6 on core_clk, 7 on ring_clk | 2,440 to 2,445 flops a chain; shift simulation passes on all eight | route-2, `make scan-shift` | met |
| Four-state reset | no control output unknown after reset | passes on the RTL and on its multiplexer form, outputs and 474 reset registers and 58 clock-gate enables sampled | `make reset-xcheck` | met |
| Clock skew (own limit, 10% of the period) | 94.1 ps | route-5: 69.3 ps at SS, 48.3 ps at FF (routed and extracted, before the ECO stages; route-3: 127.7 ps and 89.7 ps) | route-5, `make clock-report` | met |
| Clock tree at sign-off: port registers within 5% of the period of the mean, clock-pin slew at TT | 47.05 ps, 60 ps | route-5's routed database: worst port register 33.1 ps from the mean at SS, 19.8 ps at TT, 15.9 ps at FF, 0 of 239 over; worst clock-pin slew 50.8 ps at TT, 0 of 19,530 pins over; both modes (sign-off's clock_skew figure reads 135.5 ps, which no limit judges) | route-5, `signoff run --only clocks` | met |
| Routing | no overflow, no DRC | global route: no overflow, 1,172,984 um; detailed route: 0 violations after 7 iterations, 929,438 um, 1,345,703 vias; sign-off routing, drc and lvs pass (drc in 107 of 532 windows) (route-4). Route-6: global route without overflow, 1,173,742 um; detailed route 0 violations after 6 iterations, 929,197 um, 1,349,897 vias, 0 antenna violations | route-4, route-6 | met before the hold ECO |
| Bench, coverage, mutants | sign-off bars | pass; lines 99.7%, branches 99.1%; 3 mutant survivors: one proved equivalent where it is read, two not equivalent at their module and caught only by unit tests (runs/source_checks.rst) | source checks, `make mutant-proofs` | met, survivors listed |
| Netlist checks | structure, equiv, rtl, crossings, gatesim | pass on the final netlist | route-3 | met |
| Cells | about 50,000 (estimate) | 113,878 at synthesis | place-2 | see below |
| Hand-off views | LEF, Liberty at SS and FF, netlist, SPEF, SDC by mode | built from route-3's final database; the trial top places the block, joins its supply and times its ports (doc/integration.rst) | route-3, `make views integration-check` | to be rebuilt from the signed-off run |
| CI | 20 minutes | 38 to 43 minutes alone before commit b4f3c28; now the flow stops at global placement, without its timing-driven passes (2.6 minutes instead of 50), and the checks read that database: on a clean clone at four threads, beside a detailed route: synthesis 9.5 minutes, global placement 2.6, the floorplan check and `--early` 4.2, beside the source checks (mutants 7.1 minutes) | ci | `.ci/run` on a clean checkout of commit 738c60d passed in 24.8 minutes (1,487 s) on the build machine; over the 20-minute aim |
| Sign-off | SIGNOFF PASS | whole run of route-3 recorded in runs/signoff.csv (SIGNOFF FAIL); route-4 passes routing, drc and lvs; route-5 passes clocks; route-6 routed, its routed hold ECO, setup swaps and a whole run still to come; route-6's routed database, before its ECO stages, passes electrical in both modes at every corner (worst slew 307.1 ps against 320 at FF, worst load 23.01 fF against 23.04) and placement, macros, grid, routing, corners, parasitics, sdc, constrained and exceptions; open: slack (hold, and setup before the swaps) | route-3, route-4, route-5, route-6 | open |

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
| scripts/ | the project's own checks: floorplan and scan targets, scan shift, four-state reset, clock tree, the trial top for the views, the mutant proofs |
| views/ | the committed LEF abstract and Liberty timing models, generated by `make views` |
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
| `make ci` | the test command: the sign-off checks on sources (lock, design, bench, mutants, coverage), the flow through global placement without its timing-driven passes, the floorplan and scan check on that legalized database (and its check on a bad floorplan), and `signoff run --early` on it |
| `make synth`, `make floorplan`, `make global`, `make place`, `make cts`, `make stitch`, `make hold`, `make route`, `make gds`, `make views` | the flow stages; each saves a database under `build/flow/` and restarts from the stage before it; `make route` ends with two ECO stages on the routed database: hold buffers legalized and globally routed in a timed session, the whole block routed again in detail along the kept guides in a session without the timer, then swaps of the cells of setup paths within 5 ps of failing to SLVT, which move no wire |
| `make signoff` | the flow to GDS and the views, `signoff run` on the result, then the project's own checks (`RECORD=--record` renews runs/signoff.csv) |
| `make scan-shift`, `make reset-xcheck`, `make clock-report`, `make integration-check`, `make mutant-proofs` | the project's own checks, each with a `-bad` target that shows it failing on a bad input |
| `make hist-report` | the histogram register file's cell area and the worst setup slack of its accumulate loop at SS |
| `python3 model/make_cases.py` | regenerates `tests/cases/` |
| `python3 model/unwrap_trace.py` | regenerates `doc/unwrap_trace.txt` |

`build/` is a scratch folder and is not committed.
