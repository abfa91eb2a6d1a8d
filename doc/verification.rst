Verification
============

The design is checked against the specification in three ways: a bit-exact
Python model with its own tests, a self-checking testbench of ``dbf_top``
written from ``plan.rst`` and ``interface.rst`` with its own cycle-accurate
reference, and a tile bench for the coefficient loads that the top never
issues. The testbench also replays vector files that the model writes
(``tests/cases/gen_vectors.py``), which ties the two references together.

Testbench runs
--------------

Each run is a ``+test=`` argument of ``tb/dbf_top_tb.sv``.

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - ``workload``
     - random samples on every channel, both beams, both loops on, past two
       wraps of every delay line; every cycle checked; prints
       ``FIGURE sums_per_cycle`` over the steady window (1.000) and gives the
       activity for power
   * - ``vectors``
     - replay of the model's workload and saturation vectors
   * - ``rst``
     - ``rst_n`` alone in mid-traffic at several phases of a period (R2-1) and
       in every handshake phase, an access in the first cycle after it, a short
       pulse while ``cfg_ack`` is high and ``cfg_req`` held (R2-2)
   * - ``history``
     - samples from before a reset read as zero; the unspecified window after a
       ``COMMON`` write only ever shows a sample of the channel (S-2, S-3)
   * - ``cfg_rst``
     - ``cfg_rst_n`` alone in mid-traffic and in each handshake phase, with an
       access right after
   * - ``dr1``
     - ``rst_n`` at every ``clk`` offset over seven ``cfg_clk`` cycles after
       the access, read and write, several pulse widths (DR-1)
   * - ``refresh``
     - steer, weight and tap writes at offsets 0 to 8 into a loop refresh, a
       loop update into a port refresh, both loops; the base-to-correlator
       latency is asserted at most 20 cycles (DR-2, R2-3)
   * - ``weights``
     - weights written last with the loop stopped, then one weight changed in
       mid-traffic (DR-4)
   * - ``loop_limit``
     - ``BASE`` held at both bounds with ``LOOP_STATUS`` set (DR-5)
   * - ``limits``
     - saturation and rounding ties at every point that can saturate, fine
       delay 0 and ``FINE_MAX`` with clamping, ``COMMON`` 0 and 511,
       ``up_valid`` gaps, a tap word rewritten with fewer bits set (DR-6), the
       ``up_sum`` to ``dn_sum`` latency (DR-9)
   * - ``registers``
     - every register, unmapped addresses, ``ID``, read-only registers, ignored
       ``BASE`` writes, reads and ``LOOP_CTRL`` writes on a loop update edge
   * - ``test_mode``
     - the reset bypass and the handshake with ``test_mode`` high, with sums
       and register values (see Release 1.1 below), then a write held across
       ``rst_n`` pulses over one or two ``cfg_clk`` edges, released at 34
       points over a ``cfg_clk`` period (see Release 1.2 below)

The tile bench ``tb/dbf_tile_tb.sv`` has four runs (``consecutive``,
``one_beam``, ``saturation``, ``reset``) and is an extra bench of the tile's
sign-off configuration.

Coverage and mutants
--------------------

From the sign-off runs of both levels in the release run
(``runs/release-1.0.rst``), with the benches above: 100% of lines (472) and branches
(212) at the top and 100% of lines (76) and branches (40) at the tile. Mutants
caught at the top: 30 of 30 drawn over all modules and 17 of 20 in control
logic, one more proved equivalent by the check itself. At the tile: 30 of 30
and 16 of 20, one more proved equivalent. Both bars are met.

The check's own prover leaves seven survivors undecided. We answered them with
proofs in ``tests/formal/`` (``python3 tests/formal/run.py``, outside CI, about
a minute; its ``README.rst`` describes each proof and the control run that
must fail). They still show as survivors in the check, which does not read
these proofs.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - outcome
   * - tile 97, 102
     - beam 1's taps (97: ``taps`` and ``taps_negated``, 102:
       ``taps_negated`` alone) load on every edge instead of on
       ``reset | load_delay[1]``
     - Equivalent at the tile's outputs (``tile_coefficients.sby`` and
       ``tile_datapath.sby``). The mutant registers hold a stale set only
       after a reset and before the next load, while the weights are zero.
   * - tile 104, 105
     - beam 0's ``weight_i_negated`` (104) and beam 1's ``weight_i`` (105)
       load on every edge instead of on ``reset | load_delay[3]``
     - Equivalent inside ``dbf_top`` with ``test_mode`` low
       (``tile_coefficients.sby`` with resets of two cycles or more, and
       ``register_port.sby``, which shows that the tiles never get a shorter
       one). Driven alone, the tile shows them at the third edge after a
       one-cycle reset, where the stale staged weight meets taps still in the
       pipeline. The specification gives no tile output there and the tile
       testbench checks none, so no test from the specification catches
       them.
   * - top 90, 94
     - ``rdata_valid`` inverted as the load condition of ``word_odd`` in the
       delay lines of channels 7 (90) and 0 (94)
     - Not equivalent. ``delay_line.sby`` proves that the delay line's output
       differs only at edge ``W + 5`` after a ``COMMON`` write at access edge
       ``W``, inside the window ``W + 1`` to ``W + 7`` that the specification
       leaves open, and the value there is still a sample of the channel or
       zero. Sweeps of ``COMMON`` pairs among 0, 1, 2, 3, 37, 100, 254 to 257,
       510 and 511 and resets followed by ``COMMON`` 48 to 511 had not shown
       them. They stay survivors.
   * - top 101
     - ``ack_sync`` stuck at 1 in the port's ``ack_confirmed``
     - Equivalent with ``test_mode`` low, for any phase of the two clocks with
       ``cfg_clk`` at no more than half the frequency of ``clk``
       (``register_port.sby``). A clk-side reset always reaches the
       ``cfg_clk`` state machine no later than the dropped acknowledge. With
       ``test_mode`` high a ``rst_n`` pulse between two ``cfg_clk`` edges
       reaches the ``clk`` side alone, and the port can then reach the state
       in which the mutant differs. The specification rules that pulse out,
       because in that mode every reset must span a rising edge of each
       clock that it resets (DR-12).

Gate-level simulation
---------------------

``signoff run --only gatesim`` passes at both levels on the synthesized and the
placed netlists, every run from three random starts and from all ones. Its
first run at the top failed the ``test_mode`` run on both netlists::

    fail synth/test=test_mode: fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
    ERROR 28899.000 ns: cfg_ack or cfg_rdata did not hold through rst_n while cfg_req was high

With ``test_mode`` high release 1.0's clock gates are open, so the port's
read-data register loads in every cycle in the netlist, while the RTL keeps
its enable. For release 1.0 the specification defines only the resets,
``dn_valid`` and the handshake in that mode, and the run checks ``cfg_ack``
alone there. The tile's routed netlist passes too (sign-off of route-2,
``runs/signoff-tile-1.rst``, and of route-3, ``runs/signoff-tile-2.rst``), and
so does the top's routed netlist (sign-off of top-be-7,
``runs/signoff-top-1.rst``, and of the release run,
``runs/release-1.0.rst``).

The project's own checks
------------------------

Beside the ``signoff`` command, the flow has checks of its own on the
netlists and on what sign-off wrote for each level (``flow/checks.mk``).
``make checks`` runs them all, and ``make signoff`` runs them after both
levels' sign-off, whatever its verdict. Two more checks belong to the hand-off
views (``flow/handoff.mk``). Each check must fail, with its reason named, on a
bad case committed in ``tests/cases/`` and, for most of them, on a missing
input. ``make test-checks`` runs these cases in CI.
``make test-handoff-check`` needs the tile's hand-off files and is not part
of CI.

.. list-table::
   :header-rows: 1
   :widths: 14 18 40 28

   * - check
     - make target
     - what it judges
     - failing cases
   * - reset simulation
     - ``reset-xsim`` (``-rtl``, ``-synth``, ``-netlist``)
     - Four-state simulation of the top with its tiles from power-up, on the
       RTL, the synthesized netlists and the final netlists. After each reset
       no sample of ``dn_valid``, ``cfg_ack`` or ``scan_out`` may be unknown,
       and every register access must complete.
     - An RTL top whose ``dn_valid`` is gated on its enable alone, and a
       missing source (``test-checks``)
   * - scan shift
     - ``scan-shift`` (``-tile``, ``-top``)
     - Every chain is traced through the netlist from ``scan_in`` to
       ``scan_out`` (through the tile netlists at the top) and a random
       pattern is shifted through it. The pattern must come out after exactly
       the chain's length. The tile must have four chains and the top seven.
     - A tile with one chain whose register has no clock and one cut after
       its first register, and a missing netlist (``test-checks``)
   * - shares
     - ``design-shares`` (``-tile``, ``-top``)
     - The SLVT share of cells and the hold-buffer share of cell area against
       the limits in ``plan.rst``, and the tile's register-file read slack
       for each beam at SS.
     - A tile with too many SLVT cells and hold buffers and no register
       file, and a missing database (``test-checks``)
   * - flat timing
     - ``flat-timing`` (``-slow``, ``-fast``)
     - Both levels timed flat at one corner from sign-off's netlists and
       extracted SPEF. Every driven net must have parasitics, and setup,
       hold, each tile copy's register-file read slack, and the insertion
       delay and skew to every register on ``clk`` are judged against the
       specification.
     - A tile with six delay cells in its clock path under a top register
       on the raw clock, and a missing tile output (``test-checks``)
   * - timing excerpt
     - ``timing-excerpt``
     - Setup and hold of both levels in both modes at every corner, from
       sign-off's reports. A missing mode, corner or file, or a row that does
       not parse, fails the check.
     - A slack row without a number, and a missing sign-off folder
       (``test-checks``)
   * - IR sum
     - ``ir-sum``
     - The tile's and the top's static drop added for each rail, against the
       specification's 3%.
     - A pair of reports whose VDD sum is over the limit, and a missing top
       report (``test-checks``)
   * - view check
     - ``handoff`` (``checks/compare_CORNER.txt``)
     - Each Liberty view against its routed level at its corner, port by
       port, as described in ``integration.rst``.
     - The tile's SS view against its FF timing, and a missing view
       (``test-handoff-check``)
   * - SDC read-back
     - ``handoff`` (``LEVEL_func.sdc``, ``LEVEL_shift.sdc``)
     - Each written SDC, read back alone, must give its source's worst and
       total slack at slow and fast, the same slack at every timed port and
       the same constant at every port held by case analysis.
     - The tile's shift SDC under the functional name
       (``test-handoff-check``)

Release 1.1
-----------

Release 1.1 moves every clock gate's test enable from ``test_mode`` to
``scan_en`` by an ECO on release 1.0's routed databases (DR-11). Each level
has its own sign-off configuration (``signoff/dbf_tile_eco.toml``,
``signoff/dbf_top_eco.toml``) with the same locked limits. The reference
netlist for equivalence is a new synthesis of the RTL with the script's test
enables on ``scan_en`` (``eco/synth_scan_enable.patch``), so the equivalence
check compares the rerouted database with a netlist that has the change by
design. The ``[frozen]`` table holds base layers, ports, pins, pin order,
outline and clock tree to release 1.0's database, and the goals allow no cell
added, removed, moved or resized. Netlist and logic are left out of
``[frozen]``, since every gate's SE changes net, and so are the routing
layers, which the rerouted branches use like the rest of the level. In the
tile ``test_mode`` now drives nothing but its input buffers, and the
configuration lists it as an unread input with that reason. The frozen
comparison and the goals are the command's own, and the project has not run
them on a bad database.

The top's configuration runs the bench's ``test_mode`` run once more as an
extra bench, from a copy patched by ``eco/bench_test_mode_values.patch``. The
copy checks sums and register values with ``test_mode`` high, which holds
only when the gates follow their enables. Before the run stopped checking
them, it failed on release 1.0's netlists (the first gate-level run above).
The tile's configuration has no such run, since the tile bench holds
``test_mode`` low.

Three checks are new with release 1.1. ``make signoff`` runs them with the
others on the current release (``make checks-launch``, into
``build/checks-launch``), and their failing cases on release 1.0's routed
netlists and database (``make test-eco-checks``), which only a full build
has, so CI does not run them.

.. list-table::
   :header-rows: 1
   :widths: 12 16 30 22 20

   * - check
     - make target
     - what it judges
     - failing cases
     - left out
   * - test enables
     - ``gate-test-enable`` (``-tile``, ``-top``)
     - On a level's final database, found by query: every clock gate (master
       ``ICG*``) has its SE on the buffer tree of ``scan_en``, and none on
       that of ``test_mode`` or any other net.
     - Release 1.0's signed-off tile (all 44 gates on ``test_mode``), and a
       missing database (``test-gate-test-enable``)
     - A tree ends at the first cell that is not a buffer. Connections
       only, without timing (sign-off's slew and capacitance checks cover
       the rerouted branches).
   * - scan capture
     - ``scan-capture`` (``-tile``, ``-top``)
     - On the gate-level netlists of the ECO, with the chains traced: shift a
       random pattern in, give one capture edge with ``scan_en`` low and
       ``test_mode`` high, and shift out. A register behind a closed gate
       must keep its value, and one behind an open gate or none must take
       its D. At least one register behind a closed gate must have D
       different from Q, and the open and ungated groups must not be empty.
     - Release 1.0's final netlists of both levels, where every gate is open
       in capture (in the tile 316 of 2,022 registers took their D behind a
       closed gate), and a missing netlist (``test-scan-capture``)
     - Zero-delay simulation of one capture cycle, from at most three
       patterns; the first served at both levels. Registers with an unknown
       enable or value are not compared (992 at the top, behind the SRAM
       models' unknown outputs), and the unscanned reset synchronizers are
       not observed. In that pattern 97 of the top's 434 gates had their
       enable high, so they were not seen holding. It shows that the gates
       follow their enables, not the fault coverage of a test, and the
       expected values come from the same simulation. The top takes about
       50 minutes, since its 4,048-register chains shift serially in
       Icarus, so CI does not run it.
   * - reset pulses
     - ``test-mode-reset``, ``test-mode-reset-hazard``
     - Short ``rst_n`` and ``cfg_rst_n`` pulses (``rst_n`` 150, 400 and
       700 ps, ``cfg_rst_n`` 0.3, 2 and 8 ns) by class of clock edges spanned
       and in nine phases of the handshake, and 26 long ``rst_n`` pulses over
       two ``cfg_clk`` edges with a write held across them, released 50 ps to
       9.5 ns before a ``cfg_clk`` edge, every 100 ps over the last 1.8 ns
       (``tests/test_mode_reset/test_mode_reset_tb.sv``). After each pulse
       ``dn_valid`` and ``dn_sum`` must follow the reset as specified, the
       caught access must complete within the port's limits, and a following
       access must read the expected value. ``test-mode-reset`` runs every
       pulse class but the ``clk``-only one and the long pulses, on the RTL
       with ``test_mode`` high and low and on the netlists (five long pulses
       there). Register values are checked on the
       RTL and on release 1.1's netlists. ``test-mode-reset-hazard`` runs
       every class on the RTL and fails on the ``clk``-only pulses during an
       access (DR-12). It is not part of ``make checks`` and stays listed in
       ``signoff/pending`` with its figure.
     - A chain stage whose ``dn_valid`` rises one cycle early after a reset
       (``test-mode-reset-mutant``), release 1.1's RTL on the long pulses
       (``test-mode-reset-release-hang``, 13 of 26 fail), and the ``clk``-only
       pulses (``test-mode-reset-hazard``)
     - Timing (zero-delay models, and no pulse edge within 30 ps of a clock
       edge). Writes caught mid-access by the short pulses, since only ``ID``
       reads are in flight there. ``cfg_clk`` at exactly 100 MHz, since the bench runs it at
       96.8 MHz to move the phase between the clocks. The netlists take the
       400 ps ``rst_n`` pulse in four phases and the 2 ns ``cfg_rst_n`` pulse
       in two.

Release 1.2
-----------

Release 1.2 makes the register port wait, in ``test_mode``, for the first
stage of its ``cfg_clk`` ``rst_n`` synchronizer before it launches a request
(DR-13), by an ECO that adds one gate to release 1.1's routed top. The tile
is release 1.1's. The top's configuration ``signoff/dbf_top_launch.toml``
has the same locked limits, and its design file names the patched copies of
``eco/launch/``: the RTL (``rtl_launch.patch``), the bench's ``test_mode``
run with the release sweep (``bench_test_mode_rst.patch``) and the
reference model's launch rule (``reference_launch.patch``). The reference
netlist for equivalence is a synthesis of the patched RTL with release 1.1's
script. The ``[frozen]`` table holds ports, pins, pin order, outline, clock
tree and placement to release 1.1's database with no exception (placement
does not compare fill, and the gate took the place of four fillers), and the
goals allow at most one cell added and none removed, moved or resized.

The bench's sweep and the long pulses of ``make test-mode-reset`` were
written from the specification and run on release 1.1's RTL, where the
bench fails (11 of the 34 releases, 75 to 1,075 ps before a ``cfg_clk``
edge, get no ``cfg_ack``) and the long pulses fail 13 of 26. On the mended
RTL both pass, and ``+test=test_mode`` passes with the reference's launch
rule. Equivalence compares the two netlists in functional mode only
(``test_mode`` held low), where the gate changes nothing, so the
``test_mode`` behaviour rests on the bench and ``make test-mode-reset`` on
the netlists.

The top's mutants on the patched sources leave three survivors in control:
90 and 94 as above, and 103, which is the change of top 101 (``ack_sync``
stuck at 1 in ``ack_confirmed``) numbered anew in the patched
``cfg_port_host.sv``. ``register_port.sby`` was written for and run on
release 1.0's sources only and has not been run on the patched ones. With
``test_mode`` low the added ``released`` term is constant 1, so by reading
the patch the port's logic there is release 1.0's; the proof's argument
stands on that reading, not on a run.

