tile-1: scan enable in the functional mode
==========================================

The first tile placement left ``scan_en`` free in the functional SDC, as the
flow's notes on scan suggest. Global placement read -869.6 ps of setup slack at
SS, and every one of the worst endpoints was the SE pin of a scan register,
fed through about 30 buffers that ``repair_design`` strung along the 1,974-pin
net::

    400.00 v input external delay
      1.49  401.49 v scan_en (in)
     59.99  461.49 v input1074/Y (BUFx2_ASAP7_75t_L)
     49.93  511.42 v load_slew112/Y (BUFx12f_ASAP7_75t_L)
    ...
    u_beam1.u_read_port.g_port[3].select[25]$_SDFF_PN0_/SE  756.85 1626.47 -869.62 (VIOLATED)

Repair then spent its effort on that net, and the data path's own slack could
not be read. The functional SDCs now hold ``scan_en`` at 0 by case analysis,
as they already held ``test_mode``, and the shift paths are timed in the shift
mode. The case analysis is lifted while ports are buffered and the design is
repaired, so that both nets still get a buffer tree.

.. list-table::
   :header-rows: 1

   * - run
     - ``scan_en`` in func
     - WNS at SS after placement (ps)
     - cells
   * - tile-1
     - free
     - +2.4 (read through the SE paths)
     - 17,288
   * - tile-2
     - held at 0
     - +153.8
     - 16,528

The hold of the shift mode is not repaired yet; it needs the shift SDC loaded
after the clock tree.
