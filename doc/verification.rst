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

Each run is a ``+test=`` argument of ``tb/dbf_top_tb.sv``. All twelve take
about 22 s together under Verilator.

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
     - the reset bypass and the handshake with ``test_mode`` high

The tile bench ``tb/dbf_tile_tb.sv`` has four runs (``consecutive``,
``one_beam``, ``saturation``, ``reset``) and is an extra bench of the tile's
sign-off configuration.

Coverage and mutants
--------------------

From ``signoff run --only coverage,mutants`` on commit ``3605761``'s RTL with
the benches above: 100% of lines and 100% of branches at the top. Mutants: 30
of 30 and 17 of 20 in control logic at the top, 30 of 30 and 16 of 20 at the
tile. The survivors and what was tried against them:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no test shows it
   * - top 101
     - ``ack_sync`` stuck at 1 in the port's acknowledge confirmation
     - A clk-side reset reaches the ``cfg_clk`` state machine at the third
       ``cfg_clk`` edge at the earliest, the same edge at which the dropped
       acknowledge could first be seen, and the reset wins there. Sweeps of
       ``rst_n`` at every ``clk`` offset from launch to nine ``cfg_clk``
       cycles later, with several pulse widths, do not show it. We believe it
       is unobservable but have no proof.
   * - top 90, 94
     - ``rdata_valid`` inverted as the load condition of a delay line's odd
       word register
     - Every pair of ``COMMON`` values among 0, 1, 2, 3, 37, 100, 254 to 257,
       510 and 511 on channels 0 and 7, resets followed by ``COMMON`` 48 to 511
       of both parities, and the workload do not show it. Its effect appears
       to stay inside the unspecified window after a ``COMMON`` write.
   * - tile 97, 102, 104, 105
     - the enables of the tile's coefficient pipeline stuck at 1
     - Loads on consecutive edges, one beam loading while the other is idle,
       and noise on idle load buses do not show it. Each stage seems to copy a
       register that changes only one edge earlier on the same load, so the
       mutants may be equivalent; the prover did not decide them in its time.

Gate-level simulation
---------------------

``signoff run --only gatesim`` passes at both levels on the synthesized and the
placed netlists, every run from three random starts and from all ones. Its
first run at the top failed the ``test_mode`` run on both netlists::

    fail synth/test=test_mode: fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
    ERROR 28899.000 ns: cfg_ack or cfg_rdata did not hold through rst_n while cfg_req was high

With ``test_mode`` high the clock gates are open, so the port's read-data
register loads in every cycle in the netlist, while the RTL keeps its enable.
The specification defines only the resets, ``dn_valid`` and the handshake in
that mode, and the run now checks ``cfg_ack`` alone there. The tile's routed
netlist passes too (sign-off of route-2, ``runs/signoff-tile-1.rst``, and of
route-3, ``runs/signoff-tile-2.rst``), and so does the top's routed netlist
(sign-off of top-be-7, ``runs/signoff-top-1.rst``).
