top-1 to top-3: chain adder and register-port crossing
======================================================

The first top placement (top-1) missed setup at SS by 67.3 ps after repair,
on two paths. The chain stage's 20-bit saturating add was mapped as a ripple
of 17 MAJx2 cells followed by 79 ps of wire into the centre register::

    u_chain.centre_sum[35]$_DFF_P_/D  751.48  930.68 -179.20 (VIOLATED)

and the register port's held address reached ``u_regs.rdata_held`` through the
read mux under a bound of one ``clk`` period::

    u_regs.rdata_held[5]$_DFFE_PP_/D  796.90  995.61 -198.71 (VIOLATED)

Giving ABC a 600 ps target changed nothing, since the speed script does not
read it (the netlist was the same byte for byte). ``ABC_AREA = 1`` for the top
maps with ``map -D`` and turned the ripple into a faster adder (894 MAJ cells
against 1,265) for slightly less area. That left one endpoint on the read mux
(top-3).

The held request is loaded at the ``cfg_clk`` edge that launches it and is
first read at the access edge, the third ``clk`` edge after it, so its paths
into the ``clk`` side have two ``clk`` periods. The SDC now gives them that
bound, with the reason beside it; the levels and acknowledge keep one period.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS at SS after placement (ps)
     - TNS (ps)
     - cells
   * - top-1
     - first floorplan, provisional tile abstract
     - -67.3
     - -275.1
     - 19,628
   * - top-2
     - tile abstract of 72.9 um
     - -13.6
     - -40.5
     - 19,798
   * - top-3
     - ``ABC_AREA = 1`` for the top
     - -2.2
     - -2.2
     - 20,741

Hold at the fast corner reads -13.9 ps at the SRAM inputs, which need 50 ps,
before any hold repair and with ideal clocks. The two-period bound on the held
request came after top-3 and has not been through a placement run yet.
