Salpinx-SGE interface and arithmetic
====================================

The gather engine takes particle records on one link and a potential grid on
another, and returns one force record for each particle on a third link, in
the order in which the particles arrived. Control and the energy sum are on an
AXI4-Lite slave in the configuration clock domain. This document gives what
is seen at every port and register, and every rounding and width of the
arithmetic, fully enough to verify the block from it. The reference model in
``model/`` follows it bit for bit.

Ports
-----

All signals are active high unless their name ends in ``_n``. Every transfer
on a valid/ready link takes place at a rising ``clk`` edge at which both
valid and ready are high.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - core clock, 1.125 GHz
   * - ``rst_n``
     - in
     -
     - core reset, asserted and released through a synchronizer on ``clk``
   * - ``cfg_rst_n``
     - in
     -
     - configuration reset, asserted and released through a synchronizer on
       ``cfg_clk``
   * - ``cfg_phase``
     - in
     - ``clk``
     - level of the tile's own configuration clock
   * - ``part_in_valid``, ``part_in_ready``, ``part_in_data[127:0]``
     - in, out, in
     - ``clk``
     - particle link
   * - ``grid_in_valid``, ``grid_in_ready``, ``grid_in_data[127:0]``
     - in, out, in
     - ``clk``
     - grid load link, four grid points a beat
   * - ``force_out_valid``, ``force_out_ready``, ``force_out_data[127:0]``
     - out, in, out
     - ``clk``
     - force link
   * - ``s_axil_aw*``, ``s_axil_w*``, ``s_axil_b*``, ``s_axil_ar*``,
       ``s_axil_r*``
     - both
     - ``cfg_clk``
     - AXI4-Lite slave, 8-bit address, 32-bit data, with ``wstrb[3:0]``,
       ``bresp[1:0]`` and ``rresp[1:0]``
   * - ``test_mode``, ``scan_en``
     - in
     - ``clk``
     - test controls, low in functional operation
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - ``clk``
     - eight scan chains

``part_in_ready``, ``grid_in_ready``, ``force_out_valid`` and the AXI4-Lite
ready and valid outputs each come from a register and are then forced low by
their domain's reset register while that reset is asserted.

Clocks
------

``cfg_clk`` is ``clk`` divided by two inside the block. The tile drives
``cfg_phase`` with the level of its own configuration clock, which changes
just after every rising ``clk`` edge. A port register samples ``cfg_phase``
and the divider register loads from that register, so ``cfg_clk`` rises two
``clk`` edges after the edge at which the tile's configuration clock rose,
which is again a rising edge of the tile's configuration clock. The AXI4-Lite
master of the tile therefore runs on the same edges as the slave. The tile
must keep ``cfg_phase`` toggling whenever ``clk`` runs, resets included.
After ``cfg_phase`` starts toggling, ``cfg_clk`` is in phase from its third
rising ``clk`` edge on.

In test mode (``test_mode`` high) ``cfg_clk`` is ``clk``, and both reset
synchronizers are bypassed by their ports.

From release 1.3 each SRAM macro's clock is gated by the macro's enable, so
a macro is clocked only in the cycles in which it is read or written. Ports,
registers, function and cycle timing are those of release 1.2. The result
queue's memory is gated by its enable like the others. The queue reads its
memory only while its output register is empty, a choice made from
registers alone, and ``force_out_ready`` does not reach that enable in the
same cycle. The wider enable that the specification permits for this gate
(open while the queue holds a record or a write is coming) is therefore not
used.

Resets
------

Each reset input goes through a three-register synchronizer whose third
register is the domain's reset register. A low input clears the first
register at once, and the second and third registers are plain sampling
registers, so the reset asserts and releases only at clock edges and both
its assertion and its release pass two sampling registers. If ``rst_n``
falls between ``clk`` edges ``k - 1`` and ``k``, the core reset is asserted
from edge ``k + 1`` on (from edge ``k + 2`` if it falls within the setup
window of edge ``k``). A transfer that completes at edge ``k + 1`` or before
it is taken by logic that is not yet in reset, and no transfer completes
after it until the release. A low pulse of any length asserts the reset for
at least one cycle.

If ``rst_n`` is first sampled high at rising ``clk`` edge ``s``, the core
reset is released at edge ``s + 2``, and the cycle after that edge is the
first cycle out of reset. In it every port of the domain behaves as
described for normal operation (for example, ``part_in_ready`` is high if
the particle queue has room), so the first transfer can complete at edge
``s + 3``. The configuration reset is asserted and released in the same way
by ``cfg_rst_n`` on ``cfg_clk`` edges.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reset
     - Effect
   * - core reset alone
     - Empties the particle queue, the gather pipeline and the result queue,
       and clears the energy sum, the particle count, the step energy, the
       step count and ``force_saturated``. Keeps the grid banks, the grid beat count and the grid
       state, so that a load in progress continues with its next beat and a
       loaded grid stays in use. Drops a retire command that has not yet
       retired the grid, one written during the reset included (see Grid
       state). Any other command written during the reset acts after it.
       The configuration registers are not affected.
   * - configuration reset alone
     - Returns ``CONTROL`` to its default, which clears ``enable``, so no
       further particle leaves the particle queue. Particles that have left
       it finish with the order that they latched. Clears the latched energy
       high word, the latched step energy and any command that the core has
       not yet taken. The core keeps running. The energy sum, the particle
       count, the step energy, the step count and ``force_saturated`` are
       held in the core and keep their values, and the flag still sets.
   * - both together
     - Both of the above, and the grid state returns to empty with a beat
       count of zero, as at power-up. Both synchronized resets must be
       asserted together for at least one ``clk`` cycle.

While a domain is in reset its ports accept no transfer: ``part_in_ready``,
``grid_in_ready`` and ``force_out_valid`` are low during the core reset, and
``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid``
and ``s_axil_rvalid`` are low during the configuration reset. A record
offered on ``force_out`` when the core reset asserts is lost.

Particle record
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Bits
     - Field
     - Meaning
   * - ``[19:0]``
     - ``x_frac``
     - fraction of the x coordinate, unsigned, in units of 2\ :sup:`-20`
       grid spacings
   * - ``[23:20]``
     - ``x_index``
     - grid index of the x coordinate, 0 to 15
   * - ``[43:24]``, ``[47:44]``
     - ``y_frac``, ``y_index``
     - as for x
   * - ``[67:48]``, ``[71:68]``
     - ``z_frac``, ``z_index``
     - as for x
   * - ``[95:72]``
     - ``charge``
     - signed two's complement, 16 fraction bits
   * - ``[111:96]``
     - ``tag``
     - returned unchanged in the force record
   * - ``[112]``
     - ``end_of_step``
     - set on the last particle of a time step
   * - ``[113]``
     - ``empty_step``
     - set on a record that carries no particle and ends a time step in
       which the tile holds no particle (see Grid state); the other fields
       are then ignored
   * - ``[127:114]``
     -
     - zero; ignored by the block

The particle lies at ``u = index + frac / 2^20`` along each axis, in grid
spacings, on a periodic 16-point axis.

Force record
------------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Bits
     - Field
     - Meaning
   * - ``[31:0]``
     - ``force_x``
     - signed, rounded to nearest even and saturated (see below)
   * - ``[63:32]``
     - ``force_y``
     - as for x
   * - ``[95:64]``
     - ``force_z``
     - as for x
   * - ``[111:96]``
     - ``tag``
     - the particle's tag
   * - ``[112]``
     - ``end_of_step``
     - the particle's flag
   * - ``[113]``
     - ``order6``
     - set if the particle was gathered at order 6, clear for order 4
   * - ``[114]``
     - ``saturated``
     - set if ``sat32`` changed any of the three forces, that is if a
       rounded force lay outside ``-2^31 .. 2^31 - 1``
   * - ``[127:115]``
     -
     - zero

Stencil
-------

A particle of order ``p`` (4 or 6) is gathered from the ``p x p x p`` grid
points ``(ox + i, oy + j, oz + k) mod 16`` for ``i, j, k = 0 .. p-1``, where
the stencil origin along each axis is ``o = (index - p + 1) mod 16``. Point
``o + i`` carries the weight ``theta[i] = M_p(u - o - i)`` and the derivative
``dtheta[i]`` of its axis, where ``M_p`` is the cardinal B-spline of order
``p`` on ``[0, p]``. This is the usual convention of smooth particle-mesh
Ewald, and the charge-spreading engine must use the same one.

B-spline weights
----------------

Weights and derivatives are computed for each axis from its fraction ``f``
(an integer, ``0 <= f < 2^20``) by the cardinal B-spline recursion. The
factor ``1 / (p-1)!`` that normalizes the spline is applied once, to the
order-2 values, so the recursion ends on the weights themselves, held with 28
fraction bits. All values below are integers, ``>>`` is an arithmetic shift
to the right (rounding toward minus infinity), and array elements outside
their range read as zero.

Order 2, with ``KS = 44739243`` (``round(2^28 / 3!)``) at order 4 and
``KS = 2236962`` (``round(2^28 / 5!)``) at order 6::

    S2[1] = (f * KS) >> 20
    S2[0] = KS - S2[1]

Order ``n`` from order ``n - 1``, for ``n = 3 .. p`` and ``m = 0 .. n-1``::

    P[m]  = (f * S(n-1)[m]) >> 20                       for m = 0 .. n-2
    Sn[m] = (n-1-m) * S(n-1)[m-1] + P[m-1] + (m+1) * S(n-1)[m] - P[m]

``Sp[m]`` approximates ``2^28`` times the weight of point ``m``, and
``(p-1) * (S(p-1)[m-1] - S(p-1)[m])`` approximates ``2^28`` times its
derivative. Every ``Sn[m]`` is non-negative and fits in 28 bits. The outputs
are rounded half up::

    theta[m]  = (Sp[m] + 2^9) >> 10                                   unsigned, 18 bits, 18 fraction bits
    dtheta[m] = ((p-1) * (S(p-1)[m-1] - S(p-1)[m]) + 2^10) >> 11      signed, 18 bits, 17 fraction bits

No weight exceeds 174763 and no derivative exceeds 87381 in magnitude, so
neither saturates. Every weight and derivative lies within 0.55 of its exact
value in units of its last bit.

Gather arithmetic
-----------------

Grid values ``g`` are 32-bit two's complement. For each stencil point the lane
products are truncated to 14 fraction bits::

    LW = (g * theta_x[i]) >> 4
    LD = (g * dtheta_x[i]) >> 3

For each row ``(j, k)`` the sums over ``i`` are exact::

    SW[j,k] = sum over i of LW
    SD[j,k] = sum over i of LD

The y-z weight products are rounded half up to 18 bits::

    WYZ = (theta_y[j] * theta_z[k] + 2^17) >> 18      unsigned, 18 fraction bits
    DYZ = (dtheta_y[j] * theta_z[k] + 2^17) >> 18     signed, 17 fraction bits
    WDZ = (theta_y[j] * dtheta_z[k] + 2^17) >> 18     signed, 17 fraction bits

Each row adds four terms, truncated to 14 fraction bits, into four 48-bit
accumulators that start at zero for each particle::

    AX += (SD * WYZ) >> 18
    AY += (SW * DYZ) >> 17
    AZ += (SW * WDZ) >> 17
    AE += (SW * WYZ) >> 18

The accumulators hold grid units with 14 fraction bits. No sum or
accumulator can overflow its width for any input, because the weights of an
axis add to at most 1 and the magnitudes of its derivatives to at most 2.

Force and energy
----------------

With the particle's charge ``q``, the three forces are the negated products,
rounded to nearest even at 30 fraction bits and saturated to 32 bits::

    force_x = sat32(rne(-(AX * q), 30))
    force_y = sat32(rne(-(AY * q), 30))
    force_z = sat32(rne(-(AZ * q), 30))

``rne(v, s)`` divides ``v`` by ``2^s`` and rounds to the nearest integer, ties
to even. ``sat32`` limits a value to ``-2^31 .. 2^31 - 1``. The particle's
energy is ``rne(AE * q, 30)``, kept at full width, and is added to the 64-bit
energy sum, which wraps modulo ``2^64``. The energy sum and the particle count
advance when the force record enters the result queue.

The energy sum holds the energy of the current time step. When the record
of a particle with ``end_of_step`` set enters the result queue, the sum with
that particle's energy added is copied to the step energy, the step count
advances by one and the energy sum restarts from zero in the same cycle. A
record with ``empty_step`` set does the same with no energy added, when it
leaves the particle queue. The host reads the energy of each step from the
step registers at any time before the next step ends, while the next step's
particles are already being added.

Grid load and storage
---------------------

A load is 1,024 beats. Beat ``b`` carries the four points
``x = 4 * b[1:0] + e`` for ``e = 0 .. 3``, at ``y = b[5:2]`` and
``z = b[9:6]``, with point ``e`` in bits ``[32e+31:32e]``. Beats are counted
by the block, so the link carries no address.

The grid point ``(x, y, z)`` is stored in bank ``{z[0], y[0], x[0]}`` (bank 0
to 7), in the word at address ``{z[3:1], y[3:1], x[3:2] ^ {z[1], y[1]}}``, in
the low half of the 64-bit word if ``x[1]`` is 0 and the high half if it is 1.
A beat therefore writes one whole word in each of two banks. Any ``2 x 2 x 2``
sub-cube of a stencil, across the periodic wrap too, holds one point in each
bank. The exclusive-or skew spreads the columns of neighbouring row pairs
over different word positions.

Grid state
----------

The grid is in one of three states, which the status register shows.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - State
     - Behaviour
   * - empty
     - ``grid_in_ready`` is high. No particle leaves the particle queue.
   * - loading
     - ``grid_in_ready`` is high. After the 1,024th beat the state becomes
       loaded in the next cycle and ``grid_in_ready`` is low from that cycle
       on.
   * - loaded
     - ``grid_in_ready`` is low. Particles leave the particle queue while
       ``enable`` is set and the result queue has room.

The particle with ``end_of_step`` set retires the grid once its force record
has been taken on ``force_out``. The state returns to empty with a beat count
of zero at the next ``clk`` edge, and ``grid_in_ready`` is high from that
edge on. A core reset alone before the record is taken loses the record but
keeps the grid loaded, so the particle, sent again, is gathered against the
same grid and retires it. No particle behind the flagged one leaves the queue
until the next load is complete, so particles of the next step that arrive
before their grid wait for it and are never gathered against the old grid. A
load offered while a grid is loaded waits, with ``grid_in_valid`` high and
``grid_in_ready`` low, until the retirement.

The tile must send a record with ``empty_step`` set for every time step in
which it holds no particle, so that the step's grid is also retired in queue
order. Such a record leaves the particle queue under the same conditions as a
particle, except that it needs no room in the result queue, and once every
record ahead of it has entered the result queue. It retires the grid at the
next ``clk`` edge, starts no gather, gives no force record and ends the step
of the energy sum (see Force and energy). Particles behind it wait for the
next load, as they do behind a flagged particle.

The retire command retires the grid as a flagged particle does, but ends no
step of the energy sum. No particle leaves the queue after the edge at which
the command acts, and those that left by then finish against the grid, which
is then retired. The state returns to empty at the second ``clk`` edge after
the last of their records has been taken on ``force_out``, or at the edge
after the command acts if none is outstanding. A core reset alone drops a
retire command that has not yet retired the grid: one that has acted and
waits for records, and one whose write is under way (its address and data
taken) or waits for the core in any cycle of the core reset, which includes
a command written during the reset. The core takes a dropped command after
the release and the write is answered as usual, but its ``grid_retire`` bit
has no effect, so the grid stays loaded for the particles that the tile sends
again. A retire command while no grid is loaded has no effect.

The clear command returns the grid state to empty with a beat count of zero
at once, abandoning a partial load, and a beat taken at the edge at which it
acts belongs to the abandoned load. It is meant for recovery when a load lost
beats, and must not be issued while particles are being gathered. Neither
command erases the banks, and neither is needed in normal operation.

Queues and ordering
-------------------

The particle queue accepts records whatever the grid state and ``enable``.
With ``enable`` clear it holds 257 records (256 in its memory and one in the
head register); ``part_in_ready`` is low while it is full. ``part_in_ready`` can also be low for one cycle each time
the queue reads its memory. A particle leaves the queue, and latches its
order, when ``enable`` is set, the grid is loaded, the gather can take a new
particle and the result queue has room for its record. A particle accepted
into an empty particle queue can leave it at the next ``clk`` edge. Room is reserved as
the particle leaves: the records stored in the result queue and the
particles that have left the particle queue without their record entering
the result queue never exceed its 257 records, so a record never waits for
room and none is lost. Force records leave in the order in which the
particles arrived.

The result queue holds 257 records (256 in its memory and one in the output
register). While ``force_out_ready`` is low
the record on ``force_out_data`` stays unchanged with ``force_out_valid``
high. When the result queue is full no further particle leaves the particle
queue, so backpressure on the force link reaches the particle link after
about 256 records.

The order is latched for each particle as it leaves the queue and travels
with it, so a write of ``order6`` takes effect at a particle boundary, and
particles of both orders can be in flight. The ``order6`` bit of each force
record shows the order that was used. Clearing ``enable`` stops further
particles at the next boundary; those already past the queue head finish.

Throughput and latency
----------------------

With ``LANES`` lanes, the block gathers one particle every ``64 / LANES``
cycles at order 4 and every ``216 / LANES`` cycles at order 6, with no bubble
between particles of the same order while particles are waiting, the grid is
loaded and the force link is ready. The latency from the cycle in which a
particle is accepted on ``part_in`` to the first cycle in which its record is
offered on ``force_out`` is at most 50 cycles at order 4 and 88 at order 6
when the pipeline is otherwise empty and the force link is ready.

Registers
---------

The AXI4-Lite slave is on ``cfg_clk``. It accepts a write address and write
data independently, each while its holding register is empty, performs the
write once it holds both, and answers with ``bresp`` OKAY. It accepts a read
address while no read response is pending and answers with ``rresp`` OKAY in
a later cycle. A new write or read is accepted only after the previous
response on that channel has been taken. Writes change a register only where
``wstrb[0]`` is set, since every writable field lies in byte 0. Unused
addresses read as zero and ignore writes, a write to a read-only register
changes nothing and is answered OKAY, and bits that the table below does not
name read as zero. Address bits ``[1:0]`` are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - Address
     - Register
     - Access
     - Fields
   * - 0x00
     - ``CONTROL``
     - RW
     - bit 0 ``enable`` (default 0), bit 1 ``order6`` (default 0, order 4)
   * - 0x04
     - ``COMMAND``
     - W
     - bit 0 ``grid_retire``, bit 1 ``grid_clear``, bit 2 ``energy_clear``;
       writing 1 issues the command, reads return 0
   * - 0x08
     - ``ENERGY_LO``
     - R
     - bits 31:0 of the energy sum; the read latches bits 63:32
   * - 0x0C
     - ``ENERGY_HI``
     - R
     - bits 63:32 as latched by the last read of ``ENERGY_LO``
   * - 0x10
     - ``PARTICLE_COUNT``
     - R
     - force records written since reset or ``energy_clear``, wrapping
   * - 0x14
     - ``STATUS``
     - R
     - bits 1:0 grid state (0 empty, 1 loading, 2 loaded), bit 2 gather busy,
       bit 3 particle queue empty, bit 4 result queue empty, bit 5
       ``force_saturated`` (sticky, see below), bits 26:16 beats received in
       the current load (0 to 1,024, and 1,024 while the grid is loaded)
   * - 0x18
     - ``LANES``
     - R
     - the lane count, 2, 4 or 8
   * - 0x1C
     - ``STEP_COUNT``
     - R
     - time steps ended since reset or ``energy_clear``, wrapping; the read
       latches the step energy of the last step ended
   * - 0x20
     - ``STEP_ENERGY_LO``
     - R
     - bits 31:0 of the step energy as latched by the last read of
       ``STEP_COUNT``
   * - 0x24
     - ``STEP_ENERGY_HI``
     - R
     - bits 63:32 of the step energy as latched by the last read of
       ``STEP_COUNT``

A read of the energy sum takes ``ENERGY_LO`` first and ``ENERGY_HI`` second.
``ENERGY_HI`` returns the word latched with the low word even if particles
were added in between, so the pair is never torn. ``energy_clear`` clears the
energy sum, the particle count, the step energy and the step count in the
core domain. The step energy of a step is read as ``STEP_COUNT`` first, which
tells whether a step has ended since the last read, and then
``STEP_ENERGY_LO`` and ``STEP_ENERGY_HI``, which return the energy of the
step that the count names, however many steps end in between.

A ``CONTROL`` write acts from the first ``clk`` edge after the ``cfg_clk``
edge that performs it. A particle that leaves the queue at that edge or later
latches the new order, and once ``enable`` is cleared none leaves from that
edge on. A command is held in the configuration domain until the
core takes it. The core takes a command in the first ``clk`` cycle after the
``cfg_clk`` edge that performed the write, or in the first cycle out of reset
if the core reset is asserted then, and the command acts at the end of that
cycle, except for a retire command that a core reset drops (see Grid state).
An ``energy_clear`` that acts at the edge at which a record enters the
result queue also clears that record's energy and count. The write response of
``COMMAND`` is given at the first ``cfg_clk`` edge after the end of the cycle
in which the core takes the command, so the response to a command written
during a core reset waits for the release. A write to ``COMMAND`` is answered in this way
even when it issues no command. The write response of any other register is
given at the edge that performs the write. Status and energy values are
sampled at the ``cfg_clk`` edge that accepts the read address, as they stood
before that edge. Because ``cfg_clk`` comes from a register on ``clk``, a
zero-delay simulation of the RTL or the netlist runs the ``cfg_clk``
registers after the ``clk`` registers at a shared edge, so there a read at
an edge at which a value changes returns the new value. The timed layout
returns the value before the edge, as the hold checks of the paths from
``clk`` to ``cfg_clk`` registers show.

Saturation flag
---------------

``force_saturated`` (``STATUS`` bit 5) tells the host in one read whether any
force record since the last core reset or ``energy_clear`` was saturated,
which means that the scaling of the grid or of the charges did not fit. It
sets at the ``clk`` edge at which a force record whose ``saturated`` bit is 1
enters the result queue, whichever of x, y and z saturated, and stays set
through later records. A record enters the result queue at the edge at which
the force unit writes it, with its energy and count. With the queue empty it
is offered on ``force_out`` from that edge, otherwise later, and
``force_out_ready`` has no effect on the flag.

The flag is cleared by ``energy_clear`` and by the core reset, and by nothing
else. A write to ``STATUS`` leaves it as it is. A reset of the configuration
domain alone leaves it as it is, and a saturated record that enters during
that reset still sets it. Since only ``energy_clear`` clears it, and that
also restarts the step registers, the flag covers a run rather than a step:
the host clears it with ``energy_clear`` before the run starts. Where a set
and a clear meet at one ``clk`` edge, ``energy_clear`` and the core reset
win:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - At one ``clk`` edge
     - Flag after the edge
   * - a saturated record enters and ``energy_clear`` acts
     - 0, as the clear also removes that record's energy and count
   * - a saturated record enters and the core reset register sets (edge
       ``r``), with no ``energy_clear``
     - 1, since that record is taken by logic not yet in reset
   * - any edge from ``r + 1`` to the release edge
     - 0, whatever the force unit writes, since the core reset clears it

A read returns the flag as it stood before the ``cfg_clk`` edge that accepts
the read address. A read accepted at the edge at which the flag sets returns
0, and a later read returns 1 unless ``energy_clear`` or the core reset has
cleared the flag in between. An ``energy_clear`` written at ``cfg_clk`` edge
``W`` acts at the next ``clk`` edge, which is not a ``cfg_clk`` edge, so a
read accepted at ``W`` or before returns the flag as it was before the clear
and a read accepted at the next ``cfg_clk`` edge returns 0. To learn whether
any counted record saturated, the host reads ``PARTICLE_COUNT`` first and
``STATUS`` second, and a flag of 0 then covers every record in the count.

In the first cycle out of each reset, counted on the released domain's
clock, a read returns:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Reset just released
     - ``force_saturated`` in that read
   * - core reset alone (``clk`` cycles)
     - 0, since no record can enter before the read's edge
   * - configuration reset alone (``cfg_clk`` cycles)
     - the flag as it stands before the read's edge, including a set by a
       record that entered during the reset or after its release
   * - both together
     - 0

