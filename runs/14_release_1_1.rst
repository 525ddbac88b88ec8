Release 1.1: ECO A+B signed off
================================

``make signoff`` ran on 8 threads in a fresh clone of commit 1f2eafd with an empty ``build/``. It built the GDS of the base, ECO A and ECO A+B, ran the sign-off run of each database with ``--record``, the own checks of each database, ``make check-equiv-points`` and ``make prove-persistence`` with their bad inputs, and ended with exit 0. It started at 02:32:53 and ended at 04:49:12 (2 hours 16 minutes). No file of the clone changed while it ran.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
   * - synthesis to the base's GDS
     - 02:32
     - 03:31
   * - base sign-off run
     - 03:31
     - 03:49
   * - ECO A (``flow/eco_a.tcl``)
     - 03:31
     - 04:08
   * - ECO A sign-off run
     - 04:08
     - 04:35
   * - ECO B (``flow/eco_b.tcl``)
     - 04:08
     - 04:28
   * - ECO A+B sign-off run
     - 04:28
     - 04:48

The run ended in SIGNOFF PASS for all three configurations::

    SIGNOFF PASS lanciano_ddc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lanciano_ddc_eco_a: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS lanciano_ddc_eco_ab: 30 passed; not applicable: rebuilt, levels, faults, record

Base and ECO A rebuilt unchanged
--------------------------------

The RTL, constraints and flow scripts of the base and ECO A, and the RTL hunks of ``eco/a_persistence.patch``, are those of release 1.0. The run rebuilt the same files as the clean ``make signoff`` of commit af494f0 on 8 threads:

.. list-table::
   :header-rows: 1

   * - File
     - af494f0
     - This run
   * - ``build/flow/synth/lanciano_ddc.v``
     - 0270c647099ec5023183a3b49207365d
     - same
   * - ``build/flow/6_final.def``
     - 1b76fda8ede56acdcb32bfcff6988f75
     - same
   * - ``build/eco_a/synth/lanciano_ddc.v``
     - 4ab2b8ff005186b59f8c895c31c1c7cb
     - same
   * - ``build/eco_a/flow/6_final.def``
     - 44bcd4b0eb3307436a32e93f7edb10ce
     - same

The GDS files are 9ecaa698c1b178e70e98a662175df61a (base) and 496bf9936926bdf6939f535a56094af0 (ECO A). The base's sign-off figures, own checks and excerpts equal those of release 1.0 (``runs/14_excerpts_base.txt`` is the same text as ``runs/11_excerpts_base.txt``), and so does ``runs/layout.png``.

ECO A+B equivalence, third attempt
----------------------------------

Sign-off's equiv check compares the final netlist with ``files.synth``, which for ECO A+B is the resynthesized A+B RTL. In release 1.0 it left ``u_window.product_imag[12]`` undecided at the check's fixed 50,000 conflicts. The ECO keeps the base's window multiplier and puts separately mapped rounding cells in front of it, while the resynthesis let ABC build the multiplier again from the rounded sample. Patience = 40 and a kept net on the rounded sample did not change that.

The third attempt makes the reference follow the ECO's structure:

- ``eco/b_rounding.patch`` puts the rounding in a module of its own, ``rtl/halfband2_rounding.sv``, with one instance for I and one for Q, and adds the file to ``flow/rtl.f`` and ``design.json``. The logic is the same as before.
- The A+B copy is synthesized by the unchanged ``flow/synth.tcl`` with ``--blackboxed-module halfband2_rounding`` at the head of its file list. read_slang flattens every module while it elaborates, so an attribute on the module would not reach ABC. ABC therefore builds the window multiplier from opaque inputs, as in the base, where those inputs are register outputs.
- ``flow/eco_b_reference.tcl`` maps the rounding module alone with the same steps, dont-use list and ABC script, reads the rest of the netlist, flattens the two instances into it and writes ``build/eco_ab/synth/lanciano_ddc.v`` (41,926 logic cells, 118 of them rounding).
- ``flow/eco_b_logic.tcl`` and ``flow/eco_b.tcl`` read both files. The ECO maps the same cone as before, which now comes to 107 cells instead of 99.

Before the whole run, the change was tried in a development clone on the netlists that the ECO works on. The rounding was spliced into two databases by the netlist part of ``flow/eco_b.tcl`` (an extract of the script in a scratch folder), and ``signoff run --only equiv`` compared each with a reference of the base sources with the patch's RTL hunks. That reference was synthesized in two ways, flat as release 1.0 synthesized A+B, and with the rounding kept apart as above. The flat one used a scratch copy of ``flow/synth.tcl`` without its guard and sticky count, which the port names of the new module mislead.

.. list-table::
   :header-rows: 1

   * - Rounding spliced into
     - Flat reference
     - Rounding kept apart
   * - ECO A's synthesized netlist, unplaced
     - PASS, 6 of 6 items, 16 s
     - PASS, 6 of 6 items, 22 s
   * - the base's placed database (``5_dpl.odb``)
     - ERROR, 5 of 6 items, 62 s: ``1 of 7124 registers' next states are undecided: u_window.product_imag[12]``
     - PASS, 6 of 6 items, 19 s

The placed database reproduces release 1.0's point with the flat reference, and the kept rounding removes it there. The netlist straight from synthesis shows the point with neither reference, so the repairs of placement are part of what makes the two multipliers hard to match.

On this run's A+B database, ``signoff run signoff/lanciano_ddc_eco_ab.toml --only equiv --out`` a folder of its own, started when ECO B had written the database, gave::

    PASS  equiv        6 of 6 items passed, 29 s
            note: compared only with scan_en = 0, scan_mode = 0

The whole sign-off run passed equiv as well (6 of 6 items). The tool row ``lanciano_ddc_eco_ab:equiv:registers`` left ``signoff/pending`` with commit 65186ef, and the file now holds no row. ``make check-equiv-points`` still runs on the three equiv folders, and found no point left to prove in any of them.

ECO B on ECO A
--------------

::

    cells added                           107
    cells removed                           0
    cells resized                           0
    cells moved                             0
    nets rerouted (new guides)            155
    rounding cells                        107
    sample_data loads moved                58

Sign-off counts 107 cells added and none moved, against goals of 150 and 300. No antenna diode was needed. The separately mapped rounding is deeper than release 1.0's, so the slack at slow from halfband2's output registers on the script's extraction fell from 4.845 ns before ECO B to 1.561 ns after it (2.294 ns in release 1.0). The worst setup path of the block stays in halfband2's adder tree (``term_inner[5]`` to ``sum_shared[8]``, +0.309 ns at slow).

Mutants
-------

ECO A's mutant 90 survived release 1.0: ``trigger.sv:56: '&cadence' inverted as the condition of 'if (&cadence) begin', in the logic of u_trigger.persistence``. It makes the trigger's copy of the persistence field load ``cfg_persistence`` on every clk edge but the one that ends cadence 127. No input reaches it:

- ``u_control.cadence`` and ``u_trigger.cadence`` are 7-bit counters on clk, cleared by the same reset and incremented on every edge, so they are always equal.
- The control unit's broadcast register loads the field at the edge that ends cadence 63, and three table bus stages follow it, so ``cfg_persistence`` changes only between cadence 66 and 67.
- The copy is read only in ``decision_next``, which is qualified by ``slot_next`` (cadence 35). At a slot the design holds the field as it was at cadence 127 of the period before, and the mutant holds it as it was at cadence 34. The field cannot change between those two points, and after reset both are 0.

``make prove-persistence`` proves this on the ECO A and A+B sources. ``tb/persistence_enable_check.sv`` binds a shadow register with the mutant's enable beside the copy and asserts that the two agree whenever ``slot_next`` is 1. ``flow/prove_persistence.sh`` cuts the control unit's field register to a free value in every cycle, which only widens what the trigger can see, starts from zeros as after reset, and proves the assertion with sby (abc pdr, about 2 s). ``make prove-persistence-fault`` loads the shadow at cadence 66 instead, and the proof fails on the assertion, as it must. Both ran in this run and in CI. Sign-off's own proof of the mutant does not finish on the whole design, so its table still counts 90 as a survivor.

The same function checks showed two survivors in the control draw that earlier records did not list: 100 on the base and 101 on the ECOs (``u_reset_clk.stage2 is never reset``, which delays the clk domain's reset until the next clk edge), and 103 on the base (``'&cadence' inverted, in the logic of u_trigger.trigger_run``, which starts or stops the trigger's run flag about 60 cycles early). Both can be seen at the ports. Commit 70d78a1 adds bench checks for them, written from the specification:

- ``xtrig_out`` must be 0 by 0.1 ns after rst_n falls, because rst_n is asserted asynchronously (Lanciano-DDC specification, Clocking and reset), and ``reset_clk`` now asserts its first rst_n inside an ``xtrig_out`` pulse, more than 3 ns before a clk edge.
- ``gate_off`` requests a status at cadence 72 of the period before the trigger restarts. Its trigger_run bit must still read 0 (Lanciano-DDC specification, Starting and stopping), and the status must arrive before the start.

This run used the bench of 1f2eafd. The bench of 70d78a1 was judged on this run's three databases afterwards, in a clone of 70d78a1 whose ``build/`` reads this run's netlists and databases (``--only lock,design,bench,gatesim,coverage,mutants``, each with an ``--out`` of its own). All six checks passed on each database, gatesim with 24 of 24 items.

.. list-table:: Mutants caught (``all`` and ``control`` draws) and survivors
   :header-rows: 1

   * - Sources
     - Bench of 1f2eafd (this run)
     - Bench of 70d78a1
   * - base
     - 27 of 30, 18 of 20; survivors 2, 17, 21, 100, 103
     - 27 of 30, 20 of 20; survivors 2, 17, 21
   * - ECO A
     - 27 of 30, 18 of 20; survivors 2, 17, 21, 90, 101
     - 27 of 30, 19 of 20; survivors 2, 17, 21, 90
   * - ECO A+B
     - 27 of 30, 18 of 20; survivors 2, 17, 21, 90, 101
     - 27 of 30, 19 of 20; survivors 2, 17, 21, 90

The ECO rows before this release (commit eb091c6, old rounding RTL) had the same counts and survivors as this run. Survivors 2 and 17 are the twiddle and window clips, which no input reaches, and 21 is the clean flag four pairs early, which never changes a frame's eligibility. Line and branch coverage by the design's own bench stayed at 99.1% and 96.5%.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - 
     - Base
     - ECO A
     - ECO A+B
   * - setup, worst over modes and corners
     - +0.341 ns
     - +0.335 ns
     - +0.309 ns
   * - hold, worst
     - +0.039 ns
     - +0.039 ns
     - +0.039 ns
   * - largest capacitance at slow
     - 41.9 of 64 fF
     - 44.5 of 64 fF
     - 42.9 of 64 fF
   * - logic cells
     - 41,755
     - 41,807
     - 41,926
   * - cells added, removed, moved (sign-off)
     - 
     - 101, 15, 0
     - 107, 0, 0
   * - power at the workload, static drop
     - 112.35 mW, 0.139%
     - 112.44 mW, 0.139%
     - 112.50 mW, 0.139%
   * - DRC (main rules), LVS, router markers
     - pass, pass, 0
     - pass, pass, 0
     - pass, pass, 0
   * - bench figures
     - 2.000 samples per clock, interval 128, latency 167
     - same
     - same; DC spur -157.4 dBFS rounded, -96.4 truncated

``runs/signoff.csv`` holds the ``--record`` figures of all three; the base's and ECO A's rows are unchanged. ``runs/14_excerpts_base.txt``, ``runs/14_excerpts_eco_a.txt`` and ``runs/14_excerpts_eco_ab.txt`` hold the worst paths, loads and slews of each mode and corner and the own-check lines, written by ``flow/excerpts.py``.

Own checks
----------

Every own check passed on each database, and each bad input was rejected.

.. list-table::
   :header-rows: 1

   * - 
     - Base
     - ECO A
     - ECO A+B
   * - clk skew, slow and fast
     - 0.631, 0.231 ns
     - 0.622, 0.229 ns
     - 0.629, 0.230 ns
   * - clk mean insertion delay, slow and fast
     - 3.492, 1.329 ns
     - 3.495, 1.329 ns
     - 3.491, 1.328 ns
   * - SRAM clock lead, slow and fast (15 of 15 in the band)
     - 0.844 to 1.087, 0.329 to 0.415 ns
     - 0.846 to 1.083, 0.331 to 0.414 ns
     - 0.843 to 1.091, 0.328 to 0.418 ns
   * - delay cells at the SRAM inputs
     - 14
     - 14
     - 14
   * - scan chains
     - 8 of 8 flushed (954 to 955 on clk)
     - 8 of 8 (956 to 957)
     - 8 of 8 (956 to 957)
   * - reset X, floorplan and scan, pin order, feed points
     - pass
     - pass
     - pass

``make check-equiv-points`` passed on the three equiv folders with no point left undecided, and rejected a miter that differs. ``make prove-persistence`` passed on the ECO A and A+B sources, and ``make prove-persistence-fault`` was rejected on the assertion.

``signoff run signoff/lanciano_ddc.toml --release`` on the base database of this run, with an ``--out`` of its own, ended in ``SIGNOFF PASS lanciano_ddc: 30 passed`` with the record compared.

CI (``.ci/run``) passed in fresh clones with an empty HOME, on 4 threads beside this run's later stages and the DRC runs: at 1f2eafd in 612 s and at 70d78a1 in 847 s (``ci: 2 of 2 sides passed``).

Extra DRC rules
---------------

``make drc-extra-base``, ``drc-extra-eco-a`` and ``drc-extra-eco-ab`` ran the kit's main and extra rules (``signoff/lanciano_ddc_drc.toml``) on the three GDS of this run, each with its own ``--out``, side by side and beside the later stages.

.. list-table::
   :header-rows: 1

   * - GDS
     - Rules
     - Markers
     - Time
   * - base
     - 862 (590 main, 272 extra)
     - 0, ``PASS  drc  3 of 3 items passed, 5740 s``
     - 03:32 to 05:07
   * - ECO A
     - 862
     - 0, ``PASS  drc  3 of 3 items passed, 5547 s``
     - 04:08 to 05:41
   * - ECO A+B
     - 862
     - 0, ``PASS  drc  3 of 3 items passed, 5084 s``
     - 04:28 to 05:53

Each run first held its GDS to the database (no shape missing, no cell differing) and found no marker in any of the kit's rule groups, so no script needed a fix. As in every run of the deck here, the SRAM macros are black boxes and density was not checked. The sign-off runs of the same GDS ran the 590 main rules alone, with no marker, in 1,095 s (base), 1,568 s (ECO A) and 1,197 s (ECO A+B). The three runs shared the machine with the ECO stages, the sign-off runs and CI.

Repeat at 70d78a1
-----------------

``make signoff`` ran again on 8 threads in a fresh clone of commit 70d78a1, which adds the bench checks above, with an empty ``build/``. It started at 04:59:27, shared the machine with the extra-rule DRC runs and CI for its first hour, and ended at 07:10:57 with exit 0::

    SIGNOFF PASS lanciano_ddc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lanciano_ddc_eco_a: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS lanciano_ddc_eco_ab: 30 passed; not applicable: rebuilt, levels, faults, record

Every own check passed on each database and every bad input was rejected, with ``check-equiv-points`` and ``prove-persistence``. The synthesized netlists and the final DEF of all three databases have the same md5 sums as in the run of 1f2eafd, and ``runs/signoff.csv`` came out the same. The GDS files differ only in the time stamps that the stream writer puts in them. Its mutant tables are those of the bench of 70d78a1 above: base 27 of 30 and 20 of 20, ECO A and ECO A+B 27 of 30 and 19 of 20 with survivor 90 left.

Not run, weak or open
---------------------

- The stricter antenna deck has not been run on these GDS.
- EST-0026 in 7_clock, the flow's summaries that time scan-enable paths, and the unreachable clamp at 32,767 are as in release 1.0.
