Sign-off of the routed top (top-be-7)
=====================================

The top of top-be-7 (flow of commit ``b1ec4e5``; ``runs/top-backend.rst``)
built on the views of the
signed-off tile (route-3), routed with no marker, filled and streamed with the
tile's GDS merged. Three full runs of ``signoff run signoff/dbf_top.toml`` on
12 cores, 2026-12-21 and 22, on the same database and GDS:

signoff-top-1 (about 22:32 to 22:56, ``make signoff-top``)
    SIGNOFF FAIL. Beside the four real misses below, ten checks failed only on
    their pending rows, written before the top was routed ("nothing fails
    under the pending row dbf_top:drc: remove the row", and alike for routing,
    power, lvs, corners, parasitics, clocks, sdc, constrained and exceptions).
    Those rows were removed and the rest rewritten with this run's figures.

signoff-top-2 (23:03 to 23:35, ``signoff run ... --record``)
    the same database and GDS with the rewritten ``signoff/pending``::

        SIGNOFF FAIL dbf_top (not signed off): 26 passed; failed: record; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, faults

    The record check wrote 19 figures to ``runs/signoff.csv`` and then failed
    only on its own pending row ("nothing fails under the pending row
    dbf_top:record: remove the row"): the run read the pending file as it
    started, before the row was taken out. Every other figure repeats
    signoff-top-1 (setup -18.7 ps, hold -4.6 ps, IR 4.055%, drc passes).

signoff-top-3 (23:35 to 00:05, ``--out build/signoff/dbf_top-3``)
    the same again with the record in place::

        SIGNOFF OPEN dbf_top (not signed off): 27 passed; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, faults

    The record check compared 21 figures with ``runs/signoff.csv`` and passed.

Misses of the routed top (signoff-top-1, the same in 2 and 3)
-------------------------------------------------------------

electrical
    one pin over the slew limit, in both modes and at every corner:
    ``u_chain.upstream[62]$_SDFF_PN0_/D`` 438.6 ps at SS (320 ps). Its net is
    driven by the placement buffer ``place2898`` (BUFx3) over a long wire. No
    stage repairs electrical limits after detailed routing.

slack
    setup -18.7 ps at SS in func on 6 of 9,029 endpoints (-50.5 ps in all),
    worst ``u_adder_tree.node_sum[20]`` to ``u_chain.centre_sum[37]``, whose
    clock arrives some 50 ps earlier than the launching register's; hold
    -4.6 ps at FF on 5 scan paths (QN to SI) in both modes, worst
    ``u_adder_tree.g_part[1].half_sum[0][29]`` to
    ``u_adder_tree.g_part[2].half_sum[0][9]``. The flow's own report of the
    final database read -18.7 ps and -8.3 ps. Global route had met hold with
    +3.2 ps after repair.

ir
    static drop 4.055% (28.4 mV) on VDD and 3.798% on VSS against 2.5%, worst
    at ``g_channel[3].u_delay.u_ram.u_macro`` (175.7, 73.0 um), in the east
    delay-line SRAM stack. No M9 strap crosses that stack (171.5 to 179.9 um,
    ``runs/top-backend.rst``), so its nearest feed points lie 3.6 um (VSS) and
    6.2 um (VDD) beside it.

record
    ``runs/signoff.csv`` had no row for the top.

Everything else passed, among it: routing (0 router markers), drc (0
violations on the deck's 145 sampled windows of 722; 111,542 markers in the 19
rules that stock blocks break too, not judged), lvs, power (188.2 mW at the
workload, of which 169.3 mW in the tiles and SRAMs), parasitics, corners,
clocks (latency 405.0 ps at SS, skew 58.3 ps, port skew 25.1 ps), sdc,
crossings, grid, bench, coverage, equiv, gatesim and mutants (100%, control
85%).

The project's own checks on the same run's output
-------------------------------------------------

Run on the sign-off output of the top (``layout/final.v`` and the
extraction) and of the tile (route-3, ``build/signoff/dbf_tile``). Flat timing
and the IR sum were run on signoff-top-1's output and again, with the scripts
as committed, on signoff-top-2's, with the same figures; the rest ran once,
on signoff-top-1's output:

scan shift (``make scan-shift-top``)
    SCAN SHIFT PASS: all seven chains of the top's final netlist with the
    tile's final netlist in every copy, 4,040 to 4,048 flops in the four
    chains through the tiles, 1,736 in each of two, 76 on ``cfg_clk``.

shares (``make design-shares-top``)
    SLVT 6.2% of 24,522 cells (at most 35%).

IR sum (``make ir-sum``)
    tile 0.189% plus top 4.055% = 4.244% on VDD, 0.192% plus 3.798% = 3.990%
    on VSS, against 3%: FAIL. The script first stopped on the top's report
    ("has no finished ir check"), since it took only "pass" and "fail" as
    finished and the top's ir check reads "open" (a miss with a pending
    row); it now takes "open" too.

flat timing (``make flat-timing``)
    both levels' final netlists and extractions, the tile's SPEF once for
    each of its eight copies, one corner per session:

    ====================  ===================  ===================
    item                  slow (SS)            fast (FF)
    ====================  ===================  ===================
    setup slack           -18.7 ps (FAIL)      +182.8 ps
    hold slack            +17.0 ps             -29.1 ps (FAIL)
    insertion delay       484.4 ps             335.9 ps
    skew                  98.7 ps              84.2 ps
    ====================  ===================  ===================

    Insertion is at most 595 ps and skew at most 100 ps: both pass, skew with
    1.3 ps to spare at SS (from 385.6 ps at
    ``g_channel[1].u_delay.held[11]`` to 484.4 ps at
    ``u_tile0/u_register_file.entries[249]``). The five worst hold misses end at
    ``u_tile4/sample_reg[*]``. The worst, read again in a scratch session
    with the same inputs, starts at the top's delay-line output register
    ``g_channel[4].u_delay.out[14]``, clocked at 246.7 ps at FF, and ends at
    ``u_tile4/sample_reg[6]``, clocked at 346.6 ps: 193.7 ps at the west tile
    branch's output, then the tile's own tree (three BUFx16f delay buffers
    of 40.7, 13.6 and 13.3 ps first). The data takes 70 ps through the tile's
    input buffers, and hold misses by 29.1 ps. The top's sign-off, timing the
    tile by its views (92.5 ps of clock latency inside the tile at fast),
    passes the same path; the difference is not traced yet. One lead, from a
    scratch session on the tile alone (its final netlist and FF extraction,
    clk without a driver, as the views are written): there the tile's first
    clock buffer ``delaybuf_5_clk`` takes 12.3 ps and ``sample_reg[6]`` is
    clocked 124.0 ps after the pin, while flat the same buffer takes 40.7 ps
    behind the top's branch net; the rest of the tile's tree agrees within a
    picosecond. 16,176 of the 19,652 registers on
    ``clk`` are in the tiles.

    The first run of the script failed its parasitics item: 946 drivers
    without parasitics. They were 910 of the tree builder's dummy loads, 28
    unused SRAM outputs and the 8 unread ``cfg_wdata`` bits, none of which
    drives a load. The item now counts only drivers whose net has a load (0
    here) and names the others apart; its port handling crashed once
    ("unsupported object type Port") and was mended. The new load filter has
    no bad case of its own yet; the script's committed cases still fail as
    before (``make test-checks``).

reset simulation (``make reset-xsim-netlist``)
    RESET XSIM PASS on the top's final netlist with the tile's in every copy:
    no unknown sample of ``dn_valid``, ``cfg_ack`` or ``scan_out`` after each
    reset, no failed register access (22:58 to 23:35). The same passes on
    the RTL and on both synthesized netlists (run on the same build).

Not done
--------

No ECO was run on the routed top: the misses above stand. The IR miss needs
a strap over the east delay-line stack, which changes the grid and every
stage after it.
