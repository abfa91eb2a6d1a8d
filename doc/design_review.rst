Design review
=============

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it and worked concrete cases through it. A
second review of the plan followed with four more cases (R2-1 to R2-4), and
writing the specification turned up a few more (S-1 to S-4), and closing the
top's layout one more (P-1). Release 1.0 went out with one finding open
(DR-11), which release 1.1 closes, the work on release 1.1 found one more
(DR-12), and release 1.2 closes DR-13. Each row gives the failing case as it stood in the plan, the fix now
in ``plan.rst`` and ``interface.rst``, and the test or run that covers it.
Bench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The clk side acknowledges a read, the first ``cfg_clk`` synchronizer
       stage takes the acknowledge, then ``rst_n`` alone asserts. The
       acknowledge still reaches ``cfg_ack`` with cleared read data while the
       logic behind the port is in reset.
     - serious
     - ``rst_n`` has its own synchronizer on ``cfg_clk``. While it is asserted
       the ``cfg_clk`` side returns from busy to idle, clears its acknowledge
       synchronizer and starts no request, and the held request is performed
       once the reset ends.
     - bench ``dr1`` (``rst_n`` at every ``clk`` offset over seven
       ``cfg_clk`` cycles after the access, read and write); the crossings
       check on the netlist
   * - DR-2
     - A steer write lands during a loop-triggered refresh after its channel
       was read. Ignored, the tile keeps a stale delay; queued, the last
       channel reaches the correlator 23 to 26 cycles after the base change.
     - serious
     - One engine per beam and table. A change sets the engine's count back to
       eight and the rotation continues (R2-3), so every channel is reloaded
       within eight edges of every change.
     - bench ``refresh`` (writes at offsets 0 to 8 into a loop refresh, a loop
       update into a port refresh, both loops on)
   * - DR-3
     - Registers with a synchronous reset and an enable are left ungated by
       Yosys, or keep their old value after reset if the gate follows the
       enable alone.
     - serious
     - Such registers take (load or reset) as their enable with the reset
       value on the data input. Register-file entries hold no reset.
     - four-state reset simulation on the synthesized and final netlists;
       the clock-gate count that synthesis prints; ``equiv`` and
       ``gatesim``
   * - DR-4
     - With the loop stopped, weights written after the steer values trigger
       no refresh, so the node adds zero indefinitely.
     - serious
     - A write of any ``WEIGHT[.][b]`` is a change of beam ``b``.
     - bench ``weights`` (weights written last; one weight changed in
       mid-traffic)
   * - DR-5
     - An upstream offset beyond the fine range keeps the error's sign, and
       ``BASE`` climbs to +8191 and wraps to -8192.
     - minor
     - ``BASE`` is clamped to the range beyond which every channel of the beam
       is clamped, and ``LOOP_STATUS`` flags it.
     - bench ``loop_limit``
   * - DR-6
     - The kit's SRAM model ORs a write into the old word and starts unknown,
       so the delay line returns old OR new after its first wrap.
     - serious
     - The project's own models overwrite and give read data only in the cycle
       after a read; they are the macro models in both sign-off
       configurations.
     - bench ``workload`` and ``limits`` (past two wraps at ``COMMON`` 0 and
       511, a tap word rewritten with fewer bits set)
   * - DR-7
     - Rotating the SRAMs to face the spine turns their M4 supply rails
       vertical, parallel to the M5 straps, so their supplies stay
       unconnected, and rotated macros do not fit the centre column.
     - serious
     - The SRAMs stay upright (R0 or MY) in stacks with pin channels of about
       5 um; M5 straps cross their M4 rails.
     - CI floorplan check; the top's run through global placement;
       ``signoff run --early`` on the placed top
   * - DR-8
     - The 1% and 2% split of the 3% IR budget does not match where the drop
       arises: the top's share cannot close with feeds at the bumps alone.
     - serious
     - 0.5% in the tile and 2.5% in the top, the top fed along its M9 straps at
       most 40 um apart with points over the SRAM stacks.
     - ``signoff`` ir at each level; the project's sum of both drops against
       3%
   * - DR-9
     - The chain stage registered ``up_sum`` only at the two edges, so one
       cycle carried 390 um of wire and a saturating add.
     - minor
     - The add is registered at the centre; the path takes three registers.
     - flat timing at SS on ``up_sum`` to ``dn_sum``; bench latency check
   * - R2-1
     - Each reset synchronizer asserts asynchronously and its output feeds
       synchronous resets. A reset that falls just before a ``clk`` edge
       reaches some ``dn_sum`` registers in time and others late, and the
       downstream chip sees a partly cleared sum marked valid.
     - serious
     - Every synchronizer is followed by two registers without reset, so the
       reset reaches the logic at a clock edge when it starts as well as when
       it ends; ``test_mode`` still bypasses it.
     - bench ``rst`` (``dn_valid`` and ``dn_sum`` clear together); timing
       of the reset nets as ordinary paths
   * - R2-2
     - A short ``rst_n`` pulse while ``cfg_ack`` is high and ``cfg_req`` held
       clears the acknowledge, and the port then repeats the finished access;
       its late acknowledge can be taken for the host's next request.
     - serious
     - The ``done`` state holds ``cfg_ack`` through ``rst_n`` until
       ``cfg_req`` falls, and no request is launched before the acknowledge
       has fallen.
     - bench ``rst``
   * - R2-3
     - A change at edge 7 of a refresh restarted it at channel 0, so the last
       channel reached the correlator 25 cycles after the base update.
     - serious
     - The rotation continues and only the count returns to eight.
     - bench ``refresh``; model test of the rotation
   * - R2-4
     - The top's IR analysis had no current for the eight tiles, which hold
       most of the cells, so it could pass with a third of the real load.
     - serious
     - Each tile draws the power of its own signed-off run at the workload's
       activity, at its M5 supply pins; a tile with no current fails.
     - ``signoff`` ir at the top with the tile runs' power, run at every top
       sign-off since top-be-7 (``runs/signoff-top-1.rst``)
   * - S-1
     - The weight stage's largest output is 16384, so its saturation can never
       act, and a test of it cannot exist.
     - note
     - The specification says so, and the RTL has no clipping logic in that
       stage; the result is the same bit for bit.
     - the tile bench's ``saturation`` (largest weighted values, both signs)
   * - S-2
     - After ``rst_n`` the delay lines and register files hold samples from
       before the reset, or unknown SRAM contents after power-up.
     - minor
     - Samples taken before the top leaves reset count as zero in the delay
       lines; the node's output is unspecified for 48 cycles after
       ``dn_valid`` rises, while the register files refill.
     - bench ``history`` and ``rst``; four-state reset simulation
   * - S-3
     - A ``COMMON`` write moves the delay line's read point between the two
       samples of a word, so for a few cycles no sample sequence is exact.
     - minor
     - Seven samples after the access edge are unspecified.
     - bench ``limits``
   * - S-4
     - The loop's clamp bounds come from all eight ``STEER`` values of a beam,
       and a steer write can land while an update is in flight.
     - minor
     - The bounds are those standing after edge ``j + 2`` of the update at
       ``j + 6``.
     - bench ``refresh``; model tests
   * - P-1
     - The delay-line and tap-table stacks are four SRAMs tall and fill the
       centre column across the spine, so the chain and the adder tree's last
       stage cross some 58 um where no repeater can stand. The placer split
       the centre add (x 139 um) from its registers (x 254 um), and one BUFx10
       drove 114 um of wire for 160 ps: setup -47.4 ps at SS on 26 endpoints
       into ``u_chain.centre_sum`` (top-be-8).
     - serious
     - Each stack is split at the spine, which opens a passage 14.2 um tall
       through the column. Global placement holds the ``node_sum`` and
       ``centre_sum`` registers in the passage and lets them go for
       legalization, so the total stage, the centre add and the centre
       registers stand together, and global-route repair works to a 25 ps
       setup margin. No RTL change.
     - top-be-11 at global route, worst chain endpoint +25.2 ps at SS
       (``runs/top-centre-stage.rst``). In the release run's sign-off no
       chain endpoint misses (``runs/release-1.0.rst``).
   * - DR-11
     - The test enable (SE) of every clock gate is driven by ``test_mode``, so
       in a capture cycle every gate is open, every gated register loads and
       scan test never observes the enable logic behind the gates. Shift
       works, and no target is missed.
     - minor
     - Release 1.1 moves every gate's SE to the nearest branch of the
       ``scan_en`` buffer tree, a metal-only ECO on release 1.0's routed
       databases at both levels (``flow/eco_scan_enable.tcl``). The synthesis
       script's connection is patched in ``eco/`` for the reference netlist.
       Release 1.0 lists the finding as a known limit.
     - the ECO's sign-off at both levels, with its ``[frozen]`` table and
       goals of no cell added, removed, moved or resized
       (``runs/eco-tile-1.rst``, ``runs/eco-top-1.rst``); ``make
       gate-test-enable`` and ``make scan-capture``, both seen to fail on
       release 1.0; bench ``test_mode`` with sums and register values
       checked on the ECO's top
   * - DR-12
     - With ``test_mode`` high a ``rst_n`` pulse that a ``clk`` edge catches
       but no ``cfg_clk`` edge, from an access's launch edge ``C`` to about
       one ``clk`` period before edge ``C + 4``, resets the ``clk`` side
       (``armed`` and ``ack_level`` clear), which then waits for the request
       to drop. The ``cfg_clk`` side never sees the reset and waits for an
       acknowledge, so ``cfg_ack`` never rises. On the RTL 12 of 162 pulse
       trials fail, all of this class. With ``test_mode`` low all 162 pass.
     - minor
     - The specification requires a reset in ``test_mode`` to span a rising
       edge of each clock that it resets. The logic stays as it is, because
       the mode serves scan test, where the state is loaded through the
       chains.
     - ``make test-mode-reset`` (every other pulse class, on the RTL with
       ``test_mode`` high and low, on a mutant that must fail and on the
       netlists). ``make test-mode-reset-hazard`` runs every pulse class,
       fails on the ``clk``-only pulses and stays listed in
       ``signoff/pending``.
   * - DR-13
     - With ``test_mode`` high a ``rst_n`` pulse within the rule, released
       less than about two ``clk`` periods before a ``cfg_clk`` edge with
       ``cfg_req`` high, lets the ``cfg_clk`` side launch at that edge while
       the ``clk`` side is still in reset. The ``clk`` side then sees the
       request level high as soon as it leaves reset, never arms, and
       ``cfg_ack`` stays low until another reset.
     - serious
     - In ``test_mode`` the port launches a request only once the first
       stage of its ``cfg_clk`` ``rst_n`` synchronizer has taken the release,
       one ``cfg_clk`` edge later. Release 1.2 adds the one gate to release
       1.1's routed top (``flow/eco_launch.tcl``), with the RTL, bench and
       reference changes as patches in ``eco/launch/``.
     - bench ``test_mode`` (a held write across ``rst_n`` pulses over one or
       two ``cfg_clk`` edges, released at 34 points over a ``cfg_clk``
       period); ``make test-mode-reset`` (26 long pulses on the RTL, five on
       the netlists); both fail on release 1.1's RTL
