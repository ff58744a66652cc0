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

![routed layout](runs/layout_route_14.png)

The picture is the final database of run route-14 (runs/route_12.rst),
supply nets hidden. It shows the line and delay buffers on the west edge,
tile-bank pair 1 and pair 0 in two columns with a channel between the upper
and lower bank of each, the queue on the east edge, and the wires between
them. Release 1.1's layout is runs/layout_route_11.png and release 1.0's
runs/layout.png.

**State: laid out; sign-off OPEN on one item that the sign-off command
cannot judge; release 1.1 stays the release.** The RTL of commit 052c1d6
repairs four faults of release 1.1's RTL at its ports
(runs/rtl_repairs.rst), and its constraints now time `scan_enable` in the
shift mode and give the macros' hold checks their 10% margin. Run route-14
laid it out at twelve threads: route-13's database through the scan flops'
stitching, and the flow of commit 82a88e1 from the hold stage on, whose hold
stage gives the scan inputs' paths 20 ps more margin. Its views are committed
(commit 0e37c52). `make signoff RECORD=--record` on that build, at commit
a068fb8, printed SIGNOFF OPEN: 28 checks passed, and the rtl check's
registers item failed, which `signoff/pending` lists with a reason that
starts with 'tool:'. That check reports 1,315 of 19,614 registers' next
states as differing from the RTL, on route-13's and route-14's final
netlists alike, while ABC's cec proves both equal, register by register, to
route-12's final netlist, which the same check passes on the same RTL and
synthesis netlist (runs/route_12.rst, The rtl check). `make rtl-inputs`
stands in for it: the RTL, `design.json` and the synthesis netlist are those
of route-12's passing run, and sign-off's equiv check proves the final
netlist equal to that synthesis netlist (19,620 of 19,620 registers). Setup
holds +8.5 ps at SS and hold +6.0 ps at FF in both modes. The own checks
passed in the same `make signoff` run, the floorplan check on the final
database among them, and each failed on its bad input. runs/signoff.csv is
this run's record. The figures in this file are route-14's unless a row
names another run. Release 1.1 (commit 095ff82) is the signed-off release,
and its RTL has the four faults.

The flow repeats exactly only at a fixed thread count, so the Makefile's
default, `THREADS ?= 12`, is the count that the builds are made at.

## Changes since release 1.1

| Item | Change | Shown by | State |
|---|---|---|---|
| `COMMIT` during a core reset | The committed copy loads at the `COMMIT` write, or on the edge after the transfer in flight returns its acknowledge, also during a core reset; only the request waits for the reset to end | bench run `reset_commit` fails on c5a4050 (the B-scan took the registers written after the `COMMIT`) and passes | closed; a held `COMMIT` keeps the set of its own write with core_clk faster than 300 MHz (specification, Configuration) |
| First B-scan after a core reset | The ring sends the committed set after every core reset, and the core holds a B-scan's entry until it has arrived (at most 50 ns after `core_reset_n` rises; 33.1 ns seen) or until a ring reset | `reset_commit` fails on c5a4050 (reset values used) and passes | closed |
| Unwrap rate on a tile whose queue overflows | The word cache keeps 12 lines with fixed-order victims, a pop's pushes give no look-up hint, the resume scan skips the words that the scan behind the flood saw closed, and it ends once every pixel is popped: 13,582 cycles (was 14,766) on that tile | bench run `full_queue` fails on c5a4050 (14,897 cycles at the ports, entry wait 14,348) and passes (13,713, 13,164); runs/unwrap_rate.rst | closed |
| Close of a B-scan without a column | No close marker goes down the pipeline; the next B-scan is admitted with its first beat, or `bscan_empty` ends the wait in the flush | `full_queue` and `close_held` fail on c5a4050 (30 and 4,089 cycles) and pass (0) | closed |
| Best pixel in each place of a word | Bench run `twice` also plays eight one-column B-scans whose best pixel is in place 0 to 7 of its eight-pixel word in turn, so that a seed at any other pixel changes every U of the column (Verification, Runs); no RTL changed | `band_cropper.v` with `quality23` declared `[2:1]` (line 237) passes the twelve runs of a864b3b and fails `twice` now (B-scan 3, every U two turns lower); the same fault on `quality01` and `quality45` also fails only `twice`, and on `quality67` `workload` and `close_held` already failed (runs/source_checks.rst, Best pixel in each place of a word) | closed |
| SLVT share in `make signoff` | `make signoff` runs the floorplan check on the final database, `vt_mix` included, and its bad cases | 2,064 of 120,369 cells SLVT (1.7%) in the final database, taps and fill left out; 62 cells RVT | closed |
| `scan_enable` budget | The shift mode has no case analysis; `scan_enable` has the 4.5 ns budget, minimum 0, against `core_clk` and `ring_clk`, and the hold stage sees it on both clocks | sign-off in the shift mode: worst setup from `scan_enable` +273.7 ps at SS (its feedthrough to `scan_out[7]` under the 10 ns crossing bound), and no hold miss from it at any corner | closed |
| Macro hold margin | `set_timing_derate -early 1.10 -cell_check` on the macros, so their 50 ps hold check reads 55 ps | hold at FF +6.0 ps in both modes; hold repair on macro inputs 2,084 buffers (release 1.1: 1,817) | closed |
| North pins | The pins stage sets `core_clk`, `core_reset_n`, `ring_clk` and `ring_reset_n` where release 1.0's abstract has them; on route-12 `place_pins` had moved them 0.384 um | the abstract equals release 1.1's and 1.0's byte for byte; the integration check passes | closed |
| Clock slew of split leaves | A split group of a leaf ends where its next sink lies more than 30 um along the leaf's longer axis; route-12 read 62.8 ps at TT on one pin | sign-off's clocks check: 44.6 ps at TT | closed |
| Scan inputs' hold | The hold stage repairs the `scan_in` paths, a port buffer and one long wire each, to 20 ps over its 15 ps margin; route-13 lost 21.5 ps on `scan_in[2]` from that stage's estimate to its routed wires, where no swap could slow it, and missed by 3.1 ps | sign-off's slack check: hold +6.0 ps at FF in both modes (route-13: -3.1 ps in shift) | closed |
| Sign-off's rtl check | Listed in `signoff/pending` (tool): it fails route-13's and route-14's final netlists, which ABC's cec proves equal register by register to route-12's, which it passes; `make rtl-inputs` stands in, with its bad case | runs/route_12.rst, The rtl check | open (tool) |
| Floorplan stage bound | The stage stops above 56.5% of the fixed core, the floorplan check's bound, instead of 56.06%; the repaired RTL fills 56.3% | floorplan check `utilization` | see Open items |

Open items:

- Sign-off's rtl check (pending, tool): on route-13's and route-14's final
  netlists it reports 1,315 of 19,614 registers' next states as differing
  from the RTL, with 128 registers of the RTL and 111 of the netlist without
  a partner. `scripts/netlist_cec.py` (ABC's cec, cut at the flip-flops,
  clock gates and macros, matched by instance name) proves both netlists
  equal to route-12's final netlist, which the check passes on the same RTL
  and synthesis netlist, and the check gives the same lines when run alone.
  The stand-in, `make rtl-inputs`, holds only while the RTL and synthesis
  stay as they are; after any change to either, the rtl check must pass
  again. Why its register matching differs between the layouts was not
  read.
- Hold at FF is +6.0 ps, on `ascan_data[20]` to
  `u_kasai_front/u_ascan_input.input_data[20]`, a port input whose budget
  counts from the reference register that the constraints pick; the ECO
  stage read +7.1 ps on its own extraction.
- Route-14 was not rebuilt from a clean checkout: its stages up to the scan
  flops' stitching are route-13's, and route-13's synthesis and floorplan
  are route-12's, whose inputs have not changed since (runs/route_12.rst).
- Hold repair on register and scan paths is 5,168 buffers (3,471 and 1,697)
  against the target of at most 2,405 that release 1.1 set (release 1.1:
  5,191); not judged by sign-off.
- The repaired RTL fills the fixed core to 56.3% at the start against the
  56% that sized it at the freeze (synthesis 15,249.4 um2 of cells against
  15,083.1); the floorplan check allows 0.5%.
- The unwrapper's cycle trace (`model/unwrap_trace.py`) models the new cache
  policy as slower on its own synthetic tiles, where the RTL is faster on
  the overflowing, queue and workload tiles; the two were not reconciled. A first tile of random phase
  and amplitude takes 12,108 cycles against 11,887 with the previous policy.
- The block has about 115,000 cells against the estimate of 50,000 (see
  Outline and RTL).
- Two of the three mutant survivors are caught only by unit tests, not by the
  top-level bench (runs/source_checks.rst).
- Timing and power at the SRAM macros are estimates, since their views are
  typical only.

## Targets and results

Figures come from run route-14 (runs/route_12.rst) and its sign-off
(report.json of `make signoff RECORD=--record`) and own checks, unless the
row names another run: the source checks, the bench, or the CI run named.
Timing is sign-off's, on wires extracted from the final database.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock setup at SS, 5% OCV, 28 ps uncertainty | 941 ps | met in both modes at every corner, worst +8.5 ps at SS in func; the flow's extraction read -57.0 ps before the ECO stage's 2,030 SLVT swaps | route-14, sign-off | met |
| Core clock hold at FF, 8 ps uncertainty | 0 ps | met in both modes at every corner, worst +6.0 ps at FF on `ascan_data[20]` to `u_kasai_front/u_ascan_input.input_data[20]`; 7,407 hold cells after the tree and 62 RVT swaps on the routed wires (-5.4 ps before them on the flow's extraction); the scan inputs' paths repaired to 20 ps over the hold stage's margin (route-13: -3.1 ps in shift on `scan_in[2]`); the macros' hold checks carry the 10% margin (55 ps) | route-14, sign-off | met |
| Ring clock, asynchronous, 300 ps setup uncertainty | 10 ns | met in both modes at every corner | route-14, sign-off | met |
| Modes func and shift, port budgets (376 ps west, 470 ps east, 4.5 ns south and every port in shift) | locked limits | sdc, constrained and exceptions pass; `scan_enable` is timed in shift against both clocks: worst setup from `scan_enable` +272.8 ps at SS (its feedthrough to `scan_out[7]` under the 10 ns crossing bound), and no hold miss from it at any corner | route-14, sign-off | met |
| Outline | 1 : 1.5, 56% start | die 181.12 x 270.54 um (49,000 um2), core 178.96 x 268.38 um, fixed at the freeze; 56.3% at the start with the repaired RTL, 61.2% placed | route-14, `make check-floorplan` | met within the check's 0.5% |
| Pins | input west, output east, ring and scan south, clocks north | 157 pins, 0 misplaced; the abstract equals release 1.0's and 1.1's | route-14, `make check-floorplan integration-check` | met |
| Layers | signals M1 to M7, M8 and M9 power | signal wires on M2 to M7 (121,268 of 121,269 signal nets routed; the one left is a TIELO output without a load), none above M7; supply on M1, M2, M3, M5, M6, M8, M9 | route-14, `make check-floorplan` | met |
| SLVT share | at most 25% of cells | 2,064 of 120,369 cells SLVT (1.7%) in the final database, taps and fill left out; 62 cells RVT | route-14, `make check-floorplan` in `make signoff` | met |
| Static IR drop | 2% per rail | VDD 0.68%, VSS 0.73% at the workload's power (66.8 mW), worst at tile bank 0's macro, fed over the M9 block pins | route-14, sign-off | met |
| Core clock insertion at SS | at most 360 ps (release 1.1's target) | 335.0 ps (217.0 ps at FF); `ring_clk` 307.4 ps (203.9 ps) | route-14, sign-off | met |
| Clock network power at the workload | at most 8.0 mW (release 1.1's target) | 7.63 mW; total 66.83 mW (registers 11.08, combinational 5.12) | route-14, sign-off | met |
| Kasai input rate | 2 samples a cycle | 2.0 | bench workload | met |
| Unwrapper rate | at most 3.5 cycles a pixel, 14,336 cycles a tile | 2.97 on the workload (port measure, an upper bound); 13,582 busy cycles on the tile whose queue overflows, 13,713 at the ports | bench workload and `full_queue`; runs/unwrap_rate.rst | met |
| Histogram file | report area and loop slack at SS | 4,162 cells (714 registers), 608.7 um2; loop slack +281.5 ps, worst slack into the file +262.1 ps, on the final database with extracted wires | route-14, `make hist-report` | reported |
| Scan | eight chains, 0 to 6 on core_clk, 7 on ring_clk | 2,453 to 2,454 flops a chain on core_clk, 2,445 on ring_clk; shift simulation passes on all eight in the final netlist, and fails as required on a broken chain | route-14, `make scan-shift` | met |
| Four-state reset | no control output unknown after reset | passes on the RTL and on its multiplexer form (474 register slices, 59 clock gates), and fails as required on the two bad cases | `make reset-xcheck` | met |
| Clock skew (own limit, 10% of the period) | 94.1 ps | register to register 54.7 ps at SS, 48.7 ps at FF; port registers within 19.9 ps of the mean at SS; hold repair 7,407 buffers (540.0 um2): register to register 3,471, scan 1,697, port inputs 155, macro inputs 2,084 | route-14, `make clock-report` | met |
| Clock tree at sign-off: port registers within 5% of the period of the mean, clock-pin slew at TT | 47.05 ps, 60 ps | clocks passes, 16 of 16 items, both modes: worst port register 18.1 ps from the mean at SS, 0 of 241 over; worst clock-pin slew 44.6 ps at TT, 0 of 19,620 pins over (route-12: 62.8 ps on one pin) | route-14, sign-off | met |
| Routing | no overflow, no DRC | global route without overflow, 1,182,642 um; detailed route 0 violations (46 minutes at twelve threads, peak 42.4 GB), 939,237 um, 1,335,324 vias; sign-off routing, drc and lvs pass on the final database and its GDS | route-14 | met |
| Bench, coverage, mutants | sign-off bars | pass, 12 bench runs; lines 99.7%, branches 99.1%; 3 mutant survivors: one proved equivalent where it is read, two not equivalent at their module and caught only by unit tests (runs/source_checks.rst, `make mutant-proofs` passes); the same with the new `twice` | route-14, source checks; source checks with the new `twice` | met, survivors listed |
| Netlist checks | structure, equiv, rtl, crossings, gatesim | structure, equiv (19,620 of 19,620 registers proved against the synthesis netlist), crossings and gatesim pass on the final netlist; rtl's registers item fails and is pending (tool), with `make rtl-inputs` standing in (see State) | route-14 | open (tool) |
| Cells | about 50,000 (estimate) | 115,111 at synthesis, 120,369 placed without taps and fill | route-14 | see Outline and RTL |
| Hand-off views | LEF, Liberty at SS and FF, netlist, SPEF, SDC by mode | built from the final database and committed (0e37c52); sign-off's rebuilt check passes; the integration check passes and fails as required on its broken views (doc/integration.rst) | route-14, `make views integration-check` | met |
| CI | 20 minutes | `.ci/run` on a clean clone of commit a068fb8 with an empty HOME passed in 14.7 minutes beside route-14's sign-off; on 9d3465f in 9.7 minutes beside one sign-off check | `.ci/run` on clean clones of a068fb8 and 9d3465f | met: 14.7 minutes on a068fb8 |
| Sign-off | SIGNOFF PASS | `make signoff RECORD=--record` at commit a068fb8: SIGNOFF OPEN, 28 checks passed, rtl open on its pending row (tool); the own checks passed in the same run and each failed on its bad input; runs/signoff.csv is this run's record. Route-13: SIGNOFF FAIL on slack (hold -3.1 ps) and rtl | route-14 | open (tool) |

## Releases

**Release 1.1** is commit 095ff82, the commit that adds its record,
runs/release_1_1.rst; the repository keeps no tags. It keeps release 1.0's
RTL (commit c5a4050), outline, macro places, pins, constraints and locked
limits, and has new clock trees: `core_clk` reaches its registers 328.3 ps
after the pin at SS (1.0: 479.7 ps), at 7.55 mW of clock power (10.56 mW).
Its build is run eco-11, and `make signoff RECORD=--record` and `signoff run
--release` on it printed SIGNOFF PASS. Its views are kept unchanged in
`views/release_1_1`. Release 1.1 is rebuilt by `git checkout 095ff82` and
`make signoff` from an empty `build/` at the default of twelve threads; a
clean build of its views' commit, cf427ae, gave eco-11's databases and views
byte for byte (runs/release_1_1.rst, Clean rebuild). Its figures against
release 1.0 are in runs/release_1_1.rst.

**Release 1.0** is commit c9782a0. Its RTL, flow, constraints and sign-off
configuration are those of commit fe596b1, and its views those of commit
cef0dee, kept unchanged in `views/release_1_0`. `signoff run --release` on
route-8's build printed SIGNOFF PASS with 30 checks passed
(runs/release_1_0.rst). It is rebuilt by `git checkout c9782a0` and `make
signoff THREADS=12` from an empty `build/`, since that commit's Makefile
defaults to eight threads.

## Outline and RTL

The outline was fixed at the RTL freeze, commit c5a4050, whose synthesis had
113,878 cells and 15,083 um2 of standard cells beside 11,814 um2 of macros,
with `HIST_BINS` at 32. At 56% starting utilization and a core 1.5 times as
tall as wide, the die is 181.116 um wide and 270.540 um tall (49,000 um2),
and the core, 1.08 um inside it, is 178.956 by 268.380 um (48,028 um2). The
outline stands as goals in `signoff/doppler_engine.toml`. Since the freeze
the RTL has changed only for the repairs of runs/rtl_repairs.rst, each with a
bench case that fails on c5a4050. Their synthesis has 115,111 cells and
15,249 um2 of standard cells, 56.3% of the fixed core at the start.

The size is about 115,000 cells at synthesis against the estimate of 50,000:
the unwrapper (about 49,600 cells, its queue chains, write ring and word cache
in flip-flops), the control unit with four copies of the 904-bit register set
(28,200) and the front end (17,200). `HIST_BINS` is 32, the value within 32 to
64 that comes nearest the estimate.

## Layout of the repository

| Path | Contents |
|---|---|
| rtl/ | the RTL, one module a file; `doppler_engine.v` is the top |
| tb/ | the top-level testbench and the whole-word models of the two SRAM macros |
| model/ | the bit-exact reference model, the test-case generator and the unwrapper's cycle trace |
| tests/cases/ | test cases written by `model/make_cases.py`, and a bad floorplan for the floorplan check |
| doc/ | the specification, interface, microarchitecture, floorplan and verification documents, and the design review |
| flow/ | synthesis settings, constraints by mode, and the Tcl stages from floorplan to GDS and the hand-off views |
| scripts/ | the project's own checks: floorplan and scan targets, scan shift, four-state reset, clock tree, the trial top for the views, the mutant proofs, the stand-in for the rtl check; and `netlist_cec.py`, which compares two final netlists register by register with ABC's cec |
| views/ | the committed LEF abstract and Liberty timing models, generated by `make views`, and those of releases 1.0 and 1.1 |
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
| `make synth`, `make floorplan`, `make global`, `make place`, `make cts`, `make stitch`, `make hold`, `make route`, `make gds`, `make views` | the flow stages; each saves a database under `build/flow/` and restarts from the stage before it; `make route` ends with an ECO stage on the routed database's own extraction that moves no wire: cells of setup paths within 5 ps of failing go to SLVT, cells of hold paths within 7 ps of failing go to RVT (the launching register and the data cells), and a fresh session applies the list |
| `make signoff` | the flow to GDS and the views, `signoff run` on the result, then the project's own checks, the floorplan check on the final database among them (`RECORD=--record` renews runs/signoff.csv) |
| `make check-floorplan`, `make scan-shift`, `make reset-xcheck`, `make clock-report`, `make integration-check`, `make mutant-proofs`, `make rtl-inputs` | the project's own checks, each with a `-bad` target that shows it failing on a bad input; `make rtl-inputs` stands in for sign-off's rtl check while that check is pending (tool) |
| `make hist-report` | the histogram register file's cell area and the worst setup slack of its accumulate loop at SS |
| `python3 model/make_cases.py` | regenerates `tests/cases/` |
| `python3 model/unwrap_trace.py` | regenerates `doc/unwrap_trace.txt` |

`build/` is a scratch folder and is not committed.
