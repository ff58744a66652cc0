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

![routed layout](runs/layout_route_11.png)

The picture is the final database of run route-11 (runs/route_11.rst), supply
nets hidden. Release 1.1's build has route-11's cells and wires, since its ECO
stage only swaps flavors, and its own picture equals this one byte for byte.
It shows the line and delay buffers on the west edge, tile-bank pair 1 and
pair 0 in two columns with a channel between the upper and lower bank of
each, the queue on the east edge, and the wires between them (M3 and M5
carry most of it). Release 1.0's layout is runs/layout.png (run route-8).

**State: signed off and released as 1.1.** Release 1.1 keeps release 1.0's
RTL (commit c5a4050), outline, macro places, pins, constraints and locked
limits, and has new clock trees: `core_clk` reaches its registers 328.3 ps
after the pin at SS (1.0: 479.7 ps), at 7.55 mW of clock power (10.56 mW).
Its build is run eco-11: route-11's databases up to the routed one (a clean
build at twelve threads) and the ECO stage of commit 445eb42.
`make signoff RECORD=--record` on that build printed SIGNOFF PASS (29 checks
passed): every check passes in both modes at every corner, with setup
+7.7 ps at SS and hold +7.1 ps at FF, and runs/signoff.csv is that run's
record (commit bd6abad). `signoff run --release` on the same build printed
SIGNOFF PASS with 30 checks passed and every recorded figure equal to
runs/signoff.csv. The project's own checks pass on the same final netlist
and database, and each is seen to fail on its bad input. The committed views
are eco-11's (commit cf427ae). The record of the release is
runs/release_1_1.rst. One target of the release stays open: hold repair on
register and scan paths (5,191 buffers against at most 2,405; see Release 1.1).

**Release 1.1** is commit 095ff82, the commit that adds its record,
runs/release_1_1.rst; the repository keeps no tags. Against commit cf427ae,
whose views it carries, commits bd6abad and 095ff82 change only documents and
the sign-off record. Release 1.1 is rebuilt by `make signoff` from an empty `build/` at
the default of twelve threads. A clean build of commit cf427ae at twelve
threads gave eco-11's routed and final databases, final netlist, abstract and
both timing models byte for byte, and a stream without a difference in
`strmcmp` (runs/release_1_1.rst, Clean rebuild).

**Release 1.0** is commit c9782a0. Its RTL, flow, constraints
and sign-off configuration are those of commit fe596b1, and its views those
of commit cef0dee, kept unchanged in `views/release_1_0`. `signoff run
--release` on route-8's build, from a checkout of commit 34c14e0, printed
SIGNOFF PASS with 30 checks passed, the outline goals met and every recorded
figure equal to runs/signoff.csv as it stood then (runs/release_1_0.rst).
Commit c9782a0 adds only documents to 34c14e0. Release 1.0 is rebuilt by
`git checkout c9782a0` and `make signoff THREADS=12` from an empty `build/`;
that commit's Makefile defaults to eight threads, while the release was built
at twelve. The figures of the table under Targets and results are release
1.0's; release 1.1's are in the table under Release 1.1.

The flow repeats exactly only at a fixed thread count, so the Makefile's
default, `THREADS ?= 12`, is the count that the releases are built at.

Open items, none of them judged by sign-off:

- Hold repair on register and scan paths, a target of release 1.1, is 5,191
  buffers against at most 2,405 (see Release 1.1).
- Hold cells on the output net of some port registers cost the `vel_*`
  outputs setup: 31.9 ps on release 1.1's models at SS (1.0: 122.4 ps), and
  76.5 ps on `vel_mask[0]` with the block's constraints, within the budget;
  on `vel_mask[0]` two hold cells that serve a scan link stand on the
  register's output net ahead of the port, since the hold stage does not
  keep its cells off a net that also drives a port (runs/release_1_1.rst).
- The block has about 114,000 cells against the estimate of 50,000 (see below).
- Two of the three mutant survivors are caught only by unit tests, not by the
  top-level bench (runs/source_checks.rst).
- Timing and power at the SRAM macros are estimates, since their views are
  typical only.

## Release 1.1

Release 1.1 keeps the RTL, outline, macro places, pins, constraints and
locked limits of 1.0, and rebuilds the clock trees for a shorter insertion
delay at lower power. The RTL, the testbench and its cases equal their locked
copies. The work:

- the reading of 1.0's tree, run clock-reading-1.0 (runs/clock_reading_1_0.rst,
  `make clock-reading`);
- the new tree, chosen at the tree stage on 1.0's placed database, run
  tree-1.1 (runs/tree_1_1.rst), in the flow since commit 5b32689;
- hold repair with the kit's HB2xp67 at a 15 ps margin, commit 6ba3d8f;
- run route-9 (runs/route_9.rst), the new flow's stages on 1.0's placed
  database up to global route, and a detailed route of a first hold variant;
- run route-10 (runs/route_10.rst): `make signoff RECORD=--record` from a
  clean checkout of commit b51b817 at twelve threads, with SIGNOFF PASS (29
  checks passed); its static drop rose above 1.0's, where clock cells stood at
  row ends beside the macros, and its worst hold slack read 4.5 ps;
- the tree stage keeps every tree buffer and clock gate at least 6 um from
  the ends of its row, and the routed ECO's hold margin is 7 ps, commit
  fcbf2a7;
- run route-11 (runs/route_11.rst): `make signoff RECORD=--record` at twelve
  threads on the flow of commit fcbf2a7 (started on a clean checkout of
  a2db7e7 and moved to fcbf2a7 before the tree stage, whose inputs alone
  differ), 3 hours 15 minutes to GDS, with SIGNOFF PASS (29 checks passed),
  but hold +3.3 ps at FF on one scan link, since its ECO had read the
  parasitics once for two corners and timed the fast corner without wires;
- the ECO stage reads its parasitics once for each corner, commit 445eb42;
- run eco-11, the release build (runs/release_1_1.rst): that ECO stage and
  the stages after it on route-11's routed database, its views (commit
  cf427ae), `make signoff RECORD=--record` (commit bd6abad) and `signoff run
  --release`, each with SIGNOFF PASS.

Figures of 1.1 are eco-11's sign-off (report.json) and own checks. Eco-11
has route-11's cells and wires, so the figures that the ECO's flavor swaps
do not move (clock arrival, drop, skew, wire length) equal route-11's.

| Figure | 1.0 (route-8, commit fe596b1) | Target | 1.1 (eco-11, flow 445eb42) | Run | State |
|---|---|---|---|---|---|
| `core_clk` mean clock arrival at SS | 479.7 ps | at most 360 ps | 328.3 ps (212.5 ps at FF) | eco-11, sign-off | met |
| `ring_clk` mean clock arrival at SS | 352.1 ps | not above 1.0 | 290.1 ps (192.7 ps at FF) | eco-11, sign-off | met |
| Clock network power at the workload | 10.56 mW | at most 8.0 mW | 7.55 mW | eco-11, sign-off | met |
| Total power at the workload | 70.35 mW | below 1.0 | 67.09 mW (logic 24.09 mW: clock 7.55, registers 11.20, combinational 5.33) | eco-11, sign-off | met |
| Hold repair on register and scan paths | 4,811 buffers (3,423 and 1,388) | at most 2,405 | 5,191 buffers (3,425 and 1,766), 52 RVT swaps | eco-11, `make clock-report` | open after three attempts: set by the 15 ps margin that the step to routed wires asks for, not by the tree; best 3,944 with HB4xp67 at 40 ps of setup (runs/route_9.rst) |
| Hold repair in all | 9,372 buffers (683.2 um2) and 578 RVT swaps | below 1.0 | 7,151 cells (521.3 um2) and 62 RVT swaps | eco-11, `make clock-report`, ECO stage | met |
| SLVT cells | 3,753 | not above 1.0 | 2,910 (2.4% of 119,089) | eco-11, `make check-floorplan` | met |
| Static IR drop, func at TT | VDD 0.73%, VSS 0.91% | not above 1.0 | VDD 0.68%, VSS 0.73% (route-10: 1.12%, 1.03%) | eco-11, sign-off | met |
| Port registers from the mean, SS | 33.8 ps | at most 47.05 ps | 22.2 ps | eco-11, sign-off | held |
| Clock-pin slew at TT | 50.3 ps | at most 60 ps | 49.8 ps | eco-11, sign-off | held |
| Register skew, SS / FF | 69.7 / 49.4 ps | at most 94.1 ps | 63.0 / 56.8 ps | eco-11, `make clock-report` | held |
| Setup margin on sign-off's extraction | +6.0 ps | at least 5 ps | +7.7 ps at SS, func | eco-11, sign-off | held |
| Hold margin on sign-off's extraction | +5.2 ps | at least 5 ps | +7.1 ps at FF, func and shift (route-11: +3.3 ps) | eco-11, sign-off | held |
| Routing, DRC, LVS | clean | clean | clean, 0 violations, 920,977 um | eco-11 (route-11's wires), sign-off | held |
| Layers | signals M1 to M7 | M1 to M7 | signal wires on M2 to M7, none above M7 | eco-11, `make check-floorplan` | held |
| Histogram file | 4,070 cells, 601.9 um2, +263.7 ps | reported | 4,091 cells (714 registers), 603.5 um2, +260.9 ps | eco-11, `make hist-report` | reported |
| Scan | eight chains, shift passes | eight chains | 2,440 to 2,445 flops a chain, shift passes on all eight in the final netlist | eco-11, `make scan-shift` | held |
| Hand-off views | LEF, Liberty at SS and FF | 1.0's outline, pins and supply pins | the LEF equals 1.0's byte for byte; both models new; the integration check passes and fails on its broken views | eco-11, `make views integration-check` | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | `--record`: SIGNOFF PASS, 29 passed; `--release`: SIGNOFF PASS, 30 passed, goals and record passing | eco-11 | signed off, released |

The views of 1.1 keep 1.0's abstract byte for byte, and the integration
check passes on them. They move the clock interface: at 1.0's insertion the
A-scan inputs and `vel_ready` read -72.1 and -62.3 ps of setup at SS, and the
ring outputs -5.4 ps of hold at FF, so a top must rebalance to them
(doc/integration.rst, Change of the clock interface from release 1.0).

The block is flat, so sign-off's own timing is its flat timing.

## Targets and results

Figures come from run route-8 (the release build of commit fe596b1 from a
clean checkout, RTL c5a4050) and its sign-off and own checks, unless the row
names another run: place-2 (placement of commit c5a4050), the source checks,
or the CI run named. Timing at placement uses ideal clocks and estimated wire
parasitics; route-8's timing is sign-off's, on wires extracted from the final
database.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock setup at SS, 5% OCV, 28 ps uncertainty | 941 ps | WNS +2.6 ps, TNS 0 after setup repair in LVT (-61.6 ps on 272 endpoints before repair), ideal clocks | place-2 | met at placement |
| Core clock setup, routed and extracted | 941 ps | met in both modes at every corner, worst +6.0 ps at SS in func (`u_unwrapper/t_found[1]` to `u_cache.victim_line1[3]`); the flow's extraction reads -55.7 ps (TNS -12,967 ps) before the ECO stage's 3,753 SLVT swaps | route-8, `signoff run` | met |
| Core clock hold at FF, 8 ps uncertainty | 0 ps | met in both modes at every corner, worst +5.2 ps at FF in func; 9,372 hold buffers after the tree, and 578 RVT swaps on the routed wires (-6.4 ps before them on the flow's extraction) | route-8, `signoff run` | met |
| Ring clock, asynchronous, 300 ps setup uncertainty | 10 ns | met in both modes at every corner; sign-off's setup and hold figures above cover both clocks | route-8, `signoff run` | met |
| Modes func and shift, port budgets (376 ps west, 470 ps east, 4.5 ns south) | locked limits | `--early`: sdc, constrained, exceptions and taps pass | ci | met before routing |
| Outline | 1 : 1.5, 56% start | die 181.12 x 270.54 um (49,000 um2), core 178.96 x 268.38 um, 1.500, 56.0% at start, 59.1% placed | place-2 | met |
| Pins | input west, output east, ring and scan south, clocks north | 157 pins, 0 misplaced | place-2 | met |
| Layers | signals M1 to M7, M8 and M9 power | signal wires on M2 to M7 only (123,285 of 123,286 signal nets routed, none above M7), supply on M1, M2, M3, M5, M6, M8, M9 | route-8, `make check-floorplan` | met |
| SLVT share | at most 25% of cells | 3.1% (3,753 of 122,982 cells in the final database, taps and fill left out); 578 cells RVT | route-8, `make check-floorplan` | met |
| Static IR drop | 2% per rail | VDD 0.73%, VSS 0.91% at the workload's power (70.4 mW), fed over the M9 block pins | route-8, `signoff run` | met |
| Kasai input rate | 2 samples a cycle | 2.0 | bench workload | met |
| Unwrapper rate | at most 3.5 cycles a pixel | 3.24 (port measure, an upper bound) | bench workload | met |
| Histogram file | report area and loop slack at SS | 4,070 cells (714 registers), 601.9 um2; loop slack +263.7 ps on the final database with extracted wires | route-8, `make hist-report` | reported |
| Scan | eight chains, 0 to 6 on core_clk, 7 on ring_clk | 2,440 to 2,445 flops a chain; shift simulation passes on all eight in the final netlist, and fails as required on a broken chain | route-8, `make scan-shift` | met |
| Four-state reset | no control output unknown after reset | passes on the RTL and on its multiplexer form: no control output, reset register or clock-gate enable unknown after 100 ns of reset; fails as required on the two bad cases | `make reset-xcheck` | met |
| Clock skew (own limit, 10% of the period) | 94.1 ps | register to register 69.7 ps at SS, 49.4 ps at FF; insertion 476.6 to 546.3 ps at SS; port registers within 33.8 ps of the mean at SS, 15.7 ps at FF; 18 clock pins over 60 ps of slew at SS (worst 64.9 ps), which no limit judges at that corner (sign-off's TT limit passes); 9,372 hold buffers, 683.2 um2 | route-8, `make clock-report` | met |
| Clock tree at sign-off: port registers within 5% of the period of the mean, clock-pin slew at TT | 47.05 ps, 60 ps | clocks passes, 16 of 16 items, both modes: worst port register 33.8 ps from the mean at SS, 20.8 ps at TT, 15.0 ps at FF, 0 of 239 over; worst clock-pin slew 50.3 ps at TT, 0 of 19,530 pins over | route-8, `signoff run` | met |
| Routing | no overflow, no DRC | global route without overflow, 1,173,742 um; detailed route 0 violations after 6 iterations (90 minutes at twelve threads, peak 43.6 GB), 929,197 um, 1,349,897 vias; sign-off routing, drc and lvs pass on the final database and its GDS | route-8 | met |
| Bench, coverage, mutants | sign-off bars | pass; lines 99.7%, branches 99.1%; 3 mutant survivors: one proved equivalent where it is read, two not equivalent at their module and caught only by unit tests (runs/source_checks.rst, `make mutant-proofs` passes) | route-8, source checks | met, survivors listed |
| Netlist checks | structure, equiv, rtl, crossings, gatesim | pass on the final netlist | route-8 | met |
| Cells | about 50,000 (estimate) | 113,878 at synthesis | place-2 | see below |
| Hand-off views | LEF, Liberty at SS and FF, netlist, SPEF, SDC by mode | built from the final database and committed (cef0dee), and kept in views/release_1_0 since release 1.1's views (eco-11's, commit cf427ae) took their place in views/; sign-off's rebuilt check passes; the trial top places the block, joins its supply and meets every port budget at SS and FF (worst hold slack 27.9 ps, ring outputs at FF), and fails as required on the broken view (doc/integration.rst) | route-8, `make views integration-check` | met |
| CI | 20 minutes | on a clean clone with an empty HOME, alone on the machine: synthesis 6.7 minutes (one yosys run; a parallel make had run it twice, runs/ci_e745176.rst), floorplan to global placement 5.7 minutes without the timing-driven passes, the floorplan check and `--early` after it, beside the source checks (mutants 5.5 minutes) | ci-e745176 | `.ci/run` on a clean checkout of commit e745176 passed in 15.0 minutes (898 s); commit c9782a0 took 1,284 s | met |
| Sign-off | SIGNOFF PASS | `signoff run signoff/doppler_engine.toml -D flow=build/flow --record` on the release build (59 minutes): SIGNOFF PASS, 29 checks passed, frozen, antenna, levels, faults and record not applicable (record wrote runs/signoff.csv, which release 1.1's record has since replaced); `signoff/pending` is empty; with `--release` on the same build (48 minutes): SIGNOFF PASS, 30 checks passed, goals and record passing | route-8, release 1.0 | signed off, released |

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
| `make synth`, `make floorplan`, `make global`, `make place`, `make cts`, `make stitch`, `make hold`, `make route`, `make gds`, `make views` | the flow stages; each saves a database under `build/flow/` and restarts from the stage before it; `make route` ends with an ECO stage on the routed database's own extraction that moves no wire: cells of setup paths within 5 ps of failing go to SLVT, cells of hold paths within 7 ps of failing go to RVT (the launching register and the data cells), and a fresh session applies the list |
| `make signoff` | the flow to GDS and the views, `signoff run` on the result, then the project's own checks (`RECORD=--record` renews runs/signoff.csv) |
| `make scan-shift`, `make reset-xcheck`, `make clock-report`, `make integration-check`, `make mutant-proofs` | the project's own checks, each with a `-bad` target that shows it failing on a bad input |
| `make hist-report` | the histogram register file's cell area and the worst setup slack of its accumulate loop at SS |
| `python3 model/make_cases.py` | regenerates `tests/cases/` |
| `python3 model/unwrap_trace.py` | regenerates `doc/unwrap_trace.txt` |

`build/` is a scratch folder and is not committed.
