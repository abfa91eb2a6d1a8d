ECO stage on the routed database
================================

The top's back end now runs an ECO between detailed routing and fill
(``make eco-top``, and so ``make gds-top`` and ``make signoff``): flow/eco.tcl reads
build/dbf_top/routed.odb, repairs slew, capacitance, setup and hold on the
routed database's own extraction, legalizes the new and resized cells only,
routes the changed nets again and writes eco.odb, from which the final stage
makes final.odb. The script reads its settings by level (``TOP_ECO_*`` for
dbf_top, ``TILE_ECO_*`` for dbf_tile), but only the top has a stage in the
Makefile.

The stage was developed on a copy of the tile's routed database
(build/dbf_tile/routed.odb of 07:18, 20,022 cells, 72.9 um square, M2 to M5)
at 4 threads, with its margins tightened so that the repair has work to do:
a hold margin of 10 ps at fast, where the routed tile had 3.8 ps, and a setup
margin of 120 ps at slow, where it had 111.8 ps. The first mechanics were tried
on the platform's gcd example, routed by the stock flow in a scratch folder.
The top ran through the stage last, on a scratch copy (below).

The stage in order
------------------

1. The routed database is extracted with the platform's rcx_patterns.rules in
   a session of its own (flow/extract.tcl), and its SPEF is read for slow and
   fast separately. The timing read so equals the routed stage's own report
   (slow setup +111.8 ps, fast hold +3.8 ps on the tile).
2. ``global_route -start_incremental``, then repair_design with the slew and
   capacitance margins and repair_timing -setup with cell swaps only.
3. Useful skew, on the top only (``TOP_ECO_SKEW_*`` in flow/backend_top.mk).
   Up to 20 registers that still have less than 5 ps of setup slack at slow
   get a delay cell on their clock pin, where their hold and the paths that
   they launch leave room. Each cell of ``TOP_ECO_SKEW_CELLS`` is tried, and
   the one kept gives the largest worst of three figures: the endpoint's
   setup slack, the launched paths' setup slack less 10 ps, and the
   register's hold slack less the hold margin. A cell that gains less than
   1 ps is taken out again. This step was added to flow/eco.tcl after the
   runs in this record, so none of them had it.
4. repair_timing -hold.
5. Every cell that kept its master and place is LOCKED around
   detailed_placement and set PLACED again after it.
6. The wire of every net whose pins were added, removed or moved (new cells,
   resized or moved cells, changed connections) is destroyed, then
   ``global_route -end_incremental``.
7. The tree's double-spacing rules are lifted from the nets that keep their
   wires, detailed_route runs, and the rules are put back.
8. The stage is saved, extracted again and reported with report_stage (two
   SPEF reads) and the level's clock report.

Extraction in the ECO session
-----------------------------

extract_parasitics rewrites every routed net's wire (on gcd, all 431 wires
differed from routed.odb after it, with no other command run). A detailed route
in the same session then finds the nets broken all over the block. On the
untouched routed tile, with no ECO at all:

::

    Error: _00011_ 6 pin not visited #guides = 38
    Error: checkConnectivity break, net _08542_
        Completing 100% with 647175 violations.
    Command terminated by signal 11

That was over 3,100 nets with a pin that their guides no longer reached and
1,638 broken nets after the first pass, which is the whole die routed again. On gcd
the same sequence ended with ``[ERROR DRT-0206] checkConnectivity error``.
The ECO therefore extracts routed.odb in a child session and keeps the database
of its own session untouched until it is saved. The stage's closing extraction
comes after save_stage, as in the routed and final stages.

The tree's spacing rules
------------------------

Even without extraction, a new router session does not find the routed tile
clean. A plain detailed_route on the untouched routed.odb reported 239 markers
after its first pass and the same after its second:

::

    [INFO DRT-0199]   Number of violations = 239.
    Viol/Layer          M1     M2
    Metal Spacing       80    159

212 of them set a clock net against VDD or VSS, and every net named carries one
of the tree's 96 CTS_NDR_* rules. With those rules lifted, the same route found
nothing and stopped after one pass (2 min 53 s against 8 min 11 s for the first
pass with them). These markers, not the ECO's own nets, had made each ECO route
pass over the whole block again. The stage lifts the rules from the nets that
keep their wires and restores them after the route, so eco.odb has the rules of
routed.odb. Nets that the ECO routes again keep their rule while routed.

Order of the incremental router and the repairs
-----------------------------------------------

repair_timing sets the routed parasitics source for a routed design itself, and
then reroutes every net that it changes with the incremental global router.
Without ``global_route -start_incremental`` ahead of it, it crashed:

::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     3# odb::dbITerm::disconnect() in /usr/local/bin/openroad.bin
     4# rsz::SwapPinsMove::swapPins(sta::Instance*, sta::LibertyPort*, sta::LibertyPort*)

With the router started, setup repair on the routed tile stopped as soon as a
move built a buffer tree from the global routes:

::

    [WARNING RSZ-0075] makeBufferedNet failed for driver u_beam0.u_coefficients.taps\[31\]$_SDFFCE_PN0P_/QN
    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'u_beam0.u_interpolator.value_i\[5\]$_DFF_P_/QN' and net '_00670_' at grid (19095, 54435):
    found route to 1 pins, expected 4

The same repair on the tile's grt.odb, whose guides and access points are the
same as routed.odb's, inserted 136 buffers without an error, and so did setup
repair on the top's grt.odb, so the fault comes with the routed database. A
full global_route first changed nothing (it returned in 0.7 s, and the error
came on the same pin). With ``-sequence vt_swap,sizeup,swap`` the repair ran
(to a trial margin of 150 ps: 53 cells resized, 7 pin swaps); adding
``unbuffer`` brought the error back. repair_design on the routed source stopped
the same way on gcd, and without any source it warned ``EST-0027 no estimated
parasitics. Using wire load models``. The stage sets the placement source for
repair_design. That source kept the SPEF of every other net (the slacks were
unchanged by a repair_design that found nothing).

Estimating the whole block from the global routes instead of extracting is no
way round: on the tile, estimate_parasitics -global_routing gave "No hold
violations found" at a 10 ps margin, where the extracted timing has 37
endpoints below it.

GRT-0703 was not seen. The runs tried on the routed tile were hold repair in
one and in two rounds with legalization between them, repair_design before
the router was started, estimation from global routes first, setup repair with
every move, and remove_buffers on three buffers, and on the top's grt.odb
setup repair with every move. The installed OpenROAD has no source tree and
its documentation has no message list, so the text of GRT-0703 could not be
looked up. Of the router's messages in the binary, "Fail to restore routing
segments from guides for net {}. The following pins are not covered: {}." and
"Net {} is not present in FastRouteCore structures when trying to merge with
net {}" fit a repair on a routed database. The second comes with buffer
removal, which the stage no longer runs.

Results on the tile
-------------------

The ECO's slack before and after are the stage's own eco_before and eco
reports. Times are wall-clock at 4 threads, on a machine shared with two other
place-and-route runs.

.. list-table::
   :header-rows: 1

   * - run
     - cells added / resized
     - nets routed again
     - markers after pass 1
     - route passes
     - detailed route
     - stage
     - fast hold (ps)
     - slow setup (ps)
   * - hold 10 ps, rules kept
     - 35 / 0
     - 70
     - 324
     - 6
     - 24.6 min
     - 25.8 min
     - 3.8 to 7.3
     - 111.8 to 112.1
   * - hold 10 ps, setup 120 ps, rules lifted (the stage as committed)
     - 35 / 1
     - 72
     - 96
     - 4
     - 7.3 min
     - 8.6 min
     - 3.8 to 7.3
     - 111.8 to 124.2
   * - hold 30 ps, rules kept
     - 2,220 / 0
     - 4,022
     - 8,206
     - stopped after 10
     - over 57 min
     -
     -
     -

Each run ended with 0 markers, except the third, which still had 905 after
ten passes and was stopped. The step times of the second run were: extraction
31.8 s (its own session, libraries included), repair_design 8.2 s, setup repair
6.8 s, hold repair 2.4 s, legalization 0.4 s, incremental global route 0.8 s,
detailed route 435.4 s (pin access 1 min 24 s, then 2 min 42 s, 2 min 39 s,
8 s and 1 s per pass), report 19.1 s; 8 GB at the peak. Its log passes
flow/log_check.py. Against routed.odb, 19,992 nets kept their wires exactly,
134 existing nets have new wires and 35 nets are new: the router rerouted some
97 neighbours of the 72 changed nets to clear its markers. The slack after the
repair was 10.0 ps for hold and 124.2 ps for setup on estimates, and 7.3 and
124.2 ps once routed and extracted. The worst slew (236 of 320 ps) and
capacitance (10.6 of 23.0 fF) were the same before and after, so the slew and
capacitance margins were not exercised.

The markers that a router session finds on the untouched database are cleared
by the lifted rules. What remains is the first pass over the whole block, which
took about 2.7 minutes here whether it had 70 nets to route or none.

The top
-------

A copy of the top's grt.odb (09:55) was routed in a scratch folder with
flow/route_top.tcl at 4 threads (1 h 8 min of detailed route, 0 markers), and
the stage as committed ran on it in 23 min 46 s, again at 4 threads. Its
flow/log_check.py passed. GRT-0703 and RSZ-0074 did not appear. This record
does not name the run whose global route that was. Its 26,951 cells match none
of top-be-9 to top-be-11 at global route (``runs/top-centre-stage.rst``), and
its figures differ from those of top-be-13, which was routed from top-be-11's
global route.

.. list-table::
   :header-rows: 1

   * - figure
     - routed
     - eco
   * - slow setup WNS / TNS (ps)
     - -4.8 / -9.0
     - -3.5 / -3.9
   * - fast hold WNS (ps)
     - +8.5
     - +10.2
   * - cells
     - 26,951
     - 26,955

The ECO added 4 cells and routed 11 nets again. The router needed 4 passes
(39, 2, 1, 0 markers) and 1,345.9 s. Setup repair by cell swaps could not mend
the register-port crossing (u_port_host.req_addr to u_regs.rdata_held under
its set_max_delay): ``[WARNING RSZ-0062] Unable to repair all setup
violations``. One earlier run of the stage stopped at once with a Tcl error
("wrong # args" for foreach) while flow/eco.tcl was being edited. The same
file then ran through.

Not checked
-----------

- The top ran at 4 threads only, on a scratch copy routed from one grt.odb.
  The stage at 8 threads is not timed, and GRT-0703 is not reproduced.
- The hold margin's share for the shift from the flow's extraction to
  sign-off's was set at 7 ps before that shift was measured on the top. Since
  then top-be-13 read the same hold, +6.4 ps at FF, on the flow's extraction
  and in sign-off (``runs/top-be-13.rst``, ``runs/signoff-top-3.rst``), and
  the same setup, -6.0 ps at SS.
- A large ECO with the rules lifted: the 2,220-cell run came before that fix.
- DRT-1231 (a pin without an access point) did not occur in any run, and the
  stage has no recovery for it.
- Sign-off has been run on one ECO database, top-be-13's
  (``runs/signoff-top-3.rst``), and not on the trials in this record.
- The useful skew step has not been run on the top.
- Only the functional mode is repaired, as in the rest of the flow.
