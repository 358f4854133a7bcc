Salpinx-SGE specification
=========================

Salpinx-SGE is the force gather engine of a molecular dynamics accelerator
tile. For each particle it reads the ``p x p x p`` stencil of the smooth
particle-mesh Ewald potential grid around the particle (order ``p`` of 4 or
6), weights every point by products of cardinal B-spline weights and
derivatives, and returns the three force components with the particle's tag.
It also sums the reciprocal-space energy of all particles. The block, ``sge``,
is one flat ASAP7 hard macro with ten SRAM macros, closed at 1.125 GHz.

What is seen at the ports and registers, and every width and rounding of the
arithmetic, is given in the interface document (``doc/interface.rst``). This
document gives the structure that implements it, the budgets that size it,
and the floorplan and clocking.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Target
     - Value
   * - core clock ``clk``
     - 1.125 GHz (888.8 ps), so that a particle link of 16 lanes at 9 Gb/s
       delivers one 128-bit flit a cycle
   * - configuration clock ``cfg_clk``
     - 562.5 MHz, ``clk`` divided by two, synchronous
   * - corners
     - setup at SS (0.63 V, 100 C) with 5% OCV, hold at SS and FF
   * - uncertainty
     - 27 ps setup, 8 ps hold
   * - clock insertion and skew
     - at most 350 ps on ``clk``, 420 ps on ``cfg_clk``, skew within 80 ps
   * - throughput
     - ``64 / LANES`` cycles a particle at order 4, ``216 / LANES`` at order 6
   * - latency, particle in to force out
     - at most 50 cycles at order 4 and 88 at order 6
   * - outline
     - 4:3 rectangle at 46% starting utilization
   * - routing
     - signals on M1 to M7, supplies on M8 and M9
   * - static IR drop
     - within 3% on each rail
   * - threshold voltage
     - SLVT at most 25% of the cells
   * - modes
     - functional, and scan shift and capture at 100 MHz, with full scan and
       clock gating
   * - power
     - at most 65.0 mW at TT on the testbench's workload, from release 1.3

Data flow
---------

Particles enter on the west edge, wait in the particle queue and leave it one
at a time from a prefetched head register. The weight unit computes the
B-spline weights and derivatives of the three axes for the next particle
while the current one is read. The stencil sequencer walks the current
particle's stencil and issues ``LANES`` grid reads a cycle, the bank crossbar
steers the read points to the lanes, each lane multiplies its point by the x
weight and x derivative, the x reduction sums each row along x, and the y-z
unit multiplies each row sum by the products of the row's y and z weights and
derivatives into four 48-bit accumulators. The force unit multiplies the four
sums by the charge, rounds and saturates the forces, and adds the energy to
the energy sum. The force record leaves through the result queue on the east
edge. The grid arrives from the north and is written into eight banks.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``particle_queue``
     - input register, 256x128 SRAM queue, prefetched head register
   * - ``spline_weights``
     - weights and derivatives of the three axes at order 4 or 6, one
       particle ahead of the gather
   * - ``stencil_sequencer``
     - walks the stencil in 2x2x2 sub-cubes, ``LANES`` points a cycle, forms
       bank addresses with the periodic wrap; holds the gather controller
   * - ``grid_store``
     - eight 256x64 banks, half-word select beside each bank, grid load write
       path, beat count and grid state
   * - ``bank_crossbar``
     - steers the eight banks' 32-bit points to the lane inputs, registered
   * - ``gather_lane``
     - grid point times the x weight and x derivative, two 32x18 products
   * - ``x_reduce``
     - row sums along x
   * - ``yz_apply``
     - y-z weight products, four 48x18 products, four 48-bit accumulators
   * - ``force_finish``
     - one 48x24 multiplier shared by the four sums, rounding, saturation,
       energy sum, particle count, step energy, step count and the sticky
       saturation flag (from release 1.2)
   * - ``result_queue``
     - 256x128 SRAM queue, output register
   * - ``axil_regs``
     - AXI4-Lite slave and register file on ``cfg_clk``
   * - ``clock_reset``
     - clock divider, test clock mux, reset synchronizers

Lanes
-----

The grid point ``(x, y, z)`` lives in bank ``{z[0], y[0], x[0]}``, so the
eight points of any 2x2x2 sub-cube lie in eight different banks, and the
stencil is read as sub-cubes: z pair, y pair, z offset, x pair (innermost)
with four lanes, which read one z-plane of a sub-cube a cycle. Every
sub-cube's origin has the parity of the stencil's origin, so lane
``(dz, dy, dx)`` always reads bank ``{dz, dy, dx}`` XOR that parity. With
four lanes each row of the stencil receives its x points on consecutive
cycles and two rows finish every ``p / 2`` cycles.

``LANES`` is the sizing parameter. A stencil holds ``p^3`` points, so one
particle takes ``64 / LANES`` cycles at order 4 and ``216 / LANES`` at
order 6, and the planned four lanes give the required 16 and 54 cycles. With
eight parity banks only 2, 4 and 8 lanes keep every lane busy in every cycle.
Three, five, six or seven lanes would read a stencil no faster than the power
of two below them, unless a row-steering network that costs more than a lane
is added, so their extra lanes would be cells that serve nothing. Two lanes
take 32 read cycles at order 4, which with the fixed part of the pipeline
misses the 50-cycle latency. The RTL therefore accepts 2, 4 and 8 lanes and
stops elaboration with a message for other values.

The first synthesis gives about 54,700 cells at four lanes and about 56,300
once placed with scan flops and repair. Eight lanes would add at least 14,000
more, so the block is built with ``LANES = 4``, the count nearer the planned
50,000 placed cells.

Latency
-------

Throughput needs no bubble between particles, so the next particle's weights
are computed while the current one is read and the queue head is prefetched.
The fixed part of the latency, everything but the stencil reads, must stay
within 34 cycles at both orders (50 - 16 and 88 - 54). A lone particle takes
``L + N + 14`` cycles at four lanes, where ``N`` is the number of read cycles
and ``L`` the weight unit's latency (9 cycles at order 4 and 15 at order 6).

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - particle accepted into the head register (queue empty), weight unit
       started
     - 1
   * - weight unit, of which the last 3 overlap the first address, bank and
       crossbar cycles
     - 9 or 15
   * - stencil reads
     - 16 or 54
   * - bank read, crossbar, lane products, x reduction, y-z products and
       accumulation after the last read
     - 8
   * - force unit (operand register, four products on one multiplier,
       rounding and saturation)
     - 7
   * - result queue output register
     - 1
   * - total at order 4 and order 6
     - 39 and 83

The weight unit computes the three axes through one pool of five recursion
multipliers, each axis advancing one order every three cycles, so its latency
grows with the order while its cost does not.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 34 20 18 28

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - ``u_particle_queue.u_sram.u_macro``
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - particle queue
   * - ``u_grid_store.u_bank_0 .. u_bank_7``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - grid banks
   * - ``u_result_queue.u_sram.u_macro``
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - result queue

The ten macros cover 8,427 um2. They are single-ported, so a queue's read
and write share one port. Read data is valid in the one cycle after the read
edge, clock-to-output is 218 ps, and setup and hold are 50 ps. Their Liberty
view is typical only, so timing derates them by 10% and any figure that rests
on it is an estimate. The macros' own simulation model ORs each write into
the old word, so the project's simulations use models with plain writes
(``tests/models``). All pins are on the macro's left edge on M4. Each macro
sits behind a wrapper (``sram_256x64``, ``sram_256x128``), and chip enables
are held low while ``scan_en`` is high. From release 1.3 the wrapper also
clocks its macro through a clock gate, described under Clocking.

Clocking
--------

``clk`` enters at the middle of the south edge. ``cfg_clk`` is made inside
the block by a divider register that loads from a port register on
``cfg_phase``, so that its rising edges are the tile's own. The generated
clock is defined on the clock buffer after the divider register, since the
tree builder fails on one defined on a register's output. In test mode a
clock mux passes ``clk`` in place of the divided clock, so every register
shifts at one rate. The divider's clock pin is taken near the root, outside
the balanced set, and the ``cfg_clk`` subtree is built so that its leaves
land within the skew window of the ``clk`` leaves. The AXI4-Lite port budgets
then count from a mean arrival that agrees with the tile's. Paths between
``clk`` and ``cfg_clk`` are timed as synchronous paths with both ends
registered.

The tree is balanced across registers and SRAM clock pins. Clock wires are
estimated on M5, and the root nets get double width and spacing. Clock gates
(ICG cells, with their test enable on ``scan_en``) gate the weight buffers,
the lane and tree pipelines, the grid write registers and the register file
while idle.

SRAM clock gates
~~~~~~~~~~~~~~~~

From release 1.3 each of the ten SRAM macros is clocked through a clock gate
of its own (``u_macro_gate``, an ICG cell in the wrapper). The SRAM views
charge 1.345 pJ on each rising and falling edge of the clock pin whatever
``ce_in`` is, and 128.9 uW of leakage. Ten macros clocked in every cycle at
1.125 GHz therefore take 30.3 mW of clock power and 1.3 mW of leakage, the
31.6 mW that the views give in the release 1.2 sign-off on the workload. The
fixed macro power of the power grid analysis (1.5 mW for each 256x64 macro
and 2.5 mW for each 256x128 macro) is not affected by the gates.

The gate's enable is the macro's enable, ``chip_enable`` with
``scan_en`` low, which is the signal that drives ``ce_in``. A macro
therefore receives a clock edge in the cycles in which ``ce_in`` is high and
in no others. A macro is never shifted, so the gate's test enable is tied
low. Two assertions in each wrapper, sampled at the falling clock edge,
check that a cycle with ``ce_in`` high gives the macro an edge
(``enabled_edge``) and that no edge comes without ``ce_in``
(``no_spare_edge``).

.. list-table::
   :header-rows: 1
   :widths: 36 18 46

   * - Gate
     - Macro
     - Enable (``ce_in``)
   * - ``u_grid_store.u_bank_0.u_macro_gate`` .. ``u_bank_7``
     - grid banks
     - a grid write to the bank, or a read by the stencil sequencer
   * - ``u_particle_queue.u_sram.u_macro_gate``
     - particle queue
     - a write from the input register, or a planned read into the head
       register
   * - ``u_result_queue.u_sram.u_macro_gate``
     - result queue
     - a write from the force unit, or a read while the output register is
       empty

The result queue's gate could be given a wider enable, open whenever the
queue holds a record or a write is coming, in case its read followed
``force_out_ready`` late in the cycle. Such an enable is allowed for this
gate but is not used, because the queue decides a read from registers alone.
A read waits until the output register is empty, and ``force_out_ready``
does not reach ``ce_in`` in the same cycle. On the release 1.2 layout the
result queue's ``ce_in`` path has +421.8 ps of setup slack at SS, against
+314.8 ps or more for the banks and +284.1 ps for the particle queue
(``make macro-paths`` on that layout, in the release 1.3 run record), far
more than the gate's latch costs. The result queue's gate therefore takes
``ce_in`` like the others.

The gate's latch closes at the gate's clock edge, which comes earlier
than the edge at the macro's clock pin by the delay of the gate. An enable
path therefore loses that delay against the 50 ps setup of ``ce_in``. The
tree is built with the macro pins behind their gates. Each gate stands
beside its macro's clock pin and is fed from the parent net of the nearest
register leaf buffer, where release 1.2 placed a buffer for the macro, so
that the macro pins land in the same window as the registers. The insertion
and skew targets apply to the registers and the macro pins together, at SS,
TT and FF.

Ports, registers, latency and throughput are those of release 1.2. The
reset synchronizers and the point at which a grid is retired are described
in the interface document (Resets, Grid state).

Resets
------

``rst_n`` resets the core domain and ``cfg_rst_n`` the configuration domain.
Each goes through a three-register synchronizer, the core's on ``clk`` and
the configuration domain's on ``cfg_clk``, which keeps running during either
reset. The input clears the first register asynchronously. The second and
third are plain registers, and the third is the domain's reset register, so
the reset asserts and releases only at clock edges, and its assertion as well
as its release passes two sampling registers. A reset that asserted at once
would reach the handshake gates and the synchronous resets at any point in
the cycle, and a source outside could then see a transfer complete that the
logic inside did not take. With a single sampling register the same would
happen when that register settled late from a change near its clock edge. All other registers use a synchronous reset, because no ASAP7 scan
flop has an asynchronous one. Every valid and ready output is forced low by
a gate after its register while the reset register is set. The paths from
the reset registers are ordinary single-cycle paths. In test mode the
synchronizers are bypassed by their ports. The reset inputs keep a bounded
delay to the first registers in the constraints (``set_max_delay`` with
``set_false_path -hold``).

A command from the register file is held in the configuration domain until
the core, out of reset, takes it, and only then is the write answered. A
core reset alone drops a retire command that has not yet retired the grid,
one whose write is under way or waits for the core during the reset
included, since the records gathered against the grid are lost with the
queues.

Scan and modes
--------------

Modes are ``func``, ``shift`` and ``capture`` (both at 100 MHz, with
``test_mode`` high, and ``scan_en`` high while shifting and low for the
capture cycle). Full scan uses eight chains of
scan flops (SDFH), swapped in after the floorplan and stitched by location
after global placement, ending near their ``scan_out`` pins. The reset
synchronizers and the divider stay off the chains. Constraints are arranged
by clock and interface, one set for each mode, and hold ``test_mode`` and
``scan_en`` by case analysis. Shift and capture are timed and repaired with
the functional mode in the layout's own stages. The SRAM clock gates' test
enables are tied low, and ``scan_en`` holds every macro's enable low while
shifting, so no macro is clocked during shift. From release 1.4 the block's
scan view is a STIL test protocol written from the delivered netlist
(``sge.stil``, integration notes, Test).

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 46 10 10 12

   * - Interface
     - Ports
     - Clock
     - Edge
     - Outside delay
   * - clock, resets
     - ``clk``, ``rst_n``, ``cfg_rst_n``
     -
     - south
     -
   * - particle link
     - ``part_in_valid``, ``part_in_ready``, ``part_in_data[127:0]``
     - ``clk``
     - west
     - 400 ps
   * - grid load
     - ``grid_in_valid``, ``grid_in_ready``, ``grid_in_data[127:0]``
     - ``clk``
     - north
     - 480 ps
   * - force link
     - ``force_out_valid``, ``force_out_ready``, ``force_out_data[127:0]``
     - ``clk``
     - east
     - 445 ps
   * - AXI4-Lite
     - ``s_axil_*``
     - ``cfg_clk``
     - south
     - 710 ps
   * - configuration clock phase
     - ``cfg_phase``
     - ``clk``
     - south
     - 710 ps
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - south
     - 40% of the period

Outside delays count from the mean clock arrival at the registers, with a
minimum of 0. In the test modes every port has 4 ns outside the block, the
reset ports included in capture mode, where the bypass carries them to the
registers. The tile
drives each input with ``BUFx4_ASAP7_75t_R`` and loads each output with
10 fF. Every valid and ready output comes from a register next to its pin,
followed by its reset gate.

An input with 400 ps outside leaves 488.8 ps inside at the slow corner, less
27 ps of uncertainty and the setup time of the port register, so each input
goes straight into a register beside its pin. The AXI4-Lite ports have 710 ps
outside on a 1,777.6 ps clock and the same one-register rule.

Floorplan
---------

The outline is a 4:3 rectangle at 46% starting utilization: the synthesized
cells and the ten macros over the core area.

::

                          north: grid_in_*  (130 pins)
       +--------------------------------------------------------+
       |         [B][B]            [B][B]     grid write regs   |
       |                                                        |
     w | [PQ]  weights   sequencer   crossbar   lanes  x/yz  [RQ] | e
     e |       head                                   finish    | a
     s |                                                        | s
     t |         [B][B]            [B][B]     axil_regs         | t
       +--------------------------------------------------------+
            south: s_axil_*, cfg_phase, clk, resets, scan

The outline was frozen with the RTL, as the area that the tile reserves for
the block. At freeze the synthesized cells covered 7,683.5 um2 and the macros
8,426.9 um2, which at 46% give 35,023 um2. The core of that area at 4:3,
rounded down to whole sites (0.054 um) and rows (0.27 um), is 216.054 x
162.000 um. A 2.16 um margin on each side makes the die 220.374 x
166.320 um, or 36,653 um2. The flow places this outline as set, and the
floorplan check fails where the netlist's starting utilization leaves 46% by
more than two points. Particles flow
west to east and the grid north to south. The particle queue stands at the
west edge in the south row with its pins facing the edge, and the input
register sits in the channel between them. The result queue is its mirror
image at the east edge in the north row, pins facing the force pins. Placed
at the middle of their edges, the two queues walled off the edge columns and
cut the rails apart, so each stands in a row of its own. Four banks stand in the north row and four
in the south row, in facing pairs whose pins share a channel, so that each
bank's address, write data and 32 selected read bits use that channel toward
the crossbar at the centre. Signals cross the macros on M5 to M7, which the
macros leave free. Rows beside macros are at least 14 um wide or filled with
blockage, so that every row gets taps.

Power grid
----------

Rails on M1 and M2 follow the rows. Vertical straps on M9, 0.6 um wide at a
5.4 um pitch on each net, are the block's supply pins, where the tile's grid
lands. At twice that pitch a rail that ends beside a macro was fed from one
side over up to 10 um, and a clock buffer there dropped 3.3% on VSS.
Horizontal M8 straps, 0.14 um wide, lie in every gap between two rails with
the nets alternating, so each net has an M8 strap every 0.54 um and no rail
lies under a strap of the other net. Every rail therefore keeps its stacked
vias to each M9 strap that crosses it, and the M8 straps join the M9 straps
at every crossing, so a strap that no bump of the tile covers is still fed
sideways. No supply strap is drawn on M3 to M7, which carry signals.

The stacks from the rails to M9 keep M5 and M7 at their minimum width and
take a cut pitch of 0.08 um, because M7 may be at most 0.64 um wide and the
V6 cuts must stand 45 nm apart; V8 cuts take a pitch of 0.114 um. The M8
straps run across the SRAMs, joined to their M4 supply pins, except where a
strap would block the stacks from a pin, where it is cut back to the macro's
sides. Within 5.4 um of each SRAM's pin edge only one stack in four is
kept, because the stacks there left the M6 tracks to the pins short
at global route.

The static drop stays within 3% of the supply on each rail, with each
256x64 macro at 1.5 mW and each 256x128 macro at 2.5 mW, 17 mW for the ten.
It is judged with the tile's supply bumps every 50 um on each rail, each
feeding the M9 straps of its net that its 16 um pad covers.
