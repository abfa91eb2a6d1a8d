make-signoff-1: every level from a clean checkout
=================================================

``make signoff`` in a fresh clone of main with an empty build folder
(``/var/cache/sivakasi-dbf/clean``), 15 cores shared with the development
build, started 00:51 at commit ``204123a``. The clone was fast-forwarded three
times while the run went on, each time before any step that reads the changed
files had started: at 01:13 to ``0001138`` (the top's clock balance, while the
tile was in detailed routing and only the top's synthesis had run), at 01:30
to ``f9d9ed5`` (the top's feed points in ``signoff/dbf_top.toml``), at 04:27 and
04:35 to ``7931b8d`` and ``1a75fe3`` (``signoff/pending``, ``runs/signoff.csv``
and the order of ``make checks``, before the top's sign-off and the checks).
Make reads its own files once, so none of these changed a rule. The run
equals one of ``1a75fe3`` from the start. An earlier start at ``80bab5d`` was
stopped at 00:51, in the tile's global route, once the views fault below was
found.

Results
-------

========================  ==============================================
step                      result
========================  ==============================================
tile, RTL to GDS          00:51 to 03:04; ``routed.odb``, ``final.odb``,
                          ``final.v``, ``final.def`` and both views equal
                          route-3's byte for byte
tile sign-off             SIGNOFF PASS dbf_tile: 27 passed (03:05 to 03:24,
                          beside the top's placement)
top, to GDS               03:05 to 04:56; ``placed.odb``, ``grt.odb``,
                          ``routed.odb``, ``final.v`` and ``final.def`` equal
                          top-be-8's in the development build; detailed
                          route 80 minutes, no marker
top sign-off              SIGNOFF OPEN dbf_top: 28 passed; open: slack,
                          electrical (04:56 to 05:34)
IR sum                    PASS: VDD 0.189% + 1.817% = 2.005%, VSS 0.192% +
                          1.592% = 1.784%, at most 3%
flat timing, SS           FAIL: setup -47.4 ps, skew 103.2 ps; hold +3.2 ps
                          and insertion 500.8 ps pass
flat timing, FF           FAIL: hold -14.1 ps; setup +209.0 ps, insertion
                          351.4 ps, skew 85.2 ps pass
shares                    PASS: tile SLVT 18.6%, hold buffers 1.62%, read
                          slack +229.3 and +253.6 ps; top SLVT 6.4%
scan shift, tile          PASS, four chains
========================  ==============================================

The top's scan shift and the three reset simulations were still running when
this record was written (05:40). The same netlists, from the development
build's sign-off of top-be-8 (``build/signoff/dbf_top-8``), passed both: all
seven chains shift (4,040 to 4,048 flops through the tiles, 1,736 in each of
the top's two, 76 on ``cfg_clk``), and no control output is unknown after any
reset. The make's own verdict and time are therefore not recorded here; with
the flat timing misses it cannot exit 0.

The sign-off misses are those of ``runs/signoff-top-2.rst`` and stand in
``signoff/pending``.
