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
