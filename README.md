# Lanciano-DDC

Lanciano-DDC is a flat IHP SG13G2 block of the acquisition ASIC. It down-converts one ADC channel (two 12-bit samples per clock at 115 MHz) to 57.5 MS/s complex baseband, compares every 128-point spectrum of the result with a per-bin mask, and captures pre- and post-trigger IQ segments from a 4,096-sample history. Control packets arrive and segments leave on two AXI4-Stream ports on a second, asynchronous clock. It holds 15 of the kit's SRAM macros and about 42,000 standard cells.

![Layout of the base, make signoff of commit 6247279](runs/layout.png)

The base is signed off: `make signoff` from a clean checkout of commit 6247279 ended in SIGNOFF PASS for lanciano_ddc, and every own check passed on it (`runs/11_make_signoff_closure.rst`). ECO A (trigger persistence) is signed off as well: in the same run its database ended in SIGNOFF PASS, with 101 cells added and none moved, and every own check passed on it (`runs/12_eco_a.rst`). ECO A+B (round half to even at the decimator) is not signed off: its database passed every check of sign-off but equiv, which left one register's next state undecided, the window multiplier's `u_window.product_imag[12]`, because the check stops at 50,000 conflicts. ABC's SAT solver proves that point equal in 421,290 conflicts, and `make check-equiv-points` stands in for it. `signoff/pending` lists it as a tool row, and with that row a second sign-off run of the same database at commit 1967ba9 ends in SIGNOFF OPEN (`runs/13_eco_ab.rst`). The extra DRC rules were left out of all three runs (below).

## Targets and results

Every figure below comes from the one `make signoff` run of commit 6247279 (8 threads, fresh clone, empty `build/`): the base in `runs/11_make_signoff_closure.rst`, ECO A in `runs/12_eco_a.rst`, ECO A+B in `runs/13_eco_ab.rst`. Timing and electrical figures are sign-off's, over the modes func and shift at slow, typical and fast.

| Target | Specification | Base | ECO A | ECO A+B |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 29 checks | PASS, 30 checks | FAIL on equiv alone (29 passed); OPEN with the tool row (run of the same database at 1967ba9) |
| ADC samples per clock | 2 | 2.000 | 2.000 | 2.000 |
| Decision interval | at most N = 128 cycles | 128 | 128 | 128 |
| Trigger latency | at most 2N + 48 = 304 cycles | 167 | 167 | 167 |
| Bench, coverage, mutants | all pass; 90%; 26 of 30 and 14 of 20 | pass; 99.1% lines, 96.5% branches; 90% and 90% | pass, with the persistence run; 99.1%, 96.5%; 90% and 90% | pass, with the persistence and rounding runs; 99.1%, 96.5%; 90% and 90%; DC spur -157.4 dBFS rounded, -96.4 truncated |
| Standard cells | about 32,000 planned, corrected to 42,000 | 41,755 logic cells | 41,807 | 41,831 |
| Die area | 4,320,000 to 4,330,000 um2 | 4,326,751 um2 | same outline (frozen) | same outline (frozen) |
| Setup, every mode and corner | no violation | +0.341 ns (func, slow) | +0.335 ns | +0.315 ns |
| Hold, every mode and corner | no violation | +0.039 ns (fast) | +0.039 ns | +0.036 ns |
| Capacitance, slew, fanout | Liberty limits | none over; largest load 41.9 of 64 fF | none over; 44.5 of 64 fF | none over; 44.5 of 64 fF |
| Clock skew, clk at slow and fast | at most 0.87 ns | 0.631 and 0.231 ns | 0.622 and 0.229 ns | 0.625 and 0.228 ns |
| Mean insertion delay, clk at slow and fast | at most 4.35 ns | 3.49 and 1.33 ns | 3.50 and 1.33 ns | 3.49 and 1.33 ns |
| SRAM clock lead at slow and fast | 0.7 to 1.3 and 0.3 to 0.7 ns | 15 of 15: 0.84 to 1.09 and 0.33 to 0.42 ns | 15 of 15: 0.85 to 1.08 and 0.33 to 0.41 ns | 15 of 15: 0.84 to 1.08 and 0.33 to 0.41 ns |
| Delay cells at the SRAM inputs | at most 650 | 14 | 14 | 14 |
| Scan chains | 8, every flop shifts, clk chains within one flop | 8 of 8 (954 to 955) | 8 of 8 (956 to 957) | 8 of 8 (956 to 957) |
| Static IR drop at the strap landings | 3% per rail | 0.139% | 0.139% | 0.139% |
| Router markers, antennas | none | 0 and 0 | 0 and 0 | 0 and 0 |
| LVS, DRC (main rules) | clean | pass, pass | pass, pass | pass, pass |
| Equivalence with the (patched, resynthesized) RTL's netlist | proved | pass | pass | 1 register undecided at the check's 50,000 conflicts (tool row); proved equal by `make check-equiv-points` |
| Frozen against the database before | ports, pins, pin order, outline, clock tree, TopMetal1 and TopVia1 of the grid; no cell moved | | pass | pass, against ECO A |
| ECO cells added, moved | at most 150, 300 | | 101 and 0 (sign-off's count; 110 with antenna diodes) | 99 and 0 (sign-off's count; 100 with one antenna diode) |
| Power at the workload | | 112.4 mW | 112.4 mW | 112.5 mW |

The base's release run, `signoff run signoff/lanciano_ddc.toml --release` on the same database, also ended in SIGNOFF PASS (30 checks, the record compared with `runs/signoff.csv`). Short excerpts of each database's worst paths, loads, slews, skew and leads are in `runs/11_excerpts_base.txt`, `runs/12_excerpts_eco_a.txt` and `runs/13_excerpts_eco_ab.txt`, written by `flow/excerpts.py`.

## Release 1.0

Release 1.0 is commit af494f0, tagged `v1.0`. Its three databases are those that `make signoff` built from a clean checkout of commit 6247279; the commits after it add the equivalence-point check, the tool row, records and documents, and change no script, constraint, source or patch that a database is built from.

| Database | Written by make signoff to | Views (`make views`, `views-eco-a`, `views-eco-ab`) | Stepping | Sign-off |
|---|---|---|---|---|
| base | `build/flow/6_final.odb`, `.gds`, `.def`, `.v` | `build/views/base` | first stepping | SIGNOFF PASS (also with `--release`) |
| ECO A | `build/eco_a/flow/6_final.*` | `build/views/eco_a` | first stepping, beside the base until the firmware accepts it | SIGNOFF PASS |
| ECO A+B | `build/eco_ab/flow/6_final.*` | `build/views/eco_ab` | B stepping only | not signed off: SIGNOFF OPEN on one tool row |

Each views folder holds the GDS, the abstract LEF, the netlist without fillers, SPEF and a Liberty timing model at slow, typical and fast (each corner written in a session of its own), and the SDC of the modes func and shift; `doc/integration.rst` describes them with the pin order (`doc/pin_order.csv`), orientation, strap landings, clock insertion delays and steppings. Pending row left: `lanciano_ddc_eco_ab:equiv:registers` (tool). Sign-off's figures of all three databases are in `runs/signoff.csv`.

## Building and testing

The project needs the `signoff` command installed on the machine (version 1.6 or later), which judges every result, and the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy and pytest.

    make model      # regenerate the reference model's test cases
    make bench      # the twelve bench runs with Verilator
    make place      # synthesis, scan, floorplan, macros, pins, grid, placement
    make gds        # clock tree, clock taps, routing, post-route ECO, fill and GDS
    make views      # hand-off views of the base in build/views/base (views-eco-a, views-eco-ab)
    make eco-a-src  # ECO A's patched sources in build/eco_a (eco-ab-src: A+B in build/eco_ab)
    make eco-a      # ECO A on the routed base (eco-ab: A+B on ECO A)
    make ci         # what CI runs
    make signoff    # everything: three databases, three sign-off runs with --record, every own check

`make signoff` builds every result from an empty `build/`. In the run of commit 6247279 on 8 threads the base's GDS took 1 hour 58 minutes, its sign-off run 33 minutes, ECO A 71 minutes and its sign-off run 38 and ECO A+B 42 minutes and its sign-off run 31; the whole run took 4 hours 22 minutes; each sign-off run and each database's own checks start as soon as their database is written. The kit's extra DRC rules are left out of every sign-off run (`[decks] extra_rules = false`), as a release run leaves them out for a design of over 10,000 cells; they passed on the base of commit 32e2104 in 9,284 s and have not been run on the databases of 6247279. The own checks run on each of the three databases, each check together with the bad input that it must reject:

| Target | What it checks | Bad input it must reject |
|---|---|---|
| `scan-flush` | a pattern shifts through all 8 chains of the final netlist (Verilator), each in exactly its length | chain 3 with one flop skipped |
| `reset-x` | no control output is unknown after reset (Icarus, four-state) | a FIFO write pointer without its reset |
| `check-floorplan-placed` | utilization at the floorplan (46% within 2 points), aspect, macros, keep-outs, pin sides, chains and their balance, routing layers | a macro turned toward the core edge; a floorplan with 2,000 extra flops |
| `own-checks` | skew and mean insertion delay of each clock at slow and fast, SRAM clock lead, delay cells at the SRAM inputs, logic cells against the planned 42,000 | a database with the SRAM clocks on the port net and one register behind eight buffers, and the plan's 32,000 cells |
| `check-power-sources` | the committed feed points of the drop analysis match the grid | |
| `check-pin-order` | the database keeps the pin order of `doc/pin_order.csv` | a copy with adc_data[3] and adc_data[4] swapped |
| `check-equiv-points` | every point that sign-off's equiv check left undecided is proved equal by ABC's SAT solver at 1,000,000 conflicts (stand-in for the tool row below) | a miter whose output differs |

On an ECO database the same checks read its chain list, patched RTL and extraction; the bad inputs are the base's.

The block is flat, so flat timing across a hierarchy does not apply.

`.ci/run` is the test command. After the model's self-checks it runs two sides of `make ci` side by side: the function checks (`signoff run signoff/lanciano_ddc.toml --only lock,design,bench,coverage,mutants`, and design, bench, coverage and mutants on the patched sources of ECO A and ECO A+B), and the flow through global placement and scan stitching with its own checks (an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply fails it), the floorplan and scan check `flow/check_floorplan.tcl` with the bad input it must reject, and `signoff run --early` on the placed database. It passed in 15 minutes 34 seconds in a fresh clone of commit af494f0 with an empty HOME, on 8 threads, and in 17 minutes 29 seconds at commit 6247279 on 4 threads beside a running flow. The goals are judged by `make signoff`, because the die area needs the layout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `flow/rtl.f` lists them |
| `tb/` | top-level testbench and its test plan |
| `model/` | bit-accurate reference model and the generator of `tests/cases/` |
| `constraints/` | SDC of the modes func and shift |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by the `Makefile`; the ECO scripts `eco_a.tcl` and `eco_b.tcl` |
| `eco/` | the two functional ECOs as patches of RTL, model, specification and bench |
| `signoff/` | sign-off configurations of the base, ECO A and ECO A+B, the locked limits and the open items |
| `doc/` | specification, interface specification, integration notes, pin order and design review |
| `runs/` | table of runs, the record of each run that decided something, and the sign-off figures (`signoff.csv`) |

## Open items

- ECO A+B is not signed off. `signoff/pending` holds one tool row: sign-off's equiv check stops at 50,000 conflicts whatever the configuration's patience, and leaves `u_window.product_imag[12]` undecided on that database, since the rounding feeds the window multiplier and the A+B resynthesis builds that multiplier differently from the base. Two attempts to let the check decide it failed (patience = 40; the rounded sample kept as a net in synthesis); ABC's SAT solver proves the point at 1,000,000 conflicts, and `make check-equiv-points` stands in (`runs/10_eco_trials.rst`). The rtl check of the same run passed, with four multiplier compare points resting on random cycles, as on the base and ECO A.
- The kit's extra DRC rules were not run on the databases of 6247279 (`[decks] extra_rules = false`, as at a release); they passed on the base of 32e2104. The antenna deck with diodes counted more strictly has not been run.
- make signoff of 6247279 does not itself run `check-equiv-points`: that target came in 1967ba9, and ran on that run's three equiv folders afterwards (all passed, and its fault target rejected the differing miter).
- The flow's own timing summaries time scan-enable paths that sign-off holds constant, so they read worse than sign-off (about -0.3 to -0.46 ns at slow on SCE pins); the global-route repair spends effort there.
- 7_clock prints EST-0026 "Missing route to pin" for over 1,000 signal pins at its estimates; the cause has not been found. 7_grt routes every net afresh.
- Mutant survivor 90 (the persistence count's cadence condition) is not caught, and the clamp at 32,767 is unreachable and tested only in the model tests. The extra bench runs (persistence, rounding) count for coverage and mutants, but not at a release.
- Power rose from 104.9 mW (32e2104) to 112.4 mW with the leaf balancing and the re-aimed taps.
- The lock's cells = 64,000 is a ceiling at twice the requirements' estimate of 32,000, not the plan; the specification says so, and the plan's 42,000 is held by `own-checks`.
