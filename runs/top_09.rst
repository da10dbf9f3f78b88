top-09: sign-off timing of the routed top
==========================================

Five runs of ``signoff run signoff/corner_detector.toml --only timing --out build/signoff_top_timing``
took the routed top from four failing groups to none. Each run judged the final DEF of the flow as it
then stood; the partition counts by its timing views (``build/corner_strip``, as of its strip-07 layout).

============================= =========== =========== =========== =========== ===========
Item                          Run 1       Run 2       Run 3       Run 4       Run 5
============================= =========== =========== =========== =========== ===========
parasitics                    692 nets    error       pass        pass        pass
electrical: port buffers      46 ports    -           pass        pass        pass
electrical: capacitance       pass        -           315 fF      pass        pass
setup func slow (ns)          -0.516      -           -0.273      -0.125      +0.180
hold shift slow (ns)          -0.032      -           +0.057      +0.049      +0.056
clocks, sdc, constrained      pass        -           pass        pass        pass
============================= =========== =========== =========== =========== ===========

Run 1
-----

- ``parasitics``: 692 loaded nets without parasitics. 640 were the column lines, whose ports coincide with
  the readout macro's pins and got no wire; 52 were nets of the hand-built clock trunk, each named as its
  buffer, which the sign-off extraction left bare. The route step now draws a wire over each column pin,
  and the clock nets take names of their own (``clock_trunk_1_output``).
- ``port_buffers``: 46 ports met logic with no buffer. Placement now puts a buffer at each input but
  ``clk``, the column lines and the two test pins, and at each output whose register also feeds logic.
- ``setup/func/slow``: -0.516 ns, ``u_region_store.entry_owner[0]`` to ``u_dispatch.g_strip[0].held[62]``;
  the router's own extraction had given +0.261 ns on that layout.
- ``hold/shift``: -0.032 ns at slow, ``s_axi_wvalid`` to ``u_control.s_axi_wready``. The flow repaired hold
  in func alone; a hold repair with the shift constraints now follows the tree (``shift_hold.tcl``).

Run 2 stopped in extraction::

  [ERROR ODB-0420] tmg_conn::detachTilePins: tilepin inside iterm.

With a wire on the column lines, a port shape wholly inside the macro's pin stops OpenROAD's extraction.
The ports are now 0.05 um wider than the pins on each side (``runs/top_08.rst``).

Runs 3 to 5
-----------

Run 3 missed setup by 0.273 ns on the pointer table, behind a gate too weak for its wire::

  1   97.4681    1.7517    1.5220    7.2072 v remap7922/Y (sg13g2_nand4_1)
  1   72.3409    0.4124    1.0056    8.2127 v remap10128/X (sg13g2_or4_1)

Timing repair on the routed wires, with sign-off's parasitics, found nothing (``RSZ-9930``: taken back).
Design repair under a slew limit of 0.75 ns mended 864 slow edges and took run 4 to -0.125 ns. A limit of
0.5 ns mended 1,092 and left -0.97 ns on the router's extraction; the same 0.75 ns limit in the ECO on the
router's own extraction left -1.09 ns. So the flow now sets the 0.75 ns limit in the repair on global
routes, where new buffers are placed and routed afresh: the routed top came out at +0.440 ns on the
router's extraction, and sign-off read -0.039 ns on one SRAM address pin. One ECO on sign-off's parasitics
(``make top-eco``, with the 0.75 ns limit: 183 cells resized, 109 buffers, 878 nets routed again, no
router violation) gave run 5:

============================= =================== ================
Figure                        Router's extraction Sign-off
============================= =================== ================
Setup, func, slow (ns)        +0.654              +0.180
Hold, worst corner (ns)       +0.073 (fast)       +0.056 (fast)
Clock latency / skew (ns)     2.96 / 0.25         3.17 / 0.33
Port skew (ns)                -                   0.084
============================= =================== ================

Flat timing
-----------

``make flat-timing`` links the top with its four partitions from both sign-off runs' netlists and
parasitics (``runs/top_09_flat_timing.txt``): setup +0.179 ns and hold +0.043 ns at worst, and through the
partitions' pins setup +1.90 ns (into ``u_strip0``'s result registers, slow) and hold +0.18 ns (the scan
inputs of ``u_strip0``, fast). It fails, as it should, on a missing partition SPEF and on one that holds a
single net (86,800 drivers left bare).

Not checked here: the whole sign-off (its run is ``build/signoff_top_full``), the trial drop on the final
grid, and the ECO's effect at the typical corner beyond the sign-off figures.
