strip-02: reset named to synthesis
==================================

Synthesis had taken ``rst_n`` for the reset by guessing (it said so in its notes). With the reset named,
the same RTL gave 1,218 cells fewer, and the placed netlist again proved equivalent to the RTL with
``scan_en`` held at 0.

The core was still derived from each synthesis at this point, so it shrank to 1,092.96 x 1,640.52 um.

========================= ============ ============
Figure                    strip-01     strip-02
========================= ============ ============
Cells after synthesis     19,243       18,025
Cell area, scan (um2)     339,487      330,976
Cells placed              21,966       20,758
Utilization placed        52.9%        52.9%
WNS, func, slow (ns)      +1.236       +0.684
========================= ============ ============

The setup slack fell although the logic got smaller. The worst path is again a bank read, but the tile
register now sat about 700 um from its bank, behind a sizing buffer that drove 0.146 pF::

  u_surface.g_bank[3].u_ram.u_macro/A_DOUT[17] (RM_IHPSG13_1P_512x64_c2_bm_bist)   6.750
  max_cap5039/X (sg13g2_buf_2)                                                      7.132
  u_surface.g_bank[3].tile_data[17]$_DFF_P_/D (sg13g2_sdfrbpq_1)                    7.258
  slack (MET)                                                                       0.684

The placer pulls each tile register towards the window logic that reads it, away from the bank pins where
the plan puts the read stage. strip-03 holds them at the pins. No trial route was made of this placement.
