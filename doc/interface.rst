Sivakasi-DBF interface
======================

``dbf_top`` takes eight channel samples in every ``clk`` cycle on its south
edge and passes two beams' partial sums from its west edge to its east edge.
A register port on ``cfg_clk`` at the north edge configures it. Each channel
is served by one copy of ``dbf_tile``. The data path and its exact timing,
with the formulas of the delayed and weighted samples, are in ``plan.rst``.

Top-level ports
---------------

Every port of ``dbf_top`` is a scalar or a packed vector. Channel ``c`` of a
per-channel bus occupies bits ``[8c+7:8c]``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``clk``
     - in
     - 1
     - 
     - south-west corner
     - sample clock, 1.2 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - sample-domain reset, active low, asserted asynchronously
   * - ``sample_i``, ``sample_q``
     - in
     - 64 each
     - ``clk``
     - south
     - one complex sample per channel and cycle, two's complement Q0.7
   * - ``up_sum``
     - in
     - 80
     - ``clk``
     - west
     - upstream partial sums {beam 1 Q, beam 1 I, beam 0 Q, beam 0 I}, 20 bits each, Q7.12
   * - ``up_valid``
     - in
     - 1
     - ``clk``
     - west
     - ``up_sum`` carries a partial sum in this cycle
   * - ``dn_sum``
     - out
     - 80
     - ``clk``
     - east
     - downstream partial sums, same packing as ``up_sum``
   * - ``dn_valid``
     - out
     - 1
     - ``clk``
     - east
     - ``dn_sum`` is valid (low in reset and during the pipeline fill after it)
   * - ``cfg_clk``
     - in
     - 1
     - 
     - north
     - register-port clock, 100 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - north
     - register-port reset, active low, asserted asynchronously
   * - ``cfg_req``
     - in
     - 1
     - ``cfg_clk``
     - north
     - request, 4-phase handshake
   * - ``cfg_write``
     - in
     - 1
     - ``cfg_clk``
     - north
     - 1 for a write, 0 for a read; held with ``cfg_req``
   * - ``cfg_addr``
     - in
     - 12
     - ``cfg_clk``
     - north
     - word address; held with ``cfg_req``
   * - ``cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - north
     - write data; held with ``cfg_req``
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - north
     - acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - north
     - read data, valid while ``cfg_ack`` is high after a read
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - scan test only: bypasses the reset synchronizers (see Resets)
   * - ``scan_en``
     - in
     - 1
     - static
     - north
     - scan shift: selects the scan input of every scan register and holds
       every clock gate open
   * - ``scan_in``, ``scan_out``
     - in, out
     - 7 each
     - see below
     - north
     - scan chains

Chains 0 to 3 run on ``clk`` through the tiles in the order ``u_tile0`` to
``u_tile7`` (tile chain ``k`` of one tile feeds tile chain ``k`` of the next),
chains 4 and 5 hold the top's own ``clk`` registers and chain 6 its
``cfg_clk`` registers. In the RTL the scan outputs are tied low. The flow
stitches the chains after global placement and orders the top's own chains
along its clock tree once it is built.

Tile ports
----------

``dbf_tile`` serves one channel. Beam ``b`` of a per-beam bus occupies the
``b``-th slice of the bus, lowest first. Every input goes straight to a
register and every output comes straight from one.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - sample clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top, active low, registered once in the tile
   * - ``sample_i``, ``sample_q``
     - in
     - 8 each
     - the channel's sample after the common delay line, one per cycle
   * - ``load_en``
     - in
     - 2
     - load beam ``b``'s coefficient set in this cycle
   * - ``load_taps``
     - in
     - 2 x TAPS x 10
     - beam ``b`` tap ``k`` at bits ``[10(TAPS b + k) +: 10]``, Q1.8
   * - ``load_offset``
     - in
     - 2 x 5
     - register-file read offset of beam ``b``
   * - ``load_weight_i``, ``load_weight_q``
     - in
     - 2 x 10 each
     - complex weight of beam ``b``, Q1.8
   * - ``out_i``, ``out_q``
     - out
     - 2 x 16 each
     - weighted sample of beam ``b``, Q3.12
   * - ``test_mode``
     - in
     - 1
     - not read (the tile has no reset synchronizer); kept so that the pins
       and the top's netlist stay as they were
   * - ``scan_en``
     - in
     - 1
     - as at the top, for the tile's scan registers and clock gates
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - the tile's four ``clk`` chains

Register port
-------------

The port is a 4-phase handshake on ``cfg_clk``:

1. The host drives ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and raises
   ``cfg_req``. It holds all four until ``cfg_ack`` rises.
2. The block performs the access in the ``clk`` domain and raises
   ``cfg_ack``. After a read, ``cfg_rdata`` holds the register's value while
   ``cfg_ack`` is high.
3. The host drops ``cfg_req``, at any time after ``cfg_ack`` has risen.
4. The block drops ``cfg_ack``. The host raises ``cfg_req`` again only after
   it has seen ``cfg_ack`` low.

``cfg_ack`` rises at most 12 ``cfg_clk`` cycles after ``cfg_req`` (out of
reset, with ``clk`` running), and falls at most 6 ``cfg_clk`` cycles after
``cfg_req`` falls. Every access to any address is acknowledged. ``cfg_rdata``
is zero while ``cfg_ack`` is low and after a write.

Access timing in the sample domain
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The block samples ``cfg_req`` on the rising edge of ``cfg_clk``. Let ``C`` be
the first such edge at which ``cfg_req`` is high, the port is idle, both
resets are inactive (in ``test_mode``, ``rst_n`` also at the ``cfg_clk`` edge
before), and the port's synchronized acknowledge is low; the request is
launched at ``C``. In a zero-delay simulation in which no ``clk``
edge coincides with a ``cfg_clk`` edge and a ``cfg_clk`` period is longer than
three ``clk`` periods, the access is performed at the third
rising edge of ``clk`` after ``C`` (called the *access edge* below): a write
changes its register at that edge, and a read takes the register's value as
it stands just before it. ``cfg_ack`` rises at the sixth rising edge of
``cfg_clk`` after ``C``: the acknowledge crosses back through two registers and
must then stand for three more edges (see Resets). Once the block sees
``cfg_req`` low at a ``cfg_clk`` edge ``D`` with ``cfg_ack`` high, ``cfg_ack``
falls at edge ``D + 3``, or from ``D + 1`` on when ``rst_n`` has reached the
``cfg_clk`` side by then. In silicon each synchronizer may add one cycle of its
clock to these figures.

Register map
^^^^^^^^^^^^

Addresses are word addresses. Unused bits read as zero and are ignored on a
write. An address that is not listed reads as zero and ignores writes. ``c``
is the channel (0 to 7) and ``b`` the beam (0 or 1). All registers reset to
zero on ``rst_n``, except ``ID``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - description
   * - ``0x000``
     - ``ID``
     - RO
     - [31:0]
     - ``0x5DBF0000 + TAPS``
   * - ``0x010 + c``
     - ``COMMON[c]``
     - RW
     - [8:0]
     - whole-sample delay of channel ``c`` in its delay line, 0 to 511
   * - ``0x020 + 2c + b``
     - ``STEER[c][b]``
     - RW
     - [12:0]
     - steering delay, unsigned, 1/256 sample
   * - ``0x030 + 2c + b``
     - ``WEIGHT[c][b]``
     - RW
     - [9:0], [25:16]
     - weight I in [9:0] and Q in [25:16], each Q1.8
   * - ``0x040 + b``
     - ``BASE[b]``
     - RW
     - [13:0]
     - beam base delay, signed, 1/256 sample; reads sign-extended to 32 bits.
       A write is ignored while ``LOOP_CTRL[b].ENABLE`` is 1.
   * - ``0x042 + b``
     - ``LOOP_CTRL[b]``
     - RW
     - [0], [10:8], [21:16]
     - ``ENABLE`` [0]; ``KSEL`` [10:8], window ``2^K`` with ``K = 6 + KSEL``;
       ``SHIFT`` [21:16], loop gain ``2^-SHIFT``
   * - ``0x044 + b``
     - ``LOOP_STATUS[b]``
     - RO
     - [0], [1]
     - ``AT_HIGH`` [0] and ``AT_LOW`` [1]: the last update was limited at the
       upper or lower bound of ``BASE[b]``
   * - ``0x046 + b``
     - ``LOOP_ERROR[b]``
     - RO
     - [31:0]
     - the accumulated error of the window that made the last loop update,
       saturated to 32 bits signed
   * - ``0x050 + k``
     - ``TAP_STAGE[k]``
     - RW
     - [9:0]
     - staged tap ``k`` (``k < TAPS``), Q1.8
   * - ``0x058 + b``
     - ``TAP_WRITE[b]``
     - WO
     - [7:0]
     - writes ``TAP_STAGE[0..TAPS-1]`` to word ``[7:0]`` (the phase) of beam
       ``b``'s tap table; reads as zero

The tap tables are not readable. Their contents are unknown after power-up and
are not changed by either reset. Scan test can change them.

Requests that meet
^^^^^^^^^^^^^^^^^^

Each case below names what happens when two things want one register or one
memory at the same ``clk`` edge.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``TAP_WRITE[b]`` on an edge at which beam ``b``'s engine would read its
       table
     - The write takes the memory; the engine skips that read and its channel
       pointer stays. The write restarts the refresh count (see the plan), so
       every channel is read again from the new contents.
   * - write of ``STEER[.][b]``, ``WEIGHT[.][b]`` or an accepted ``BASE[b]``
       during a refresh of beam ``b``
     - The refresh count is set back to eight and the rotation continues from
       the current channel with the new values. No channel is skipped.
   * - loop update of ``BASE[b]`` during a refresh
     - as above
   * - port write of ``BASE[b]`` while ``LOOP_CTRL[b].ENABLE`` is 1
     - ignored, so a port write and a loop update never meet
   * - write of ``LOOP_CTRL[b]`` on the edge of a loop update
     - The update still happens (the loop acts on the enable as it stood
       before the edge). Any write of ``LOOP_CTRL[b]`` then clears the loop's
       window count and accumulator.
   * - write of ``COMMON[c]`` at access edge ``W``
     - The delay line's output register follows the new delay from edge
       ``W + 8`` on. Its values at edges ``W + 1`` to ``W + 7`` are unspecified
       (each is some sample of the channel or zero), and so are the node's
       output and the update of any loop window that counts those cycles
       (``BASE``, ``LOOP_STATUS`` and ``LOOP_ERROR``).
   * - read of ``LOOP_ERROR[b]``, ``LOOP_STATUS[b]`` or ``BASE[b]`` on the edge
       of a loop update
     - the value before the update
   * - two engines (beams 0 and 1) at once
     - independent: each beam has its own table, sequencer and load port

Resets
^^^^^^

``rst_n`` resets the sample domain and ``cfg_rst_n`` the port's ``cfg_clk``
side. Both assert asynchronously at their synchronizers and reach the logic
through two further registers, so that every register sees its reset begin and
end at a clock edge. ``test_mode`` bypasses all synchronizers.

With ``rst_n`` asserted, ``dn_valid`` is low and ``dn_sum`` is zero from the
fourth ``clk`` edge after ``rst_n`` falls. Up to the third edge the node runs
normally. Let ``R`` be the first ``clk`` edge
at which ``rst_n`` is sampled high. ``dn_valid`` rises after edge ``R + 7``
(the first ``clk`` cycle at which it is high follows that edge). Configuration
registers hold their reset values until written. After the reset ends,
``dn_sum`` is unspecified while ``dn_valid`` is low. The node's own
contribution to ``dn_sum`` is also unspecified (but ``dn_valid`` is high) for
the first 48 cycles after ``dn_valid`` rises, while the tile register files
still hold samples from before the reset. The delay lines need no such window,
because samples taken before the reset ended count as zero.
In functional mode a reset of one domain alone may be as short as one ``clk``
cycle.

The outcome of each reset against each handshake phase:

.. list-table::
   :header-rows: 1

   * - phase when the reset asserts
     - ``rst_n`` alone
     - ``cfg_rst_n`` alone
   * - idle, ``cfg_req`` low
     - nothing seen at the port
     - nothing seen at the port
   * - ``cfg_req`` high, ``cfg_ack`` low (access in flight or not yet launched)
     - ``cfg_ack`` stays low while the reset lasts. The access is performed
       once after the reset ends, because the host still holds ``cfg_req``;
       an access performed before the reset was undone by it. After a
       ``rst_n`` pulse shorter than two ``cfg_clk`` cycles, a write may be
       performed twice, with the same value.
     - The port ignores ``cfg_req`` while the reset lasts and drops its
       request. A write may have been performed once or not at all; the host
       must repeat it. After the reset the port launches the held request again
       as a new access, once the synchronized acknowledge is low.
   * - ``cfg_ack`` high, ``cfg_req`` still high
     - ``cfg_ack`` stays high until ``cfg_req`` falls and then falls as usual.
       The finished access is not repeated, and no request is launched until
       ``cfg_ack`` has fallen.
     - ``cfg_ack`` falls within three ``cfg_clk`` edges; the host must treat
       the access as unfinished. The next request is launched only after the
       reset ends and the synchronized acknowledge is low.
   * - ``cfg_req`` low, ``cfg_ack`` still high
     - ``cfg_ack`` falls as usual
     - ``cfg_ack`` falls within three ``cfg_clk`` edges

The ``cfg_clk`` side sees ``rst_n`` through its own synchronizer, three
``cfg_clk`` edges late. To keep an acknowledge from racing a reset that has
already cleared the access, the port raises ``cfg_ack`` only after the
``clk`` side's acknowledge has stood for three ``cfg_clk`` edges, and the reset
wins when both arrive on one edge. So ``rst_n`` asserted up to three
``cfg_clk`` cycles after the ``clk`` side performed the access still counts as
the second row: no acknowledge, and the access is performed again. A reset
asserted in the last two ``cfg_clk`` cycles before ``cfg_ack`` rises cannot
stop it. The acknowledged access then counts as finished, with correct read
data, and a write is undone by the reset like any other register write.

With ``test_mode`` high the synchronizers pass each reset straight through,
so a domain sees a reset only at those rising edges of its own clock that fall
inside the pulse. For a ``rst_n`` pulse that spans a ``clk`` edge, ``dn_valid``
is low and ``dn_sum`` zero from the second ``clk`` edge after ``rst_n`` falls,
and ``dn_valid`` rises after edge ``R + 3``. The ``cfg_clk`` side sees either
reset at the first ``cfg_clk`` edge inside it, and a pulse that spans no
``cfg_clk`` edge does not reset that side (it can only hold off a launch at
the next ``cfg_clk`` edge). The ``test_mode`` condition in the definition of
the launch edge ``C`` is there because the ``clk`` side leaves its reset a
register later and must see the request level low first. With ``scan_en``
low the clock gates follow their enables, so sums and register values keep
their function in this mode as well.

In ``test_mode`` every reset must span a rising edge of each clock that it
resets. ``rst_n`` must be held low across at least one rising edge of ``clk``
and one of ``cfg_clk``, which for a pulse asynchronous to both clocks means at
least one ``cfg_clk`` period plus margin. ``cfg_rst_n`` must be held low
across at least one rising edge of ``cfg_clk``. A ``rst_n`` pulse that a
``clk`` edge catches but no ``cfg_clk`` edge breaks this rule. If it falls
while an access is in flight (from the launch edge ``C`` to about one ``clk``
period before edge ``C + 4``), the ``clk``
side is reset and waits for the request to drop, while the ``cfg_clk`` side
never sees the reset and waits for an acknowledge. ``cfg_ack`` then stays low
until a reset that a ``cfg_clk`` edge catches. Outside that window every
access still completes.

An access in the first ``cfg_clk`` cycle after ``cfg_rst_n`` ends, or in the
first cycle after ``rst_n`` ends, is performed normally; it may wait for the
other side's reset to end.
