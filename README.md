# Lanciano-DDC

Lanciano-DDC is a flat IHP SG13G2 block of the acquisition ASIC. It down-converts one ADC channel (two 12-bit samples per clock at 115 MHz) to 57.5 MS/s complex baseband, compares every 128-point spectrum of the result with a per-bin mask, and captures pre- and post-trigger IQ segments from a 4,096-sample history. Control packets arrive and segments leave on two AXI4-Stream ports on a second, asynchronous clock. It holds 15 of the kit's SRAM macros and about 42,000 standard cells.

![Layout of the base, make signoff of commit 8c4a7c3](runs/layout.png)

The base, ECO A (trigger persistence) and ECO A+B (round half to even at the decimator) are signed off at release 1.3, which reports a segment cut by a reset of clk_acq after its drain ended (link_reset_abort). `make signoff` from a clean checkout of commit 8c4a7c3 ended in SIGNOFF PASS for lanciano_ddc, lanciano_ddc_eco_a and lanciano_ddc_eco_ab, with power at 96.3, 96.5 and 96.5 mW and setup slack at slow of +0.631, +0.622 and +0.592 ns, and every own check passed on each database (`runs/16_link_reset_abort.rst`). The RTL change is in the segment port, the link and the capture; the block was laid out again within release 1.2's outline, pins and pin order. The flow now maps the window unit on its own in synthesis, and its post-route ECO upsizes drivers over capacitance on the extracted wiring, delays early gated clock branches and builds no sg13g2_buf_1; ECO A joins its new reset pins to reset tree nets with a load to spare.

## Targets and results

Every figure below comes from the one `make signoff` run of commit 8c4a7c3 (8 threads, fresh clone, empty `build/`), recorded in `runs/16_link_reset_abort.rst`. Timing and electrical figures are sign-off's, over the modes func and shift at slow, typical and fast. Release 1.2's figures are in `runs/15_power_recovery.rst`.

| Target | Specification | Base | ECO A | ECO A+B |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 29 checks | PASS, 30 checks | PASS, 30 checks |
| Power at the workload | at most 100.0 mW (goal) | 96.3 mW (release 1.2: 96.1) | 96.5 mW | 96.5 mW |
| Setup slack at slow | at least +0.10 ns (goal) | +0.631 ns | +0.622 ns | +0.592 ns |
| ADC samples per clock | 2 | 2.000 | 2.000 | 2.000 |
| Decision interval | at most N = 128 cycles | 128 | 128 | 128 |
| Trigger latency | at most 2N + 48 = 304 cycles | 167 | 167 | 167 |
| Bench, coverage, mutants | all pass; 90%; 26 of 30 and 14 of 20 | pass; 99.0% lines, 96.4% branches; 27 of 30 and 20 of 20 | pass, with the persistence run; 99.0%, 96.4%; 27 and 19 (90 proved unreachable) | pass, with the persistence and rounding runs; 99.0%, 96.4%; 27 and 19 (90 proved unreachable) |
| Standard cells | about 32,000 planned, corrected to 42,000 | 41,906 logic cells | 41,703 | 41,839 |
| Die area | 4,320,000 to 4,330,000 um2 | 4,326,751 um2 | same outline (frozen) | same outline (frozen) |
| Setup, every mode and corner | no violation | +0.631 ns (func, slow) | +0.622 ns | +0.592 ns |
| Hold, every mode and corner | no violation | +0.039 ns (fast) | +0.044 ns | +0.047 ns |
| Capacitance, slew, fanout | Liberty limits | none over; largest load 41.1 of 64 fF | none over; 41.9 of 64 fF | none over; 41.1 of 64 fF |
| Clock skew, clk at slow and fast | at most 0.87 ns | 0.548 and 0.181 ns | 0.535 and 0.173 ns | 0.532 and 0.171 ns |
| Mean insertion delay, clk at slow and fast | at most 4.35 ns | 3.56 and 1.34 ns | 3.56 and 1.34 ns | 3.56 and 1.34 ns |
| SRAM clock lead at slow and fast | 0.7 to 1.3 and 0.3 to 0.7 ns | 15 of 15: 0.87 to 1.27 and 0.32 to 0.48 ns | 15 of 15: 0.86 to 1.27 and 0.32 to 0.48 ns | 15 of 15: 0.85 to 1.26 and 0.31 to 0.47 ns |
| Delay cells at the SRAM inputs | at most 650 | 55 | 55 | 55 |
| Scan chains | 8, every flop shifts, clk chains within one flop | 8 of 8 (959 to 960) | 8 of 8 (961 to 962) | 8 of 8 (961 to 962) |
| Static IR drop at the strap landings | 3% per rail | 0.124% | 0.124% | 0.124% |
| Router markers, antennas | none | 0 and 0 | 0 and 0 | 0 and 0 |
| LVS, DRC (main rules) | clean | pass, pass | pass, pass | pass, pass |
| DRC with the kit's extra rules (`make drc-extra-*`) | clean | pass, 862 rules, 6,514 s (on the same layout from the run of eece013) | not run | not run |
| Equivalence with the (patched, resynthesized) RTL's netlist | proved | pass | pass | pass |
| Frozen against the database before | ports, pins, pin order, outline, clock tree, TopMetal1 and TopVia1 of the grid; no cell moved | | pass | pass, against ECO A |
| ECO cells added, moved | at most 150, 300 | | 91 and 0 (sign-off's count; the script counts 102) | 111 and 0 (sign-off's count; the script counts 123, with 107 rounding cells) |

Short excerpts of each database's worst paths, loads, slews, skew and leads are in `runs/16_excerpts_base.txt`, `runs/16_excerpts_eco_a.txt` and `runs/16_excerpts_eco_ab.txt`, written by `flow/excerpts.py`.

## Release 1.3

Release 1.3 is commit 8c4a7c3. Its three databases are those that `make signoff` built from a clean checkout of that commit (8 threads, empty `build/`); the commits after it add records and documents only. It sets link_reset_abort whenever a reset of clk_acq loses a beat of a segment, in the drain, in the segment FIFO or in the port's output register, and keeps every target of release 1.2.

| Database | Written by make signoff to | Views (`make views`, `views-eco-a`, `views-eco-ab`) | Stepping | Sign-off | Power at the workload |
|---|---|---|---|---|---|
| base | `build/flow/6_final.odb`, `.gds`, `.def`, `.v` | `build/views/base` | first stepping | SIGNOFF PASS | 96.3 mW |
| ECO A | `build/eco_a/flow/6_final.*` | `build/views/eco_a` | first stepping, beside the base until the firmware accepts it | SIGNOFF PASS | 96.5 mW |
| ECO A+B | `build/eco_ab/flow/6_final.*` | `build/views/eco_ab` | B stepping only | SIGNOFF PASS | 96.5 mW |

Each views folder holds the GDS, the abstract LEF, the netlist without fillers, SPEF and a Liberty timing model at slow, typical and fast (each corner written in a session of its own), and the SDC of the modes func and shift; `doc/integration.rst` describes them with the pin order (`doc/pin_order.csv`), orientation, strap landings, clock insertion delays, power and steppings. The outline, the pins and their order are those of releases 1.1 and 1.2. The layout is new, and the clk insertion delay is longer than release 1.2's (3.56 ns at slow against 3.32), so a chip balanced to release 1.2 must take the new figures. `signoff/pending` holds no row. Sign-off's figures of all three databases are in `runs/signoff.csv`.

## Release 1.2

Release 1.2 is commit 2cc5186 and stays buildable from it. It recovered power to meet the 100 mW goal: `make signoff` from a clean checkout of that commit signed off the base, ECO A and ECO A+B at 96.1, 96.2 and 96.3 mW, with setup slack at slow of +0.418, +0.422 and +0.492 ns (`runs/15_power_recovery.rst`). Its RTL does not set link_reset_abort for beats that wait after the drain.

## Release 1.1

Release 1.1 is commit c3a968f and stays buildable from it. Its three databases, signed off at 112.4 mW at the workload, are those that `make signoff` built from a clean checkout of commit 1f2eafd. A second `make signoff` from a clean checkout of commit 70d78a1, which adds bench checks, built the same netlists and DEF for all three and ended in SIGNOFF PASS for each as well, with every own check passed (`runs/14_release_1_1.rst`).

Release 1.0 is commit af494f0. It delivered the base and ECO A databases of release 1.1, and ECO A+B with SIGNOFF OPEN on a tool row for the equivalence point that release 1.1 removes.

## Building and testing

The project needs the `signoff` command installed on the machine (version 1.6 or later), which judges every result, and the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, sby and Python 3 with NumPy and pytest.

    make model      # regenerate the reference model's test cases
    make bench      # the twelve bench runs with Verilator
    make place      # synthesis, scan, floorplan, macros, pins, grid, placement
    make gds        # clock tree, clock taps, routing, post-route ECO, fill and GDS
    make views      # hand-off views of the base in build/views/base (views-eco-a, views-eco-ab)
    make eco-a-src  # ECO A's patched sources in build/eco_a (eco-ab-src: A+B in build/eco_ab)
    make eco-a      # ECO A on the routed base (eco-ab: A+B on ECO A)
    make ci         # what CI runs
    make signoff    # everything: three databases, three sign-off runs with --record, every own check
    make drc-extra-base  # the kit's extra DRC rules on the base's GDS (drc-extra-eco-a, drc-extra-eco-ab)

`make signoff` builds every result from an empty `build/`. In the run of commit 8c4a7c3 on 8 threads, beside development runs of the ECO scripts, CI and an extra-rule DRC run that shared the machine, synthesis to the base's GDS took 2 hours 16 minutes, its sign-off run 21 minutes, ECO A 49 minutes and its sign-off run 33, ECO A+B 34 minutes and its sign-off run 26; the whole run took 4 hours 7 minutes (release 1.2's took 3 hours 5 minutes, release 1.1's 2 hours 16 minutes on a quieter machine). Each sign-off run and each database's own checks start as soon as their database is written. The kit's extra DRC rules are left out of these sign-off runs (`[decks] extra_rules = false` in `signoff/lanciano_ddc.decks.toml`), as a release run leaves them out for a design of over 10,000 cells. They take longer than the whole flow, so they run in `make drc-extra-base`, `drc-extra-eco-a` and `drc-extra-eco-ab` (`signoff/lanciano_ddc_drc.toml`), each on one GDS, by hand beside the later stages. The own checks run on each of the three databases, each check together with the bad input that it must reject:

| Target | What it checks | Bad input it must reject |
|---|---|---|
| `scan-flush` | a pattern shifts through all 8 chains of the final netlist (Verilator), each in exactly its length | chain 3 with one flop skipped |
| `reset-x` | no control output is unknown after reset (Icarus, four-state) | a FIFO write pointer without its reset |
| `check-floorplan-placed` | utilization at the floorplan (46% within 2 points), aspect, macros, keep-outs, pin sides, chains and their balance, routing layers | a macro turned toward the core edge; a floorplan with 2,000 extra flops |
| `own-checks` | skew and mean insertion delay of each clock at slow and fast, SRAM clock lead, delay cells at the SRAM inputs, logic cells against the planned 42,000 | a database with the SRAM clocks on the port net and one register behind eight buffers, and the plan's 32,000 cells |
| `check-power-sources` | the committed feed points of the drop analysis match the grid | |
| `check-pin-order` | the database keeps the pin order of `doc/pin_order.csv` | a copy with adc_data[3] and adc_data[4] swapped |
| `check-equiv-points` | every point that sign-off's equiv check left undecided is proved equal by ABC's SAT solver at 1,000,000 conflicts | a miter whose output differs |
| `prove-persistence` | ECO A's mutant 90 (the trigger's persistence copy loaded on every edge but the last of the frame) holds the same value at every decision slot as the design's copy, proved with sby on the ECO A and A+B sources | a shadow copy loaded at cadence 66 |

On an ECO database the same checks read its chain list, patched RTL and extraction; the bad inputs are the base's.

The block is flat, so flat timing across a hierarchy does not apply.

`.ci/run` is the test command. After the model's self-checks it runs two sides of `make ci` side by side: the function checks (`signoff run signoff/lanciano_ddc.toml --only lock,design,bench,coverage,mutants`, design, bench, coverage and mutants on the patched sources of ECO A and ECO A+B, and `make prove-persistence` with its bad input), and the flow through global placement and scan stitching with its own checks (an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply fails it), the floorplan and scan check `flow/check_floorplan.tcl` with the bad input it must reject, and `signoff run --early` on the placed database. It passed in a fresh clone with an empty HOME, on 4 threads beside the running `make signoff`, in 19 minutes 28 seconds at commit 8c4a7c3 (release 1.3); at release 1.2 it took 14 minutes 36 seconds (2cc5186). The goals are judged by `make signoff`, because the die area needs the layout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `flow/rtl.f` lists them |
| `tb/` | top-level testbench and its test plan |
| `model/` | bit-accurate reference model and the generator of `tests/cases/` |
| `constraints/` | SDC of the modes func and shift |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by the `Makefile`; the ECO scripts `eco_a.tcl` and `eco_b.tcl`, and `eco_b_reference.tcl`, which maps the A+B reference's rounding apart |
| `eco/` | the two functional ECOs as patches of RTL, model, specification and bench |
| `signoff/` | sign-off configurations of the base, ECO A and ECO A+B, the extra-rule DRC configuration, the locked limits and the open items |
| `doc/` | specification, interface specification, integration notes, pin order and design review |
| `runs/` | table of runs, the record of each run that decided something, and the sign-off figures (`signoff.csv`) |

## Open items

- The antenna deck with diodes counted more strictly has not been run.
- Sign-off still counts ECO A's mutant 90 as a survivor, since its own proof does not finish on the whole design; `make prove-persistence` proves it unreachable. The survivors 2, 18 and 21 (the twiddle and window clips, which no input reaches, and the clean flag four pairs early, which never changes a frame's eligibility) are the three of release 1.2; the window clip was numbered 17 there, and the draw numbers mutants anew with the RTL change. The clamp at 32,767 is unreachable and tested only in the model tests. The extra bench runs (persistence, rounding) count for coverage and mutants, but not at a release.
- link_reset_abort can also be set for a segment whose trailer left on seg_axis less than four clk cycles before rst_acq_n fell, since the count of trailers sent reaches clk through four flops. The specification states it.
- Sign-off's rtl check compares 2 of 24,331 points (u_window.product_imag[12] and [13]) by 20,000 random cycles rather than by proof; the equiv check, which binds, proves all of them.
- The design's goal.claimed in `design.json` is 41,827 cells, and this layout gives 41,906; sign-off does not judge the figure, and it was left as it is to keep the release's inputs unchanged.
- The post-route ECO's upsizing reads the violators from report_check_types' lines; a driver whose long name wraps the line is left to repair_design.
- The clock stage's global-route estimate of the gated branches differs from the extraction (a spread of 0.54 ns read at the stage, 1.013 ns of skew on the extracted routing of the layout of commit 9f3c3d2), so the gated branches are balanced in the post-route ECO, by delay cells at their gates.
- The flow's post-route summaries read the worst paths slower than sign-off (about 0.37 ns on the base: +0.266 ns against +0.631 ns); most of the gap came from the flow's own extraction in release 1.2, and the cause was not worked out. Sign-off's figure is the one that counts.
- The reset's fan-out carries sg13g2_buf_1 cells with slews of 0.24 to 0.58 ns at slow along its worst recovery path on the base, from placement's repair; a load added to it by an ECO costs its paths more than elsewhere.
- The clock stage runs on 4 threads: on 8 it stopped twice with "Invalid method" on a dbITerm right after pin access, for a cause not found.
- The RTL was not changed for power. Registers or SRAMs clocked on cycles whose data is not used were not searched for.
- The lock's cells = 64,000 is a ceiling at twice the requirements' estimate of 32,000, not the plan; the specification says so, and the plan's 42,000 is held by `own-checks`.
