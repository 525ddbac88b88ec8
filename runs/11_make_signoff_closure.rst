make signoff with the closure fixes, base database
==================================================

``make signoff`` ran at commit 6247279 on 8 threads, in a fresh clone with an empty ``build/``, started at 16:28 and left alone: no file of the clone changed while it ran. It built the base from the RTL to the GDS, then ECO A on the base and ECO A+B on ECO A (runs, ECO A and ECO A+B), and started each sign-off run with ``--record`` and each database's own checks as soon as that database was written. The run ended at 20:50, 4 hours 22 minutes after its start, with exit status 2: the base and ECO A ended in SIGNOFF PASS and every own check passed on all three databases, and the ECO A+B sign-off run failed on its equiv check alone (runs, ECO A+B). This record covers the base; the ECO databases have records of their own.

The kit's extra DRC rules were left out of every sign-off run (``[decks] extra_rules = false`` in ``signoff/lanciano_ddc.common.toml``), as a release run leaves them out for a design of over 10,000 cells. The main rules ran in full. With the extra rules, DRC of the base of commit 32e2104 passed in 9,284 s (runs, make signoff from a clean checkout); they have not been run on this run's databases.

Flow
----

Synthesis gave 41,755 logic cells (buffers and ties aside), 7,120 flops and 33 clock gates. The floorplan is the fixed outline: a core of 4,576.80 x 918.54 um in a die of 4,596.96 x 941.22 um (4,326,751 um2), at 45.9% with 845,857 um2 of scan-inserted cells and 1,081,790 um2 of macros. The GDS was written at 18:26, 1 hour 58 minutes after the start.

.. list-table:: Flow, timing by the flow's own SDC at slow (scan controls free, so scan-enable paths are timed)
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ns)
     - Hold WNS / TNS (ns)
     - Other
   * - detailed placement, ideal clocks
     - -0.51 / -2.85
     - 
     - 
   * - clock tree and leaf balancing
     - -0.90
     - 0.00
     - 161 leaf moves; 2 delay cells at SRAM inputs
   * - clock taps on global-route parasitics (7_clock)
     - 
     - 
     - clk 3.54 to 4.04 ns at slow (spread 0.50), 1.34 to 1.67 ns at fast; all 15 SRAM leads 0.87 to 1.10 ns at slow and 0.35 to 0.41 ns at fast
   * - global route, before repair
     - -1.51 / -625.44
     - -0.24 / -22.51
     - 
   * - global route, after repair
     - -0.81 / -467.18
     - -0.10 / -0.10
     - overflow 0, usage 15.2% (Metal2 34.8%, Metal3 32.9%); worst is a reset recovery path
   * - detailed route
     - 
     - 
     - 0 violations, 2,612,914 um of wire, 347,011 vias
   * - ECO, extracted, before repair
     - -0.174
     - -0.105 (slow), -0.109 (fast), 51 endpoints
     - 1 slew violation, no capacitance violation, no clock pin over 150 ps
   * - ECO, after one round and a full reroute
     - -0.338
     - +0.171 (slow), +0.027 (fast)
     - 73 new or resized cells on 143 nets; 0 violations, 2,613,797 um of wire
   * - finish
     - 
     - 
     - 165,524 filler cells, GDS streamed

The flow's setup figures after global route include the scan-enable paths, which sign-off holds constant in mode func; sign-off's own worst setup is +0.341 ns (below).

Sign-off run
------------

``signoff run signoff/lanciano_ddc.toml --record`` judged the final database and GDS in the modes func and shift at slow, typical and fast, with its own extraction. It took 33 minutes and ended::

    SIGNOFF PASS lanciano_ddc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup +0.341 ns (func, slow: ``u_halfband2.term_inner[5]`` to ``u_halfband2.sum_shared[8]``); hold +0.039 ns (fast, clk_acq: ``u_link.u_packet_port.word_data[29]`` to ``[27]``)
   * - electrical
     - pass; largest load 41.9 fF of 64 at slow (``u_nco.u_nco_table0`` A_DOUT[23]); tightest slew 0.486 of 0.595 ns (mask table A_DIN[2])
   * - clocks
     - pass; latency 3.22 ns, skew 0.593 ns, clock slew 87 ps, port skew 0.162 ns
   * - routing, antenna, drc (main rules), lvs
     - pass, pass, pass (1,969 s), pass (1,784 s)
   * - equiv, rtl, gatesim, crossings
     - pass
   * - power, ir
     - 112.4 mW at the workload; drop 0.139% (1.67 mV) at the strap landings
   * - bench, coverage, mutants
     - 2.000 samples per clock, 128 points, interval 128, latency 167; 99.1% lines, 96.5% branches; 27 of 30 and 18 of 20 mutants
   * - goals, size, lock
     - pass; die 4,326,751 um2, 41,755 logic cells
   * - record
     - 20 figures written to ``runs/signoff.csv``

Own checks
----------

make signoff's own checks on the base, each with the bad input it must reject, all passed: the feed points match the grid; the scan flush shifts through all 8 chains (954 to 955 flops on clk, 441 on clk_acq) and rejects the broken chain; reset X finds no unknown output and rejects the lost reset; the floorplan and scan check passes and rejects its two bad floorplans; ``own-checks`` passes and rejects its faulty database; the pin order holds and the swapped pins are rejected. The hand-off views of the base are in ``build/views/base``.

.. list-table:: Own checks of the base
   :header-rows: 1

   * - Item
     - Slow
     - Fast
     - Limit
   * - clk skew over 6,679 registers
     - 0.631 ns
     - 0.231 ns
     - 0.870 ns
   * - clk mean insertion delay
     - 3.492 ns (3.012 to 3.643)
     - 1.329 ns (1.165 to 1.396)
     - 4.350 ns
   * - clk_acq skew, mean insertion delay
     - 0.055 ns, 1.299 ns
     - 0.022 ns, 0.470 ns
     - 1.000 ns, 5.000 ns
   * - SRAM clock lead, 15 macros
     - 0.844 to 1.087 ns
     - 0.329 to 0.415 ns
     - 0.7 to 1.3 ns, 0.3 to 0.7 ns
   * - delay cells at the SRAM inputs
     - 14
     - 
     - 650
   * - logic cells against the plan
     - 41,755 (-0.6%)
     - 
     - 42,000 within 10%

These figures equal those of the development run (runs, closure causes), whose base stages had the same inputs. ``runs/11_excerpts_base.txt`` holds the worst paths, loads and slews of each mode and corner and the own-check lines, written by ``flow/excerpts.py``; ``runs/layout.png`` is this run's final layout.
