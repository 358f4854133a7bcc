Salpinx-SGE integration
=======================

The gather engine ``sge`` is delivered to the tile as one flat ASAP7 hard
macro, routed and streamed, with its abstract, timing models at SS and FF,
netlist, parasitics and constraints. It holds ten SRAM macros, each clocked
through a clock gate of its own, and about 60,000 cells (60,126), runs on
``clk`` at 1.125 GHz and makes its configuration clock ``cfg_clk`` inside
the block, in phase with the tile's divided clock through ``cfg_phase``.
What is seen at its ports and registers is given in the interface document
(``doc/interface.rst``), and the structure behind it in the specification
(``doc/specification.rst``). The delivered layout is release 1.10's, laid
out from the RTL in ``rtl/`` on release 1.2's outline, pins, pin order,
macro places and power grid. Figures, positions and scan chains come from
that layout as built in the working build from the code of ``20f3f4c``, and
from its sign-off and own checks (``runs/17_retire_reset.rst``),
unless the text names another run. What each release changed for the tile is given in
the release notes (``doc/releases.rst``).

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Value
   * - outline (die)
     - 220.374 x 166.320 um (36,653 um2), origin (0, 0) at the lower left
       corner
   * - core
     - 216.054 x 162.000 um, from (2.160, 2.160) to (218.214, 164.160)
   * - rows
     - 600 rows of ``asap7sc7p5t`` sites (0.054 x 0.270 um), the lowest at
       y = 2.160 um in orientation N
   * - orientation
     - R0 only
   * - placement grid
     - origin on a multiple of 1.728 um in x and of 8.640 um in y

The outline is a whole number of sites (4,081) and rows (616), and the core
stands 2.16 um inside it on all four sides. Each pin lies on a routing track of
the kit counted from the block's origin, at a pitch of 0.048 um on M4 and M5
and 0.064 um on M6 and M7. An origin on a multiple of 0.192 um in both
directions therefore keeps the pins on the tile's tracks, provided that the
tile's tracks have the kit's offsets from the tile's origin. Together with
the site and the row this gives the placement grid of the table. A mirrored
or rotated placement puts the pins off the kit's tracks, and the views
describe R0 only.

Keep-outs
~~~~~~~~~

The abstract is written by ``write_abstract_lef -bloat_occupied_layers``.
Every layer on which the layout holds a shape is covered by one obstruction
the size of the outline, and the pins are written over it. For this block
that is each metal layer from M1 to M9 and the threshold implant layers, so
the tile's placer and router keep out of the whole outline. They reach the
signal pins only at their shapes on the edges, and the supply pins on M9
from above. The block's cells, SRAMs and straps lie inside the core. The
2.16 um ring between the core and the outline holds the pins and is also
used by the router, for the wires to the pins and for some internal nets,
so it belongs to the block. The block needs no halo beyond its outline, and
the room that the tile leaves in front of an edge is set by the wires to the
pins on that edge.

Layers
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Layer
     - Use in the block
   * - M1
     - cell pins and the supply rails along the rows, with no signal wire
       (the router reaches the cell pins from M2)
   * - M2, M3
     - signal wires, and on M2 the second layer of rails
   * - M4, M6
     - signal and clock wires, pins on the west and east edges, SRAM pins
       and SRAM supply pins on M4
   * - M5, M7
     - signal and clock wires, pins on the north and south edges
   * - M8
     - horizontal supply straps, 0.14 um wide, one in each gap between two
       rails (a pitch of 0.27 um) with the nets alternating
   * - M9
     - vertical supply straps, 0.6 um wide, 5.4 um apart on each net, which
       are the block's supply pins

Signals are routed on M2 to M7 and clocks on M4 to M7, as set in
``flow/settings.tcl``. The tile must route nothing on M1 to M7 inside the
outline. On M8 the straps over the core leave only 0.13 um between them, so
M8 over the core is left to the block. On M9 neighbouring straps are 2.1 um
apart, and the tile's supply straps land on the block's straps of the same
net (see Power). Outside the core the only M8 or M9 metal is the ends of the
``VSS`` straps, which reach 0.04 um past it. Because the abstract blocks M8
and M9 over the whole outline, a tile wire in a gap between M9 straps must
be checked against the block's layout and not its abstract.

Pins
----

The pins lie on the edges that the specification names for each interface.
The bits of a bus are spread over two layers and stand in the order that
pin placement chose for the wires inside, not in bit order, so the exact
position of each bit is taken from the abstract or the DEF. In the table a
position is the centre of a pin, measured along its edge from the block's
origin (y on the west and east edges, x on the north and south edges), and
"From" and "To" are the outermost pins of the row. The table is generated
from the routed DEF by ``flow/pin_table.py`` and is written again whenever
the layout changes. The supply pins ``VDD`` and ``VSS`` are described under
Power.

.. include:: pins.rst

Budgets
~~~~~~~

Each input is registered beside its pin, and each output comes from a
register beside its pin (the valid and ready outputs through their reset
gate). The budgets below are the delays outside the block, taken from
``constraints/func.sdc``, ``constraints/shift.sdc`` and
``constraints/capture.sdc``. Each counts from the
mean arrival of its clock at the block's registers. The constraints name as
reference the register clock pin whose arrival lies nearest that mean at
the corner that is timed, each corner in a session of its own as the
sign-off times it, so a budget follows the latency of that register. The minimum
delay outside is 0 on all ports. The timing of the block assumes that the
tile drives each input with ``BUFx4_ASAP7_75t_R`` and loads each output
with 10 fF, with 27 ps of setup and 8 ps of hold uncertainty and derates of
5% (10% on the SRAMs).

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 14 16 16

   * - Interface
     - Clock
     - Period (ps)
     - Outside (ps)
     - Share of the period
     - Inside (ps)
   * - particle link
     - ``clk``
     - 888.8
     - 400
     - 45.0%
     - 488.8
   * - grid load
     - ``clk``
     - 888.8
     - 480
     - 54.0%
     - 408.8
   * - force link
     - ``clk``
     - 888.8
     - 445
     - 50.1%
     - 443.8
   * - configuration clock phase (input)
     - ``clk``
     - 888.8
     - 710
     - 79.9%
     - 178.8
   * - AXI4-Lite
     - ``cfg_clk``
     - 1,777.6
     - 710
     - 39.9%
     - 1,067.6
   * - test, functional mode
     - ``clk``
     - 888.8
     - 355.5
     - 40%
     - 533.3
   * - all ports, shift and capture modes
     - ``clk``
     - 10,000
     - 4,000
     - 40%
     - 6,000

The time inside includes the uncertainty and the setup time of the port
register. The same outside delay applies to the inputs and the outputs of an
interface. In the functional and shift modes ``rst_n`` and ``cfg_rst_n``
have no budget against a clock. Their paths to the first register of each
synchronizer are bounded to one period (888.8 ps in the functional mode,
10 ns in shift mode) from any clock latency, with no hold or removal check,
so the tile may drive them from either clock or from neither. In capture
mode the bypass carries them straight to the registers, so they take the
test modes' budget of 4 ns like every other port and are timed with setup,
hold, recovery and removal against ``clk``.

Clocks
------

``clk`` enters on the south edge on M5, at x = 113.196 um in the routed DEF.
One balanced tree drives the registers of the block and, through their
clock gates, the SRAM clock pins.
The divider that makes ``cfg_clk`` takes its clock from the port net, ahead
of the tree, and stands beside the ``clk`` pin. The ``cfg_clk`` subtree lands
its leaves within the skew window of the ``clk`` leaves, so the two clocks
have nearly the same mean insertion.
The tile balances its clock tree against the mean insertion of ``clk``, which
is also the reference of the port budgets.

The figures below come from the clock report on the final layout
(``make clock-report-final``), one corner a session, on the parasitics that
the sign-off extracts (``flow/parasitics.tcl``).
Insertion is the mean arrival at the registers from the ``clk`` pin, with
the largest arrival in brackets. Skew is taken over the registers of both
clocks and the SRAM clock pins. The divider register, which is clocked at
the root ahead of the ``cfg_clk`` tree that it drives, is left out.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Figure (ps)
     - Limit
     - SS
     - TT
     - FF
   * - insertion of ``clk``
     - 350
     - 235.0 (253.5)
     - 176.6 (187.9)
     - 144.2 (153.1)
   * - insertion of ``cfg_clk``
     - 420
     - 240.8 (244.7)
     - 180.0 (183.4)
     - 146.8 (149.9)
   * - SRAM clock pins, behind their gates
     - 350
     - 270.1 (279.5)
     - 200.8 (206.6)
     - 162.0 (167.8)
   * - skew
     - 80
     - 50.8
     - 36.0
     - 29.8
   * - offset of the means (``cfg_clk`` less ``clk``)
     -
     - 5.8
     - 3.4
     - 2.5

The tile balances its tree against the mean insertion of ``clk``. Each SRAM
macro is clocked through its own clock gate, which stands beside the macro's
clock pin and is fed where the neighbouring register leaves are, so the
macro pins are clocked about 35 ps after the registers at SS. The SRAM clock
pins are sinks of the ``clk`` tree and are held to its insertion limit.

Configuration clock
~~~~~~~~~~~~~~~~~~~

``cfg_clk`` is ``clk`` divided by two inside the block. The tile drives
``cfg_phase`` with the level of its divided clock, from a register on
``clk``, so that the level changes just after each rising edge of ``clk``.
A port register samples ``cfg_phase`` and the divider loads from that
register, so ``cfg_clk`` rises two ``clk`` edges after the edge at which the
tile's divided clock rose, which is again a rising edge of the tile's
divided clock. The AXI4-Lite master of the tile therefore runs on the same
edges as the slave. ``cfg_phase`` has 710 ps outside the block, which leaves
178.8 ps to the port register. The tile must keep ``cfg_phase`` toggling
whenever ``clk`` runs, resets included. After ``cfg_phase`` starts toggling,
``cfg_clk`` is in phase from its third rising ``clk`` edge on.

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 19 27 27 27

   * - Port
     - Functional mode
     - Shift mode
     - Capture mode
   * - ``clk``
     - 1.125 GHz
     - 100 MHz
     - 100 MHz
   * - ``test_mode``
     - low
     - high, so that ``cfg_clk`` is ``clk`` and both reset ports bypass
       their synchronizers
     - high, as in shift mode
   * - ``scan_en``
     - low
     - high while shifting, so that the scan flops take their scan inputs,
       the clock gates of the logic are held open and the SRAM chip
       enables, and with them the SRAM clock gates, are held off, so no
       macro is clocked
     - low, so that every register takes its functional input and each
       clock gate follows its enable
   * - ``rst_n``, ``cfg_rst_n``
     - as described under Resets
     - held steady while shifting, with no release
     - a pattern may set them, within the 4 ns budget against ``clk``
   * - ``cfg_phase``
     - the level of the tile's configuration clock
     - held low; it reaches only the port register, whose divided clock the
       test clock mux blocks
     - held low, as in shift mode
   * - ``scan_out[7:0]``
     - low
     - the last flop of each chain
     - low

Resets
------

Each reset input goes through a three-register synchronizer whose third
register is the domain's reset register, on ``clk`` for ``rst_n`` and on
``cfg_clk`` for ``cfg_rst_n``. A low input clears the first register at
once, and the second and third registers sample it at the next two rising
edges of the domain's clock, so a reset asserts and releases only at clock
edges, each time through two sampling registers. The divider that makes
``cfg_clk`` is held by neither reset.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Empties the particle queue, the gather pipeline and the result queue,
       and clears the energy sum, the particle count, the step energy and
       the step count. The grid banks, the beat count and the grid state are
       kept, so a load in progress goes on with its next beat and a loaded
       grid stays in use. A retire command that has not yet retired the grid
       is dropped, one written during the reset included. Any other command
       written during the reset acts after it. The configuration registers
       are not affected.
   * - ``cfg_rst_n`` alone
     - Returns every register to its default, which clears ``enable``, so
       no further particle leaves the particle queue. Particles that have
       left it finish at the order that they latched. Clears the latched
       energy high word, the latched step energy and any command that the
       core has not yet taken. The core keeps running.
   * - both together
     - Both of the above, and the grid state returns to empty with a beat
       count of zero, as at power-up. Both synchronized resets must be
       asserted together for at least one ``clk`` cycle.

While a domain is in reset its ports accept no transfer. ``part_in_ready``,
``grid_in_ready`` and ``force_out_valid`` are low during the core reset, and
``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid``
and ``s_axil_rvalid`` are low during the configuration reset.

Sequencing
~~~~~~~~~~

The rules below follow from the interface document's sections on clocks
and resets.

#. A reset acts only at clock edges, so ``clk`` must run while a reset
   input is low. ``cfg_phase`` toggles whenever ``clk`` runs, resets
   included.
#. At power-up both reset inputs are held low together while ``clk`` runs,
   long enough for both synchronized resets to be asserted together for at
   least one ``clk`` cycle. The reset registers have no asynchronous clear,
   so a domain's outputs are unknown until its reset register has taken the
   low input. The testbench, with both inputs low from time zero, judges the
   core outputs from the fourth rising ``clk`` edge and the AXI4-Lite
   outputs from the ninth.
#. If ``rst_n`` falls between ``clk`` edges ``k - 1`` and ``k``, the core
   reset is asserted from edge ``k + 1`` on, or from edge ``k + 2`` if it
   falls within the setup window of edge ``k``. A transfer that completes at
   edge ``k + 1`` or before is taken, and none completes after it until the
   release. A low pulse of any length asserts the reset for at least one
   cycle. A record offered on ``force_out`` when the core reset asserts is
   lost.
#. If ``rst_n`` is first sampled high at rising ``clk`` edge ``s``, the core
   reset is released at edge ``s + 2``. The cycle after that edge is the
   first cycle out of reset, in which the ports of the domain behave as in
   normal operation, so the first transfer can complete at edge ``s + 3``.
#. ``cfg_rst_n`` is asserted and released in the same way on ``cfg_clk``
   edges. If it is first sampled high at rising ``cfg_clk`` edge ``s``, the
   first AXI4-Lite transfer can complete at ``cfg_clk`` edge ``s + 3``.
#. After a core reset alone the tile sends again the particles whose force
   records it has not received, since no record of a particle accepted
   before the reset is offered after it. A grid stays loaded until its
   flagged record has been taken, so these particles are gathered against
   their own grid. An ``empty_step`` record sent after the last force record
   received is sent again too, unless its grid was complete and
   ``grid_in_ready`` has been high since then, the first cycle out of reset
   included, which shows that it retired that grid. A grid load goes on with
   the beat after the last one taken, and the grid source must not start it
   again. The reset drops a retire command that has not yet retired its
   grid, one written during the reset included (interface document, Grid
   state), so the tile writes the command again after the particles, unless
   ``grid_in_ready`` has been high since the command was written, the first
   cycle out of reset included.
#. After a configuration reset alone the tile writes ``CONTROL`` again, and
   any command that it still needs, since ``enable``, ``order6`` and the
   commands not yet taken are cleared.
#. A ``COMMAND`` write during a core reset is answered only after the
   release, once the core has taken the command.

Power
-----

The supply pins are the M9 straps of ``VDD`` and ``VSS``, 40 on each net,
which run vertically over the whole height of the core. The positions are
those of the routed DEF.

.. list-table::
   :header-rows: 1
   :widths: 10 9 12 14 30 25

   * - Net
     - Layer
     - Width (um)
     - Pitch on the net (um)
     - Centres in x (um)
     - Extent in y (um)
   * - ``VSS``
     - M9
     - 0.6
     - 5.4
     - 4.16 + 5.4 k, for k = 0 to 39
     - 2.120 to 164.200
   * - ``VDD``
     - M9
     - 0.6
     - 5.4
     - 6.86 + 5.4 k, for k = 0 to 39
     - 2.151 to 164.169

Below them, M8 straps 0.14 um wide lie in each gap between two rails, the
nets alternating, so each net has an M8 strap every 0.54 um (``VSS``
centred at y = 2.295 + 0.54 k and ``VDD`` at y = 2.565 + 0.54 k). They join
the M9 straps that they cross, and over the SRAMs they are cut back where
they would block the stacks to the macros' supply pins. Rails on M1 and M2
follow the rows and reach M9 by stacked vias. No supply strap is drawn on M3
to M7.

Static drop
~~~~~~~~~~~

The static drop was signed off with the tile's supply bumps modelled as
sources on the M9 straps (``[power]`` in ``signoff/sge_common.toml``, written by
``flow/bump_sources.py`` from the final DEF). Each rail has a bump every
50 um in both directions on a grid centred on the die, with the ``VSS``
columns 25 um either side of the ``VDD`` columns. Each bump has a 16 um pad
that feeds every M9 strap of its net whose centre line it covers, at the
height of the bump. On this layout the bump rows are at y = 33.16, 83.16 and
133.16 um. The ``VDD`` bumps stand at x = 35.19, 85.19, 135.19 and
185.19 um and feed 11 straps in each row, and the ``VSS`` bumps at
x = 10.19, 60.19, 110.19, 160.19 and 210.19 um feed 15. The analysis takes
the power of the testbench's workload at the typical corner (0.7 V). Each
SRAM instance draws what its typical-only view gives on the workload plus
the specification's macro power (1.5 mW for each 256x64 macro and 2.5 mW
for each 256x128 macro, 17 mW for the ten), so each grid bank draws
3.08 mW, the particle queue 2.79 mW and the result queue 2.63 mW in the
analysis.

.. list-table::
   :header-rows: 1
   :widths: 16 20 22 42

   * - Rail
     - Drop
     - Share of the 3% limit
     - Left to the tile
   * - ``VDD``
     - 1.60% (11.2 mV)
     - 53%
     - 1.40% (9.8 mV)
   * - ``VSS``
     - 1.59% (11.2 mV)
     - 53%
     - 1.41% (9.9 mV)

The drops of the tile and the block add, so the tile's drop from its
bumps to the block's M9 straps must stay within the last column for the 3%
limit to hold at the block's cells. A tile whose bumps do not land on the
block's straps as in the model changes the block's drop, which must then be
analysed again.

Power on the workload
~~~~~~~~~~~~~~~~~~~~~

The sign-off power analysis on the testbench's sustained workload reads
58.8 mW at TT.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Part
     - Power
     - Source
   * - logic, clock tree included
     - 28.8 mW
     - cell Liberty at TT, activity of the workload
   * - ten SRAMs
     - 30.1 mW
     - 13.1 mW from their typical-only views, plus the specification's
       17 mW for the ten macros; an estimate
   * - total
     - 58.8 mW
     -

The SRAM part is an estimate, and so is the drop above, which takes the
same instance powers. The workload never enables the result queue's memory
(the testbench holds ``force_out_ready`` high, so every record passes the
memory by), and its view draws its leakage alone. A tile that stalls
``force_out`` clocks the result queue's memory on each read and write, up
to 3.0 mW more.

Test
----

Full scan uses eight chains of scan flops (SDFH), swapped in after the
floorplan and stitched by location after global placement. Chain ``k`` runs
from ``scan_in[k]`` through the flops of one column of the core, up its
left half and down its right half, to an AND gate with ``scan_en`` that
drives ``scan_out[k]``. The chains take the ``scan_out`` pins from west to
east. The flops of the clock and reset unit (the reset synchronizers and
the divider and the ``cfg_phase`` port register, 8 flops) stay off the
chains.
Shift runs at 100 MHz with ``test_mode`` and ``scan_en`` high and both
resets held steady.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Chain
     - Ports
     - Column, from the west
     - Scan flops
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - 1
     - 849
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - 2
     - 849
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - 3
     - 850
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - 4
     - 849
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - 5
     - 849
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - 6
     - 850
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - 7
     - 849
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - 8
     - 850

The chain lengths and their order are those of the placement log
(``build/flow/place/place.log``), 6,795 scan flops in all, and the scan
check (``make check-final``) finds every scan flop on a chain. A netlist simulation shifts through all chains of the
routed netlist in test mode (``make netsim-scan-final``), and all eight
chains passed on the final layout. The capture cycle (``test_mode`` high
and ``scan_en`` low) is timed as a mode of its own at 100 MHz, with every
port on the test modes' budget. In that mode the reset ports reach the
registers through the bypass, and the first register of each synchronizer
has a removal check against ``clk``. The flow's clock tree, global route
and ECO stages read the capture constraints beside the functional and
shift ones and repair hold and removal in all three modes at SS and FF. The
sign-off reads capture removal slack of +76.7, +49.1 and +36.2 ps at SS, TT
and FF, and capture hold slack of +3.3 ps at FF (``runs/17_retire_reset.rst``).

Scan view
~~~~~~~~~

``sge.stil`` is the block's test protocol in STIL (IEEE 1450), written by
``make views`` from the netlist view (``flow/stil_view.py``). It gives the
signals and groups (``_pi``, ``_po``, ``_si``, ``_so``), the eight chains, a
timing block at 100 MHz, the procedures ``load_unload`` and ``capture`` and
the macro ``test_setup``. It holds no patterns. The block's stuck-at
patterns come in the view ``sge_patterns.stil`` (Pattern view), and a tile
that generates patterns of its own takes this file and the netlist.

Each ``ScanChain`` lists its cells from ``scan_in[k]`` to ``scan_out[k]``,
with ``ScanLength``, ``ScanIn``, ``ScanOut`` and ``ScanMasterClock "clk"``. A
``!`` before a cell marks that the cell holds the complement of the value
that leaves the element before it, ``scan_in[k]`` for the first cell. The
scan flops (SDFH) have only an inverted output, so a link between two cells
inverts unless an odd number of inverters stands on it; on the delivered
netlist every link between cells inverts, so 848 of 849 cells are marked
(849 of 850 in chains 0, 6 and 7), and the first cell of each chain is not.
``ScanInversion`` gives the parity from ``scan_in[k]`` to ``scan_out[k]``:
1 for the chains of 849 cells, 0 for those of 850. ``make check-views``
holds the file's chains (cells, order, marks, lengths, and all 6,795 scan
flops) to the chains traced in the netlist view.

Every cycle of the waveform table lasts 10 ns. Inputs change at 0 ns,
outputs are strobed at 5 ns, and ``clk`` rises at 6 ns and falls at the
next cycle's 0 ns. Inputs therefore change 4 ns after a rising edge and
outputs are read 1 ns before the next one, which is the test modes' port
budget (Budgets).

.. list-table:: Test procedures; "P" is a clock pulse, "#" a value of the pattern
   :header-rows: 1
   :widths: 18 10 10 10 12 12 10 18

   * - Procedure
     - ``clk``
     - ``test_mode``
     - ``scan_en``
     - ``rst_n``
     - ``cfg_rst_n``
     - ``cfg_phase``
     - other inputs, outputs
   * - ``test_setup``
     - 0, then two P
     - 1
     - 1
     - 1
     - 1
     - 0
     - data inputs 0, ``scan_in`` 0; outputs not read
   * - ``load_unload``, each shift cycle
     - P
     - 1
     - 1
     - 1
     - 1
     - 0
     - ``scan_in`` #, ``scan_out`` # strobed before the pulse; data inputs
       0
   * - ``capture``, one cycle
     - P
     - 1
     - 0
     - #
     - #
     - 0
     - data inputs #, all outputs # strobed before the pulse; ``scan_in``
       0

In capture the reset inputs are data: through the bypass, a low
``rst_n`` or ``cfg_rst_n`` asserts its domain's reset at once, so the
domain's registers with a reset take their reset values at the pulse and
its valid and ready outputs are low while it is held. A pattern may call
``capture`` twice in a row, which a read of an SRAM needs (below).
``scan_out`` is an AND of the chain's end and ``scan_en``, so it reads 0 in
capture.

Flops off the chains
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Flop
     - In test mode
   * - ``u_clock_reset.u_core_reset_sync.stage_1``,
       ``u_clock_reset.u_cfg_reset_sync.stage_1``
     - cleared at once by their reset input, loaded with 1 at each edge of
       ``clk`` (``cfg_clk`` is ``clk`` in test mode); they feed only
       ``stage_2``
   * - ``u_clock_reset.u_core_reset_sync.stage_2``,
       ``u_clock_reset.u_cfg_reset_sync.stage_2``
     - plain sampling registers that feed only ``stage_3``
   * - ``u_clock_reset.u_core_reset_sync.stage_3``,
       ``u_clock_reset.u_cfg_reset_sync.stage_3``
     - the domains' reset registers; the bypass mux takes the reset input
       in their place, so their outputs reach no register
   * - ``u_clock_reset.u_divider.phase_port``
     - samples ``cfg_phase``, held 0; feeds only the divider
   * - ``u_clock_reset.u_divider.divider``
     - the divided clock, which the test clock mux blocks; ``cfg_clk`` is
       ``clk``

None of the eight is controllable or observable through the chains, and
none reaches a scan flop's data or clock in test mode. ``test_setup`` gives
two pulses so that they hold known values: after ``load_unload`` the three
stages of each synchronizer hold 1, and the port register and the divider
hold 0, as the capture test reads by name after every load.

SRAMs and clock gates in test mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While ``scan_en`` is high every SRAM's ``ce_in`` is low and its clock gate
closed, so no macro sees a clock edge during shift. In capture a macro acts
when the loaded state enables it: a write stores its word at the pulse,
and a read gives its data after the pulse, so read data reaches the
registers behind the macros only at a second capture pulse. A tile that
generates patterns of its own must model:

* the ten SRAMs (eight 256x64 grid banks, the 256x128 particle and result
  queues), single ported, with read data valid after the read edge and
  held until the next enabled edge, or else treat their outputs as
  unknown after a capture in which ``ce_in`` is high;
* the 26 clock gates of the logic (ICG cells), whose test enable is
  ``scan_en``: open in shift, following their functional enable in capture;
* the ten SRAM clock gates, whose test enable is tied low: closed in shift,
  open in capture exactly when ``ce_in`` is high;
* the reset bypass and the ``scan_out`` AND gates, as above.

Capture test
~~~~~~~~~~~~

The capture test (``tests/capture``, ``make capture-final`` in
``make signoff``) loads patterns drawn from a fixed seed through
``scan_in`` by the order and marks of ``sge.stil``, reads every flop's state
by name after each load and compares it with the bit that the file places
there, sets every data input and both resets, gives one capture pulse (two
in a quarter of the patterns), and unloads while the next pattern loads.
The reference is the synthesized netlist of ``rtl/``, set by name to each
loaded state and given the same inputs and pulses in a separate simulation
that never shifts. Both sides get the same SRAM contents and outputs before
each capture, record which macros saw a clock edge against their
``ce_in``, and compare pins, read data and written words; the outputs are
compared before each pulse. On the delivered netlist 1,024 patterns passed
with 23.6 million bits compared, no unknown value on either side, and
every reset pattern giving its domain's reset values and low valid and
ready outputs (``runs/12_constrained_capture.rst``).

Every fourth pattern is constrained: a few registers are set by name so that
one condition of the RTL holds at the capture edge, while the rest of the
state stays random. The conditions, given in ``tests/capture/conditions.txt``
with their RTL expressions, are the particle queue's pop in the stencil
sequencer (the weight unit starts and its input clock gate
``u_spline_weights.u_capture_gate`` opens), the active particle's last grid
read, and the last order of an axis in the weight unit, which loads that
axis's weight outputs. Both simulations evaluate each condition on the flop
states before every capture edge and count the edges of the clock gates
that it opens. Of the 1,024 patterns of the delivered netlist's run, 86 met
the queue's pop, all of them drawn for it, 85 the last read and 123 the last
order of an axis (``runs/12_constrained_capture.rst`` describes the test).

Over the 1,024 patterns of the delivered netlist every one of the 6,795
scan flops captured a value other than its loaded one, so the list of flops
allowed never to do so (``tests/capture/unchanged.txt``) is empty. Every
clock gate that drives scan flops therefore opened in at least one capture.

The capture cycle is simulated without delays. Its timing is the
sign-off's capture mode at 100 MHz.

Stuck-at coverage
~~~~~~~~~~~~~~~~~

The stuck-at coverage of the capture mode comes from the project's own fault
simulator and test generator (``atpg/``), run on the delivered netlist
(``runs/15_stuck_at_coverage.rst`` describes the method, and the figures
below come from the working build's coverage run of release 1.10,
``runs/17_retire_reset.rst``). The fault list holds a stuck-at-0
and a stuck-at-1 fault on every signal pin of every cell and macro instance
and on every port, the clock tree's buffers, inverters and clock gates
included: 467,826 faults, and 339,886 after collapsing by gate equivalence. The simulation models what
a tester can do. The resets and ``cfg_phase`` are pattern inputs, the clock
gates are evaluated as logic, and the SRAM content is unknown until a
pattern writes it. A fault is detected only at a bit of a strobed output or
of the unload (of ``scan_out`` in the chain test, for the faults that can
alter the shift) that is known in both the fault-free and the faulty
machine and is not masked. A fault is redundant where a complete
satisfiability check shows that no single capture frame can show it, with
every flop state and SRAM output free. Test coverage is taken over all
faults less the tied and redundant ones.

.. list-table:: Stuck-at classes of the pattern view, collapsed faults
   :header-rows: 1
   :widths: 40 20 40

   * - Class
     - Faults
     - Note
   * - detected by the capture patterns
     - 274,456
     -
   * - detected by the chain test
     - 32,283
     - of 49,842 faults that can alter the shift
   * - tied
     - 140
     - held at the stuck value by a tie cell or by ``test_mode``
   * - redundant
     - 13,510
     -
   * - not detected
     - 19,497
     - 14,308 of them in the clock tree
   * - test coverage
     - 94.02%
     - the aim of 98% is not met
   * - fault coverage
     - 90.25%
     -

The patterns do not cover:

* faults inside the SRAM macros, because the block has no memory built-in
  self-test (faults on the macro pins are in the list);
* at-speed and transition faults, because the capture runs at 100 MHz and
  the specification has no at-speed capture mode;
* the clock tree class, in which a stuck clock leaves a flop in its unknown
  power-up state, so that no pattern is credited with the fault although a
  tester would see the chain test fail;
* faults that show only through an SRAM write and a later read (1,860 in
  the write cone, the crossbar and the queues), and the logic off the
  chains.

Pattern view
~~~~~~~~~~~~

``sge_patterns.stil`` carries the patterns in STIL (IEEE 1450). The file is
self-contained. It repeats the signals, groups, chains and timing of
``sge.stil``, and holds the macro ``test_setup``, the procedures
``load_unload`` and ``capture_1`` to ``capture_4``, and one Pattern block.
The block runs ``test_setup``, then the chain test as a ``load_unload``
call, then for each pattern a ``load_unload`` call, which also unloads the
pattern before it, and a ``capture_E`` call. A last ``load_unload`` call
unloads the final pattern. The file holds 2,127 patterns, with one capture
pulse in 1,810, two in 190, three in 83 and four in 44.

``capture_E`` takes ``_pi`` once and holds it for E pulses of ``clk``, with
``test_mode`` high, ``scan_en`` low and ``scan_in`` at 0. In this file
``_pi`` includes both resets and ``cfg_phase``. ``_po`` is strobed before
each pulse. In a ``load_unload`` call each ``scan_in[k]`` and
``scan_out[k]`` carries one value per shift cycle over the 850 cycles of the
longest chain, and a chain of 849 cells takes a 0 first on ``scan_in`` and
shows an X last on ``scan_out``. Expected values are given as L and H, and
a masked bit as X. The masked bits are 3.9% of the expected bits at the
strobes and the unloaded scan cells, and they are unobserved in the
coverage figures above.

The tile applies the file through the block's pins alone at 100 MHz, with
the waveform of ``sge.stil``, in 1,813,133 cycles (18.1 ms). The patterns
assume no SRAM content and no access to a register by name.

Views
-----

``make views`` writes the views from the delivered database, which the
ECO stage of the flow wrote (``build/flow/eco/6_final``), and
``make check-views`` holds them to the RTL ports and to one another, and
the chains of the test protocol to the chains traced in the netlist
(``flow/check_views.py``). The layout stream stands beside the final DEF,
and the other views are written to ``build/flow/views``.

.. list-table::
   :header-rows: 1
   :widths: 16 20 32 32

   * - View
     - File
     - Made by, corner and mode
     - Leaves out
   * - layout
     - ``build/flow/eco/6_final.gds``
     - streamed by KLayout from the final DEF, with the kit's cell layouts
       merged (``flow/stream.py``)
     - the SRAMs' layout, which the kit does not have, so they stay empty
       cells under their own names
   * - abstract
     - ``sge.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
     - all geometry inside the outline but the pins, each occupied layer
       being one obstruction
   * - timing models
     - ``sge_ss.lib``, ``sge_ff.lib``
     - ``write_timing_model``, one corner a session, SS (0.63 V, 100 C) and
       FF (0.77 V, 0 C), on the parasitics below, functional mode, from
       ``constraints/func.sdc`` without the port drivers; the clock tree path
       tables of ``clk`` then rewritten with the derates as described below,
       and the clock-to-output arcs derated and given margins
       (``flow/model_margins.py``), so that the tile uses them with no
       derate of its own (Models against the block)
     - the test modes, TT, and the port drivers, which a model would count
       into every arc
   * - netlist
     - ``sge.v``
     - ``write_verilog`` of the final design
     - taps, fillers, decaps and any other cell without a signal pin
   * - parasitics
     - ``sge_ss.spef``, ``sge_ff.spef``
     - extracted from the final DEF by OpenROAD with the kit's rules and
       cut resistances, as the sign-off extracts it (``flow/parasitics.tcl``);
       the kit has one set of rules, so the two files are the same
     - TT
   * - constraints
     - ``sge_func.sdc``, ``sge_shift.sdc``, ``sge_capture.sdc``
     - the constraints of each mode as read for the final layout, with the
       reference register of the port budgets resolved, on the slow
       corner's parasitics
     -
   * - scan test protocol
     - ``sge.stil``
     - STIL (IEEE 1450) test protocol written from the netlist view by
       ``flow/stil_view.py``: signals and groups, the eight scan chains with
       cells in shift order and inversion marks, a 100 MHz timing block,
       load/unload and capture procedures
     - test patterns, which ``sge_patterns.stil`` carries; fault coverage
   * - pattern view
     - ``sge_patterns.stil``
     - STIL (IEEE 1450) stuck-at patterns with the protocol of ``sge.stil``,
       expected responses and masks, written by ``atpg/stil_patterns.py``
       from the coverage run on the netlist view
       (``runs/15_stuck_at_coverage.rst``)
     - faults inside the SRAMs, at-speed and transition faults

The SRAM arcs in the timing models rest on the SRAMs' typical-only views,
so the models are estimates on those paths.

Clock tree paths
~~~~~~~~~~~~~~~~

The models give the arrival of ``clk`` at the block's sinks in their
``min_clock_tree_path`` and ``max_clock_tree_path`` tables, by input slew
and edge. The timing model writer counts every clock pin on ``clk`` and on
the clocks made from it, and so took the divider register, which is clocked
on the port net ahead of the root buffer, as the earliest sink (0.3 ps at
SS).
A constraint that takes that register off ``clk`` also cuts the source path
of ``cfg_clk``, and the writer ignores a source latency on ``cfg_clk``. The
views step therefore measures the arrivals at every clock pin in the
writer's own session at each slew of the writer's table, once with the
constraints' derates and once without. ``flow/clock_tree_paths.py`` checks
that the figures without derates over every pin equal the writer's tables
within 0.01 ps, and only then writes the derated figures over the registers
and SRAM clock pins, without the divider register, into the two tables:
the earliest arrival with the early derate, the latest with the late
derate, as the block's own checks take them. It refuses a model whose
tables the figures do not reproduce (``make test-clock-tree-paths``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure at 0 ps slew, rising edge (ps)
     - SS
     - FF
   * - ``min_clock_tree_path``, as written
     - 0.3
     - 0.4
   * - earliest arrival at the registers and SRAMs, without derates
     - 211.5
     - 129.8
   * - ``min_clock_tree_path``, with the early derate
     - 200.9
     - 123.3
   * - latest arrival (an SRAM clock pin), without derates
     - 273.8
     - 166.3
   * - ``max_clock_tree_path``, with the late derate
     - 287.5
     - 174.6

The tile balances its tree to the mean insertion of ``clk`` at the
registers, given under Clocks (235.0 ps at SS from the ``clk`` pin with the
tile's driver). The two tables bound it from below and above. They are
measured without the port driver, so they read lower than the clock report
by the driver's delay.

Models against the block
~~~~~~~~~~~~~~~~~~~~~~~~

Rule of use: the tile uses ``sge_ss.lib`` and ``sge_ff.lib``
as the macro's Liberty with **no derate on the macro's
instance**. The models carry the sign-off's 5% derates themselves: in their
setup and hold checks, in their clock-to-output arcs (late arcs scaled by
1.05, early arcs, those with an ``sdf_cond``, by 0.95) and in their clock
tree path tables. Margins taken from the measured errors are added on top:
2.0 ps on every input setup check, 0.5 ps on the late clock-to-output
arcs and 0.5 ps taken off the early ones (``flow/model_margins.py``,
``runs/14_timing_models.rst``).

``make port-arcs`` times every bit of the particle, grid and force links,
``cfg_phase`` and AXI4-Lite on the routed block as the sign-off times it
(the sign-off's parasitics, propagated clocks, 5% derates, 10% on the SRAMs)
and on the model in a wrapper with no derate, with the same constraints on
both (``constraints/arcs.sdc``: 20 ps input slews, 10 fF loads, the
interface budgets, the specification's uncertainties). Both are timed from
the ``clk`` port, and the AXI4-Lite budgets count against ``clk``, because
the model has no pin for ``cfg_clk``; the block's timer pairs the nearest
edges of ``clk`` and ``cfg_clk``, so those paths get one ``clk`` period in
both views. The check fails on any optimistic arc and on any arc more than
5 ps pessimistic. Model less block, in ps, for the delivered layout (a
positive figure would be optimistic; none is):

.. list-table:: Model less block, most pessimistic arc of each class (ps)
   :header-rows: 1
   :widths: 22 26 10 14 14

   * - Interface
     - Check
     - Arcs
     - SS
     - FF
   * - particle link
     - input setup
     - 115
     - -1.98
     - -1.98
   * - particle link
     - input hold
     - 115
     - 0.00
     - 0.00
   * - particle link
     - clock to output, late
     - 1
     - -0.85
     - -0.63
   * - particle link
     - clock to output, early
     - 1
     - -1.02
     - -0.69
   * - grid load link
     - input setup
     - 129
     - -1.98
     - -1.97
   * - grid load link
     - input hold
     - 129
     - 0.00
     - 0.00
   * - grid load link
     - clock to output, late
     - 1
     - -0.53
     - -0.64
   * - grid load link
     - clock to output, early
     - 1
     - -0.90
     - -0.64
   * - force link
     - input setup
     - 1
     - -1.72
     - -1.70
   * - force link
     - input hold
     - 1
     - 0.00
     - 0.00
   * - force link
     - clock to output, late
     - 129
     - -0.88
     - -0.83
   * - force link
     - clock to output, early
     - 129
     - -1.03
     - -0.72
   * - ``cfg_phase``
     - input setup
     - 1
     - -1.98
     - -1.97
   * - ``cfg_phase``
     - input hold
     - 1
     - 0.00
     - 0.00
   * - AXI4-Lite
     - input setup
     - 21
     - -2.97
     - -2.85
   * - AXI4-Lite
     - input hold
     - 21
     - 0.00
     - 0.00
   * - AXI4-Lite
     - clock to output, late
     - 37
     - -0.94
     - -0.98
   * - AXI4-Lite
     - clock to output, early
     - 37
     - -0.88
     - -0.77

A tile that derates the model's instance as well, against this rule, adds
the derate a second time to the clock-to-output arcs and reads them more
pessimistic by the figures below (``make port-arcs-tile-derates``); its
input checks do not change, since they carry no ``-cell_check`` derate.

.. list-table:: Most pessimistic arc with the tile's derate on the model, and without it in brackets (ps)
   :header-rows: 1
   :widths: 22 26 10 14 14

   * - Interface
     - Check
     - Arcs
     - SS
     - FF
   * - particle link
     - input setup
     - 115
     - 1.98 (1.98)
     - 1.98 (1.98)
   * - particle link
     - input hold
     - 115
     - 0.00 (0.00)
     - 0.00 (0.00)
   * - particle link
     - clock to output, late
     - 1
     - 29.08 (0.85)
     - 17.23 (0.63)
   * - particle link
     - clock to output, early
     - 1
     - 22.83 (1.02)
     - 13.05 (0.69)
   * - grid load link
     - input setup
     - 129
     - 1.98 (1.98)
     - 1.97 (1.97)
   * - grid load link
     - input hold
     - 129
     - 0.00 (0.00)
     - 0.00 (0.00)
   * - grid load link
     - clock to output, late
     - 1
     - 21.94 (0.53)
     - 13.45 (0.64)
   * - grid load link
     - clock to output, early
     - 1
     - 18.75 (0.90)
     - 10.82 (0.64)
   * - force link
     - input setup
     - 1
     - 1.72 (1.72)
     - 1.70 (1.70)
   * - force link
     - input hold
     - 1
     - 0.00 (0.00)
     - 0.00 (0.00)
   * - force link
     - clock to output, late
     - 129
     - 25.83 (0.88)
     - 16.04 (0.83)
   * - force link
     - clock to output, early
     - 129
     - 21.39 (1.03)
     - 12.08 (0.72)
   * - ``cfg_phase``
     - input setup
     - 1
     - 1.98 (1.98)
     - 1.97 (1.97)
   * - ``cfg_phase``
     - input hold
     - 1
     - 0.00 (0.00)
     - 0.00 (0.00)
   * - AXI4-Lite
     - input setup
     - 21
     - 2.97 (2.97)
     - 2.85 (2.85)
   * - AXI4-Lite
     - input hold
     - 21
     - 0.00 (0.00)
     - 0.00 (0.00)
   * - AXI4-Lite
     - clock to output, late
     - 37
     - 28.83 (0.94)
     - 16.89 (0.98)
   * - AXI4-Lite
     - clock to output, early
     - 37
     - 24.66 (0.88)
     - 13.90 (0.77)

Known limits
------------

The delivered layout of release 1.10 is signed off in all three modes
(``README.rst``). The limits below remain.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Limit
     - Consequence
   * - SRAM views typical only
     - The SRAM timing is derated by 10% in place of 5%, and the power,
       drop and SRAM timing figures that rest on these views are estimates.
   * - mutant survivors
     - Mutation runs caught 27 of 30 mutants, and 18 of 20 in control logic.
       The five survivors are listed in ``tb/README.rst``. Four of them
       change nothing at the ports for any input, and the fifth (bit 23 of
       the step count) shows only after 2^23 steps, which take at least
       2^33 cycles.
   * - reset within the setup window
     - A reset input that falls within the setup window of a clock edge
       asserts the reset one edge later, once the second synchronizer
       register has settled within the cycle that it has before the third
       samples it. RTL simulation has no setup window, so this case is not
       simulated.
   * - test mode
     - The testbench holds ``test_mode`` and ``scan_en`` low. Test mode is
       simulated on the netlists instead: the scan flush shifts all eight
       chains, and the capture test loads, captures and unloads 1,024
       patterns through the test clock mux, the reset bypass and the clock
       gates (Test). It simulates without delays and gives no fault coverage.
   * - timing models
     - The clock tree path tables of ``clk`` are rewritten after the writer,
       and the clock-to-output arcs derated and given margins, as described
       under Clock tree paths and Models against the block. The models are
       compared with the block at 20 ps input slews and 10 fF loads only.
   * - lane count
     - Sign-off runs the default of four lanes only. Two and eight lanes are
       simulated by the lane-count test, not laid out.
