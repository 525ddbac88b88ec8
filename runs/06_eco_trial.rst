Post-route ECO trial
====================

``flow/eco.tcl`` was tried on a copy of the routed database of the first routing pass (commit ea7ba91), on 4 and then 6 threads, before it joined the flow. The stage extracts the routed database with the kit's OpenRCX rules and the cut resistances of the technology LEF, reads the result at the slow and fast corners, and repairs on that wiring.

.. list-table:: Extracted timing of the routed database, before the ECO
   :header-rows: 1

   * - Figure
     - Flow's extraction
     - Whole sign-off run on the same database
   * - Setup WNS, slow
     - +0.432 ns
     - +0.88 ns
   * - Hold WNS, fast
     - -0.041 ns, 35 endpoints
     - -0.027 ns, 9 endpoints
   * - Hold WNS, slow
     - -0.043 ns
     - met
   * - Capacitance violations
     - 12
     - 15
   * - Clock pins over 150 ps
     - 2 at slow (270.3 and 197.0 ps)
     - 2 at typical (235.9 ps)

The flow's figures are worse than sign-off's because its constraints leave scan_en and scan_mode free, so the shift paths of both modes are timed at once. The two clock pins belong to ``u_capture.u_trigger_status_delay.stage[65]`` and ``u_trigger.xtrig_out``, which the tree builder left on an upper-level net of about 1.3 mm (``clknet_6_42_0_clk_regs``, driven from x = 2,030 um with loads from x = 1,725 to 3,066 um).

The repair gave each of the two clock pins a buffer of its own, inserted 10 buffers on 22 nets for capacitance and fanout with a margin of 10%, and 154 hold buffers for 156 endpoints with a margin of 0.03 ns. 166 cells were new or resized.

The incremental detailed route then failed twice:

::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(25.44, 809.34) end=(25.595, 811.23), layer Metal2 on net net7304
    Error: eco.tcl, 155 DRT-1010

The 62 messages name nets that end on SRAM pins (tie nets of the BIST pins, SRAM data nets with their diodes, the gated clocks of the two tables) and nets of block pins. Their wires are the router's own, written by the first pass and read back from disk. The same router had rerouted in the same session after its own antenna repair without this error. With those 3,124 nets routed again as well, the router's first pass ended with 283,402 markers, against 9,623 in the first pass of a full route, and the run was stopped.

The ECO stage therefore removes every signal and clock wire after the repair and routes the whole block again from the global routes, which the incremental global route keeps for the nets that did not change. This costs a full detailed route (about 25 minutes on 8 threads) and is the version in the flow.

Not run in this trial: the full route, extraction after the ECO, and any sign-off check.
