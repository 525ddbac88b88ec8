# Lanciano-DDC

Lanciano-DDC is a flat IHP SG13G2 block of the acquisition ASIC. It down-converts one ADC channel (two 12-bit samples per clock at 115 MHz) to 57.5 MS/s complex baseband, compares every 128-point spectrum of the result with a per-bin mask, and captures pre- and post-trigger IQ segments from a 4,096-sample history. Control packets arrive and segments leave on two AXI4-Stream ports on a second, asynchronous clock. It holds 15 of the kit's SRAM macros and about 42,000 standard cells.

![Final layout](runs/layout.png)

The block is not signed off. `make signoff` has built it from an empty `build/` to a routed and streamed design and run the whole sign-off in modes func and shift at the slow, typical and fast corners. Setup, hold, routing, antennas, LVS, DRC with the kit's main and extra rules and the drop at the chip's strap landings pass. One SRAM read-data pin is 1.5% over its capacitance limit, and four SRAM clocks lead their pin registers by less than the plan asks (see below and `signoff/pending`).

## Targets and results

Results marked "make signoff" come from `runs/08_make_signoff.rst`, built from a clean checkout with the scripts of commit 32e2104.

| Target | Specification | Result | Run |
|---|---|---|---|
| ADC samples per clock | 2 | 2.000 | bench `+test=workload`, commit 1604c1f |
| Decision interval | at most N = 128 cycles | 128 | bench `+test=workload`, commit 1604c1f |
| Trigger latency | at most 2N + 48 = 304 cycles | 167 | bench `+test=workload` and `+test=latency`, commit 1604c1f |
| Bench runs | all pass | 12 of 12 | make signoff |
| Line and branch coverage | 90% | 99.1% and 96.5% | make signoff |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | make signoff |
| Standard cells | about 32,000 planned, corrected to 42,000 | 41,827 logic cells, 7,120 flops | make signoff (own check: within 10% of 42,000) |
| Utilization at the floorplan | 46% | 45.8% (core 4,576.8 x 918.5 um) | make signoff (`flow/check_floorplan.tcl`) |
| Setup after routing, every mode and corner | no violation | met; worst +0.135 ns (func, slow) | make signoff |
| Hold after routing, every mode and corner | no violation | met; worst +0.028 ns (fast) | make signoff |
| Pin capacitance, slew, fanout | Liberty limits | 1 pin over: u_history_bank4 A_DOUT[9] 64.97 fF (limit 64) at slow (open) | make signoff |
| Clock skew, each clock and corner | at most 10% of the period | clk 0.851 ns (slow), 0.319 ns (fast); clk_acq 0.087 and 0.040 ns | make signoff (own check) |
| Mean insertion delay | at most half the period | clk 3.09 ns (slow), 1.24 ns (fast); clk_acq 1.17 and 0.45 ns | make signoff (own check) |
| SRAM clock lead at slow | about 1.0 ns (0.7 to 1.3) | 11 of 15 at 0.72 to 1.04 ns; 4 at 0.34 to 0.59 ns (open) | make signoff (own check) |
| Delay cells at the SRAM inputs | at most 650 | 127 | make signoff (own check) |
| Scan chains | 8, every flop shifts | 8 of 8 flush, 954, 954, 954, 954, 954, 954, 955 and 441 flops | make signoff (`scan-flush`) |
| Control outputs after reset | never unknown | none in 400 cycles of each clock | make signoff (`reset-x`) |
| Router markers, antennas | none | 0 and 0 | make signoff |
| Static IR drop | 3% per rail, at the chip's strap landings | 0.16% on VDD (1.87 mV), 0.11% on VSS (1.29 mV), fed at 300 and 250 strap crossings | make signoff |
| LVS | clean | pass | make signoff |
| DRC | clean | pass, main and extra rules, no marker | make signoff |
| ECO B added cells | at most 150 | 76 (unit trial) | `flow/eco_b_trial.sh`, `runs/03_eco_b_trial.rst` |

## Building and testing

The project needs the `signoff` command installed on the machine (version 1.6 or later), which judges every result, and the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy and pytest.

    make model      # regenerate the reference model's test cases
    make bench      # the twelve bench runs with Verilator
    make place      # synthesis, scan, floorplan, macros, pins, grid, placement
    make gds        # clock tree, routing, post-route ECO, fill and GDS
    make views      # hand-off views in build/views: GDS, LEF, netlist, SPEF, SDC, Liberty at three corners
    make ci         # what CI runs
    make signoff    # everything from the RTL, the whole sign-off run with --record, the own checks

`make signoff` builds every result from an empty `build/` (about 2 hours to the GDS on 8 threads, then about 1.5 hours of sign-off), runs `signoff run signoff/lanciano_ddc.toml --record`, and then the project's own checks, each together with the bad input that it must reject:

| Target | What it checks | Bad input it must reject |
|---|---|---|
| `scan-flush` | a pattern shifts through all 8 chains of the final netlist (Verilator), each in exactly its length | chain 3 with one flop skipped |
| `reset-x` | no control output is unknown after reset (Icarus, four-state) | a FIFO write pointer without its reset |
| `check-floorplan-placed` | utilization at the floorplan (46% within 2 points), aspect, macros, keep-outs, pin sides, chains, routing layers | a macro turned toward the core edge; a floorplan with 2,000 extra flops |
| `own-checks` | skew and mean insertion delay of each clock at slow and fast, SRAM clock lead, delay cells at the SRAM inputs, logic cells against the planned 42,000 | a database with the SRAM clocks on the port net and one register behind eight buffers, and the plan's 32,000 cells |
| `check-power-sources` | the committed feed points of the drop analysis match the grid | |

The block is flat, so flat timing across a hierarchy does not apply.

`.ci/run` is the test command: it runs the four steps of `make ci` (`model-check`, `signoff-function`, `ci-flow`, `signoff-early`) in turn, in about 15 minutes on 8 threads. Together they run the model's self-checks, `signoff run signoff/lanciano_ddc.toml --only lock,design,bench,coverage,mutants`, the flow through global placement and scan stitching with its own checks (an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply fails it), the floorplan and scan check `flow/check_floorplan.tcl` together with the bad input it must reject, and `signoff run --early` on the placed database.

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

`signoff/pending` lists what stands open, each with its figure:

- One read-data pin of u_history_bank4 is at 64.97 fF against its 64 fF limit at the slow corner. The ECO stage judges capacitance on nominal extraction, while sign-off scales it by 1.12 at slow.
- Four SRAM clocks lead their pin registers by 0.34 to 0.59 ns at slow, against about 1.0 ns in the plan. Hold at their inputs is met with delay cells (own check `own-checks`).
- The locked limits set the size bar at 64,000 cells, twice the requirements' 32,000. The design measures 41,827 logic cells against the corrected plan of 42,000.
