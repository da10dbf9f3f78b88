strip-03: bank read registers at the pins, outline fixed
========================================================

Cause. After a bank read, 6.75 ns of the 8.695 ns period are gone at the slow corner, and the plan gives
the read a stage of its own that ends in a register at the bank pins. The placer moved those registers
towards their readers instead (strip-02).

Fix. Before the first global placement, the flow gives each bank a region 15.12 um deep (four rows) just
past its pin keep-out and as wide as the bank, and puts into it every flip-flop whose D pin a bank output
drives straight; 64 registers for each bank, found from the nets, not by name. The wire to the window
logic then falls in the following stage, which has a whole cycle: the worst path from a tile register to
``u_window.moved`` has 6.0 ns of slack.

The same run fixed the outline at the size derived from strip-01's synthesis, 1,097.76 x 1,648.08 um, so
that the top plans around one partition outline. The floorplan stage still prints what the current netlist
alone would need (1,092.96 x 1,640.52 um here) and the utilization that the fixed core gives (51.5%).

========================= ============ =============== ============
Figure                    strip-02     regions only    strip-03
========================= ============ =============== ============
Core (um)                 1,092.96 x   1,092.96 x      1,097.76 x
                          1,640.52     1,640.52        1,648.08
WNS, func, slow (ns)      +0.684       +1.068          +1.017
Worst hold, ideal (ns)    -0.217       -0.168          -0.198
Utilization placed        52.9%        52.9%           52.4%
========================= ============ =============== ============

The worst path is still a bank read, now with the register beside its pin::

  u_surface.g_bank[0].u_ram.u_macro/A_DOUT[50] (RM_IHPSG13_1P_512x64_c2_bm_bist)   6.815
  rebuffer3283/X (sg13g2_buf_2)                                                     7.016
  u_surface.g_bank[0].tile_data[50]$_DFF_P_/D (sg13g2_sdfrbpq_1)                    7.020

A trial global route with adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above found 3 gcell
edges over the adjusted capacity (517 in strip-01), none over the real one, and setup met on the routes.

Checks: all stage checks and the floorplan check passed, its two negative cases failed as they should,
and the placed netlist is equivalent to the RTL with scan held off. ``make ci-place`` took 41 s.

Open: hold at the bank inputs waits for the clock tree; the ``A_DOUT`` nets still take one buffer where a
register stands off its pin's x position.
