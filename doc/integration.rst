Integration notes
=================

``dbf_top`` is one hard block of 374.11 x 187.06 um. It holds eight copies of
the hard tile ``dbf_tile`` (72.90 um square) and ten SRAMs, and it takes
eight channel samples per cycle of a 1.2 GHz clock and passes two beams'
partial sums on to the next node chip. Ports and registers are specified in
``interface.rst``.

Release 1.2 is the current design. It is release 1.1 with one gate added
to the top, so that in ``test_mode`` the register port launches a request
only from the second ``cfg_clk`` edge after ``rst_n`` rises (DR-13 in
``design_review.rst``). The tile is release 1.1's. Release 1.1 moved the test
enable of every clock gate from ``test_mode`` to ``scan_en`` (see Test) by a
metal-only ECO on release 1.0's routed databases at both levels. Outline,
pins and clock tree are therefore release 1.0's. Beside the nets that changed
loads, the router also moved some neighbouring wires. The ECOs are recorded
in ``runs/eco-tile-1.rst``, ``runs/eco-top-1.rst`` and
``runs/eco-top-launch-1.rst``.

The timing, power and IR figures below are release 1.0's, from its release
run (``runs/release-1.0.rst``), one ``make signoff`` from a clean checkout,
which signed off both levels. Other runs are named where they are used, and
all are recorded in ``runs/``. In release 1.2's run
(``runs/release-1.2.rst``, one ``make signoff`` from a clean checkout of
``ac24d99``) the top signed off with setup +2.0 ps at SS and hold +6.6 ps at
FF (flat +2.0 ps and +0.9 ps), the tile as in release 1.1 (+111.8 ps and
+3.9 ps), and IR drop and power as release 1.0's.

Pins
----

The pins are placed by ``flow/floorplan_top.tcl``. Pins on the north and
south edges are on M5 and M7, pins on the west and east edges on M4 and M6.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - where
   * - south
     - ``clk``
     - at the south-west corner, on M5, 1.0 um from the west edge
   * - south
     - ``sample_i``, ``sample_q``
     - under the centre column, x from 158.6 to 215.4 um
   * - west
     - ``up_sum``, ``up_valid``
     - in the spine, y from 76.1 to 111.0 um
   * - east
     - ``dn_sum``, ``dn_valid``
     - in the spine, y from 76.1 to 111.0 um
   * - north
     - ``cfg_clk``, ``cfg_rst_n``, ``rst_n``, register port, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - above the centre column, x from 158.6 to 215.4 um

The block's signals use M1 to M7. M8 and M9 carry its power straps, which the
chip grid joins from above. Exact pin shapes are in the LEF abstract.

Clocks
------

``clk`` must reach the pin at the south-west corner. From there the block's
own tree carries it to every register, so the chip sees the block's insertion
delay on every path that enters or leaves it. Timed flat over both levels
(``make flat-timing``), the latest register is reached 473.0 ps after the pin
at SS and 311.2 ps after it at FF, with a skew of 58.0 ps at SS and 43.1 ps at
FF, against the specification's 595 ps and 100 ps. The tiles' clock pins are
reached between 252.8 and 277.6 ps at SS (the flow's extraction of top-be-13,
whose tree the release run shares).

The views model that insertion as clock-tree arcs on their clock pins
(``min_clock_tree_path`` and ``max_clock_tree_path``). A timer counts them
only on a propagated clock. With an ideal clock at the chip level it takes
the insertion out of every arc, and each port then looks several hundred
picoseconds better or worse than it is. The views were characterized with a
70 ps slew at the clock pins and their check and clock-to-output arcs are
scalars in that slew. A much faster or slower clock edge at the pin moves the
insertion and the input hold times. The sign-off SDC drives both clock pins
with a BUFx4.

``cfg_clk`` (100 MHz) is independent of ``clk``. It may be stopped while the
register port is idle, but it must run while either reset is asserted,
because both resets reach the port's side through synchronizers on
``cfg_clk``.

Port budgets
------------

Every budget counts from the mean clock arrival at the port's registers, as
the block's own SDC measures it. An input delay of 375 ps means that the chip
may change the input up to 375 ps after the clock edge reaches those
registers, and a minimum of 0 ps that it must hold the input until that edge.
An output delay of 333 ps means that the block leaves the chip 333 ps before
the next edge. The ``func`` budgets are the specification's and stand in
``signoff/dbf_top.limits.toml``. The ``shift`` budgets are the block's own
choice for the tester.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func`` (``clk`` 833.3 ps, ``cfg_clk`` 10 ns)
     - ``shift`` (both clocks 10 ns)
   * - ``sample_i``, ``sample_q``
     - ``clk``
     - input 0 to 375 ps
     - input 0 to 333 ps
   * - ``up_sum``, ``up_valid``
     - ``clk``
     - input 0 to 333 ps
     - input 0 to 333 ps
   * - ``dn_sum``, ``dn_valid``
     - ``clk``
     - output 0 to 333 ps
     - output 0 to 333 ps
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - ``cfg_clk``
     - input 0 to 5 ns
     - input 0 to 5 ns
   * - ``cfg_ack``, ``cfg_rdata``
     - ``cfg_clk``
     - output 0 to 5 ns
     - output 0 to 5 ns
   * - ``scan_in[0]`` to ``scan_in[5]``, ``scan_out[0]`` to ``scan_out[5]``
     - ``clk``
     - 0 to 333 ps
     - 0 to 333 ps
   * - ``scan_in[6]``, ``scan_out[6]``
     - ``cfg_clk``
     - 0 to 333 ps
     - 0 to 5 ns
   * - ``rst_n``, ``cfg_rst_n``
     - none
     - at most one ``clk`` period to the synchronizers, no hold check
     - at most 10 ns, no hold check
   * - ``test_mode``, ``scan_en``
     - none
     - held low
     - held high

Both modes count 25 ps of setup and 8 ps of hold uncertainty and 5% on-chip
variation (10% on the SRAMs). The SDC drives data inputs with a BUFx2 and
loads every output with 10 fF.

Power
-----

The block is fed through its M9 straps, and the chip must feed them where the
block's IR analysis did. ``flow/power_sources_top.py`` (``make
power-sources-top``) puts the points on the grid of ``flow/grid_top.tcl``, and
they stand in ``[power]`` of ``signoff/dbf_top.toml``. Each net has 99 points:

* five along every second M9 strap of the net, at y = 19.54, 56.48, 93.42,
  130.36 and 167.30 um, on the VDD straps at x = 8.08 + 20k um and the VSS
  straps at x = 6.08 + 20k um (k = 0 to 18);
* four more at y = 94.44 um over the SRAM stacks, at x = 168.08, 178.08,
  188.08 and 198.08 um (VDD) and 2 um further west (VSS).

With these points the top's static drop was 1.860% on VDD and 1.900% on
VSS and the tile's 0.189% and 0.192%, 2.049% and 2.092% in all
(``make ir-sum``), against the specification's 3% per rail. The top's figure counts 4 mW per 256x32 and 6 mW per 256x64 SRAM, which
are the specification's estimates, so it is an estimate too. Fewer or farther
feed points raise the drop at the SRAM stacks first.

Resets
------

Each reset asserts asynchronously at its synchronizer and reaches the logic
through two more registers, so every register sees it begin and end at an
edge of its own clock. The clocks must therefore run while a reset is held.

.. list-table::
   :header-rows: 1

   * - reset
     - resets
     - clocks it needs
     - after release
   * - ``rst_n``
     - the control and configuration registers of the ``clk`` domain (the
       datapath pipelines and register files hold no reset) and, through a
       second synchronizer, the port's acknowledge on the ``cfg_clk`` side
     - ``clk`` and ``cfg_clk``
     - ``dn_valid`` rises after edge R + 7, where R is the first ``clk``
       edge that samples ``rst_n`` high. The node's own share of ``dn_sum``
       is unspecified for 48 more cycles, while the tile register files
       still hold samples from before the reset
   * - ``cfg_rst_n``
     - the register port's ``cfg_clk`` side
     - ``cfg_clk``
     - the port takes a new request once the acknowledge that it sees is low

A chip reset holds both resets low for at least four cycles of each clock
with both clocks running, then releases them in either order. With ``rst_n``
low, ``dn_valid`` is low and ``dn_sum`` zero from the fourth ``clk`` edge on.
Configuration registers keep their reset values until they are written. An
access in the first cycle after either reset is performed normally and may
wait for the other side's reset to end. ``interface.rst`` gives the outcome of
each reset against every phase of the handshake.

Test
----

``test_mode`` is for scan test only and must be low in operation. With it
high the reset synchronizers pass the resets straight through. ``scan_en``
selects the scan input of every scan register and holds every clock gate
open. The tester shifts at 100 MHz on both clocks with
``test_mode`` and ``scan_en`` high, and captures with ``scan_en`` low and
``test_mode`` still high. In a capture cycle each gate follows its own
enable, so scan test exercises the gates' enable logic. Neither timing mode times a change of
``scan_en``, because both hold it constant.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - content
     - registers
   * - 0 to 3
     - ``clk``
     - tile chain k of ``u_tile0`` to ``u_tile7`` in series
     - 4,040 to 4,048
   * - 4, 5
     - ``clk``
     - the top's own registers
     - 1,736 each
   * - 6
     - ``cfg_clk``
     - the register port's ``cfg_clk`` side
     - 76

The register counts are those of the scan-shift check on the signed-off
netlists (``make scan-shift``). The kit's scan register has
only an inverted output, so the data inverts at every such register along a
chain. The reset synchronizers are not scanned.

Node chips in a chain
---------------------

Up to 16 node chips form a chain. Each chip's ``dn_sum`` and ``dn_valid``
drive the next chip's ``up_sum`` and ``up_valid``, from the east edge of one
block to the west edge of the next, so each chip sits west of the chip that it
feeds and the chain runs from west to east. The first chip holds ``up_valid``
low, which makes its upstream sum zero whatever ``up_sum`` carries. Its
tracking loops see no upstream sum and count only while ``up_valid`` is high,
so they never update. The last chip's ``dn_sum`` carries the array's two
beams. Each node adds three cycles from ``up_sum`` to ``dn_sum``, and
``dn_valid`` stays high while the node runs, whatever ``up_valid`` does.

The link is a single-cycle path on ``clk`` from the east registers of one
block to the west registers of the next. On budgets alone it does not close
when both chips' clocks reach their blocks together, because the upstream
block may take up to 500 ps (833.3 less 333 ps) to its ``dn_sum`` pin while
the downstream block counts on the data by 333 ps, and the wire between them
comes on top. So the chip must either make the downstream clock lag by that
much and the wire (as a clock forwarded along the chain would), or close the
link on the blocks' own figures from their Liberty views. Hold bounds the lag
from the other side, since the downstream block needs ``up_sum`` held until
its own clock edge.

Known limits
------------

* In ``test_mode`` the resets bypass their synchronizers. A ``rst_n`` pulse
  that a ``clk`` edge catches but no ``cfg_clk`` edge, while a register
  access is in flight, leaves ``cfg_ack`` low until a reset that a
  ``cfg_clk`` edge catches. The logic is not changed for it. Instead
  ``interface.rst`` (Resets) requires a reset in ``test_mode`` to span a
  rising edge of each clock that it resets, which a ``rst_n`` pulse of more
  than one ``cfg_clk`` period always does.
* The margins are thin. Setup at SS is +1.9 ps on the readback register
  ``u_regs.rdata_held[8]``, and flat hold at FF is +0.8 ps on a scan input
  inside ``u_tile0`` and ``u_tile4``. Three registers are clocked late on
  purpose by the ECO stage's useful skew (``eco_skew*`` buffers on
  ``product_high_q[13]`` and ``[11]`` of beam 0's loop and on
  ``rdata_held[3]``), so a chip-level ECO must not balance them away.
* The resets are timed at the block by ``set_max_delay`` through their
  synchronizers, which the Liberty views do not carry. The chip must give
  ``rst_n`` and ``cfg_rst_n`` their own constraint.
* The platform has no layout for its SRAMs, so the ten SRAMs are empty cells
  in the top's GDS. Their LEF, the fakeram Liberty and the project's own
  simulation models are all there is.
* The SRAMs' Liberty is typical-only. The top's timing at SS and FF, its
  views and its IR figure rest on it and are estimates.
* The views carry one clock-to-output arc per output, taken from the latest
  arrival. A hold check at the next level therefore reads the latest arrival
  as the earliest and comes out optimistic (see the view check below).
* The views carry neither on-chip variation nor clock uncertainty. The chip
  must apply its own, as it does for any cell.

Hand-off views
--------------

``make handoff-launch`` writes the current release's views under
``build/handoff_launch/dbf_tile/`` and ``build/handoff_launch/dbf_top/`` from
each level's final database (``final.odb``, ``final.def``, ``final.v`` and
``final.gds`` in ``build/dbf_tile_eco/`` and ``build/dbf_top_launch/``).
``make signoff`` builds them beside the checks, from what its levels left.
In release 1.2's run every view below was built and passed its check
(``runs/release-1.2.rst``). The tile's Liberty, LEF and SPEF are
the views that the top was built and signed off with, made by
``flow/views_tile.tcl`` (``make views-tile-eco``), and are copied. The top's are made by ``flow/handoff_views.tcl``.
Every Liberty view is written by ``write_timing_model`` in an OpenROAD session
of its own that holds only its corner's libraries, because with several
corners loaded the fast view would get the slow clock-to-output and hide hold.
Each session reads the level's functional SDC without its port drivers, since
a driver on a clock pin would count into every arc. The tile's SDC drops them
under ``::abstract_views``, and the top's SDC is read with ``set_driving_cell``
turned into a no-op.

.. list-table::
   :header-rows: 1

   * - view
     - files (in ``LEVEL/`` of the release's folder)
     - made by
     - checked by
   * - GDS
     - ``LEVEL.gds``
     - KLayout from ``final.def`` (``flow/layout.mk``), the top with the tile's
       GDS merged, copied
     - sign-off's DRC and LVS on the same file
   * - LEF
     - ``LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, the tile's with M1 to M5
       obstructed over the whole tile
     - the tile's by the top's placement, routing and DRC, the top's by
       nothing yet
   * - Liberty
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - ``write_timing_model``, one session per corner
     - the view check below
   * - netlist
     - ``LEVEL.v``
     - ``write_verilog`` of ``final.odb`` by the flow's final stage, copied
     - not on its own (sign-off's netlist checks read the netlist that
       sign-off writes from the same database)
   * - SPEF
     - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - ``extract_parasitics`` with the platform's rules, in each corner's
       view session
     - read back by the view sessions and the view check
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - ``write_sdc`` from ``final.odb`` with the mode's SDC
       (``flow/handoff_sdc.tcl``)
     - read back alone in a new session

The platform's extraction rules hold one process corner, so the three SPEFs of
a level carry the same values. The SDCs are written from the final database
rather than copied, because the source SDCs find the registers that the port
budgets count from with the sign-off command's ``sdc.tcl`` while the written
ones name them (``-reference_pin``) and need nothing but a timer. They also
set the clocks propagated. The reasons for every exception are in the source
SDCs in ``constraints/``. Read back alone in a new session, each written SDC
must give the same worst and total slack at slow and fast as its source, the
same slack at every timed port, and the same constant at every port that case
analysis holds (``scan_en`` and ``test_mode``), or make removes it.

The SS and FF views of the top rest on the SRAMs' typical-only Liberty and on
the tile's views, and are estimates. So is everything at TT, a corner that
the specification does not sign off, whose views serve power and IR analysis.

View check
^^^^^^^^^^

Each Liberty view is timed against its own routed level at its corner
(``flow/handoff_ports.tcl`` and ``flow/handoff_check.tcl``). The routed level
is timed from ``final.odb`` and the view's SPEF with the view's own settings,
and for every port the worst setup and hold path is kept with its slack and
its launch time or arrival. The view is then timed alone, in a wrapper with
the level's ports, from an SDC that gives every input the routed level's
launch time and sets the clocks propagated. An input's slack comes from the
view's check arcs, and an output's is the routed level's required time less
the view's arrival. Both sides go without clock uncertainty and without the
on-chip variation derate, which the views do not carry. Inputs and the setup
side of outputs must agree within 1 ps at every port. The hold side of
outputs is reported, since the views' single clock-to-output arc is the
latest arrival. Paths through an SRAM or a tile are counted apart as
estimates. ``make test-handoff-check`` shows the check failing on the tile's
SS view against its FF timing and on a missing view, and the SDC read-back
failing on the shift SDC under the functional name.
