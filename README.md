# Lanciano-DDC

Lanciano-DDC is a flat IHP SG13G2 block of the acquisition ASIC. It down-converts one ADC channel (two 12-bit samples per clock at 115 MHz) to 57.5 MS/s complex baseband, compares every 128-point spectrum of the result with a per-bin mask, and captures pre- and post-trigger IQ segments from a 4,096-sample history. Control packets arrive and segments leave on two AXI4-Stream ports on a second, asynchronous clock. It holds 15 of the kit's SRAM macros and about 42,000 standard cells.

![Layout of the development run with the closure fixes](runs/layout.png)

The block is not signed off. The last `make signoff` from a clean checkout (commit 32e2104, `runs/08_make_signoff.rst`) passed every check but one capacitance limit, and the project's own checks found four SRAM clock leads short. The causes of those and of a thin skew margin are fixed in the flow (`runs/09_closure_causes.rst`). A development run of the fixed flow passed the timing and layout checks of sign-off and every own check, but DRC, LVS, equivalence and the function checks were not run on it, and no `make signoff` from a clean checkout has yet run with the fixes. The outline is fixed at the RTL freeze.

Two ECOs follow the base. ECO A (trigger persistence) and ECO A+B (round half to even at the decimator) exist as RTL, model, specification and bench patches in `eco/`, whose function checks pass, and as layout scripts that have not yet signed off a database. There is no release yet.

## Targets and results

"32e2104" is the make signoff run (`runs/08_make_signoff.rst`); "development" is the development run of commit 162aa6c with the closure fixes (`runs/09_closure_causes.rst`), judged by a sign-off run of the timing and layout checks and by the own checks.

| Target | Specification | 32e2104 | Development |
|---|---|---|---|
| ADC samples per clock | 2 | 2.000 (bench `+test=workload`) | not run |
| Decision interval | at most N = 128 cycles | 128 | not run |
| Trigger latency | at most 2N + 48 = 304 cycles | 167 | not run |
| Bench runs, coverage, mutants | all pass; 90%; 26 of 30 and 14 of 20 | 12 of 12; 99.1% and 96.5%; 27 of 30 and 18 of 20 | pass in CI at commit 2c8c2b1, with the same survivors |
| Standard cells | about 32,000 planned, corrected to 42,000 | 41,827 logic cells | 41,755 logic cells (own check within 10% of 42,000) |
| Die area | 4,320,000 to 4,330,000 um2 | 4,326,751 um2 | 4,326,751 um2 (fixed outline) |
| Setup, every mode and corner | no violation | +0.135 ns (func, slow) | +0.341 ns (func, slow) |
| Hold, every mode and corner | no violation | +0.028 ns (fast) | +0.039 ns |
| Capacitance, slew, fanout | Liberty limits | 1 pin over: 64.97 fF against 64 (open) | none over; largest SRAM output load 48 fF |
| Clock skew, clk at slow and fast | at most 0.87 ns | 0.851 and 0.319 ns | 0.631 and 0.231 ns |
| Mean insertion delay, clk at slow and fast | at most 4.35 ns | 3.09 and 1.24 ns | 3.49 and 1.33 ns |
| SRAM clock lead at slow and fast | 0.7 to 1.3 and 0.3 to 0.7 ns | 4 of 15 short (0.34 to 0.59 ns at slow) | 15 of 15: 0.84 to 1.09 and 0.33 to 0.42 ns |
| Delay cells at the SRAM inputs | at most 650 | 127 | 14 |
| Scan chains | 8, every flop shifts | 8 of 8 | 8 of 8 |
| Static IR drop at the strap landings | 3% per rail | 0.16% VDD, 0.11% VSS | 0.139% |
| Router markers, antennas | none | 0 and 0 | 0 and 0 |
| LVS, DRC (main and extra rules) | clean | pass, pass | not run |
| Power at the workload | | 104.9 mW | 112.4 mW |
| ECO A cells added, moved | at most 150, 300 | | 106 and 0 on the development base (`runs/10_eco_trials.rst`) |
| ECO B cells added | at most 150 | 76 (unit trial, `runs/03_eco_b_trial.rst`) | 103 on the development base, without ECO A (`runs/10_eco_trials.rst`) |

## Building and testing

The project needs the `signoff` command installed on the machine (version 1.6 or later), which judges every result, and the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy and pytest.

    make model      # regenerate the reference model's test cases
    make bench      # the twelve bench runs with Verilator
    make place      # synthesis, scan, floorplan, macros, pins, grid, placement
    make gds        # clock tree, routing, post-route ECO, fill and GDS
    make views      # hand-off views of the base in build/views/base
    make eco-a-src  # ECO A's patched sources in build/eco_a (eco-ab-src: A+B in build/eco_ab)
    make eco-a      # ECO A on the routed base (eco-ab: A+B on ECO A)
    make ci         # what CI runs
    make signoff    # everything from the RTL, the whole sign-off run with --record, the own checks

`make signoff` builds every result from an empty `build/` (about 2 hours to the GDS on 8 threads, then about 2.5 hours of sign-off with the extra DRC rules), and runs `signoff run signoff/lanciano_ddc.toml --record` beside the project's own checks, each together with the bad input that it must reject:

| Target | What it checks | Bad input it must reject |
|---|---|---|
| `scan-flush` | a pattern shifts through all 8 chains of the final netlist (Verilator), each in exactly its length | chain 3 with one flop skipped |
| `reset-x` | no control output is unknown after reset (Icarus, four-state) | a FIFO write pointer without its reset |
| `check-floorplan-placed` | utilization at the floorplan (46% within 2 points), aspect, macros, keep-outs, pin sides, chains, routing layers | a macro turned toward the core edge; a floorplan with 2,000 extra flops |
| `own-checks` | skew and mean insertion delay of each clock at slow and fast, SRAM clock lead, delay cells at the SRAM inputs, logic cells against the planned 42,000 | a database with the SRAM clocks on the port net and one register behind eight buffers, and the plan's 32,000 cells |
| `check-power-sources` | the committed feed points of the drop analysis match the grid | |
| `check-pin-order` | the database keeps the pin order of `doc/pin_order.csv` | a copy with adc_data[3] and adc_data[4] swapped |

The block is flat, so flat timing across a hierarchy does not apply.

`.ci/run` is the test command. After the model's self-checks it runs two sides of `make ci` side by side: the function checks (`signoff run signoff/lanciano_ddc.toml --only lock,design,bench,coverage,mutants`, and design, bench, coverage and mutants on the patched sources of ECO A and ECO A+B), and the flow through global placement and scan stitching with its own checks (an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply fails it), the floorplan and scan check `flow/check_floorplan.tcl` with the bad input it must reject, and `signoff run --early` on the placed database. It took 19 minutes 44 seconds in a fresh clone at commit 2c8c2b1 on 6 threads with two other flows running. The goals are judged by `make signoff`, because the die area needs the layout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `flow/rtl.f` lists them |
| `tb/` | top-level testbench and its test plan |
| `model/` | bit-accurate reference model and the generator of `tests/cases/` |
| `constraints/` | SDC of the modes func and shift |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by the `Makefile` |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface specification, integration notes and design review |
| `runs/` | table of runs and the record of each run that decided something |

## Open items

`signoff/pending` is empty: the development run closed the capacitance miss and the SRAM clock leads, and the rows were removed so that the closing run cannot fail on rows with nothing under them. What stands open:

- A `make signoff` from a clean checkout with the closure fixes, which is what signs the base off.
- ECO A: `flow/eco_a.tcl` ran on the development base (`runs/10_eco_trials.rst`): 106 cells added, none moved, and sign-off's frozen, slack (+0.338 / +0.039 ns), electrical and clocks checks pass. Routing fails with 9,836 Min_Area markers, because the script writes its database after extraction, and all 14 new flops join one scan chain, which the floorplan and scan check will reject.
- ECO A+B: `flow/eco_b.tcl` adds the rounding (99 cells) on a routed database; an earlier state of it ran on the development base (103 cells added with 4 antenna diodes, none moved, hold and capacitance clean), and the script in its current form has not run end to end. `signoff/lanciano_ddc_eco_ab.toml` is ready.
- `make signoff` does not yet build and sign off the two ECO databases, and there is no release.
- The lock's cells = 64,000 is a ceiling at twice the requirements' estimate of 32,000, not the plan; the specification says so, and the plan's 42,000 is held by `own-checks`.
