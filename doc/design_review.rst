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

Release 1.2 review
------------------

Release 1.2 adds the sticky flag ``force_saturated`` as bit 5 of
``STATUS``. The change was read against its request, together with the
Registers, Resets and Saturation flag sections of the interface document
and the force unit's entry in the unit table of the specification. The RTL,
the testbench and the model were not consulted.

Every case was worked by hand, edge by edge, as a host or a testbench writer
would work it. Edges are counted on ``clk``, and a ``cfg_clk`` edge falls on
every second one. The core reset register sets at edge ``k``, and an
``energy_clear`` is written at the ``cfg_clk`` edge ``W``. Every fix in
the table has since been made in the interface document (sections Force
record, Resets, Registers and Saturation flag). R24 was settled by its first
choice: the document states that the flag covers a run and is cleared with
``energy_clear`` before the run starts.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R18
     - At edge ``k`` a saturated record enters the result queue, an
       ``energy_clear`` taken in the cycle before ``k`` acts, and the core
       reset register sets. The first rule of the set and clear table gives
       0 after ``k``, and the second gives 1 for one cycle.
     - minor
     - State that ``energy_clear`` wins over a set at every edge, so the
       rule for a set at the edge at which the core reset register sets
       applies only when no ``energy_clear`` acts there.
     - ``saturation`` (``energy_clear`` swept over 20 delays across a
       saturated record's entry edge, flag against ``PARTICLE_COUNT``);
       a core reset at that edge is not hit
   * - R19
     - A saturated record is due from the force unit at ``k + 1``. The
       pipeline still holds it in the cycle after ``k``, so the stated
       reason that no record enters during the core reset (the pipeline is
       empty) does not hold at ``k + 1``, and the text leaves open whether
       it enters there.
     - editorial
     - Replace the third rule by one that says the flag is 0 after every
       edge from ``k + 1`` to the release edge, whatever the force unit
       writes, because the core reset clears it at each of them.
     - ``saturation_resets`` (core reset in mid-stream, first read out
       of it)
   * - R20
     - ``energy_clear`` written at ``W`` acts at ``W + 1``, which is never
       a ``cfg_clk`` edge, so the rule for a read accepted at the edge at
       which ``energy_clear`` acts can only apply after a core reset, when
       the flag is already 0. With the flag set at ``W`` and the clear
       written at ``W``, the next read returns 0, although the text says
       that the read after the set returns 1.
     - editorial
     - Give the reachable rule instead. A read accepted at ``W`` or before
       returns the flag as it was before the clear, and a read accepted at
       ``W + 2`` returns 0. A later read after a set returns 1 unless
       ``energy_clear`` or the core reset has cleared the flag in between.
     - ``saturation`` (reads at the edge that performs ``energy_clear``
       and at the next ``cfg_clk`` edge)
   * - R21
     - After saturated traffic a configuration reset alone is applied. The
       reset table says that it returns every register to its default,
       which includes ``STATUS``, ``PARTICLE_COUNT``, the energy sum and the
       step registers, while the flag is said to keep its value. The
       count, the energy and the step count then have two readings, and a
       host can see the flag set with a count of 0.
     - minor
     - Say that the configuration reset returns ``CONTROL`` to its default,
       and that the energy sum, the particle count, the step energy, the
       step count and ``force_saturated`` are held in the core and keep
       their values.
     - ``saturation_resets`` (flag kept through a configuration reset);
       ``cfg_reset`` for the counts
   * - R22
     - The configuration reset is released at a ``cfg_clk`` edge ``r``,
       and the first read is accepted at ``r + 2``. A particle that left
       the queue before the reset can enter saturated at ``r + 1``, after
       the release. The first-read table names only sets during the reset,
       while the read returns 1. The table also counts the first cycle in
       ``clk`` for one reset and in ``cfg_clk`` for the other without
       saying so.
     - editorial
     - Make the row read "the flag as it stands before the read's edge,
       including a set by a record that entered during the reset or after
       its release", and name the clock of the first cycle in each row.
     - ``saturation_resets`` (a saturated record during a configuration
       reset); a set after the release only by the monitor of every
       ``STATUS`` read
   * - R23
     - The host reads ``STATUS`` at one edge (flag 0) and
       ``PARTICLE_COUNT`` at a later one (count ``N``). A saturated record
       that enters between the two reads is in ``N`` while the flag read 0,
       so the pair does not tell whether any counted record saturated. In
       the other order a flag of 0 covers all ``N`` records.
     - minor
     - Give the read order next to that of the energy words. To learn
       whether any counted record saturated, ``PARTICLE_COUNT`` is read
       first and ``STATUS`` second, and a flag of 0 then covers every
       record in the count.
     - none; it is advice to the host
   * - R24
     - A host that checks each step reads the flag after step ``n`` ends
       and writes ``energy_clear`` to rearm it. The clear also drops the
       energy of step ``n + 1`` records already added and restarts
       ``STEP_COUNT``, which undoes the step energy scheme of R15, and
       saturated records of step ``n`` still in the pipeline set the
       rearmed flag. The flag cannot be tied to a step.
     - minor
     - Either state that the flag covers a run and is cleared with
       ``energy_clear`` before the run starts, or add in a further change a
       copy of the flag that each step end takes with the step energy and
       that is read with it.
     - none; the text states the flag's scope
   * - R25
     - A rounded force of exactly ``2^31 - 1`` or ``-2^31`` equals the
       limit, but ``sat32`` does not change it. The force record says only
       that the bit is set if a force "was saturated", so neither bit 114
       nor the flag is defined for these values. The flag's description
       also blames the grid's scaling alone, where a large charge has the
       same effect.
     - editorial
     - Define ``saturated`` as set when ``sat32`` changes any of the three
       rounded forces, that is when ``rne(-(A * q), 30)`` lies outside
       ``-2^31 .. 2^31 - 1``, and speak of the scaling of the grid or the
       charges.
     - ``extreme`` (records at the force limits against the model)
   * - R26
     - A host used to write-1-to-clear status bits writes 0x20 to
       ``STATUS``. Only unused addresses are said to ignore writes, so the
       effect of a write to a read-only register and its response are not
       given.
     - editorial
     - State that a write to a read-only register changes nothing and is
       answered OKAY, and that only ``energy_clear`` and the core reset
       clear ``force_saturated``.
     - ``saturation`` (a write of ones to ``STATUS`` leaves the flag);
       no broken copy makes that check fail
   * - R27
     - Found by the testbench, not by the review. A ``STATUS`` read
       accepted at the edge at which the flag sets returns 1 in both
       simulators, where the text says 0. ``cfg_clk`` comes from a register
       on ``clk``, so zero-delay simulation runs the ``cfg_clk`` registers
       after the ``clk`` registers at a shared edge. ``PARTICLE_COUNT`` and
       the other status values behave alike.
     - minor
     - None to the design: the layout takes the value before the edge, as
       the hold checks of the paths from ``clk`` to ``cfg_clk`` registers
       show. The Registers section now says so and notes what zero-delay
       simulation shows.
     - ``saturation_edge``, a listed miss of the testbench, kept out of the
       sign-off runs; sign-off ``slack`` (hold)

Cases worked without a finding: a saturated record and ``energy_clear`` at
one edge (flag 0, with the record's energy and count), a set at ``k`` with
no clear (1 for one cycle, as for any transfer at ``k``), a saturated record
held in the result queue or offered on ``force_out`` when the core reset
asserts (the record is lost and the flag clears at ``k + 1``), an
``energy_clear`` written during a core reset (it acts at ``s + 2`` and the
flag is already 0), both resets together released in either order, the
first read after a core reset alone, a read at the ``cfg_clk`` edge at which
the flag sets and a set between two ``cfg_clk`` edges, backpressure on
``force_out`` (the flag sets on entry with the count and energy, whatever
``force_out_ready`` does), ``empty_step`` records (no force record, no set),
and ``grid_retire`` and ``grid_clear`` (no effect on the flag).

Release 1.3 review
------------------

Release 1.3 clocks each of the ten SRAM macros through a clock gate whose
enable is the macro's enable, to recover the clock power that the SRAM
views charge on every edge. The plan's release 1.3 section was read against
the requirements and the whole plan in the review of the release 1.3 plan,
which found the four cases below. The table gives the fix that the plan now
takes and the check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R28
     - A draft of the plan added about 595 spare cells (1% of 59,500) with
       open outputs, and spare flops on no scan chain. Every cell must serve
       the function, and full scan leaves only the reset synchronizers and
       the divider off the chains.
     - serious
     - No spare cells. Later changes go through the scripted ECO stages of
       the flow.
     - the floorplan, scan and threshold check on the release 1.3 layout
       (``make check-final``, every flop on a chain but the reset
       synchronizers and the divider) in ``make signoff``
   * - R29
     - The enable of the gate in ``sram_256x64`` is stuck at 1. Every bank
       is clocked in every cycle, ``ce_in`` still qualifies each access,
       every result matches the model and the testbench passes, while the
       block stays near 77.7 mW. The testbench gives the power estimate no
       count of macro edges. A result queue gate that opens whenever a
       record is held does not show in a count of ``ce_in`` cycles either,
       and under a long stall it takes up to (1 - 2/16) x 3.026 = 2.65 mW
       more than that count predicts.
     - serious
     - The estimate takes each macro's gated clock edges and ``ce_in``
       cycles, counted over the workload window with the testbench
       unchanged. The project's macro clock check compares the two counts
       and was seen to fail on a gate enable tied high. The assertion
       ``no_spare_edge`` also fails the testbench on such an enable, and the
       sign-off's power goal bounds the layout.
     - the macro clock check (``tools/macro_clocks.sh``) on the RTL in CI
       and on the final netlist in ``make signoff``; ``enabled_edge`` and
       ``no_spare_edge``; sign-off goal ``power_mw``
   * - R30
     - The plan did not say which RTL the new layout is built from. A reader
       could take the release 1.2 flag to exist only as the ECO patch of the
       release 1.2 layout, and a layout built anew would then drop
       ``STATUS`` bit 5.
     - minor
     - ``rtl/`` is the RTL of release 1.2, with the flag, plus the gates.
       The reverse patch and the rebuild of the base layout leave
       ``make signoff``.
     - the testbench's saturation checks on the RTL (sign-off ``bench``)
       and on the release 1.3 netlist (``gatesim``); ``equiv`` proving the
       release 1.3 netlist against ``rtl/``
   * - R31
     - The plan's power breakdown was worded two ways, and one of them
       called the whole 48.6 mW of the SRAMs the views. Of it 31.6 mW comes
       from the views and 17.0 mW is the specification's fixed macro power,
       which no gate saves.
     - minor
     - The breakdown reads 29.1 + 31.6 + 17.0 = 77.7 mW (logic, views and
       fixed macro power), and only the 31.6 mW counts as recoverable.
     - the power breakdown by class and by macro, before and after, in the
       run record of release 1.3 (``flow/power_breakdown.py``)

Cases worked without a finding: the views' 3.026 mW for each macro clocked
in every cycle and 31.6 mW for the ten, the 65.0 mW target, the duty of the
banks on the workload, the timing of the gate's latch and the absence of
glitches on the gated clock, the result queue's wider enable as a superset
of ``ce_in``, enable setup at SS and hold at FF, shift and capture with the
test enable tied low, each reset alone, the tree's insertion with the macro
pins behind their gates, and the unchanged latency.

Release 1.4 review
------------------

Release 1.4 hands the tile a scan view it can generate and diagnose
patterns from, and proves the capture cycle on the delivered netlist. The
RTL, constraints, layout and limits do not change. The plan's release 1.4
section was read against the requirements and the whole plan in the review
of the release 1.4 plan, which found the five cases below. The table gives
the fix that the plan now takes and the check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R32
     - A timed simulation of the testbench on the annotated netlist was to
       settle the part ``saturation_edge``. The bench drives its inputs at
       the clock edge, so ``arvalid`` reaches its register tens of
       picoseconds after the ``clk`` edge while the ``cfg_clk`` leaf comes
       later: the read is taken a cycle early and returns the flag from
       before the set, which looks like the specified value, or the hold
       checks make those registers unknown. A clean run would only repeat
       what the hold analysis proves at one corner.
     - serious
     - No timed simulation. The part stays a listed miss, with the
       sign-off's hold checks on the paths from ``clk`` to ``cfg_clk``
       registers as the evidence for the layout's value.
     - the listed miss in the testbench notes and the README; sign-off
       ``slack`` (hold at FF, all three modes)
   * - R33
     - The SRAM gates in capture are never observed. With one bank gate's
       enable tied low and a loaded state that reads that bank, a single
       capture edge lets every register take the output that the test gave
       the macro beforehand; the read data would come only after the edge,
       and ``ce_in`` is off through the unload, so both simulations unload
       the same bits. If the given output is set only once, a read in the
       layout's capture carries into the next pattern while the reference
       starts afresh.
     - serious
     - At each capture edge both simulations record which macros saw a
       clock edge, which must be those with ``ce_in`` high, and compare
       pins, read data and written words. A quarter of the patterns take
       two capture edges, and each macro's content and output are restored
       on both sides before every pattern's capture.
     - the capture test (``make capture-test`` in CI, ``capture-final`` in
       ``make signoff``), seen failing on a netlist copy with bank 0's gate
       enable tied low (``make capture-rejects``)
   * - R34
     - The compare passes when the test-mode logic of ``rtl/`` is wrong or
       the reference is unknown. With the test clock mux selecting on
       ``scan_en`` instead of ``test_mode``, shift still works and the
       flush passes; in capture the ``cfg_clk`` registers take the divided
       clock, the reference's divider was never clocked, those registers
       are unknown there, and a bit unknown only in the reference was
       merely counted. Any test-mode fault of the RTL passes the same way,
       since the reference comes from the same RTL.
     - serious
     - Checks from the specification beside the compare: any unknown value
       on either side fails, outside a written list; every scan flop
       captures a value other than its loaded one in at least one pattern,
       outside a written list; with a reset asserted through the bypass,
       the registers that the domain's reset alone sets take their reset
       values and the domain's valid and ready outputs are low.
     - the capture test, seen failing on a netlist copy whose test clock mux
       selects on ``scan_en`` (configuration registers that never capture,
       wrong reset values, outputs and unload)
   * - R35
     - Loading and unloading through one chain description hides order and
       inversion errors. If the description drops the inversion mark of a
       cell that holds its value in the capture (its clock gate closed), the
       load puts the complement into the flop, the capture holds it and the
       unload reads it back through the same wrong mark, so the pattern
       passes; a swap of two such cells passes the same way.
     - serious
     - After each load every scan flop's state in the layout's simulation is
       read by name and compared with the bit that the description places
       there.
     - the capture test, seen failing on a scan view with two neighbouring
       cells swapped and on one with an inversion mark dropped; the views
       check, seen failing on the swapped copy
   * - R36
     - A chain listing alone does not let the tile generate patterns for a
       hard macro. A test engineer given the order of the flops still has
       to guess the shift and capture procedures, the states of
       ``test_mode``, the resets and ``cfg_phase``, and the clock waveform,
       and a DEF ``SCANCHAINS`` section serves reordering in placement,
       which a hard macro never has.
     - minor
     - The scan view is a STIL test protocol (``sge.stil``) with the chains,
       inversion marks, timing and procedures, held to the netlist's chains
       by the views check, and the integration notes carry the protocol as
       a table.
     - ``make check-views`` (in ``make signoff``) and the capture test,
       which loads and unloads through that file

Cases worked without a finding: the scan-out AND gate in capture, the
divider and the ``cfg_phase`` port register left off the chains (``cfg_clk``
is ``clk`` in test mode), patterns drawn from a seed with no file added to
the locked cases, and the layout, constraints and limits left untouched, so
that the delivered DEF keeps its checksum.

Release 1.8 review
------------------

Release 1.8 gives the block's stuck-at coverage in the capture mode, from
the project's own fault simulator and test generator, and hands the tile the
patterns as a STIL view. The RTL, constraints, testbench and layout do not
change. The plan's release 1.8 section was read against the requirements and
the whole plan in the review of the release 1.8 plan, by reading alone,
which found the five cases below. The table gives the fix that the plan now
takes and the check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R37
     - The SRAM model credited values that no tester can apply. In a
       pattern with one capture edge the crossbar register samples bank 3's
       read data. The capture test gives every macro its words and its read
       output by name before each capture, so faults in the read cone (the
       crossbar, the half-word selects, the inputs of the queue heads, the
       addresses behind two-edge reads) would be counted on words that the
       pattern never set. The STIL file would expect those values and fail
       a good die.
     - serious
     - In the fault simulation, the generator, the STIL file and its replay,
       SRAM content is unknown from power-up and changes only through
       writes in earlier captures of the set, in file order. Read data is
       known only for a word written earlier, and nothing is set by name or
       restored.
     - the replay of the pattern view from the file alone on the delivered
       netlist (``make replay-final``), with the project's SRAM model; the
       fault simulator's SRAM model, which starts every pattern with unknown
       content
   * - R38
     - Faults were to be proven untestable against the chosen procedure,
       so the SRAM shadow would leave the denominator. With the content
       restored and at most two edges, a complete satisfiability check finds
       no pattern for a grid bank's write-data pin stuck at 0, and that
       fault and about 1,500 like it would count as untestable, although a
       write in one pattern and a read in a later one shows them. The core
       reset bypass would go the same way with the resets held constant.
     - serious
     - Only tied faults (a tie cell or ``test_mode`` high) and faults that
       no single capture frame can show, with every flop state and SRAM
       output free and every next state and SRAM pin observed, leave the
       denominator. Faults that only the procedure rules out stay not
       detected, and the resets and ``cfg_phase`` are inputs.
     - the redundancy proofs of the coverage run; a sample of the redundant
       faults planted in netlist copies and proven equal to the fault-free
       netlist by the equivalence checker (``tools/redundant_proof.sh``),
       seen failing on a testable fault claimed redundant
   * - R39
     - The cross-check's netlist verdict saw what a tester cannot. A
       write-data pin fault taken from the faults not detected fails the
       capture test's compare of written words, so the netlist side calls it
       detected while the fault simulator rightly does not. A reset
       synchronizer fault and any chain fault fail the load check by name.
       A correct simulator would fail the check, and one that observes macro
       inputs would pass it.
     - serious
     - The netlist verdict counts only unloaded ``scan_out`` bits and
       strobed outputs, and chain faults are judged on the flush. The sample
       includes macro inputs, tied test enables and flops off the chains.
     - the planted-fault check (``atpg/planted.py``,
       ``tools/planted_replay.sh``), which must fail with a fault simulator
       that observes macro inputs (``faultsim --observe-macro-inputs``)
   * - R40
     - CI could not hold the cross-check as planned. A netlist run for each
       sampled fault takes about 76 s for 512 patterns on four threads, so
       one fault of each cell type would add tens of minutes to a CI of 18
       minutes, and hours to ``make signoff``.
     - serious
     - Faults whose cones do not meet are planted together in one netlist
       copy and simulated as the same multiple fault. CI runs one copy with
       one fault of each class on 64 patterns and holds the fault-free
       responses to the trace that the capture test already writes. The full
       copies and the proofs run in ``make signoff``, with their run times
       and proof limits stated.
     - the CI check (``atpg/ci.py``, ``make atpg-ci``) and its measured
       time in the run record of release 1.8
   * - R41
     - The replay never read the file's expected values or masks. If the
       writer gives one chain's expected unload in load order, drops its
       scan inversion, or masks every bit behind the macros, a replay held
       to its own reference run still passes, and the coverage ignores the
       masks.
     - serious
     - The replay takes the loads, inputs, expected values and masks from
       the file alone and drives only pins. The coverage figure is the fault
       simulation of the file as read back, with masked bits unobserved, and
       the masked share is given.
     - the replay (``make replay-final``), seen failing on a flipped
       expected bit and on a reversed chain (``make replay-rejects``); the
       run with extra masks in the coverage run (``atpg/flow.py``), whose
       figure dropped

Release 1.9 review
------------------

Release 1.9 mends three faults found in the delivered design of release 1.8,
two in the RTL and one in a flow check, and lays the block out again. The
table gives each failing case, the fix and the check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R42
     - The flagged particle retired the grid once its last read was issued,
       about 14 cycles before its record was offered and up to 257 records
       earlier under backpressure, and the next load began at once. A core
       reset alone in that window lost the step's last records with no grid
       left for them: the particles that the tile sent again were gathered
       against the next step's grid, and every later step one grid late.
       The retire command did the same once no particle was in the gather.
     - serious
     - The grid is retired at the edge after the flagged record is taken
       on ``force_out``, which a core reset at that edge does not stop. The
       retire command waits until every particle that left the queue before
       it has had its record taken, and a core reset alone drops it.
     - testbench parts ``flagged_reset`` and ``flagged_held`` (run
       ``core_reset``) at both orders, the first beat's edge in ``steps``,
       and the last check of ``command_reset``
   * - R43
     - The reset synchronizers' second register was the reset register, so
       an asynchronous fall reached the ready gates, the grid store's
       accept term and every synchronous reset through one sampling
       register. Settling late from a fall near its clock edge, it could let
       the grid source see a beat taken that the beat counter did not count,
       or the AXI4-Lite master a request that the register file did not
       take.
     - serious
     - A third register samples the second and is the reset register, so
       the assertion, as the release, passes two plain sampling registers.
       A reset asserts from edge ``k + 1`` and releases at ``s + 2``.
     - the testbench's reset model and ``reset_edges``, the unit bench of
       ``clock_reset``, the sign-off's crossing check with three stages
   * - R44
     - The clock report judged only the ``clk`` and ``cfg_clk`` register
       groups against the insertion limits, so an SRAM clock pin or the
       divider over 350 ps would have passed.
     - minor
     - Every group is judged against the limit of each clock that reaches
       it, and a clock with no limit is a fault.
     - ``make clock-report-final``, and ``make test-clock-report`` with
       bank 5's clock pin made 400 ps late

Release 1.10 review
-------------------

Release 1.10 mends one fault found in the delivered design of release 1.9,
in the RTL, and lays the block out again.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R45
     - A retire command that waited in the register file during a core
       reset alone, or whose write was under way or performed during it,
       was taken in the first cycle out of reset and acted with no record
       outstanding, since the reset had emptied the queues. The grid was
       retired at the next edge, ahead of the particles that the tile sends
       again, and those were gathered against the next grid with no error
       shown. The documents gave two rules for a command written during the
       reset.
     - serious
     - A core reset alone drops a retire command that has not yet retired
       its grid, one whose write is under way or waits for the core in any
       cycle of the reset included. The core still takes the command after
       the release and the write is answered, but the grid stays loaded
       until the command that the tile writes again after the particles.
       The documents give this one rule.
     - testbench part ``retire_reset`` (run ``core_reset``) at both orders,
       with the reset asserted at each edge from one before the write's
       perform edge to one after the command would act, and the retire
       check of ``command_reset``
