Sivakasi-DBF plan
=================

Sivakasi-DBF is the beamformer of one node chip in a daisy chain of up to 16.
In every cycle of the 1.2 GHz sample clock each of eight channels delivers one
complex sample. Each channel is delayed twice over, once per beam, weighted,
summed over the eight channels of its beam, and added to the partial sums that
arrive from the upstream chip. The delay structure follows the station
beamformer of "Preliminary Design for the Digital Processing of a Long
Wavelength Array Station" (LWA Memo 154, section III and Figure 4): a whole
sample delay in memory, a short interpolating filter for the fraction, then a
complex weight, with the partial sums passed widened from node to node. Nothing
in the data path can stall.

The block is hardened in two levels. ``dbf_tile`` serves one channel and is
placed eight times (``u_tile0`` to ``u_tile7``). ``dbf_top`` holds the ten
SRAMs, the delay lines, the coefficient engines, the adder tree, the chain
stage, the two tracking loops and the register port. Ports and registers are
in ``interface.rst``.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - signal
     - bits
     - format
   * - sample I, Q
     - 8
     - Q0.7
   * - tap
     - 10
     - Q1.8
   * - interpolator output I, Q
     - 10
     - Q0.9, rounded and saturated
   * - weight I, Q
     - 10
     - Q1.8
   * - tile output I, Q
     - 16
     - Q3.12, rounded and saturated
   * - node beam sum I, Q
     - 19
     - Q6.12, exact
   * - partial sum I, Q
     - 20
     - Q7.12, saturated

All values are two's complement. ``RNE(a, s)`` is ``a / 2^s`` rounded to the
nearest integer with ties to the even integer, and ``SAT(a, w)`` clips ``a`` to
``[-2^(w-1), 2^(w-1) - 1]``.

For one beam of one channel, with taps ``h[k]``, samples ``x[k]`` and weight
``wi + j wq``:

* interpolator: ``v = SAT(RNE(sum over k of h[k] x[k], 6), 10)``, for I and Q
  alike (the sum is Q4.15);
* weight: ``yi = SAT(RNE(vi wi - vq wq, 5), 16)`` and
  ``yq = SAT(RNE(vi wq + vq wi, 5), 16)`` (Q3.17 before rounding).

The interpolator saturates whenever the filter's gain exceeds one. The weight
stage cannot: its largest magnitude is ``2 x 512 x 512 / 2^5 = 16384``, so the
``SAT`` in its formula never acts and the RTL has no clipping logic there.

The interpolator has ``TAPS = 5`` taps. The requirements allow 3 to 5, and
trial synthesis (``runs/trial-synthesis.rst``) put every length below the
tile's estimate of 27,000 cells, so the longest was taken.

Delay
-----

Channel ``c`` and beam ``b`` have a total delay of
``COMMON[c] + fine[c][b] / 256`` samples, where

``fine[c][b] = clamp(STEER[c][b] + BASE[b], 0, FINE_MAX)``

and ``FINE_MAX = (32 - TAPS) x 256 - 1`` (6911 for the five taps used). The
upper 5 bits of ``fine`` are the register-file read offset ``o`` and its lower
8 bits are the phase ``p`` that addresses the beam's tap table. With the
largest offset, ``31 - TAPS``, the oldest tap reads the sample of age 30, which
leaves one of the 32 entries spare for the write that shares the read's edge.

Exact timing
------------

Clock edges are numbered. A register "at edge n" is the value that it holds
after edge n.

Sample path. ``s[c][n]`` is the sample on ``sample_i``/``sample_q`` taken by
the south port register at edge ``n``. Samples taken before the top logic
leaves reset (edge ``R + 5``, see Resets) count as zero. Then:

* the delay line's output register holds ``s[c][n - 4 - COMMON[c]]`` at edge
  ``n``;
* the tile's sample register holds ``t[c][n] = s[c][n - 5 - COMMON[c]]``;
* the tile output register at edge ``n`` holds, for beam ``b``, the weighted
  interpolation of ``x[k] = t[c][n - 6 - o - k]``, ``k = 0 .. TAPS - 1``, with
  the coefficient set that the tile's load register took at edge ``n - 6`` or
  before (the latest such set);
* the node beam sum at edge ``n`` is ``N[b][n] = sum over c of y[c][b][n - 2]``
  (two adder-tree stages).

Chain stage. ``up_sum`` and ``up_valid`` are taken by the west register at
edge ``n`` as ``U[n]`` and ``uv[n]``. The centre register at edge ``n`` holds
``SAT(U'[n - 1] + N[n - 1], 20)`` for each of the four parts, with
``U' = U`` where ``uv`` is 1 and zero elsewhere. The east register at edge
``n`` holds the centre register of edge ``n - 1`` and drives ``dn_sum``. So
``up_sum`` reaches ``dn_sum`` through three registers.

Coefficient set. Tile ``c`` takes beam ``b``'s set at edge ``A + 1`` when beam
``b``'s engine read channel ``c`` at edge ``A``: the taps are word ``p`` of the
table, and ``o`` and the weight are those that stood just before edge ``A``.
Offset and taps change together, so a phase change that carries into the
offset never gives a mixed output.

Coefficient engine
------------------

Each beam has one engine: a channel pointer ``ch`` (0 to 7) and a count
``rem`` (0 to 8). The following are *changes* of beam ``b``: a write of any
``STEER[.][b]``, any ``WEIGHT[.][b]``, an accepted ``BASE[b]``, a
``TAP_WRITE[b]``, and every loop update of ``BASE[b]``. At each edge:

1. If the engine reads at this edge (``rem > 0`` and no ``TAP_WRITE[b]`` at
   this edge), the table latches the address ``p`` of channel ``ch`` computed
   from the values before the edge, and ``ch`` advances by one (7 wraps to 0).
2. ``rem`` becomes 8 if a change of beam ``b`` happens at this edge, else it
   falls by one if the engine read, else it holds.

A ``TAP_WRITE[b]`` takes the table at its access edge and the engine skips
that read. After a change at edge ``W`` every channel is read at one of the
edges ``W + 1`` to ``W + 8``, with the values that stand after ``W``, so no
change can hold off another channel's update. The pointer is zero after
``rst_n`` and returns to zero only then, so which channel is read first after
a change depends on the refreshes before it. The outputs do not, once every
channel has been reloaded. The first set loaded after
``rst_n`` is all zero in every tile (taps, offset and weight), so the node adds
nothing until the host has written weights and taps.

The table's read data drives the tile load ports directly. The offset and
weight travel with it from a register in the top that is loaded at the read
edge.

Tracking loop
-------------

Each beam has an early-late delay discriminator on the operands of its centre
adder. Let ``j`` index the edges at which the centre register is loaded, and
let ``u[j]`` and ``n[j]`` be the top 10 bits of the two operands of that add
(``U'`` bits [19:10] and ``N`` bits [18:9], I and Q apart), with ``v[j]`` the
``uv`` that goes with ``U``. The error of sample ``j`` is

``e[j] = ui[j] (ni[j+1] - ni[j-1]) + uq[j] (nq[j+1] - nq[j-1])``

which is ``Re{conj(U) (N[j+1] - N[j-1])}``. It is positive when the node's beam
lags the upstream sum, so a positive error shortens the delay. This holds while
the node's weights put its beam in phase with the upstream sum.

Sample ``j`` *counts* when ``v[j]`` is 1 and ``LOOP_CTRL[b].ENABLE`` was 1 in
the cycle that ends at edge ``j``. A write of ``LOOP_CTRL[b]`` at edge ``W``
discards samples up to ``j = W``, drops a completed window whose update would
come after ``W``, and starts a new window. An update due at ``W`` itself still
happens. When the window
holds ``2^K`` counted samples, ``K = 6 + KSEL``, the last one being ``j``, the
accumulated sum ``E`` of their errors is applied at edge ``j + 6``, provided
that ``ENABLE`` is 1 in the cycle before that edge:

* ``BASE[b]`` becomes ``clamp(BASE[b] - floor(E / 2^SHIFT), lo, hi)``;
* ``hi = FINE_MAX - min over c of STEER[c][b]`` and
  ``lo = - max over c of STEER[c][b]``, from the ``STEER`` values that stood
  after edge ``j + 2``; beyond these bounds every channel of the beam is
  clamped, so ``BASE`` never winds past them;
* ``LOOP_STATUS[b]`` records whether the unclamped value lay above ``hi`` or
  below ``lo``, and ``LOOP_ERROR[b]`` becomes ``SAT(E, 32)``;
* ``SHIFT`` is the value in the cycle before edge ``j + 6``.

Samples after ``j`` count towards the next window. ``E`` fits in 34 bits for
``K = 13``. The update is a change of beam ``b`` for the engine, so its last
channel reaches the correlator input by edge ``j + 6 + 19``.

Register port and resets
------------------------

The port follows the 4-phase handshake of ``interface.rst``. The ``cfg_clk``
side registers the address and data when it launches a request and holds them
while its request level is high, which makes them a qualified crossing. The
request level crosses to ``clk`` through a two-register synchronizer. The
``clk`` side performs the access at the rising edge that it sees, keeps the
read data in a register and returns an acknowledge level, which crosses back
the same way and raises ``cfg_ack``.

The ``cfg_clk`` side has four states:

.. list-table::
   :header-rows: 1

   * - state
     - ``cfg_ack``
     - request level
     - leaves when
   * - idle
     - 0
     - 0
     - ``cfg_req`` is high, the synchronized acknowledge is low, neither
       reset is active and, in ``test_mode``, a ``cfg_clk`` edge has passed
       since ``rst_n`` rose: to busy
   * - busy
     - 0
     - 1
     - the synchronized acknowledge is high: to done, taking the read data.
       ``rst_n`` (seen through its ``cfg_clk`` synchronizer): to idle
   * - done
     - 1
     - 1
     - ``cfg_req`` is low: to drain. ``rst_n`` does not leave this state
   * - drain
     - 1
     - 0
     - the synchronized acknowledge is low: to idle

``cfg_rst_n`` returns the side to idle and clears its acknowledge
synchronizer and read-data register, as the ``cfg_clk`` copy of ``rst_n``
does for the acknowledge synchronizer alone. Because ``done`` holds ``cfg_ack``
through ``rst_n`` until the host drops its request, a finished access is never
repeated, and because ``idle`` waits for the synchronized acknowledge to be
low, an old acknowledge is never taken for a new request.

Each reset has a synchronizer on each clock that uses it: ``rst_n`` on
``clk`` and on ``cfg_clk``, ``cfg_rst_n`` on ``cfg_clk``. A synchronizer is two
registers with an asynchronous clear followed by two registers without one,
so the reset reaches the logic at a clock edge both when it starts and when it
ends. In ``test_mode`` each synchronizer passes its reset input straight
through, so a short pulse reaches only the domains whose clock edges it
spans, and ``interface.rst`` requires a reset in that mode to span an edge of
every clock that it resets. The ``clk`` side then leaves ``rst_n`` one
register later than the ``cfg_clk`` side and must still see the request level
low, so in that mode the ``cfg_clk`` side launches no request until the first
stage of its ``rst_n`` synchronizer has taken the release. On ``clk``, one further register distributes the
reset to the top logic and the tiles, and each tile registers it once more.

All other registers reset synchronously, so that they can be scan registers
(the kit's scan register has no asynchronous clear). A register with both a
reset and an enable is written with the reset value selected on its data input
and (load or reset) as its enable, so that synthesis gives it a clock gate
that opens during reset. The register-file entries and the data pipelines hold
no reset.

Latency
-------

.. list-table::
   :header-rows: 1

   * - path
     - cycles
     - bound
   * - register-file read, address register to data register
     - 1
     - 1
   * - ``up_sum`` to ``dn_sum`` (registers on the way)
     - 3
     - 4
   * - ``BASE[b]`` change to the correlator input, last channel
     - 19
     - 20
   * - sample port to tile output, ``COMMON = 0``, ``fine = 0``
     - 11
     -
   * - register-port access edge to last tile reload
     - 9
     -

Along the loop path the engine reads the last channel at
``W + 8``, the tile's load register takes the set at ``W + 9``, the
read-address register, the data and tap registers, two interpolator stages and
two weight stages follow, and the two adder-tree stages bring the node sum to
the centre add at ``W + 18``. A ``TAP_WRITE[b]`` that meets the refresh takes
one of the engine's reads, which makes it ``W + 19``. The bench's
``bench_loop_latency_max`` (``test=refresh``) measures this figure from each
loop update.

Scan and clock gating
---------------------

Every register except the reset synchronizers is a scan register. Chains never
mix clock domains and never end on a synchronizer's first stage. Each tile has
four chains on ``clk``. The top has two of its own on ``clk`` and one on
``cfg_clk``, and passes the tiles' chains through in series. The tile's chains
are stitched by location after global placement. The top's own chains are
stitched the same way and then ordered along the clock tree once it is built,
each keeping its registers, to avoid hold misses between far branches. Clock
gates are the kit's integrated clock-gating cells, inserted by synthesis on
every register group with a common enable, with ``scan_en`` on their test
enable. Every gate is then open while the chains shift and follows its own
enable in a capture cycle, so scan test exercises the enable logic. Release
1.0 had ``test_mode`` on the test enables, and release 1.1 moves them to the
``scan_en`` tree by a metal-only ECO on release 1.0's routed databases. In
``shift`` mode ``test_mode`` and ``scan_en`` are held high.

Clocking
--------

``clk`` enters at the south-west corner. A trunk runs up the west edge to the
spine and along it to a root beside the centre column, and a balanced tree
feeds the eight tile clock pins, the SRAMs and the top's registers. The
insertion delay from the pin to any register is at most 595 ps and the skew at
most 100 ps. We split this as 230 ps of insertion and 35 ps of skew inside a
tile and 330 ps from the pin to any tile clock pin, leaving 35 ps for the top's
balance. The SRAM clock pins may lead the registers, which gives the macros'
50 ps of hold without buffer chains. ``cfg_clk`` is small and local to the
register port.

The top's tree is built in three parts. The trunk is two BUFx24, one where it
reaches the spine and one at the root. The tiles hang on their own branch. Each
half of the die has one BUFx24 on the spine, between its two tile pairs, that
drives its four tile pins, and a tile pin that arrives early gets a delay cell
of its own. The tree builder makes the register tree from the root and every
gated clock. The top's registers are held within a 40 ps window below the
latest of them, and delay cells ahead of the register tree bring them to where
the tiles' registers (the tile pin's arrival plus the tile's own insertion from
its timing view) sit in the middle of that window. A leaf net whose registers
are clocked more than the window ahead of the latest one gets a BUFx4. Each
SRAM gets a BUFx4 from the register-tree net whose arrival comes closest to a
40 ps lead on the registers. The leads reached are in the run records, since
the choice is coarse. Clock nets are routed on M4 to M7. Held to M6 and M7
alone, their double-spaced nets could not be routed without overflow, and on M2
and M3 the trunk was 90 ps late.

Floorplan
---------

Tile. The tile is square at 58% starting utilization, with about 3,500 um2 of
cells, which gives a side near 78 um. At RTL freeze the floorplan had set it at
72.900 um (``runs/rtl-freeze.rst``). It is routed on M1 to M5 with its supply
pins on M5. All signal pins and the clock pin are on one edge, the spine side,
with the clock in the middle. The register file runs as a column down the
middle of the tile, beam 0's read muxes, interpolator and weight lie on one
side and beam 1's on the other, so that each read mux sits beside the
multipliers that it feeds. The load and output registers sit along the pin
edge.

Top. The top is a 2:1 rectangle built around the tile side ``T``:

.. list-table::
   :header-rows: 1

   * - region
     - content
   * - south row
     - tiles 0 to 3, west to east, pins facing north
   * - north row
     - tiles 4 to 7, mirrored about x, pins facing south
   * - spine, height ``S``, between the rows
     - chain stage and adder tree
   * - centre column, width ``V``, between tiles 1 and 2 and tiles 5 and 6
     - the ten SRAMs upright in three stacks (four delay lines, four delay
       lines, two tap tables), the engines, loops and register port
   * - other channels between tiles
     - at most 10 um

The width is ``4T + V + 3 x 10`` and the height ``2T + S``. A 2:1 outline with
``T = 78`` um, ``V = 55`` um and ``S = 32`` um gives about 397 x 188 um. The
floorplan derives the outline from the tile's side, and at RTL freeze it was
374.112 x 187.056 um (``runs/rtl-freeze.rst``). Every SRAM signal pin is on one
42 um edge on M4 and its supplies are horizontal M4 rails, so the SRAMs stay
upright (R0 or MY). The stacks stand back to back with their pins facing east
or west into channels of about 5 um that open onto the spine, and M5 straps
over each stack cross its M4 rails. Each delay-line stack is split at the
spine, its halves against the core's south and north edges, and the two tap
tables stand on either side of the same gap. This leaves a passage from y 86.30
to 100.46 um through all three stacks (top-be-9,
``runs/top-centre-stage.rst``). The chain, the adder tree's last stage and
their repeaters cross the column there, and global placement holds the
``node_sum`` and ``centre_sum`` registers in the passage, so that their adders
settle between them. Samples come in on the south edge under the centre column,
partial sums enter the spine at the west edge and leave at the east edge, and
the register port and scan pins are on the north edge above the centre column.
Top signals use M1 to M7 and cross the tiles on M6 and M7 only. M8 and M9 carry
power.

Power grid and IR drop
----------------------

The tile grid has M1 rails and M2, M3 and M5 straps. The top has pairs of
M8 and M9 straps every 10 um over the whole die, stacked down through M7 and
M6 to the tiles' M5 pins and to M5 straps over the SRAMs. At 20 um the M8 and
M9 straps alone took the drop at the SRAM stacks past 4%. The 3% static drop per rail is shared as 0.5%
in a tile and 2.5% in the top, because a tile fed over its whole M5 pins drops
little while the top carries all the current from its feeds. Macro power
counts 4 mW per 256x32 and 6 mW per 256x64 SRAM. The top is fed at points
along its M9 straps at most 40 um apart, with points over the SRAM stacks. In
the top's analysis each tile draws the power of its own signed-off run at the
workload's activity, applied at its M5 supply pins. A tile with no current
fails that analysis.

Timing
------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - ``clk`` period, ``func``
     - 833.3 ps at SS 0.63 V 100 C; hold also at FF
   * - ``clk`` and ``cfg_clk`` period, ``shift``
     - 10 ns
   * - ``cfg_clk`` period, ``func``
     - 10 ns
   * - uncertainty
     - 25 ps setup, 8 ps hold
   * - on-chip variation
     - 5% early and late, 10% on the SRAMs' typical-only views
   * - input delay
     - ``sample_*`` 375 ps, ``up_*`` 333 ps, ``cfg_*`` 5 ns
   * - output delay
     - ``dn_*`` 333 ps, ``cfg_*`` 5 ns
   * - Vt
     - LVT for registers and clock buffers, SLVT at most 35% of cells
   * - hold buffers
     - under 8% of each tile's cell area

Port budgets count from the mean clock arrival at the port registers. Tile
inputs go straight to registers and tile outputs come straight from registers.
The request and acknowledge levels and the held address, data and read data
cross between ``clk`` and ``cfg_clk`` with a maximum delay of one ``clk``
period and no hold check, because a synchronizer or a qualified capture stands
at every receiving end.

Verification
------------

A bit-exact reference model in Python (``model/``) follows this document
cycle by cycle. The self-checking testbench is written from this document and
``interface.rst`` and compares ``dn_sum``, ``dn_valid``, ``cfg_ack`` and
``cfg_rdata`` with its own reference in every cycle in which they are
specified. Its runs cover the sustained workload (random samples, both beams,
loops on, past two wraps of every delay line; it prints
``FIGURE sums_per_cycle``), each reset alone in mid-traffic and mid-handshake
with an access in the first cycle after it, saturation at every rounding point
that can saturate, delays at their limits, ``up_valid`` dropping and returning,
and each case of ``design_review.rst``.
