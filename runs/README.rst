Runs
====

Each decisive run has a record in this folder. Timing is setup at SS unless
a column says otherwise; a dash means the run stopped before that figure
exists. Area is the cell and macro area of the design (for a unit alone,
its own cell area).

Up to release 1.5 the Overflow column counts gcell edges short of real
tracks at global route. The global router's own count of gcell edges over
the adjusted capacity was higher: 18 at the end of release 1.0's global
route (the layout of releases 1.0 to 1.2), and 29 after the first global
route and 27 after the repair in release 1.3's run 3 (the layout of releases
1.3 to 1.5). From release 1.6 on the column gives the router's count after
the repair (``13_global_route_edges.rst``).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - weight unit alone, before
     - ``ddaf5dc``
     - synthesis
     - -44.6
     -
     -
     -
     -
     - 18,581
     - 
     - ``02_weight_unit.rst``
   * - weight unit alone, after
     - ``c26d5d7``
     - synthesis
     - +76.6
     -
     -
     -
     -
     - 11,960
     - 1,715
     - ``02_weight_unit.rst``
   * - first synthesis by unit
     - ``c26d5d7``
     - synthesis
     -
     -
     -
     -
     -
     - 54,714
     - 15,996
     - ``01_first_synthesis.rst``
   * - trial placement, first
     - ``c26d5d7``
     - placement
     - +8.4
     - 0
     -
     -
     -
     - 56,266
     - 16,715
     - ``03_trial_placement.rst``
   * - trial placement, after fixes
     - ``9e00177``
     - placement
     - +10.4
     - 0
     -
     -
     -
     - 56,310
     - 16,950
     - ``03_trial_placement.rst``
   * - clock tree and repair
     - ``fd9419e``
     - clock tree
     - +1.3
     - 0
     - +5.0 (FF)
     -
     -
     - 58,007
     -
     - ``04_clock_tree.rst``
   * - global route and repair
     - ``fd9419e``
     - global route
     - +11.4
     - 0
     - +5.2 (FF)
     - 2 edges
     -
     - 58,277
     -
     - ``04_clock_tree.rst``
   * - detailed route and full sign-off
     - ``2410d8e``
     - sign-off
     - +6.6
     - 0
     - +2.3 (FF)
     - 0
     - 42,139
     - 58,301
     - 17,137
     - ``05_first_signoff.rst``
   * - power grid, port buffers, scan gating (first layout's RTL)
     - ``b9b36a7`` with the grid of ``f02a16f``
     - sign-off (part)
     - +11.1
     - 0
     - -7.3 (FF, shift)
     - 0
     - 0
     - 58,441
     -
     - ``06_second_signoff.rst``
   * - second review's RTL, full sign-off
     - ``f02a16f``
     - sign-off
     - +4.6
     - 0
     - -0.15 (FF)
     - 0
     - 0
     - 59,357
     - 17,105
     - ``06_second_signoff.rst``
   * - M9 at 5.4 um, hold aim 7 ps, full sign-off
     - ``e10070b``
     - sign-off (PASS)
     - +9.3
     - 0
     - +4.7 (FF)
     - 0
     - 0
     - 59,504
     - 17,116
     - ``06_second_signoff.rst``
   * - frozen outline, ECO stage, clean rebuild and full sign-off
     - ``fbc0090``
     - sign-off (PASS)
     - +9.3
     - 0
     - +4.7 (FF)
     - 0
     - 0
     - 59,504
     - 17,116
     - ``07_clean_rebuild.rst``
   * - release 1.0 in capture mode, before the ECO (slack checks only)
     - ``c100828``
     - sign-off, timing
     - +9.3
     - 0
     - -26.5 (SS, capture removal)
     - 0
     -
     - 59,504
     - 17,116
     - ``08_capture_eco.rst``
   * - capture ECO on release 1.0, full sign-off in three modes
     - ``5901211``
     - sign-off (PASS)
     - +9.3
     - 0
     - +4.7 (FF)
     - 0
     - 0
     - 59,508
     - 17,116
     - ``08_capture_eco.rst``
   * - release 1.1, new clone, test command and full sign-off
     - ``6b78ab7``
     - sign-off (PASS)
     - +9.3
     - 0
     - +4.7 (FF)
     - 0
     - 0
     - 59,508
     - 17,116
     - ``08_capture_eco.rst``
   * - functional ECO on release 1.1 (release 1.2), full sign-off in three
       modes, with ``--record``
     - ``5f041e2``
     - sign-off (PASS)
     - +10.2
     - 0
     - +4.6 (FF)
     - 0
     - 0
     - 59,513
     - 17,117
     - ``09_function_eco.rst``
   * - release 1.2, new clone, test command and full sign-off
     - ``7cef327``
     - sign-off (PASS)
     - +10.2
     - 0
     - +4.6 (FF)
     - 0
     - 0
     - 59,513
     - 17,117
     - ``09_function_eco.rst``
   * - release 1.3, run 1: gated SRAM clocks, pins from the pin placer
       (sign-off ``slack`` and ``power`` only)
     - ``1523840``
     - ECO stage
     - +6.2 (flow)
     - 0
     - +1.5 (FF, flow)
     - 0
     - 0
     - 60,427
     -
     - ``10_sram_clock_gates.rst``
   * - release 1.3, run 2: release 1.2's pins, full sign-off (``clocks``
       failed)
     - ``5545022``
     - sign-off (FAIL)
     - +5.6 (flow)
     - 0
     - +7.0 (FF, flow)
     - 0
     - 0
     - 59,794
     -
     - ``10_sram_clock_gates.rst``
   * - release 1.3, run 3: divider at the ``clk`` pin, full sign-off in three
       modes, with ``--record``
     - ``9a12f3d``
     - sign-off (PASS)
     - +14.2
     - 0
     - +4.7 (FF)
     - 0
     - 0
     - 60,023
     - 17,181
     - ``10_sram_clock_gates.rst``
   * - release 1.3, new clone, test command and full sign-off
     - ``a9aafa7``
     - sign-off (PASS)
     - +14.2
     - 0
     - +4.7 (FF)
     - 0
     - 0
     - 60,023
     - 17,181
     - ``10_sram_clock_gates.rst``
   * - release 1.4: scan view and capture test on release 1.3's layout
       (own checks only)
     - ``dbf3104``
     - capture test (PASS)
     - +14.2
     - 0
     - +4.7 (FF)
     - 0
     - 0
     - 60,023
     - 17,181
     - ``11_scan_view_capture.rst``
   * - release 1.4, new clone, test command and full sign-off
     - ``1bbf0b5``
     - sign-off (PASS)
     - +14.2
     - 0
     - +4.7 (FF)
     - 0
     - 0
     - 60,023
     - 17,181
     - ``11_scan_view_capture.rst``
   * - release 1.5: constrained capture patterns on release 1.3's layout
       (own checks only)
     - ``55158aa``
     - capture test (PASS)
     - +14.2
     - 0
     - +4.7 (FF)
     - 0
     - 0
     - 60,023
     - 17,181
     - ``12_constrained_capture.rst``
   * - release 1.5, new clone, test command and full sign-off
     - ``5e0b9c4``
     - sign-off (PASS)
     - +14.2
     - 0
     - +4.7 (FF)
     - 0
     - 0
     - 60,023
     - 17,181
     - ``12_constrained_capture.rst``
   * - release 1.6: SRAM and wide nets below M6, new layout from global
       route, full sign-off
     - ``4f0558e``
     - sign-off (PASS)
     - +9.5
     - 0
     - +2.9 (FF)
     - 0 (router's count)
     - 0
     - 60,060
     - 17,184
     - ``13_global_route_edges.rst``
   * - release 1.6, new clone, test command and full sign-off
     - ``a47d3c3``
     - sign-off (PASS)
     - +9.5
     - 0
     - +2.9 (FF)
     - 0 (router's count)
     - 0
     - 60,060
     - 17,184
     - ``13_global_route_edges.rst``
   * - release 1.7: ECO timed as the sign-off, models for use with no
       derate, full sign-off
     - ``73d4eba``
     - sign-off (PASS)
     - +8.9
     - 0
     - +7.0 (FF)
     - 0 (router's count)
     - 0
     - 60,126
     - 17,188
     - ``14_eco_timing.rst``, ``14_timing_models.rst``
   * - release 1.7, new clone, test command and full sign-off
     - ``d2c5025``
     - sign-off (PASS)
     - +8.9
     - 0
     - +7.0 (FF)
     - 0 (router's count)
     - 0
     - 60,126
     - 17,188
     - ``14_eco_timing.rst``, ``14_timing_models.rst``
   * - release 1.8: stuck-at coverage run on release 1.7's delivered
       layout, 94.10% test coverage
     - ``c05b2c4``
     - coverage run (layout not rebuilt)
     - +8.9
     - 0
     - +7.0 (FF)
     - 0 (router's count)
     - 0
     - 60,126
     - 17,188
     - ``15_stuck_at_coverage.rst``
   * - release 1.9: fixed RTL with release 1.8's route settings (25% on
       M6); four more ideas at global route in the record
     - ``e169ce3``
     - global route (stopped)
     - +7.6
     - 0
     - +2.8 (FF)
     - 1 (router's count)
     -
     - 59,754
     -
     - ``16_grid_retire_reset_sync.rst``
   * - release 1.9: new layout of the fixed RTL, 15% on M6, full sign-off
     - ``9643aa6``
     - sign-off (PASS)
     - +10.4
     - 0
     - +0.86 (FF)
     - 0 (router's count)
     - 0
     - 59,957
     - 17,133
     - ``16_grid_retire_reset_sync.rst``
   * - release 1.9, new clone, test command and full sign-off
     - ``d911d2e``
     - sign-off (PASS)
     - +10.4
     - 0
     - +0.86 (FF)
     - 0 (router's count)
     - 0
     - 59,957
     - 17,133
     - ``16_grid_retire_reset_sync.rst``
   * - release 1.10: new layout of the RTL that drops a waiting retire
       command in a core reset, release 1.9's settings, full sign-off
     - ``20f3f4c``
     - sign-off (PASS)
     - +3.1
     - 0
     - +3.3 (FF)
     - 0 (router's count)
     - 0
     - 60,287
     - 17,147
     - ``17_retire_reset.rst``
   * - release 1.10, new clone, test command and full sign-off
     - ``f5bd7a2``
     - sign-off (PASS)
     - +3.1
     - 0
     - +3.3 (FF)
     - 0 (router's count)
     - 0
     - 60,287
     - 17,147
     - ``17_retire_reset.rst``
