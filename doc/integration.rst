=================================
Lanciano-DDC integration notes
=================================

Lanciano-DDC is a flat hard block of the acquisition ASIC, and the chip carries two copies placed identically. This document gives what the chip needs to place, supply, clock and time the block. Ports and their behaviour are given in the Lanciano-DDC interface specification, and the floorplan and clock plan in the Lanciano-DDC specification.

Outline and layers
==================

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 4,597.0 x 941.2 um
   * - Core
     - 4,576.8 x 918.5 um
   * - Signal layers
     - Metal1 to Metal5
   * - Block supply pins
     - TopMetal1 stripes, VDD and VSS, north to south over the whole core
   * - Left to the chip
     - TopMetal2, over the whole block
   * - Pin edges
     - west (ADC), north (clk, rst_n, xtrig_out, scan), east (link, clk_acq, rst_acq_n); none on the south edge

The long edges face the neighbouring blocks. No signal of the block uses TopMetal1 or TopMetal2, so the chip can route over the block on TopMetal2.

Orientation
-----------

Both copies must be placed in the orientation in which the block is delivered (R0, north up). A copy mirrored about the vertical axis would bring the ADC pins to the east edge and the link to the west, against the chip's floorplan. A copy mirrored about the horizontal axis would put clk, rst_n, xtrig_out and the scan ports on the south edge and reverse the order of the west and east pins. The pin order, the strap landings below and the clock insertion delays hold for R0 only.

Pin order
=========

The position of every signal pin is given in ``doc/pin_order.csv``, so that both copies of the block can be placed and connected identically. The file holds one row per port, sorted by edge (west, north, east, south) and then by the order along the edge. The order counts from south to north on the west and east edges, and from west to east on the north and south edges. The columns are the port name, the edge, the order, the pin centre x and y in um from the block's lower-left corner, the layer, the direction and the interface (adc, xtrig, seg_axis, pkt_axis, scan, clock or reset). ``flow/pin_order.tcl`` writes the file from the pin database of the flow (``make pin-order``). ``make check-pin-order`` fails when any row of a later database, by default the final one, differs from it, and ``make check-pin-order-fault`` shows that the check rejects a copy in which the pins of adc_data[3] and adc_data[4] are swapped.

Power
=====

The block's grid ends in TopMetal1 stripes 2.2 um wide at a pitch of 75.6 um for each net, which are its supply pins. The chip's TopMetal2 straps must cross them from west to east and join them through TopVia2 at every crossing of the same net.

The static drop is analysed with the supply fed only where the chip's straps land. The strap plan assumed for that analysis is given below. A chip grid with straps further apart than this needs the drop analysis run again, because the limit of 3% per rail applies to the block alone.

.. list-table:: Assumed TopMetal2 straps (y from the block's south edge)
   :header-rows: 1

   * - Net
     - Direction
     - Width
     - Pitch
     - First strap
   * - VDD
     - west to east
     - 10 um
     - 200 um
     - y = 50 um
   * - VSS
     - west to east
     - 10 um
     - 200 um
     - y = 150 um

Each crossing of a strap with a TopMetal1 stripe of its own net is one feed point, which gives 300 points on VDD and 250 on VSS. ``flow/power_sources.tcl`` computes them from the grid into ``signoff/power_sources.toml``, and ``make check-power-sources`` fails when the committed points no longer match the grid.

With the supply fed at those points, the static drop inside the block was 0.124% (1.49 mV, on VSS; 0.099% on VDD) on the base in the make signoff run of commit 8c4a7c3 (release 1.3), at the workload's power of 96.3 mW. Of the 3% allowed on each rail, the block uses about a twenty-fourth and leaves the rest to the chip's grid above the strap landings, which the block's analysis does not include.

Power at the workload, as sign-off computes it at the typical corner from the gate-level bench's activity (glitches left out), is 96.3 mW for the base, 96.5 mW for ECO A and 96.5 mW for ECO A+B (make signoff of commit 8c4a7c3). Of the base's, the clock network takes 20.0 mW, the flops 34.9 mW, other logic 14.2 mW and the SRAMs 27.2 mW; leakage is 0.02 mW. The chip's budget for the two copies is the specification's: at most 100.0 mW each.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Tree
   * - clk
     - north edge, centre
     - 8.70 ns (115 MHz)
     - trunk along the centre band, both ways from the pin
   * - clk_acq
     - east edge
     - 10.0 ns
     - local to the east end

clk and clk_acq are asynchronous to each other. Every path between them passes a synchronizer or the Gray-coded pointers of a FIFO, so the chip needs no timing relation between the two. The insertion delay of each tree is measured by ``make own-checks`` on the extracted final database. Because the port budgets count from the mean clock arrival at the registers, the chip balances its clock to that mean.

.. list-table:: Insertion delay at the registers, base (make signoff of commit 8c4a7c3, ``make own-checks``)
   :header-rows: 1

   * - Clock
     - Slow, mean (range)
     - Fast, mean (range)
   * - clk
     - 3.56 ns (3.26 to 3.80)
     - 1.34 ns (1.25 to 1.43)
   * - clk_acq
     - 1.19 ns (1.16 to 1.23)
     - 0.44 ns (0.42 to 0.46)

Release 1.2's base had 3.32 ns (2.95 to 3.52) and 1.28 ns (1.14 to 1.36) on clk, and 1.28 ns and 0.46 ns on clk_acq. Release 1.3 is a new layout, whose post-route ECO also puts delay cells at the gates of clk branches that arrive early. Its clk mean is 0.24 ns longer at slow, for causes that were not separated; a chip that balanced its clock to release 1.2 must take the new figures.

Port timing
===========

Input and output budgets are given against the mean clock arrival at the registers of the port's clock. Inputs are assumed to be driven by sg13g2_buf_4 and outputs to drive 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (min, max)
     - Output delay (min, max)
   * - adc_data, adc_valid
     - clk
     - 0.00, 3.10 ns
     - 
   * - xtrig_out
     - clk
     - 
     - 0.00, 4.35 ns
   * - seg_axis, pkt_axis
     - clk_acq
     - 0.00, 4.50 ns
     - 0.00, 4.50 ns

Sign-off timed every port against these budgets in both modes at slow, typical and fast, and met them on the base, ECO A and ECO A+B in the make signoff run of commit 8c4a7c3 (worst setup +0.631 ns and worst hold +0.039 ns over all paths of the base).

rst_n and rst_acq_n are asynchronous. Each is released inside the block through the reset synchronizer of its domain, so the chip can release them at any time.

Reset and test
==============

rst_n and rst_acq_n may be asserted at any time, and each must be held low for the least time given in the Lanciano-DDC specification, Reset of one domain. Each is released inside the block through the reset synchronizer of its domain, so the chip may also release them at any time.

The scan ports (scan_en, scan_mode, scan_in[7:0], scan_out[7:0]) must be held at 0 in functional mode. In shift mode scan_en and scan_mode are 1, both clocks run at 50 MHz, the reset synchronizers are bypassed and every clock gate is open. Chain 7 is clocked by clk_acq and the others by clk. The flow writes the chain order to ``build/flow/scan_chains.txt`` (959 or 960 flops on each clk chain and 448 on the clk_acq chain of the base in the make signoff run of commit 8c4a7c3; ECO A adds 14 flops and hands flops between neighbouring chains, which gives 961 or 962 on each clk chain), and ``make scan-flush`` shifts a pattern through every chain of the final netlist.

What the block does not carry
=============================

- TopMetal2: the chip's straps run there, and nothing of the block does.
- Metal fill: the block carries filler cells but no metal fill, and its DRC run does not check density. The chip's fill must meet the kit's density rules over the block.
- Seal ring, pads and ESD: none.
- The drop in the chip's grid above the strap landings (see Power).

Databases and steppings
=======================

.. list-table::
   :header-rows: 1

   * - Database
     - Contents
     - Stepping
   * - base
     - the design as specified
     - first stepping
   * - ECO A
     - the base with trigger persistence (TRIGGER_CONTROL[5:4])
     - first stepping, beside the base, until the firmware accepts it
   * - ECO A+B
     - ECO A with round-half-to-even at the decimator output
     - B stepping only, because the north neighbour's calibration tables assume the base noise floor

Each ECO is a script on the routed database before it, so the outline, pins and pin order, grid, macros and clock tree are the same in all three.

Views
=====

``make views``, ``make views-eco-a`` and ``make views-eco-ab`` write the hand-off views of the base, ECO A and ECO A+B databases to ``build/views/base``, ``build/views/eco_a`` and ``build/views/eco_ab``:

.. list-table::
   :header-rows: 1

   * - File
     - View
   * - lanciano_ddc.gds
     - layout
   * - lanciano_ddc.lef
     - abstract
   * - lanciano_ddc.v
     - netlist without filler cells
   * - lanciano_ddc_slow.spef, _typ.spef, _fast.spef
     - parasitics from the kit's OpenRCX rules, with capacitance scaled by 1.12 at slow and 0.88 at fast
   * - lanciano_ddc_slow.lib, _typ.lib, _fast.lib
     - timing model of each corner
   * - lanciano_ddc_func.sdc, _shift.sdc
     - constraints of each mode with the tree built

Each timing model and each SDC is written in a session of its own, so that corners and modes never mix, and the timing models without the SDC's driving cell on the inputs, so that the clock port's arcs carry no outside cell. The SRAM views that these rest on are the kit's.
