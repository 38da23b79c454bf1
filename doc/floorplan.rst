Floorplan
=========

PRIMULA-CDE is hardened flat, with its eight fakeram7_64x256 SRAMs in four
stacks of two against the north core edge and the logic in the channels
between them and in the band below. The scripts in ``flow/`` compute every
figure here from the synthesized netlist and the LEF, and
``flow/settings.tcl`` holds the margins. The figures below are those of a
synthesis of 48,731 instances with three lanes, and they move a little
with every new netlist.

Outline
-------

The core is a 2:1 rectangle sized for 54% utilization, counting cells, taps
and SRAMs over the core. We count the flops at the size of their scan
twins, because the swap follows the floorplan at once, and we estimate the
taps from the rows and the tap pitch before the outline is known.

=============================  ==============
item                           area (um2)
=============================  ==============
standard cells, synthesized    7,466.4
scan flops (10,475 swapped)    763.6
taps and endcaps (estimate)    about 200
SRAMs, 8 x 33.25 x 46.8        12,448.8
total                          about 20,880
=============================  ==============

The core area is the total over 0.54, so the height is the square root of
half of it. The height is rounded to whole rows (0.27 um) and the width to
whole sites (0.054 um), which gives a core of 278.10 x 139.05 um at 54.0%.
The die adds 2.16 um on every side for the pins, so it is 282.42 x 143.37
um. The estimate counts taps in every row, so it is a little above the
4,053 taps and endcaps that are placed. Once the outline is
fixed at RTL freeze, ``core_width_fixed`` and ``core_height_fixed`` hold
it and the sizing is skipped.

SRAM stacks
-----------

The SRAM has all signal pins on its west edge on M4 and blocks M1 to M4.
A stack is two SRAMs over each other, the even bank on top, with the
upper one flush with the north core edge. Stacks alternate their facing so
that each pin edge looks into a logic channel, and the two middle stacks
turn their backs to each other across the centre gap. A stack facing east
is mirrored (``MY``).

================  =====================  ======  ===============================
stack             x in the core (um)     pins    beside its pins
================  =====================  ======  ===============================
lane 0            0 to 33.25             east    lane 0 datapath
west channel      33.25 to 96.34                 lane 0 and lane 1 datapaths
lane 1            96.34 to 129.59        west    lane 1 datapath
centre gap        129.59 to 146.88               clock trunk, freeze, APB bridge
capture           146.88 to 180.13       east    fetch unit
east channel      180.13 to 243.23               fetch unit, lane 2 datapath
lane 2            243.23 to 276.48       west    lane 2 datapath
================  =====================  ======  ===============================

The two channels share what the stacks and the centre gap leave, so each
is (278.10 - 4 x 33.25 - 17.28) / 2 = 63.9 um wide, and each stack
position is rounded to whole sites. A lane's own logic
is about 920 um2, so the west channel holds its two lanes at about a third
of its area beside the stacks. The stacks and the gap are placed in this
order from ``stack_order``, and the scripts find the SRAMs by master name
and by the capture or lane index in their instance names, so the table is
redrawn by the scripts if ``NUM_LANES`` changes.

Vertically the upper SRAM ends at the core edge and the lower one 1.104 um
below it. Both are snapped down to the 0.048 um M4 track pitch, so that
the pins stay on track, which widens the 1.08 um gap a little. The stacks reach 94.7 um
down, which leaves the south band of about 44 um for the tap port
registers, the capture write path, the fit unit and the register file.

Halos, centre gap and pin bands
-------------------------------

Rows are cut 1.08 um (four rows, 20 sites) from every SRAM edge, so that
no cell abuts a macro and the rails end in endcaps. Rows shorter than
14 um beside a macro get no taps, so the centre gap must be at least
14 + 2 x 1.08 = 16.16 um. We take 17.28 um, the next multiple of 1.08 um.

Each SRAM has 264 inputs and 256 outputs on a 46.8 um edge, and every
input will need about five hold buffers at the fast corner. We therefore
keep a band 8.64 um wide in front of each pin edge at most half full during
global placement. Five BUFx2 per input take about 96 um2 a SRAM, against
about 210 um2 left free in its band. The band is dropped before
legalization, because the legalizer refuses partial blockages over taps.

We tried the alternatives on an earlier synthesis of 50,655 cells, each
through timing repair and a global route. The slack is the placed setup
slack at SS with ideal clocks, and the spot is the densest routing cell of
the global route, as a share of what the detailed router can fill.

===========================  ==========  ===============================  ==============
variant                      placed WNS  tightest spot                    above capacity
===========================  ==========  ===============================  ==============
halo 1.08, band 50% (used)   +28.7 ps    119%, over the capture SRAMs     3.8% of die
band 30%                     +33.2 ps    119%, at the lane 1 pin edge     3.5% of die
halo 2.16                    +40.6 ps    118%, at the capture stack       4.0% of die
placement density 0.50       +32.2 ps    119%, over the lane 1 SRAMs      3.5% of die
===========================  ==========  ===============================  ==============

Two runs of the same settings gave +28.0 and +28.7 ps, with the spot in
different places, so the differences in the table are within what the
placer varies by itself. The tightest spots always lie over or at the
SRAMs, where only M5 to M7 are free, so neither a wider halo nor an
emptier band removes them. A halo of 2.16 um would also leave the rows in
the centre gap under 14 um. We keep the smaller margins. Global routing of
the placed design has no overflow.

Pins
----

All signal pins are on M5. The south edge carries the tap bus in the
equalizer's bit order, ``tap_data[0]`` at the west end and
``tap_data[255]`` at the east end, with ``tap_valid``, ``tap_sof``,
``freeze`` and ``tap_req`` between bits 127 and 128. These 260 pins are
spread evenly over the core width, 1.063 um apart. Each tap port's buffer
is placed in the bottom row under its pin and its register in one of the
three rows above, in turn by bit. The 12 bottom rows hold these cells
during global placement.

The north edge carries the rest. The APB group, both clocks and resets,
``scan_en`` and ``scan_mode`` and ``irq`` sit above the centre gap at
0.192 um (four M5 tracks), 18.2 um in all, with ``core_clk`` in the middle
of the gap where the clock trunk starts. The scan ports pair up on either
side of that group, eight pairs to the west and eight to the east, each
``scan_in[i]`` a quarter and its ``scan_out[i]`` three quarters along its
strip.

Power grid
----------

The cell rails are on M1 and M2 (0.018 um). The straps are M9, 1.6 um
wide, with one VDD and one VSS strap every 21.6 um, and they are the
block's supply pins. Each rail climbs to every M9 strap that crosses it in
a stack two cuts wide, about 0.2 um, so the stacks take little from the
signal layers. Horizontal M8 straps over the rows would cut the rails of
the other net off from every stack, so M8 is used over the SRAMs alone,
1.6 um straps every 6.4 um joined to M9. The SRAMs' M4 supply pins reach
M9 through stacks of the same kind. Over each SRAM, vertical M5 straps
(0.12 um every 4.32 um) cross all of its M4 supply stripes and climb to
the M8 straps. Those stacks have five cut rows at most, because a stack
as tall as the 1.6 um M8 strap leaves an M6 pad over the 640 nm width
limit of M6.

Scan
----

The 10,475 scan flops are stitched into 16 chains of 654 or 655 by
location. Chain i takes the i-th strip of flops from west to east and runs
away from ``scan_in[i]`` through one half of the strip and back to
``scan_out[i]`` through the other, ending on its flop nearest to
``scan_out[i]``. The 81 flops of ``apb_clk`` go whole into one chain as
one segment. The synchronizer stages and the reset synchronizers' first two
flops are left out. ``scan_en`` reaches all 10,546 scan enables (flops and
clock gates) through a tree of BUFx4 built by location, at most 24 loads
a buffer.

Checks
------

``scripts/check_floorplan.tcl`` holds a placed design and the flow's
settings to these rules: the outline and both utilizations, the halos and
pin bands, the stacks and their facing, the pin edges, the tap order and
the tap registers, the supply layers, and the 16 chains with their
balance, ends and scan enables. It failed 7 items, and exited with 1, on
a copy of the placed design in which the lower lane 0 SRAM was turned to
``R0``, one flop was taken off its chain and ``tap_data[5]`` was moved to
the north edge. It also fails on a database that it cannot read. Straps
off M1, M2, M8 and M9 pass only over an SRAM and its halo (the SRAM
grid's M5 straps), and one M5 strap added to VDD away from the SRAMs of
the placed design failed the supply-layer item.

Open items
----------

- Clock tree, hold repair at FF and routing follow in the next step, and
  the tap port registers' clock skew is judged there.
- The spots over and beside the SRAMs (119% of what the detailed router
  can fill, over about 2 um each, on 3.1% of the die) are to be watched at
  detailed routing.
- The SRAM timing rests on its single typical Liberty view, so placed
  slack figures through it are estimates.
