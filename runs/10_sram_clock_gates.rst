Release 1.3: gated SRAM clocks on a new layout
==============================================

Release 1.3 clocks each of the ten SRAM macros through a clock gate whose
enable is the macro's ``ce_in``, and lays the block out again from ``rtl/``
on release 1.2's outline, pins, macro places, power grid and floorplan
scripts. Function, ports, registers and cycle timing are unchanged, and the
testbench is the one released in 1.2.

Release 1.2 measured
--------------------

Before any RTL change, the sign-off's power analysis of release 1.2
(``build/signoff/full``, the ``--record`` run at ``5f041e2``) was split by
class, unit and macro with ``flow/power_breakdown.py``, on the same
activity: the netlist simulation of the testbench's ``workload`` run over
the whole run (41.478 us). Every row but leakage is internal and switching
power. The rows add up to the sign-off's 77.711 mW.

==============================  ======  ========
Class                           Cells   mW
==============================  ======  ========
clock network                      304     3.319
registers                        6,799     9.526
combinational logic             52,410    16.123
macros (views, no leakage)          10    30.356
leakage, every cell                        1.387
macros, specification's fixed       10    17.000
sum                                       77.711
==============================  ======  ========

By unit, with the SRAMs in their units and the unnamed cells given to the
unit whose named cells they drive (total in mW): grid store 25.700,
y-z unit 7.596, particle queue 3.421, clock tree 3.223, result queue 3.217,
lanes 2.612, 2.650, 2.382 and 2.395, x reduction 2.238, weight unit 1.828,
crossbar 1.464, force unit 1.328, sequencer 0.628, clock and reset 0.019,
register file 0.009, and 17.000 of fixed macro power.

Every macro's view charged 3.03 mW of clock power (1.345 pJ on each rising
and falling edge of its clock pin, whatever ``ce_in`` is), 0.005 to 0.010 mW
for its other pins and 0.129 mW of leakage, 31.645 mW for the ten. The
macro clock count (``tools/macro_clocks.sh netlist`` on release 1.2's final
netlist) gives the cycles with ``ce_in`` high over the same run, of 46,657
clock cycles:

=====================================  ==============  =============
Macro                                  ``ce_in`` high  Clock edges
=====================================  ==============  =============
``u_grid_store.u_bank_0`` to ``7``     22,236 each     46,657 each
``u_particle_queue.u_sram``            2,474           46,657
``u_result_queue.u_sram``              0               46,657
=====================================  ==============  =============

The result queue's memory is never enabled in this run: the testbench holds
``force_out_ready`` high, so every record passes straight into the queue's
output register (the cycles with a record held or a write coming number
1,256). The count check fails on this netlist, as it must, since every
macro there is clocked in every cycle.

``make macro-paths MACRO_PATHS_FROM=build/release-1.2/function/8_final``
gave the macro paths on the flow's extraction. ``ce_in`` setup slack at SS
was +314.8 ps or more for the banks, +284.1 ps for the particle queue and
+421.8 ps for the result queue, and the worst read data path into the
crossbar had +169.8 ps. The result queue's read waits until its output
register is empty, so its ``ce_in`` comes from registers like the others'.
Every gate therefore takes ``ce_in`` as its enable, and the wider enable
that the plan allows for the result queue is not used.

Estimate before the layout
--------------------------

On the gated RTL the count check gives the same figures, now as clock
edges: each bank 22,236 edges for 22,236 enabled cycles, the particle queue
2,474 and the result queue none. ``flow/power_estimate.py`` takes release
1.2's power and charges each macro's clock energy by its edges instead of
every cycle, and the ten clock buffers that drove the macro pins by the
share of edges that remains::

    macro clock power saved 18.562 mW; macro clock buffers 0.226 mW, of which 0.139 mW saved at 0.387 of the edges
    estimate 59.01 mW, goal 59.5 mW (limit 65.0 mW)

The plan's arithmetic gave 60.3 mW. The estimate is lower because the
workload never enables the result queue's memory, where the plan counted 2
of 16 cycles. The goal ``power_mw`` of ``signoff/sge.toml`` is the estimate
rounded up to the next 0.5 mW, 59.5 mW. The estimate was written after the
first layout run below had finished and before its power was read.

Layout runs
-----------

The flow is release 1.0's, from synthesis of ``rtl/`` to the ECO stage, on
the same outline, macro places, power grid and floorplan scripts, with two
changes in the clock tree stage and the capture mode in every repair:

- Each macro's gate leaves the ``clk`` net before the tree is built, since
  the tree builder would take it for a register and balance the macro pin a
  gate delay late. After the tree, the gate is fed from the parent net of
  the nearest ungated register leaf, sized to ``ICGx5`` for the macro pin's
  25 fF, and placed beside the macro's clock pin (1.9 to 3.0 um away after
  legalization). Release 1.2 had a dedicated buffer in that place.
- The tree, global route and ECO stages read the capture constraints beside
  the functional and shift ones and repair hold in all three modes at SS and
  FF, so removal at the reset synchronizers' first registers is met in the
  flow and no capture ECO follows.

Run 1 placed the pins with the pin placer, as release 1.0's floorplan did.
On the new netlist it put 240 of the 510 signal pins elsewhere or on other
layers, and the abstract differed from release 1.2's. Its timing (sign-off
``slack``, 63 of 63 items passed) and power (58.774 mW) were read, and the
run was dropped. The floorplan now reads the pin section of release 1.2's
delivered DEF (``flow/release_1.2_pins.def``, cut by
``flow/frozen_start.py``) and gives every pin its released rectangle through
the database, because the pin placer rounds a half-nanometre centre by a
nanometre. Run 2 has every pin as release 1.2.

==============================  =================  =================
Figure                          Run 1              Run 2
==============================  =================  =================
cells after placement           58,124             58,065
cells after hold repair (tree)  59,977             59,596
gcell edges in the reserve      7                  16
overflow at global route        0                  0
router and antenna violations   0                  0
ECO stage: SS setup             +6.2 ps            +5.6 ps
ECO stage: FF hold              +1.5 ps            +7.0 ps
final cells                     60,427             59,794
==============================  =================  =================

Run 2 went through the whole sign-off. Every check passed but ``clocks``,
which found one pin over the clock slew limit in all three modes::

    fail slew/func/TT: 62.433 ps (at most 60), u_clock_reset.u_divider.divider$_DFF_P_/CLK; 1 of 6800 pins over

The divider register is clocked from the ``clk`` port net ahead of the
tree. Release 1.2's placement had it 2.7 um above the pin, and run 2's had
pulled it 96 um into the core, beside the ``cfg_clk`` sinks, so the port's
wire to it was long. The tree stage now places the divider beside the pin
before the tree is built (7.2 um from it in run 3). A first try moved the
divider's whole chain there (its inverter, the ``cfg_clk`` buffer and the
test clock mux); the tree then landed the ``cfg_clk`` leaves 34 ps after the
``clk`` leaves at SS on placement estimates, so only the register moves and
the rest of the chain stays by its sinks (+12.3 ps on the same estimates,
-3.7 ps on the final layout).

==============================  =================  =================  =================
Figure                          Run 1              Run 2              Run 3
==============================  =================  =================  =================
cells after placement           58,124             58,065             58,065
cells after hold repair (tree)  59,977             59,596             59,766
gcell edges in the reserve      7                  16                 27
overflow at global route        0                  0                  0
global route, repaired          -0.5 ps, +2.6 ps   +13.7 ps, +5.2 ps  +7.5 ps, +5.1 ps
router and antenna violations   0                  0                  0
ECO stage: SS setup             +6.2 ps            +5.6 ps            +12.1 ps
ECO stage: FF hold              +1.5 ps            +7.0 ps            +5.5 ps
final cells                     60,427             59,794             60,023
sign-off                        slack and power    all but clocks     PASS
power                           58.774 mW          58.939 mW          59.059 mW
==============================  =================  =================  =================

Setup is at SS and hold at FF, worst over the modes, on the flow's own
estimates or extraction; the global route row gives setup and hold after
its repair. Every run started detailed routing with no overflow and timing
nearly met, and the ECO stage fixed the rest.

Note added with release 1.6: the row "gcell edges in the reserve" is the
global router's own count of gcell edges over the adjusted capacity after
the repair, and the overflow row counts edges short of real tracks. Run 3,
the delivered layout, had 29 such edges after the first global route and 27
after the repair. From release 1.6 on, the global routing target is read
against the router's count (``runs/13_global_route_edges.rst``).

Routing usage
~~~~~~~~~~~~~

The route stage of the delivered build
(``build/flow/route/reports/usage.txt``, release 1.3 layout) is run 3's,
whose final DEF the clean runs of ``a9aafa7`` and ``1bbf0b5`` reproduced.
Its report gives the wire length of the global routes after the repair
over the track length, in tiles of 5 um, by layer, for the centre of the
core (x from 56.2 to 164.2 um and y from 42.7 to 123.7 um, where the
crossbar, lanes and tree sit) and for the whole core. On M2 to M4 a tile
counts only the area that no macro covers, and a tile with less than a
quarter of its area left is not counted.

=====  ======================  =========================
Layer  Centre, mean / peak     Whole core, mean / peak
=====  ======================  =========================
M2     10.0% / 26.9%           6.3% / 26.9%
M3     16.1% / 34.4%           11.3% / 36.7%
M4     22.1% / 48.5%           13.9% / 48.5%
M5     15.5% / 41.5%           8.5% / 41.5%
M6     23.0% / 41.7%           14.5% / 57.0%
M7     18.7% / 43.4%           10.0% / 43.4%
=====  ======================  =========================

The peak over the centre is 48.5% on M4, at (70, 100) um. The peak over the
core is 57.0% on M6, in the 2 um strip of tiles along the north edge of the
core at x = 200 um. Release 1.0's layout peaked at 48.6% (M4) over the
centre and 56.4% (M6) over the core (``runs/07_clean_rebuild.rst``).

The stage's log (``build/flow/route/route.log``) counts 29 gcell edges over
the adjusted capacity after the first global route and 27 after the repair,
each by one track, and finds free tracks on every one of them. These edges
use part of the 25% routing reserve (``congestion_repaired.txt`` lists
them), and none is short of real tracks, which is what the overflow rows of
this record count. Release 1.6 reads the target against the router's count
and traces these edges to their causes (``runs/13_global_route_edges.rst``).

Clock tree
----------

``make clock-report-final`` on run 3, extracted wires, one corner a
session, in ps. Insertion is the mean over the registers with the largest in
brackets, skew is over the registers of both clocks and the ten SRAM clock
pins:

=================================  ===============  ===============  ===============
Figure                             SS               TT               FF
=================================  ===============  ===============  ===============
``clk`` (limit 350)                252.2 (278.2)    189.5 (204.1)    154.5 (161.9)
``cfg_clk`` (limit 420)            248.5 (254.0)    184.1 (188.7)    149.3 (153.5)
SRAM clock pins                    282.0 (296.8)    208.7 (217.2)    167.3 (172.3)
skew (limit 80)                    53.2             38.2             28.9
offset, ``cfg_clk`` less ``clk``   -3.7             -5.3             -5.2
=================================  ===============  ===============  ===============

Release 1.2 read 226.9 ps of ``clk`` insertion at SS, 238.8 ps at the SRAM
pins and 35.5 ps of skew. Each gate (``ICGx5``) takes about 18 ps more than
the ``BUFx16f`` that stood in its place, so the SRAM pins now come 30 ps
after the register mean instead of 12 ps, and the skew that includes them
rose to 53.2 ps, within the 80 ps limit. The tree itself is deeper than
release 1.2's by one level in places (mean ``clk`` insertion +25 ps), which
is a matter of the new placement.

Macro paths
-----------

``make macro-paths`` on run 3 and, with ``MACRO_PATHS_FROM``, on release
1.2's delivered layout, on the flow's extraction, slack in ps. The enable
columns are the clock gates' enable (``ENA``) setup and hold.

=======================  ===============  ===============  =================  ============
Figure                   Release 1.2, SS  Release 1.3, SS  Release 1.3, FF    Change
=======================  ===============  ===============  =================  ============
``ce_in`` setup, worst   +284.1           +233.4           +525.5             -50.7
``ce_in`` hold, worst    +87.1 (SS)       +93.6            +14.7              
                         +8.0 (FF)
read data into the       +169.8           +159.1           +387.5             -10.7
crossbar, worst
gate enable setup        -                +213.4           +538.3
gate enable hold         -                +191.1           +90.9
``cfg_phase`` setup      +9.2             +12.1            +71.4              +2.9
=======================  ===============  ===============  =================  ============

The worst ``ce_in`` setup is now bank 7's. The macro is clocked later than
in release 1.2, which alone would add slack, so the loss comes from the new
placement of the enable logic; the gate's own enable keeps +213.4 ps at SS. The read data paths lose 10.7 ps because the
macros are clocked later, and keep +159 ps. ``ce_in`` hold at FF rose from
+8.0 ps to +14.7 ps, since the macro pins are clocked later. The result
queue's ``ce_in`` keeps +392.3 ps of setup at SS (release 1.2: +421.8 ps)
and its gate's enable +335.8 ps, so its own enable serves with room to
spare. ``cfg_phase`` is discussed with the sign-off's figures below.

Sign-off of run 3
-----------------

``make signoff SIGNOFF_ARGS=--record`` at ``9a12f3d``, with the goal
``power_mw`` that the next commit adds to the configuration, signed off run 3 and
renewed the ``sge`` rows of ``runs/signoff.csv`` in 50 minutes (eight
threads, beside the test command of a new clone for half of it)::

    SIGNOFF PASS sge: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` found no change to the pins, pin order or outline against
release 1.2's delivered DEF, ``equiv`` proved the layout's netlist against
the synthesis of ``rtl/`` and ``rtl`` against the RTL, and the goal
``power_mw`` read 59.059 mW against its 59.5 mW. Every own check passed:
the clock report at SS, TT and FF, the flush of the eight chains (849 or
850 flops each), the four-state check, the macro clock count on the
delivered netlist, the floorplan, scan and threshold checks (6,794 of 6,794
scan flops on the chains, SLVT 8.3% of 60,023 cells) and the views.

Worst slack of each mode and corner, in ps, against release 1.2:

=======================  ======================  ======================  ======================
Check                    SS                      TT                      FF
=======================  ======================  ======================  ======================
setup, func              +14.2 (+10.2)           +52.7                   +72.0
hold, func               +16.9                   +11.1                   +4.7 (+4.6)
hold, shift              +18.6                   +11.1                   +5.6 (+4.8)
hold, capture            +18.6                   +11.1                   +4.7 (+4.8)
removal, capture         +69.6 (+36.1)           +37.9 (+20.7)           +21.8 (+12.4)
=======================  ======================  ======================  ======================

Setup at SS is still set by ``cfg_phase`` into its port register, whose
710 ps budget leaves the path little room. The budget counts from the mean
clock arrival at the registers, so the path's slack follows where the port
register lands in the new tree against that mean: +14.2 ps, against
+10.2 ps in release 1.2, with the port register's clock at 208.6 ps and
the reference register's at 273.7 ps at SS, derates included. Hold at FF is set by the force unit's ``force_y`` into the
result queue's write data. The ECO stage padded it to +6.6 ps on its own
extraction, and the sign-off reads 1.9 ps lower. The removal of the reset synchronizers' first
registers in capture mode, which release 1.1 mended by an ECO, is met by the
flow's own repair with more margin than before. The gates' enables keep
+213.4 ps of setup at SS and +90.9 ps of hold at FF (``make
macro-paths``), so they are far from any limit.

Power after
-----------

``flow/power_breakdown.py`` on the sign-off's power folder, at TT on the
same workload run, in mW:

==============================  =========  =========
Class                           1.2        1.3
==============================  =========  =========
clock network                      3.319      3.316
registers                          9.526      9.418
combinational logic               16.123     16.172
macros (views, no leakage)        30.356     11.775
leakage, every cell                1.387      1.378
macros, specification's fixed     17.000     17.000
sum                               77.711     59.059
==============================  =========  =========

Each bank's view draws 1.580 mW (3.166 mW before), the particle queue's
0.295 mW (3.166) and the result queue's 0.129 mW (3.155), its leakage
alone. By unit the grid store went from 25.700 to 13.110 mW, the particle
queue from 3.421 to 0.569 mW and the result queue from 3.217 to 0.193 mW,
and every other unit moved by less than 0.2 mW. The figure lies 0.05 mW
above the estimate of 59.01 mW, which took the logic as release 1.2's. The
new layout has 510 more cells; its registers draw 0.11 mW less and its
combinational logic 0.05 mW more, and the clock network, with the gates in
place of the ten buffers, is 3 uW lower.

The macro clock count on the delivered netlist (``make
macro-clocks-final``) gives the same counts as on the RTL: 22,236 edges for
22,236 enabled cycles at each bank, 2,474 at the particle queue and none at
the result queue in the workload run, and 33,945, 4,984 and 2,050 (against
31,503 cycles with a record held or a write coming) in the backpressure
run.

The static drop fell with the power: 1.65% on ``VDD`` (11.5 mV, at bank 5)
and 1.61% on ``VSS`` (11.3 mV, at bank 4), against 2.26% and 2.30%.

Views
-----

``make views`` wrote the hand-off views from run 3. The abstract LEF is the
same file as release 1.2's, and the pin table (``make pin-table``) is
unchanged. ``make check-views`` passed. ``make port-arcs`` found the models
at most 1.42 ps optimistic at SS and 1.45 ps at FF, on the setup of
``part_in_valid``, against 0.31 and 0.35 ps in release 1.2, and pessimistic
on clock to output by up to 0.7 ps. The divider register still sits on the
``clk`` port net, so the models' clock tree path tables are still rewritten
(``flow/clock_tree_paths.py``): the writer's 0.4 ps at SS becomes 223.7 ps
over the registers and SRAM clock pins.

Clean rebuild
-------------

The release commit ``a9aafa7`` was cloned anew and taken through the
README's commands with an empty home folder and an empty build folder.
``.ci/run`` gave ``13 passed, 0 failed`` in 19 minutes. ``make signoff``
built the layout from ``rtl/`` and signed it off in 62 minutes, all own
checks included, while the test command ran in another clone for its first
20 minutes::

    SIGNOFF PASS sge: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``record`` check found all 22 figures of ``runs/signoff.csv`` again,
every own check passed (clock report at SS, TT and FF, scan flush of the
eight chains, four-state check, macro clock count on the delivered netlist,
floorplan, scan and threshold checks, views), and ``make views`` then found
nothing left to build (3 s). The abstract it wrote is again the same file
as release 1.2's.

Stage wall times of that run, from the times at which each stage wrote its
output (eight threads for routing and the ECO stage and for the sign-off,
four for the rest):

===========================================  ========
Stage                                        Time
===========================================  ========
synthesis                                    20 s
floorplan, release 1.2's pins, power grid,   2 min 4 s
scan swap
placement and scan stitching                 50 s
clock tree, SRAM gates and repair            3 min 56 s
global route and repair                      1 min 54 s
detailed route and fill                      53 s
ECO stage                                    1 min 23 s
layout stream                                1 min 33 s
sign-off                                     46 min
own checks                                   2 min 46 s
===========================================  ========

The final DEF of the clean run is the working build's file, SHA-256
``24b91ec5507c0589068d56eacbd1ac86ed4012c36fb594d4ae76d3bac61c2fd5``.
