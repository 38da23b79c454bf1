First placement
===============

The first synthesized netlist of the full design (50,655 cells, three
lanes, the fit with two CORDIC iterations a stage) went through floorplan,
power grid, scan swap, global placement, stitching, detailed placement and
placement timing repair (``make place``, six threads, 89 s).

Results
-------

============================================  ====================
figure                                        value
============================================  ====================
core                                          277.56 x 138.78 um
utilization at floorplan / placed             54.1% / 54.6%
setup WNS at SS, ideal clocks, before repair  -11.8 ps
setup WNS at SS, ideal clocks, after repair   +43.8 ps, TNS 0
global route overflow                         0
scan                                          16 chains of 645 or 646 flops
SLVT share                                    4.2%
============================================  ====================

The tightest global-route edges (119% of the tracks that the detailed
router can fill) were at the pin edge of the lane 1 stack, and 3.6% of
the die was above that level. A wider halo, an emptier pin band and a
lower placement density were each tried at global placement and none
moved these hotspots, which sit over and beside the SRAM pins, so we kept
a 1.08 um halo. Two runs with the same settings gave +43.8 and +28.0 ps,
so the placer did not repeat exactly, and we read figures to about
15 ps. The flow of the fourth pass repeats byte for byte
(``runs/full_fourth.rst``), and the cause of this difference was not
found.

Decision
--------

Placement closes 1.0 ns with margin, and the routing hotspots are at the
SRAM pins, not in the channels. We went on to the clock tree and routing
without changing the floorplan.
