strip-00: scripts on a stand-in netlist
=======================================

Before the partition's RTL elaborated, you had only the four surface banks to plan around. The floorplan,
grid, scan and placement scripts were brought up on a stand-in netlist with the partition's ports, the four
banks and some registers. It was never a synthesis of the design, and no figure of it stands for the
partition, which is why its row in ``runs.csv`` is empty.

What it settled:

- The layout tool's database refuses a master swap between a flip-flop and its scan twin
  (``Failed(termSize) to swap: sg13g2_dfrbpq_1 -> sg13g2_sdfrbpq_1``). The swap makes a new instance
  under the old name instead.
- ``initialize_floorplan`` snapped a core corner at 6.72 um to 7.56 um (``Core area lower left (6.720,
  6.720) snapped to (6.720, 7.560)``), so the south and north margins are whole rows.
- The TopMetal1 straps of the core grid pass over the banks, and a bank grid of Metal5 straps joins the
  banks' Metal4 pins to them; ``check_power_grid`` found each net whole, and every bank supply pin had
  vias of its net.
- The placement picture comes from OpenROAD's ``save_image`` inside ``gui::show``; called directly in a
  script it writes nothing.
