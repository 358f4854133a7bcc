Design review
=============

The plan was reviewed before any design work against the requirements by
reviewers who had no part in it. Each finding below was shown with a failing
case. The table gives the fix that is now part of the plan, or the reason for
none, and the test or run that covers it. Test names are the testbench's runs
and their parts (``+test=NAME``), described in ``tb/README.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The next step's particles arrive before the next grid and about 125
       of them are gathered against the old grid with no flag.
     - serious
     - End-of-step flag in particle bit 112. The flagged particle retires
       the grid after its reads, a load is accepted only into a retired
       grid, and particles wait for all 1,024 beats. A register command also
       retires the grid.
     - ``steps``
   * - R2
     - A configuration reset held the divider, so ``cfg_clk`` stopped and
       the configuration domain was never reset; ``s_axil_rvalid`` stayed
       high and a read completed in reset.
     - serious
     - No reset holds the divider. The configuration reset is released by a
       synchronizer on ``cfg_clk``.
     - ``cfg_reset``, four-state check after reset
   * - R3
     - The phase of ``cfg_clk`` against the tile was left to chance, which
       left 178.8 ps for AXI4-Lite inputs, and a ``cfg_phase`` output needed
       SLVT cells.
     - serious
     - ``cfg_phase`` is an input with the tile's divided clock level. A port
       register takes it and the divider loads from that register, so the
       edges agree by construction.
     - every run drives ``cfg_phase`` as the tile does; ``registers``;
       sign-off port budget on ``cfg_phase``
   * - R4
     - A handshake pending on the first edge of a reset completed while the
       receiving register was reset, and its data was lost.
     - serious
     - Every valid and ready output is gated by its domain's synchronized
       reset as soon as that asserts.
     - ``core_reset``, ``cfg_reset``, with assertions in every run
   * - R5
     - A core reset alone marked a loaded grid as not loaded, or restarted
       the beat count in mid-load, and the node deadlocked.
     - serious
     - Banks, beat count and grid state are kept through a core reset alone,
       and cleared only by both resets together or by the clear command.
     - ``core_reset`` (reset at beat 600, and after a complete load)
   * - R6
     - With the divider clocked from a balanced leaf, ``cfg_clk`` insertion
       would reach about 605 ps against 420 ps.
     - serious
     - The divider's clock pin is taken near the root, and the ``cfg_clk``
       subtree lands with the ``clk`` leaves.
     - clock report after the tree is built (not yet run)
   * - R7
     - AXI4-Lite budgets counted from a ``cfg_clk`` arrival that the tile
       does not share.
     - serious
     - As for R6, the means of both clocks agree within the skew window.
     - clock report after the tree is built (not yet run)
   * - R8
     - Lane counts 3, 5, 6 and 7 were refused although 2 to 8 are accepted.
     - serious
     - None to the function. With eight parity banks those counts read a
       stencil no faster than the power of two below them, so their extra
       lanes would serve nothing, and two lanes already miss the order-4
       latency. The RTL stops elaboration with a message for them.
     - the lane-count test (``tools/run_lanes.sh``): bit-exact runs and
       throughput at 2 and 8 lanes, and elaboration stopping at 3
   * - R9
     - The size limit of 100,000 cells was read as relaxing the 50,000-cell
       target.
     - serious
     - None. The limit is a ceiling at twice the estimate; ``LANES`` sets the
       size toward 50,000 placed cells.
     - cell count by unit of the first synthesis and of placement, in the
       run record
   * - R10
     - With stencil origin x = 1 the half-word select changed every cycle,
       so the crossbar select did not change only with dz.
     - minor
     - The half is selected beside each bank with ``x[1]`` carried along
       with the address.
     - ``edges`` (origins of both ``x[1]`` values, across the wrap)
   * - R11
     - A two-word energy sum could be read torn across a carry.
     - minor
     - Reading the low word latches the high word; the interface document
       gives the read order.
     - ``registers``
   * - R12
     - Four separate 48x24 charge multipliers cost about 11,000 cells, not
       4,000.
     - minor
     - One 48x24 multiplier shared by the four sums.
     - cell count by unit of the first synthesis; latency figures of
       ``workload``

Second review
-------------

A second reading of the plan against the requirements, after the RTL was
written, found the five cases below. Each held for the plan as it then
stood. R16 was already met by the design, and the interface document now
states the rule.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13
     - A step in which the tile holds no particle sends no flagged record,
       so its grid is never retired. The next step's particles are gathered
       against it and every later force is one step old, with no error.
     - serious
     - Particle record bit 113 ``empty_step`` marks a record with no
       particle, which the tile sends for every empty step. It leaves the
       queue in order once the records ahead of it are written, retires the
       grid, gives no force record and ends the step's energy.
     - ``steps`` (part ``empty_steps``)
   * - R14
     - A reset that asserted at once reached the ready gates and the
       synchronous resets at any point in the cycle, so the grid source
       could count beat 500 as taken while the beat counter did not, and
       every later point of the load moved by one.
     - serious
     - The second synchronizer register is a plain register that drives
       the gates and the synchronous resets, so each reset asserts and
       releases at a clock edge and its fanout is timed as ordinary paths.
     - ``core_reset`` (part ``reset_edges``)
   * - R15
     - The energy sum had no point at which it restarted, so a host reading
       after a step ended got that step's energy plus part of the next one.
     - serious
     - The end of each step copies the sum to the step energy, advances
       ``STEP_COUNT`` and restarts the sum. A read of ``STEP_COUNT``
       latches the step energy for ``STEP_ENERGY_LO`` and ``STEP_ENERGY_HI``.
     - ``steps`` (part ``step_energy``)
   * - R16
     - With ``force_out_ready`` held low, the particles already in the
       pipeline when the result queue fills had no rule, and their records
       could be overwritten or dropped.
     - serious
     - None to the design, which already reserves a result entry as each
       particle leaves the particle queue. The interface document now
       states that rule.
     - ``backpressure`` (part ``result_full``)
   * - R17
     - A retire command written during a core reset was answered by the
       register file and then cleared by the core reset, so the old grid
       stayed in use.
     - serious
     - A command is held in the configuration domain until the core, out of
       reset, takes it, and the ``COMMAND`` write is answered only then. A
       retire command that the core has taken survives a core reset alone.
     - ``core_reset`` (part ``command_reset``)
