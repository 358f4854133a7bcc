Release 1.6: global routing with no edge over the adjusted capacity
===================================================================

The requirements ask for global routing without overflow. The route stage
of the delivered layout (release 1.3, run 3 of
``runs/10_sram_clock_gates.rst``) sets a routing reserve, none on M2 and M3
and 25% on M4 to M7, and the global router then reported 29 gcell edges over
the adjusted capacity after the first global route and 27 after the repair,
each by one track. Earlier records counted these edges as overflow 0, since
every one of them still had free tracks. The router's own count is the
figure that the target is read against, so release 1.6 is a new layout of
the same RTL whose global routes list no such edge, with the reserve,
constraints, outline, pins, power grid and supply points unchanged.

The new layout keeps release 1.3's synthesis, floorplan, placement and clock
tree: those stages' inputs did not change, and the clock tree database of
this release's build is the same file as release 1.3's (SHA-256
``22ffdbc3...`` of ``build/flow/cts/4_cts.odb``). It differs from global
route on.

Edges of release 1.3's global routes
------------------------------------

``make test-route-stop`` runs the route stage of this release with the net
classes below set aside, which routes as release 1.3 did: its
``5_1_grt_stopped.def`` is the same file as release 1.3's ``5_1_grt.def``,
and its congestion reports are release 1.3's. ``make congestion-map
CONGESTION_FROM=build/flow/route-stop
CONGESTION_DEF=build/flow/route-stop/5_1_grt_stopped.def`` then wrote the
edge table of each global route (``edges_first.txt``,
``edges_repaired.txt``): the wires across each listed edge by layer, from the
global route's segments, and for each M6 wire its net's driver, sinks and
SRAM pins. The table of the repaired global route is kept beside this
record (``13_edges_release_1.3.txt``, as the script wrote it). The router's
final table by layer (``-verbose``) put all 29 tracks of the first global
route on M6 (``Max H`` 1), so each edge had one M6 wire more than M6's
adjusted capacity there: four or five M6 wires cross each edge in the
tables.

==================================  =====  ========  =================================
Group (gcells' lower left corners)  First  Repaired  M6 wires across the edges
==================================  =====  ========  =================================
over bank 5 (x 108.9 to 116.9 um,   20     20        81 wires of 49 nets; 47 of them
y 28.5 to 42.8 um)                                   are 30 write data nets
over bank 6 (x 160.2 um,            1      1         4 wires of 4 write data nets
y 27.9 um)
in the logic (x 152.2 to 168.2      8      6         25 wires (repaired) of 13 nets,
um, y 74.1 to 77.0 um)                               each with 23 to 29 sinks
==================================  =====  ========  =================================

Over a macro, M1 to M4 are the macro's, so M6 is the only layer that runs
across the banks' pin edges, and there the SRAM grid's stacks and the 25%
reserve leave three tracks a gcell edge (four at one edge). The write data
of the grid store reaches the banks by shared nets: one buffer drives
``wd_in[k]`` of two to four banks of the same parity. The bottom banks' pin
edges lie at x 84.5 um (bank 4, east edge), 102.0 um (bank 5, west edge),
167.5 um (bank 6, east edge) and 184.9 um (bank 7, west edge), so a net from
bank 4 to bank 6 runs over bank 5 and bank 6, and one from bank 5 to bank 7
over bank 5 and bank 6, straight at its pin's height. The other M6 wires over
bank 5 were nets of gather lanes 0 and 1 between registers west of the bank
and adders east of it, scan links among them.

The six edges in the logic lie in columns of the M9 straps, whose stacks
leave M6 as narrow. Every M6 wire across them was a multiplicand line of
``yz_apply``'s Booth multipliers: the inverted outputs of ``x_reduce``'s
``row_weighted`` registers, driven from beside those registers at x 143 to
154 um, each with 23 to 29 partial product cells as sinks up to x 177 um,
run side by side on M6 along y 75.5 um.

The global router ends its rounds once every edge over the adjusted capacity
still has free tracks (``GRT-9010``). In a scratch session on release 1.3's
repaired database, a plain global route (no timing, no repair) left 13
edges, all on M6, and the same 13 with 50 rounds asked for. So the edges are
not left by a short run of the router but by where the demand lies.

.. figure:: 13_m6_release_1.3.png
   :width: 600
   :alt: M6 wires by gcell on release 1.3's repaired global route, red squares
         at 27 gcells over banks 5 and 6 and in the logic east of the centre

   Release 1.3, repaired global route: M6 wires across each gcell's east
   edge (black none, then blue, green, yellow, orange and white for 1, 2, 3,
   4 and 5 or more), macros framed in grey, and a red square round each
   gcell whose edge the report lists (``make congestion-map`` on the
   ``test-route-stop`` folder, ``m6_repaired.png``).

Fix
---

``flow/net_layers.tcl`` gives two classes of signal nets the layers M2 to M5,
in the route stage and in the ECO stage's repair, through the hook's
``keep_net_layers`` (``tools/README.rst``):

- nets that join the signal pins of two or more SRAMs (132 nets): with M6
  out of reach, such a net goes round a macro on M4 instead of over it;
- nets of 20 sinks or more (1,219 nets): a wide net's tree is many short
  branches, which gain little from M6 and M7, and the multiplicand lines
  were such nets.

The reserve is unchanged on every layer, as are the constraints, the
outline, the pins and their order, the power grid and the supply points.
Every idea was judged at global route:

=========================================  ==========  ============  ================
Trial                                      First       Repaired      After the repair,
                                           route       route         SS setup / FF hold
=========================================  ==========  ============  ================
release 1.3 (classes set aside)            29          27            +7.5 / +5.1 ps
SRAM nets on M2 to M5                      8           3             +3.5 / +5.2 ps
SRAM nets and wide nets on M2 to M5        0           0             +3.2 / +5.1 ps
(release 1.6)
=========================================  ==========  ============  ================

All three ran the route stage from release 1.3's clock tree database: the
first is ``make test-route-stop`` at ``4f0558e``, the second a working copy
of ``bd9b691`` with the first class alone (not committed), and the third the
release's route stage at ``4f0558e``. The second left three of the logic
edges, at the multiplicand lines. In the scratch session above two other
ideas were tried: cutting M6 by a further half over every macro left 402
edges, since the nets that cross a bank then had no other way, and the SRAM
nets alone on M2 to M5 left 2 edges, both in the logic.

Stop before detailed routing
----------------------------

The route stage counts the edges of both congestion reports before it saves
its database. If the repaired global route lists any edge, it writes its
reports and a database named ``5_1_grt_stopped`` and stops with an error,
so ``5_1_grt`` is never written and detailed routing cannot start. ``make
test-route-stop`` runs the stage with ``ROUTE_NET_LAYERS=none``, which sets
the classes aside, and passes only if the stage fails with that message and
leaves no ``5_1_grt``. Its run on this release's build::

    route: stopped, 27 gcell edges over the adjusted capacity after the repair (29 after the first global route); detailed routing does not start
    the route stage stops before detailed routing on a global route with edges over the adjusted capacity, as it must

Layout run
----------

The layout was built at ``4f0558e`` in the working build (``make signoff
SIGNOFF_ARGS=--record``, which renewed ``runs/signoff.csv``), from release
1.3's clock tree database. Release 1.3's run 3 is beside it. Setup is at SS
and hold at FF, worst over the three modes; the route and ECO rows are the
flow's own figures (estimates after global route, its extraction in the ECO
stage), the sign-off rows the sign-off's.

======================================  ===================  ===================
Figure                                  Release 1.3, run 3   Release 1.6
======================================  ===================  ===================
edges over the adjusted capacity,       29                   0
first global route
edges over the adjusted capacity,       27                   0
after the repair
global route, after the repair          +7.5 ps, +5.1 ps     +3.2 ps, +5.1 ps
cells after the route stage             59,929               59,921
detailed route                          0 violations,        0 violations,
                                        0 antenna            0 antenna
ECO stage, before                       -0.2 ps, -0.6 ps     -1.6 ps, +1.5 ps
ECO stage, after                        +12.1 ps, +5.5 ps    +6.7 ps, +7.0 ps
final cells                             60,023               60,060
wire length (sign-off)                  405,230 um           411,166 um
sign-off setup                          +14.2 ps             +9.5 ps
sign-off hold                           +4.7 ps (func,       +2.9 ps (func),
                                        capture), +5.6 ps    +4.4 ps (shift,
                                        (shift)              capture)
power at TT on the workload             59.059 mW            59.138 mW
======================================  ===================  ===================

Both classes took 1,351 nets off M6 and M7: in the router's final table by
layer the first global route used 118,408 gcell tracks on M6 against
139,732 in release 1.3, and 146,682 on M4 against 134,335. The route stage's
repair added 155 cells. Detailed routing took 4.2 minutes against about ten
seconds for release 1.3's, nearly all of it in its first pass, whose
progress line after a minute named a write data net to four banks
(``net5592``); no later line named a net.

In the first ECO run the repair on extracted wires ended at -0.9 ps of
setup, on the ``cfg_phase`` port path into the divider's phase register
(``u_clock_reset.u_divider.phase_port``). Its move on that path (a faster
port buffer) took the path's fast-corner hold to 4.3 ps by the stage's own
reading, under the 7 ps aim, and each round undid it. The stage times both
corners in one session, and there the path's fast-corner hold reads 3.6 ps
lower than in a session with the fast corner alone, as sign-off times it
(10.1 against 13.7 ps before the move); the register is clocked from the
``clk`` port net ahead of the tree. A rerun with more repair rounds and one with
a setup-only repair ended the same, because the repair's own hold guard
undid the move each time. The ECO stage now ends a setup miss that its
repair leaves with threshold swaps on the cells of the worst path, which
change no wire, each kept only where setup gains and hold stays met in every
scene. One swap (``input1``, ``BUFx2`` from RVT to LVT) took setup from
-0.9 to +6.7 ps at 7.0 ps of hold, and sign-off reads +9.5 ps of setup on
that path at SS. ``make test-eco`` then found nothing to repair on the final
layout at zero margins and left the DEF as it came.

The sign-off's worst hold is +2.9 ps at FF in the functional mode, on the
scan input of ``u_force_finish.energy_value[13]``, where the ECO stage read
7.0 ps or more.

Peak usage in 5 um tiles after the repaired global route
(``build/flow/route/reports/usage.txt``), wire length over track length:

=====  =====================  =====================
Layer  Centre, mean / peak    Whole core, mean / peak
=====  =====================  =====================
M2     11.1% / 64.0%          6.9% / 66.8%
M3     16.6% / 40.3%          11.9% / 45.2%
M4     24.4% / 63.2%          15.0% / 75.0%
M5     17.9% / 47.4%          9.7% / 49.8%
M6     22.1% / 40.4%          12.2% / 56.6%
M7     15.2% / 39.6%          8.4% / 43.1%
=====  =====================  =====================

Release 1.3 peaked at 48.5% (M4) over the centre and 57.0% (M6) over the
core (``runs/10_sram_clock_gates.rst``, Routing usage). The new peaks lie
where the write data nets now go round bank 5: on M2 and M4 in the tiles
just above it (x 100 to 165 um, y 40 to 45 um), and on M4 in the 2 um strip
along the north edge of the core at x 120 um, above banks 2 and 3. None of
them reaches an edge over the adjusted capacity, and detailed routing left
no violation.

Clock tree, on extracted wires, one corner a session (``make
clock-report-final``), in ps:

=================================  ===============  ===============  ===============
Figure                             SS               TT               FF
=================================  ===============  ===============  ===============
``clk`` (limit 350)                249.6 (274.3)    187.1 (201.0)    152.3 (160.0)
``cfg_clk`` (limit 420)            249.6 (254.4)    184.7 (188.7)    149.6 (153.4)
SRAM clock pins                    279.6 (292.6)    206.4 (213.9)    165.3 (169.5)
skew (limit 80)                    52.2             34.7             25.9
offset, ``cfg_clk`` less ``clk``   0.0              -2.3             -2.7
=================================  ===============  ===============  ===============

The tree is release 1.3's; its wires were routed anew, and the mean ``clk``
insertion at SS fell by 2.6 ps.

Sign-off and own checks
-----------------------

``make signoff SIGNOFF_ARGS=--record`` on the working build::

    SIGNOFF PASS sge: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``record`` check does not apply in a run that writes the record. The
project's own checks that ``make signoff`` runs after it all passed: the
clock report at SS, TT and FF (above), the scan flush of the eight chains,
the four-state check (16 outputs known in every checked cycle), the macro
clock count on the delivered netlist (22,236 edges for 22,236 enabled cycles
at each bank, 2,474 at the particle queue and none at the result queue in the
workload run), the capture test on the delivered netlist (``CAPTURE PASS``
on 1,024 patterns, all 6,794 scan flops captured a new value, the
conditions held as in release 1.5: ``queue_pop`` 86 of 86, ``last_read`` 85
drawn and 89 held, ``weight_set`` 85 drawn and 117 held), the floorplan,
scan and threshold checks (5,005 SLVT cells of 60,060, 8.3%) and the views
check. The abstract ``sge.lef`` is the same file as release 1.3's, and so
release 1.2's, and ``make pin-table`` left ``doc/pins.rst`` unchanged.
``make port-arcs`` found the models at most 1.44 ps optimistic at SS and
1.47 ps at FF, on the setup of ``part_in_valid`` (release 1.3: 1.42 and
1.45 ps), and pessimistic on clock to output by up to 0.68 ps.

Power by class (``flow/power_breakdown.py`` on the sign-off's power folder),
in mW:

==============================  =========  =========
Class                           1.3        1.6
==============================  =========  =========
clock network                      3.316      3.327
registers                          9.418      9.434
combinational logic               16.172     16.223
macros (views, no leakage)        11.775     11.776
leakage, every cell                1.378      1.378
macros, specification's fixed     17.000     17.000
sum                               59.059     59.138
==============================  =========  =========

The 0.079 mW more go with the longer wires (+5,936 um), and the figure stays
under the 59.5 mW goal. The static drop is 1.65% on ``VDD`` (11.6 mV, at
bank 5) and 1.61% on ``VSS`` (11.3 mV, at bank 4), as in release 1.3 within
0.1 mV.

Clean run
---------

The release commit ``a47d3c3`` was cloned anew twice and taken through the
README's commands with an empty home folder, the two runs side by side.
``.ci/run`` gave ``15 passed, 0 failed`` in 21 minutes 57 seconds.
``make signoff`` built the layout from ``rtl/`` and signed it off in 60
minutes 46 seconds::

    SIGNOFF PASS sge: 30 passed; not applicable: antenna, rebuilt, levels, faults

``lock`` (3 of 3) and ``record`` (22 of 22) passed, and every own check
passed: the clock report at SS, TT and FF, the scan flush, the four-state
check, the macro clock count on the delivered netlist, the capture test
(``CAPTURE PASS``), the floorplan, scan and threshold checks and the views
check. Its route stage listed no gcell edge over the adjusted capacity after
either global route, and its global route DEF and its final DEF
(SHA-256 ``e0034374...``) are the working build's files. ``make views``
then found nothing to build, and the abstract is again release 1.2's file.

Stage wall times of the sign-off clone, from the times at which each stage
wrote its output, while the test command ran in the other clone for its
first 22 minutes (eight threads for routing, the ECO stage and the sign-off,
four for the rest):

===========================================  ===========
Stage                                        Time
===========================================  ===========
synthesis                                    16 s
floorplan, release 1.2's pins, power grid,   1 min 43 s
scan swap
placement and scan stitching                 31 s
clock tree, SRAM gates and repair            2 min 58 s
global route and repair                      1 min 39 s
detailed route and fill                      6 min 11 s
ECO stage                                    1 min 41 s
layout stream                                1 min 30 s
sign-off                                     39 min
own checks                                   5 min 14 s
===========================================  ===========

.. figure:: 13_m6_release_1.6.png
   :width: 600
   :alt: M6 wires by gcell on release 1.6's repaired global route, with no
         marked gcell

   Release 1.6, repaired global route, drawn as above (``make
   congestion-map``, ``m6_repaired.png``): no edge is listed.
