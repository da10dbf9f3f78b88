strip-01: first synthesis of the partition, placed
==================================================

The partition's RTL elaborated for the first time, so the flow ran from synthesis to a placed design with
stitched chains (``make ci-place``, 28 s on 4 threads). The strip RTL was taken from the working tree
before it was committed; strip-02 repeats the run once it is.

Synthesis: 19,243 cells with the four banks, 2,968 registers, 54 clock gates kept, 296,314 um2 of cells.
Its estimate met the 8.695 ns clock with 0.02 ns to spare; the latest path it names runs through the
shared multiplier of the score unit (``u_score.product[0]`` to ``u_score.determinant[25]``).

Floorplan and placement follow ``doc/floorplan.rst``: core 1,097.76 x 1,648.08 um, 52.0% at the
floorplan. Placement added 115 input and 64 output port buffers and a ``scan_en`` tree of 522 buffers;
design repair left no slew, load or fanout violation.

========================= ============ ============
Figure                    Floorplan    Placed
========================= ============ ============
Cells                     19,239       21,966
Cell area (um2)           339,487      357,304
Utilization (plan)        52.0%        52.9%
WNS, func, slow (ns)      -            +1.236
TNS (ns)                  -            0.000
Worst hold, ideal (ns)    -            -0.175
========================= ============ ============

The worst setup paths are the bank reads: 6.75 ns from ``A_CLK`` to ``A_DOUT`` at the slow corner, then
one buffer into the tile register, for 1.24 ns of slack::

  u_surface.g_bank[2].u_ram.u_macro/A_DOUT[58] (RM_IHPSG13_1P_512x64_c2_bm_bist)   6.753
  u_surface.g_bank[2].tile_data[58]$_DFF_P_/D (sg13g2_sdfrbpq_1)                   6.872
  slack (MET)                                                                      1.236

The target at this stage, WNS no worse than -0.43 ns in func, is met with ideal clocks, so no path is sent
back to the RTL. The hold misses are at the banks' data inputs (``A_DIN``, 0.95 ns of hold at the slow
corner against 0.78 ns of arrival); they wait for the clock tree and hold repair.

Checks: no unconstrained endpoint, every constraint matches, four legal macros, VDD and VSS whole with every
bank supply pin under a via; the floorplan check passed, and failed as it should with signal layers up to
TopMetal1 and with a target of 45%. The placed netlist, with ``scan_en`` held at 0 and the scan outputs
taken off, is equivalent to the RTL. The reference has one x finding (an index of the score unit's result
slots that can pass the end of ``[0:6]``), so the check let an x of the RTL take any value.

A trial global route with adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above found 517 gcell
edges over the adjusted capacity, all in the east of the middle band around (730, 700) um, and none over
the real capacity. Setup stayed met on the estimated routes.

The early sign-off on ``placed.def`` failed only its sdc check: ``scan_in`` and ``scan_out`` have delays in
func (0 to 2.174 ns) that no ``[[timing.port]]`` entry of ``signoff/corner_strip.toml`` covers.

Not checked here: hold after the clock tree, IR drop of the grid, routing.
