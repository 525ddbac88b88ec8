ECO A and ECO B on the development base
========================================

Both ECO layout scripts ran on the final database of the development run with the closure fixes (runs, closure causes), in copies of the working tree. Neither base nor ECO database comes from a clean checkout, and no ECO database has been through a whole sign-off run.

ECO A, trigger persistence
--------------------------

``make eco-a`` (``flow/eco_a.tcl`` of commit 9151496) synthesized the patched sources, copied the cones of the 14 new registers and of the 3 changed ones (``u_trigger.xtrig_out``, ``u_capture.seg_data[36]`` and ``[37]``) into the routed base, placed and legalized the new cells with every other cell locked, and routed the block again in full, twice (the second time after a repair round).

::

    registers added                        14
    registers changed                       3
    cells added                           106
    cells removed                          15
    cells resized                           0
    cells moved                             0
    nets rerouted (new guides)            194

.. list-table:: The script's own summary, with the flow's SDC (scan controls free)
   :header-rows: 1

   * - 
     - Base
     - After ECO A
   * - setup WNS slow / fast (ns)
     - -0.172 / 2.675
     - -0.562 / 2.592
   * - hold WNS slow / fast (ns)
     - +0.149 / +0.026
     - +0.172 / +0.028
   * - capacitance, slew violations
     - 0, 0
     - 0, 0

The setup figures of this summary include the scan enable paths, which sign-off does not time in functional mode. Every new flop joined an existing clock leaf, most within 42 um; the two flops of bus stage 1 joined a leaf 184.5 um away. All 14 joined scan chain 4, which is then 14 flops longer than the others, and the floorplan and scan check holds the clk chains to within one flop of each other, so that check will fail on this database until the script spreads the flops over the chains.

``signoff run signoff/lanciano_ddc_eco_a.toml --only frozen,slack,electrical,clocks,routing,goals`` judged that database:

::

    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  frozen       8 of 8 items passed
            note: clock_tree: frozen.except allows 14 changes
    PASS  clocks       16 of 16 items passed
    FAIL  routing      5 of 10 items passed
            fail rules/Min_Area/Metal2: 9265 in .../routing/violations.txt
            fail rules/Min_Area/Metal3: 455 ...
            fail rules/Min_Area/Metal4: 116 ...
            fail rules/Metal_Spacing/Metal2: 10 ...
            fail rules/NS_Metal/Metal2: 2 ...
    figures: setup_slack_ns=0.33766 hold_slack_ns=0.038901

The goals check passed cells_added and cells_moved and could not judge the bench figures and the die area, which that selection does not measure. The Min_Area markers are the fault that the base's ECO stage met before (runs, rehearsal): ``extract_parasitics`` drops the router's patches, and ``flow/eco_a.tcl`` writes its database after its last extraction. It must write the database before extracting, as ``flow/eco.tcl`` does. The 12 spacing markers have not been read.

ECO B, rounding
---------------

An earlier state of ``flow/eco_b.tcl`` ran on the same base, without ECO A. It added the 99 cells of the rounding logic, mapped on their own from the patched halfband2, and 4 antenna diodes, moved no cell, and moved the 58 loads of sample_data to the rounded nets. A proof with Yosys of the next-state logic of the 100 registers that read halfband2's output, against the resynthesized A+B netlist, passed, and failed as it must against the base netlist. Setup slack at slow from the output registers went from 4.862 to 2.221 ns. The script's summary gave worst setup at slow +0.202 ns before and -0.013 ns after, hold +0.149 / +0.026 ns before and +0.172 / +0.027 ns after, with no capacitance or slew miss. The path behind the -0.013 ns was not read. The script was edited while that run went on, which stopped it at its report, so the current script has not run end to end.

Second trial, scripts of commit 6247279
---------------------------------------

Both scripts ran again on the same development base, in a clone of commit 6247279, while the make signoff run of that commit went on (``NUM_THREADS=6``). Its base stages have the same inputs as the development run, and its own checks gave the same figures.

ECO A added 110 cells (14 flops, the 72 cells of the remapped cones, 15 buffers of the repair round and 9 antenna diodes), removed 15, resized and moved none, and routed 250 nets with new guides. All 14 new flops joined chain 4, beside them, and 24 flops were then handed across the strip borders, each to a member of the next chain 4.7 to 15.7 um away, which left the clk chains at 956 flops and one at 957. The repair round after extraction added 15 buffers on 9 nets over the fanout limit. ``signoff run signoff/lanciano_ddc_eco_a.toml --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,frozen,placement,macros,grid,routing,antenna,goals,size,structure`` passed every check it ran but goals, which could not find the bench figures that this selection does not measure (setup +0.335 ns, hold +0.039 ns, routing 6 of 6). The Min_Area markers are gone, since the database is now written before extraction. ``flow/check_floorplan.tcl`` passed on the database, with the clk chains balanced (956, 956, 956, 956, 957, 956, 956) and 7,134 of 7,134 scan flops stitched. ``--only equiv`` passed.

ECO B on that database added 100 cells (the 99 of the rounding and one antenna diode), moved none and routed 147 nets; no repair was needed after extraction. Setup slack at slow from the halfband2 output registers went from 4.845 to 2.294 ns on the script's extraction. A sign-off run of the timing and layout checks and equiv passed all 16 others and failed equiv::

    ERROR equiv        5 of 6 items passed, 157 s
            error registers: 1 of 7138 registers' next states are undecided: u_window.product_imag[12]

The register is the window multiplier's output. With ECO B the rounding feeds that multiplier, so its register is in the cone of the change: in the database the base's multiplier follows the new rounding cells, and in the resynthesized A+B netlist synthesis builds rounding and multiplier afresh. The check runs ``&fraig -x -C 50000; &sat -a -z -C 50000`` in ABC (``abc.log.cmd`` of its folder). Three attempts followed:

1. ``patience = 40`` in a copy of the configuration: the check ran the same command with the same 50,000 conflicts, and left the same point.
2. ``(* keep *)`` on the rounded sample in a copy of the B patch, so that synthesis keeps it as a net ahead of the multiplier: the same point stayed undecided (83 s).
3. ABC's SAT solver alone on the check's remaining miter (``abc.rest.aig``, 2,883 outputs) with 1,000,000 conflicts: proved equal in 421,290 conflicts and 78 s.

The equivalence holds, and the check cannot decide it within its fixed limit. ``signoff/pending`` therefore lists ``lanciano_ddc_eco_ab:equiv:registers`` as a tool row, and ``make check-equiv-points`` (``flow/equiv_point.sh``) repeats the third attempt on each sign-off run's miter as the stand-in check, and rejects a miter that differs.
