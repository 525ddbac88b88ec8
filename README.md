# Lanciano-DDC

Lanciano-DDC is a flat IHP SG13G2 block of the acquisition ASIC. It down-converts one ADC channel (two 12-bit samples per clock at 115 MHz) to 57.5 MS/s complex baseband, compares every 128-point spectrum of the result with a per-bin mask, and captures pre- and post-trigger IQ segments from a 4,096-sample history. Control packets arrive and segments leave on two AXI4-Stream ports on a second, asynchronous clock. It holds 15 of the kit's SRAM macros and about 42,000 standard cells.

![Placed design](runs/place.png)

The block is not signed off. It has been taken through the clock tree, routing and GDS, and one whole sign-off run has been made on that database. Setup is met after extraction, but a few hold paths at the fast corner, some pin capacitances and two clock-pin slews are open, and the drop has not yet been measured at the chip's strap landings (see below and `signoff/pending`).

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| ADC samples per clock | 2 | 2.000 | bench `+test=workload`, commit 1604c1f |
| Decision interval | at most N = 128 cycles | 128 | bench `+test=workload`, commit 1604c1f |
| Trigger latency | at most 2N + 48 = 304 cycles | 167 | bench `+test=workload` and `+test=latency`, commit 1604c1f |
| Bench runs | all pass | 12 of 12 | `signoff run --only lock,design,bench`, commit 1604c1f |
| Line and branch coverage | 90% | 99.1% and 96.5% | `signoff run --only coverage`, commit 1604c1f |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | `signoff run --only mutants`, commit 1604c1f |
| Standard cells | about 32,000 planned, corrected to 42,000 | 41,896 logic cells, 7,120 flops | `make synth`, commit 69e0187 |
| Utilization at the floorplan | 46% | 45.9% (core 4,579.2 x 918.5 um) | `make floorplan`, commit 69e0187 |
| Setup at placement, slow corner | WNS within 5% of 8.70 ns (-0.435 ns) | WNS -0.19 ns, TNS -0.42 ns | `make place`, commit 69e0187, `runs/02_placement.rst` |
| ECO B added cells | at most 150 | 76 (unit trial) | `flow/eco_b_trial.sh`, `runs/03_eco_b_trial.rst` |
| Setup after routing, every mode and corner | no violation | met; func slow WNS +0.88 ns | whole sign-off run, commit ea7ba91, `runs/05_signoff_whole.rst` |
| Hold after routing, every mode and corner | no violation | -0.027 ns at fast on 9 endpoints (open) | whole sign-off run, commit ea7ba91 |
| Router markers, antennas | none | 0 and 0 | `make route`, commit ea7ba91, `runs/04_route_first_pass.rst` |
| Static IR drop | 3% per rail, at the chip's strap landings | 0.13% fed over every TopMetal1 pin shape (landings not modelled yet) | whole sign-off run, commit ea7ba91 |
| LVS | clean | pass | whole sign-off run, commit ea7ba91 |
| DRC | clean | not finished in that run; front-end, back-end and well rules and four of six extra-rule tiles without markers | whole sign-off run, commit ea7ba91 |

## Building and testing

The project needs the `signoff` command installed on the machine (version 1.6 or later), which judges every result, and the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy and pytest.

    make model      # regenerate the reference model's test cases
    make bench      # the twelve bench runs with Verilator
    make place      # synthesis, scan, floorplan, macros, pins, grid, placement
    make gds        # clock tree, routing, post-route ECO, fill and GDS
    make views      # hand-off views in build/views: GDS, LEF, netlist, SPEF, SDC, Liberty at three corners
    make ci         # what CI runs
    make signoff    # everything from the RTL, the whole sign-off run with --record, the own checks

`make signoff` builds every result from an empty `build/` (about 2.5 hours to the GDS on 8 threads, then about 1.5 hours of sign-off), runs `signoff run signoff/lanciano_ddc.toml --record`, and then the project's own checks, each together with the bad input that it must reject:

| Target | What it checks | Bad input it must reject |
|---|---|---|
| `scan-flush` | a pattern shifts through all 8 chains of the final netlist (Verilator), each in exactly its length | chain 3 with one flop skipped |
| `reset-x` | no control output is unknown after reset (Icarus, four-state) | a FIFO write pointer without its reset |
| `check-floorplan-placed` | utilization at the floorplan (46% within 2 points), aspect, macros, keep-outs, pin sides, chains, routing layers | a macro turned toward the core edge; a floorplan with 2,000 extra flops |
| `own-checks` | skew and mean insertion delay of each clock at slow and fast, SRAM clock lead, delay cells at the SRAM inputs, logic cells against the planned 42,000 | a database with the SRAM clocks on the port net and one register behind eight buffers, and the plan's 32,000 cells |
| `check-power-sources` | the committed feed points of the drop analysis match the grid | |

The block is flat, so flat timing across a hierarchy does not apply.

`.ci/run` is the test command: it runs the four steps of `make ci` (`model-check`, `signoff-function`, `ci-flow`, `signoff-early`) in turn, in about 15 minutes on 8 threads. Together they run the model's self-checks, `signoff run signoff/lanciano_ddc.toml --only lock,design,bench,coverage,mutants,goals`, the flow through global placement and scan stitching with its own checks (an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply fails it), the floorplan and scan check `flow/check_floorplan.tcl` together with the bad input it must reject, and `signoff run --early` on the placed database.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `flow/rtl.f` lists them |
| `tb/` | top-level testbench and its test plan |
| `model/` | bit-accurate reference model and the generator of `tests/cases/` |
| `constraints/` | SDC of the modes func and shift |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by the `Makefile` |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface specification and design review |
| `runs/` | table of runs and the record of each run that decided something |
